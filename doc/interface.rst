Benxi-PCU interface specification
=================================

Benxi-PCU compares the packets that the tester receives on 16 lanes, grouped as
four ports of four lanes, with the packets that the pattern memory controller
expects. Everything that is seen at the ports and in the registers is given
here, fully enough to verify the block from, and the design specification
gives the internal structure.

Every time in this document is counted in ``core_clk`` cycles unless it says
otherwise. A cycle number such as "cycle t+2" counts rising edges of
``core_clk``.


Ports of the top level
----------------------

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 60

   * - Port
     - Dir
     - Clock
     - Use
   * - ``core_clk``
     - in
     -
     - Core clock, 1.0 GHz
   * - ``cfg_clk``
     - in
     -
     - Register clock, 500 MHz, rising edges aligned with ``core_clk``
   * - ``rx_clk0`` to ``rx_clk3``
     - in
     -
     - Receive clock of each PHY port, 1.0 GHz within 300 ppm
   * - ``core_rst_n``
     - in
     - async
     - Reset of the ``core_clk`` logic, active low
   * - ``cfg_rst_n``
     - in
     - async
     - Reset of the ``cfg_clk`` logic, active low
   * - ``rx_rst_n0`` to ``rx_rst_n3``
     - in
     - async
     - Reset of the receive side of one port, active low
   * - ``phy_dataN[127:0]``
     - in
     - ``rx_clkN``
     - Receive data of port N, 32 bits per lane
   * - ``phy_ctrlN[15:0]``
     - in
     - ``rx_clkN``
     - Control flag of each received byte of port N
   * - ``axisN_tvalid``, ``axisN_tready``
     - in, out
     - ``core_clk``
     - AXI4-Stream handshake of the expected packets of port N
   * - ``axisN_tdata[127:0]``
     - in
     - ``core_clk``
     - Sixteen expected bytes, byte 0 in bits 7:0
   * - ``axisN_tuser[20:0]``
     - in
     - ``core_clk``
     - Bits 15:0 byte compare mask, bits 20:16 byte count of the last beat
   * - ``axisN_tlast``
     - in
     - ``core_clk``
     - Last beat of an expected packet
   * - ``flag_pass[3:0]``
     - out
     - ``core_clk``
     - One-cycle pulse for each packet of port N that passes
   * - ``flag_fail[3:0]``
     - out
     - ``core_clk``
     - One-cycle pulse at the first failure of each packet of port N
   * - ``axil_*``
     - in, out
     - ``cfg_clk``
     - AXI4-Lite slave, 13-bit byte address, 32-bit data, no protection signals
   * - ``scan_en``, ``scan_in[5:0]``, ``scan_out[5:0]``
     - in, in, out
     - all
     - Scan shift enable and chains. Chains 0 to 3 are on ``core_clk``, chain 4
       on the receive clocks, chain 5 on ``cfg_clk``.

The scan ports have no function in mode ``func``, where ``scan_en`` must be
held low.


Receive data
------------

Port N receives one 128-bit word and 16 control flags on every rising edge of
``rx_clkN``. Lane l carries ``phy_dataN[32l+31:32l]``. Bytes are striped
across the lanes, so stream byte k (0 to 15) of a word is at
``phy_dataN[32(k mod 4)+8(k div 4)+:8]``, and its control flag is
``phy_ctrlN[4(k mod 4)+(k div 4)]``. Byte 0 is first in time. A byte whose flag
is 1 is a control symbol.

Three control symbols are fill, and their codes are registers:

.. list-table::
   :header-rows: 1

   * - Symbol
     - Register field
     - Meaning
   * - Idle
     - ``CODES.idle``
     - Between packets. The first idle byte after a packet's data ends the packet.
   * - Skip
     - ``CODES.skip``
     - Rate compensation. Removed anywhere, also inside a packet.
   * - Alignment
     - ``CODES.align``
     - Lane deskew. Removed anywhere, also inside a packet.

Every other byte, data or control symbol, is a kept byte.

A lane word whose four bytes are all alignment symbols is an alignment word.
After the port is enabled, after a reset of either clock domain of the port,
and after an overflow, the port discards received words until every lane has
received an alignment word, and then reads the four lanes in step from their
alignment words on (``STATUS.locked`` is 1). The alignment words of all lanes
must arrive within 6 words of each other. A lane that leads by more than that
overwrites a word that was not yet read, which sets that lane's bit of
``STATUS.overflow`` and restarts the deskew.

