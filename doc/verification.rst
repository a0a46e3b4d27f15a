Benxi-PCU verification
======================

The top-level testbench ``tb_benxi_pcu`` instantiates ``benxi_pcu`` once, as
``dut``, with the project's simulation models of the two SRAM macros, and
tests the four ``pcu_port`` partitions where they stand. It was written from
the interface specification. Every result that the design reports is
predicted by a reference model, ``pcu_model_pkg``. The model reads only what
the bench sends, which is the byte stream of each port after deskew and the
expected packets taken by each AXI4-Stream.

Every pin is driven and sampled by the top module at fixed points of each
cycle. The bench's classes compute what to drive and check what was sampled,
but never write a pin themselves.

Running the bench
-----------------

From the repository root, run::

   tb/run_bench.sh              # build, then every run
   tb/run_bench.sh reset_core   # build, then the named runs

The script builds the bench with Verilator (``--binary --timing``) in
``build/bench/``, runs each run with ``+test=NAME +period_ns=1.0``, prints
one line per run with its wall time and any ``FIGURE`` line, and ends with
``N passed, N failed``. It exits non-zero when a run fails. The log of run
NAME is ``build/bench/NAME.log``. Set ``BENCH_BUILD`` to another folder to
keep your build apart from a shared one, and ``BENCH_JOBS`` to limit
Verilator's build threads (8 by default).

The sign-off command runs the bench from the lists in ``design.json`` (top
level) and ``designs/pcu_port.json`` (the partition, at ``dut.u_port0``),
and takes at most twelve runs from each. A plusarg may therefore name
several runs separated by commas, such as
``+test=reset_core,reset_pulse,axil_reset``. They run in turn in one
simulation, and before each later one the bench pulls every reset pin low
and returns its models, drivers and port settings to their start. Its
watchdog is the sum of theirs. The top's list joins ``reset_core``,
``reset_pulse`` and ``axil_reset`` this way, and the partition's list joins
``reset_core`` and ``reset_pulse`` and leaves out ``axil_reset``, which
sends no packet and so does not exercise the partition. Both lists join
``sop_fill`` and ``sop_layouts``, ``packet_ends``, ``lost_holds`` and
``kept_run_holds``, and ``start_late``, ``start_burst`` and
``lost_start_burst``. Every other run is in both lists on its own, except
``idle_skew``, which is in neither. ``tb/run_bench.sh`` runs each of the
twenty alone. You can pass it a joined name too.

A run passes when its last line is ``BENCH PASS``. Each failed check prints a
line that starts with ``BENCH FAIL``, and the run then ends with
``BENCH FAIL`` and the error count. Every run has a watchdog of 25,000 core
cycles (30,000 for ``workload`` and ``fail_log``, 40,000 for
``start_late``, 100,000 for ``idle_skew``).

The bench needs a timescale of ``1ns/1fs``, because a receive clock 300 ppm
off ``core_clk`` differs from it by 0.3 ps. The clock gate wrapper
instantiates the kit cell ``ICGx1_ASAP7_75t_R``, so your own Verilator builds
must add ``asap7sc7p5t_SEQ_RVT_TT_220101.v`` from the ASAP7 platform's
``verilog/stdcell`` folder.

Clocks and timing
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
   * - ``core_clk``
     - ``+period_ns``, 1.0 ns in every run
   * - ``cfg_clk``
     - twice ``core_clk``, toggled in the same step as the ``core_clk`` rising edge
   * - ``rx_clk0`` to ``rx_clk3``
     - 0.9997 ns at start, then set per run to +300 or -300 ppm of ``core_clk``, each with a random phase

Inputs change a quarter of a cycle after the rising edge of their clock and
outputs are sampled at three quarters, so no input moves at an edge. Resets
are applied at 0.3 of a cycle. The top raises one event at each edge, drive
point and sample point, and counts them. Under Verilator an event that fires
while no process waits on it stays triggered, and the next wait on it ends at
once, on a point that has passed. Every wait in the bench therefore goes
through ``next_edge``, ``next_drive`` or ``next_sample`` of ``pcu_bench_pkg``,
which wait until the count moves, and you should use them for any wait you
add. A direct ``@(core_edge_event)`` can end a cycle early. Results are judged
only once every reset has been low for 12 cycles, so gate-level runs from any
start are judged after reset has acted.

The ``axil_reset`` run is the exception. It places a ``core_rst_n`` pulse
at a chosen time within the cycle, and its master sees the AXI4-Lite outputs
at each ``cfg_clk`` edge through 0.4 ns of wire, as a master inside the
output budget would. A master without that delay would see the readies fall
with the pin at the same moment as the design, and so miss the case.

How results are checked
-----------------------

The scoreboard compares every ``flag_pass`` and ``flag_fail`` pulse, in
order for each port, with the model's next result. A pulse with no result due,
a pass for a failure, or a result that reaches its latency bound without a
pulse fails the run.

Each flag is also held to the interface specification's Result timing. Let T
be the ``rx_clk`` edge at which the latest lane's word holding the result's
byte was at the pins. A word is read 3 to 5 cycles after T, one word per
cycle, and the flag follows at most 9 cycles after the read. The bench
therefore requires the flag at or before

   B(w) = max(T(w) + 15, B(w-1) + 1 + h)

cycles, where ``h`` is 1 when word ``w-1`` starts a packet after a gap of
fewer than 16 fill bytes (an aligner hold), and 1 cycle is added to the first
term when a skip column was sent within the 8 words before. The second term
carries any backlog in the elastic buffers forward, so a port that reads
late is not excused. A flag earlier than T + 9 also fails. Each run's log
ends with the smallest margin to the bound for each port and the result that
had it. A result ended by a reset or a disable must flag within 60 cycles.
This bound is counted from the pins. The specification's own target counts
from the elastic-buffer read and is checked as described under Fail-flag
latency below.

The fail logs are read in full at the end of each run and held against the
model's records, field by field, in each port's own order. When no log was
read during the traffic, the entries of each port must be exactly the
first records of that port, and ``LOG_DROPS`` must be 0 unless the log is
full. When logs were read during the traffic, the entries of a port must be
records of that port in order, and kept plus dropped must equal the records
made. A log read taken during the traffic must return 0 or the entry's final
value. ``PASS_COUNT`` and ``FAIL_COUNT`` must equal the model's counts, and
``SKIP_DROPS`` may not exceed the skip columns sent.

