Run record: port_fault_repairs
==============================

RTL changes after the freeze for four faults that a report showed at the
top-level ports, each with input that the interface specification allows,
and for a fifth of the same kind that the check of every output gated by a
raw reset pin found. Each fault has a bench run that fails on the RTL of
commit 1f25332 and passes on the repaired RTL (commit 556559b). Both levels
are then laid out once for all of them.

Stream ready after a short core reset
-------------------------------------

``axisN_tready`` was ``tready_q & rst_pin_n``. The core reset reaches the
intake's registers through the two stages of the synchronizer and three
distribution stages. After a pulse that five or fewer ``core_clk`` edges see,
the pin is high again while ``tready_q`` is still 1, so a beat transfers and
the reset that follows erases it. Run ``reset_pulse`` on 1f25332::

   [525.9 ns] BENCH FAIL axis0_tready high with core_rst_n 1, 0 edges after release

``pcu_reset_ctrl`` now gives each intake the AND of the stages between the
synchronizer's output and the intake (``queue_early_rst_n``), and
``tready_q`` loads 0 while it is low. The synchronizer output is low from the
second edge after the fall, and every later stage holds the 0 until the next
one has it, so ``tready_q`` is 0 from before the pin can rise until the first
edge after the intake's own reset ends. The output still falls with the pin.
The first synchronizer stage is not read.

AXI4-Lite readies on ``core_rst_n``
-----------------------------------

The readies were gated by the raw ``core_rst_n`` pin, and the handshake was
confirmed from ``core_pin_sync_n``, a second sample of the same pin. A pin
that fell 200 ps before a ``cfg_clk`` edge was seen high by a master that
samples through 0.4 ns of wire and low by the synchronizer. Run
``axil_reset`` on 1f25332::

   [372.1 ns] BENCH FAIL axil_reset: write of LOST_RUN taken at 72.1 ns, no bvalid within 300 ns

The readies, ``bvalid`` and ``rvalid`` now come from registers. The core
reset stops new transfers through ``core_alive``, and the confirmation logic
is gone. The readies are 0 from the third ``cfg_clk`` edge after the fall,
and every access taken before then is answered.

The same check on ``cfg_rst_n`` found that after a pulse of two ``cfg_clk``
cycles, a held write response showed on ``axil_bvalid`` again after the pin
rose, because the slave's registers are reset two edges after the
synchronizer's first stage. The outputs are now also gated by the
synchronized reset. Run ``reset_cfg`` on 1f25332::

   BENCH FAIL bvalid 1 or rvalid 1 high in register reset (cfg_rst_n 1, 0 cfg_clk edges after release)

Start entry that arrives just in time
-------------------------------------

A start entry that reached the partition one cycle after the hit's S1 cycle
was taken in S2, its first beat was read a cycle late, and the aligner held
the first compare word, which froze A2 and held the E1 read. The held cycle
stays in the elastic buffers until a skip column is dropped. With
``rx_clk0`` 300 ppm fast and six words of lane skew, run ``start_late`` on
1f25332 held the read at d = 4, overflowed lane 2 while locked
(``STATUS`` 0x00000004) and then missed flags::

   [7484.9 ns] BENCH FAIL no flag for port 0 packet 231 fail UNEXPECTED beat 0 by its bound

S2 now gets the start count that its word saw in S1, so a start takes an
expected packet only when the packet's start is in the partition's queue in
cycle E+1, and a later entry stays queued for the next start. A hit without a
start raises no stall and no aligner hold. An assertion (``late_start_check``)
checks that no first beat is read from S2 for a hit without a start in S1. A
first beat transferred at edge T is counted when T is no later than the edge
that begins E-3. The bench decides every start by that rule from the E1 read
that its probe sees.

Start pattern with fill among its bytes
---------------------------------------

``pcu_sop_search`` tested the four bytes at each offset as received, and the
window's last three bytes came from the next buffer entry even when that was
a skip column. Run ``sop_fill`` on 1f25332 (case a, pattern FB 55 AA at bytes
13 to 15, a skip column, then 0x33)::

   [500.9 ns] BENCH FAIL port 1: flag_fail, expected port 1 packet 0 pass

