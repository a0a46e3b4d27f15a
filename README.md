# Benxi-PCU

Benxi-PCU is the per-packet protocol compare unit of a serial-port tester. It
receives 16 lanes as four ports of four lanes, deskews them, finds each
packet's start, removes idle and skip symbols, and compares every packet with
the expected packet that the pattern memory controller queued for it. Each
port is a hardened partition (`pcu_port`, placed four times). The top level
(`benxi_pcu`) holds twelve queue SRAMs, two fail-log SRAMs, the AXI4-Lite
registers and the pass and fail flags. The target is ASAP7 at 1.0 GHz at the
slow corner (SS, 0.63 V, 100 C).

![Routed top level, 657.5 x 131.5 um: four partitions along the south edge, the queue SRAMs and fail logs along the north edge, M6 and M7 over them](runs/benxi_pcu_route.png)

The picture is the routed top of run `benxi_pcu_route_grid` (flow of
commit a4e30b7): the four `pcu_port` partitions in a row along the south
edge, each port's three queue SRAMs above it, the two fail logs above the
channels between ports 0 and 1 and between ports 2 and 3, and the top's M6
and M7 routes. The routed partition of run `pcu_port_route_repairs`, on the
repaired RTL, is in `runs/pcu_port_route.png`.

## Status

The RTL at this commit carries five repairs after the freeze, each for a
fault that a report showed at the ports with input that the interface
specification allows (run record `port_fault_repairs`; specification, RTL
freeze):

- `axisN_tready` stays 0 until a core reset has reached the queue, also
  after a pulse that only five `core_clk` edges see;
- the AXI4-Lite readies and responses come from registers, so that every
  handshake the master sees across a `core_rst_n` edge is answered, and a
  short `cfg_rst_n` pulse no longer shows a lost response again;
- a start takes its expected packet only when the packet's start is in the
  partition's queue in the hit's S1 cycle, and no read is held for a late
  start entry, which had overflowed a lane at six words of skew;
- the start pattern is tested with skip and alignment symbols removed, one
  inside a word, and across a skip column between words.

All sixteen bench runs pass (`tb/run_bench.sh`). Four of them are new for
these faults, and each of those fails on the RTL of commit 1f25332. Two more
(`sop_layouts`, `lost_holds`) catch mutants of the new logic, and the
mutation checks of both levels pass. The partition
grew by 5% after synthesis, which takes its die over the area goal (table
below).

A `make signoff` of commit c71b25d, whose RTL is that of this commit, ran
from a clean clone on 12 threads (run record `port_fault_repairs`, run
`pcu_port_route_repairs`). The partition was built to GDS and its sign-off
passed every check but two: `goals`, on a die of 9,223.0 um2 against the
8,860 um2 set at the freeze (`signoff/pending`), and `mutants`, open at that
commit's bench. Signed off again on the same database with the bench of
commit 6014e38, it gave `SIGNOFF OPEN pcu_port: 26 passed; open: goals`. Setup is +1.9 ps at SS and
hold +1.4 ps at FF, static drop 0.26%, power 15.93 mW. The top had reached
detailed routing after its clock tree when this README was written, with a
trial floorplan of 89,672.6 um2 against the 87,000 um2 goal
(`signoff/pending`); it is not signed off on the repaired RTL, and its own
checks were not run.

The top's figures in the table below are from the level built before these
repairs: run `benxi_pcu_route_grid` (SIGNOFF PASS at commit a718785), on the
RTL of commit 125a74b with the two earlier changes after the freeze. The own
checks of that build passed apart from skew across the hierarchy, and no
`make signoff` from a clean checkout signed off that top either (run record
`clean_build`). Rows that name run `pcu_port_route_fourth` are of the
partition before the repairs.

The partition's Liberty view reads about 18 ps late at FF because the
installed model writer builds each clock-to-output table from the latest
arrival only (constraints guide, Repair after routing); this is a limit of
the tool, and flat timing is the check for those paths. Release 1.0
(commit e1923a5, run record `release_1_0`) is still the last release.