Ready and valid outputs are watched in every cycle, with the edges counted
from the reset pins as they stand at each ``core_clk`` edge, so that a pin
moved off the usual drive point is counted at the right edge. Each output
must be low as the table says. The fifth ``core_clk`` edge after the rise is
the earliest at which the ``core_clk`` registers leave reset, and the second
``cfg_clk`` edge the earliest for the ``cfg_clk`` registers.

.. list-table::
   :header-rows: 1

   * - Outputs
     - Low
   * - ``axisN_tready``
     - While ``core_rst_n`` is low, and until the fifth ``core_clk`` edge
       after it rises
   * - ``axil_awready``, ``axil_wready``, ``axil_arready``
     - From the third ``cfg_clk`` edge after ``core_rst_n`` falls until the
       fifth ``core_clk`` edge after it rises, and while ``cfg_rst_n`` is low
       and until the second ``cfg_clk`` edge after it rises
   * - ``axil_bvalid``, ``axil_rvalid``
     - While ``cfg_rst_n`` is low and until the second ``cfg_clk`` edge after
       it rises
   * - ``flag_pass``, ``flag_fail``
     - Once ``core_rst_n`` has been low for three edges

``axil_awready`` and ``axil_wready`` must always be equal. A response monitor
takes the AXI4-Lite pins in the ``core_clk`` cycle before each ``cfg_clk``
edge, where they hold what that edge sees, and pairs every handshake with its
one response. A write must raise ``bvalid`` in the cycle after its handshake
and hold it until ``bready``, a register read must raise ``rvalid`` two
cycles after it, and a log read two to four cycles after it. A ``bvalid`` or
``rvalid`` with no handshake waiting for it, such as a second response to one
handshake, fails the run, and so does a new handshake while the last one is
unanswered. A ``cfg_rst_n`` reset drops the waiting handshakes, because it
loses the response in progress. Around a ``core_rst_n`` fall the readies may
still rise at the first two ``cfg_clk`` edges, and every access taken then is
held to the same rules.

The model tests the start patterns on the kept bytes, after skip and
alignment symbols are removed, so a pattern may have fill among its bytes or
a skip column between its first and last byte. It judges a word once three
kept bytes follow it.

Whether a start with no other packet queued takes its expected packet is
decided, in the interface specification's Order where requests meet, by the
cycle E in which the port reads the start's word. The start takes the packet
when its first beat was transferred by the edge that begins cycle E-3. The
pins do not show E, so ``start_late`` takes it from the flag probes (see
Fail-flag latency), which read the E1 read decision of ``pcu_eb_read``
inside the design. The model judges a word before its read, and can only
use the bound of Result timing, a read 3 to 5 cycles after the edge T at
which the word was at the pins, or 6 when a skip column is dropped. A first
beat transferred by T is therefore in time, and one transferred 3 or more
cycles after T is too late, and the model predicts both.

The run transfers the first beat at the first ``core_clk`` edge at or after
T + d. For d from 0 to 2 the transfer falls between T and T + 3, where only E
decides, so these starts are open in the model, a window three cycles wide.
The model predicts a pass, and the run repeats the packet's bytes 30 words
later with nothing new queued. A pass of the open start makes the repeat fail
as unexpected, and a failure makes it take the packet left behind. The
scoreboard corrects the counts and records to match, so every later packet
is still held to its own expected packet. At the end of each sweep every
start with its own packet next in the queue is then held to the rule at the
read that the probes placed, the open ones and the rest, so in
``tb/run_bench.sh`` every start is decided exactly. No start that takes its
packet may fail as late, because its later beats follow one a cycle. The
log gives, for each sweep, how far after T the start words were read and how
many starts were in time.

The model judges the fields of a mismatch record with one tolerance. The
design reports the differing bytes of its compare word, and a beat that
straddles two received words can be compared in two cycles, depending on
bubbles. The record must therefore hold every differing byte of the beat
from the failing word, and no byte that matched. When only one byte of the
beat differs, as in most runs, the check is exact.

Fail-flag latency
-----------------

The specification's target is at most 10 core cycles from the elastic-buffer
read to the flag at the block edge. A result is decided by the read of the
word that holds its byte or event, cycle E of the interface specification's
Result timing. That word holds the failing byte, or the idle or pattern match
that ends the packet, because the port marks a packet's end from the idle
bytes of the same word and never from the lookahead. From E1 the decision
passes through S1, S2, A1, A2 and C1 to the C2 register of the partition,
whose ``flag_pass`` and ``flag_fail`` pins drive the top's pins through wire
only.

The bench times every flag of every run from that read. ``tb/pcu_flag_probe.sv``
binds a probe into ``benxi_pcu`` which, three quarters into every
``core_clk`` cycle, samples for each port the read decision of
``pcu_eb_read`` (``pass``, ``locked``, ``hold`` and whether the read took the
skip column behind its word), the word read, and the partition's flag pins.
The bench places each read in the stream it sent. The first word passed after
a lock is the last alignment word sent, and each later read takes the next
word, or the word two on after a read that took the skip column behind its
word, whether that column was dropped or passed over.
A placed read must equal the bench's copy of that word, or the port stays
unplaced until it locks again. When the scoreboard matches a flag at the pins
to the model's result, it looks up the read of the result's word and requires

   7 <= F - E <= 10

in ``core_clk`` cycles, where F is the cycle in which the flag is high. The
lower limit is the pipeline's own length and catches a read placed on the
wrong word. A flag whose word has no placed read fails the run, and so does a
partition flag that differs from its top pin. A result ended by a reset or a
disable has no deciding word and is only counted.

A pass is also timed from the read of the word that holds the packet's last
byte. That is the deciding word itself, or an earlier one when the ending
idle opens the next word. This figure is reported but has no bound, because
it includes the link's delivery of the idle.

Each log ends with, for each port, the flags timed, the worst latency with
the result that had it and the hold cycles of E1 in between, and, for all
ports together, the number of flags at each latency. Each run also prints
``FIGURE flag_latency_cycles`` and ``FIGURE pass_latency_last_byte_cycles``,
which ``tb/run_bench.sh`` shows beside the run's result. The figures of the
current RTL are in the run record ``fail_flag_latency``.

The probes reach into the RTL hierarchy, which a netlist does not have, and
the sign-off command requires a bench that stays outside ``dut``. The probe
file is therefore not among the bench files of ``design.json``, and only
``tb/run_bench.sh`` compiles it. The script passes ``+require_probes``, so a
build of it without the probes fails every run. Every other build, such as
the sign-off command's RTL and netlist runs, ends each run with the line

   flag latency from the EB read: not checked, since this build has no RTL probes