A first attempt tested one skip or alignment symbol inside the pattern in the
read cycle. It found case b but not case a, because the word after the
column is not yet readable when the word before it is read, and it missed
placed timing by 8.9 ps into ``e1_match``. The repair that stands:

* A skip column behind the word is taken with it. When the buffers are high
  it is dropped in the same cycle, as before, with the lookahead read from
  the entry after it. Otherwise E1 passes no word for one cycle, points the
  lookahead read past the column, and then passes the word and the column
  together, which leaves the fill as reading the column would have.
* The search takes four lookahead bytes and allows one skip or alignment
  symbol inside the pattern. Its layouts are tested in the read cycle and
  registered beside E1, where they are combined.

The bound is stated in the interface specification (Packets): one symbol
inside a word, a single skip column between words, and after a dropped
column only the first three bytes of the next word. The bench's model tests
the kept bytes with any number of symbols and columns removed. It agrees
with the RTL on every input the bench sends, but would not on two symbols in
a pattern, two adjacent columns, an alignment column, or a pattern that needs
the fourth byte after a dropped column. The bench sends none of these.

Results
-------

``tb/run_bench.sh`` at commit 556559b: 14 passed, 0 failed. Two runs
added for the mutation check (``sop_layouts``, ``lost_holds``) make 16, all
passing on the RTL of commit c71b25d. Flag latency
from the E1 read is 7 to 9 cycles in every run; ``pass_latency_last_byte``
is 10 in ``sop_offsets`` (9 before), where the end word is read after a
bubble.

Placed trial builds in a scratch checkout, 6 threads for the partition and
4 for the top, the top on the partition's views from ``3_place``:

.. list-table::
   :header-rows: 1

   * - Figure
     - 1f25332
     - 556559b
   * - ``pcu_port`` cells after synthesis
     - 30,477
     - 31,626
   * - ``pcu_port`` placed setup, func / shift
     - +4.9 / +37.4 ps
     - -1.5 / -1.5 ps
   * - ``pcu_port`` worst path
     - ``u_tracker.rd_ptr``
     - the E1 read into ``u_eb_read.rp2_slot[0][27]``
   * - ``benxi_pcu`` placed setup, func
     - not run
     - +49.6 ps (``axis3_tready``)

The partition's worst paths at placement are in the E1 read and the search
layouts (``e1_layout``, +1.4 ps), the logic that the repair of the start
search added to that cycle.

Layout
------

Commit c71b25d rewrote three constructs of the new logic that Icarus
Verilog, which the reset simulation uses, does not compile (a function with
an unpacked array output, a whole unpacked array copy, and a member of a
struct in an unpacked array). Synthesis then gave 32,102 cells against
31,626 at commit 556559b, with the same 6,400 flops.

A ``make signoff`` of commit c71b25d ran from a clean clone on 12 threads
(run ``pcu_port_route_repairs``). Later commits change only the bench, the
documents, the pending list and the top's floorplan script, and were pulled
into the clone before the top's floorplan stage.

* The partition's hold repair after the tree (``4_3_repair``) took over two
  hours, against under five minutes for the RTL of commit 1f25332 on 4
  threads. It stood at its first pass while the machine ran other jobs
  beside its 12 threads. A stack sample showed the time in the parallel
  search of each trial's timing update (``BfsIterator::visitParallel``,
  ``sched_yield``), and the same repair on 3 threads of a copy placed 921
  hold buffers in 53 s. The stage finished within minutes once the other
  jobs ended. ``final-pcu_port`` took 9,531 s in all.
* Partition sign-off::

     SIGNOFF FAIL pcu_port (not signed off): 24 passed; failed: goals; open: mutants; ...
             fail die_area_um2: 9223 (at most 8860)

  Every other check passed: setup +1.9 ps at SS, hold +1.4 ps at FF, 0 DRC,
  LVS, equivalence, gate-level simulation, crossings, static drop 0.26%,
  power 15.93 mW. ``mutants`` was open on the pending row of that commit;
  the bench of the later commits passes the check on the same RTL. Sign-off
  of the same database with the bench of commit 6014e38::

     SIGNOFF OPEN pcu_port (not signed off): 26 passed; open: goals; ...

