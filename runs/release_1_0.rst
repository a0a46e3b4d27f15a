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