For rate compensation, a column of 16 skip symbols (one word on every lane)
may be dropped when the elastic buffers are more than half full. Each dropped column
counts in ``SKIP_DROPS``. The link must send such a column at least once every
3,000 words, so that a ``rx_clkN`` 300 ppm faster than ``core_clk`` cannot
overflow the buffers.

The port finds an overflow, which sets ``STATUS.overflow`` and ends the lock,
up to 5 cycles after the ``rx_clkN`` edge that overwrites the word. The words
that it reads in that time, the result of the packet in progress and a start
among those words are not defined.

The port compares one word per ``core_clk`` cycle. With ``rx_clkN`` 300 ppm
slower than ``core_clk``, at most one cycle in 3,333 carries no word.


Packets
-------

A packet starts at a start-of-packet pattern. Two patterns are configured
(``SOP0`` and ``SOP1``). Each pattern has four bytes and four control flags,
compared under a mask. Bits 31:0 of ``SOPn_VALUE`` are bytes 0 to 3 (byte 0 in
bits 7:0), bits 3:0 of ``SOPn_CTRL`` are their flags, and the matching mask
fields select the bits that must be equal. A pattern whose data and flag masks
are both zero is disabled. The pattern is tested from each kept byte of a word,
and it may run on into the first four bytes of the next word. Skip and
alignment symbols are removed before the pattern is tested, and the pattern may
hold at most one such symbol inside a word. A single skip column between two
words is passed over, but after a column that is dropped the pattern takes only
the first three bytes of the next word. Where
both patterns or several offsets match, the lowest offset is taken. The pattern's
first byte is the packet's byte 0, so the pattern is part of the packet and is
compared like any other byte. A new match while a packet is in progress ends
that packet at the match.

A packet ends at the first idle byte after its data, at a new match, or when
the port loses its lane lock (a disable, a reset of its receive side, or an
overflow), whichever comes first.
Skip and alignment symbols inside a packet are removed and do not end it.

The link must leave at least 16 fill bytes between the last byte of a packet
and the first byte of the next, the first of them an idle. The port finds at
most one start in a word, at the lowest offset, so with a shorter gap a second
start in the same word is missed. Each shorter gap can also hold the port's
read for a cycle, which stays in the elastic buffers until a skip column is
dropped, so that repeated shorter gaps overflow them.

Packets shorter than 16 bytes are compared like any other, but they must still
be separated by 16 fill bytes.


Expected packets
----------------

The pattern memory controller writes the expected packets of port N as
AXI4-Stream transfers on ``axisN_``, one beat per 16 bytes, in the order in
which the packets will be received. A transfer takes place on each rising edge
of ``core_clk`` at which ``axisN_tvalid`` and ``axisN_tready`` are both 1.

.. list-table::
   :header-rows: 1

   * - Field
     - Meaning
   * - ``tdata[8k+7:8k]``
     - Expected byte k of the beat (packet byte 16b+k of beat b)
   * - ``tuser[k]``
     - 1 to compare byte k, 0 to accept any value there
   * - ``tuser[20:16]``
     - On the last beat, the number of bytes in it, 1 to 16. Ignored on other
       beats. The values 0 and 17 to 31 are taken as 16.
   * - ``tlast``
     - 1 on the last beat of the packet

The expected length is 16 times the number of beats before the last, plus the
last beat's count. A packet may be longer than the queue of 128 beats,
because its start is queued at its first beat and its beats are freed as they
are read.

``axisN_tready`` is 0 while the queue holds 128 beats, while the port's
start FIFO of 16 packets is full, and while ``core_rst_n`` is low or its
release has not yet reached the queue. The port itself takes up to four
starts from that FIFO ahead of the packets it receives, so up to 20 packets
can be queued and not yet started. ``tready`` rises in the second cycle after
space is freed. It falls in the same cycle as the ``core_rst_n``
pin, with no clock edge needed. A beat that the controller offers while
``tready`` is 0 is not taken and must be held. Because every beat first lands
in a port register, ``tready`` also counts one beat in flight. With 127 beats
queued, or 15 starts, it can fall for one cycle after a cycle in which it was
1 and no beat was offered.


Comparison and results
----------------------

At its start, each received packet takes the oldest queued expected packet that
no received packet has taken. Received byte i is compared with expected byte i
on its eight data bits, where the compare mask bit is 1. The control flag of a
received byte is not compared.

Each packet has exactly one result, which pulses one of ``flag_pass[N]`` and
``flag_fail[N]`` for one cycle and adds one to ``PASS_COUNT`` or
``FAIL_COUNT``. A failed packet also writes one record to the fail log.

