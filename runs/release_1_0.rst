Release 1.0
===========

Release 1.0 is commit e1923a5. ``make signoff`` ran once at that commit on
14 threads, with ``HANDOFF_PORT_RUN=pcu_port_route_fourth``,
``HANDOFF_TOP_RUN=benxi_pcu_route_third`` and
``HANDOFF_PORT_COMMIT=bcea234``. It ran in the working checkout, whose build
folder held both levels already routed in the same session from an empty
folder (run records ``pcu_port_route_fourth`` and ``benxi_pcu_route_third``).
Every stage's stamp matched the content of the release commit's scripts,
constraints and RTL, so make rebuilt nothing, and the steps after the GDS
ran in full. It is not a run from a clean checkout: that takes about five
hours on this machine and was not run.

Steps
-----

.. list-table::
   :header-rows: 1

   * - Step
     - Verdict
     - Time
   * - ``final-pcu_port``, ``views-pcu_port``
     - PASS (current)
     - 1 s each
   * - ``signoff-pcu_port``
     - PASS: SIGNOFF PASS, 27 checks
     - 517 s
   * - ``final-benxi_pcu``, ``views-benxi_pcu``
     - PASS
     - 62 s
   * - ``signoff-benxi_pcu``
     - FAIL: SIGNOFF FAIL, 23 passed, six failed (equiv, rtl, ir, slack,
       clocks, electrical)
     - 1,610 s
   * - ``scan-shift-pcu_port``, ``scan-shift-fails``
     - PASS
     - 171 s
   * - ``scan-shift-benxi_pcu``
     - FAIL: the trace stopped at ``ICGx2_ASAP7_75t_R``, which the
       clock-gate models lacked
     - 11 s
   * - ``reset-sim``
     - PASS
     - 3 s
   * - ``flat-timing``
     - FAIL: ``func`` SS setup -7.0 ps, hold -14.4 ps; ``func`` FF hold
       -32.7 ps; ``shift`` SS setup +10.9 ps, hold -14.4 ps
     - 716 s
   * - ``offset-reports``
     - PASS
     - 458 s
   * - ``targets``
     - FAIL: 8 figures (skew across the hierarchy on four clocks, the
       partition pins' offset at SS and TT, the top's IR drop and the sum)
     - 569 s
   * - ``skew-schedule``
     - FAIL: the script refused a table without run names, which
       ``make signoff`` did not pass; the table was then written from the
       same sessions with ``--runs "pcu_port_route_fourth
       benxi_pcu_route_third"``, and ``make signoff`` now passes the names
     - 534 s
   * - ``handoff``
     - PASS: 22 files with their checksums, 30 read-back sessions
     - 217 s

``make signoff`` took 86 min 35 s and printed ``10 passed, 5 failed``.

Release bars
------------

``signoff run signoff/NAME.toml --release`` on each level, after the
release run, printed::

   SIGNOFF PASS pcu_port: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF FAIL benxi_pcu (not signed off): 24 passed; failed: equiv, rtl, ir, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults

Hand-off views
--------------

``make handoff`` gathered GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF
of each corner and each mode's SDC of both levels in ``build/handoff`` with
``manifest.csv``. The read-back sessions (OpenSTA and OpenROAD, each mode
and corner) read the gathered files alone: the partition's views, the top's
views with the partition as a model, and both netlists with their SPEF,
linked with no missing cell, pin or parasitic. Some lines of its summary::

   gds benxi_pcu: top cell benxi_pcu, extent (0,0;657.504,131.49), LEF outline 657.504 x 131.49 um, empty cells fakeram_256x64 fakeregfile_128x64
   readback sta partition func SS leaves 36376 taps 954 partitions 0 drivers 35550 annotated 35181 endpoints 18722 setup_wns_ps 3.4 hold_wns_ps 19.0
   readback sta netlist func SS leaves 182711 taps 12759 partitions 4 drivers 170278 annotated 168263 endpoints 94266 setup_wns_ps -7.0 hold_wns_ps -14.4
   readback sta netlist func FF leaves 182711 taps 12759 partitions 4 drivers 170278 annotated 168263 endpoints 94266 setup_wns_ps 91.2 hold_wns_ps -32.7
   handoff_readback: PASS, 30 sessions read the views back (build/handoff/readback/summary.txt)

After the release
-----------------

With the ``ICGx2`` models added (next commit), ``make scan-shift-benxi_pcu``
on the release's routed top passed: chains 0 to 3 of 5,487 and 5,483 flops,
chain 4 of 7,602 and chain 5 of 1,242 shift at their traced length and
polarity from two random starts.
