Repair of the routed top
========================

This run repaired the routed top of run ``benxi_pcu_route_third`` (release
1.0) in four new stages after its Vt swap, with the flow of commits e93a7db
and d6ef137: ``5_4_fix`` and ``5_6_timing`` repair on the extracted wires
and route every net again on its guides, ``5_5_power`` adds M8 straps over
the SRAMs, and ``5_7_hold`` swaps LVT cells on the last hold misses to
RVT.
Placement and the clock tree stages were not run again. The partition is
that of run ``pcu_port_route_fourth``, unchanged.

Causes
------

**Hold at FF.** The top's hold repair runs on the global routes with
placement estimates for the wires, and keeps 5 ps. On the extracted wires
of the routed top, 256 endpoints missed hold at FF, by up to 32.7 ps in the
flow's own timing and in sign-off's. The worst were scan SI pins where a
gated register feeds a port register::

   clkbuf_leaf_68_core_clk_regs/Y (BUFx12_ASAP7_75t_L)   73.1   316.7 ^
   u_intake2.start_rd[2]$_SDFFE_PN0P_/CLK                        365.0 ^
   u_intake2.g_start_entry[2].stored[1]$_DFF_P_/CLK              261.9 ^
   slack (VIOLATED)                                              -32.7

The port registers' tree has long routed wires in its last levels (a
``BUFx12`` with 3.5 fF of pins took 73 ps), so its leaves came about 100 ps
after the gated branches beside them. The other misses were the SRAMs'
write-data pins, which need 50 ps of hold, and the ``core_clk`` status
captures of the register block on ``cfg_clk``.

**Clock slew at TT.** 24 clock pins were over 60 ps at TT, up to 297 ps at
``scan_lockup_5`` beside the ``scan_out[5]`` pin, at the end of a long wire
from a mid-level tree node. The others were flops behind clock gates with
long wires to them, and the rx tail register on the ``rx_clk3`` port net.

**Slew.** The enables of port 3's register clock gates come from gates
100 um to the west (an ``AO21x1`` at x = 385 um drives the ``ENA`` pin at
x = 488 um), and the ``scan_en`` branch to their ``SE`` pins is long too.

**Port register.** ``u_intake2.tready_q`` stood 62.4 ps after the mean at
SS, behind two leaf delay buffers.

**Partition pins.** Routed, the chains to ``u_port0`` and ``u_port3`` ran
31 and 26 ps later at SS than those to ``u_port1`` and ``u_port2``, which
the tree stage had matched within 8 ps. The half-cycle scan path from
``u_port0``'s lockup latch into ``u_port1/scan_in[0]`` missed setup by
6.0 ps on that difference.

**Equivalence.** The rx head register and its lockup latch drove
``u_port0/scan_in[4]`` in both modes.

**Static drop.** Each SRAM's own grid met the mesh only where one M8 strap
of each net crossed it. With layers made ideal one at a time in the flow's
own analysis of the routed top (6.88% against sign-off's 6.94%), the drop
at ``u_queue2.u_ram_high`` split into 30.6 mV in the SRAM grid's thin M7
straps and their V7 arrays, 14.1 mV in the M8 mesh and V8, and 3.3 mV
below M7. The highest segment currents were 11 mA along the M8 strap and
7 mA in one M7 strap.

Fixes
-----

``5_4_fix`` (``flow/benxi_pcu/route_fix.tcl``): the clock pins over 55 ps
at TT got a ``BUFx12`` at the centre of each net's slow pins (eight
buffers), the rx tail register a buffer on its own ``rx_clk3`` branch,
the rx scan registers and the head's lockup latch 7, 7 and 9 delay stages
(to 295 to 300 ps at SS), ``u_intake2.tready_q`` the branch 55 ps earlier,
the chains to ``u_port0`` and ``u_port3`` one stage less each, and
``u_port0/scan_in[4]`` an ``AO22`` on ``scan_en``. The slew repair put a
``BUFx6f`` after three enable drivers and at the ``SE`` pins. Hold repair
with 8 ps of margin added 760 buffers. 817 cells were new, resized or
moved, and 1,610 nets changed.

``5_5_power`` (``flow/benxi_pcu/power_eco.tcl``): five M8 straps of each
net across the SRAM band, 150 V8 arrays of each net and 244 (VDD) and 272
(VSS) V7 arrays onto existing M7 straps. Each SRAM's ``BUFx24`` clock
buffer moved 8 to 10 um down in ``5_4_fix``, below the ends of the core's
M7 straps.

