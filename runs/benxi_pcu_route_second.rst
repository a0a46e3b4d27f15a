Second route of the top level
=============================

This run took ``benxi_pcu`` from synthesis to GDS with
``make final-benxi_pcu`` on 10 threads, on the views of the partition of
run ``pcu_port_route_third`` (written from its routed database before the
ECO, with the LEF unchanged by it), with the flow of commit 8ef0233.
Every figure rests on the SRAMs' typical-only views and on the partition's
Liberty view, so the flow's figures are estimates; sign-off's are in its
own section.

A trial on the partition views of run ``pcu_port_route_second`` came first,
and is described where it decided something.

Changes
-------

``scan_out[4]`` budget
   Chain 4 ends in the last partition's lockup latch, whose own budget is
   200 ps. The top's ``func`` budget went from 300 to 130 ps (the
   constraints guide gives the derivation). The top alone sees no
   ``rx_clk3`` register, so the flow still counts that budget from the
   clock's edge and reads the port about one partition insertion too
   pessimistic; so does ``scan_in[4]``'s hold.

Port buffers on partition pins
   With 30% of M6 reserved, the trial's global route overflowed (118 edges,
   M5 and M7) in the strip between the south die edge and the partitions:
   the top's port buffers on the PHY inputs stood north of the partitions,
   since the top has no rows under them, and each PHY net ran up over the
   partition and back. The resize stage (``flow/benxi_pcu/resize.tcl``) now
   removes the 593 port buffers whose only other pins are partition pins
   and holds those nets with dont-touch. The global route then had no
   overflow.

``scan_en`` tree
   ``repair_design`` had strung ``scan_en`` (about 3,000 SE pins over
   660 um) as one chain of some 60 BUFx24, and the trial's shift mode missed
   setup by 793 ps on the global routes. With ``-buffer_gain 4`` it is a
   tree; that also buffered other nets, 2,163 buffers in all.

M6
   The first detailed-route pass of the first top run left 26,057 markers,
   most on M6. The M6 straps now stand every 10.8 um instead of 5.4 um, and
   global routing reserves 30% of M6. The trial's first pass still left
   23,034 markers in 45 min on 6 threads, 8,562 of them end-of-line
   keep-outs on M6::

      Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
      CutSpcTbl            0      0      0      0    143      0    111      0     13      0   1678      0
      EOL                  0    180      0     55      0     62      0     13      0   1693      0      0
      Metal Spacing        4    145      0    342      0    326      0     64      0   1149      0     15
      Recheck              6   1708      0   1131      0    364      0     79      0     38      0      7
      Short                0    481     13     93     11    226     22     88      3   1322    215    214
      eolKeepOut           0   1332      0    162      0    313      0     57      0   8562      0    594

   The top's detailed route (``flow/benxi_pcu/detail_route.tcl``) is
   therefore capped at five passes, so that the stage ends in a known time.

Repair after global routing
   On incremental global routes the repair stopped again, now with
   GRT-0229 (``(11, 118) usage=65535 limit=3400``), also with the
   ``scan_out[4]`` net held. The top therefore repairs on placement
   estimates and routes every net again. Its pins had stood half outside
   the die (GRT-0036 on 1,001 pins), since ``place_pin`` centres a pin on
   the point given; they are now pushed inside. Whether that was the cause
   of the incremental router's miscount is not yet tried.

Lockup latches
   Hung by their falling edge, the top's latches went from 52 to 83 ps
   after their clock's mean arrival to 8 to 21 ps.

Flow figures
------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
   * - Offsets after the tree, SS
     - SRAMs -94.2 ps (plan -100), partition pins -201.1 ps (plan
       -202.3), ``cfg_clk`` 5.5 ps before ``core_clk``; ``core_clk`` across
       both levels 116.8 ps (top flops 401.0 to 517.8 ps, partition flops
       418.6 to 503.7 ps)
   * - Hold buffers after the tree
     - 2,308 in ``func`` (5.57% of cell area), 55 in ``shift`` (0.13%)
   * - Global routing
     - no overflow, 8.7% of the derated resources used
   * - Global routes, SS ``func``
     - setup -314.3 ps (``scan_out[4]``, see above), then -184.7 ps from
       ``axis3_tvalid`` to the start-entry clock gates of ``u_intake3`` and
       -71.4 ps from the core reset synchronizer to the register clock
       gates of port 3; ``core_clk`` across both levels 131.3 ps
   * - Global routes, FF ``func``
     - hold -89.8 ps (``scan_in[4]``, see above), then -56.6 ps between
       two ``cfg_clk`` registers of ``u_registers``

Detailed routing
----------------

