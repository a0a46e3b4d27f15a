Supply straps, partition arcs and SRAM clocks on the routed top
===============================================================

This run took the routed top of run ``benxi_pcu_route_fix`` again from its
stage ``5_5_power``, with the flow of commit a4e30b7: ``5_5_power`` adds M8
straps over the whole core and M5 straps in the channels between the SRAMs,
``5_6_timing`` repairs with the partitions' delay arcs read early for hold
and routes every net again, and ``5_7_hold`` also brings the SRAM clocks
back to the tree stage's offset. Placement, the clock tree and the stages up
to ``5_4_fix`` were not run again. The partition is that of run
``pcu_port_route_fourth``, unchanged. Threads: 12.

Causes
------

**Static drop.** Sign-off of run ``benxi_pcu_route_fix`` gave 2.57% on VDD
(18.0 mV at ``hold11652``, 444.1 um, 126.6 um) and 2.59% on VSS (18.1 mV at
``hold9908``, 602.2 um, 126.9 um) against 2%. Both lie at the far end of
the top rows of a channel between two SRAMs. Read from the database, the
channel between ``u_queue2.u_ram_high`` and ``u_queue2.u_ram_info`` has
rows from 436.5 to 444.4 um, one VDD M5 strap at 439.56 um (0.12 um wide)
and M6 stubs of 3 um from that strap to an M7 strap at 436.6 um, which ends
at 122.0 um::

   VDD M5 439560 67713 439680 129353 STRIPE
   VDD M6 436624 121713 439680 122001 STRIPE
   VDD M7 436624 2913 437168 122001 STRIPE

so the cells at 444 um draw their current 4.5 um along M1 and M2 rails
18 nm wide, then down the strap. Sign-off's drop map by 10 um bins showed
the partitions' supply pins next, at 13.3 to 14.3 mV (up to 2.04% on VSS):
their current climbs the M7 straps up to 10.8 um to the nearest M8 strap.

**Hold on the partitions' status outputs.** Flat timing failed hold at FF
by up to 8.1 ps on 16 status captures in ``u_config1`` to ``u_config3``,
which the top's timing passed by 11 ps or more. The path is a wire from the
partition's output pin to the top's flop. In flat timing at FF the
partition's clock pin to the output takes 165.8 ps with the early derate;
the partition's Liberty view gives 193.2 ps at that load, which the top's
early derate of 0.95 takes to 183.5 ps. Writing the view again with the
derates left out of its SDC gave byte-identical Liberty files, and so did
a view from a session with no output load; an input transition of 50 ps
on ``core_clk`` added 8.4 ps. The cause inside ``write_timing_model`` was
not found.

**SRAM clock offset.** ``5_4_fix`` moved each SRAM's ``BUFx24`` clock
buffer 10 um down, and the routed SRAM clocks came 17.0 ps earlier at SS
than at the tree stage (-113.8 against -96.8 ps).

Model of the drop
-----------------

The fixes were judged in OpenROAD's drop solver on copies of the routed
database, with the instance powers and M9 sources of sign-off's own run and
its layer resistances. The model reproduced sign-off:

.. list-table:: Drop model, worst rail
   :header-rows: 1

   * - Database
     - VDD
     - VSS
   * - routed top of ``benxi_pcu_route_fix``
     - 18.0 mV (sign-off: 18.0)
     - 18.1 mV (sign-off: 18.1)
   * - with channel straps only
     - 13.7 mV, at ``u_port2``
     - 14.2 mV, at ``u_port2``
   * - with M8 straps over the core only
     - 18.0 mV, channels
     - 18.1 mV, channels
   * - with both
     - 10.8 mV
     - 10.2 mV

Fixes
-----

``5_5_power`` (``flow/benxi_pcu/power_eco.tcl``): M8 straps of both nets
between the mesh's own over the whole core, 18 of VDD and 17 of VSS, with
540 and 510 V8 arrays and 648 and 609 V7 arrays onto existing M7 straps;
and in each of the ten channels under 20 um wide, two or three M5 straps of
each net at 2.16 um from the existing strap, each with the existing strap's
V2 to V4 stack at the 62 rails of its net, and the net's three M6 straps in
the channel drawn across them with V5 arrays (499 to 759 shapes a channel
and net).