and holds the flags only to the pin bound above.

The bound can be changed with ``+flag_latency_bound=N``, which
``tb/run_bench.sh`` passes on when you set ``BENCH_PLUSARGS``.
``tests/cases/flag_latency_bad.sh`` runs ``queues`` with a bound of 6, which
must fail on the bound. It then builds the bench without the probes, which
must fail with ``+require_probes`` and must pass without it, printing the
line above. It takes about three minutes.

Throughput figure
-----------------

The ``workload`` run prints ``FIGURE words_per_cycle`` for the slowest port.
For each port it takes the pass results whose flags fall at least 400 cycles
after the ports locked, and from the first to the last of them computes

   (W_last - W_first - D) / (F_last - F_first)

where W is the stream word holding the idle byte that ended the packet, F the
core cycle of its flag, and D the increase of ``SKIP_DROPS`` read through
AXI4-Lite before and after that window. Every word between the two results
was read from the elastic buffers, so the numerator counts the words passed
downstream. D is read over a slightly wider window than the words, so the
figure can only be understated. The window must span at least 10,000 cycles.
The run also prints ``FIGURE cycles``, the core cycles of the whole run.

Test plan
---------

.. list-table::
   :header-rows: 1
   :widths: 12 36 30 22

   * - Run
     - What it drives
     - What it checks
     - Covers
   * - ``workload``
     - All four ports at once, about 11,000 words each of back-to-back packets
       of 4 to 600 bytes at the minimum gap of 16 fill bytes, 3% failing.
       ``rx_clk`` at +300, -300, +300 and -300 ppm, lane skew of 6 words on
       every port, a skip column every 2,000 words, port 3 on its own fill
       codes.
     - Every result, counters, logs, no overflow, ``words_per_cycle`` with a
       window of over 10,000 cycles.
     - DR-1, DR-9, DR-13, case 2, the activity for power
   * - ``registers``
     - Reset values, unused addresses, read-only registers, full and
       strobed writes, ``CTRL.clear``, ``LOG_CTRL``, a write and a read of one
       register offered together and one to two cycles apart, a response held
       by ``bready``, a write address offered without data. Then traffic,
       counter clear and log clear.
     - Every register value, OKAY responses, response timing, the read taken
       with its write returns the old value, no new address while a response
       waits, packet numbers restart at 0 after the clear.
     - AXI4-Lite
   * - ``reset_core``
     - ``core_rst_n`` alone, three times, in the middle of a 4,000-byte
       packet on every port and at different pointer values. The long packets
       of all ports start together once 120 of their beats are queued, so
       each still has about 120 words to go when its last beat is written.
       Ports 0 and 1 have a full start FIFO with a beat waiting, ports 2 and
       3 offer a first beat in the cycle the pin falls. The first round has a
       log read taken at the ``cfg_clk`` edge just before the pin falls, and
       the third one taken a ``cfg_clk`` cycle earlier, each after a read of
       the same entry. The second round has a write offered in the cycle
       the pin falls and a log read offered during the reset.
     - The ready and response rules above. The log read of the first round
       ends with SLVERR and 0, since no ``cfg_clk`` edge between its
       handshake and the fall could have brought its data. The one of the
       third round ends with SLVERR and 0, or with OKAY and the entry read
       before it. A log read taken after the release ends with OKAY and 0.
       The write takes effect. STATUS, counters and log levels are cleared,
       the beat held across the reset is the first queued after it, and the
       first packet after deskew passes.
     - DR-4, DR-5, case 3
   * - ``reset_cfg``
     - ``cfg_rst_n`` alone in the middle of a 3,200-byte packet on every port,
       with a write response and a read response held by ``bready`` and
       ``rready``, a write offered in the cycle the pin falls and held across
       the release, and new beats on every AXI4-Stream. Then two pulses of
       exactly two ``cfg_clk`` cycles, falling in the first and in the second
       ``core_clk`` cycle of a ``cfg_clk`` cycle, each with a write response
       and a read response held by ``bready`` and ``rready`` across it.
     - ``bvalid`` and ``rvalid`` fall with the pin, the held write is taken
       after the release, registers return to their reset values, beats are
       taken during the reset, every port fails its cut packet as short,
       counters and logs are kept, and the queued packets pass after the
       ports are configured again. After each short pulse the cut responses
       do not show again in the 12 cycles after the pin rises, and a write
       and a read of ``LOST_RUN`` then work.
     - DR-5
   * - ``reset_rx``
     - ``rx_rst_nN`` alone on each port in turn, twice at different pointer
       values, in the middle of a 1,600-byte packet, with traffic on the
       other ports and a beat offered across the reset.
     - ``STATUS.rx_reset`` during and after the reset, the cut packet fails
       as short, beats are taken during the reset, the first packet after
       deskew passes, the other ports are not disturbed.
     - DR-4, DR-5
   * - ``skew_ppm``
     - Lane skew of 6 words at +300 ppm on ports 0 and 1 and -300 ppm on
       ports 2 and 3, then skew of 7 words, then 6 again after ``CTRL.clear``.
       Port 1 then runs at +1% without skip columns until it overflows, and
       recovers through a receive reset.
     - No overflow at 6 words, the overflow bit of every lane that leads by 7,
       ``STATUS.locked``, the clear, overflow of all lanes while locked, and
       every result after each lock.
     - DR-1, DR-9, case 2
   * - ``sop_offsets``
     - Both patterns at all 16 offsets on every port, twice, with one byte
       position masked and received wrong in every beat, skip and alignment
       symbols inside packets, mixed fill between them, control symbols in the
       data. Then a 17-byte packet at byte 0 followed by three idles and the
       next start at byte 4, and mismatches in bytes carried over from a
       straddling word, with two ports at -300 ppm. Packets that are 60% skip
       and alignment symbols. Packets that start at byte p and end at byte
       e > p of a word, followed by three idles and the next start in that
       word, each followed by a skip column. Last, ``rx_clk`` 1% fast with a
       skip column every 109 words, each right before a word whose start
       pattern begins at byte 15.
     - Every result and record, and the latency bound at straddling words,
       bubbles and holds. The 109-word spacing puts the twelve columns on all
       12 buffer entries, and the run prints how many columns the port
       dropped (16 or 17 of 24 per port in the run with seed 1).
     - DR-3, DR-8, case 1
   * - ``packet_ends``
     - On every port, first after the core reset, a damaged start with
       ``LOST_RUN`` of 20 closely followed by a good packet. Then short,
       long, mismatching and beat-aligned short packets
       each followed at the minimum gap by a good one. 36 of 40 bytes with
       byte 33 wrong, then four words of skip symbols. Skip columns inside a
       packet. A packet with no expected packet queued. Last beats of 16
       bytes with TUSER counts 0, 17, 18, 19 and 31, one received a byte
       short. Late beats, with the late beat's queue pointer at 1 and at 5
       modulo 8. Short packets that end on a beat boundary while the next
       beat is not yet written. Eight short packets whose expected packets are long (the
       first 200 beats), each followed at the minimum gap by an unexpected
       packet, with every ``rx_clk`` at the ``core_clk`` rate. A final
       17-byte packet with its last byte wrong followed by a long idle. A
       disable in mid-packet. Then, with ``LOST_RUN`` of 20, damaged starts
       followed by good packets, a start pattern among the discarded bytes, a
       lost start with nothing queued, runs of 20 and 21 kept bytes that
       follow an idle in mid-word or at byte 15, a lost start and a match in
       one word with one packet queued, a lost packet of 200 beats, and nine
       packets of 16 beats offered behind a lost packet of 20 beats while the
       receive side waits.
     - Every result, reason, beat and record field. The queue never locks
       behind a skipped or lost packet. Exactly 148 beats are taken behind the
       lost 20-beat packet, and ``tready`` is then low. A read held without
       cause shows in the flag latency, since no bubble absorbs it at the
       ``core_clk`` rate.
     - DR-2, DR-3, DR-7, cases 4, 5 and 6
   * - ``queues``
     - One-beat packets offered with the receive side held back until
       ``axis0_tready`` falls, 16-beat packets until ``axis1_tready`` falls,
       then both drained. Packets of 200 and 129 beats written while they are
       received, the latter with a mismatch in beat 128. A slow stream that
       often leaves the queue empty.
     - TREADY falls at exactly 20 packets (16 in the start FIFO and 4 taken
       ahead by the port) and at exactly 128 beats, every
       drained packet passes, the long packets are compared without a stall.
     - DR-10, case 6
   * - ``fail_log``
     - Every port fails every packet at the shortest packet and gap. Ports 0
       and 1 fail 190 packets each, so log 0 fills up with no log reads.
       Ports 2 and 3 fail 80 each while log 1 is read during the traffic.
       Then both logs are cleared and written again.
     - Log 0 keeps exactly the oldest records. Log 1's entries are records in
       order, and kept plus dropped equals the records made. Reads during
       writes, levels and the clear.
     - DR-11
   * - ``reset_pulse``
     - ``core_rst_n`` pulses seen low by 4, 5, 6 and 16 ``core_clk`` edges,
       between packets, with the first beat of the next expected packet
       offered on every port from the cycle the pin falls until it is
       taken, and a read offered with each pulse, of ``ID`` on every other
       pulse and of a port's ``PASS_COUNT`` on the others.
     - ``axisN_tready`` low from the fall until the fifth edge after the rise,
       the AXI4-Lite readies and responses by the rules above, the held beat
       taken after that and first in the queue, so the packet sent after
       deskew passes. The read ends with OKAY, with the ID value or with the
       count from before the pulse or 0.
     - Resets
   * - ``sop_fill``
     - ``SOP0`` 0x33AA55FB with byte 0 a control symbol and ``LOST_RUN`` 0 on
       every port. Pattern bytes FB 55 AA at bytes 13 to 15 of a word, a
       skip column next and 0x33 at byte 0 of the word after it, then the
       rest of a 20- to 40-byte packet. The whole pattern in one word with a
       skip or an alignment symbol after its first, second or third byte.
       Each case is followed by a good packet. The column case is then sent
       12 times with ``rx_clk`` 1% fast and a column about every 107 words, so
       that some of the columns are dropped.
     - Each such packet passes, and the good packet after it takes its own
       expected packet. The run prints how many of the 12 columns each port
       dropped.
     - Receive data, Packets
   * - ``sop_layouts``
     - ``SOP0`` 0x33AA55FB with all four bytes compared, and ``SOP1``
       0xC25AD6FD with bit 4 of byte 1 uncompared and sent opposite to the
       value, on every port at -300 ppm with three words of skew. Both
       patterns at all 16 offsets, with no symbol or one skip or alignment
       symbol after pattern byte 0, 1 or 2, inside the word or among the
       first four bytes of the next. Then a skip column after each pattern
       byte at offsets 12 to 15, passed over at -300 ppm, and again with
       ``rx_clk`` 1% fast and a column about every 100 words, so that each
       column is dropped. The in-word and dropped cases are sent again with
       ``SOP1`` byte 3 uncompared. Each case keeps its last compared byte
       within the bound of the interface specification (Packets), the
       fourth byte of the next word, or the third after a dropped column.
     - Every packet passes and takes its own expected packet. No column is
       dropped at -300 ppm, and at 1% fast at least as many columns are
       dropped as were sent inside patterns.
     - Packets
   * - ``start_late``
     - Port 0 at +300 ppm with lanes 0, 1 and 3 six words behind lane 2, a
       skip column about every 2,900 stream words, counted across the
       sweeps and the idle between them, ``SOP0`` the single control
       symbol 0xFB, packets of 1 to 40 bytes at byte 0, 30 words apart. The
       first beat of each packet's expected packet is transferred d cycles
       after the ``rx_clk`` edge at which the packet's first word was at the
       pins, d from -16 to +18, twice in each of three sweeps. In the first,
       each start finds the packet before it queued and carries its bytes.
       In the second it carries its own bytes, so it is compared with the
       packet before it. In the third the queue is empty at each start, and
       each packet with d of -6 or more is sent again 30 words later. Then
       the three sweeps again with port 0 at +100 ppm and no skew.
     - Every result, reason and record, the flag bound of 15 cycles from the
       pins, no overflow and the lock kept. With the probes bound, each start
       takes its packet exactly when the first beat was transferred by the
       edge that begins cycle E-3 of the start's word, and fails as
       unexpected otherwise. Without them, a beat transferred by the edge of
       the pins is in time and one 3 or more cycles after it is not. No start
       that takes its packet fails as late, and an open start may pass only
       if each beat was written by the cycle after the read of the word that
       holds the beat's first byte.
     - Order where requests meet, Result timing
   * - ``axil_reset``
     - A write of 0x55 to ``LOST_RUN`` of port 0 and a read of ``ID``, each
       offered so that the slave raises its readies at ``cfg_clk`` edge E-1,
       with a 10 ns ``core_rst_n`` pulse that falls 200 ps before edge E.
       The master samples the slave at each ``cfg_clk`` edge through 0.4 ns
       of wire. Then the same with the pin falling 100 ps after edge E-1.
     - Every handshake that the master sees is answered once, within 300 ns,
       with OKAY and the ID value for the read, and ``LOST_RUN`` then reads
       0x55. No response comes before the handshake. A write that the
       master did not see taken is held until it is. At the pins the
       response monitor holds each response to its cycle, and the readies
       are low from the third ``cfg_clk`` edge after the fall.
     - AXI4-Lite, Resets
   * - ``lost_holds``
     - ``LOST_RUN`` of 16 and every ``rx_clk`` at +300 ppm. With all expected
       packets queued first, packets of 48, 16 and 16 bytes at byte 0 with
       no fill between, then packets of 17 and 16 bytes each one idle after
       the last. Twelve kept bytes end the last packet's word, and the next
       word of 16 kept bytes makes a lost start of a 200-beat packet, then a
       good packet. Twice on every port, the second time with four more kept
       bytes.
     - Every result and record. The aligner's queue of compare words is full
       when the last packet ends, so A2 holds for a cycle while the lost
       start waits in S2, and the lost start must still take and skip its
       packet. Otherwise the queue locks and the good packet is never
       written.
     - Packets, Comparison and results, Result timing
   * - ``kept_run_holds``
     - ``LOST_RUN`` of 40 and every ``rx_clk`` at +300 ppm. The chain of
       ``lost_holds`` with its expected packets queued first, then a run of
       kept bytes, 16 fill bytes and a good packet, three times on every
       port. The first run is 44 bytes long and begins after the last
       packet's idle, with 12 bytes in that packet's word. The second and
       third are 39 and 40 bytes long and begin 12 idles later, at the next
       word.
     - Every result and record. The aligner's queue of compare words is
       full when the last packet ends, so A2 holds for a cycle while the
       third word after the last packet's word waits in S1. The first run
       makes its lost start in that word, and the lost start must still
       fail its packet. The other runs fill that word with kept bytes, which
       must count once towards ``LOST_RUN``, so they make no lost start and
       each good packet passes.
     - Packets, Comparison and results
   * - ``start_burst``
     - ``SOP0`` the single control symbol 0xFB. Every expected packet is
       queued before the stream, so each start finds its packet about 20
       places ahead. Port 0 alone at the ``core_clk`` rate, 24 times five
       packets of 2, 4, 4, 4 and 1 to 64 bytes that start at bytes 0, 2, 6,
       10 and 14 of five consecutive words, each followed by 16 idles. Then
       the same on every port, with ``rx_clk`` at +300, -300, +150 and -150
       ppm and three words of skew on ports 1 to 3. Last, 1,500 packets of 1 to
       4 bytes on every port at the minimum gap of mixed fill.
     - Every packet takes its own expected packet and passes, with no failure
       as unexpected, within the flag bound. Counters, logs, no overflow and
       the lock kept. The tracker's assertion ``late_start_check`` holds, so
       no start in S2 reads its first beat without an entry of the port's
       start queue found in S1.
     - Packets, Order where requests meet, Result timing
   * - ``idle_skew``
     - Every port locked, then 60,000 words of idle with a skip column after
       every 5 to 16 of them and no alignment word. Port 0 has ``rx_clk``
       300 ppm fast (0.9997 ns) with lanes 1 to 3 six words behind lane 0,
       port 1 the same clock with lane 2 six words ahead of the others, port
       2 150 ppm fast (0.99985 ns) with lane 0 six words behind, and port 3
       the same clock with lanes 0 to 3 five, eight, five and two words late.
       Then every port at -300 ppm with the same skew, 5,000 words to settle
       and 12,000 more. Then one packet on every port.
     - ``STATUS``, read every 500 cycles, shows no overflow and the port
       locked. The packet after the idle stretch passes. An overwrite can
       need one phase of ``rx_clk`` against ``core_clk``, which turns once
       in 3,333 words at 300 ppm and in 6,667 at 150 ppm, so the stretch
       spans several turns. Over the W words of the fast stretch, a clock N
       ppm fast must drop about N x W / 1,000,000 columns, and
       ``SKIP_DROPS`` must lie within 3 below and 2 above that figure, which
       allows for the fill at the lock and the word of drift not yet
       dropped. No column is dropped in the 12,000 slow words, where the
       buffers stay at their steady fill.
     - DR-1, Receive data
   * - ``lost_start_burst``
     - ``LOST_RUN`` of 16 and ``SOP0`` the single control symbol 0xFB, with
       the expected packets queued before the stream. Port 0 at the
       ``core_clk`` rate, one-byte packets at bytes 0, 1 and 2 of three
       consecutive words, 17 data bytes that end at a match at byte 4 of the
       fifth word, and one-byte packets in the next eleven words, each
       packet followed by 16 idles. Then 200 packets of 1 to 4 bytes on every
       port at the minimum gap, one in four after a run of 17 to 36 data
       bytes, with ``rx_clk`` at the ``core_clk`` rate, +300, -300 and +150
       ppm.
     - A lost start and a match in one word. Each lost start fails the
       oldest expected packet, and every packet after it takes its own
       expected packet and passes within the flag bound.
     - Comparison and results, Order where requests meet, Result timing

