Run record: stream_input_registers
==================================

An RTL change after the freeze (commit 72ff91d), for a report. Each
AXI4-Stream input of ``pcu_stream_intake`` now lands in a port register, and
the intake decides nothing from a pin.

What failed
-----------

The routed top's sign-off (run ``benxi_pcu_route_second``) missed setup at
SS on the stream inputs of port 3::

   setup/func/SS  -0.14095 ns (at least 0), axis3_tvalid to u_intake3.g_start_entry[5].u_entry_gate.u_icg/ENA; 49 of 14797 endpoints miss, by 2.68 ns in all

The worst path, from the sign-off's setup report::

                              0.4500    0.8820 v input external delay
     1    1.9592    0.0177    0.0069    0.8889 v axis3_tvalid (in)
     1    5.1121    0.0148    0.0240    0.9129 v input6312/Y (BUFx6f_ASAP7_75t_L)
     3    7.6515    0.1464    0.1727    1.0856 v hold12688/Y (HB4xp67_ASAP7_75t_R)
     ...
                    0.0368    0.0006    1.3148 v u_intake3.g_start_entry[5].u_entry_gate.u_icg/ENA (ICGx1_ASAP7_75t_R)
                    0.0169    0.0017    1.2589 ^ u_intake3.g_start_entry[5].u_entry_gate.u_icg/CLK (ICGx1_ASAP7_75t_R)
                             -0.0550    1.1739   library setup time
                                       -0.1409   slack (VIOLATED)

The intake formed the transfer as ``axis_tvalid & tready_q`` and drove from
it the beat gate's enable, the start FIFO push and, through the push, the
enables of the 16 start-entry gates. The input budget of 450 ps counts from
the mean ``core_clk`` arrival (432 ps on this path), but a clock gate's enable
is checked against the gate's own clock pin, which sits before the leaf
buffers and arrived at 259 ps. A hold buffer of 173 ps on the input's shared
stem and six more cells to the enables used up the rest.

The change
----------

The four stream inputs are registered at the port, and every decision is
taken from those registers one cycle after the transfer edge.

.. list-table::
   :header-rows: 1

   * - Register
     - Bits
     - Clock
     - Loads
   * - ``beat_data``, ``beat_mask``, ``last_count``, ``beat_last``
     - 128, 16, 5, 1
     - ``core_clk`` through ``u_beat_gate``, enabled by ``tready_q``
     - ``tdata``, ``tuser`` and ``tlast`` at every edge at which TREADY is high
   * - ``offer_valid``
     - 1
     - ``core_clk``
     - ``tvalid`` at every edge
   * - ``offer_ready``
     - 1
     - ``core_clk``
     - ``tready_q`` at every edge, reset to 0

``beat_valid`` is ``offer_valid & offer_ready``, so it is high in the cycle
after each transfer, as the old ``beat_valid`` register was. The queue RAMs
are therefore written at the same edge as before. The byte count is
normalized after the register, and the RAM address is the write pointer
itself. The write pointer, the first-beat flag, the start FIFO push and the
start-entry gate enables follow ``beat_valid``, so they move one cycle later.
TREADY is still gated by the raw ``core_rst_n`` pin.

TREADY is computed from registers only, so it cannot know whether a transfer
takes place at the current edge. The queue's count therefore adds the beat in
the port register and, while TREADY is high, one more beat. The start FIFO's
count adds the start in the port register and, while TREADY is high and the
next beat opens a packet, one more start. With a controller that offers a beat
at every edge this is exact, so the queue still takes exactly 128 beats and
the start FIFO 16 packets (the bench run ``queues`` checks both). When
TREADY is high at an edge with no beat offered and the queue holds 127 beats,
or the start FIFO 15 starts, TREADY drops for one cycle. Two assertions check
the new counts (``queue_claim`` at most 128, ``start_claim`` at most 16).

What moved downstream
---------------------

The queue's read check copies the write pointer when its address register
loads. The pointer now advances at the edge at which the RAM is written, so a
read that the check passes never meets an unwritten entry, and a beat becomes
readable one cycle later than before. The start FIFO and ``xq_start_valid``
move one cycle later. Their protocol to the partition is unchanged. The
release pointer is registered as before, and the occupancy counts against the
later write pointer plus the beats in flight.

A scratch simulation of the intake and one queue, with a single beat and a
read of its pointer, gave these cycles counted from the transfer edge:

