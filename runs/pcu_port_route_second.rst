Second route of the partition
=============================

This run took ``pcu_port`` from synthesis to GDS with ``make final-pcu_port``
on 8 threads to global routing and 10 threads after it, on a shared
machine, at commit 35cadd6. The netlist is the one of run
``pcu_port_route_first`` (31,037 cells after synthesis). It changed four
things that the first route had shown.

Changes
-------

Global routing reserved 25% of every layer in the first route, which left
M2 at 58% of its capacity and M5 at 14%, and the detailed router's first pass
ended with 20,371 violations, most of them on M2. This run reserves 50% of
M2, 35% of M3 and 15% of M4 and M5. Wire moved up, and the first pass ended
with 13,143 violations::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              138042         84671           61.34%             0 /  0 /  0
   M3              255054        131637           51.61%             0 /  0 /  0
   M4              263326        101150           38.41%             0 /  0 /  0
   M5              251961         32371           12.85%             0 /  0 /  0

Timing is now repaired on the global routes as well, setup in ``func`` and
hold in both modes, and the changed nets are routed again incrementally. The
hold repairs may use the kit's HB delay cells, which the platform bars with
every other fractional-drive cell. The lockup latches now sit beside the last
flop of their chain, so that each shares that flop's leaf of the tree. The
latch of the ``rx_clk`` chain had hung on a leaf buffer 73 um away.

The latch placement made the ``func`` budget of ``scan_out`` fail on the
global routes, because the latch launches on the falling edge::

   Startpoint: scan_lockup_4 (negative level-sensitive latch clocked by rx_clk)
   Endpoint: scan_out[4] (output port clocked by rx_clk)
                                -41.53   slack (VIOLATED)

``scan_in`` had about 250 ps to spare, so 100 ps of the chain budget moved
from ``scan_in`` to ``scan_out`` (600 ps and 200 ps outside). The
constraints guide gives the derivation.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - First route
     - This run
   * - Hold buffers after the tree (``func``, ``shift``)
     - 5,330, 109
     - 3,360, 104
   * - Hold-buffer share of cell area
     - 7.1%
     - 6.5% (3,527 cells in all)
   * - Setup WNS, SS, global routes
     - -68.6 ps
     - +2.2 ps
   * - Hold, FF, global routes
     - -10.9 ps
     - +4.6 ps
   * - Detailed route, violations after the first pass
     - 20,371
     - 13,143
   * - Detailed route, violations left
     - not finished
     - 9
   * - Insertion ``rx_clk``, SS
     - 361 ps (one latch)
     - 292 ps

The detailed route's passes left 13,143, 2,279, 1,753, 71, 13, 10, 9 and 9
violations. The first three passes took 15 to 19 minutes each, and the last
ones about 5. An earlier try of the same run went on past the eighth pass
with stubborn-tile passes of 7 minutes each and no change from 9, so it was
stopped, and the route now ends after eight passes (78 minutes).

Routed timing from the flow's own extraction, one session for each mode and
corner (``make timing-final-pcu_port``):

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Insertion ``core_clk``, ``rx_clk`` (ps)
     - Skew ``core_clk``, ``rx_clk`` (ps)
   * - ``func`` SS
     - 2.2
     - 0
     - 17.6
     - 305.7, 291.7
     - 32.3, 30.4
   * - ``func`` TT
     - 126.0
     - 0
     - 7.3
     - 219.6, 210.7
     - 26.8, 24.6
   * - ``func`` FF
     - 163.9
     - 0
     - 1.6
     - 171.3, 166.4
     - 23.1, 21.4
   * - ``shift`` SS
     - 25.1
     - 0
     - 17.6
     - 305.7, 291.7
     - 32.3, 30.4
   * - ``shift`` FF
     - 399.8
     - 0
     - 1.6
     - 171.3, 166.4
     - 23.1, 21.4

The routed offsets at SS are -142.1 ps for the PHY capture flops and
+46.5 ps for the aligner, both within 15 ps of plan. At TT they are -105.2 and
+33.9 ps, and at FF -84.7 and +26.1 ps. Standard cells take 5,573 um2, 66%
of the core.

What is left
------------

The 9 violations are spacing to the supply on M3 (7, on four signal nets
beside the vias of the grid) and two on M5 at the clock pins::

   violation type: Metal Spacing
     srcs: net:rx_rst_n net:rx_clk
     bbox = (75.0960, 0.0000) - (75.1200, 0.1440) on Layer M5
   violation type: Metal Spacing
     srcs: net:core_rst_n net:core_clk
     bbox = (75.0960, 59.2560) - (75.1200, 59.4000) on Layer M5

The pin placer put each reset pin on the track next to its clock pin, whose
shape is wider than the placer's own pins, so no routing can mend these two.
The pin script needs to keep the reset pins a few tracks away. A repair
stage that rerouted the eight named nets was tried: its first pass had 288
violations and its second was heading for another 10 minutes, so it was
stopped, and the final database comes from the detailed route as it ended.
Hold at FF is +1.6 ps in the flow's extraction, which leaves little of the
4 to 6 ps that flat timing can take.
