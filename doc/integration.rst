Benxi-PCU integration notes
===========================

``benxi_pcu`` is delivered as a hard block in ASAP7 for 1.0 GHz at SS
(0.63 V, 100 C). It is a 5:1 strip that sits between the PHY on its south
edge and the sequencer and pattern memory controller on its north edge, with
the AXI4-Lite register interface entering on its west edge. Inside, four
hardened ``pcu_port`` partitions (``u_port0`` to ``u_port3``) stand in a row
along the south edge, each under its three queue SRAMs, and two fail-log
SRAMs stand on the north edge over the channels between ports 0 and 1 and
between ports 2 and 3.

What the block does at its ports and registers is specified in the interface
specification. Every figure in this guide names the run it comes from, and
the run records are in ``runs/``. The figures come from release 1.0 (commit
e1923a5): the partition of run ``pcu_port_route_fourth`` and the top of run
``benxi_pcu_route_third``, unless a figure names another run. The block is
not signed off, and the top level's open misses are listed under Open
items.


Outline and placement
---------------------

The top's routed die in run ``benxi_pcu_route_repairs`` is 669.600 by
133.920 um (89,672.6 um2), with the core 2.16 um inside it. The floorplan
stage sizes the die from the synthesized cell area of each run, at 52%
utilization of the top's cells, SRAMs and partition footprints, so the die
changes when the netlist does. The specification's limit on the
die area is 87,000 um2; this die is 3.1% over it, since the repairs after
the RTL freeze added cells and the floorplan keeps the 52% utilization. The
block is built for R0, with the PHY to its south.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Object
     - Place
   * - Partitions
     - 152.496 by 60.48 um each (run ``pcu_port_route_repairs``), in R0,
       in name order from west to east. The first starts 20 um from the
       core's west edge (x = 22.176 um in run ``benxi_pcu_route_repairs``),
       and each next one 158.688 um further east (29 pitches of the M5
       straps), which leaves channels of 6.192 um. They stand 4.32 um above the core's south
       edge, over eight rows that hold the port buffers of the PHY and receive
       pins.
   * - Queue SRAMs
     - Three ``fakeregfile_128x64`` for each port, in R0 on the north edge
       over the east half of their partition, each with a 12 um gap to its
       west, where its pins are.
   * - Fail logs
     - ``fakeram_256x64``, mirrored (MY), on the north edge over the channel
       between ports 0 and 1 (log 0) and between ports 2 and 3 (log 1).
   * - Register interface
     - The AXI4-Lite slave and the registers fill the 20 um west end.

Pins
~~~~

The pins of the north and south edges are on M5, those of the west and east
edges on M4. The PHY, receive clock and receive reset pins and the top's
clock pins are 0.072 by 0.288 um and stand inside the die. Every PHY and
receive pin stands straight below the partition pin that it feeds, so its
position follows the partition's pin plan (constraints guide, Floorplan).

.. list-table::
   :header-rows: 1
   :widths: 10 32 58

   * - Edge
     - Pins
     - Order and position
   * - South
     - ``phy_dataN``, ``phy_ctrlN``, ``rx_clkN``, ``rx_rst_nN``
     - Under partition N. ``rx_clkN`` is at the middle of the partition and
       ``rx_rst_nN`` 1 um west of it. Lanes 0 and 1 are west of the clock and
       lanes 2 and 3 east of it, each lane as its 32 data bits and then its
       4 control flags, in lane order from west to east. The partition's plan
       spreads them from 44.89 to 72.35 um and from 76.52 to 104.12 um of its
       width, 7.4 M5 tracks apart.
   * - North
     - ``axisN_*``, ``flag_pass[N]``, ``flag_fail[N]``
     - Over the queue SRAMs of port N, from 2 um east of the partition's
       middle to 2 um before its east edge, in this order from west to east:
       ``tdata[0]`` to ``tdata[127]``, ``tlast``, ``tready``, ``tuser[0]`` to
       ``tuser[20]``, ``tvalid``, ``flag_pass[N]``, ``flag_fail[N]``.
   * - North
     - ``core_clk``, ``core_rst_n``, ``cfg_clk``
     - ``core_clk`` 2 um west of the middle of the edge, ``cfg_clk`` 2 um
       east of it and ``core_rst_n`` within 6 um of it (326.71, 330.70 and
       328.75 um in run ``benxi_pcu_route_third``).
   * - West
     - ``axil_*``, ``cfg_rst_n``, ``scan_en``, ``scan_in[5:0]``,
       ``scan_out[3:0]``, ``scan_out[5]``
     - Anywhere on the edge, placed by the pin placer at least two tracks
       apart (between y = 60 and 131 um in run ``benxi_pcu_route_fix``).
   * - East
     - ``scan_out[4]``
     - Anywhere on the edge (y = 65.72 um in run ``benxi_pcu_route_fix``),
       since chain 4 ends at the east end.
   * - Supply
     - ``VDD``, ``VSS``
     - M9 straps over the whole core (see Power).

