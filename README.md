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
commit c71b25d, flow of commit 7bc6dbb, before the repairs of the last
two run records): the four `pcu_port` partitions in
a row along the south edge, each port's three queue SRAMs above it, the two
fail logs between ports 0 and 1 and between ports 2 and 3, and the top's M6
and M7 routes, on the RTL before the last two repairs. The routed partition
of run `pcu_port_start_queue` (this RTL) is in `runs/pcu_port_route.png`, and
the placed top on its outline in `runs/benxi_pcu_place.png`.

## Status

The RTL at this commit carries nine repairs after the freeze, each for a
fault that a report showed at the ports with input that the interface
specification allows (run records `port_fault_repairs`,
`start_queue_skip_column` and `start_queue_rebuild`; specification, RTL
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
  inside a word, and across a skip column between words;
- the partition's start queue is refilled against the starts taken in the
  same cycle, so that starts in consecutive words keep two starts queued;
- a skip column is taken with the word before it only when it is dropped or
  a start pattern can span it, so that a column no longer costs a cycle
  without a read and a lane at six words of skew no longer overflows on
  an idle link;
- a start that enters the partition behind one that it still holds counts
  for the hit in S1, so that a word with a lost start and a match, which
  takes two starts, no longer leaves a later start without its expected
  packet;
- only words that continue an open packet count towards the reads that the
  packet being read still lacks, so that a run of kept bytes after a short
  packet no longer holds S1 and S2 for a cycle.

All twenty bench runs pass (`tb/run_bench.sh`). Eight of them are new for
these faults: four fail on the RTL of commit 1f25332, two (`start_burst`,
`idle_skew`) on that of commit 087c93e and one (`lost_start_burst`) on that
of commit b46d499. `kept_run_holds` was added for a surviving mutant of the
partition's mutation check.

The partition was laid out once on this RTL with the flow of this commit
(run `pcu_port_start_queue`, 15 threads, run record `start_queue_rebuild`,
picture `runs/pcu_port_route.png`). Its floorplan now leaves the top legal
channels of 8.352 um, and its die is 8,848.8 um2, under the goal of
8,860 um2, because the floorplan counts the cells without the synthesis
buffers that placement rebuilds. Sign-off gives `SIGNOFF FAIL pcu_port: 21
passed; failed: routing, drc, lvs, slack, electrical, goals`:

- `slack`: setup -43.9 ps at SS in both modes (236 endpoints, worst from
  the buffer rows into the start search), and hold -12.2 ps at FF and
  -9.4 ps at TT in shift mode on `scan_en` to buffer-row `SE` pins.
- `electrical`: 12 pins over the 320 ps slew limit, worst 362 ps at the
  input of a PHY capture delay cell.
- `routing`, `drc` and `lvs`: 32 router markers left, among them two shorts,
  all within the PHY capture rows beside the south-edge pins of lanes 0
  and 1 (x 43 to 62 um, y 5 to 8 um).
- `goals` fails only because the die goal is met while its pending row was
  still listed; the row is now removed.
- Bench, coverage, mutants, equivalence, gate-level simulation, crossings,
  clocks, placement, grid, power (16.5 mW) and static drop pass.

The cause of the misses is the density that the die goal asks for: the
placed cells fill 62% of the core, against 59% in the build of commit
b46d499, and the hold delay cells and repair buffers crowd the PHY capture
rows. The routed setup before the repair after routing was -57.4 ps. A
build of the same flow that counts the buffers (59% placed, die
9,214.1 um2) reached -43.7 ps on its global routes against -135.8 ps, but
was stopped before detailed routing. Closing the partition at the goal's
density needs the capture rows spread, and is open.

The top was not laid out on this RTL. Its floorplan on the partition's
outline passes: die 657.504 x 131.490 um (86,455.2 um2, goal 87,000 um2) at
52.0%, channels of 8.352 um, and placement at +48.2 ps of setup and +3.8 ps
of hold at SS on the partition's placed views (`runs/benxi_pcu_place.png`).
A first top build on the partition of 0.54 um margins reached the
repair after its first detailed route before that partition was given up
(run record `start_queue_rebuild`). Its tree stage put every scheduled
offset within 8.5 ps of plan, and its `cfg_clk` flops spread from 468.8 to
678.4 ps at SS on placement estimates, over the 100 ps target before any
repair after routing. The top's items in `signoff/pending` (port skew of
the lockup latches, the reset synchronizer's offset, `cfg_clk` skew across
the hierarchy and the top's die) therefore stay open and unmeasured on
this RTL. The top's last layout and sign-off are those of run
`benxi_pcu_route_repairs` on the RTL of commit c71b25d. Top-level figures
rest on the SRAMs' typical-only views and the partition's Liberty views, so
they are estimates.

The partition's Liberty view reads about 18 ps late at FF because the
installed model writer builds each clock-to-output table from the latest
arrival only (constraints guide, Repair after routing); this is a limit of
the tool, and flat timing is the check for those paths. Release 1.0
(commit e1923a5, run record `release_1_0`) is still the last release.

The RTL was frozen at commit 125a74b. The changes that followed, each for a
failing test or a report, are listed in the specification (RTL freeze): the
assertions are armed after four reset cycles, the stream inputs land in
port registers, and the nine repairs above.

| Target (requirements) | Limit | Measured | Run | State |
|---|---|---|---|---|
| Clock, partition | 1.0 GHz at SS | setup -43.9 ps at SS in both modes; hold -12.2 ps shift at FF, -9.4 ps shift at TT (sign-off) | `pcu_port_start_queue` | open: missed |
| Clock, top | 1.0 GHz at SS | not laid out on this RTL; placement +48.2 ps on the partition's placed views; earlier RTL setup +3.5 ps, hold +3.0 ps (sign-off) | `benxi_pcu_start_queue_place`, `benxi_pcu_route_repairs` | open |
| Flat timing across the hierarchy | met | not run on this RTL (no routed top); earlier RTL func SS setup +1.9 ps, hold +6.0 ps | `benxi_pcu_route_repairs` | open on this RTL |
| Utilization, partition | 58% | 57.9% at floorplan (4,863.7 um2 of cells without the synthesis buffers), 68.8% routed (sign-off cell area 5,778.4 um2) | `pcu_port_start_queue` | met at floorplan |
| Utilization, top | 52% | 52.0% at floorplan on this RTL | `benxi_pcu_start_queue_place` | met at floorplan |
| Die area goal | 8,860 um2 partition, 87,000 um2 top | 8,848.8 um2 (sign-off); top 86,455.2 um2 at its floorplan, not routed | `pcu_port_start_queue`, `benxi_pcu_start_queue_place` | partition met; top open until laid out |
| Channels between partitions | at most 10 um | 8.352 um | `benxi_pcu_start_queue_place` | met |
| Expected-queue read | at most 4 cycles | 4 cycles, RTL assertion in every bench run | bench | met |
| Fail flag from EB read | at most 10 cycles | 8 at most at the minimum packet gap (`workload`, `fail_log`) and 9 at most in any run (`sop_offsets`), from the EB read to the flag pin on all 5,703 timed flags of `tb/run_bench.sh`; not timed in the sign-off bench or on netlists | `fail_flag_latency` | met in RTL simulation |
| Throughput, slowest port | at least 0.999 words/cycle | 0.99972 (`tb/run_bench.sh`), 0.99953 (sign-off bench) | bench `workload` | met |
| SLVT share | at most 25% | 0% on both levels | `make targets` | met |
| Hold buffers, partition | under 10% of cell area | not measured on the routed partition of this RTL; 4.56% after the tree on the RTL of commit 4647f80 | `pcu_port_route_rebuild` | open |
| Hold buffers, top | under 10% of cell area | 8.53% of cell area (`make targets`) | `benxi_pcu_route_repairs` | met |
| Skew within the partition, apart from offsets | 80 ps | not measured on this build; 26.8 ps `core_clk`, 38.2 ps `rx_clk` at SS on earlier RTL | `pcu_port_route_repairs` | open on this RTL |
| Skew across the hierarchy | 100 ps | `cfg_clk` 140.8 ps at SS; `core_clk` 90.5 ps and the receive clocks 38.5 ps at most pass | `make targets`, `benxi_pcu_route_repairs` | open (`signoff/pending`) |
| Insertion | 600 ps `core_clk`, 350 ps `rx_clk` | 511.1 ps `core_clk`, 328.3 ps at most on the receive clocks, at SS | `make targets`, `benxi_pcu_route_repairs` | met |
| Skew schedule, within 15 ps of plan at SS and FF | PHY -150, A2 +50, SRAM -100, reset synchronizer -100, partition pins | every offset within 10 ps of plan at SS, TT and FF but the core reset synchronizer's: -19.5 ps from plan at SS, -15.6 ps at TT, -13.6 ps at FF | `make targets`, `benxi_pcu_route_repairs` | open (`signoff/pending`) |
| Static IR drop | 1% partition, 2% top, 3% in sum | partition passes sign-off's `ir` (this RTL); 1.87% top, 2.13% in sum on the earlier RTL | `pcu_port_start_queue`, `benxi_pcu_route_repairs` | partition met; top open on this RTL |
| Scan shift simulation, every chain | passes | not run on the routed partition of this RTL; passed on both routed levels of the earlier RTL | `make scan-shift-*` | open on this RTL |
| Four-state reset simulation | no unknown control output | passes | `make reset-sim` | met |
| Coverage, partition and top | 90% lines and branches | partition passes sign-off's `coverage` (this RTL); top passes in CI (this RTL) | `pcu_port_start_queue`, `make check` | met |
| Mutants caught, partition and top | 26 of 30, 14 of 20 | both pass (sign-off of the partition, `make check` of both at commit af2dc6b); partition control class 14 of 20, all 27 of 30 | `pcu_port_start_queue` | met |
| Sign-off (`signoff run`) | SIGNOFF PASS | partition: SIGNOFF FAIL, 21 passed, failed on `routing`, `drc`, `lvs`, `slack`, `electrical` and `goals` (a stale pending row); top: not laid out on this RTL | `pcu_port_start_queue` | open |

Rows naming `pcu_port_start_queue` or `benxi_pcu_start_queue_place` are of
this RTL and flow (sign-off run in a clone of commit ed5e1c4, whose later
commits change only documents and records). Rows naming
`pcu_port_route_rebuild`, `pcu_port_route_repairs` or
`benxi_pcu_route_repairs` are of earlier RTL and are kept where this RTL has
no figure yet.

With gaps shorter than the 16 fill bytes that the interface specification
requires between packets, a second start in the same word is missed. Each
such gap can also hold the elastic buffer read for a cycle, which stays in
the buffers until a skip column is dropped, so that repeated short gaps
overflow them. The interface specification states the minimum gap and both
effects.

The partition has 32,119 cells after synthesis and the top 16,716 (RTL of
commit 3123759), against estimates of 22,000 and 15,000; the design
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