``5_6_timing`` (``flow/benxi_pcu/route_timing.tcl``): see below, after
the first sign-off.

Routing
-------

The first ``5_4_fix`` routed only the changed nets in detail and kept the
other wires. It stalled::

   [INFO DRT-0199]   Number of violations = 3965.
   [INFO DRT-0199]   Number of violations = 2915.
   [INFO DRT-0199]   Number of violations = 2899.

It was stopped, and the stage now drops every signal wire after the
incremental global route and routes every net on its guides. That run
converged as the full route of ``benxi_pcu_route_third`` had (10,179
markers after the first pass, 0 after the last).

First sign-off, after 5_4_fix and 5_5_power
-------------------------------------------

``signoff run signoff/benxi_pcu.toml`` on that database (not recorded):

* ``parasitics``, and through it every netlist check: the scan mux's
  inverter and its output net shared the name ``scan_in4_enable_n``, and
  Yosys refused the netlist, so ``rtl``, ``equiv``, ``structure``,
  ``crossings``, ``gatesim``, ``power`` and ``ir`` did not run.
* ``slack``: setup -60.8 ps at SS into port 3's clock-gate enables, through
  a new hold buffer (``HB4xp67``, 124.7 ps at SS) after the core reset
  synchronizer; hold -41.4 ps at FF on the SI pins of two port-3 register
  fields, behind the new clock buffers for slew.
* ``clocks``: 55 of intake 1's beat registers 50 to 62 ps before the port
  registers' mean; two clock pins over 60 ps at TT (113 ps).
* ``electrical``: four pins over 320 ps at SS, the inputs of two new
  buffers and two ``SE`` pins.
* Passed: routing, LVS, placement, grid, macros, timing constraints,
  bench, coverage and mutants.

The repair had timed its new cells without wires. The flow's own analysis
of the grid on this database gave 1.90% on VDD and 2.01% on VSS, the worst
now at standard cells in the top rows of the channel beside
``u_queue3.u_ram_info``.

``5_6_timing`` then repairs on the extracted wires of that database: the
net is renamed, the last five clock pins over 55 ps at TT get a
``BUFx12`` halfway to their driver, intake 1's beat gate two delay stages,
setup is repaired with 5 ps of margin, and hold with 8 ps while keeping
15 ps of setup slack (40 buffers). 54 cells were new, resized or moved.

Result
------

The detailed route of ``5_6_timing`` ended with 0 markers after 10
passes. ``make signoff`` at commit e93a7db then signed off the partition
again (SIGNOFF PASS) and printed for the top::

   SIGNOFF FAIL benxi_pcu (not signed off): 23 passed; failed: equiv, rtl, clocks, electrical; open: ir, slack

``equiv``, ``rtl``, ``clocks`` and ``electrical`` passed their items and
failed only because their rows in ``signoff/pending`` had nothing left
under them, so the rows are removed. What stays open::

   fail hold/func/FF: -0.000984 ns (at least 0), u_registers.g_port[2].u_lost_run.value[0]$_DFF_P_/QN
        to u_registers.g_port[3].u_lost_run.value[2]$_DFF_P_/SI; 1 of 14747 endpoints miss
   fail drop/VDD: 2.574 % (at most 2), 18 mV at hold11652 (444.123, 126.63)
   fail drop/VSS: 2.5897 % (at most 2), 18.1 mV at hold9908 (602.235, 126.9)

.. list-table:: Sign-off of the top, before and after
   :header-rows: 1

   * - Figure
     - ``benxi_pcu_route_third`` (release 1.0)
     - ``benxi_pcu_route_fix``
   * - Setup at SS, ``func``
     - -10.0 ps, 2 endpoints
     - +7.8 ps
   * - Hold at FF
     - -32.7 ps, 220 endpoints
     - -0.98 ps, 1 endpoint; +1.2 ps after ``5_7_hold``
   * - Hold at SS and TT
     - -14.4 ps and -21.8 ps
     - +18.0 ps and +11.8 ps
   * - Slew over 320 ps at SS
     - 17 pins, worst 391.1 ps
     - none
   * - Port registers off the mean
     - 1 of 612 over 50 ps (62.4 ps)
     - none, worst 34.1 ps
   * - Clock slew at TT
     - 297.1 ps, 20 pins over 60 ps
     - 55.4 ps at most
   * - Equivalence and RTL match
     - ``u_port0/scan_in[4]`` differs
     - proved
   * - Static drop, worst rail
     - 6.94% (VDD, at an SRAM)
     - 2.59% (VSS, channel rows)
   * - Cell area
     - 4,637.2 um2
     - 4,728.4 um2
   * - Power at TT
     - 208.3 mW
     - 208.5 mW
   * - Routing, DRC, LVS
     - clean
     - clean

