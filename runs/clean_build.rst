Build from a clean clone
========================

``make signoff`` in a fresh clone with an empty build folder. Its purpose is
to show what the committed files rebuild; the figures elsewhere in ``runs/``
come from databases built stage by stage over several commits. Two builds
are recorded: commit 5944fe5 on 8 threads, and a later one on 12 threads
on a new machine of the same kind (second part).

First build: commit 5944fe5, 8 threads
======================================

Partition
---------

``pcu_port`` was synthesized, placed, given its tree, routed and streamed in
43 min (``final-pcu_port``, 2,578 s), its views written in 88 s, and signed
off in 481 s::

   SIGNOFF PASS pcu_port: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record

``lock`` is not applicable there because the clone has no locked limits
beside it; the working checkout's runs judge it.

.. list-table:: Partition, clean build against run ``pcu_port_route_fourth``
   :header-rows: 1

   * - Figure
     - ``pcu_port_route_fourth``
     - Clean build, 8 threads
   * - Setup at SS
     - +3.4 ps
     - +2.7 ps
   * - Hold at FF
     - +5.2 ps
     - +4.7 ps
   * - Cell area
     - 5,550.5 um2
     - 5,550.5 um2
   * - Wire length
     - 197,769 um
     - 197,890 um
   * - Power at TT
     - 15.44 mW
     - 15.44 mW

The cell area is the same; the detailed routes differ slightly, since the
router's result depends on its thread count, and so do the slacks.

Top
---

The top's stages started after the partition's sign-off and reached the
clock tree stage eight minutes later. Its tree came out differently from the
working build's (the cause was not traced; thread counts differ): at the tree
stage at SS, insertion 499.7 ps against 577.9 ps and skew across the
hierarchy 83.0 ps against 85.7 ps, with every offset within 7.8 ps of plan.

The stages after it ran as on the working build:

* ``5_2_route``: 9,739 markers after the first pass, 16 after the ninth.
* ``5_4_fix``: before the repair, setup -14.5 ps and hold -31.2 ps at the
  worst corners; the rx scan registers hung at 295 to 301 ps; one delay
  stage taken out of the chains to ``u_port0`` and ``u_port3``;
  ``u_intake2.tready_q`` moved up its branch (38.7 ps off its aim, see
  below); the SRAM clock buffers moved down 7.9 to 9.8 um. Its full route
  ended with 0 markers after 12 passes.
* ``5_5_power``: the same straps as on the working build (18 and 17 M8
  straps, the twenty channel entries), since the grid stage is the same.

``5_6_timing`` routed every net again, 10,337 markers to 0 in 11 passes,
and ``final-benxi_pcu`` ended after 10,596 s (2 h 57 min). The rest of the
run, in the order of ``make signoff``:

.. list-table:: Top, clean build of commit 5944fe5
   :header-rows: 1

   * - Step
     - Result
   * - ``signoff-benxi_pcu``
     - ``SIGNOFF FAIL benxi_pcu: 26 passed; failed: slack, electrical``
       (``slack`` 31 of 36 items, ``electrical`` 11 of 13). The failing
       items were not read before the machine was replaced.
   * - Scan shift, both levels; reset simulation
     - pass
   * - Flat timing
     - fail: func SS setup -16.9 ps, func FF hold -4.7 ps (shift the same)
   * - Skew schedule
     - pass
   * - Targets
     - fail on skew across the hierarchy only: ``cfg_clk`` 126.1 ps
       (``core_clk`` within 100 ps on this build)
   * - Hand-off
     - did not finish: see below

The working build's top signed off (run ``benxi_pcu_route_grid``) and this
one did not, with the same scripts: the repair stages after routing leave
too little margin on a tree that came out differently.

Hand-off step rebuilt the top
-----------------------------

``make handoff`` started the top's flow again from ``4_2_offsets``. The
offsets stage's input stamp held every timing summary of the partition at
SS, and the offset reports of the same run, one step earlier, had written
the partition's tree-stage summary. The stamp changed, and ``make`` took it
for a new input. Since commit f8112cf the stamp holds only the insertion
figures that the stage reads (the partition's slow view, or else its latest
summary), written by ``flow/benxi_pcu/insertion_source.py``.

Unconditional move in the repair stages
---------------------------------------

Up to commit 5944fe5, ``flow/benxi_pcu/route_fix_apply.tcl`` moved
``u_intake2.tready_q`` about 55 ps up its clock branch unconditionally,
because it stood 62.4 ps after the mean port-register arrival on the
database of run ``benxi_pcu_route_third``; on the clean build it moved and
ended 38.7 ps off its aim. Since commit f8112cf the stage finds the
``core_clk`` port registers (those that a top port reaches or that reach
one) and moves only a register more than 40 ps after their mean, to the
buffer of its branch nearest to that mean.

Second build: 12 threads
========================

``THREADS=12 make signoff`` in a fresh clone of commit f8112cf, on a new
machine with an empty cache. The clone was brought forward to commit b04823d
while the partition was built; those commits change only scripts of the
top's stages after routing, which had not started.

Partition
---------

``final-pcu_port`` took 2,084 s, its views 99 s and its sign-off 370 s::

   SIGNOFF PASS pcu_port: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record

Setup +3.4 ps (func SS), hold +5.2 ps (func FF), cell area 5,550.5 um2,
wire length 197,769 um, 0 router markers, static drop 0.28 %, 15.44 mW at
TT: the figures of run ``pcu_port_route_fourth`` to the last digit, which
was built on 12 threads as well. At a fixed thread count the partition
rebuilds exactly.

