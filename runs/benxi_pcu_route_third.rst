Third route of the top, on the spread pin plan
==============================================

This run took ``benxi_pcu`` from synthesis to GDS on the views of the
partition's fourth route (run record ``pcu_port_route_fourth``), from an
empty build folder. Its tree and repair stages were judged on the global
routes three times before detailed routing, and each finding was fixed at
its cause in the flow before the stages after it were run again. A trial
top, built beside it on the partition's tree-stage views, found the first
three causes.

Trial on the partition's tree-stage views
-----------------------------------------

The trial took the top through global routing with the flow of commit
bcea234 on views written from the partition's tree stage. Its worst paths
on the global routes::

   u_registers.g_port[3].u_skip.u_gate.u_icg/ENA (ICGx1_ASAP7_75t_R) 2140.49 2328.84 -188.35 (VIOLATED)
   scan_out[3] (output)                 1188.24 1287.43  -99.19 (VIOLATED)
   u_log1.level[6]$_SDFFE_PP0P_/D (SDFHx1_ASAP7_75t_R) 1432.32 1482.62  -50.30 (VIOLATED)

Causes and fixes:

* The register fields' clock gates of ports 2 and 3 take their enables from
  the core reset synchronizer's output flop (``u_reset.u_core_sync.rst_n``,
  through ``write_en``), which ``core_clk`` launches between two
  ``cfg_clk`` edges, so the path has 1 ns across the strip. The tree
  builder put one or two buffer levels under each gate, and the leaf
  stages then went in below the gate, so its clock pin stood 220 ps before
  its flops (272 ps against 495 ps at the launch flop). Each gate of at most
  16 flops now drives them itself, and its leaf stages go in ahead of it.
  After repair at the tree stage the worst gate enable went from -107.2 ps
  to -10.6 ps, and the ``cfg_clk`` TNS from -1,946 ps to -513 ps. The
  synchronizer's output flop is also clocked 100 ps early, a new scheduled
  offset (``reset_sync``).
* The chains' lockup latches stood beside their last flops, 140 um from
  the ``scan_out`` pins on the west edge, and their half-cycle paths missed
  the 300 ps budget. They now stand beside their pins.
* The rx tail register took D from the partition's chain end, a lockup
  latch that opens on the falling edge, which left a func-mode half-cycle
  path of -155 ps for data that no function uses. Its D is tied low, and it
  shifts through SI.

The run on the routed partition's views
---------------------------------------

The partition's routed views give its ``core_clk`` pin 162.9 to 237.1 ps of
insertion at SS. With them the tree stage delayed the top's ``core_clk``
flops to 535.6 ps, so that the partition pins lead by their insertion.
Each pass below was judged after repair at the tree stage or on the global
routes, and its finding was fixed before the stages after it were run
again.

.. list-table::
   :header-rows: 1
   :widths: 8 46 46

   * - Pass
     - Finding
     - Fix
   * - 1
     - Hold at FF -322.9 ps before repair at the tree stage (3,169
       endpoints) and -43.6 ps after it. A ``cfg_clk`` leaf of the tree
       builder spans 230 um, and the split buffer at its first flop reached
       ``u_registers.drops_q[29]`` 136.6 ps late at FF with 411 ps of slew.
     - Each leaf wider than 40 um is split into groups within 40 um, each
       behind a buffer at its centre: 265 ``core_clk`` leaves into 276
       groups and 15 ``cfg_clk`` leaves into 18. Hold before repair became
       -110.6 ps, and +3.8 ps after it.
   * - 2
     - On the global routes, the register field gate of
       ``u_registers.g_port[3].u_idle`` stood at 413 ps with its flops at
       556 to 591 ps: its eight flops stand 344 to 501 um along the strip,
       beside the partition pins they drive, and the ``ICGx2`` drove them
       directly. The enable missed setup by 73.4 ps. The core reset input
       missed its 800 ps max delay by 70.4 ps, its synchronizer 166 um from
       the pin.
     - A gate whose flops span more than 40 um drives one buffer beside it
       (5 of 161 gates). The synchronizers' first stages stand beside their
       pins, hang on the tree at their clock's mean arrival (the one beside
       ``core_rst_n`` had come to 626.8 ps), and take their data from a
       buffer of their own at the pin, since the port buffer's tree reached
       the first stage at the end of three buffers (-89.4 ps).
   * - 3
     - Global routing without overflow (M6 13.4%, M4 17.7% used). Setup
       -68.2 ps at ``u_log1.level[6]``, -26.5 ps at ``u_axil.axil_rdata[4]``,
       -14.6 ps at ``axis3_tready``; hold +5.0 ps at FF in a session of
       that corner alone. The tree stage gave 85.7 ps of skew across both
       levels and 577.9 ps of insertion.
     - Detailed routing started.

