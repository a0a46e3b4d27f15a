Run record: start_queue_rebuild
===============================

The start queue's repair for a word that takes two starts, and one layout
of both levels with it and with the repairs of run record
``start_queue_skip_column``. The bench run ``lost_start_burst`` fails on the
RTL of commit b46d499 and passes on the repaired RTL (commit 3123759). Runs
``start_late``, ``start_burst``, ``idle_skew``, ``sop_layouts``,
``sop_fill`` and ``lost_holds`` of the earlier repairs still pass.

Two starts in one word
----------------------

A lost start and a match in one word pop two entries of the partition's
start queue in one cycle, while ``xq_start_ready`` lets at most one start in
a cycle and a start reaches ``start_count`` two cycles after the ready that
lets it through. With a start in every word S1 saw one start, so after such
a word the queue stayed one short for as long as starts followed in
consecutive words, and the third of them found none and failed as
unexpected. Every later packet of the port was then compared with the
expected packet of the packet before it. ``lost_start_burst`` on b46d499,
directed part (W0 is stream word 277)::

   [297.9 ns] BENCH FAIL port 0: flag_fail, expected port 0 packet 7 pass

and in its random part on ports 1 to 3, where the packets had their start::

   port 1 packet 21 pass: flag 15.8 cycles after word 578 at the pins, bound 15.0

The second line is a stall that a fifth queue entry also showed. After a
packet of 1 to 4 bytes whose first beat was read from S2, the words of a
run of kept bytes passed S1 while that beat was still out, and each counted
as a word of that packet in the tracker's deficit of reads. The match that
ended the run then needed its first beat from S2 with the deficit still 1,
so S1 and S2 were held for a cycle. A fifth entry also let TREADY fall at
21 packets, against the 20 of the interface specification.

The repair (commit 3123759) adds one flop a port and keeps the queue's four
entries and its ready:

* a start that enters the edge register while the port still holds another
  start counts for the hit in S1 in that cycle (``start_behind``), so a
  start in every word leaves S1 two starts. A lost start needs more than
  ``LOST_RUN`` kept bytes after the last hit, and ``LOST_RUN`` is 0 or at
  least 16, so a word that takes no start lies between any two that take
  two. The assertion ``double_start_check`` holds that order;
* the tracker counts a word towards the reads that the packet being read
  still lacks only when the word continues an open packet
  (``packet_open``).

A start with none queued ahead of it still counts only once it is in the
queue, so the E-3 rule of the interface specification (Order where
requests meet) holds as before. A packet that had another queued ahead of
it now also counts when its first beat came by the edge that begins E-2,
which the specification now states. Each change alone fails
``lost_start_burst``: the queue change with the old deficit at
``flag 16.0 cycles after word 734 at the pins, bound 15.0``, the deficit
change alone at W7 as above. All nineteen runs of ``tb/run_bench.sh`` pass,
and ``lost_start_burst`` joins ``start_late`` and ``start_burst`` in the
sign-off bench lists of both levels.

Partition floorplan
-------------------

The partition of commit b46d499 was 153.36 um wide, and the top's floorplan
stopped with FLW-0063: the only partition pitch in whole M5 strap pitches
that keeps the channels at 10 um or less left channels of 5.33 um, under
one strap pitch of 5.472 um. The partition's core is now 148.176 um wide,
which leaves channels of 8.352 um, and its rows give 58% of the cells.

Its die of 9,316.6 um2 was also over the goal of 8,860 um2, and of the
three attempts recorded in run record ``start_queue_skip_column`` two
missed the goal and the third, which passed every skip column over,
changed the function. The floorplan now counts the cells without the
synthesis buffers, as placement rebuilds them where timing needs them. ABC's
speed script added 2,904 buffers (213.3 um2) to the repaired RTL. A trial on
the RTL of commit b46d499 placed 5,244 um2 of cells without them against
5,247 um2 with them, so the layout carries the same cells in a smaller
core.

