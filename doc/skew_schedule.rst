Skew schedule
=============

Benxi-PCU uses three intentional clock offsets. Every other register is
balanced, within 80 ps inside a partition and 100 ps across the hierarchy.
Each offset is built as a scripted stage after the clock tree: early sinks
hang on an upstream node of the tree, and late sinks sit behind delay buffers
on their leaf net. Each routed latency must lie within 15 ps of its plan.

The planned values below were set from the placed timing of the first
netlist (run record ``place_first_rtl``), at SS with ideal clocks and with the
SRAMs' typical-only views, so they are estimates until the tree is built.

.. list-table::
   :header-rows: 1
   :widths: 16 22 8 10 30 14

   * - Offset
     - Sinks
     - Sign
     - Planned
     - Reason and placed figures
     - Routed
   * - PHY capture
     - The 144 ``rx_clk`` registers that capture ``phy_`` in each partition
     - early
     - 150 ps
     - The PHY inputs are timed against the ``rx_clk`` pin, so insertion
       delay costs hold on every input. Placed: input hold -4.1 ps with ideal
       clocks, input setup +475.7 ps to give.
     - -142.1 ps at SS, -105.2 ps at TT, -84.7 ps at FF, run
       ``pcu_port_route_second``
   * - SRAM clocks
     - ``rclk`` and ``wclk`` of the 12 queue macros, ``clk`` of the 2 fail logs
     - early
     - 100 ps
     - The macros need 50 ps of hold on 848 data pins. Placed: write-input
       hold +28.8 ps before the tree, write setup +467.9 ps, which the offset
       takes to about +368 ps. The plan expected over 600 ps of write setup.
     - -101.5 ps at SS on global routes (-49.5 ps at FF), run
       ``benxi_pcu_route_first``, on interim partition views; not yet routed
   * - Aligner
     - The A2 accumulator registers of ``pcu_aligner``
     - late
     - 50 ps
     - The offset's fan-out into the byte shifter. Placed: +66.9 ps into A2,
       +319.5 ps from A2 to C1 to give, hold into A2 +39.5 ps.
     - +46.5 ps at SS, +33.9 ps at TT, +26.1 ps at FF, run
       ``pcu_port_route_second``

The PHY capture registers are also listed as clocked apart for pin timing in
the partition's sign-off configuration (``[[timing.offset]]``).

The partition's offsets are built in ``flow/pcu_port/offsets.tcl``: the
capture flops hang in groups on buffers one level below the root of the
``rx_clk`` tree, and the A2 flops sit behind two ``BUFx2`` stages on their
leaf nets. Offsets are counted against the mean arrival at the other flops
of the same clock. Because they are made of buffers, they scale with the
corner, and they are within 15 ps of plan at SS only, where the plan was set.
The top's SRAM offset is built in ``flow/benxi_pcu/offsets.tcl`` from one
buffer for each SRAM, fed from a node of the ``core_clk`` tree.
