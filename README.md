# Benxi-PCU

Benxi-PCU is the per-packet protocol compare unit of a serial-port tester. It
receives 16 lanes as four ports of four lanes, deskews them, finds each
packet's start, removes idle and skip symbols, and compares every packet with
the expected packet that the pattern memory controller queued for it. Each
port is a hardened partition (`pcu_port`, placed four times); the top level
(`benxi_pcu`) holds twelve queue SRAMs, two fail-log SRAMs, the AXI4-Lite
registers and the pass and fail flags. The target is ASAP7 at 1.0 GHz at the
slow corner (SS, 0.63 V, 100 C).

![Top level placed, 658.8 x 131.8 um: four partitions along the south edge, twelve queue SRAMs and two fail logs along the north edge](runs/benxi_pcu_place.png)

The picture is the placed top level of run `place_first_rtl` (commit 5e740d0):
the four `pcu_port` partitions in a row along the south edge, the queue SRAMs
of each port above it, and the two fail logs above the channels between ports
0 and 1 and between ports 2 and 3. The routed partition of run
`pcu_port_route_third` is in `runs/pcu_port_route.png`, and the routed top
of run `benxi_pcu_route_second`, with 9,317 router markers left, in
`runs/benxi_pcu_route.png`.

## Status

This block is not signed off. The partition `pcu_port` is: its whole
sign-off run on the routed database of run `pcu_port_route_third`, after a
scripted ECO that swapped 48 cells to LVT, printed SIGNOFF PASS (26 checks;
setup +2.6 ps, hold +2.2 ps, IR drop 0.42%), recorded in `runs/signoff.csv`.

The top `benxi_pcu` is routed on that partition's views and has had its
whole sign-off run (run `benxi_pcu_route_second`, flow of commit 8ef0233,
SIGNOFF FAIL, recorded in `runs/signoff.csv`). 16 checks failed only on
pending rows that dated from the placed top and are now removed; 7 passed,
among them bench, coverage and mutants. The open misses, each on the
pending list with its figure: 9,327 router markers and 977 DRC markers
where the top's vias meet the partitions' north pins (96 nm apart on M5);
535 LVS shorts between PHY port nets; IR drop 8.95% against 2%; setup at SS
-141.0 ps from `axis3_tvalid` to `u_intake3`'s clock gates; `scan_out[4]`
and `scan_in[4]`, which have no top register on their receive clock to
count from (-252.7 ps setup, -124.9 ps hold); port registers up to 76.5 ps
from the mean clock arrival; 30 pins over the slew limit; and 593 ports
without a port buffer, which the resize stage had removed. The scan shift
simulation passes through every chain of the routed top.

The RTL was frozen at commit 125a74b; one change followed, for a failing
test: the assertions are armed after four reset cycles (see the
specification, RTL freeze). The partition's figures come from run
`pcu_port_route_third`: flow of commit 6b41b6a, ECO of commit 9386065,
sign-off at commit 62bbb4a. The top's sign-off ran on the database of
commit 8ef0233 with the func SDC of commit 211044c (`scan_out[4]` at
130 ps; it is 300 ps again since). Top-level figures rest on the SRAMs'
typical-only views and on the partition's Liberty views, so they are
estimates.

