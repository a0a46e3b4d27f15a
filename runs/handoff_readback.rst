Hand-off views and their read-back
==================================

Both levels are handed to chip integration as one folder of views with a
manifest: for ``pcu_port`` and ``benxi_pcu`` the GDS, the LEF abstract, a
Liberty model at SS, TT and FF, the final netlist, a SPEF for each corner and
the SDC of each mode. This run gathered them from the routed databases of
run ``pcu_port_route_third`` (the partition after its Vt-swap ECO) and run
``benxi_pcu_route_second`` (the top), and read them back in fresh sessions.

``make handoff`` was not run, because its prerequisites would have rebuilt
both levels from stale stamps. The scripts were called directly, with the
same settings as the make rule, and wrote to a scratch folder instead of
``build/handoff``:

* the partition's views from ``build/pcu_port/views`` and
  ``build/pcu_port/abstract``, as ``make views-pcu_port`` had written them
  from the database after the ECO
* the top's SDC of each mode from ``flow/common/write_sdc.tcl``, run with the
  top's flow settings as ``make views-benxi_pcu`` runs it, on
  ``build/benxi_pcu/6_final.odb``, and the top's GDS, netlist and SPEF from
  ``build/benxi_pcu/6_final.*``
* the top's LEF and Liberty models from ``scripts/handoff_abstract.tcl``, one
  OpenROAD session per corner

The manifest names the partition's run with commit 9386065 (its ECO) and the
top's with commit 8ef0233. Its ``handoff_commit`` column reads
``51051f7-modified``, because the scripts were not yet committed and the
checkout held other uncommitted flow changes. Note that the top's SDC came
from the committed constraints, in which ``scan_out[4]`` has its 300 ps
budget again, while the top's sign-off used 130 ps.

Running it
----------

You build and check the hand-off with::

   make handoff HANDOFF_PORT_RUN=pcu_port_route_third HANDOFF_TOP_RUN=benxi_pcu_route_second

It depends on the routed GDS of both levels, the partition's abstract and
both views rules, then calls ``scripts/handoff.sh`` and
``scripts/handoff_readback.sh``. Give ``HANDOFF_PORT_COMMIT`` and
``HANDOFF_TOP_COMMIT`` when a database is older than the checkout.
``make handoff-readback`` reads back a folder that is already written, and
``make test-handoff-readback`` runs the bad cases below.

The read-back fails on a view that the manifest does not list, a file that
is missing or differs from its size or SHA-256, a cell that no library or
netlist defines, an instance without a timing view or a partition copy that
is missing, an input pin without a net or a loaded net without a driver, a
loaded net without parasitics (``report_parasitic_annotation``), pins that
differ between a level's netlist, Liberty model and LEF, a warning while
reading a LEF, Liberty, SPEF or SDC, an endpoint that ``check_setup`` finds
unconstrained, and a GDS whose top cell, partition copies or non-empty cells
are wrong. It reports slack but does not judge it. Every session reads only
the views of the manifest, the kit's standard-cell LEF and Liberty files, and
the LEF and Liberty files of the two SRAMs.

Gathered views
--------------

``scripts/handoff.sh`` took 59 s on 3 threads. The platform's extraction
rules hold one set for every corner, so each level's SPEF is the same file
under the three corner names, with the same checksum.

.. list-table::
   :header-rows: 1

   * - File
     - Bytes
   * - ``pcu_port.gds``
     - 56,359,172
   * - ``pcu_port.lef``
     - 110,810
   * - ``pcu_port.v``
     - 4,433,965
   * - ``pcu_port.func.sdc``, ``pcu_port.shift.sdc``
     - 288,179 and 1,807,507
   * - ``pcu_port_ss.lib``, ``_tt.lib``, ``_ff.lib``
     - 482,352, 482,240 and 481,833
   * - ``pcu_port_ss.spef``, ``_tt.spef``, ``_ff.spef``
     - 66,602,349 each
   * - ``benxi_pcu.gds``
     - 183,952,692
   * - ``benxi_pcu.lef``
     - 212,078
   * - ``benxi_pcu.v``
     - 4,057,524
   * - ``benxi_pcu.func.sdc``, ``benxi_pcu.shift.sdc``
     - 4,902,509 and 4,902,836
   * - ``benxi_pcu_ss.lib``, ``_tt.lib``, ``_ff.lib``
     - 813,231, 813,071 and 812,632
   * - ``benxi_pcu_ss.spef``, ``_tt.spef``, ``_ff.spef``
     - 70,939,767 each