Top
---

The top's stages up to ``5_3_eco`` reproduced the working build: at the
tree stage at SS, insertion 577.9 ps and skew across the hierarchy
85.7 ps, as in run ``benxi_pcu_route_grid``. ``5_2_route`` ended with 0
markers. Before the repair of ``5_4_fix``, setup was -10.0 ps and hold
-32.7 ps at the worst corners.

The first ``5_4_fix`` was stopped during its detailed route, for two faults
of the scripts of commits e6a6b2f and ed62a10 that its log showed:

* The port-register move took its mean from the registers it had found
  by walking from the ports (446.2 ps) and moved 60 registers up to 50 ps
  earlier. The port budgets and sign-off count from the mean over all of
  the clock's registers; the stage now reads it from the constraints'
  ``mean_clock_arrival`` (477.3 ps on the ``5_3_eco`` database, where two
  port registers stand 67.5 and 70.7 ps after it).
* The slow clock sinks had been given a copy of their leaf buffer, fed
  from the leaf's input net, so that they would keep the leaf's arrival.
  Connecting the copy drops the extracted wires of that input net in the
  session, and the repair that follows would time whole subtrees without
  wires: on the ``5_3_eco`` database the eight edits moved the mean
  ``core_clk`` arrival at SS from 477.3 to 471.7 ps, and reading the SPEF
  again did not restore it. The buffer in series is back (commit
  f43f5b2).

``make signoff`` was started again in the same clone at commit f43f5b2; the
stages up to ``5_3_eco`` kept their stamps and were not run again.

Sign-off of the top at commit f43f5b2
-------------------------------------

``5_4_fix`` (two port registers moved, 67.6 and 70.7 ps late, to 11.9 and
8.7 ps from the mean; worst setup +2.6 ps and hold +8.0 ps after its
repair) routed every net again, 10,162 markers to 0 in five passes;
``5_5_power`` added the same straps as on the working build; ``5_6_timing``
(setup -63.1 ps and hold -45.5 ps on the extracted wires before its repair,
+12.1 ps and +8.0 ps after) routed again, 10,666 markers to 0 in five
passes. ``5_7_hold`` found no setup path under 5 ps and no LVT cell on the
hold paths, and brought the SRAM clock offset from -114.8 to -95.1 ps
against -96.8 ps at the tree stage. Sign-off::

   SIGNOFF FAIL benxi_pcu (not signed off): 26 passed; failed: clocks, electrical

* ``slack`` passed all 36 items: setup +8.5 ps (func SS), +80.2 ps
  (shift SS), hold +3.3 ps (FF, both modes).
* ``electrical``: two pins over the 320 ps slew limit at SS in both modes,
  ``place4239/A`` 332.3 ps and its driver ``_17986_/Y`` 325.5 ps, an
  ``AO221x1`` whose net the route of ``5_6_timing`` made longer than that
  stage had timed it.
* ``clocks``: ``u_intake2.tready_q`` 57.5 ps after the mean ``core_clk``
  arrival at SS (541.2 against 483.7 ps) and 51.3 ps at TT, one of 612 port
  registers. ``5_4_fix`` had not taken it for a port register, since it
  reaches its output through logic and the stage walked through buffers
  and inverters only.
* ``ir`` 1.59% (11.1 mV), ``routing``, ``drc``, ``lvs``, ``equiv``,
  ``gatesim``, ``bench``, ``coverage``, ``mutants`` and the rest passed.

Stage ``5_8_finish`` (commit 945afff) answers both: it finds port
registers through combinational cells and moves a late one by the
smallest step up its branch, and gives the driver of a net over a slew or
capacitance limit a larger drive, then routes the changed nets. The own
checks of this run were stopped, and ``make signoff`` was started again in
the same clone at commit 945afff.

The run at commit 945afff
-------------------------

``5_8_finish`` found one driver over the slew limit and resized it
(``AO221x1`` to ``AO221x2``). Its port-register walk started from every top
port, ``scan_en`` and the asynchronous resets among them, and took 5,832
flops for port registers; it moved 758 of them up their branches and left
508 where the move would have broken setup or hold, ``u_intake2.tready_q``
among them (its only earlier buffer would have taken it from 579.4 to
410.2 ps). Routing only the 185 changed nets, with the other wires kept,
went from 3,714 to 2,874 markers in two passes of about seven minutes, as
such a route had stalled in ``5_4_fix`` before, and the run was stopped
there. No sign-off of this state was made.

Three changes followed, none of them run yet:

* the walk leaves aside the clocks, the asynchronous resets, ``scan_en``
  and ``test_mode``: on the ``5_7_hold`` database it finds 707 flops on
  port paths and three more than 45 ps late, the ``tready_q`` registers of
  intakes 0, 2 and 3 (commit 9ea1db4);
* ``5_4_fix`` uses the same walk, so that ``u_intake2.tready_q`` moves
  there, ahead of that stage's hold repair (commit 9ea1db4);
* ``5_8_finish`` routes every signal net again on its guides, as
  ``5_4_fix`` and ``5_6_timing`` do.

``make signoff`` at the last commit therefore rebuilds the top from
``5_4_fix`` (about two hours on 12 threads, then sign-off and the own
checks); the partition and the top's stages before ``5_4_fix`` keep their
stamps.
