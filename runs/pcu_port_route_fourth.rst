Fourth route of the partition, on the spread pin plan
=====================================================

This run took ``pcu_port`` from synthesis to GDS with ``make final-pcu_port``
on 8 threads, from an empty build folder, with the flow of commit bcea234
(the partition's scripts are unchanged since). It is the first route on the
spread pin plan, whose LEF the top is routed against.

Changes
-------

* The pins stand at least four M5 tracks apart, each bus on the edge that
  it meets at the top, clear of the M5 strap pattern that the top shares
  (constraints guide, Floorplan). The clock pins stand inside the edge, so
  the abstract's blockage ends at the boundary (run record
  ``benxi_pcu_pin_access``).
* The M5 straps stand at a pitch of 5.472 um from 1.32 um, on the tracks
  that the top's straps continue.

Flow figures
------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
   * - Synthesis
     - 30,477 cells (unchanged RTL)
   * - Offsets as built
     - PHY capture -146.1 ps (plan -150), aligner +50.0 ps (plan +50)
   * - Repair after the tree
     - 3,331 hold buffers in ``func`` (339.9 um2, 6.19% of 5,491.5 um2 of
       cells) and 94 in ``shift`` (0.17%)
   * - Global routing
     - no overflow; M2 61.4%, M3 51.9%, M4 36.9%, M5 9.3% used; setup
       -0.14 ps and hold +6.99 ps after repair
   * - Detailed routing
     - 42 min 38 s on 8 threads; markers after each pass 12,418, 2,139,
       1,736, 26, 4, 4, 0
   * - ECO stage
     - setup +3.44 ps, hold +5.18 ps on its own extraction; nothing to swap
   * - Final, flow's own extraction
     - ``func`` SS setup +3.4 ps, ``shift`` SS +10.9 ps, hold at FF +5.2 ps;
       insertion 294.9 ps ``core_clk`` and 277.8 ps ``rx_clk``, skew 25.6
       and 27.0 ps at SS

The whole flow took 68 min 31 s, against about 2 h 30 min for the third
route, whose detailed routing alone took 1 h 40 min on the packed pins.

Offsets at the tree stage and routed
------------------------------------

.. list-table::
   :header-rows: 1

   * - Offset
     - SS, tree stage
     - SS, routed
     - FF, tree stage
     - FF, routed
   * - PHY capture (144 flops)
     - -143.2 ps
     - -141.3 ps
     - -84.5 ps
     - -83.7 ps
   * - Aligner (128 flops)
     - +49.6 ps
     - +48.6 ps
     - +28.0 ps
     - +27.4 ps

Every routed offset lies within 2 ps of its plan at its corner.

Partition views
---------------

``make abstract-pcu_port`` wrote the LEF and the Liberty views of SS, TT
and FF from the routed database, one session a corner. The LEF is the same
file as the one written from the placed and the tree-stage databases. The
views give the ``core_clk`` pin 162.9 to 237.1 ps of insertion at SS,
against 164.4 to 244.1 ps in the view of the tree stage.

Sign-off
--------

``signoff run signoff/pcu_port.toml --record`` on this database printed
SIGNOFF PASS (27 checks; frozen, macros, antenna, rebuilt, levels, faults
and record not applicable). A first run without ``--record`` failed only on
``record``, since ``runs/signoff.csv`` still held the wire length of the
third route (203,980 um against 197,769 um now).

.. list-table::
   :header-rows: 1

   * - Figure
     - Third route
     - Fourth route
   * - Setup, ``func`` SS
     - +2.6 ps
     - +3.4 ps
   * - Setup, ``shift`` SS
     - +33.1 ps
     - +10.9 ps
   * - Hold, FF
     - +2.2 ps
     - +5.2 ps
   * - Port registers from the mean arrival
     - within 50 ps
     - 49.2 ps at most
   * - Static IR drop
     - 0.42%
     - 0.28% (1.95 mV)
   * - Power at TT, ``workload``
     - 15.38 mW
     - 15.44 mW
   * - Cell area, utilization
     - 5,534.3 um2, 66.5%
     - 5,550.5 um2, 66.7%
   * - Router markers, DRC beyond the stock classes, LVS
     - 0, 0, clean
     - 0, 0, clean
   * - Coverage, lines and branches
     - 99.5%, 98.1%
     - 99.5%, 98.1%

Setup and hold stay at or above zero in every mode and corner without the
Vt-swap ECO, which found nothing to swap. The port registers' distance from
the mean arrival (49.2 ps against the 50 ps bar) is the thinnest margin.
