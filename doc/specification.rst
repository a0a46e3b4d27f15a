Benxi-PCU design specification
==============================

Benxi-PCU is the per-packet protocol compare unit of a serial-port tester. It
serves 16 lanes at 32 Gb/s as four ports of four lanes. Each port is a
hardened partition, ``pcu_port``, placed four times as ``u_port0`` to
``u_port3`` in a row along the south edge of a 5:1 strip. The top level,
``benxi_pcu``, holds the expected-packet queues, two fail logs, the AXI4-Lite
registers and the pass and fail flags. The block is built in ASAP7 for
1.0 GHz at the slow corner (SS, 0.63 V, 100 C).

What is seen at the ports and registers is specified in the interface
specification. This document describes how the block is built, and the
rules that hold between its levels.


Sizes
-----

.. list-table::
   :header-rows: 1

   * - Item
     - Value
     - Source
   * - Ports, lanes per port
     - 4, 4
     - requirements, Function
   * - Word per port and ``rx_clk`` cycle
     - 128 data bits and 16 control flags
     - requirements, Function
   * - Elastic buffer depth ``EB_DEPTH``
     - 12 words per lane
     - derived below
   * - Tolerated lane skew
     - 6 words (``EB_DEPTH``/2)
     - requirements, Function
   * - Expected queue per port
     - 128 beats in three ``fakeregfile_128x64`` macros
     - plan
   * - Start FIFO per port
     - 16 packets at the top, 4 in the partition
     - derived below
   * - Prefetch FIFO, landing buffer
     - 6 beats, 2 beats
     - plan
   * - Fail logs
     - 2 x 256 records of 64 bits in ``fakeram_256x64``
     - plan
   * - Cell estimate
     - 22,000 per partition, 15,000 at the top
     - requirements, Function

``EB_DEPTH`` is the design's sizing parameter. The depth is set by the latest
lane's word: it is read at most three cycles after it is written (two
synchronizer stages and the sampling phase), one more for the lookahead entry,
one for an aligner hold and one for drift before a skip column is dropped.
With six words of skew that needs all 12 entries, so a depth of 8 or 10 lets
the leading lane overwrite a word that was not yet read.


Port partition
--------------

The partition is one pipeline. The receive side captures the PHY word on
``rx_clk`` and writes four per-lane elastic buffers. Everything after the
elastic buffer read runs on ``core_clk`` and moves at most one word per cycle.

.. list-table::
   :header-rows: 1
   :widths: 8 20 72

   * - Stage
     - Unit
     - Work in that cycle
   * - W
     - Capture
     - Register the PHY word at the partition edge (``rx_clk``), then write it
       into the four lane buffers at the shared write pointer.
   * - E1
     - EB read
     - Read every lane at its read pointer, with the next entry as lookahead,
       and transpose to stream order. Deskew, rate compensation, overflow and
       bubbles are decided here.
   * - S1
     - SOP search
     - Test 16 offsets against both patterns over the word and three
       lookahead bytes. A hit loads the queue request register.
   * - S2
     - Classify
     - Encode the first hit, mark fill bytes, count the kept bytes before and
       after the hit, and mark the packet's end.
   * - A1
     - Compact
     - Pack the kept bytes of the old and the new packet to the low end.
   * - A2
     - Append
     - Append at the current offset into a 32-byte accumulator, and emit one
       compare word: a complete word, or the bytes not yet compared.
   * - C1
     - Compare
     - Compare with the expected beat under its mask and the emitted byte
       mask. Detect short, long, late and unexpected packets.
   * - C2
     - Result
     - Update the tracker, counters and fail record. The C2 registers drive
       ``flag_`` and ``fail_``.

Elastic buffers
~~~~~~~~~~~~~~~

The receive side has one write pointer for its four lanes, since they are
written together. The core side has one read pointer per lane, since deskew
moves them apart.

``EB_DEPTH`` of 12 is not a power of two, so the pointers count modulo 24 over
the symmetric window of the 5-bit reflected Gray code, indices 4 to 27. Every
step, the wrap included, changes one bit, and the core side converts the
synchronized code back to a count. The write pointer crosses to ``core_clk`` in
a two-flop synchronizer. Since ``rx_clk`` can be 300 ppm faster than
``core_clk``, the synchronized pointer can move two steps in one core cycle,
once in about 3,300 cycles, and never more. The entries themselves are read only once the
synchronized write pointer shows them written, so they need no synchronizer.
The read pointers do not cross: overflow is judged on the core side.