A first build also kept the rows 0.54 um inside the die in place of
1.08 um. Its edge rails kept 85 (VSS) and 82 (VDD) vias to the M5 straps,
as many as the inner rails, but its detailed route (``5_2_route``, seven
passes) ended at 226 markers, 116 of them within 10 um of the PHY pins of
lanes 0 and 1 on the south edge, where the build of commit b46d499 had
none. Its repair after routing, which routes every net again, stood at 694
markers after seven passes. The rows are back at 1.08 um.

.. list-table::
   :header-rows: 1

   * - Figure
     - Commit b46d499 (run ``pcu_port_route_rebuild``)
     - This build
   * - Cells after synthesis
     - 32,553
     - 32,119
   * - Cell area that sizes the core
     - 5,136.7 um2
     - 4,863.7 um2
   * - Core
     - 151.200 x 58.590 um
     - 148.176 x 56.700 um
   * - Die
     - 153.360 x 60.750 um, 9,316.6 um2
     - 150.336 x 58.860 um, 8,848.8 um2
   * - Channels at the top
     - none legal (FLW-0063)
     - 8.352 um

Flow
----

Shift paths behind ``scan_en``. A session that times both modes reads the
shift constraints over the functional ones, and ``read_sdc`` adds to what it
has read. The functional case analysis on ``scan_en`` therefore stayed in
force in shift mode, and the paths behind ``scan_en`` were not timed: the
partition's hold repair at the global routes never saw the 16 buffer-row
``SE`` pins that missed hold by 8.7 ps at FF in the sign-off of commit
b46d499, and the top's repairs after routing read shift mode the same way.
The flow now frees ``scan_en`` before it reads each mode's SDC. Other
functional constraints still stay in force under the shift ones in such a
session: the shift setup that ``5_4_finish`` reports (-4,805.6 ps) is not a
figure of either mode. Hold repair in these sessions is checked by sign-off,
which reads each mode alone.

The partition's global-route stage now repairs slew and capacitance with
15% of margin and gives the endpoints under 8 ps of hold delay cells in
passes ahead of the tool's repair, which had taken most of the stage's
43 minutes.

A new stage after routing, ``5_4_finish``, extracts the routed partition and
repairs slew and capacitance (5% margin), setup in the functional mode (5 ps
margin) and hold at FF in both modes (8 ps margin, keeping 20 ps of setup),
places only the new and resized cells and routes every signal net again on
its guides. Routing only the changed nets with the other wires kept did not
work: on the database of run ``pcu_port_route_rebuild`` the router took the
whole block again on top of the kept wires and stood at 552,923 markers at
30% of its first pass, so it was stopped.

First build, rows 0.54 um inside the die
-----------------------------------------

The first build of the partition (12 threads) gave these figures, and was
stopped in ``5_4_finish`` when the rows went back to 1.08 um:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup at SS
     - Hold
     - Other
   * - Global routes after repair (estimate)
     - -156.6 ps, TNS -20,767.5 ps
     - +3.0 ps
     - 1,108 cells added; placement estimates of the same database gave
       +26.8 ps
   * - ``5_2_route``, extracted, before Vt swaps
     - -118.2 ps, TNS -20,695.1 ps
     - +3.5 ps
     - 226 markers after seven passes
   * - ``5_3_eco``, after 387 swaps to LVT
     - -9.9 ps, TNS -93.8 ps
     - +3.5 ps
     - 34 pins over the slew limit, most in the PHY capture rows
   * - ``5_4_finish`` before its route (estimate on the extracted wires)
     - +5.9 ps
     - +8.0 ps
     - 95 cells added, 19 resized; the route stood at 694 markers after
       seven passes

The worst setup paths after the swaps were crossings from the buffer rows
to the read pointers of lanes 2 and 3 (``u_eb_read.rp_slot[3][9]``, -9.9 ps
against the 800 ps limit), through an ``AND4x1`` that drove 20.4 fF of wire
at 267 ps of slew. A fresh global route of the same placement overflowed one
gcell (GRT-0116) beside the PHY pins.