.. list-table::
   :header-rows: 1
   :widths: 10 18 72

   * - Code
     - Reason
     - Failure, reported at the event named
   * - 0
     - mismatch
     - A compared byte differs, at the first such byte.
   * - 1
     - short
     - The packet ends before its expected length, at its end.
   * - 2
     - long
     - A kept byte follows the expected length before the packet ends, at that byte.
   * - 3
     - unexpected
     - The packet starts while no expected packet is queued, at its start.
       Its bytes are not compared and it takes no expected packet.
   * - 4
     - late
     - An expected beat that the packet needs had not been written when it was
       read, at the first byte of that beat. The rest of the packet is not
       compared.
   * - 5
     - lost start
     - Outside a packet, more than ``LOST_RUN`` kept bytes were received in a
       row with no pattern match, at the byte after the run, whether or not
       an expected packet is queued. The port takes the oldest expected
       packet, if one is queued, and fails it, and discards bytes up to the
       next idle or pattern match. Runs are counted from the first kept byte
       after an idle, a match or the lock. ``LOST_RUN`` must be 0, which
       turns this off, or at least 16.

A packet passes when it ends exactly at its expected length and every compared
byte matched. ``flag_pass`` then pulses for the byte or event that ends it,
which is the idle byte, the new match, or the disable or reset.

Once a packet has failed, later failures of the same packet are not reported.
After a short or late failure, or at the end of a packet that failed early,
the rest of its expected packet is skipped.

Result timing
~~~~~~~~~~~~~

Let E be the cycle in which the port reads from its elastic buffers the word
that holds the byte or event of a result (E1 in the design specification).
The flag is high in cycle E+7, plus one cycle if the byte is carried over to
the next compare word, plus one cycle if the word waits for the word after a
skip column that is not dropped, plus one cycle for each cycle that the port
holds its read. A word waits when a start pattern can begin in its last four
bytes. Packets at the minimum gap never hold the read, so the largest delay
is then E+9, against a limit of 10 cycles.

The word is read 3 to 5 cycles after the ``rx_clkN`` edge at which the last of
its four lane words was present at the ``phy_`` pins (capture, buffer write,
two synchronizer stages and the sampling phase). The flag is therefore high at
most 15 core cycles after that edge, or 16 when the port also drops a skip
column in that window.

The counters change in the cycle after the flag. The fail record enters the
log's FIFO in the cycle after the flag and is written at the earliest two
cycles later.


Fail logs
---------

Log 0 holds the records of ports 0 and 1, and log 1 those of ports 2 and 3.
Each log has 256 entries of 64 bits. Each port has a FIFO of four records
ahead of its log. A writer takes one record per cycle from the two FIFOs in
turn, and writes it at entry ``LOGn_LEVEL``, which then counts up by one. A
record that finds its FIFO full, or its log at 256 entries, is dropped and
counts in that port's ``LOG_DROPS``. While no FIFO is full, the log therefore
keeps the oldest records.

The writer sustains one record per cycle. That covers one port that fails
every packet, and two ports that fail every packet of 16 bytes or more at the
minimum gap (one packet every two cycles each). A log read through AXI4-Lite
takes the RAM in its cycle and the writer waits, so such ports drop records
only when log reads come faster than their FIFOs can absorb. Shorter failing
packets on both ports of a log can fill the FIFOs. Their records are then
dropped and count in ``LOG_DROPS``, and the log no longer holds only the
oldest records.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 15:0
     - Packet number, counted from 0 after the last counter clear, modulo 65,536.
       Every start and every lost start counts.
   * - 27:16
     - Beat of the expected packet at the failure, counted from 0, 4,095 at
       most. For a short packet it is the beat of the first missing byte, and
       for a long one the beat of the first byte past the expected length.
   * - 43:28
     - For a mismatch, one bit per byte of that beat. The bit of the lowest
       differing byte is set, and bits of later differing bytes of the beat
       may be set. 0 otherwise.
   * - 46:44
     - Reason code
   * - 54:47
     - For a mismatch, the received byte at the lowest differing position, and
       0 otherwise
   * - 62:55
     - For a mismatch, the expected byte there, and 0 otherwise
   * - 63
     - Port within the pair (0 for ports 0 and 2, 1 for ports 1 and 3)