DR-6, DR-12 and DR-14 concern the floorplan, hold buffers and cell count, and
are covered by flow runs, not by the bench. The RTL's own assertions, which
every run exercises, check each synchronized pointer step (DR-9) and the
queue-read latency of 4 cycles.

Checks seen to fail
-------------------

Each fault below was put into a scratch copy of the RTL, or drawn by the
sign-off mutation check, and the bench was run on it. No fault went
unnoticed. The ``queues`` run was left out of the first six, because it
failed on the RTL of that time.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Fault
     - Runs that failed
   * - Compare ignores the byte mask
     - all nine
   * - Fail record beat field off by one
     - all nine
   * - ``PASS_COUNT`` counts failures
     - all nine
   * - Records dropped at a full log are not counted
     - ``fail_log``
   * - ``axisN_tready`` not gated by the ``core_rst_n`` pin
     - ``registers``, ``reset_core``
   * - ``axil_rvalid`` not gated by the ``cfg_rst_n`` pin
     - ``reset_cfg``
   * - The skip of a lost packet reads its first beat over and over
     - ``packet_ends`` (the 200-beat lost packet locks the queue)
   * - The skip of a lost packet runs on past its last beat
     - ``packet_ends`` (164 beats taken with ``tready`` high)
   * - One stall of S1 and S2 at every start with a read still due
     - ``packet_ends`` (flag latency bound)
   * - A read one to four beats ahead of the write pointer taken as written
     - ``packet_ends`` (no late failure where one was due), ``reset_core``
   * - A lost start's ``s2_lost_ok`` loaded while S2 is frozen
     - ``lost_holds`` (the 200-beat lost packet locks the queue)
   * - ``discard`` of the lost-run count loaded while S1 holds
     - ``kept_run_holds`` (the lost start in the held word is missed)
   * - The ``LOST_RUN`` count of a word in S1 charged again in each cycle
       that S1 holds
     - ``kept_run_holds`` (the good packet after the run of 39 bytes fails
       as a lost start)
   * - The RTL before the fix of the lost start's read stop. After a reset
       the compare tag and the first read's tag were both 0, so a lost start
       ended the next packet's reads.
     - ``packet_ends`` (the packet after the first lost start failed as late)

