Run record: start_queue_skip_column
===================================

Two faults that the repairs of run record ``port_fault_repairs`` brought in,
each with input that the interface specification allows, and the layout of
both levels on the repaired RTL. Each fault has a bench run that fails on
the RTL of commit 087c93e and passes on the repaired RTL (commit 4647f80).
Runs ``start_late``, ``sop_layouts``, ``sop_fill`` and ``lost_holds`` of
the earlier repairs still pass.

Starts in consecutive words
---------------------------

Packets of 1 to 4 bytes with their 16 fill bytes start in consecutive words.
The partition's start queue of four entries is refilled through
``xq_start_ready``, which counted the queued starts, a push and the ready
itself against ``START_DEPTH - 1`` but not the starts taken in the same
cycle. A start reaches ``start_count`` three edges after it is let through,
so at one start a word the queue settled at one entry. S1's ``predict_ok``
needs two entries when the word in S2 is a hit, and the fifth start found
none. Run ``start_burst`` on 087c93e::

   [233.8 ns] BENCH FAIL port 0: flag_fail, expected port 0 packet 4 pass
   %Error: pcu_tracker.sv:885: Assertion failed in tb_benxi_pcu.dut.u_port0.u_tracker.late_start_check

The ready now counts the starts taken in its cycle, the same next count that
``start_count`` loads, so a start in every word keeps two starts queued and
the queue never holds more than four. S1 reserves a start for the hit in S2
only when that hit took one, so S2 takes a start exactly when S1 found one,
which is what ``late_start_check`` asserts (commit 36859d0). No flop was
added.

Skip column on an idle link at six words of skew
------------------------------------------------

The start search that looks across a skip column took the column together
with the word before it. When the column was not dropped, E1 read nothing
for a cycle and then read the word and the column together. In that cycle
every lane's fill rose by one, and at six words of skew with the one word of
drift before the next drop, the leading lane's write overwrote a word that
was not yet read. Run ``idle_skew`` on 087c93e, four ports at once::

   [7793.9 ns] BENCH FAIL idle_skew: port 1 STATUS 00000004 about 7000 cycles into the idle stretch, expected locked with no overflow

A column is now taken with the word before it only when it is dropped, or
when a start pattern can begin in the word's last four bytes. In the second
case the word waits one cycle in E1 while the search finishes those offsets
with the first four bytes of the word after the column. The wait stands in
for the column's own read, so the fill moves as if the column had been read.
Every other column is read as a word of fill, as before the start-search
repair. The bubble, the passing state and the four registers that pointed
the lookahead past the column are gone (commits acadc90 and 4647f80).

A first form passed every column over in the word's read. It removed the
overflow, but the buffers then ran one word below their steady fill and
dropped no column: ``SKIP_DROPS`` stayed 0 at +300 ppm over 60,000 words.
``idle_skew`` now holds the drops to a window around the drift and checks
that a slow receive clock drops none::

   idle_skew: port 0 dropped 17 of 5210 skip columns over 60166 words, 15 to 20 expected
   idle_skew: port 2 dropped 8 of 5233 skip columns over 60158 words, 6 to 11 expected

Result timing keeps the bound that held before the start-search repair,
15 cycles from the edge at the pins, or 16 when the port drops a skip column
in that window, with one cycle more from the read for a word that waits.
All 18 runs of ``tb/run_bench.sh`` pass. The largest flag latency from the
read is 10 cycles, in ``lost_holds``, whose gaps are shorter than the
minimum (verification plan, Partition mutants).

Area
----

The partition's die is set by its cells at 58% utilization, and the goal of
8,860 um2 needs at most about 4,875 um2 of scan-swapped cells. Three ways
were measured at synthesis and floorplan, the first two also at placement:

.. list-table::
   :header-rows: 1

   * - RTL and synthesis
     - Cells at the floorplan
     - Die
     - Setup at placement, SS
   * - Commit 1f25332, before the repairs
     - 4,853.2 um2
     - 8,812.7 um2
     -
   * - Commit 087c93e
     - 5,079.9 um2
     - 9,223.0 um2
     -
   * - Every column passed over (acadc90 with 36859d0)
     - 5,059.2 um2
     - 9,181 um2
     - +4.0 ps
   * - Repaired RTL (4647f80), as built
     - 5,136.7 um2
     - 9,316 um2
     - +3.6 ps
   * - 4647f80 with the search's eight layout registers joined to two
     - 5,039.9 um2
     - 9,154 um2
     - +0.03 ps
   * - 087c93e with ABC's area script
     - 4,820.2 um2 of logic before the scan swap, 207 um2 more than the
       speed script
     -
     -