.. list-table::
   :header-rows: 1

   * - Figure
     - ``pcu_port_route_fourth``
     - ``pcu_port_route_repairs``
   * - Cells after synthesis
     - 30,477
     - 32,102
   * - Die
     - 149.040 x 59.130 um, 8,812.7 um2
     - 152.496 x 60.480 um, 9,223.0 um2
   * - Setup at SS / hold at FF (sign-off)
     - +3.4 / +5.2 ps
     - +1.9 / +1.4 ps
   * - Wire length
     - 197,769 um
     - 205,921 um
   * - Power
     - 15.44 mW
     - 15.93 mW

The die-area goals were set at the freeze from the frozen RTL's cells at
the requirements' 58% and 52%. The repaired partition at 58% misses its
goal, and a trial floorplan of the top on its placed views gives 669.600 x
133.920 um (89,672.6 um2) against 87,000 um2. Both stand in the pending list.

The wider partition also stopped the top's floorplan: the smallest whole
number of M5 strap pitches that left a 9 um channel gave 11.664 um, over the
requirements' 10 um (FLW 63). The top now takes the largest whole number of
pitches with a channel of 10 um or less and at least one strap pitch, which
is 29 pitches and 6.192 um channels here (9.648 um for the old width). The
trial floorplan passed ``make check-floorplan-benxi_pcu``. The narrower
channels have not been routed yet.

Top level
---------

The top of the same clone (run ``benxi_pcu_route_repairs``) was built on 12
threads on the routed partition's views. Its stages up to ``5_3_eco`` ran
in the ``make signoff`` above; a later session pulled the commits after
6014e38 into the clone, which change only documents, and ran the rest of
``final-benxi_pcu`` on 12 threads with nothing else on the machine, from
``5_4_fix`` on, since the stop had cut that stage. The stamps of every
earlier stage matched, and the floorplan stage had run with the current
floorplan script. Two stages were then changed and the build resumed from
the stage that changed:

* ``5_5_power`` stopped with FLW 94: the 12 um channels between the SRAMs
  hold two core-grid M5 straps of a net, where the stage expected one. It
  now takes the westmost strap as its pattern and leaves out new straps
  within 0.5 um of an existing one (commit 88fbed3).
* Sign-off of the result after ``5_8_finish``, on a copy of its database
  and without ``--record``, failed ``record`` (its areas against the run
  table of the older top) and three checks of the layout:

  * ``slack``: hold at FF -24.6 ps, 11 endpoints, on scan shift paths into
    13 register-field flops behind ``timing_clock_slew_0`` of
    ``5_6_timing``, which that stage's repair had timed without its wires;
  * ``clocks``: clock slew at TT 109.3 ps against 60 ps at the same flops,
    and ``core_clk`` port skew at SS 51.8 ps against 50 ps at the four
    scan lockup latches;
  * ``ir``: 2.07% on VSS (14.5 mV) in the top rows of the channel between
    ``u_queue0.u_ram_low`` and ``u_log0``, 10.3 um above the core grid's last
    M6 strap.

  Every other check passed on that copy (DRC on 188 windows, LVS,
  equivalence, gate-level simulation, crossings, power).

The new stage ``5_9_eco`` (commit 7bc6dbb; constraints guide, Repair after
routing) splits the clock net of those 13 flops into six groups, each with a
``BUFx12``, repairs hold with 28 buffers while the changed nets are
estimated from placement and the rest keep their extracted wires, draws
the SRAMs' topmost M6 straps into the ten channels, and routes every signal
net again (0 markers after 40 minutes). Routing only its changed nets, with
the other wires kept, had stood at 2,558 markers after the first pass and
was stopped.

Sign-off of the result::

   SIGNOFF FAIL benxi_pcu (not signed off): 26 passed; failed: clocks; open: levels, goals; ...
           fail port_skew/func/SS/core_clk: 0.05291 ns (at most 0.05), scan_lockup_1/CLK at 0.4576, mean 0.4047; 4 of 612 port registers over