The RTL was frozen at commit 125a74b. The changes that followed, each for a
failing test or a report, are listed in the specification (RTL freeze): the
assertions are armed after four reset cycles, the stream inputs land in
port registers, and the five repairs above. Top-level
figures rest on the SRAMs' typical-only views and the partition's Liberty
views, so they are estimates.

| Target (requirements) | Limit | Measured | Run | State |
|---|---|---|---|---|
| Clock, partition | 1.0 GHz at SS | setup +1.9 ps func and shift at SS; hold +1.4 ps at FF (sign-off) | `pcu_port_route_repairs` | met |
| Clock, top | 1.0 GHz at SS | setup +5.6 ps func at SS; hold +1.2 ps at FF (sign-off) | `benxi_pcu_route_grid` | met |
| Flat timing across the hierarchy | met | func SS setup +3.4 ps, hold +18.5 ps; shift SS setup +10.9 ps; FF hold +1.2 ps in both modes (`make flat-timing`) | both routed levels | met |
| Utilization, partition | 58% | 57.9% at floorplan, 66.8% routed | `pcu_port_route_repairs` | met at floorplan |
| Utilization, top | 52% | 51.8% at floorplan, 53.9% routed | `benxi_pcu_route_grid` | met at floorplan |
| Die area goal | 8,860 um2 partition, 87,000 um2 top | 9,223.0 um2 (sign-off); top 89,672.6 um2 at a trial floorplan on the repaired partition (86,455.2 um2 before) | `pcu_port_route_repairs`; trial floorplan | missed at both levels with the repaired RTL's cells at 58% and 52% (`signoff/pending`) |
| Channels between partitions | at most 10 um | 9.648 um | `benxi_pcu_route_grid` | met |
| Expected-queue read | at most 4 cycles | 4 cycles, RTL assertion in every bench run | bench | met |
| Fail flag from EB read | at most 10 cycles | 8 at most at the minimum packet gap (`workload`, `fail_log`) and 9 at most in any run (`sop_offsets`), from the EB read to the flag pin on all 5,703 timed flags of `tb/run_bench.sh`; not timed in the sign-off bench or on netlists | `fail_flag_latency` | met in RTL simulation |
| Throughput, slowest port | at least 0.999 words/cycle | 0.99972 (`tb/run_bench.sh`), 0.99953 (sign-off bench) | bench `workload` | met |
| SLVT share | at most 25% | 0% on both levels | `make targets` | met |
| Hold buffers, partition | under 10% of cell area | 7.18%: 3,903 buffers, 398.3 um2 of 5,550.3 um2 (`make targets`) | `pcu_port_route_fourth` | met |
| Hold buffers, top | under 10% of cell area | 9.28%: 4,278 buffers, 436.5 um2 of 4,703.7 um2 (`make targets`) | `benxi_pcu_route_grid` | met |
| Skew within the partition, apart from offsets | 80 ps | 25.6 ps `core_clk`, 27.0 ps `rx_clk` at SS | `make targets` | met |
| Skew across the hierarchy | 100 ps | `cfg_clk` 176.2 ps, `core_clk` 115.3 ps at SS, set by single register-field flops behind the repair's clock buffers and by the top's gated branches; the receive clocks 27.0 to 36.0 ps | `make targets` | open |
| Insertion | 600 ps `core_clk`, 350 ps `rx_clk` | 580.6 ps `core_clk`, 319.7 ps at most on the receive clocks, at SS | `make targets` | met |
| Skew schedule, within 15 ps of plan at SS and FF | PHY -150, A2 +50, SRAM -100, reset synchronizer -100, partition pins | every offset within 6.7 ps of its tree-stage value at SS, TT and FF; SRAM clocks +2.2 ps at SS, -3.1 ps at FF | `make targets` | met |
| Static IR drop | 1% partition, 2% top, 3% in sum | 0.26% partition (`pcu_port_route_repairs`), 1.58% top (`benxi_pcu_route_grid`), 1.84% in sum | sign-off of both levels | met |
| Scan shift simulation, every chain | passes | passes on both routed levels (Verilator); on the top with the trace through the scan mux (commit 011b629) | `make scan-shift-*` | met |
| Four-state reset simulation | no unknown control output | passes | `make reset-sim` | met |
| Coverage, partition and top | 90% lines and branches | 99.5% and 98.1%; 99.6% and 98.6% | sign-off | met |
| Mutants caught, partition and top | 26 of 30, 14 of 20 | 27 and 14; 27 and 17 (commit of this README, `signoff run --only mutants`) | sign-off | met |
| Sign-off (`signoff run`) | SIGNOFF PASS | partition of the repaired RTL: SIGNOFF OPEN, 26 passed, open on `goals` (die area) alone (bench of commit 6014e38); top of the repaired RTL not built; before the repairs both levels gave SIGNOFF PASS | `pcu_port_route_repairs`, `benxi_pcu_route_grid` | open |