.. list-table::
   :header-rows: 1

   * - Event
     - Before
     - After
   * - Earliest address-register load that returns ``rd_ok``
     - 1
     - 2
   * - ``xq_start_valid`` first high after
     - 1
     - 2

The interface specification's order table therefore now says that a beat
written in cycle t can be read from cycle t+3 (it said t+2).

Checks on the RTL
-----------------

The checks ran with 3 threads on copies of commit 51051f7, which has the same
RTL, bench and sign-off configuration as the parent of 72ff91d, once as it is
("before") and once with this change ("after"). ``SCRATCH`` is a folder
outside ``build/``::

   scripts/lint.sh
   BENCH_BUILD=$SCRATCH/bench BENCH_JOBS=3 tb/run_bench.sh
   signoff run signoff/benxi_pcu.toml --only design,bench,coverage -j 3 --out $SCRATCH/so1
   signoff run signoff/benxi_pcu.toml --only mutants -j 3 --out $SCRATCH/so2
   signoff run signoff/pcu_port.toml --only design,bench -j 3 --out $SCRATCH/so3
   scripts/reset_sim.sh
   tests/cases/reset_sim_bad.sh

The lock item of both configurations ran in the working tree, since it reads
the lock beside it, and passed. Lint had no findings. Every sign-off item
passed (SIGNOFF PARTIAL, as ``--only`` gives). The mutation check drew the
same mutants as before and the same six survived, among them the intake's
redundant ``last_count > 5'd16``, now at line 107. The reset simulation
passed, and its bad case still failed on the unknown TREADY. Two faults put
into scratch copies were caught by the new assertions in the runs ``queues``
and ``packet_ends``: the queue count without the beat at the current edge,
and the start count without it.

The intake alone was synthesized with Yosys (``read_slang``, ``synth``, then
``dfflibmap`` and ``abc`` on the LVT SS libraries, assertions removed), and
the top with the flow's own synthesis settings (``flow/benxi_pcu/config.mk``)
into a scratch work folder. In the new netlist every stream input pin drives
exactly one flop's D pin and nothing else, and no stream pin reaches a clock
gate. Before, all 17 of the intake's clock gates were reached. The top's
netlist holds ``offer_valid``, ``offer_ready``, ``last_count`` and the
``port_clk`` registers of all four intakes.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Intake cells, one instance (Yosys alone)
     - 862
     - 837
   * - Intake flops, one instance
     - 328
     - 322
   * - Intake clock gates, and those reached from a stream pin
     - 17, 17
     - 17, 0
   * - Top cells after synthesis
     - 17,113
     - 16,931
   * - Top flops after synthesis
     - 5,854
     - 5,830
   * - Bench (``tb/run_bench.sh``)
     - 10 of 10, 0.99972 words per cycle
     - 10 of 10, 0.99972 words per cycle
   * - Sign-off bench
     - 18 of 18 items, 0.99953 words per cycle
     - 18 of 18 items, 0.99953 words per cycle
   * - Sign-off coverage, lines
     - 99.62% (1,584 of 1,590)
     - 99.62% (1,590 of 1,596)
   * - Sign-off coverage, branches
     - 98.58% (557 of 565)
     - 98.59% (560 of 568)
   * - Sign-off mutants, all and control logic
     - 28 of 30, 16 of 20
     - 28 of 30, 16 of 20
   * - Partition sign-off, design and bench
     - pass
     - pass
   * - Setup at SS from ``axis3_tvalid``
     - -141.0 ps
     - not measured

Six flops go per port (the 7-bit address copy and the old ``beat_valid``
register, for two new 1-bit registers). The "before" mutant figures are those
of the sign-off of run ``benxi_pcu_route_second``, on the bench before commit
51051f7. That sign-off counted 17,095 cells for the same RTL. Both top counts
in the table come from the scratch synthesis, so only their difference is
used.

Not run
-------

No flow stage and no timing analysis ran on the new RTL. The setup at the
stream inputs is measured by the next flow run of the top, and the sign-off's
slack row for ``axis3_tvalid`` stays open until then. Gate-level simulation
and equivalence were not run. The cells and flops table by unit in the
specification was not generated again, so it still gives the intake's old
328 flops. The specification's Queue storage section still says that a beat
can be read by an address register that loads in cycle t+1, which now holds
for t+2 counted from the transfer.