Routing layers
~~~~~~~~~~~~~~

The partitions route signals on M2 to M5 and the top on M2 to M7, and over
the partitions the top has only M6 and M7. M8 and M9 carry the block's power
mesh and no signal, and they are the layers left to you for the chip's power
grid. You must not route any chip signal over the block.


Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 56

   * - Clock
     - ``func``
     - ``shift``
     - Source and relation
   * - ``core_clk``
     - 1,000 ps
     - 10,000 ps
     - Tester PLL. Clocks both levels.
   * - ``cfg_clk``
     - 2,000 ps
     - 10,000 ps
     - Same PLL, synchronous 2:1 with ``core_clk``, rising edges aligned.
       Clocks the register interface and the registers.
   * - ``rx_clk0`` to ``rx_clk3``
     - 999.7 ps
     - 10,000 ps
     - One from each PHY port, 1.0 GHz within 300 ppm, asynchronous to
       ``core_clk`` and to each other. ``rx_clkN`` clocks the receive side
       of partition N.

Setup uncertainty is 30 ps (60 ps on ``cfg_clk``) and hold uncertainty
10 ps. The receive clocks are constrained at their fastest, 999.7 ps.

You must bring ``cfg_clk`` to its pin with its rising edges aligned to every
other rising edge of ``core_clk``. The paths between the two clocks are timed
in full, with no clock groups, so any phase error between the two pins comes
straight off those paths. Inside the block, the ``cfg_clk`` tree is balanced
to the ``core_clk`` arrival at the top's registers (``cfg_clk`` 14.7 ps
behind after the tree, run ``benxi_pcu_route_third``).

The receive clocks need no relation to anything else. Every crossing between
``rx_clkN`` and ``core_clk`` lies inside partition N, where the elastic
buffers cross on Gray pointers with a bound of 800 ps. In mode ``shift``
every clock pin runs at 100 MHz, and you must then drive all six from one
source with their rising edges aligned, because the scan paths between them
are timed as synchronous.

.. list-table:: Clock figures
   :header-rows: 1

   * - Figure
     - Value
     - Run
   * - ``core_clk`` insertion, top pin to the latest flop of either level, SS
     - 599.8 ps (limit 600 ps)
     - ``make targets`` on the routed levels of release 1.0
   * - ``rx_clkN`` insertion, top pin to the latest flop, SS
     - 314.7 ps at most (limit 350 ps)
     - ``make targets``, as above
   * - Skew across both levels, SS
     - 120.6 ps ``core_clk``, 107.1 ps ``cfg_clk``, 182.7 ps ``rx_clk0`` and
       252.3 ps ``rx_clk3`` (limit 100 ps, open)
     - ``make targets``, as above

Port budgets
~~~~~~~~~~~~

