First clock tree and route of the top level
===========================================

This run took ``benxi_pcu`` from placement through its clock trees, the
SRAM and partition clock offsets, timing repair after the tree and global
routing, into detailed routing, on 6 threads. The partition's routed views
did not exist yet, and the placed views in ``build/pcu_port/abstract/`` have
ideal clocks: their ``core_clk`` pin takes 1.4 pF and their arcs hold no
insertion. Timed against them, the first repair put 7,734 hold buffers
(18% of the cell area) on the boundary paths. The run was therefore made
with interim Liberty views of the partition, written with propagated clocks
from its global-routed database (``5_1_grt`` of 22:28), and with the placed
LEF. Every figure below rests on those views and is an estimate. The flow
takes its views from ``build/pcu_port/abstract/`` as before. The interim
views were given on the command line::

   make -o build/pcu_port/abstract/written -o build/benxi_pcu/1_synth.v NUM_CORES=6 \
     benxi_pcu_MACRO_LIBS="... build/benxi_pcu/interim/pcu_port_ss.lib" build/benxi_pcu/6_final.odb

The netlist is the synthesized one of run ``place_first_rtl`` (17,070 cells).

Placement again
---------------

The first detailed route stopped at once with DRT-0255 on the pins of
``u_queue0.u_ram_info`` and ``u_log0``, and warned (DRT-0418) that 1,000 and
more partition pins were off the routing grid. The macros had been placed on
a 0.216 by 0.27 um grid, which puts half of the partitions' M5 pins between
M5 tracks (pitch 0.048 um) and the SRAMs' M4 pins between M4 tracks.
``macros.tcl`` now places every macro with ``place_macro``, which moves it by
less than a track pitch so that its pins lie on the tracks. Channels are
9.96 um, and the floorplan check passes on macros, keep-outs, channels and
pin sides. A wider keep-out on the SRAMs' pin edge was tried first and
dropped: the tap stage cuts rows with its own 2 um halo, so the end caps
landed inside the keep-out (DPL-0004).

Clock tree
----------

Before the tree is built, ``cts.tcl`` takes the 26 SRAM clock pins and the
partitions' ``core_clk`` and ``rx_clk`` pins off their nets. Each ``rx_clk``
pin goes back to its port after the tree. With the stock options, the tree
builder put the 188 clock gates on its macro tree in clusters 300 um wide,
and flops of one region landed up to 170 ps apart. Clusters of at most four
gates within 30 um, balanced by level, gave the narrowest spread of the
options tried that kept the clock slew (``4_1_cts.log``, SS, placement
parasitics)::

   core_clk flops 4616 mean 479.3 ps, 417.5 to 598.5 ps
   cfg_clk flops 1243 mean 452.9 ps, 403.8 to 531.5 ps

On the first placement the latest flop (580.6 ps) sat on a wire buffer that
the tree builder had added for that one flop, far from its cluster.

Offsets and balance
-------------------

``offsets.tcl`` builds the rest of the clock structure by query:

* a ``BUFx12`` at each clock port, which took 36 ps off every sink, because the
  SDC's ``BUFx2`` driver had driven the wire to the tree's root;
* one chain of ``BUFx12f`` every 80 um from the ``core_clk`` port to each
  partition's pin, with stages at the port until the pin is within 8 ps of
  the top's mean flop arrival less the partition's insertion (the mean of
  the clock tree paths in the partition's Liberty view, 171.9 to 255.1 ps at
  SS);
* a ``BUFx24`` beside each SRAM's clock pins, fed by a ``BUFx12`` beside the
  driver of the latest tree net above the nearest flop that is not later than
  plan, then stages to within 8 ps;
* stages at the ``cfg_clk`` root until its flops meet the ``core_clk`` mean.

The chains cannot be made much faster: a ``BUFx12`` takes about 35 ps at SS
by itself, and in a trial on the first placement the spacings from 40 to
400 um gave 312 to 446 ps to the far pin. The far partitions (``u_port0``, ``u_port3``) set the chain, and
the near ones got three stages each. The tree was not delayed, since the
partitions' flops already fall within the top's. One ``BUFx12`` for the three
macros of a queue left 270 ps of slew on their clock pins (25 fF each), hence
one buffer per SRAM.

