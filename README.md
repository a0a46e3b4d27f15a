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
0 and 1 and between ports 2 and 3. The routed partition is in
`runs/pcu_port_route.png`.

## Status

This block is not signed off. The RTL is frozen at commit 125a74b (see the
specification, RTL freeze). The partition `pcu_port` is routed to GDS and
has had its whole sign-off run, recorded in `runs/signoff.csv`. 22 checks
pass, and setup and hold are met in both modes at every corner. The run
printed SIGNOFF FAIL only on the pending row for the record, which that run
filled and which is now removed, so every other failure is on the pending
list with its figure: 9 router markers, one short in LVS, one port register
0.7 ps over its skew bar, and a bench assertion that fires before reset in
the netlist simulations.

The top has its clock tree on the partition's routed views, with 97.2 ps of
`core_clk` skew across both levels and 512.8 ps of insertion at SS, and a
global route on interim views (run `benxi_pcu_route_first`). Its global
route on the routed views stopped in the repair (GRT-0228), and its detailed
route, GDS and sign-off are not done.

The partition's figures come from run `pcu_port_route_second`, built with
the flow of commit 35cadd6, and from `signoff run signoff/pcu_port.toml` on
that database. Top-level figures rest on the SRAMs' typical-only views and on
interim partition views, so they are estimates.

| Target (requirements) | Limit | Measured | Run | State |
|---|---|---|---|---|
| Clock, SS 0.63 V 100 C, partition | 1.0 GHz | setup +2.2 ps, hold +17.6 ps at SS; hold +1.6 ps at FF (func, routed, sign-off extraction) | `pcu_port_route_second` | met |
| Scan shift mode, partition | 100 MHz | setup +25.1 ps, hold +1.6 ps at FF (routed) | `pcu_port_route_second` | met |
| Clock, top | 1.0 GHz | -418 ps func at SS on global routes (`scan_out[4]` budget), hold -7.9 ps at FF | `benxi_pcu_route_first` | open, estimate |
| Utilization, partition | 58% | 58.0% at floorplan; 65.8% of the core after the tree, repair and hold buffers | `pcu_port_route_second` | met at floorplan |
| Utilization, top (cells, SRAMs, partitions over core) | 52% | 51.9% at floorplan | `place_first_rtl` | met at floorplan |
| Channels between partitions | at most 10 um | 9.96 um | `benxi_pcu_route_first` | met |
| Cells, partition (estimate) | 22,000 | 31,037 after synthesis, 35,375 placed | `pcu_port_route_second` | above the estimate, see below |
| Cells, top (estimate) | 15,000 | 17,070 after synthesis | `place_first_rtl` | above the estimate, see below |
| Expected-queue read | at most 4 cycles | 4 cycles, RTL assertion in every bench run | bench | met |
| Fail flag from EB read | at most 10 cycles | 7 or 8 at the minimum packet gap; the bench's bound of 15 cycles from the pins holds on every flag of every run | bench | met at the minimum gap |
| Throughput, slowest port | at least 0.999 words/cycle | 0.99972 (`tb/run_bench.sh`), 0.99953 (sign-off bench) | bench `workload` | met |
| SLVT share | at most 25% | 0% (LVT and RVT only) | `make targets` on the routed partition | met |
| Skew within the partition, apart from offsets | 80 ps | 32.3 ps `core_clk`, 30.4 ps `rx_clk` at SS | `pcu_port_route_second` | met |
| Skew across the hierarchy | 100 ps | 97.2 ps `core_clk` at SS after the top's tree on routed partition views; 128.2 ps from `make targets` with the top on global routes on interim views | `benxi_pcu_route_first` | open, estimate |
| Insertion, partition | 600 ps `core_clk`, 350 ps `rx_clk` | 305.7 ps, 291.7 ps at SS | `pcu_port_route_second` | met |
| Insertion, top port to any flop | 600 ps `core_clk` | 512.8 ps at SS after the tree on routed partition views | `benxi_pcu_route_first` | met so far, estimate |
| Skew schedule, within 15 ps of plan | PHY -150 ps, A2 +50 ps, SRAM -100 ps | -142.1 ps, +46.5 ps routed at SS; SRAM -101.5 ps on global routes. At FF -84.7 ps and +26.1 ps | `pcu_port_route_second`, `benxi_pcu_route_first` | met at SS only |
| Hold buffers, partition | under 10% of cell area | 6.5% | `pcu_port_route_second` | met |
| Hold buffers, top | under 10% of cell area | 8.3% on global routes on interim views; 9.3% after the tree on routed partition views | `benxi_pcu_route_first` | met so far, estimate |
| Static IR drop | 1% partition, 2% top, 3% in all | 0.26% partition (sign-off); top not analysed | sign-off of `pcu_port` | open at the top |
| Flat timing across the hierarchy | met | -250.5 ps func at SS, -24.9 ps hold at FF, with the top on global routes | `make flat-timing` | open, estimate |
| Scan shift simulation, every chain | passes | passes on the routed partition and the placed top | `make scan-shift-*` | met on the partition |
| Four-state reset simulation | no unknown control output | passes | `make reset-sim` | met |
| Bench coverage, top | 90% lines and branches | 99.5% lines, 98.0% branches | sign-off coverage | met |
| Mutants caught, top | 26 of 30, 14 of 20 | 28 of 30, 16 of 20 | sign-off mutants | met |
| Mutants caught, partition | 26 of 30, 14 of 20 | 27 of 30, 14 of 20 | sign-off mutants | met, control logic at the bar |
| Sign-off (`signoff run`) | SIGNOFF PASS | partition: 22 checks pass, the rest on the pending list (see above); top: not run | sign-off of `pcu_port` | open |

The partition has 31,037 cells after synthesis against the specification's
estimate of 22,000, with `EB_DEPTH` at 12, the value that the lane-skew
budget needs (design review DR-1). Its flops alone are 6,239 (1,728 of them
the elastic buffer entries, 1,296 the beat ring of the prefetch FIFO and
landing buffer). Nothing was padded or cut. The top has 17,070 cells against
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
