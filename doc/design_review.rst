Design review
=============

Before any design work, the plan was reviewed against the requirements
independently of its writing. It was reviewed again later from the plan and
the requirements alone. Each finding below is a case that failed on the plan as
it then stood. The fix is in the design specification or the interface
specification, and the last column names the bench run or flow run that covers
it. Bench runs are described in the verification guide (Test plan).

Findings of the first review
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - With 8 entries and 4 words of skew, the leading lane overwrites the
       latest lane's unread word after one sampling phase, hold or drift
       cycle. At a skew of half the depth plus one, the alignment word is lost
       silently.
     - high
     - ``EB_DEPTH`` is 12 (6 skew, 3 crossing, 1 lookahead, 1 hold, 1 drift).
       An overwrite or a skew above 6 at lock sets the sticky overflow bit and
       forces a new deskew.
     - Bench run ``skew_ppm``: 6 words at +300 and -300 ppm with no overflow,
       and 7 words, which must report it.
   * - DR-2
     - A 100-byte packet leaves 4 bytes in the accumulator, which were flushed
       only at the next start, so a mismatch there was reported late or never.
     - high
     - A packet ends at the first idle byte and is judged there. A2 emits
       bytes not yet compared in every cycle that completes no word.
     - Bench run ``packet_ends``: a final 17-byte packet with a mismatch in
       its last byte, then a long idle.
   * - DR-3
     - With the start at byte 5 and a top flag register, the flag took 10
       cycles, and 11 with one bubble.
     - high
     - Two aligner stages, the queue request from S1, and the C2 register
       driving ``flag_`` through wire only. Nominal 7 cycles, worst 9.
     - Bench check of every flag in every run against 10 cycles from the
       elastic-buffer read that decides it (run record
       ``fail_flag_latency``), worst 9 in ``sop_offsets`` and 8 at the
       minimum packet gap.
   * - DR-4
     - ``rx_rst_n0`` alone clears the write pointer while the status crosses
       separately, so the core side reads stale words and a stale start.
     - high
     - A reset handshake. The side in reset raises its status, holds its
       pointer, and clears it only when the peer answers. The reader treats
       the buffers as empty from the peer's status.
     - Bench runs ``reset_core`` and ``reset_rx``: each reset alone in
       mid-traffic at several pointer values, and the first packet after
       release.
   * - DR-5
     - After ``core_rst_n`` falls, TREADY stays high for 4 cycles and the
       beats taken are erased. RVALID and BVALID stay high into
       ``cfg_rst_n``.
     - high
     - The ready and valid outputs are also gated by the raw reset pin of
       their domain, with the asynchronous path bounded in the SDC.
     - Bench runs ``reset_core``, ``reset_cfg`` and ``reset_rx``: a handshake
       in the cycle the pin falls, during reset and in the first cycle after
       release.
   * - DR-6
     - Both fail logs at a 36 um west end left 2.6 um for 278 pins, and the
       partition row overflowed a 520 um die.
     - high
     - Log 0 above the channel between ports 0 and 1, log 1 between ports 2
       and 3. A west end of about 20 um. Partitions of about 116 by 45 um.
     - Floorplan check in CI: macro places, orientations, pin sides and
       channel widths.
   * - DR-7
     - A 32-byte packet expected as 20 beats, then B: B's first expected
       beat arrived a cycle late and B was compared with A's third beat.
     - medium
     - Every S1 hit reads the new packet's first beats into a landing buffer,
       and C1 switches to it on the new packet's first word.
     - Bench run ``packet_ends``: short, long and failed packets followed at
       the minimum gap by a good packet.
   * - DR-8
     - Byte striping was defined two ways, so a pattern sent as bytes 0 to 3
       never matched and mask bits fell on the wrong bytes.
     - medium
     - Stream byte k is at ``phy_data[32(k mod 4)+8(k div 4)+:8]``, and E1
       transposes once.
     - Bench run ``sop_offsets``: a start at every offset for both patterns
       and a masked byte at every position.
   * - DR-9
     - A modulo-12 counter in plain Gray code changes several bits at the
       wrap, and a 1.0 ns bound exceeds the 0.9997 ns receive period.
     - medium
     - Pointers over the symmetric window of the 5-bit reflected Gray code,
       and every crossing bounded at 0.8 ns.
     - RTL assertion that each synchronized pointer moves by 0, 1 or 2 steps
       in a core cycle (two only when ``rx_clk`` is the faster clock), in
       every bench run, both ppm extremes among them.
   * - DR-10
     - With only a full queue lowering TREADY, the ninth start of 1-beat
       packets was lost with 119 entries free.
     - medium
     - A 16-entry start FIFO, and TREADY also falls while it is full.
     - Bench run ``queues``: 1-beat packets until TREADY falls, then drained
       and compared.
   * - DR-11
     - Two ports failing back-to-back 16-byte packets fill the four-entry
       FIFOs, and records are lost uncounted.
     - medium
     - Each dropped record counts in its port's ``LOG_DROPS``. The interface
       specification states the sustained rate and which records are kept.
     - Bench run ``fail_log``: both ports failing every packet with log reads
       in between, checking contents and drop counts.
   * - DR-12
     - At FF, the SRAM inputs need about two hold buffers each, and with scan
       and configuration paths the hold buffers pass 10% of the top's cell
       area.
     - medium
     - Early SRAM clocks, and registers on either side of the partition
       boundary balanced within 30 ps.
     - Hold-buffer area per level, reported at every routed run.
   * - DR-13
     - A goal of 0.99 words per cycle passes a design that holds once per 100
       words.
     - medium
     - Goal of 0.999 for the slowest port over at least 10,000 cycles.
     - Bench run ``workload``: ``FIGURE words_per_cycle`` in every sign-off
       run.
   * - DR-14
     - The locked cell ceilings are twice the estimates.
     - high
     - No change, since the ceiling only stops a runaway netlist. The count is
       measured at every synthesis against 22,000 and 15,000.
     - Cell count per level in every run record.