.. list-table:: Offsets, planned against measured (``clock_offsets_*``)
   :header-rows: 1

   * - Offset
     - Plan (ps)
     - After the tree, SS
     - Global routes, SS
     - Global routes, TT
     - Global routes, FF
   * - SRAM clocks, 26 pins
     - -100
     - -97.7
     - -101.5
     - -68.3
     - -49.5
   * - Partition pins, 4
     - -213.5 at SS
     - -209.2
     - -222.5
     - -165.7 (plan -159.5)
     - -133.1 (plan -128.7)
   * - ``cfg_clk`` against ``core_clk``
     - 0
     - -15.0
     - -16.0
     - -8.4
     - -4.6

The SRAM offset is made of buffers and scales with the corner, so it meets
the 15 ps window at SS only. The partition pins follow the partition's own
insertion at each corner and stay within 10 ps of it. The spread among the
26 SRAM pins is 23 ps after the tree and 46 ps on the global routes.

Across both levels the partitions' flops meet the top's, but the top's own
spread does not (``hierarchy`` lines):

.. list-table:: ``core_clk`` arrival at the flops, global routes (ps)
   :header-rows: 1

   * - Corner
     - Top flops
     - Partition flops
     - Skew
     - Insertion
   * - SS
     - 399.7 to 545.7
     - 402.7 to 500.8
     - 146.0
     - 545.7
   * - TT
     - 306.9 to 411.0
     - 304.6 to 377.8
     - 106.4
     - 411.0
   * - FF
     - 247.2 to 334.7
     - 249.8 to 307.4
     - 87.5
     - 334.7

Insertion stays under 600 ps. The skew misses 100 ps at SS and TT, and the
cause is the top's tree alone.

The partition's routed views appeared at the end of this run. The tree and
offset stages were run once more on the same placement with them, into
``build/benxi_pcu/routed_views/``. Their ``core_clk`` pin takes 10.4 fF, and
their clock tree paths give 164.9 to 238.2 ps at SS, against 171.9 to
255.1 ps in the interim views. At SS the partition pins then lead the top's
flops by 205.4 ps against a plan of 201.6 ps (spread 23.8 ps, since
``u_port1`` took one stage too many), the SRAM offset is -97.7 ps, and the
partitions' flops span 399.5 to 496.6 ps against 381.3 to 571.4 ps at the
top. Nothing after the offsets was run on these views.

Timing repair and hold buffers
------------------------------

.. list-table::
   :header-rows: 1

   * - Repair
     - Hold before (ps)
     - Hold after (ps)
     - Hold buffers
     - Share of cell area
   * - ``func`` after the tree, SS and FF
     - -102.3
     - +2.7
     - 2,760
     - 7.28%
   * - ``shift`` after the tree
     -
     -
     - 73
     - 0.19%
   * - both modes on the global routes
     - -23.2
     - -7.9
     - 341
     -
   * - in all, on the global routes (``hold_share_5_1_grt.txt``)
     -
     -
     - 3,174
     - 8.27%

The worst hold endpoint before repair is a scan input
(``u_intake1.g_start_entry[5].stored[7]``, SI), and 2,915 endpoints missed
hold by the 5 ps margin.

Timing by stage
---------------

One session for each mode and corner (``make timing-cts-benxi_pcu``,
``make timing-grt-benxi_pcu``):

.. list-table::
   :header-rows: 1

   * - Stage, mode
     - SS WNS, TNS (ps)
     - TT WNS (ps)
     - FF WNS (ps)
     - Hold SS, TT, FF (ps)
   * - tree, ``func``
     - -416.7, -599.2
     - -248.8
     - -154.8
     - 5.1, 6.1, 5.0
   * - tree, ``shift``
     - +5.1, 0
     - +178.1
     - +276.5
     - 5.1, 6.1, 5.0
   * - global routes, ``func``
     - -418.2, -4,811.3
     - -250.2
     - -156.3
     - 7.7, 7.6, -7.9
   * - global routes, ``shift``
     - -958.0, -3,711.0
     - +177.8
     - +277.4
     - 7.7, 7.6, -7.9

The ``func`` miss is ``scan_out[4]``, the end of the receive-clock chain in
``u_port3``. Its lockup latch opens on the falling edge, the latch sits
behind the partition's own ``rx_clk`` insertion, and the output keeps 300 ps
against the mean arrival at the top, where ``rx_clk3`` reaches only the
partition pin. The ``shift`` miss on the global routes is ``scan_en``: the
repair on the global routes strung about 60 ``BUFx24`` in series on its net,
which reach ``u_port3/scan_en`` at 9.45 ns.