Every budget below is the specification's. The PHY data are timed against
their ``rx_clkN`` pin, with no clock latency. Every other budget counts from
the mean clock arrival at the block's registers of that clock. The SDC takes
as its reference the register clock pin whose arrival is nearest that mean,
so a budget reads as if the clock reached the port at the registers' mean
insertion. The hand-off SDC holds these delays as numbers, resolved against
the built tree. Inputs are driven by ``BUFx2_ASAP7_75t_R`` and outputs drive
10 fF.

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 14 28

   * - Ports
     - Clock
     - Input (ps)
     - Output (ps)
     - Counted from
   * - ``phy_dataN``, ``phy_ctrlN``
     - ``rx_clkN``
     - 0 to 400
     -
     - the ``rx_clkN`` pin
   * - ``axisN_tvalid``, ``axisN_tdata``, ``axisN_tuser``, ``axisN_tlast``
     - ``core_clk``
     - 0 to 450
     -
     - mean arrival
   * - ``axisN_tready``, ``flag_pass``, ``flag_fail``
     - ``core_clk``
     -
     - 0 to 500
     - mean arrival
   * - ``axil_*``
     - ``cfg_clk``
     - 0 to 900
     - 0 to 1,000
     - mean arrival
   * - ``core_rst_n``, ``cfg_rst_n``
     - ``cfg_clk``
     - 0 to 100
     -
     - mean arrival
   * - ``rx_rst_nN``
     - ``rx_clkN``
     - 0
     -
     - the clock's edge
   * - ``scan_in[3:0]``, ``scan_out[3:0]`` in ``func``
     - ``core_clk``
     - 0 to 500
     - 0 to 300
     - mean arrival
   * - ``scan_in[4]``, ``scan_out[4]`` in ``func``
     - ``rx_clk0``, ``rx_clk3``
     - 0 to 500
     - 0 to 300
     - mean arrival
   * - ``scan_in[5]``, ``scan_out[5]`` in ``func``
     - ``cfg_clk``
     - 0 to 500
     - 0 to 300
     - mean arrival
   * - ``scan_*`` and ``scan_en`` in ``shift``
     - chain's clock, ``core_clk`` for ``scan_en``
     - 0 to 4,000
     - 0 to 4,000
     - mean arrival

In ``shift`` the functional ports keep their functional budgets, the PHY
data counted from the mean arrival of their clock like every other port.
The reset pins are asynchronous. Their paths into registers are bounded at
800 ps without clock latency and have no hold check, and their input delay
only anchors the paths to the outputs that fall with the pin. That leaves
370 ps from ``core_rst_n`` to ``axisN_tready``, and 840 ps from ``cfg_rst_n``
to the AXI4-Lite outputs. ``core_rst_n`` has no path to the AXI4-Lite outputs.


Resets
------

The six reset pins are asynchronous and active low, and each goes through a
two-flop synchronizer in its own domain. Every flop has a synchronous reset,
so the clocks must run while a reset is low. A reset pulse must last at least
two ``cfg_clk`` cycles. The ``cfg_clk`` and receive logic leaves reset on the
second or third edge of its clock after the pin rises, and every ``core_clk``
register of both levels on the fifth or sixth ``core_clk`` edge.

The resets need no order between them. At power-up, hold all six low with
every clock running, then release them. A receive side that leaves reset
before the ``core_clk`` logic waits in its reset handshake until the core
side has left reset as well, so no pointer of an elastic buffer jumps. The
testbench releases all six together after 12 ``core_clk`` cycles, and the
four-state reset simulation releases ``cfg_rst_n``, then ``core_rst_n``,
then each ``rx_rst_nN`` in turn. Each reset is also tested alone in
mid-traffic (bench runs ``reset_core``, ``reset_cfg`` and ``reset_rx``).

No port takes a transfer while the logic behind it is in reset.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Reset
     - What it does alone
   * - ``core_rst_n``
     - Empties every expected-packet queue, start FIFO and fail-log FIFO,
       sets both log levels to 0, clears the counters, packet numbers and
       ``STATUS`` of every port, ends every packet in progress and restarts
       deskew. ``axisN_tready`` falls with the pin and stays low until the
       release has reached the queue. ``axil_awready``, ``axil_wready`` and
       ``axil_arready`` are low from the third ``cfg_clk`` edge after the pin
       falls until the release has reached the ``cfg_clk`` side, and every
       access taken before then is answered. Register values are kept.
   * - ``cfg_rst_n``
     - Returns every register to its reset value, so every port is disabled
       and ends its packet in progress. ``axil_bvalid`` and ``axil_rvalid``
       fall with the pin, the response in progress is lost, and the ready
       and valid outputs stay low until the release. Queues, logs and
       counters are kept.
   * - ``rx_rst_nN``
     - Resets the receive side of port N. The port treats its elastic
       buffers as empty, ends its packet in progress and deskews again after
       the release. The other ports, the queues and the registers are not
       affected.

