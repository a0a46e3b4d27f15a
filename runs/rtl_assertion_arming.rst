Run record: rtl_assertion_arming
================================

An RTL change after the freeze, for a failing test.

What failed
-----------

The sign-off gate-level simulation starts every bench run from three random
states and from all ones. On the partition's final database of commit 35cadd6
(run ``pcu_port_route_second``) and on the top's synthesized netlist, every
run stopped at the first clock edge, from ``signoff run ... --only gatesim``::

   [0] %Error: pcu_record_fifo.sv:70: Assertion failed in tb_benxi_pcu.dut.u_log0.u_fifo_even: 'assert' failed.

At the partition level the top's modules are simulated from their RTL, and
at the top level the partition is. Their assertions were guarded by the
synchronized reset alone, which itself starts at a random value and reaches
the pin's level only two or three edges later, so the assertions read state
that no reset had set.

A first change armed each module's assertions at the first edge with its
reset low. The top's gatesim then stopped at 1 ns instead::

   [1000000] %Error: pcu_tracker.sv:887: Assertion failed in tb_benxi_pcu.dut.u_u_port1.u_tracker.release_check: 'assert' failed.

A random start had given the partition's synchronizer a one-cycle low
pulse, and ``release_prev``, which has no reset, still held its random
value.

The change
----------

Every module with assertions (``pcu_aligner``, ``pcu_eb_read``,
``pcu_result``, ``pcu_tracker``, ``pcu_axil_slave``, ``pcu_fail_log``,
``pcu_log_bridge``, ``pcu_record_fifo``, ``pcu_stream_intake``) counts the
cycles that its reset has been held low, and arms its assertions
(``checks_on``) after four. The counter and the flag start at zero from an
``initial`` block; only the assertions read them, and synthesis, which
ignores assertions, drops them, so the netlists do not change. Lint
(``scripts/lint.sh``, Verilator ``-Wall``) has no findings.

After
-----

``signoff run signoff/pcu_port.toml --only gatesim`` on the same partition
database: 20 of 21 items pass. The 21st is the pending row itself, which
nothing fails under any longer.

``signoff run signoff/benxi_pcu.toml -D stage=4_cts --only gatesim``: the
synthesized netlist passes all its items (10 of 11). The 11th, the netlist
of an earlier top database (after the tree), did not load: an instance and
a net were both named ``cfg_clk_port_buffer``. The offset stage now names
its nets ``NAME_net``; the top's final netlist is judged in its whole
sign-off run.
