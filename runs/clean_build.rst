Build from a clean clone
========================

``make signoff`` (``THREADS=8``) in a fresh clone of commit 5944fe5, with an
empty build folder, on the same machine as the other runs. Its purpose is to
show what the committed files rebuild; the figures elsewhere in ``runs/``
come from databases built stage by stage over several commits.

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
clock tree stage eight minutes later. From an empty folder the top takes
about four hours, most of it in its three detailed routes, so this build had
not finished when this record was written, and the top of this record is
not yet shown to rebuild.

Known weakness of the repair stages on a rebuilt top
----------------------------------------------------

Read from ``flow/benxi_pcu/route_fix_apply.tcl``: every repair of the
stages after routing is measured on the database it runs on (clock slew,
the rx scan registers' aim, the partition-pin chains, slew, hold, setup,
the channel straps, the SRAM clocks), except one. ``u_intake2.tready_q`` is
moved about 55 ps up its clock branch unconditionally, because it stood
62.4 ps after the mean port-register arrival on the database of run
``benxi_pcu_route_third``. On a rebuilt top that register may not be late,
and the move could then put it more than 50 ps before the mean, which
sign-off's ``clocks`` check refuses. The move needs a condition on the
register's measured offset; it is left as it is here, since changing the
script makes ``make`` route the signed-off top again from ``5_4_fix``.