Mutation check
--------------

The sign-off mutation check (``signoff run signoff/benxi_pcu.toml --only
mutants``) draws 30 mutants over all modules and 20 in control logic. The
results on the bench as described here are given below, for the top and for
the partition (Partition mutants).

.. list-table::
   :header-rows: 1

   * - Level
     - All modules, caught
     - Control logic, caught
     - Required
   * - ``benxi_pcu``
     - 27 of 30
     - 17 of 20
     - 26 and 14
   * - ``pcu_port``
     - 27 of 30
     - 14 of 20
     - 26 and 14

The partition's survivors are under Partition mutants. The six survivors of
the top's check, three in each draw, are below with the reason that no run
catches them.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Mutant
     - Reason
   * - ``pcu_stream_intake.sv:108``, port 2, ``last_count > 5'd16`` compared
       with 18
     - Redundant logic. The tracker again takes a count of 0 or above 16 as
       16 when it reads the beat back, so a count of 17 or 18 stored in the
       queue still counts as 16. The bench sends 0, 17, 18, 19 and 31.
   * - ``pcu_tracker.sv:286``, port 1, ``START_DEPTH`` compared as 5
     - An entry of the partition's start queue past its last valid start
       loads an undefined value. The entry is always written again before it
       becomes valid.
   * - ``pcu_tracker.sv:343``, port 3, sign bit of ``deficit_next`` stuck at
       0 in ``stall_next``
     - S1 and S2 then also stall for a cycle when a first beat is due from S2
       while the packet being read is already ahead of its words. Not
       analysed further. The partition's check catches a constant of the same
       comparison in ``sop_offsets``.
   * - ``pcu_aligner.sv:391``, port 1, ``next_full`` stuck at 1
     - A2 also holds when a compare word waits in the token queue while a
       packet is open. That happens only at a gap shorter than 16 fill bytes,
       where the interface specification allows the port to hold its read for
       a cycle.
   * - ``pcu_aligner.sv:349``, port 0, offset copy 4 kept through a core reset
     - The offset is used only while a packet is open, and every packet start
       loads all five copies first.
   * - ``pcu_tracker.sv:255``, port 0, ``queue_count`` loaded while A2 holds
     - A2 holds only after a gap shorter than 16 fill bytes, as for
       ``next_full`` above.