The top was started on views of that partition written after ``5_3_eco``
and stopped in ``5_4_fix`` with it. With a partition row of 18 um at the
west end its die was 652.104 x 130.410 um (85,040.9 um2, 51.7%). Its tree
stage put the partitions' pins 1.5 ps from their planned offset, the SRAMs
1.9 ps and the core reset synchronizer 8.5 ps from plan. The ``cfg_clk``
flops arrived from 468.8 to 678.4 ps at SS on placement estimates: the
latest, ``u_registers.g_port[3].word[374]``, behind a buffer that the tree's
repair put on a long wire, and the next, 575 ps, in leaves that the leaf
stages cannot make earlier. Setup was -104.9 ps and hold -18.8 ps after
repair on the global routes, and -7.3 ps and -34.8 ps on the extracted
wires after ``5_3_eco``. No later stage ran.

Second build, rows 1.08 um inside the die (run ``pcu_port_start_queue``)
------------------------------------------------------------------------

The partition was built again from the floorplan on 15 threads with the
flow of commit ed5e1c4 and signed off in the same clone::

   SIGNOFF FAIL pcu_port (not signed off): 21 passed; failed: routing, drc, lvs, slack, electrical, goals

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup at SS
     - Hold
     - Other
   * - Global routes after repair (estimate)
     - -135.8 ps, TNS -33,959.9 ps
     - -32.5 ps
     - 930 and 43 delay cells, 1,058 cells added, 69% of the core
   * - ``5_2_route``, after the swaps of ``5_3_eco``
     - -57.4 ps, TNS -9,366.2 ps
     - -13.0 ps
     - 43 markers after seven passes, 427 cells swapped to LVT
   * - ``5_4_finish`` before its route (estimate)
     - +5.2 ps
     - +8.0 ps
     - 143 delay cells, 18 cells resized, 12 pins still over the slew limit
   * - Sign-off
     - -43.9 ps func and shift, 236 endpoints
     - -12.2 ps shift FF, -9.4 ps shift TT
     - 32 markers, 2 shorts, 12 slew pins (worst 362.1 ps), die
       8,848.8 um2, cell area 5,778.4 um2, power 16.5 mW

Every marker, the two shorts that LVS reports and the three DRC rules
(M3.W.1, M4.S.1, V3.S.2 at 61.72, 7.28 um) lie in the PHY capture rows
beside the south-edge pins of lanes 0 and 1, between x 43 and 62 um and y 5
and 8 um. The slew misses are at the inputs of the capture delay cells
there, and the worst setup paths run from the buffer rows into the start
search. Bench, coverage, mutants (control 14 of 20, all 27 of 30),
equivalence, gate-level simulation, crossings, clocks, placement, grid,
power and static drop pass. ``goals`` fails only on the pending row of the
die goal, which the die now meets; the row is removed.

The placed cells fill 62% of the core, against 59% in run
``pcu_port_route_rebuild``. A third build of the same flow that counts the
synthesis buffers (219 rows, die 9,214.1 um2, 60% placed) gave -43.7 ps,
TNS -558.9 ps and +6.3 ps of hold on its global routes after repair, where
the second gave -135.8 ps. It was stopped in detailed routing. The die goal
is therefore met only at a density at which the flow does not yet close
the capture rows.

Top floorplan and placement (run ``benxi_pcu_start_queue_place``)
-----------------------------------------------------------------

The top was taken through placement on the second build's outline, with
the partition's placed views: die 657.504 x 131.490 um (86,455.2 um2), 52.0%
at the floorplan, channels of 8.352 um, the first partition at 22.176 um.
Placement gave +48.2 ps of setup and +3.8 ps of hold at SS in functional
mode (``runs/benxi_pcu_place.png``). The top was not laid out further.

Not run
-------

The top's layout, sign-off and the project's own checks of the routed
levels (scan shift, flat timing, targets, skew schedule, hand-off) were not
run on this RTL. ``make check`` passed 17 of 17 steps in a clean clone of
commit af2dc6b with an empty HOME on 3 threads; the later commits change
documents, records and pictures only.