Rows naming run `pcu_port_route_repairs` come from the `make signoff` of
commit c71b25d; later commits change no partition script or RTL. Rows naming
`pcu_port_route_fourth` (flow of commit bcea234) or `benxi_pcu_route_grid`
(the `make signoff` of commit a4e30b7) are of the RTL before the repairs;
the top's floorplan script has changed since (channels of 6.192 um for the
wider partition), so that run is not rebuilt by the committed flow. The
coverage row is of that older RTL; the mutants row is of this commit.

With gaps shorter than the 16 fill bytes that the interface specification
requires between packets, a second start in the same word is missed. Each
such gap can also hold the elastic buffer read for a cycle, which stays in
the buffers until a skip column is dropped, so that repeated short gaps
overflow them. The interface specification states the minimum gap and both
effects.

The partition has 32,102 cells after synthesis and the top 16,716 (RTL of
commit c71b25d), against estimates of 22,000 and 15,000; the design
specification (Sizes, Planned size) derives both from the RTL units.
`EB_DEPTH` 12 is the only depth that holds the lane-skew budget (design
review DR-1). Nothing was padded or cut.

The specification is in `doc/`: `interface.rst` (ports, registers and
behaviour, the document to verify from), `specification.rst` (structure,
sizes and the partition boundary), `constraints.rst` (clocks, budgets,
exceptions, the floorplan and the project's own timing checks),
`skew_schedule.rst`, `integration.rst` (for chip integration),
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
early constraint checks of both levels. It took 25 minutes on 4 threads
from a clean clone.

The full build, outside CI:

    make signoff

It takes the partition to GDS, writes its hand-off views, signs it off, then
does the same for the top, and runs the project's own checks: the scan shift
simulation through every chain of both levels, the reset simulation, flat
timing across the hierarchy, the targets that `signoff` does not measure and
the skew schedule, and gathers the hand-off views of both levels with
`make handoff`. Each level's sign-off records its figures in
`runs/signoff.csv`. From an empty build folder on 12 threads
(`THREADS=12 make signoff`, run record `clean_build`) the partition took
35 minutes to GDS and 7 minutes to sign off, and the top about 2 h 15 min
to its Vt swaps, most of it in detailed routing: the top routes after the
tree and again in `5_4_fix`, `5_6_timing` and `5_8_finish`. Sign-off of
the top takes about 25 minutes and the own checks about 60 minutes more
(run record `release_1_0`). The router's result depends on the thread
count: at 12 threads the partition rebuilt its working run exactly, and at
8 threads it did not.

Other targets: `make bench` (the testbench alone), `make synth-pcu_port`,
`make place-pcu_port`, `make cts-pcu_port`, `make route-pcu_port`,
`make final-pcu_port`, `make views-pcu_port`, the same for `benxi_pcu`,
`make timing-final-pcu_port`, `make check-floorplan`, `make signoff-early`,
`make scan-shift-pcu_port`, `make reset-sim`, `make flat-timing`,
`make targets`, `make skew-schedule` and `make handoff`, with `test-`
targets that show each own check failing on bad inputs.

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