Partition mutants
~~~~~~~~~~~~~~~~~

The same check on the port partition (``signoff run signoff/pcu_port.toml
--only mutants``) draws its mutants from the ``pcu_port`` modules alone, and
each mutant then acts on all four ports. Three cases of ``packet_ends`` were
added for it, each aimed at a survivor of the first run of that check:

* Runs of exactly 20 and 21 kept bytes after an idle in mid-word and after an
  idle at byte 15, with ``LOST_RUN`` of 20. Only the bytes after the idle may
  count, so the first run passes and the second is a lost start.
* Short packets that end on a beat boundary while the next beat is not yet
  written. The end needs no beat, so the packet fails as short, not late.
* A lost start and a pattern match in one word with exactly one expected
  packet queued. The lost start takes it, and the match fails as unexpected.

The first two catch the run-count mutants in ``pcu_sop_search.sv`` and the
stuck compare-word mask in ``pcu_tracker.sv:570``. The third catches none of
the survivors.

The stuck ``consume`` in the discard logic (``pcu_classify.sv:179``) was
caught for a while by the case of a start pattern among discarded bytes, but
only with some draws of its random packets. The run ``kept_run_holds`` now
catches it. With the change, ``discard`` is loaded in every cycle, also
while S1 and S2 hold. A word that makes a lost start and waits in S1 then
sets ``discard`` before it moves on, and the lost start is lost with it, so
the lost packet's expected packet goes to the good packet after it. The run
makes such a lost start in the word that waits in S1 during an A2 hold. Its
other two cases catch the same change in the ``LOST_RUN`` count, which
would charge a held word again in every cycle and so make a false lost start
from a run of 39 or 40 kept bytes.

The start search that tests patterns with fill removed brought three more
survivors in ``pcu_sop_search.sv``, and ``sop_layouts`` was added for them.
Each shows only for a case that ``sop_fill`` did not send. An inverted skip
mark at the second byte after a dropped column needs ``SOP1`` compared in
full, with its byte 3 there. An inverted ``SOP1`` mask bit after a dropped
column needs a pattern byte there that differs from the value in an
uncompared bit. A lost fit at one offset with a symbol after pattern byte 2
needs that offset.

The run ``lost_holds`` was added for a survivor in ``pcu_classify.sv``,
which loads ``s2_lost_ok`` while S2 is frozen. The lost start then takes the
``lost_ok`` of the word in S1, which is 0, and its packet is neither skipped
nor freed. The change needs a lost start in S2 during an A2 hold, and A2
holds only when the aligner's queue of compare words is full. The run fills
that queue with packets at gaps of no fill or one idle, and makes the lost
packet 200 beats long, so that the queue locks without the skip.