The top's LEF outline is 657.504 by 131.49 um with 1,325 signal pins, and the
partition's 149.04 by 59.13 um with 667.

Read-back
---------

``scripts/handoff_readback.sh`` ran 30 sessions, 3 at a time, in 10 min
53 s, and printed PASS. The GDS check found the top cell of each level, four
copies of ``pcu_port`` in the top, and no empty cell apart from the two SRAMs,
which have LEF views only. Each session linked the views in one of three
forms:

.. list-table::
   :header-rows: 1

   * - Form
     - Read by
     - Leaf instances (taps)
     - Drivers annotated
     - Endpoints
   * - Netlist: top with the partition's netlist and SPEF in each copy
     - sta
     - 179,822 (12,773)
     - 165,289 of 167,341
     - 94,331
   * - Model: top with ``pcu_port_CORNER.lib``
     - sta, OpenROAD
     - 34,850 (8,957)
     - 27,757 of 28,333
     - 21,403
   * - Partition alone
     - sta, OpenROAD
     - 36,244 (954)
     - 35,050 of 35,419
     - 18,722

Every driver left without parasitics has no load. The pins of the netlist,
the Liberty model and the LEF agreed at both levels. The worst slack of each
session, in ps, with sta's figure where the two tools differ:

.. list-table::
   :header-rows: 1

   * - Form
     - Corner
     - func setup
     - func hold
     - shift setup
     - shift hold
   * - Netlist
     - SS
     - -406.0
     - -145.2
     - +33.1
     - -145.2
   * - Netlist
     - TT
     - -261.3
     - -115.3
     - +245.5
     - -115.3
   * - Netlist
     - FF
     - -177.8
     - -100.9
     - +325.5
     - -100.9
   * - Model
     - SS
     - -422.7 (OpenROAD -421.9)
     - -124.9
     - +98.0
     - -124.9
   * - Model
     - TT
     - -273.0 (OpenROAD -272.2)
     - -102.7
     - +245.5
     - -102.7
   * - Model
     - FF
     - -187.7 (OpenROAD -186.9)
     - -90.7
     - +325.5
     - -90.7
   * - Partition
     - SS
     - +2.6 (OpenROAD +10.8)
     - +18.3
     - +33.1
     - +18.3
   * - Partition
     - TT
     - +90.8 (OpenROAD +96.7)
     - +8.3
     - +276.5
     - +8.3
   * - Partition
     - FF
     - +142.0 (OpenROAD +146.7)
     - +2.2
     - +412.2
     - +2.2

The partition's figures are those of its sign-off (setup +2.6 ps at
``flag_fail``, shift +33.1 ps, hold +2.2 ps at FF). The top's misses are the
open items of run ``benxi_pcu_route_second``: setup at ``scan_out[4]`` and
hold from ``scan_in[4]`` into ``u_port0``. The model form's shift setup of
+98.0 ps and hold of -124.9 ps at SS equal the top's sign-off. Its func setup
of -422.7 ps is 170 ps below sign-off's -252.7 ps, which is the change of
``scan_out[4]``'s budget from 130 to 300 ps. The top's figures rest on the
SRAMs' typical-only views and, in the model form, on the partition's Liberty
model, so they are estimates.

Findings
--------