The interface specification (Resets) gives the cases at the edges, such as a
log read cut by ``core_rst_n``.


Scan
----

The block has full scan and two modes. In ``func``, ``scan_en`` must be held
low. In ``shift``, ``scan_en`` is high while the chains shift, every clock pin
runs at 100 MHz, and a capture between shifts is timed at the same 100 MHz.
Every clock gate is an ``ICGx1`` or ``ICGx2`` whose test enable is
``scan_en``, so the gated clocks run while the chains shift.

Every flop is an ``SDFH`` scan flop, which has only an inverting output, so
a chain with an odd number of flops inverts. Each partition has four
``core_clk`` chains and one ``rx_clk`` chain, each ending in a
``DLLx1_ASAP7_75t_R`` lockup latch that opens on the falling edge of its
clock. At the top, chains 0 to 3 run through the same segment of the four
partitions in row order, west to east, and then through a band of the top's
``core_clk`` flops to a lockup latch beside its ``scan_out`` pin. Chain 4
starts in a top register on ``rx_clk0`` (``scan_rx_head``) and its lockup
latch, runs through the partitions' ``rx_clk`` chains, each on its own
``rx_clkN``, and ends in a top register on ``rx_clk3`` (``scan_rx_tail``),
which drives ``scan_out[4]``. An ``AO22`` on ``scan_en`` feeds
``u_port0/scan_in[4]``: the head's lockup latch in shift, the
``scan_in[4]`` pin in functional mode, as in the RTL. Both rx registers
are clocked at about 300 ps at SS, with the partitions' receive flops. The
top's ``cfg_clk`` flops form chain 5.

.. list-table:: Chains of the routed top, run ``benxi_pcu_route_third``
   :header-rows: 1

   * - Chain
     - Clock
     - Flops
     - Lockup latches
     - Inverts
   * - 0, 1, 2
     - ``core_clk``
     - 5,487 each (4 x 1,085 in the partitions, 1,147 at the top)
     - 5
     - yes
   * - 3
     - ``core_clk``
     - 5,483 (4 x 1,084, 1,147)
     - 5
     - yes
   * - 4
     - ``rx_clk0`` to ``rx_clk3``
     - 7,602 (4 x 1,900, and the two top registers)
     - 5
     - no
   * - 5
     - ``cfg_clk``
     - 1,242
     - 1
     - no

The lengths were traced with ``scripts/scan_trace.py`` on the routed
netlists of release 1.0 and again of run ``benxi_pcu_route_fix`` (30,788
scan flops, all on chains). A full load
takes as many shift cycles as the longest chain has flops, 7,602 for chain
4. The tail register's D is tied low and it shifts through SI, so it holds
0 in functional mode.


Hold buffers
------------

Hold repair adds buffers and delay cells at both levels. ``make targets``
counts them on the routed databases of runs ``pcu_port_route_fourth`` and
``benxi_pcu_route_fix``. At the top, 800 of them come from the repair
stages after routing.

.. list-table::
   :header-rows: 1

   * - Level
     - Hold buffers
     - Area
     - Share of standard-cell area
   * - ``pcu_port``, each copy
     - 3,903
     - 398.3 um2
     - 7.18% of 5,550.3 um2
   * - ``benxi_pcu``, its own cells
     - 4,114
     - 419.8 um2
     - 8.96% of 4,687.0 um2


Power
-----

The supply pins are the M9 straps of ``VDD`` and ``VSS``, 1.6 um wide and
21.6 um apart for each net, running over the whole core height. In run
``benxi_pcu_route_fix`` there are 30 of each, ``VSS`` at x = 8.16 um and
``VDD`` at x = 10.16 um and every 21.6 um east of them. Connect your grid to
every strap. Below them the block has M8 straps at the same pitch, M7
straps at 21.6 um, M6 straps at 10.8 um, M5 straps at 5.472 um that stand on
the partitions' strap tracks, and followpins in the top's rows. Each
partition's supply pins are its M5 straps, which the top's M6 straps join.
Each SRAM has a grid of its own from its M4 rails up to the M8 straps,
and five more M8 straps of each net cross the band of the SRAMs, between
y = 96.6 and 127.4 um, with vias to every M9 strap above them.