Global routing
--------------

Global routing on M2 to M7 took 7 min, with no overflow and 437,176 um of
wire. Usage was 10.7% on M2, 13.6% on M4 and 7.5% on M7, 8.7% in all.

.. list-table:: Stage times on 6 threads
   :header-rows: 1

   * - Stage
     - Time
   * - Tree
     - 27 s
   * - Offsets
     - 8 min
   * - Repair, ``func``
     - 9 min
   * - Repair, ``shift``
     - 4 min
   * - Global routing and repair
     - 7 min
   * - Detailed routing, pin access and first pass
     - 54 min

Detailed routing
----------------

With the macros on the tracks, pin access reported no pin without access,
and the first pass of the detailed router ran to its end. It took 49 min of
the 54 (4 h of CPU time) and left 26,057 violations, most of them on M6 and
V6::

   Viol/Layer          M2     M3     M4     M5     M6     V6     M7
   CutSpcTbl            0      0      0      0      0   1746      0
   EOL                195     46     84     13   1375      0      1
   Metal Spacing      126    398    328    164   1279      0     15
   Short              484     99    339    167   2029    330    337
   eolKeepOut        1365    178    417    100   9480      0    840

M6 carries 67,420 um of signal wire. Over the partitions only M6 and M7 are
free, and the grid's M6 straps (0.288 um wide, a pair every 5.4 um) and
their V6 arrays share that layer. Global routing reserved only 15% of M6,
against the 50% it reserves on M2, and saw 9.6% used.

Not finished
------------

The detailed route ended 6 min into its second pass, stopped by mistake
together with a partition run that was being stopped.

A second run of the top started from synthesis on the partition's routed
views (run ``pcu_port_route_second``). After the offsets its tree was within
the limits across both levels at SS, from ``4_2_offsets.log``::

   offset srams clock core_clk sinks 26 planned_ps -100 measured_ps -94.0 error_ps 6.0 reference_ps 467.1 sink_spread_ps 17.9
   offset partitions clock core_clk sinks 4 planned_ps -201.6 measured_ps -201.2 error_ps 0.4 reference_ps 467.1 sink_spread_ps 20.1 inside_ps 164.9-238.2 from pcu_port_ss.lib
   hierarchy clock core_clk top_flops_ps 415.6-511.2 partition_flops_ps 419.4-512.8 skew_ps 97.2 insertion_ps 512.8

Hold repair added 3,487 buffers in ``func`` (9.02% of cell area) and 106 in
``shift`` (0.27%). Global routing itself finished in 16 s, with setup at
-371.7 ps (``scan_out[4]`` again) and hold at -14.5 ps, but the repair on the
global routes stopped the stage::

   [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (27, 119) usage=65535 limit=3300

The usage of 65,535 is the counter's limit, so the incremental route lost
count at one edge. Its cause is not found yet. Fill, the final views (``6_final.odb``,
``.def``, ``.v``, ``.spef``), extraction, the routed timing and offsets, the
GDS, the layout picture and sign-off were not run. Neither stream rule has
run yet: the one for ``6_final.gds``, which merges the partition's
``6_final.gds`` and leaves the SRAM cells empty (``GDS_ALLOW_EMPTY`` of
``fake.*``), nor the one for ``6_final_alone.gds``, which leaves the
partition empty too, for checks of the top before the partition's GDS
exists.

These are open:

* the top's own ``core_clk`` spread, 146 ps at SS on the global routes
  against 100 ps across both levels;
* ``scan_out[4]`` in ``func`` (-418 ps at SS), whose budget does not count
  the partition's ``rx_clk`` insertion ahead of the lockup latch;
* the series chain on ``scan_en`` (-958 ps in ``shift`` at SS), which needs a
  buffer tree;
* hold at FF on the global routes (-7.9 ps, the write data of
  ``u_queue0.u_ram_high``, where the SRAM offset has shrunk to -49.5 ps), and
  the hold-buffer share, 8.27% before any repair after routing;
* the M6 and V6 violations of the detailed route;
* the whole run again on the partition's routed views, which move the
  partition pins' plan with the partition's insertion.