| Target (requirements) | Limit | Measured | Run | State |
|---|---|---|---|---|
| Clock, SS 0.63 V 100 C, partition | 1.0 GHz | setup +2.6 ps at SS, hold +2.2 ps at FF (func, sign-off) | `pcu_port_route_third` | met |
| Scan shift mode, partition | 100 MHz | setup +33.1 ps at SS, hold +2.2 ps at FF (sign-off) | `pcu_port_route_third` | met |
| Clock, top | 1.0 GHz | setup -141.0 ps at SS (`axis3_tvalid` to clock gates), `scan_out[4]` -252.7 ps; hold -124.9 ps at SS from `scan_in[4]` (sign-off) | `benxi_pcu_route_second` | open |
| Utilization, partition | 58% | 58.0% at floorplan; 66.5% of the core routed (sign-off) | `pcu_port_route_third` | met at floorplan |
| Utilization, top (cells, SRAMs, partitions over core) | 52% | 51.8% at floorplan, 53.6% routed (sign-off) | `benxi_pcu_route_second` | met at floorplan |
| Channels between partitions | at most 10 um | 9.98 um | `benxi_pcu_route_second` | met |
| Cells, partition (estimate) | 22,000 | 30,477 after synthesis, 35,290 placed | `pcu_port_route_third` | above the estimate, see below |
| Cells, top (estimate) | 15,000 | 17,095 after synthesis, 25,875 placed | `benxi_pcu_route_second` | above the estimate, see below |
| Expected-queue read | at most 4 cycles | 4 cycles, RTL assertion in every bench run | bench | met |
| Fail flag from EB read | at most 10 cycles | 7 or 8 at the minimum packet gap; the bench's bound of 15 cycles from the pins holds on every flag of every run | bench | met at the minimum gap |
| Throughput, slowest port | at least 0.999 words/cycle | 0.99972 (`tb/run_bench.sh`), 0.99953 (sign-off bench) | bench `workload` | met |
| SLVT share | at most 25% | 0% on both levels | `make targets` | met |
| Skew within the partition, apart from offsets | 80 ps | 27.3 ps `core_clk`, 37.6 ps `rx_clk` at SS (flow's extraction) | `pcu_port_route_third` | met |
| Skew across the hierarchy | 100 ps | 142.3 ps `core_clk`, 163.9 ps `cfg_clk` at SS, routed (`make targets`); 37.6 ps on the receive clocks | `make targets` on both routed levels | open |
| Insertion, partition | 600 ps `core_clk`, 350 ps `rx_clk` | 306.6 ps, 289.4 ps at SS (flow's extraction) | `pcu_port_route_third` | met |
| Insertion, top port to any flop | 600 ps `core_clk` | 518.5 ps at SS, routed | `make targets` on both routed levels | met |
| Skew schedule, within 15 ps of plan | PHY -150 ps, A2 +50 ps, SRAM -100 ps | -141.6 ps, +48.4 ps, -98.6 ps routed at SS; at FF -83.6, +27.2 and -52.0 ps | `make targets` on both routed levels | met at SS only |
| Hold buffers, partition | under 10% of cell area | 7.14% | `make targets` | met |
| Hold buffers, top | under 10% of cell area | 5.76% | `make targets` | met |
| Static IR drop | 1% partition, 2% top, 3% in all | 0.42% partition, 8.95% top (sign-off) | sign-off of both levels | open at the top |
| Flat timing across the hierarchy | met | func SS setup -154.2 ps, hold -7.1 ps; func FF hold -42.4 ps; shift SS setup +33.1 ps | `make flat-timing` on both routed levels | open |
| Scan shift simulation, every chain | passes | passes on the routed partition (Verilator and Icarus) and the routed top (Verilator) | `make scan-shift-*` | met |
| Four-state reset simulation | no unknown control output | passes | `make reset-sim` | met |
| Bench coverage, top | 90% lines and branches | 99.6% lines, 98.6% branches | sign-off coverage in CI, commit c106e19 | met |
| Bench coverage, partition | 90% lines and branches | 99.5% lines, 98.1% branches | sign-off coverage | met |
| Mutants caught, top | 26 of 30, 14 of 20 | 28 of 30, 16 of 20 | sign-off mutants in CI, commit c106e19 | met |
| Mutants caught, partition | 26 of 30, 14 of 20 | 27 of 30, 14 of 20 | sign-off mutants | met, control logic at the bar |
| Sign-off (`signoff run`) | SIGNOFF PASS | partition: SIGNOFF PASS; top: SIGNOFF FAIL, 8 checks open | sign-off of both levels | partition met, top open |

The partition has 30,477 cells after synthesis against the specification's
estimate of 22,000, with `EB_DEPTH` at 12, the value that the lane-skew
budget needs (design review DR-1). Its flops alone are 6,239 (1,728 of them
the elastic buffer entries, 1,296 the beat ring of the prefetch FIFO and
landing buffer). Nothing was padded or cut. The top has 17,095 cells against
15,000, with the SRAMs and partitions counted as one cell each.

With gaps shorter than the 16 fill bytes that the interface specification
requires between packets, the aligner may hold the elastic buffer read, and
a flag can then take 10 or 11 cycles; a second start in the same word is
missed. The interface specification states the minimum gap and the missed
start.

Open items are listed with their figures in `signoff/pending`. The
specification is in `doc/`: `interface.rst` (ports, registers and behaviour,
the document to verify from), `specification.rst` (structure, sizes and the
partition boundary), `constraints.rst` (clocks, budgets, exceptions, the
floorplan, and the project's own timing checks), `skew_schedule.rst`,
`design_review.rst` and `verification.rst`.

## Using the repository

The test command, run by CI on every landing:

    make check

It lints the RTL (and shows that lint fails on a bad copy), runs the
sign-off items lock, design and bench of both levels, coverage on the top
and the mutation check on both, runs the four-state reset simulation (and
shows it failing on a bad copy of the RTL), takes the partition through
synthesis and placement, holds the placed partition to the floorplan and
scan targets (and shows that check failing on a bad floorplan), writes the
partition's views from its placed database, synthesizes the top and runs the
early constraint checks of both levels. It takes about 25 minutes on 8
threads.

The full build, outside CI:

    make signoff

It takes the partition to GDS, writes its hand-off views (GDS, LEF, Liberty
for each corner, netlist, SPEF and each mode's SDC in `build/pcu_port/views`),
signs it off, then does the same for the top, and runs the project's own
checks: the scan shift simulation through every chain of both levels, the
reset simulation, flat timing across the hierarchy and the targets that
`signoff` does not measure. The partition alone takes about two and a half
hours on 8 to 10 threads, most of it in detailed routing.

Other targets: `make bench` (the testbench alone), `make synth-pcu_port`,
`make place-pcu_port`, `make cts-pcu_port`, `make route-pcu_port`,
`make final-pcu_port`, `make views-pcu_port`, the same for `benxi_pcu`,
`make timing-final-pcu_port`, `make check-floorplan`, `make signoff-early`,
`make scan-shift-pcu_port`, `make reset-sim`, `make flat-timing` and
`make targets`, with `test-` targets that show each own check failing on
bad inputs.

Tools needed, all used where they are installed: the `signoff` command (the
project's sign-off), OpenROAD-flow-scripts in `$FLOW_HOME` with the ASAP7
platform, OpenROAD, OpenSTA (`sta`), Yosys (with read_slang), Verilator,
Icarus Verilog (`iverilog`, which CI installs), KLayout and Python 3.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/port`, `rtl/top`, `rtl/lib` | RTL of the partition, the top level and the wrappers |
| `tb`, `model` | Self-checking testbench and reference model |
| `constraints` | SDC for each level and mode |
| `flow` | Synthesis configuration and the Tcl stages after it |
| `signoff` | Sign-off configuration, locked limits and open items |
| `doc` | Specification, interface, constraints, review and verification plan |
| `runs` | Run table, run records and layout pictures |
| `scripts` | The project's own checks |