Entry i of log n is read at ``0x1000 + 0x800 n + 8 i`` (bits 31:0) and four
bytes above (bits 63:32). An entry at or above ``LOGn_LEVEL`` reads as 0.
A read and a write of the same entry in one cycle cannot happen, because the
read takes the RAM first. A record whose write has not finished reads as 0.
Writing 1 to ``LOG_CTRL.clearN`` sets ``LOGn_LEVEL`` to 0, and the old entries
then read as 0. Records still in the FIFOs are written after the clear, from
entry 0.


Registers
---------

The registers are on ``cfg_clk``. Addresses are byte addresses, and every
register is 32 bits wide. Address bits 1:0 are ignored. Bits not listed
read as 0 and ignore writes. A write updates only the bytes whose ``wstrb``
bit is 1. Reads of unused addresses give 0, and writes to them are ignored.
Both end with OKAY.

.. list-table::
   :header-rows: 1
   :widths: 14 18 8 60

   * - Address
     - Register
     - Access
     - Fields (reset value)
   * - 0x000
     - ``ID``
     - RO
     - 0x5043_5501
   * - 0x010
     - ``LOG0_LEVEL``
     - RO
     - 8:0 records in log 0 (0)
   * - 0x014
     - ``LOG1_LEVEL``
     - RO
     - 8:0 records in log 1 (0)
   * - 0x018
     - ``LOG_CTRL``
     - WO
     - 0 ``clear0``, 1 ``clear1`` (write 1 to empty a log)
   * - 0x100 + 0x40 N
     - ``CTRL``
     - RW
     - 0 ``enable`` (0). Bit 1 ``clear`` is write-only. Writing 1 clears
       ``PASS_COUNT``, ``FAIL_COUNT``, ``SKIP_DROPS``, ``LOG_DROPS``, the
       packet number and ``STATUS.overflow``.
   * - 0x104 + 0x40 N
     - ``CODES``
     - RW
     - 7:0 ``idle`` (0x07), 15:8 ``skip`` (0x1C), 23:16 ``align`` (0x7C)
   * - 0x108 + 0x40 N
     - ``SOP0_VALUE``
     - RW
     - 31:0 bytes 0 to 3 of pattern 0 (0)
   * - 0x10C + 0x40 N
     - ``SOP0_MASK``
     - RW
     - 31:0 data mask of pattern 0 (0)
   * - 0x110 + 0x40 N
     - ``SOP0_CTRL``
     - RW
     - 3:0 flag values, 11:8 flag mask of pattern 0 (0)
   * - 0x114, 0x118, 0x11C + 0x40 N
     - ``SOP1_VALUE``, ``SOP1_MASK``, ``SOP1_CTRL``
     - RW
     - As for pattern 0
   * - 0x120 + 0x40 N
     - ``LOST_RUN``
     - RW
     - 7:0 kept bytes outside a packet that make a lost start, 0 or 16 to
       255 (0, off)
   * - 0x124 + 0x40 N
     - ``STATUS``
     - RO
     - 3:0 ``overflow`` per lane (sticky), 4 ``locked``, 5 ``rx_reset``
   * - 0x128 + 0x40 N
     - ``PASS_COUNT``
     - RO
     - 31:0 packets passed, wrapping
   * - 0x12C + 0x40 N
     - ``FAIL_COUNT``
     - RO
     - 31:0 packets failed, wrapping
   * - 0x130 + 0x40 N
     - ``SKIP_DROPS``
     - RO
     - 15:0 skip columns dropped, wrapping
   * - 0x134 + 0x40 N
     - ``LOG_DROPS``
     - RO
     - 15:0 fail records of this port dropped, wrapping
   * - 0x1000 to 0x17FF
     - Log 0
     - RO
     - Entries of fail log 0
   * - 0x1800 to 0x1FFF
     - Log 1
     - RO
     - Entries of fail log 1

A register write takes effect at the ``cfg_clk`` edge after the handshake.
Its configuration reaches ports 0 to 3 one, two, two and three ``core_clk``
cycles later, and a status or counter read shows values at most three
``core_clk`` cycles older than the read handshake. You must change ``CODES``,
``SOPn_*`` and ``LOST_RUN`` only while the port is disabled. ``rx_reset`` is 1 while the
receive side of the port is in reset or has not yet finished its reset
handshake.

AXI4-Lite transfers
~~~~~~~~~~~~~~~~~~~

The slave takes a write when ``awvalid`` and ``wvalid`` are both 1, raising
``awready`` and ``wready`` together for one cycle, and answers with
``bvalid`` in the next cycle. It takes a read when ``arvalid`` is 1 and answers
with ``rvalid`` two ``cfg_clk`` cycles later for a register, and at most four
for a log entry. It holds one write and one read at a time, and no new address
is taken until ``bready`` or ``rready`` has ended the previous response.