Keep such a case within what the interface specification states for a short
gap, since the port and the model part beyond it. A lost start and a match
in one word followed by starts in consecutive words is sent by
``lost_start_burst``. A last packet whose word made two compare words put
the lost start's flag 11 cycles after its read. A word whose match starts and ends a
packet restarts the port's run count, so kept bytes after that packet's idle
in the same word do not count towards ``LOST_RUN``, while the model counts
them. The run therefore opens the chain with a 48-byte packet, so that its
five starts come in seven words, ends it with a 16-byte packet, and has no
match in the word where the lost run begins. Even so, the 17-byte packet's
flag comes 10 cycles after the read of the word that ends it, with one hold
cycle between. That is one cycle more than Result timing gives for a carry
and a hold, since the word waits behind a full queue, but within the
bench's bound of 10 cycles from the read.

With these cases the partition check reached the counts in the table under
Mutation check. The nine survivors are below, from the sign-off of run
``pcu_port_start_queue``. The first has no effect at the ports. The
others have not been traced to a test. Each row says how far the analysis
went.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Mutant
     - Reason
   * - ``pcu_result.sv:96``, ``number`` kept through a core reset
     - No effect at the top-level ports. The held number reaches a fail
       record only for a word that starts nothing, and such a record needs an
       open packet. The core reset also closes the packet, so the first record
       after it always comes from a start, which takes its number from the
       cleared ``next_number``. Record numbers after each core reset are
       checked in ``reset_core``.
   * - ``pcu_tracker.sv:286``, ``index + queue_pops < START_DEPTH`` inverted
     - The change reaches only entry 3 of the start queue, which then loads
       another entry after a pop. After a pop entry 3 is past the last valid
       start, and it is written again before it becomes valid, so no result
       changes.
   * - ``pcu_eb_read.sv:244``, ``head_avail[2]`` stuck at 1
     - A locked read needs two words on every lane, so a lane is never empty
       while the port is locked and reading. The mutant can act only during
       deskew. Deskews with lane 2 alone the latest lane, by 1 to 6 words,
       and enables with unread alignment words still in the buffers did not
       catch it.
   * - ``pcu_sop_search.sv:142``, ``mask[8*later +: 8] == 8'd0`` stuck at
       0 in ``trailing``
     - ``trailing`` is then never set, so a byte position after the
       pattern's last compared byte must hold a kept byte, where a skip or
       alignment symbol there would otherwise fit. Found in the sign-off of
       run ``pcu_port_route_rebuild``; not analysed further.
   * - ``pcu_result.sv:60``, ``c1_valid && c1_live`` stuck at 1 in ``judged``
     - The change shows only for a compare word that is not valid or not
       live, arrives while the packet is open and has not failed, and still
       carries its last, late, long or compared flag. No sequence from the
       pins that produces such a word was found.
   * - ``pcu_tracker.sv:549``, ``head[3]`` stuck at 1 in ``slot_valid``
     - An empty ring is then taken as holding a beat. That beat is used only
       if a stale entry carries the same tag and queue pointer as the beat
       that the compare waits for. No case for this was found.
   * - ``pcu_tracker.sv:435``, ``s2_read_cancel`` never set
     - A first-beat read that S1 predicted wrongly is not cancelled. In
       every case tried, among them a lost start and a match in one word with
       one packet of up to 45 beats queued, the cancel came in a cycle that
       issued a new read or found the read port idle, so it had nothing to
       stop.
   * - ``pcu_tracker.sv:435``, ``rd_tag == cmp_tag`` stuck at 1
     - A lost start then also ends reads of a packet other than the one that
       the compare holds. Damaged starts each followed at the minimum gap by
       a packet of 200 to 600 bytes reach this, and no result changes. The
       change also needs the compare to hold a live or skipped packet. In 24
       rounds on each port, with the next packet 16 fill bytes or no fill
       after the damaged bytes, every lost start that reached the compare
       while a short packet's remaining beats were still being skipped found
       the reads on that short packet.
   * - ``pcu_eb_write.sv:84``, receive reset handshake not waiting for the
       core side in ``HOLD``
     - Needs a receive reset that is released before the core side has
       answered the handshake. Pulses of 4 to 6 ns, the shortest that the
       interface specification allows, did not catch it. The synchronizer
       adds two or three ``rx_clk`` cycles to the pulse, which then outlasts
       the core side's answer.

Scan shift simulation
---------------------

The sign-off command does not trace scan chains, so the project shifts them
itself, on the netlist that OpenROAD writes from the layout database of each
level. Run it with::

   make scan-shift-pcu_port
   make scan-shift-benxi_pcu

Each target takes ``6_final.odb`` of its level when it exists and
``3_place.odb`` otherwise. To simulate another stage, set the database on
the command line (``make scan-shift-pcu_port
SCAN_DB_pcu_port=build/pcu_port/4_cts.odb``). The top's netlist is simulated
with the partition's netlist in each of its four places, so
``SCAN_DB_pcu_port`` also sets the partition for ``scan-shift-benxi_pcu``.
Everything is written to ``build/sims/scan/LEVEL/``.

``scripts/scan_shift.sh`` writes the netlist without taps and fillers, and
``scripts/scan_trace.py`` follows every ``scan_out`` bit back to its
``scan_in`` through the ``QN`` and ``SI`` pins of the scan flops, lockup
latches, buffers and inverters, and at the top through the partitions' own
chains and through an ``AO22`` scan mux, on the input whose select pin is
``scan_en`` through buffers. The trace gives each chain's length and polarity, and fails on a
chain that stops at an undriven net, a constant or another cell, that starts
at the wrong ``scan_in``, or that loops. It also fails when the chains do not
hold every scan flop of the level.

The testbench ``tb/scan/scan_shift_tb.sv`` holds ``scan_en`` high, runs every
clock pin on one 100 MHz clock as in the shift mode's constraints, and holds
every other input at 0. The design has no test-mode input, because the clock
gates take their test enable from ``scan_en``. The bench shifts a
pseudo-random stream into each chain for the longest chain's length plus 256
cycles, and samples ``scan_out`` before each rising edge. A chain passes when
every bit after its traced length is the bit shifted in that many cycles
before, inverted for an odd number of inversions, and is never unknown. For a failing chain the bench names the
length and polarity that the output does follow, if any.

Verilator runs the netlist from two random starts of every flop. The cells
are built from the kit's Liberty by ``read_liberty`` in Yosys, which leaves
out the clock gate, so ``tb/scan/asap7_clock_gate.v`` models it. The
partition is also run in Icarus, in which every flop starts unknown, so a
broken chain there shows as an unknown ``scan_out``. The top takes about 50
minutes in Icarus, so its target leaves Icarus out unless you add it with
``SCAN_SIMULATORS_benxi_pcu="verilator icarus"``.