Five passes took 2 h 16 min on 10 threads and left 9,317 markers, from
22,043 after the first pass (11,185, 10,609, 9,530, 9,317 after the
others)::

   Viol/Layer          M2     V3     M4     M5     M6     V6     M7
   CutSpcTbl            0      1      0      0      0    919      0
   EOL                  0      0      3      0    379      0      5
   Metal Spacing        5      0      0     10    347      0     42
   Short                0      0      0   2051   1137     43    109
   eolKeepOut           9      0      9      0   4146      0    102

All but 103 of them lie over the partitions, where the top has M6 and M7
alone: 5,973 on M6, 949 on V6 and 251 on M7 between the top's own signal
nets (fail-log records, queue read data, the ports' configuration buses),
and 2,041 M5 shorts between top nets and a partition's obstruction, where
the router dropped to a partition pin. The top's wiring over the partitions
needs more than two layers or a shorter path round them; that is a
floorplan question for the next pass (which layers the partitions leave to
the top, and where the top's logic and SRAMs stand against the partition
pins they feed).

Fill, GDS and scan shift
------------------------

The final stage filled and extracted the routed top; ``make`` then went on
to rebuild the partition from its global route, because the partition's
stamp of that stage predates later, top-only edits of
``flow/common/global_route.tcl``. It was stopped at once and the top's GDS
streamed with the partition's GDS held (``make -o build/pcu_port/6_final.gds
build/benxi_pcu/6_final.gds``). The scan shift simulation passes through
all six chains of the routed top with the routed partitions (30,810 scan
flops).

Sign-off
--------

``signoff run signoff/benxi_pcu.toml -j 12 --record`` on this database and
GDS printed::

   SIGNOFF FAIL benxi_pcu (not signed off): 7 passed; failed: gatesim, equiv, rtl, structure, crossings, placement, macros, grid, antenna, power, corners, parasitics, constrained, exceptions, levels, record; open: routing, ir, drc, lvs, slack, clocks, electrical, sdc

Each of the 16 failed checks failed only on its pending row, which nothing
failed under any longer (the rows dated from the placed top); they are
removed. The levels check found the partition's run on the same GDS and RTL
passed. The open checks are the design's misses, now on the pending list:

.. list-table::
   :header-rows: 1

   * - Check
     - Misses
   * - routing
     - 9,327 markers, nearly all at the partitions' north edge (y about
       61.2 um), where the top's vias come down to the partition's 510
       north pins, 96 nm apart on M5: 919 V6 cut-spacing, 43 V6 cut shorts,
       M6 end-of-line and spacing
   * - drc
     - 977 markers beyond the stock classes (394 M6.S.2, M7.S.1, M7.S.2,
       M4.S.2), on the same wires
   * - lvs
     - 535 shorts between PHY port nets, not yet diagnosed
   * - ir
     - 8.95% on VDD, 8.82% on VSS (62.6 mV at ``u_queue2.u_ram_info``),
       against 2%
   * - slack
     - setup -141.0 ps at SS from ``axis3_tvalid`` to ``u_intake3``'s
       start-entry clock gates (49 endpoints); ``scan_out[4]`` -252.7 ps;
       hold -124.9 ps at SS and -90.7 ps at FF from ``scan_in[4]``
   * - clocks
     - port registers up to 76.5 ps from the mean ``core_clk`` arrival at
       SS (322 of 688 over 50 ps); clock slew 150.65 ps at TT on five
       ``cfg_clk`` register pins
   * - electrical
     - 30 pins over the 320 ps slew limit at SS (clock-gate SE pins of
       port 3's registers, the SRAM clock delay buffers); 593 ports meet a
       partition pin with no buffer, since the resize stage took those
       port buffers off
   * - sdc
     - ``scan_out[4]``'s 130 ps budget, under the 300 ps that sign-off
       takes for a port the limits do not list; the budget is 300 ps again

Among its figures: 17,095 cells after synthesis, 25,875 placed, 4,274.5 um2
of top cells (53.6% with the SRAMs and partitions), 127,660 logic cells over
both levels, 200.1 mW at TT for the bench's workload (the SRAMs at their
listed macro power), coverage 99.6% lines and 98.6% branches, 28 of 30 and
16 of 20 mutants.

What this run shows for the next
--------------------------------

* The partition's north and south pins need a pitch that the top can reach
  from M6 and M7, or the partitions must leave M5 to the top.
* Port buffers are required at every top port, so the top needs rows, or
  another place, for the buffers of the PHY, receive-clock and flag ports
  under and beside the partitions.
* The receive-clock scan ports need a top register on their clock, so that
  their budgets count from a mean arrival.
* The inputs that feed clock-gate enables through a shared stem got hold
  buffers that cost their setup; the SE pins of port 3's register clock
  gates and the SRAM clock delay buffers need drive.
* The SRAMs' supply connection drops 8.95%.