The remaining hold miss lies behind one of the clock buffers for slew that
``5_6_timing`` added; its own repair timed that buffer without wires.
The drop now sits in the top rows of the channels between the SRAMs, which
one 0.12 um M5 strap and a two-cut V5 feed. Straps on M8 cannot reach
them without M5, M6 or M7 shapes among the routed wires, so they need
straps of their own in the grid stage, and the top placed and routed
again.

Hold swap and last sign-off
---------------------------

``5_7_hold`` (commit d6ef137) listed one LVT cell on the data path of the
endpoint under 3 ps at FF, the launching flop
``u_registers.g_port[2].u_lost_run.value[0]``, and swapped it to
``SDFHx4_ASAP7_75t_R``; setup at SS stayed at +7.84 ps. The flow's own
timing at FF on the top's SDC also lists the write address and data
registers of ``u_axil`` under 0 ps (-14.9 ps at worst), where the input
budget of the AXI4-Lite pins counts from a reference register and the
capture registers sit 95 ps later on the ``cfg_clk`` tree. Their paths hold
only RVT cells, and sign-off, which sets its own port budgets, passes them.
``signoff run signoff/benxi_pcu.toml --record`` on the result::

   SIGNOFF FAIL benxi_pcu (not signed off): 27 passed; failed: slack; open: ir

``slack`` passed all 36 of its timing items (hold +1.2 ps at FF, setup
+7.8 ps at SS) and failed only on its pending row, which is removed. The
static drop is unchanged (2.57% and 2.59%). ``make flat-timing`` on the
same database gives the figures above but -41.5 ps of hold TNS at FF,
since the SI pin now meets hold.

Own checks
----------

The ``make signoff`` at commit e93a7db ran the project's own checks on 14
threads. It
took 52 min 8 s, since every level was already built, and printed
``11 passed, 4 failed``:

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - ``signoff-pcu_port``
     - SIGNOFF PASS, 401 s
   * - ``signoff-benxi_pcu``
     - SIGNOFF FAIL as above, 960 s
   * - ``scan-shift-pcu_port``, ``scan-shift-fails``
     - PASS
   * - ``scan-shift-benxi_pcu``
     - FAIL: the trace reached the scan mux (``AO22x1_ASAP7_75t_L
       scan_in4_select``), which it did not know. With the trace taught
       to follow the input that ``scan_en`` selects (commit 011b629), it
       passes through all six chains (chain 4: 7,602 flops).
   * - ``reset-sim``
     - PASS
   * - ``flat-timing``
     - FAIL: ``func`` SS setup +3.4 ps, hold +9.7 ps; ``shift`` SS setup
       +10.9 ps; FF hold -8.1 ps in both modes (-42.5 ps in all), on the
       status hop registers of ``u_config1`` to ``u_config3`` and on the SI
       pin above
   * - ``offset-reports``, ``skew-schedule``
     - PASS
   * - ``handoff``
     - PASS: 22 views, 30 read-back sessions
   * - ``targets``
     - FAIL: skew across the hierarchy ``cfg_clk`` 159.6 ps and
       ``core_clk`` 112.8 ps at SS (120.6 and 107.1 ps before; the receive
       clocks 27.0 to 36.0 ps, from 182.7 and 252.3 ps); the SRAM clock
       offset -17.0 ps from plan at SS (the partition pins +2.2 ps, from
       +20.0 ps); the top's IR drop. Met: hold buffers 8.96% at the top
       (4,114 buffers), insertion 577.1 ps, SLVT 0%.

The latest ``cfg_clk`` flops are those behind the new clock buffers for
slew (``u_registers.g_port[2].word[371]`` at 630.7 ps at SS), and the
SRAM clock offset moved with the clock buffers that the stage moved down.
Both belong in the tree stage of the next placement.

Not run or not checked: the flow's own timing of the routed top in the
repair sessions is on the flow's extraction, not sign-off's; the static
drop figures of the flow's own analysis (6.88%, 1.90% and 2.01%) use
activity 0.1 for the standard cells, not the bench's workload, and are
not sign-off figures.