Cases of the second review
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R2-1
     - Packet A of 17 bytes ends at byte 0 of word 1, and B's start at byte 4
       of that word requests B's first beat in the cycle that A's second beat
       also needs. One read port serves both.
     - high
     - The read port serves the old packet's beats first and the new packet's
       one cycle later. The new packet's first word reaches C1 at least one
       cycle later, so it is still on time.
     - Bench run ``sop_offsets``, close-start case.
   * - R2-2
     - A write-side overflow test sees a read pointer two or three cycles old
       and reports overflow on a healthy link at 6 words of skew.
     - high
     - Overflow is judged on the core side, against the read pointer of one
       cycle earlier, so the test never exceeds the true fill. The read
       pointer no longer crosses.
     - Bench runs ``skew_ppm`` and ``workload``, 6 words at both ppm
       extremes.
   * - R2-3
     - With only ``core_rst_n`` low, AXI4-Lite accepts a log read whose
       arbiter is in reset, and the bus hangs.
     - high
     - The AXI4-Lite readies are also held low while the ``core_clk`` logic
       is in reset. A log read interrupted by the core reset ends with
       SLVERR.
     - Bench run ``reset_core``, log read during and across a core reset.
   * - R2-4
     - A damaged start of packet leaves its expected packet at the head, and
       every later packet is compared with the wrong one.
     - high
     - More than ``LOST_RUN`` kept bytes outside a packet make a lost start,
       which takes and fails the oldest expected packet.
     - Bench run ``packet_ends``, damaged start then good packets.
   * - R2-5
     - Skip words after a partial word hold its bytes in the aligner, and the
       flag comes 12 cycles after the read.
     - medium
     - A2 emits the bytes not yet compared in every cycle that completes no
       word, so a byte waits at most one cycle.
     - Bench run ``packet_ends``, skips after a partial word and inside a
       packet.
   * - R2-6
     - An expected packet longer than 128 beats fills the queue before its
       TLAST, has no start entry, and the port deadlocks.
     - medium
     - The start is queued at the first beat and beats are freed as they are
       read. A beat read before it is written fails the packet as late.
     - Bench run ``queues``, a 200-beat packet written while it is received.

Findings of the floorplan and clock review
------------------------------------------

