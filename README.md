# Benxi-PCU

Benxi-PCU is the per-packet protocol compare unit of a serial-port tester. It
receives 16 lanes as four ports of four lanes, deskews them, finds each
packet's start, removes idle and skip symbols, and compares every packet with
the expected packet that the pattern memory controller queued for it. Each
port is a hardened partition (`pcu_port`, placed four times). The top level
(`benxi_pcu`) holds twelve queue SRAMs, two fail-log SRAMs, the AXI4-Lite
registers and the pass and fail flags. The target is ASAP7 at 1.0 GHz at the
slow corner (SS, 0.63 V, 100 C).

![Routed top level, 669.6 x 133.9 um: four partitions along the south edge, the queue SRAMs and fail logs along the north edge, M6 and M7 over them](runs/benxi_pcu_route.png)

The picture is the routed top of run `benxi_pcu_route_repairs` (RTL of
commit c71b25d, flow of commit 7bc6dbb): the four `pcu_port` partitions in
a row along the south edge, each port's three queue SRAMs above it, the two
fail logs between ports 0 and 1 and between ports 2 and 3, and the top's M6
and M7 routes. The routed partition of run `pcu_port_route_repairs` is in
`runs/pcu_port_route.png`.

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
from a clean clone on 12 threads (run record `port_fault_repairs`). The
partition (run `pcu_port_route_repairs`) was built to GDS; signed off with
the bench of commit 6014e38 it gives `SIGNOFF OPEN pcu_port: 26 passed;
open: goals`, on a die of 9,223.0 um2 against the 8,860 um2 set at the
freeze (`signoff/pending`). Setup is +1.9 ps at SS and hold +1.4 ps at FF,
static drop 0.26%, power 15.93 mW.

The top of the same clone (run `benxi_pcu_route_repairs`) was finished in a
later session with two flow changes, each of which the build resumed from:
the power stage takes channels that hold two core-grid straps of a net
(commit 88fbed3), and a new stage `5_9_eco` repairs the clock slew, hold and
static drop that sign-off of the earlier result failed (commit 7bc6dbb;
constraints guide, Repair after routing). Its sign-off gives
`SIGNOFF FAIL benxi_pcu: 26 passed; failed: clocks; open: levels, goals`:

- `clocks` fails on one item, the `core_clk` port skew at SS, 52.9 ps
  against 50 ps at the four scan lockup latches at the die's west edge
  (36.1 ps at TT and 31.9 ps at FF pass). It is in `signoff/pending` with
  its cause; the top is therefore not signed off.
- `levels` is open on the partition's goal and `goals` on the top's die,
  89,672.8 um2 against 87,000 um2.
- Setup is +3.5 ps at SS and hold +3.0 ps at FF, clock slew 54.9 ps at TT,
  static drop 1.87%, DRC, LVS, equivalence, gate-level simulation,
  crossings, bench, coverage and mutants pass; power 207.6 mW.

The project's own checks of both levels pass (scan shift, reset
simulation, flat timing, offset reports) apart from `make targets`, which
fails on `cfg_clk` skew across the hierarchy (140.8 ps against 100 ps) and
on the core reset synchronizer's offset (19.5 ps from its plan at SS,
15.6 ps at TT, against 15 ps); both are in `signoff/pending`. Top-level
figures rest on the SRAMs' typical-only views and the partition's Liberty
views, so they are estimates.

The partition's Liberty view reads about 18 ps late at FF because the
installed model writer builds each clock-to-output table from the latest
arrival only (constraints guide, Repair after routing); this is a limit of
the tool, and flat timing is the check for those paths. Release 1.0
(commit e1923a5, run record `release_1_0`) is still the last release.

The RTL was frozen at commit 125a74b. The changes that followed, each for a
failing test or a report, are listed in the specification (RTL freeze): the
assertions are armed after four reset cycles, the stream inputs land in
port registers, and the five repairs above.