The static IR-drop limit is 3% of the supply on each rail for the whole
block. Because the drops of the two levels add, the specification shares it
out as 2% at the top and 1% in each partition. The analysis takes 4 mW for
each ``fakeregfile_128x64`` and 3 mW for each ``fakeram_256x64``, 54 mW for
the 14 SRAMs. The drop of your own grid up to the M9 straps is outside these
shares.

.. list-table::
   :header-rows: 1

   * - Level
     - Share
     - Measured, worst rail
     - Run
   * - ``pcu_port``
     - 1%
     - 0.26%
     - ``pcu_port_route_repairs``, sign-off
   * - ``benxi_pcu``
     - 2%
     - 1.87% on ``VSS`` (13.1 mV), 1.75% on ``VDD`` (12.2 mV)
     - ``benxi_pcu_route_repairs``, sign-off
   * - Both, added
     - 3%
     - 2.13%
     - both runs above

Each SRAM's own grid took the top's drop from 8.95% (run
``benxi_pcu_route_second``, core grid alone) to 6.94% (run
``benxi_pcu_route_third``), the M8 straps over the SRAMs to 2.59% (run
``benxi_pcu_route_fix``), and M8 straps over the whole core with M5 straps
in the channels between the SRAMs to 1.58% (run ``benxi_pcu_route_grid``).
On the taller core of the repaired RTL the top rows of the channels rose to
2.07%, and the SRAMs' topmost M6 straps drawn into the channels brought the
top to 1.87% (run ``benxi_pcu_route_repairs``). The worst drop now stands in
the core's top rows just east of port 1's last queue SRAM (320.8 um,
129.1 um). Sign-off reported 15.93 mW for a partition (run
``pcu_port_route_repairs``) and 207.6 mW for the top (run
``benxi_pcu_route_repairs``), both at TT for the bench's workload.


Views
-----

``make handoff`` gathers the views of both levels into ``build/handoff/``,
with a manifest, ``manifest.csv``, that gives each file's level, kind,
corner or mode, size, SHA-256, and the run and commit it came from. It takes
the routed views of each level, which ``make views-pcu_port`` and
``make views-benxi_pcu`` write under ``build/NAME/views``, and reads them
back once written. Name the runs that built the two databases, for example
``make handoff HANDOFF_PORT_RUN=pcu_port_route_fourth
HANDOFF_TOP_RUN=benxi_pcu_route_third``.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - File
     - Content
   * - ``NAME.gds``
     - Layout. ``benxi_pcu.gds`` holds the partition's layout in each of the
       four copies. The kit's SRAMs have LEF views only, so their cells are
       empty in the GDS and must be filled from your SRAM library.
   * - ``NAME.lef``
     - Abstract of the level, with its pins and obstructions.
   * - ``NAME_ss.lib``, ``NAME_tt.lib``, ``NAME_ff.lib``
     - Timing model of the level at each corner, written from the routed
       database with its extracted parasitics and propagated clocks. The
       scan arcs are kept, so one model serves both modes.
   * - ``NAME.v``
     - Netlist. ``benxi_pcu.v`` instantiates ``pcu_port`` four times and the
       SRAMs, and ``pcu_port.v`` holds the partition. Filler cells are left
       out.
   * - ``NAME_ss.spef``, ``NAME_tt.spef``, ``NAME_ff.spef``
     - Parasitics. The platform has one set of extraction rules for every
       corner, so the three files of a level are the same extraction.
   * - ``NAME.func.sdc``, ``NAME.shift.sdc``
     - Constraints of each mode, with the port delays as numbers.

