Run record: fail_flag_latency
=============================

The specification's target for the flags is at most 10 core cycles from the
elastic-buffer read to the flag at the block edge. Until this run the README
and the bench rested it on the bench's pin bound of 15 cycles, which counts
from the ``rx_clk`` edge at which a word was at the ``phy_`` pins and so
includes the capture, the buffer write and the pointer synchronizer. This run
measures the target as it is stated, on every flag of every bench run.

The deciding read
-----------------

``pcu_eb_read`` passes a word downstream in a cycle in which its ``pass`` is
1, and then loads the E1 register. A result is decided by the word that holds
its byte or event: the failing byte (mismatch, long, late), the first byte
after a lost start's run, the start of an unexpected packet, or the idle or
pattern match that ends a passing or short packet. ``pcu_classify`` marks a
packet's end from the idle bytes of the same word and uses the three
lookahead bytes only for the pattern search, so a pass whose last byte closes
word w and whose idle opens word w+1 is decided by the read of w+1. The
decision then passes S1, S2, A1, A2 (``pcu_aligner`` and its compare-word
queue), C1 (``pcu_compare``) and C2 (``pcu_result``), whose registers drive
the partition's ``flag_pass`` and ``flag_fail``. ``benxi_pcu`` wires those
pins straight to ``flag_pass[N]`` and ``flag_fail[N]``.

How it was measured
-------------------

``tb/pcu_flag_probe.sv`` binds a probe into ``benxi_pcu`` that samples, for
each port, ``pass``, ``drop``, ``locked``, ``hold``, ``read_data`` and
``read_ctrl`` of ``u_portN.u_eb_read``, and the partition's flag pins, at the
bench's sample point of every ``core_clk`` cycle. The bench places each read
in the stream it sent (the last alignment word sent at a lock, then one word
per read, or two behind a dropped skip column) and requires every placed read
to equal its copy of that word. Each flag matched to a model result at the
top pins must then come 7 to 10 cycles after the read of the result's word.
The check, its messages and its limits are described under Fail-flag latency
in the verification guide.

The commands below were run on the RTL of commit 5447394, with an
uncommitted change to ``pcu_stream_intake.sv`` in the working tree, and with
``SCRATCH`` a folder outside ``build/``::

   BENCH_BUILD=$SCRATCH/bench BENCH_JOBS=2 tb/run_bench.sh
   signoff run signoff/benxi_pcu.toml --only lock,design,bench -j 2 --out $SCRATCH/so1
   FLAG_LATENCY_BAD_BUILD=$SCRATCH/flag_latency_bad BENCH_JOBS=2 tests/cases/flag_latency_bad.sh

Results
-------

``tb/run_bench.sh`` passed all ten runs. Every run placed every read of every
port (no read was left unplaced), and every flag with a deciding word was
timed. The 16 flags of packets cut by a reset or a disable have no deciding
word and were only counted.

.. list-table:: Flags timed from the deciding EB read
   :header-rows: 1

   * - Run
     - Flags timed
     - Flags at 7, 8 and 9 cycles
     - Worst
     - Worst for a pass from its last byte
   * - ``workload``
     - 3,730
     - 2,275, 1,455, 0
     - 8
     - 8
   * - ``registers``
     - 40
     - 23, 17, 0
     - 8
     - 8
   * - ``reset_core``
     - 96
     - 68, 28, 0
     - 8
     - 8
   * - ``reset_cfg``
     - 32
     - 24, 8, 0
     - 8
     - 8
   * - ``reset_rx``
     - 164
     - 101, 63, 0
     - 8
     - 8
   * - ``skew_ppm``
     - 232
     - 139, 93, 0
     - 8
     - 8
   * - ``sop_offsets``
     - 431
     - 264, 159, 8
     - 9
     - 9
   * - ``packet_ends``
     - 348
     - 250, 98, 0
     - 8
     - 8
   * - ``queues``
     - 66
     - 58, 8, 0
     - 8
     - 8
   * - ``fail_log``
     - 564
     - 556, 8, 0
     - 8
     - 8

The worst of all 5,703 flags is 9 cycles, against the target of 10. At the
interface's minimum gap of 16 fill bytes (``workload`` on all four ports at
+300 and -300 ppm with 6 words of skew, and ``fail_log`` at the shortest
packet and gap) the worst is 8. No flag of those two runs saw an E1 hold
between its read and its flag. Timed from the read of its last byte, no pass
took more than 9 cycles.

All eight flags at 9 cycles come from one phase of ``sop_offsets``, a packet
that starts three idles after the previous packet ends in the same word, on
ports 0 and 2. That gap is shorter than the interface allows. With the bound
lowered to 8 for a look, the run listed them::

   [1286.8 ns] BENCH FAIL port 0 packet 84 fail MISMATCH beat 0 diff 01ff..ffff received 5c expected fb: flag 9 cycles after the EB read of word 1269, bound 8
   [1287.8 ns] BENCH FAIL port 2 packet 85 pass: flag 9 cycles after the EB read of word 1270, bound 8

A scratch probe on port 0 shows the path. Word 1269 is read in the cycle
starting at 1277.1 ns and holds the end of the previous packet and the start
of packet 84. Because the previous packet ends past its own start offset, A2
makes three compare words of this one read: the previous packet's completed
word, its last word, and the new packet's first word. A2 sends one per cycle,
so the new packet's word leaves two cycles later than a word that goes
straight out (``cw_first`` in the cycle starting at 1284.1 ns), with no E1
hold. The flag is high in the cycle starting at 1286.1 ns, E+9. The
interface specification's Result timing gives E+9 as the largest delay, but
counts the second extra cycle as a hold of the read. Here it is a wait in
A2's queue and E1 is never held.

The sign-off command's RTL bench passed all its items
(``SIGNOFF PARTIAL``, lock, design and bench passed, ``bench_words_per_cycle``
0.99953). Its bench is built from the files of ``design.json``, without the
probes, so each of its ten runs ended with::

   flag latency from the EB read: not checked, since this build has no RTL probes (they bind into the RTL hierarchy, which a netlist lacks, and only tb/run_bench.sh loads them)

The bad case failed as it must. With ``+flag_latency_bound=6`` the
``queues`` run failed on its first flag::

   [642.9 ns] BENCH FAIL port 0 packet 0 pass: flag 7 cycles after the EB read of word 628, bound 6

Built without the probes, ``queues`` failed with ``+require_probes`` and
passed without it, printing the line above.

What is not covered
-------------------

* The sign-off command's bench runs, on RTL and on the netlists, do not time
  the flags from the read, because the probes need the RTL hierarchy. The
  cycle count rests on the RTL runs of ``tb/run_bench.sh``.
* Each run draws its traffic from one fixed seed, so the figures are those
  of one draw per run.
* A flag of a packet cut by a reset or a disable is not timed, since no read
  decides it. The interface specification bounds those at 60 cycles from the
  cut, which the bench checks.
* The worst case with both an E1 hold and a compare word carried over was
  not seen. 35 flags of ``sop_offsets`` and 2 of ``packet_ends`` had an E1
  hold between read and flag, and the worst of them took 9 cycles.