The top's SDC names the partitions' pins
   ``write_sdc`` wrote the top's SDC with the partitions as models, whose
   input pins are register data pins. The bounds from ``core_rst_n`` and
   ``cfg_rst_n`` to every register (``set_max_delay 800 -ignore_clock_latency``
   and ``set_false_path -hold``) therefore list 5,880 partition pins, such as
   ``u_port0/config_clear``. In the netlist form these are hierarchical pins,
   and sta drops each with ``Warning 1551 ... is not a valid endpoint``. The
   read-back allows only these warnings in that form and counts them, so
   the netlist form times the reset paths into the partitions without those
   two exceptions. ``make flat-timing`` reads the source SDC instead, which
   resolves the bounds in the flat design.

Supplies in the Liberty models
   ``write_timing_model`` writes ``VDD`` and ``VSS`` as signal inputs with
   zero capacitance, which no netlist connects. The read-back leaves them out
   of its pin and connection checks.

Partition pins beyond the outline
   The partition's M5 pin shapes (GDS layer 50/251) reach from y = -0.144 to
   59.274 um, 0.144 um beyond the LEF outline of 59.13 um at the south and
   north edges, and the LEF pins do the same (``RECT 74.484 58.986 74.556
   59.274``). The read-back prints this as a note and does not fail on it.

OpenROAD and the netlist form
   OpenROAD flattens the partitions unless it links with ``-hier``, and
   ``read_spef -path u_port0`` then finds no instance. With ``-hier``, which
   it reports as still in development (``ORD-0011``), the same SPEF files
   left 700 loaded drivers without parasitics (the partition's output port
   buffers, ``u_port0/output4211/Y`` and on) and 1,951 partly annotated (the
   top's PHY inputs into the partitions), where sta annotates every loaded
   net. The netlist form is therefore read by sta alone.

OpenROAD and sta on the partition
   On the partition alone OpenROAD read 8.2 ps more setup slack than sta at
   SS at ``flag_fail`` (+10.8 against +2.6 ps), from the same files. The
   cause was not looked into.

Bad inputs
----------

``tests/cases/handoff_readback_bad.sh`` builds six bad hand-offs from the
good one, each with its manifest updated, and requires the read-back to fail
on each. All six failed, in 2 min 4 s:

.. list-table::
   :header-rows: 1

   * - Case
     - Failure printed
   * - Manifest without ``benxi_pcu_ff.spef``
     - ``FAIL missing file: .../manifest.csv lists 0 spef views of benxi_pcu for ff``
   * - Partition's GDS as the top's
     - ``FAIL gds benxi_pcu: top cells ['pcu_port'], expected [benxi_pcu]``
   * - A top ``BUFx2_ASAP7_75t_R`` renamed to an unknown cell
     - ``FAIL sta_model_func_SS: missing cell: BUFx2_ASAP7_75t_MISSING defined by no library or netlist``
   * - ``u_port2`` taken out of the top's netlist
     - ``FAIL sta_model_func_SS: unlinked instance: u_port2 is missing``
   * - ``u_port1``'s ``core_clk`` left unconnected
     - ``FAIL openroad_model_func_SS: unconnected pins: 1 open inputs or partition pins, 0 nets without a driver``
   * - The aligner's nets taken out of ``pcu_port_ss.spef``
     - ``FAIL sta_partition_func_SS: unannotated nets: 307 loaded nets without parasitics, 0 partly annotated``

Not checked
-----------

* ``make handoff`` itself, and ``make views-benxi_pcu``, whose commands were
  run by hand as described above.
* The GDS beyond its top cell, partition copies, empty cells and extent. DRC
  and LVS of the streamed layout are sign-off's.
* Whether each Liberty model matches the timing of its netlist. The figures
  of the model and netlist forms differ, and the read-back does not compare
  them path by path.
* The LEF pin positions against the GDS pin shapes, apart from the extent.
* A hierarchical pin of a partition copy left open at the top, in a bad case.
  The netlist form checks it, but that session takes about 3 min and has no
  bad case.
* The SRAMs' views, which are the platform's.