The pin plan, the port rows, the top's power grid, the ends of scan chain 4,
the stream-input port registers and the top's clock construction were
written into the plan first and then read against the requirements alone.

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R3-1
     - The plan aligns the partitions to the strap pitch but not to the top's
       M5 track grid. With the origin at 22.16 um every partition pin would
       lie 32 nm off a top track, and the M7 grid falls half a track apart
       between ports 0 and 2 and ports 1 and 3.
     - high
     - The first partition is placed at 22.176 um (462 tracks), the step is a
       whole number of tracks, and the macro stage stops if a partition is off
       the grid. At a pitch of at least three M7 tracks each pin keeps an M7
       track within half a track whatever the offset.
     - Macro stage of the top (error FLW 65), and the top's detailed route.
   * - R3-2
     - The plan gives no share of the 3% static-drop limit to either level and
       no figure for the new grid.
     - high
     - 2% at the top and 1% in the partition, each measured by its own
       sign-off run. Each SRAM has a grid of its own up to M8; after
       routing, M8 straps cover the whole core and the channels between the
       SRAMs get M5 straps of their own (run ``benxi_pcu_route_grid``).
     - Sign-off ir of both levels, and the IR sum of ``make targets``.
   * - R3-3
     - The changed plan does not say what each reset alone does, so a port
       could take a transfer while the logic behind it is in reset.
     - medium
     - No change. The interface specification (Resets) gives what each reset
       does alone and that no port takes a transfer while its logic is in
       reset. ``axisN_tready`` is a register of the intake, which leaves reset
       with the rest of the ``core_clk`` logic.
     - Bench runs ``reset_core``, ``reset_cfg`` and ``reset_rx``.
   * - R3-4
     - The partitions' chains and the top's tree share only the clock port, so
       the 5% derate applies to their whole latency, and delays matched at SS
       need not hold at FF. The clock port stands inside port 1's SRAM and pin
       area.
     - medium
     - The chains are matched at the tree stage, and the skew schedule now
       holds every offset, the partitions' pins included, to its plan at SS
       and at FF, with the plan of each corner taken from the tree stage.
       Flat timing covers the derate on the paths across the boundary. The
       clock pins stay at the middle of the north edge, as the plan sets them,
       and no common trunk is built.
     - ``make targets`` (skew schedule at SS and FF) and ``make flat-timing``.
       The common trunk is not tried.
   * - R3-5
     - The flag outputs' 500 ps budget is not shown against the clock
       latency of the partitions' C2 registers.
     - medium
     - No change. The flags are timed by sign-off from the mean clock arrival
       at the top, and the partition's flag budget is derived from it
       (constraints guide, Port budgets of the partition).
     - Sign-off slack of the top, func mode at SS.
   * - R3-6
     - A stream port register can break the handshake: a beat in the register
       may not be counted against the free entries, or a registered TVALID
       may be combined with the current TREADY.
     - medium
     - The register holds TVALID and the TREADY that the source saw, and a
       beat is written only when both were high. TREADY counts the beat in
       the port register and one more while it is high, and two RTL
       assertions check both counts.
     - Bench runs ``queues`` and ``packet_ends``, in which each assertion was
       seen to fail with its term removed.
   * - R3-7
     - 58% and 52% leave no room for the cells that the tree, repair and hold
       buffers add.
     - medium
     - The targets are met at the floorplan, from the synthesized and
       scan-swapped cells, which is where the floorplan check measures them.
       The growth after it is reported in each run record.
     - ``scripts/check_floorplan.tcl`` in CI.
   * - R3-8
     - The strip is sized from area, not from the PHY lane pitch.
     - medium
     - No change. The requirements give no lane pitch in figures, so the top's
       PHY pins stand under the partition pins that they feed, and the
       integration notes give their positions.
     - Open: a lane pitch from the chip would set the partition step.
   * - R3-9
     - Input hold is not budgeted against the port registers' clock latency.
     - low
     - No change. Every input has a minimum delay of 0 ps from the mean clock
       arrival in the SDC, and hold repair meets it. The hold-buffer area is
       reported for each level.
     - Sign-off slack (hold at FF) and the hold-buffer targets.
   * - R3-10
     - The synthesized cells exceed the estimated size.
     - low
     - The specification gives the planned size with its derivation by unit.
     - Design specification, Planned size (``scripts/unit_size.sh``).
   * - R3-11
     - The pin pitch table did not follow from its own spans.
     - low
     - The table gives the least and the mean pitch, and says that the strap
       tracks are left out.
     - Pin pitch table of the constraints guide (Floorplan), measured from
       the partition's LEF.