``5_6_timing``: the hold repair reads the partitions' delay arcs with an
early derate of 0.85 in place of 0.95. On the database of run
``benxi_pcu_route_fix`` that gave the worst status capture -6.0 ps, where
flat timing gives -6.4 ps. The repair added 204 hold buffers (the run
before: 40); 219 cells were new, resized or moved, and 437 nets changed.
Every signal net was routed again on its guides, around the new channel
straps::

   Number of violations: 11108, 2117, 1602, 111, 24, 20, 19, 19, 1, 1, 1, 0

in 44 min 36 s of detailed routing.

``5_7_hold``: one LVT cell on a hold path under 3 ps at FF swapped to RVT;
then the SRAM clock branches' ``sram_clk_repeater`` and ``sram_clk_feed``
buffers, 14 of each, swapped to RVT::

   SRAM clock offset at SS -114.3 ps, -96.8 ps at the tree stage
   14 sram_clk_repeater buffers swapped to RVT: SRAM clock offset -103.5 ps
   14 sram_clk_feed buffers swapped to RVT: SRAM clock offset -94.6 ps

Setup at SS in the flow's timing stayed at 5.6 ps.

Result
------

``make signoff`` at commit a4e30b7 (12 threads; both levels already
built) signed off the partition again and printed for the top::

   SIGNOFF PASS pcu_port: 27 passed
   SIGNOFF FAIL benxi_pcu (not signed off): 28 passed; failed: ir

``ir`` passed both rails and failed only because the pending row had
nothing left under it; the row is removed::

   drop/VDD pass 1.4544 % (at most 2), 10.2 mV at core_clk_leaf_delay_326 (320.922, 127.17)
   drop/VSS pass 1.5844 % (at most 2), 11.1 mV at core_clk_leaf_delay_327 (320.436, 127.44)

``signoff run signoff/benxi_pcu.toml -j 12 --record`` on the same
database, at commit a718785 without that row::

   SIGNOFF PASS benxi_pcu: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Sign-off's DRC deck runs on 185 of the die's 924 windows. A second draw,
``signoff run signoff/benxi_pcu.toml --only drc --seed 7``, ran it on
another 185 windows of the same database and passed (3 of 3 items; the
stock blocks' 20 rules aside).

.. list-table:: Sign-off and own checks of the top, before and after
   :header-rows: 1

   * - Figure
     - ``benxi_pcu_route_fix``
     - ``benxi_pcu_route_grid``
   * - Static drop, VDD and VSS
     - 2.57% and 2.59%
     - 1.45% and 1.58%
   * - Drop, sum over the levels
     - 2.87%
     - 1.86%
   * - Setup at SS, ``func``
     - +7.8 ps
     - +5.6 ps
   * - Hold at FF
     - +1.2 ps
     - +1.2 ps
   * - Flat timing, FF hold
     - -8.1 ps, 16 endpoints
     - +1.2 ps
   * - Flat timing, SS
     - setup +3.4 ps, hold +9.7 ps
     - setup +3.4 ps, hold +18.5 ps
   * - SRAM clock offset against the tree stage, SS / TT / FF
     - -17.0 / -12.3 / -9.6 ps
     - +2.2 / -0.8 / -3.1 ps
   * - Skew across the hierarchy at SS, ``cfg_clk`` / ``core_clk``
     - 159.6 / 112.8 ps
     - 176.2 / 115.3 ps
   * - Hold buffers, share of cell area
     - 8.96%
     - 9.28% (4,278 buffers, 436.5 um2)
   * - Port registers off the mean, ``core_clk``
     - 34.1 ps
     - 35.5 ps
   * - Clock slew at TT
     - 55.4 ps
     - 55.3 ps
   * - Cell area
     - 4,728.4 um2
     - 4,745.1 um2
   * - Power at TT
     - 208.5 mW
     - 208.5 mW
   * - Routing, DRC, LVS, equivalence, RTL match
     - pass
     - pass

The rest of ``make signoff``: scan shift passed on both levels, the reset
simulation passed, flat timing passed in both modes at SS and FF, the skew
schedule passed, and ``make targets`` failed only on skew across the
hierarchy. ``cfg_clk`` rose to 176.2 ps: the latest flops are five single
register-field flops behind the clock buffers for slew of the repair after
routing (``u_registers.g_port[2].word[371]`` at 682.8 ps), against 506.6 ps
for the earliest; without them it would be 104.6 ps. ``core_clk``'s
115.3 ps is the top's own spread, from intake 3's start entries behind
their clock gates (465.3 ps) to intake 2's start registers (580.6 ps).

The flow's own hold timing at FF still shows the ``u_axil`` write registers
up to 16.6 ps short, with its own port budgets; sign-off and flat timing
pass them.