A write and a read of the same register taken in the same cycle are both
served, and the read returns the value from before the write.

Resets
------

Every reset pin is asynchronous, active low, and synchronized in its own
domain. The ``cfg_clk`` and receive logic leaves reset on the second or third
edge of its clock after the pin rises. The ``core_clk`` reset is then
distributed through three more register stages, so every ``core_clk`` register
at both levels leaves reset in the same cycle, on the fifth or sixth edge.
A reset pulse must last at least two ``cfg_clk`` cycles. No port takes a
transfer while the logic behind it is in reset.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Reset
     - What it does alone
   * - ``core_rst_n``
     - Empties every queue and start FIFO, every fail-log FIFO, and sets both
       log levels to 0. Clears counters, packet numbers, ``STATUS`` and the
       packet in progress of every port, and restarts deskew. ``axisN_tready``
       falls with the pin and stays 0 until the release has reached the
       queue. ``axil_awready``, ``axil_wready`` and ``axil_arready`` are 0
       from the third ``cfg_clk`` edge after the pin falls until the release
       has reached the ``cfg_clk`` side. Every access taken before then is
       answered. A write takes effect and ends with OKAY. A register read ends
       with OKAY, and a counter or status field in it holds either its value
       from before the reset or its reset value. A log read that has not been
       answered when the pin falls ends with SLVERR and data 0, unless its
       data had already reached the ``cfg_clk`` side, in which case it ends
       with OKAY. Register values on ``cfg_clk`` are kept. A packet that
       arrives during reset is lost, and the elastic buffers are empty after
       the reset.
   * - ``cfg_rst_n``
     - Returns every register to its reset value, so every port is disabled
       and ends its packet in progress. ``axil_bvalid`` and ``axil_rvalid``
       fall with the pin, the response in progress is lost, and the ready
       and valid outputs stay low until the release, also after a pulse of
       two ``cfg_clk`` cycles. Queues, logs and counters are kept.
   * - ``rx_rst_nN``
     - Resets the receive side of port N. The port treats its elastic buffers
       as empty from then on, ends its packet in progress, and deskews again
       after the release. The other ports, the queues and the registers are
       not affected.

After ``core_rst_n`` rises, the port discards every word that it samples at
an ``rx_clkN`` edge in the next 7 cycles. It counts every word sampled from 9
cycles after the rise, or from 13 cycles after it when the pin was low for
fewer than eight cycles. While words are discarded, ``STATUS.rx_reset`` is 1,
and it falls 2 or 3 cycles after they count again. An alignment word that is
discarded does not lock the port, which waits for the next one.

A packet ended by a disable or a reset is judged as at an idle byte, so it
passes only if it had reached exactly its expected length.


Order where requests meet
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Requests
     - Outcome
   * - Log read and log write in one cycle
     - The read takes the RAM. The write waits in its FIFO.
   * - Records of both ports of a log in one cycle
     - The writer alternates between the ports, starting from the port not
       served last.
   * - AXI4-Lite write and read of one register
     - Both are served. The read returns the old value.
   * - Beat offered with the queue full or 16 packets queued
     - ``tready`` is 0 and the beat waits.
   * - Packet start with no expected packet queued
     - The packet fails as unexpected and takes no expected packet. The port
       decides this in cycle E+1, the cycle after it reads the start's word
       (see Result timing), or later by each cycle that it holds its read or
       that the word waits then. An expected packet with no other queued
       ahead of it when its first beat is transferred counts for that
       decision when that transfer was no later than the ``core_clk`` edge
       that begins cycle E-3.
       A first beat transferred by the ``rx_clkN`` edge at which the start's
       word was at the pins is therefore always in time, and one transferred
       4 or more cycles after that edge is in time only when the port holds
       its read or the word waits. An expected packet that had another
       queued ahead of it when its first beat was transferred counts on the
       same terms, and it can also count when the transfer was as late as
       the edge that begins cycle E-2. An expected packet that misses a start
       stays queued for the next one.
   * - Packet needs a beat not yet written
     - The packet fails as late. The beat is not awaited. The first beat of a
       packet that its start takes has always been written. Beat b of the
       packet is written in time when it was transferred no later than the
       edge that begins cycle E+1+b of the start's word, its earliest read.
   * - Queue empties and fills in one cycle
     - A beat written in cycle t can be read from cycle t+3.
   * - Reset during a transfer
     - See Resets. A beat taken before the ``core_rst_n`` pin fell is lost
       with the queue.