``levels`` is open on the partition's goal, and ``goals`` on the top's die
of 89,672.8 um2 against 87,000 um2. Every other check passed: setup
+3.5 ps at SS (an output path to ``scan_out[1]``), hold +3.0 ps at FF, clock
slew 54.9 ps at TT, static drop 1.75% on VDD and 1.87% on VSS, DRC (188 of
938 windows), LVS, equivalence, gate-level simulation, crossings, bench,
coverage and mutants, power 207.6 mW. The port-skew miss is in the pending
list with its cause: the four latches at the die's west edge hang on a
clock buffer for slew fed over about 97 um, and a latch is judged on its
falling edge, which comes later through that tree than the rising one.
The branches near them arrive no earlier, and moving the latches up their
branch puts them back on the long wire. It needs that net split at or
after the tree stage and was not tried here.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``benxi_pcu_route_grid``
     - ``benxi_pcu_route_repairs``
   * - Cells after synthesis
     - 16,913
     - 16,716
   * - Die
     - 657.504 x 131.490 um, 86,455.2 um2
     - 669.600 x 133.920 um, 89,672.8 um2
   * - Placed cells, fill, taps and end caps aside
     - 29,258
     - 27,906
   * - Setup at SS / hold at FF (sign-off)
     - +5.6 / +1.2 ps
     - +3.5 / +3.0 ps
   * - Static drop, VDD / VSS
     - 1.45 / 1.58%
     - 1.75 / 1.87%
   * - Wire length
     - 416,226 um
     - 405,795 um
   * - Power
     - 208.5 mW
     - 207.6 mW

The project's own checks, the steps of ``scripts/signoff_all.sh`` after the
sign-off, then ran in the clone on 4 threads beside the top's sign-off:

* scan shift simulation of both routed levels, and its check on a broken
  chain: pass;
* ``reset-sim``: pass;
* ``flat-timing``: pass; func SS setup +1.9 ps, hold +6.0 ps; FF hold
  +3.0 ps in both modes;
* offset reports at the tree stage and on the final top: pass;
* ``make targets``: fail on three items. Skew across the hierarchy at SS is
  140.8 ps on ``cfg_clk`` (core_clk 90.5 ps, rx clocks 38.5 ps at most,
  which pass), and the core reset synchronizer's offset is 19.5 ps from its
  plan at SS and 15.6 ps at TT. Both are in the pending list. Utilization
  51.8% and 57.9% at the floorplans, SLVT 0%, hold buffers 8.53% of the
  top's cell area and 6.93% of the partition's, insertion 511.1 ps on
  ``core_clk`` and 328.3 ps at most on the rx clocks at SS, static drop
  2.13% in sum: pass;
* ``make skew-schedule``, which wrote the tables of the skew schedule from
  this build: pass;
* ``make handoff``, the hand-off views of both levels and their read-back:
  pass.

Nine of the ten steps passed. The top's hand-off views were written from
the database that fails the port-skew item.


Not checked here
----------------

* The start search was not tried on inputs outside its bound.
* In builds without the probes, such as the sign-off command's runs,
  ``start_late`` accepts either outcome for a first beat transferred 0 to 2
  cycles after its word's edge, since the read cycle is known there only to
  within the 3 to 6 cycles of Result timing.
* The bench holds the AXI4-Lite readies low only until the earliest release;
  a late rise is not caught.
* Coverage without ``sop_fill`` left lines at 99.6% and branches at 98.8%,
  with holes in ``pcu_eb_write`` (83), ``pcu_result`` (56) and
  ``pcu_tracker`` (318, 402, 782, 793, 826).
* Found by the mutation trials and not repaired, since they lie outside
  the reported faults: with starts in five consecutive words and no fill
  between them, the fifth start failed as unexpected with its expected
  packet queued long before, because the partition's start queue ran dry;
  and when a packet starts and ends in one word, kept bytes after its idle
  in that word are not counted toward ``LOST_RUN``, which the model and the
  rule of reason 5 count. Both were seen only with gaps under 16 fill bytes
  or damaged bytes one idle after a packet.
* In ``lost_holds`` one flag comes 10 cycles after the read of its word
  with one hold cycle, one more than Result timing's formula and within the
  requirement. A trial with no fill put a lost start's flag at 11 cycles.
* The catch of ``lost_holds`` rests on a hold at an exact cycle, which the
  sign-off bench, built without the probes, does not check.
