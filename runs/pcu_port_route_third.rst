Third route of the partition, and its ECO
=========================================

This run took ``pcu_port`` from synthesis to GDS with ``make final-pcu_port``
on 8 threads, with the flow of commit 6b41b6a. Its global-routing script is
the one of commit 211044c, whose changes act on the top alone, as do the
later changes to that script. The routed database then went through the
scripted ECO stage ``5_3_eco`` of commit 9386065 (4 threads), and fill,
extraction, GDS and views were made again.

Changes
-------

* The RTL assertions are armed after four reset cycles (run record
  ``rtl_assertion_arming``). The netlist's cells do not depend on them, but
  the source line numbers in the names order the netlist differently:
  synthesis gave 30,477 cells against 31,037.
* The reset pins stand 1 um from the clock pins, which the second route had
  put on neighbouring M5 tracks (two spacing markers).
* The offset stage hangs each lockup latch on the tree level where its
  falling edge is nearest its clock's mean arrival
  (``flow/common/lockup_clock.tcl``). ``scan_lockup_4`` went from +51.4 ps
  to -8.5 ps on the placed tree; the core latches, within 25 ps, stayed.
* Global-route hold repair keeps 8 ps instead of 5 ps.

Flow figures
------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
   * - Synthesis
     - 30,477 cells, 11 min
   * - Offsets as built
     - PHY capture -145.1 ps (plan -150), aligner +50.0 ps (plan +50)
   * - Repair after the tree
     - setup +6.4 ps, hold +2.8 ps on placement estimates; 3,291 hold
       buffers in ``func`` (6.14% of cell area) and 119 in ``shift``
   * - Global routing
     - no overflow; M2 60.8%, M3 52.1%, M4 37.5%, M5 13.3% used; setup
       -16.9 ps (one endpoint) and hold +5.7 ps after repair, 469 cells
       added
   * - Detailed routing
     - 1 h 40 min; markers after each pass 13,186, 2,420, 1,891, 67, 5, 5,
       0
   * - Final, flow's own extraction
     - ``func`` SS setup -22.5 ps (``flag_fail``), ``shift`` SS +17.7 ps,
       hold at FF +2.2 ps; insertion 306.6 ps ``core_clk`` and 289.4 ps
       ``rx_clk``, skew 27.3 and 37.6 ps at SS

A sign-off run on this database (stopped after its timing checks, since
the ECO replaced the database) found LVS clean, and these misses::

   fail slew/func/SS: 2 pins over; worst input4194/A 0.3311 ns (at most 0.32), hold5446/Y 0.329 ns (at most 0.32)
   fail setup/func/SS: -0.007058 ns (at least 0), u_eb_read.rp_slot[3][1]$_DFFE_PP_/QN to u_sop_search.e1_match[8]$_DFFE_PN_/D; 5 of 12503 endpoints miss, by 0.02399 ns in all
   fail output_setup/func/SS: -0.017327 ns (at least 0), u_result.fail_valid$_SDFF_PN0_/QN to flag_fail; 1 of 175 endpoints miss, by 0.01733 ns in all

``input4194`` is the port buffer of ``xq_rd_mask[3]``; a hold cell
(``HB4xp67``) 12 um west of it drives it. ``flag_fail`` is driven through a
BUFx3, an INVx2 with three loads and a BUFx2 port buffer.

ECO
---

The ECO stage (``flow/pcu_port/eco.tcl``) extracts the routed database with
the platform's rules, which gave the same slew at ``input4194/A`` as
sign-off (331.11 ps), and the flow's STA then read setup at SS -12.0 ps
(TNS -36.0 ps) and hold +2.2 ps.

A first version repaired slew with ``repair_design``, setup by sizing, pin
swap and Vt swap, and hold with an 8 ps margin (83 hold buffers). After
detailed placement 687 cells had moved; their 1,368 nets were unrouted, and
the detailed router then routed the whole block again, with 60,963 markers
at 30% of its first pass. It was stopped.

The stage now swaps RVT cells to their LVT twins only, which share the
footprint and the pins, so nothing is placed or routed again: the RVT
driver of the two slow pins (``hold5446``, an ``HB4xp67``), then the RVT
cells on every failing setup path. 48 cells were swapped in one round, and a
second session applies the list to the routed database, since extraction
drops the router's patches from the database of the first (a GDS streamed
from it lacked five M2 patches, sign-off lvs, gds/wires):

.. list-table::
   :header-rows: 1

   * - Flow's extraction, SS
     - Before
     - After
   * - Setup WNS
     - -12.0 ps
     - +7.9 ps
   * - Setup TNS
     - -36.0 ps
     - 0
   * - Hold WNS (FF)
     - +2.2 ps
     - +2.2 ps
   * - Pins over the slew limit
     - 2
     - 0

Sign-off
--------

``signoff run signoff/pcu_port.toml -j 5 --record`` on the database after
the ECO printed::

   SIGNOFF PASS pcu_port: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

and wrote its figures to ``runs/signoff.csv``. Among them:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, worst of ``func`` and ``shift`` at SS, TT and FF
     - +2.6 ps (``func`` SS); ``shift`` SS +33.1 ps
   * - Hold slack, worst
     - +2.2 ps (FF)
   * - Mean ``core_clk`` and ``rx_clk`` arrival at SS
     - 235.6 ps, 232.8 ps
   * - Die, core
     - 149.04 x 59.13 um (8,812.7 um2), 146.88 x 56.97 um (8,367.8 um2)
   * - Cells placed, cell area, utilization
     - 35,290, 5,534.3 um2, 66.5%
   * - Router markers, DRC beyond the stock classes
     - 0, 0
   * - IR drop
     - 0.42% (2.9 mV)
   * - Power, the bench's workload at TT
     - 15.38 mW
   * - Coverage, lines and branches
     - 99.5%, 98.1%
   * - Mutants caught, all and control logic
     - 27 of 30, 14 of 20

The die is 1.08 x 0.27 um smaller than in run ``pcu_port_route_second``: the
floorplan sizes the core from the synthesized cell area, which fell with the
cell count.