| Target (requirements) | Limit | Measured | Run | State |
|---|---|---|---|---|
| Clock, partition | 1.0 GHz at SS | setup +1.9 ps func and shift at SS; hold +1.4 ps at FF (sign-off) | `pcu_port_route_repairs` | met |
| Clock, top | 1.0 GHz at SS | setup +3.5 ps func at SS; hold +3.0 ps at FF (sign-off) | `benxi_pcu_route_repairs` | met |
| Flat timing across the hierarchy | met | func SS setup +1.9 ps, hold +6.0 ps; FF hold +3.0 ps in both modes (`make flat-timing`) | both routed levels of the repaired RTL | met |
| Utilization, partition | 58% | 57.9% at floorplan, 66.4% routed (`make targets`) | `pcu_port_route_repairs` | met at floorplan |
| Utilization, top | 52% | 51.8% at floorplan, 53.6% routed (`make targets`) | `benxi_pcu_route_repairs` | met at floorplan |
| Die area goal | 8,860 um2 partition, 87,000 um2 top | 9,223.0 um2 and 89,672.8 um2 (sign-off) | `pcu_port_route_repairs`, `benxi_pcu_route_repairs` | missed at both levels with the repaired RTL's cells at 58% and 52% (`signoff/pending`) |
| Channels between partitions | at most 10 um | 6.192 um | `benxi_pcu_route_repairs` | met |
| Expected-queue read | at most 4 cycles | 4 cycles, RTL assertion in every bench run | bench | met |
| Fail flag from EB read | at most 10 cycles | 8 at most at the minimum packet gap (`workload`, `fail_log`) and 9 at most in any run (`sop_offsets`), from the EB read to the flag pin on all 5,703 timed flags of `tb/run_bench.sh`; not timed in the sign-off bench or on netlists | `fail_flag_latency` | met in RTL simulation |
| Throughput, slowest port | at least 0.999 words/cycle | 0.99972 (`tb/run_bench.sh`), 0.99953 (sign-off bench) | bench `workload` | met |
| SLVT share | at most 25% | 0% on both levels | `make targets` | met |
| Hold buffers, partition | under 10% of cell area | 6.93% of cell area (`make targets`) | `pcu_port_route_repairs` | met |
| Hold buffers, top | under 10% of cell area | 8.53% of cell area (`make targets`) | `benxi_pcu_route_repairs` | met |
| Skew within the partition, apart from offsets | 80 ps | 26.8 ps `core_clk`, 38.2 ps `rx_clk` at SS | `make targets`, `pcu_port_route_repairs` | met |
| Skew across the hierarchy | 100 ps | `cfg_clk` 140.8 ps at SS; `core_clk` 90.5 ps and the receive clocks 38.5 ps at most pass | `make targets`, `benxi_pcu_route_repairs` | open (`signoff/pending`) |
| Insertion | 600 ps `core_clk`, 350 ps `rx_clk` | 511.1 ps `core_clk`, 328.3 ps at most on the receive clocks, at SS | `make targets`, `benxi_pcu_route_repairs` | met |
| Skew schedule, within 15 ps of plan at SS and FF | PHY -150, A2 +50, SRAM -100, reset synchronizer -100, partition pins | every offset within 10 ps of plan at SS, TT and FF but the core reset synchronizer's: -19.5 ps from plan at SS, -15.6 ps at TT, -13.6 ps at FF | `make targets`, `benxi_pcu_route_repairs` | open (`signoff/pending`) |
| Static IR drop | 1% partition, 2% top, 3% in sum | 0.26% partition, 1.87% top, 2.13% in sum | sign-off of both levels, `pcu_port_route_repairs`, `benxi_pcu_route_repairs` | met |
| Scan shift simulation, every chain | passes | passes on both routed levels of the repaired RTL (Verilator) | `make scan-shift-*` | met |
| Four-state reset simulation | no unknown control output | passes | `make reset-sim` | met |
| Coverage, partition and top | 90% lines and branches | 99.6% and 98.4%; 99.6% and 98.8% | sign-off, `pcu_port_route_repairs`, `benxi_pcu_route_repairs` | met |
| Mutants caught, partition and top | 26 of 30, 14 of 20 | 27 and 14; 27 and 17 | sign-off, `pcu_port_route_repairs`, `benxi_pcu_route_repairs` | met |
| Sign-off (`signoff run`) | SIGNOFF PASS | partition: SIGNOFF OPEN, 26 passed, open on `goals` (bench of commit 6014e38); top: SIGNOFF FAIL, 26 passed, failed on `clocks` (`core_clk` port skew at SS, 52.9 ps against 50 ps), open on `levels` and `goals` | `pcu_port_route_repairs`, `benxi_pcu_route_repairs` | open |

Rows naming run `pcu_port_route_repairs` come from the `make signoff` of
commit c71b25d; later commits change no partition script or RTL. Rows naming
`benxi_pcu_route_repairs` come from the top of the same clone, finished with
the flow of commit 7bc6dbb (run record `port_fault_repairs`); later commits
change no flow script or RTL.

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
35 minutes to GDS and 7 minutes to sign off. The top of run
`benxi_pcu_route_repairs` took about 55 minutes to the end of its first detailed
route and about three hours more for the stages after it on 12 threads, most of it
in detailed routing: the top routes after the tree and again in `5_4_fix`,
`5_6_timing`, `5_8_finish` and `5_9_eco`, about 40 minutes each. Sign-off of
the top took 22 minutes on 10 threads, and the own checks about 50 minutes
on 4 threads beside it (run record `port_fault_repairs`). The router's result depends on the thread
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