Most of the growth since 1f25332 is the start search that tests patterns
with fill removed: ``pcu_sop_search`` went from 4,119 to 5,850 cells and from
293 to 406 flops (``scripts/unit_size.sh``). Taking the column only when it
is dropped or a start can span it puts the search's tail mark on the read
pointers' select, which costs 77 um2 over the first form, and keeps
``SKIP_DROPS`` as the interface specification states it. Joining the layout
registers saves 97 um2 but leaves no setup margin at placement. None of the
three reaches the goal, which stays in ``signoff/pending``.

Layout of the partition
-----------------------

A ``make signoff`` of the repaired RTL ran from a clean clone of commit
2040941 on 12 threads (run ``pcu_port_route_rebuild``). It was stopped
three times at the partition's hold repair after the tree
(``4_3_repair``), and resumed from that stage with the flow of commits
1e32cf0, 1ab0a06 and c6cf141; the stages before it had run once. The
first change, the repair on three threads, was taken out again in the
last.

* ``repair_timing -hold`` found 4,716 endpoints under its margin and stood
  at its first pass for 25 minutes on 12 threads and 40 more on 3. A stack
  sample showed each trial timing the whole design again
  (``Sta::worstSlack``, ``Search::findRequireds``). A copy run with
  ``-verbose`` placed about 2,000 buffers in the first 150 s and then about
  30 a minute. Of the endpoints under 5 ps at FF, 1,767 were buffer-row
  inputs behind the early PHY capture clock::

     Startpoint: u_eb_write.entry_data[93]$_DFF_P_
     Endpoint: u_eb_store.g_row[6].row[93]$_DFF_P_
     Corner: FF
              -27.06   slack (VIOLATED)

* One ``HB4xp67`` on each capture output, ahead of its twelve row loads,
  gives 93 ps at FF and 229 ps at SS with 619 ps of setup left (140 cells).
  The endpoints left under 5 ps then get delay cells at their pins in four
  passes (3,897 cells in 8 s on a copy). The stage then took about two
  minutes, and left 4,037 hold buffers, 260.7 um2 or 4.56% of the cell
  area, against 6.93% in run ``pcu_port_route_repairs``.
* The repair at the global routes still uses the tool's repair with its
  8 ps margin in the partition, and took about 20 minutes. Setup at the
  global routes was -27.4 ps and hold +0.1 ps. Detailed routing ended with
  0 violations.

Sign-off of the routed partition::

   SIGNOFF FAIL pcu_port (not signed off): 24 passed; failed: slack, electrical; open: goals
   fail hold/func/FF: -0.005127 ns (at least 0), config_lost_run[1] to config_lost_run_q[1]$_DFF_P_/D; 3 of 12726 endpoints miss
   fail hold/shift/FF: -0.008726 ns (at least 0), scan_en to u_eb_store.g_row[8].row[1]$_DFF_P_/SE; 16 of 19101 endpoints miss
   fail slew/func/SS: 5 pins over; worst _57581_/A 0.3923 ns (at most 0.32), place4564/A 0.3667 ns (at most 0.32)

The slew is on the output net of the receive reset synchronizer
(``u_eb_write.u_rx_reset_sync.rst_n``, an ``SDFHx1``), which also feeds a
buffer-row scan input across the block. The partition's only stage after
routing swaps Vt and adds no cell, and the driver is already LVT, so both
misses are left for a repair stage after routing that buffers, which was
not written in this run.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``pcu_port_route_repairs`` (087c93e's RTL)
     - ``pcu_port_route_rebuild`` (4647f80)
   * - Setup at SS
     - +1.9 ps
     - +0.7 ps
   * - Hold at FF
     - +1.4 ps
     - -8.7 ps (shift), -5.1 ps (func)
   * - Slew
     - met
     - 5 pins over, 392 ps worst
   * - Die
     - 9,223.0 um2
     - 9,316.6 um2
   * - Cell area, sign-off
     - 5,822.0 um2
     - 5,792.0 um2
   * - Power
     - 15.9 mW
     - 16.4 mW

Equivalence, crossings, bench, coverage, mutants, gate-level simulation,
routing, DRC, LVS and static drop passed.

The top
-------

The top was not laid out. Its floorplan stopped at once::

   [ERROR FLW-0063] channels of 5.328 um are narrower than the strap pitch

The partition is 153.36 um wide. Its pitch along the row must be a whole
number of 5.472 um M5 strap pitches with a channel of at most 10 um: 29
pitches leave 5.328 um, under one strap pitch, and 30 leave 10.8 um. The
partition's outline, set at 45 by 116 um in aspect from its cell area, has
to take a width that fits the strap pitch before the top can be built. The
top's stage ``5_9_eco`` now moves lockup latches that are still more than
40 ps from their clock's mean and trims the core reset synchronizer's clock
back to its tree-stage offset. Neither has run on a routed top; the latch
search ran once on a placed partition without a tree, where it found no
candidate net, as expected.