* Deskew: while unlocked, each lane whose head is not an alignment word drops
  its head, one entry per cycle. When every lane shows an alignment word at
  its head, the port locks and passes the alignment column in the same
  cycle, so the latest lane starts with the fill that the depth budget
  assumes. If any lane's read pointer is then more than
  ``EB_DEPTH``/2 entries behind the latest lane's, that lane's overflow bit is
  set and the deskew starts again.
* Overflow while locked: the synchronized write pointer is compared with each
  read pointer as it was one cycle earlier. The synchronized value is at least
  one cycle old, so the difference never exceeds the true fill. A difference
  above ``EB_DEPTH`` means that an unread entry was overwritten. It sets the
  lane's sticky overflow bit and starts a new deskew.
* Bubble: when any lane lacks its head or lookahead entry, E1 passes no word.
* Rate compensation: when every lane shows three written entries (head,
  lookahead and one more, one above the steady state) and the head of every
  lane is four skip symbols, the column is dropped and the word behind it is
  passed in the same cycle, so the fill falls by one. ``status_skip_drops``
  counts it. A threshold of half the depth would let the leading lane overflow
  at six words of skew with the one word of drift that the depth allows.

A word that E1 passes downstream counts in the throughput figure
``words_per_cycle``.

Reset handshake
~~~~~~~~~~~~~~~

A reset of one side must never reach the other side as a pointer jump. The
side that enters reset raises its reset-status bit at once and holds its
pointer. It clears the pointer only when the peer's status comes back through
the peer's synchronizer. The reader treats the buffers as empty from the
moment it sees the receive side's status, and ends any packet in progress.
Both sides then restart from zero, and deskew runs again. ``status_rx_reset``
is the receive side's synchronized status.

SOP search and aligner
~~~~~~~~~~~~~~~~~~~~~~

The aligner's loop is ``offset <= offset + kept_count`` modulo 16. The kept
count is computed in S2, so only a 5-bit add and the offset's fan-out to the
byte shifter remain in A2. The shifter's select fans out from a replicated
offset register, one copy per group of byte lanes.

At a packet boundary the old packet's last bytes and the new packet's first
bytes can share an input word. The old packet's last compare word is emitted
in the cycle of its end, and the new packet starts at byte 0 of the next
accumulator word. If the old packet then needs one more word than the cycle
can emit, A2 holds the E1 read for one cycle, which the buffers' hold entry
absorbs. With the minimum gap of 16 fill bytes this never happens.

In a cycle that completes no word, A2 emits the bytes that it holds and has
not yet compared, with a byte mask, and keeps them at their offset. A byte
therefore waits at most one cycle in A2, and skip or alignment words inside a
packet never delay a result.

Queue read and tracker
~~~~~~~~~~~~~~~~~~~~~~

The tracker keeps the expected beats of the packet being compared in a
six-entry prefetch FIFO, and reads ahead while the FIFO has room. Every S1 hit
reads the new packet's first two beats into a separate landing buffer. When
the new packet's first word reaches C1, the tracker drops what is left of the
old packet and switches to the landing buffer. The path from S1 to C1 is four
cycles, equal to the queue read, so a re-lock never stalls.

The read port serves requests in packet order: the old packet's beats first,
then the new packet's. When the hit's word still carries bytes of the old
packet, the old packet's next beat is read first and the new packet's first
beat one cycle later. The new packet's first word then reaches C1 at least
one cycle later too, so it is still on time.

A packet taken by a lost start is drained without a compare. Its beats are
read on cycles that no other read wants, and each is released as it returns.
A beat not yet written is read again. The drain ends at the packet's last
beat or at the next packet's first word, so a lost packet longer than the
queue cannot hold it full.

The queue read takes exactly four cycles:

.. list-table::
   :header-rows: 1

   * - Cycle
     - Register
   * - s
     - S1, hit or read-ahead decision, loads the partition's request register
   * - s+1
     - ``xq_rd_en`` and ``xq_rd_ptr`` at the boundary; the top's address
       register beside the SRAMs loads
   * - s+2
     - SRAM address stable; the SRAM clock edge at the end of the cycle reads
   * - s+3
     - ``xq_rd_*`` at the boundary; the partition's input register loads
   * - s+4
     - C1 uses the beat

Partition boundary
~~~~~~~~~~~~~~~~~~

Every output of the partition is driven by a register, and every input is
registered at the partition's edge before it is used, except ``xq_rd_*``,
which the input register takes straight from the SRAMs.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Signals
     - Protocol
   * - ``xq_start_valid``, ``xq_start_ptr[7:0]``, ``xq_start_ready``
     - The top's start FIFO sends the queue pointer of each queued packet's
       first beat. A transfer takes place in each cycle in which valid and
       ready are both 1. Both sides drive from registers. The partition holds
       up to four starts, and its ready register already counts a transfer
       in the cycle it is computed.
   * - ``xq_rd_en``, ``xq_rd_ptr[7:0]``
     - Read request, one per cycle at most. Bits 6:0 address the queue and
       bit 7 is the wrap bit.
   * - ``xq_rd_ok``, ``xq_rd_data``, ``xq_rd_mask``, ``xq_rd_count``,
       ``xq_rd_last``
     - The beat, two cycles after the request is at the boundary. ``ok`` is 0
       when the pointer was not yet written when the top's address register
       took it.
   * - ``xq_release_ptr[7:0]``
     - Every beat before this pointer may be overwritten. It moves forward
       only, never past a beat that is still to be read, and jumps to a
       packet's start when the tracker switches to that packet.
   * - ``config_*``
     - Register copies on ``core_clk``. ``config_clear`` is a one-cycle pulse.
   * - ``status_*``
     - Counters and status bits, from registers.
   * - ``fail_valid``, ``fail_record[62:0]``
     - One record for each failed packet, in the cycle of ``flag_fail``.
   * - ``flag_pass``, ``flag_fail``
     - C2 registers.

Queue storage
~~~~~~~~~~~~~

Each port's queue is three ``fakeregfile_128x64`` macros sharing one address.
Macro 0 holds ``tdata[63:0]``, macro 1 ``tdata[127:64]``, and macro 2 holds
the beat's byte mask in bits 15:0, its count in bits 20:16 and ``tlast`` in
bit 21. The upper bits of macro 2 are written as 0.

Queue pointers are eight bits, seven of address and a wrap bit. The queue is
full when the write pointer is 128 ahead of ``xq_release_ptr``. A beat written
in cycle t can be read by an address register that loads in cycle t+1.


Top level
---------

* Expected queues: three macros and a 16-entry start FIFO per port. The start
  of a packet is pushed at its first beat, so a packet longer than the queue
  can be compared while it is written.
* Fail logs: log 0 serves ports 0 and 1 and log 1 ports 2 and 3. Each port has
  a four-entry record FIFO and a drop counter. A round-robin writer fills the
  log at one record per cycle, and an AXI4-Lite read takes the RAM first.
* Registers: the AXI4-Lite slave, the registers and the read-back multiplexer
  run on ``cfg_clk`` at the west end. Per-port configuration is copied into
  ``core_clk`` registers near each partition, so no partition port is on
  ``cfg_clk``. Status and counters come back through ``core_clk`` pipeline
  registers. A top-level wire longer than about 200 um gets a pipeline
  register.
* Flags: the partitions' C2 registers drive ``flag_pass`` and ``flag_fail``
  through wire and buffers only.
* Stream intake: every AXI4-Stream input lands in a port register before it
  is used, and every clock-gate enable of the intake comes from a register.
  An input that drove a gate's enable directly met the gate's early clock and
  the hold buffers of its shared input stem (setup -141.0 ps at SS from
  ``axis3_tvalid``, run ``benxi_pcu_route_second``).
* Port rows: the partitions stand 2.16 um above the core's south edge, and
  the rows below them hold the port buffers of the PHY and receive pins.

Wrappers
~~~~~~~~

SRAMs, clock gates and synchronizers are used only through wrappers in
``rtl/lib``:

.. list-table::
   :header-rows: 1

   * - Wrapper
     - Contents
   * - ``pcu_queue_ram``
     - One ``fakeregfile_128x64``, write on ``wclk``, read on ``rclk``
   * - ``pcu_log_ram``
     - One ``fakeram_256x64``
   * - ``pcu_clock_gate``
     - One ``ICGx1_ASAP7_75t_R``, test enable on ``scan_en``
   * - ``pcu_sync``
     - Two-flop synchronizer
   * - ``pcu_reset_sync``
     - Two-flop reset synchronizer with a synchronous output


Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Used in
   * - ``core_clk``
     - 1,000 ps
     - Both levels
   * - ``cfg_clk``
     - 2,000 ps, synchronous 2:1 with ``core_clk``, rising edges aligned
     - Top level, west end
   * - ``rx_clk0`` to ``rx_clk3``
     - 999.7 ps (1.0 GHz + 300 ppm)
     - One partition each, as ``rx_clk``

Each clock has one tree at its level. The partition's ``core_clk`` pin is at
the middle of its north edge and its ``rx_clk`` pin at the middle of its south
edge. Paths between ``cfg_clk`` and ``core_clk`` are timed in full. There are
no clock groups.

At the top, ``core_clk`` is built in three parts. A buffer chain of its own
runs from the port to each partition's ``core_clk`` pin, matched at its head
so that every pin leads the top's flops by the partition's insertion. The
top's own flops hang on a tree that the tree builder balances, after which
each leaf whose flops arrive more than 12 ps before the clock's 95th
percentile gets delay stages at its driver, so that the top's flops, the port
registers among them, arrive as one group. Each SRAM hangs on a buffer of its
own, fed from a node of that tree at its planned offset. ``cfg_clk`` is
balanced the same way, and its mean is held within 12 ps of ``core_clk``'s.
``rx_clk0`` and ``rx_clk3`` clock one top register each, the ends of scan
chain 4.

Every reset input goes through a two-flop synchronizer in its own domain, and
every flop has a synchronous reset, because no ASAP7 scan flop has an
asynchronous one. The ``core_clk`` reset is synchronized once at the top and
distributed through equal pipeline depth, so every ``core_clk`` flop at both
levels leaves reset in the same cycle. Each partition synchronizes its own
``rx_rst_n``. The ready and valid outputs of the AXI4-Stream and AXI4-Lite
ports are also gated by the raw reset input of their domain, so they fall with
the pin and rise only after the synchronized release.

Crossings are the Gray write pointer, the elastic buffer words qualified by
it, the reset-status bits, and the asynchronous reset inputs. Each is bounded
by ``set_max_delay -ignore_clock_latency`` of at most 0.8 ns with
``set_false_path -hold``, which keeps the skew between pointer bits under one
``rx_clk`` period.


Scan and clock gating
---------------------

Every flop is a scan flop. A partition has one ``rx_clk`` chain and four
``core_clk`` chains, each ending in a lockup latch. Each top-level chain runs
through the same segment of the four partitions in row order, then through a
top segment. The ``cfg_clk`` flops form a chain of their own. Scan ports are
declared in the RTL, with outputs tied low until stitching. Clock gates are
ICG cells behind ``pcu_clock_gate``, with the test enable on ``scan_en``. No
chain ends on a synchronizer's first stage.


RTL freeze
----------

The RTL of both levels was frozen at commit 125a74b. The partition was then
routed with setup and hold met in the flow's own extraction (run record
``pcu_port_route_second``). A later change under ``rtl/`` needs a reason from
a report, a review finding or a failing test, given in its commit message and
in a run record.

Changes after the freeze:

.. list-table::
   :header-rows: 1

   * - Commit
     - Change
     - Reason
   * - 6b41b6a
     - Each module's assertions are armed once the module has been held in
       reset for four cycles (``checks_on``); only the assertions read it, so
       the netlists do not change.
     - A failing test: the sign-off gate-level simulation from random and
       all-ones starts stopped at 0 ns in ``pcu_record_fifo`` and
       ``pcu_tracker``, before the reset had acted (run record
       ``rtl_assertion_arming``).