To time the block flat, link ``benxi_pcu.v`` with ``pcu_port.v``, read the
top's SPEF and the partition's SPEF once for each copy
(``read_spef -path u_portN``), and read the top's SDC of the mode. The
crossings between ``rx_clkN`` and ``core_clk`` lie inside the partitions,
where the top's SDC cannot name them, so bound them as the partition's SDC
does (800 ps, no hold check). ``make flat-timing`` does all of this, and the
constraints guide (Flat timing and the project's targets) describes it.

Estimates
~~~~~~~~~

The SRAMs' Liberty files have a typical view only, and the top's SDC derates
them by 10% at every corner. Every figure that depends on them is therefore
an estimate:

* every top-level timing figure through an SRAM, the queue read above all,
  and the flat timing of both levels
* the top's timing models (``benxi_pcu_*.lib``)
* the SRAM clock offset of the skew schedule (-106.2 ps at SS routed
  against -96.8 ps at the tree stage and a design value of -100 ps,
  ``make targets`` on release 1.0)
* the partition's ``xq_rd_*`` input budget of 450 ps, derived from the
  SRAMs' clock to output
* the top's IR drop and power, which take the SRAM powers given above rather
  than a model

The top's own figures also rest on the partition's Liberty views, which are
estimates of the partition for the same reason.


Open items
----------

Neither level of the repaired RTL is signed off. The partition gives
SIGNOFF OPEN on its die-area goal alone (run ``pcu_port_route_repairs``).
The top gives SIGNOFF FAIL on one item, the ``core_clk`` port skew at SS,
and is open on the die-area goal (run ``benxi_pcu_route_repairs``). Flat
timing, the scan shift and reset simulations and the hand-off read-back
pass; the skew schedule misses on one offset. Before the repairs both
levels gave SIGNOFF PASS (runs ``pcu_port_route_fourth`` and
``benxi_pcu_route_grid``). What stays open stands in ``signoff/pending``
with its figure.

.. list-table::
   :header-rows: 1
   :widths: 18 44 38

   * - Item
     - Figure (run ``benxi_pcu_route_repairs``)
     - Cause, and the change that it needs
   * - Port skew of the scan lockup latches
     - 52.9 ps from the mean ``core_clk`` arrival at SS against 50 ps, at
       ``scan_lockup_0`` to ``scan_lockup_3`` (36.1 ps at TT, 31.9 ps at FF)
     - They stand at the die's west edge behind a clock buffer for slew fed
       over about 97 um, and a latch is judged on its falling edge. The net
       of ``clkbuf_4_0_0_core_clk_regs`` needs splitting at or after the
       tree stage.
   * - Die area
     - 9,223.0 um2 per partition and 89,672.6 um2 at the top, against
       8,860 and 87,000 um2
     - The repairs after the freeze added 5% of cells, and both floorplans
       keep the requirements' utilization.
   * - Skew across both levels
     - ``cfg_clk`` 140.8 ps at SS against 100 ps (``make targets``);
       ``core_clk`` 90.5 ps and the receive clocks within 38.5 ps
     - ``cfg_clk``'s mean stands 34.0 ps after ``core_clk``'s, against
       9.2 ps at the tree stage. It needs the balanced trunk and local
       trees of the tree stage.
   * - Reset synchronizer offset
     - -119.5 ps against the planned -100 ps at SS (``make targets``)
     - No stage after the tree sets it again.
   * - Partition timing view
     - Its outputs' delay from ``core_clk`` is about 18 ps longer at FF
       than flat timing gives: the installed model writer builds each
       clock-to-output table from the latest arrival at the output only
     - The top's hold repair reads the partitions' arcs early to make up
       for it; sign-off's timing of the top uses the view as written, and
       flat timing is the check for paths from partition outputs.
   * - Cell counts
     - 32,102 per partition and 16,716 at the top after synthesis of the
       RTL of commit c71b25d, against estimates of 22,000 and 15,000
     - The specification plans these sizes (Sizes, Planned size).

Two limits of the function concern the link and stay as they are. The link
must leave at least 16 fill bytes between packets. With a shorter gap a
second start in one word is missed, and each shorter gap can hold the read
for a cycle that stays in the elastic buffers until a skip column is
dropped, so that repeated shorter gaps overflow them. The link must also
send a skip column at least once every 3,000 words. The interface
specification gives both.
