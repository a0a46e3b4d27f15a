Skew schedule planned per corner
================================

This record covers a change to the clock targets of ``make targets``, run on
the routed partition of run ``pcu_port_route_third`` and the routed top of
run ``benxi_pcu_route_second``. No flow stage was run again.

Cause
-----

The scheduled offsets are built of buffers and wire, so they scale with the
corner. The check compared every routed offset with one constant plan, the
design values of -150 ps (PHY capture), +50 ps (aligner) and -100 ps (SRAM
clocks), and it judged SS alone. At FF the routed offsets were 66.4, -22.8 and
48.0 ps away from those values, although they are what the same trees give at
FF before routing. The partition-pin offset of the top was not checked at all.
These lines are from the tree-stage reports at FF::

   offset phy_capture clock rx_clk sinks 144 planned_ps -150 measured_ps -84.3 error_ps 65.7 reference_ps 152.9 sink_spread_ps 7.4
   offset aligner clock core_clk sinks 128 planned_ps 50 measured_ps 28.0 error_ps -22.0 reference_ps 150.8 sink_spread_ps 8.2
   offset srams clock core_clk sinks 26 planned_ps -100 measured_ps -45.3 error_ps 54.7 reference_ps 280.9 sink_spread_ps 46.6

Change
------

The plan of each offset is now the offset that the flow's own offset report
measures on the tree-stage database (``4_cts``) at the same corner, with
placement parasitics. The clock sessions read it from
``build/LEVEL/reports/clock_offsets_4_cts_CORNER.txt`` before they read the
design, and stop on a missing report, a line that they cannot parse, an
offset with no plan, a plan with no measured offset, a different sink count
or clock, and a design value that differs from the one in the level's
``offset_report.tcl``. The judge holds each of the four offsets within 15 ps
of plan at SS and FF, and at TT whenever the TT sessions ran.

The routed partition-pin offset cannot be measured in the flat design,
because OpenSTA gives no arrival at a hierarchical pin. The leaf pins that the
pin feeds inside the partition (its two root buffers) come 5 to 8 ps after the
top's driver, and taken in place of the pin they give -184.2 ps at SS and
-106.6 ps at FF, against -187.1 and -109.8 ps at the pin. The difference is
the partition's own wire, which its insertion already counts. The flat session
therefore takes this offset from the top's routed report
(``clock_offsets_6_final_CORNER.txt``, where the partition is its Liberty
view) and accepts the report only when its SRAM offset is within 1 ps of the
session's own. They agreed exactly at every corner (-98.6, -68.7 and -52.0 ps).

The flow's ``6_final.spef`` of each level is the sign-off extraction. Apart
from its date line, it is byte for byte the same as sign-off's
``parasitics/SS.spef`` of that level (compared with ``cmp``).

``make skew-schedule`` writes the table of the skew schedule from the same
sessions (``scripts/skew_schedule.py``).

Inputs of this run
------------------

The top's tree-stage reports at SS, TT and FF are those of the run. The
partition's run kept only the offset stage's own report at SS, so its
tree-stage reports, and the top's routed reports, were written for this record
by the flow's unchanged ``flow/common/stage_timing.tcl`` on the run's
``4_cts.odb`` and ``6_final.odb``, with ``BENXI_BUILD`` set to a scratch
folder and, for the top, the partition's Liberty views of run
``pcu_port_route_third``. The check was run with ``make targets`` and
``make skew-schedule``, with the netlists, SPEF, databases and reports of
these runs given on the command line.

Results
-------

Offsets in ps. "Before" is the check as it was, run on the same databases;
"not judged" figures were printed as information only.

.. list-table::
   :header-rows: 1

   * - Offset
     - Corner
     - Routed
     - Plan before
     - Error, verdict before
     - Plan now
     - Error, verdict now
   * - PHY capture
     - SS
     - -141.6
     - -150
     - +8.4, pass
     - -143.2
     - +1.6, pass
   * - PHY capture
     - FF
     - -83.6
     - -150
     - +66.4, not judged
     - -84.3
     - +0.7, pass
   * - PHY capture
     - TT
     - -104.2
     - -150
     - +45.8, not judged
     - -105.3
     - +1.1, pass
   * - Aligner
     - SS
     - +48.4
     - +50
     - -1.6, pass
     - +49.8
     - -1.4, pass
   * - Aligner
     - FF
     - +27.2
     - +50
     - -22.8, not judged
     - +28.0
     - -0.8, pass
   * - Aligner
     - TT
     - +35.2
     - +50
     - -14.8, not judged
     - +36.3
     - -1.1, pass
   * - SRAM clocks
     - SS
     - -98.6
     - -100
     - +1.4, pass
     - -92.4
     - -6.2, pass
   * - SRAM clocks
     - FF
     - -52.0
     - -100
     - +48.0, not judged
     - -45.3
     - -6.7, pass
   * - SRAM clocks
     - TT
     - -68.7
     - -100
     - +31.3, not judged
     - -64.7
     - -4.0, pass
   * - Partition pins
     - SS
     - -187.1
     - none
     - not measured
     - -200.1
     - +13.0, pass
   * - Partition pins
     - FF
     - -109.8
     - none
     - not measured
     - -117.5
     - +7.7, pass
   * - Partition pins
     - TT
     - -137.8
     - none
     - not measured
     - -153.8
     - +16.0, fail

Before the change the schedule passed, on three offsets at SS. Now 11 of
the 12 figures are within 15 ps, and ``make targets`` fails on the partition
pins at TT, 1.0 ps over. It fails as before on the skew across the hierarchy
(142.3 ps on ``core_clk`` and 163.9 ps on ``cfg_clk`` at SS) and on the top's
IR drop. Between the tree stage and routing, the top's partition pins moved
7.7 to 16.0 ps later against the top's flops and the SRAM clocks 4.0 to
6.7 ps earlier. The partition's offsets moved less than 2 ps.

What is not covered
-------------------

* The partition pins at TT are over plan, and at SS they are 2 ps from the
  limit. No fix was tried here.
* Both values of the partition-pin offset come from the top's own timing with
  the partition's Liberty view, not from the flat design.
* The top's tree-stage report at TT was written when the partition's TT view
  gave an insertion of 129.0 to 190.0 ps. The view of this run gives 123.0 to
  178.9 ps, so the design value at TT in that report (-159.5 ps) is older than
  the view. The plan, a measured pin arrival, is not taken from the view.
* The check does not prove that a tree-stage report comes from the tree that
  was routed. It holds the sink counts, clocks and design values, and for the
  top's routed report the SRAM offset.
* The offsets of each partition copy are measured on the partition alone, not
  on each copy in the flat design.
* A clean ``make signoff`` does not yet write the tree-stage reports or the
  top's routed report, so its ``make targets`` step will fail on the missing
  reports until the late timing rules of those stages run in it.