Detailed routing took 55 min 46 s on 14 threads and ended with 0 markers
after ten passes: 9,697, 2,007, 1,286, 98, 29, 24, 14, 12, 12, 0 (the
second route left 9,317 after five passes in 2 h 16 min). The ECO stage
then swapped 3 slew drivers and 16 cells of failing paths to LVT; on its
own extraction setup stayed at -10.0 ps (``scan_rx_tail/SI``, TNS from
-27.5 to -16.0 ps) and hold read -32.7 ps with both corners loaded.

Sign-off
--------

``signoff run signoff/benxi_pcu.toml --record`` in release 1.0 printed::

   SIGNOFF FAIL benxi_pcu (not signed off): 23 passed; failed: equiv, rtl, ir, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Second route
     - Third route
   * - Router markers, DRC beyond the stock classes
     - 9,327, 977
     - 0, 0
   * - LVS
     - 535 shorts
     - clean
   * - Setup, ``func`` SS
     - -141.0 ps (``axis3_tvalid`` to clock gates), ``scan_out[4]``
       -252.7 ps
     - -10.0 ps, ``scan_rx_tail/SI`` (2 endpoints)
   * - Setup, ``shift`` SS
     - +98.0 ps
     - +76.0 ps
   * - Hold, SS and FF
     - -124.9 ps and -90.7 ps (``scan_in[4]``)
     - -14.4 ps and -32.7 ps (220 scan SI pins at FF)
   * - Slew over 320 ps
     - 30 pins (worst 438.4 ps)
     - 17 pins (worst 391.1 ps)
   * - Ports without a port buffer
     - 593
     - 1 (``rx_clk3``)
   * - Port registers over 50 ps from the mean arrival
     - 322 of 688 (worst 76.5 ps)
     - 1 of 612 (62.4 ps)
   * - Static IR drop, VDD
     - 8.95%
     - 6.94% (48.6 mV at ``u_queue2.u_ram_high.u_ram``)
   * - Power at TT, ``workload``
     - 200.1 mW
     - 208.3 mW (188.1 mW in the SRAMs)
   * - Cells placed, cell area, utilization
     - 25,875, 4,275 um2, 53.6%
     - 28,250, 4,637.2 um2, 54.1%

What failed and why:

* ``equiv`` and ``rtl``: ``u_port0/scan_in[4]`` differs from the RTL in
  functional mode, because the head register of chain 4 and its lockup
  latch now feed it. The scan stitching must keep the functional connection,
  for example through a mux on ``scan_en`` at the partition pin.
* ``slack``: the hold misses are all scan SI pins of short paths inside the
  stream intakes. The flow read +5.0 ps at FF on the global routes and
  -32.7 ps after routing, with both corners loaded in the ECO stage, so the
  hold repair needs a larger margin at the top or a hold ECO on the routed
  database. The setup miss is the half-cycle path from the partition's
  chain-end latch to the tail register's SI.
* ``electrical``: the enables and ``scan_en`` branches of port 3's register
  clock gates cross the strip and were repaired only on estimated
  parasitics. The rx tail register hangs on the ``rx_clk3`` pin net.
* ``clocks``: ``u_intake2.tready_q`` is 62.4 ps from the mean.
* ``ir``: the drop is worst at the SRAMs, each on a grid of its own.

The Vt-swap ECO could not act on any of these: the slew drivers were LVT
already, and the failing paths are structural.

Own checks
----------

Flat timing of both routed levels (``make flat-timing``) gave ``func`` SS
setup -7.0 ps and hold -14.4 ps, ``func`` FF setup +113.5 ps and hold
-32.7 ps, ``shift`` SS setup +10.9 ps, all misses on scan SI pins (against
-154.2 ps setup and -42.4 ps hold for the second route). ``make targets``
gave 120.6 ps of ``core_clk`` skew across both levels at SS (87.9 ps at the
tree stage), 599.8 ps of insertion, hold buffers of 7.36% of the top's cell
area, and every scheduled offset within 15 ps of its plan at SS and FF but
the partition pins at SS (+20.0 ps). The rx scan registers, hung near the
clock pins, set the receive clocks' skew across the levels (182.7 ps on
``rx_clk0``, 252.3 ps on ``rx_clk3``).