.. list-table:: Results on the placed databases (``3_place.odb``)
   :header-rows: 1

   * - Level
     - Chain
     - Clock
     - Flops
     - Inverted
     - Result
   * - ``pcu_port``
     - 0, 1, 2
     - ``core_clk``
     - 1,085 each
     - yes
     - pass
   * - ``pcu_port``
     - 3
     - ``core_clk``
     - 1,084
     - no
     - pass
   * - ``pcu_port``
     - 4
     - ``rx_clk``
     - 1,900
     - no
     - pass
   * - ``benxi_pcu``
     - 0, 1, 2
     - ``core_clk``
     - 5,493 each
     - yes
     - pass
   * - ``benxi_pcu``
     - 3
     - ``core_clk``
     - 5,489
     - yes
     - pass
   * - ``benxi_pcu``
     - 4
     - ``rx_clk0`` to ``rx_clk3``
     - 7,600
     - no
     - pass
   * - ``benxi_pcu``
     - 5
     - ``cfg_clk``
     - 1,242
     - no
     - pass

The partition's 6,239 scan flops and the top's 30,810 (its own 5,854 and
four partitions) are all on chains. The partition target took 4 minutes,
most of it in Icarus, and the top target 4 minutes, most of it in
Verilator's build. Verilator also passed the partition's ``4_cts.odb`` and
``5_1_grt.odb``, with the clock tree and hold buffers, in under a minute
each, and Icarus passed the top in 50 minutes.

On the routed databases of release 1.0 both targets pass in Verilator. The
top's chains there are 5,487 flops (chains 0 to 2), 5,483 (chain 3), 7,602
(chain 4, with the rx head and tail registers) and 1,242 (chain 5), 30,788
scan flops in all. The top's trace first stopped at an ``ICGx2`` clock gate,
which ``tb/scan/asap7_clock_gate.v`` now models too.

``make test-scan-shift`` runs the partition target, then
``tests/cases/scan_shift_bad.sh``, which breaks the middle flop of one
partition chain in a copy of that netlist. Each case must fail with the
finding below. The whole target takes about 6 minutes.

.. list-table::
   :header-rows: 1

   * - Case
     - Change
     - Finding
   * - ``cut``
     - ``SI`` on a net that nothing drives, chain 1
     - the trace stops at the undriven net
   * - ``scan_enable``
     - ``SE`` tied low, chain 2
     - chain 2 follows its input at no length (Verilator)
   * - ``clock``
     - ``CLK`` tied low, chain 3
     - chain 3's ``scan_out`` unknown after the flush (Icarus)

The simulation has no delays, so it shows the order and connection of the
chains, not their hold timing, which the shift mode's timing checks cover.
Capture is not simulated, and a chain that is correct but differently
ordered than the stitching script meant still passes.

Reset simulation
----------------

``make reset-sim`` runs ``scripts/reset_sim.sh``, which simulates the top's
RTL from ``design.json`` in Icarus, with the SRAM models of ``tb/macros`` and
the kit's own model of the clock gate cell. Every variable starts unknown.
The testbench ``tb/reset/reset_sim_tb.sv`` holds every reset low for 48 core
cycles with every clock running, every valid input low, ``axil_bready`` and
``axil_rready`` high, and every data, PHY and scan input at 0. It then
releases ``cfg_rst_n``, ``core_rst_n`` and ``rx_rst_n0`` to ``rx_rst_n3``
in turn, and runs 500 more core cycles.

From 16 cycles into the reset to the end, the outputs below are sampled
every 100 ps.

.. list-table::
   :header-rows: 1

   * - Outputs
     - Rule
   * - ``axis0_tready`` to ``axis3_tready``, ``flag_pass``, ``flag_fail``
     - 0 or 1 at every sample
   * - ``axil_awready``, ``axil_wready``, ``axil_arready``, ``axil_bvalid``,
       ``axil_rvalid``, ``axil_bresp``, ``axil_rresp``
     - 0 or 1 at every sample
   * - ``scan_out``
     - 0 or 1 at every sample
   * - ``axil_rdata``
     - may be unknown only while ``axil_rvalid`` is low

The run takes about 4 s and passes on the current RTL. At 0.9 ns, before any
reset has acted, ``axil_rresp`` is still unknown, which shows that the run
starts from unknown state.

``make test-reset-sim`` runs ``tests/cases/reset_sim_bad.sh``. It copies the
RTL to ``build/sims/reset_bad/``, applies ``tests/cases/reset_sim_bad.patch``,
which takes ``start_total`` of ``pcu_stream_intake`` out of reset, and
requires the run to fail. All four ``axisN_tready`` are then unknown from
the release on.

Icarus supports only immediate assertions, so the RTL's concurrent
assertions are left out of this run. The run drives no traffic, so an
output that becomes unknown only after a transfer is not covered here. The
apt package for CI is ``iverilog``.

Known misses and limits
-----------------------

Misses of the bench on the current RTL are listed in the open items of the
sign-off configuration (``signoff/pending``), under the check ``bench``.

The following is not checked:

* The flag latency from the elastic-buffer read in the sign-off command's
  bench runs, on RTL and on netlists, which have no probes. It is checked
  only in ``tb/run_bench.sh``.
* Results while the port is unlocked after an overflow. The overflow runs
  send no packets then.
* The exact ``SKIP_DROPS`` count, which depends on the buffer fill. The
  ``idle_skew`` run holds it to a window around the drift, and every other
  run checks only its upper bound.
* Which records a log read makes a port drop. Only their number is checked.
* Which way an open start of ``start_late`` goes in a build without the
  probes, such as the sign-off command's runs. With its first beat
  transferred 0 to 2 cycles after the edge of its word at the pins, a pass
  and an unexpected start are both accepted there, as long as the repeat of
  its bytes, the counts and the records agree with it. The window is three
  cycles wide because Result timing places the read only 3 to 5 cycles
  after that edge, or 6 with a dropped skip column. In the run with the
  default seed the start words were read 3.2 to 5.4 cycles after it, and
  with ``+verilator+seed+1`` to ``+verilator+seed+8`` at most 5.7, the
  latest at +300 ppm with 6 words of skew as the buffers fill before a skip
  column is dropped.
* How many aligner holds the buffers absorb between skip columns. The
  interface specification does not say, and six holds without a column
  overflow a port at +300 ppm with 3 words of skew, so the bench sends a
  skip column after every case with a short gap.
