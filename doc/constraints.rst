Benxi-PCU constraints and floorplan
===================================

Benxi-PCU is built at two levels, the partition ``pcu_port`` and the top level
``benxi_pcu``, each in two modes, ``func`` and ``shift``. Each level and mode
has a separate SDC in ``constraints/``. Times are in ps and capacitances in fF,
as in the ASAP7 Liberty files. Setup is timed at SS (0.63 V, 100 C) and hold
at FF.

.. list-table::
   :header-rows: 1

   * - File
     - Level
     - Mode
   * - ``constraints/pcu_port.func.sdc``
     - partition
     - functional
   * - ``constraints/pcu_port.shift.sdc``
     - partition
     - scan shift
   * - ``constraints/benxi_pcu.func.sdc``
     - top
     - functional
   * - ``constraints/benxi_pcu.shift.sdc``
     - top
     - scan shift


Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Level
     - ``func`` period
     - ``shift`` period
     - Setup, hold uncertainty
   * - ``core_clk``
     - both
     - 1,000 ps
     - 10,000 ps
     - 30 ps, 10 ps
   * - ``cfg_clk``
     - top
     - 2,000 ps
     - 10,000 ps
     - 60 ps, 10 ps
   * - ``rx_clk0`` to ``rx_clk3``
     - top
     - 999.7 ps
     - 10,000 ps
     - 30 ps, 10 ps
   * - ``rx_clk``
     - partition
     - 999.7 ps
     - 10,000 ps
     - 30 ps, 10 ps

``cfg_clk`` comes from the same PLL as ``core_clk`` with rising edges aligned,
so paths between the two are timed in full. The receive clocks are
asynchronous to ``core_clk`` and to each other. There are no clock groups,
because every crossing keeps a bound (see Exceptions).

Every SDC sets 5% derates, early and late, on cells and nets. The SRAM
Liberty files have a typical view only, so the top's SDC derates
``fakeregfile_128x64`` and ``fakeram_256x64`` by 10%, and every figure that
depends on them is an estimate. Every input is driven by
``BUFx2_ASAP7_75t_R`` and every output drives 10 fF.


Port budgets at the top
-----------------------

The top's budgets are the specification's limits. Each counts from the mean
clock arrival at the registers (``at_mean_arrival`` in the SDC), except the
PHY data, which are timed against their ``rx_clkN`` pin.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input, min and max
     - Output, min and max
   * - ``phy_dataN``, ``phy_ctrlN``
     - ``rx_clkN`` pin
     - 0, 400
     -
   * - ``axisN_*``
     - ``core_clk``
     - 0, 450
     - 0, 500
   * - ``flag_pass``, ``flag_fail``
     - ``core_clk``
     -
     - 0, 500
   * - ``axil_*``
     - ``cfg_clk``
     - 0, 900
     - 0, 1,000
   * - ``scan_*`` (``shift``)
     - per chain
     - 0, 4,000
     - 0, 4,000

In ``shift`` the functional ports keep their functional budgets in ps, the
PHY data counted from the mean arrival of their clock like every other port.
In ``func`` the scan ports get 500 ps in and 300 ps out on their chain's
clock. The output budget is short because chains 0 to 3 and 5 end in a
lockup latch that opens on the falling edge. Chain 4 starts and ends in a top
register on ``rx_clk0`` and ``rx_clk3``, which the budgets count from. Before
those registers, chain 4 began and ended inside the partitions, and sign-off
read -252.7 ps of setup at ``scan_out[4]`` and -124.9 ps of hold at
``scan_in[4]`` (run ``benxi_pcu_route_second``), because the partitions'
receive insertion of about 290 ps fell inside the budgets.

The reset pins are asynchronous. ``rx_rst_n0`` to ``rx_rst_n3`` reach only the
partitions' synchronizers and are timed by their bound alone. ``core_rst_n``
also gates ``axisN_tready``, and ``cfg_rst_n`` the AXI4-Lite ready and valid
outputs. These outputs fall with the pin, so the pins get a budget of 0 to
100 ps on ``cfg_clk``. Because the edges of
``cfg_clk`` coincide with every other ``core_clk`` edge, that leaves 370 ps to
``axisN_tready`` and 840 ps to the AXI4-Lite outputs. Anchored on
``core_clk``, the paths to the ``cfg_clk`` outputs would get less than
nothing.


Port budgets of the partition
-----------------------------

The partition's budgets are derived from the top's budgets and from what lies
between the two levels. Every path that crosses the boundary falls in one of
four groups:

* The PHY data enter the partition's south edge straight from the top's
  south edge, a few um away, beside the ``rx_clk`` pin.
* ``flag_`` is driven by the partition's C2 register through wire and buffers
  only, up to the top's north edge.
* The queue read crosses from the SRAMs on the north edge down into the
  partition's input register.
* Configuration, status, queue requests and fail records are ``core_clk``
  register-to-register paths between the levels, which share the period
  equally.

.. list-table::
   :header-rows: 1
   :widths: 30 8 12 12 38

   * - Ports
     - Dir
     - Max (ps)
     - Min (ps)
     - Derivation
   * - ``phy_data``, ``phy_ctrl``
     - in
     - 420
     - -20
     - The top's 400 ps against ``rx_clkN``, with 20 ps each way for the
       difference between the top's port buffers on data and clock.
       Timed against the ``rx_clk`` pin.
   * - ``xq_rd_ok``, ``xq_rd_data``, ``xq_rd_mask``, ``xq_rd_count``,
       ``xq_rd_last``
     - in
     - 450
     - 0
     - SRAM clock to output 218 ps with its 10% derate (240 ps), about 150 ps
       of buffered wire over the 60 um from the macro's west edge to the
       partition's north edge, and 30 ps of skew between levels. The sum is
       420 ps, rounded up.
   * - ``xq_start_valid``, ``xq_start_ptr``, ``config_*``, ``core_rst_n``
     - in
     - 500
     - 0
     - Half the period. The other half, less 30 ps of uncertainty, is the
       partition's.
   * - ``xq_start_ready``, ``xq_rd_en``, ``xq_rd_ptr``, ``xq_release_ptr``,
       ``status_*``, ``fail_*``
     - out
     - 500
     - 0
     - Half the period, as for the inputs.
   * - ``flag_pass``, ``flag_fail``
     - out
     - 650
     - 0
     - The top's 500 ps, plus about 150 ps for the top's wire and buffers over
       the 70 um from the partition's north edge to the die's north edge.
       The partition keeps 320 ps for its C2 register and the wire to its pin.
   * - ``scan_in``, ``scan_out``
     - in, out
     - 600, 200
     - 0
     - Chains 0 to 3 are on ``core_clk``, chain 4 on ``rx_clk``. The
       lockup latch launches ``scan_out`` on the falling edge, and with
       300 ps outside the partition was 42 ps short on its global routes.
       ``scan_in`` reaches only the first flop of its chain and had 250 ps
       to spare at 500 ps, so it gives 100 ps to ``scan_out``. In ``shift``,
       4,000 ps both ways, with ``scan_en`` at 4,000 ps on ``core_clk``.

The minimum of 0 on the register-to-register paths rests on the top's own
clock to output and port buffer, about 30 ps at FF, which covers the 30 ps
to which registers on either side of the boundary are balanced.


Exceptions
----------

.. list-table::
   :header-rows: 1
   :widths: 35 20 45

   * - Exception
     - Where
     - Reason
   * - ``set_case_analysis 0`` on ``scan_en``
     - ``func``, both levels
     - Functional mode never shifts the chains.
   * - ``set_max_delay 800 -ignore_clock_latency`` and
       ``set_false_path -hold`` between ``rx_clk`` and ``core_clk``, both ways
     - partition, both modes
     - The clocks are asynchronous. The bound keeps the bits of a Gray
       pointer within one ``rx_clk`` period. In ``shift`` the exceptions
       name the registers of each clock, so that ``scan_en`` is timed to both
       clocks in full.
   * - The same bound on ``rx_rst_n`` (partition), on ``rx_rst_n0`` to
       ``rx_rst_n3``, and on the paths from ``core_rst_n`` and ``cfg_rst_n``
       into registers (top)
     - both modes
     - The reset pins are raw and enter two-flop synchronizers. Their input
       delays only anchor the paths, so that ``check_setup`` counts the
       synchronizers as constrained.

In ``shift``, ``scan_en`` has no case analysis. Held at 1, it would stop every
clock gate's output in OpenSTA and leave the gated flops untimed, so shift and
capture are both timed at 100 MHz instead.


Floorplan
---------

The design specification sets the shapes and the targets: a 5:1 strip, 58%
utilization in the partitions and 52% at the top, channels of at most 10 um
between partitions.
The flow computes the sizes from each synthesis of each level. The
partition's numbers below come from the RTL of commit 3123759.

Partition
~~~~~~~~~

The core holds the cell area after the scan flop swap at 58%. The synthesis
buffers are removed before the area is counted, because placement rebuilds
them only where timing needs them: ABC's speed script adds about 2,900
buffers (213 um2), and the placed area came back to within 3 um2 of the
buffered netlist's. The core is 148.176 um wide, the smallest width near
the specification's aspect of 45 by 116 um that leaves the top's channels
between one M5 strap pitch (5.472 um) and 10 um, and its rows give 58%.
The rows sit 1.08 um inside the die. At 0.54 um the edge rails kept their
vias, but the detailed router left 116 of its 226 markers within 10 um of
the PHY pins on the south edge.

.. list-table::
   :header-rows: 1

   * - Step
     - Value
   * - Cells after synthesis
     - 32,119 (estimate 22,000, ceiling 44,000)
   * - Cell area after the scan flop swap
     - 5,077.0 um2, of which 2,904 buffers take 213.3 um2
   * - Cell area that sizes the core
     - 4,863.7 um2
   * - Core at 58%
     - 148.176 x 56.700 um, 210 rows, 57.9%
   * - Die
     - 150.336 x 58.860 um, 8,848.8 um2 (goal 8,860 um2)
   * - Channel at the top
     - 8.352 um

Data flow north. The PHY pins sit on the south edge in lane order, lanes 0
and 1 west of ``rx_clk`` and lanes 2 and 3 east of it, with ``rx_clk`` at the
middle of the edge and ``rx_rst_n`` 1 um west of it. On the north edge,
``config_`` and ``status_`` are west of the middle, toward the top's register
block at the west end, ``core_clk`` and ``core_rst_n`` are at the middle, and
``xq_`` is east of it under the port's queue SRAMs, followed by ``fail_`` and
``flag_``. ``scan_en`` and ``scan_in`` enter on the west edge and ``scan_out``
leaves on the east edge, so that the top joins the chains from one partition
to the next. Signals route on M2 to M5, pins are on M4 and M5.

The fail records of ports 0 and 2 end about 10 um from their log, over the
next channel. Ports 1 and 3 share the same pin plan, so their records cross
their own partition's width at the top to reach the log to their west.

Pin pitch. The top reaches a north pin in one of two ways: down M5 from its
own rows north of the partition, or from an M7 track over the partition by
a V6, a short M6 jog and a V5. In the second case each pin needs an M7 track
of its own (64 nm pitch), and the M6 landings of neighbouring pins must keep
their 40 nm line-end spacing. Four M5 tracks (192 nm, three M7 tracks) is the
least pitch that gives both, and it is taken as a floor. Since the pitch is
at least three M7 tracks, each pin has an M7 track within half a track of it
whatever the partition's offset against the top's M7 grid, which differs
between ports 0 and 2 and ports 1 and 3 by half a track. Each group is spread
evenly over the free tracks of its part of the edge (the strap tracks are
left out, see below), so the pitch varies within a group:

.. list-table::
   :header-rows: 1

   * - Group
     - Edge
     - Span (um)
     - Pins
     - Least pitch (M5 tracks)
     - Mean pitch (M5 tracks)
   * - ``config_``, ``status_``
     - north
     - 1.740 to 74.220
     - 264
     - 5
     - 5.7
   * - ``xq_``, ``fail_``, ``flag_``
     - north
     - 78.348 to 150.972
     - 244
     - 5
     - 6.2
   * - PHY lanes 0 and 1
     - south
     - 46.620 to 74.220
     - 72
     - 7
     - 8.1
   * - PHY lanes 2 and 3
     - south
     - 78.348 to 105.852
     - 72
     - 7
     - 8.1

The earlier plan packed each group end to end at two tracks (96 nm). The
top then had to come down to most pins by V5 and V6 over the partition, and
its detailed route left 9,327 markers there (run ``benxi_pcu_route_second``).

The pins stay off the tracks of the partition's M5 straps, with 96 nm to
spare on either side. The top's M5 straps stand on the same tracks north and
south of every partition (see Top level), so no strap stands in front of a
pin. A pin is 24 nm wide and 192 nm long, on M5 at the die edge.

The grid has M1 and M2 followpins and M5 straps of 0.12 um at a 5.472 um
pitch (114 tracks), which are the block's supply pins.

Top level
~~~~~~~~~

The top's utilization counts its own cells, the SRAMs and the four partition
footprints over its core. The die is 5:1 with the core 2.16 um inside it, so
that for a core area A the die height h solves (5h - 4.32)(h - 4.32) = A. The
partition row needs a width of 20 um at the west end, four partitions, three
channels and 4 um at the east end. Where that is wider than the strip
from the area, the strip is widened and the utilization falls below 52%.
The partitions repeat at the largest whole number of M5 strap pitches that
keeps the channels at 10 um or less, and the channel must be at least one
strap pitch wide so that a strap of the top's grid stands in it. For the
partition of 150.336 um that is 29 pitches (158.688 um), with channels of
8.352 um. The first partition is placed on the M5 track grid (22.176 um),
and since the step is a whole number of tracks (3,306), every partition pin
lies on a top M5 track. The macro stage stops if one does not.

.. list-table::
   :header-rows: 1

   * - Step
     - Value
   * - Top cells after the scan flop swap
     - 2,986.4 um2
   * - SRAMs
     - 4,775.2 um2 (12 x 8.36 x 33.6 um and 2 x 16.72 x 42 um)
   * - Partition footprints
     - 35,395.1 um2 (4 x 150.336 x 58.860 um)
   * - Core at 52%
     - 653.184 x 127.170 um, 52.0%
   * - Die
     - 657.504 x 131.490 um, 86,455.2 um2 (goal 87,000 um2)
   * - Partition row
     - 20 + 4 x 150.336 + 3 x 8.352 + 4 = 650.4 um, within the core's 653.2 um

The partitions sit in R0 along the south edge of the core, in name order
from west to east, starting 20 um from the core's west edge with 8.352 um
channels. The table gives the top's floorplan on the partition of run
``pcu_port_start_queue``.
They stand 4.32 um (sixteen rows) above the core's south edge. The tap
stage cuts the rows within 2 um of a macro, so eight rows stay below the
partitions, and they hold the port buffers of the PHY and receive pins,
which meet partition pins only. A multiple of 2.16 um keeps the partitions
on both the rows and the M4 tracks.
The AXI4-Lite slave and the registers fill the west end. Each port's three
queue SRAMs sit on the north edge over the east half of their partition, in
R0 with a 12 um gap to the west of each, since their pins are on the west
edge and face the address, write and read-out logic there. An SRAM belongs to
the partition that its read data reach. Fail log 0 sits over the channel
between ports 0 and 1, log 1 over the channel between ports 2 and 3, both
mirrored (MY) so that their pins face east into the next port's west half,
where the record FIFOs and the writer are placed. Cells keep 2 um from the
SRAMs and 1 um from the partitions.

Each PHY pin, ``rx_clkN`` and ``rx_rst_nN`` sit on the south edge straight
below the partition pin they feed. ``axisN_`` and the port's flags are on the
north edge over its queue SRAMs. ``core_clk`` and ``cfg_clk`` enter at the
middle of the north edge with ``core_rst_n`` beside them. The AXI4-Lite pins,
``cfg_rst_n`` and the scan pins are on the west edge, except ``scan_out[4]``,
which leaves on the east edge because the receive chain ends in the last
partition. The top routes signals on M2 to M7 and over the partitions on M6
and M7.

The grid has followpins in the top's rows, M5 straps at 5.472 um, M6
straps at 10.8 um, M7 straps of 0.544 um and an M8 and M9 mesh of 1.6 um
straps, all at 21.6 um. The M5 straps are offset so that they stand on the
partitions' own strap tracks, which the pin plan keeps free, and the power
stage stops if one does not.
The partitions' M5 straps join the M6 straps that cross them. Each SRAM has
a grid of its own: M5 straps every 2.16 um over the macro with vias to every
M4 rail, M6 and M7 straps every 4.32 um, and vias from M7 to the M8 straps,
which cross every macro. With only the core grid's M5 straps over its rails,
one or two to a macro, an SRAM saw 8.95% of static drop (run
``benxi_pcu_route_second``). The port rows are fed by their own followpins,
which the top's M5 straps on the partitions' strap tracks cross every
5.472 um.

The SRAM grids reached the mesh only where one M8 strap of each net crossed
a macro, so the whole macro current ran through the V7 arrays on two of its
0.288 um M7 straps and up to 12 um along them, and the top still dropped
6.94% (run ``benxi_pcu_route_third``). After routing, the ``5_5_power``
stage adds M8 straps of both nets between the mesh's own M8 straps over the
whole core, 1.6 um wide and 1 um from every other M8 shape, with V8 arrays
to every M9 strap of the net and V7 arrays wherever a strap lies wholly on
an M7 strap of its net. M8 carries no signal, so these straps change no
routed wire. Each SRAM's ``BUFx24`` clock buffer stands 10 um below the
macro's top edge, below the ends of the core's M7 straps.

With M8 straps over the SRAM band alone, the worst drop moved to the top
rows of the channels between the SRAMs, 2.57% on VDD and 2.59% on VSS (run
``benxi_pcu_route_fix``). Each channel's rows took their supply from one
0.12 um M5 strap of each net, through M1 and M2 rails 18 nm wide, so the
cells at a channel's far end, up to 6 um from its strap, saw the most
drop. The partitions' supply pins came next, at 2.04% on VSS, since their
current climbed the M7 straps up to 10.8 um to the nearest M8 strap.
``5_5_power`` therefore also adds M5 straps of each net in every channel
under 20 um wide, at the SRAM grids' pitch of 2.16 um from the westmost
existing strap of the net, each with that strap's V2 to V4 via stack at
every rail of its net, and draws the net's M6 straps in the channel across
them with V5 arrays. A channel wider than the core grid's strap pitch of
5.472 um holds two existing straps of a net, and a new strap within 0.5 um
of any existing M5 strap of either net is left out. On the build of the
repaired RTL (run ``benxi_pcu_route_repairs``) the eight 12 um channels
then had four or five straps of each net, and the two 9.9 um channels two. The channel straps cross signal wires on M3 to M6, so
the next stage, which routes every signal net again on its guides, routes
around them. A static-drop model of the routed top in OpenROAD's solver,
with sign-off's instance powers and sources, gave 18.0 mV before (sign-off:
18.0 mV) and 10.8 mV with both additions; sign-off of the result gave
1.45% on VDD and 1.58% on VSS (run ``benxi_pcu_route_grid``).

The core grid's M6 straps stand every 10.8 um from the core's bottom edge.
With the core 129.6 um high for the repaired RTL, the last one lies 10.3 um
under the core's top edge, so the top rows of each channel took their
supply up the channel's M5 straps from it. Sign-off of the build of the
repaired RTL before ``5_9_eco`` read its worst drop there, 2.07% on VSS
(14.5 mV at 162.054, 129.600 um), with cells 0.8 um from a strap at
13.8 mV. The SRAMs' own grids have M6 straps up to 2 um under their top
edges, joined through their M7 straps to the M8 straps over the SRAM band.
``5_9_eco`` draws the topmost M6 strap of each net of the SRAMs on both
sides of a channel into it, with a V5 array onto each M5 strap of the net
there. Where the two SRAMs' straps stand at the same height they are
joined across the channel; where they do not (the two channels beside the
fail logs, which are 8.4 um taller, so that their grids start lower), each stops 0.2 um from the channel's
middle. The next step, routing every signal net again, routes around them.
Sign-off of the result gave 1.75% on VDD and 1.87% on VSS (run
``benxi_pcu_route_repairs``), the worst now at (320.760, 129.060) um, in the
top rows east of port 1's queue SRAMs, outside any channel under 20 um.

The specification's limit of 3% static drop on each rail is the sum over
both levels, since a partition's drop adds to the top's at its pins. It is
shared as 2% at the top, measured with the partitions' and SRAMs' power
taken from the workload, and 1% inside the partition, measured at its own
M5 pins. The M6 to M7 vias are spaced at 0.34 by 0.08 um
and the M8 to M9 vias at 0.114 um, as the DRC deck needs. The M9 straps are
the level's supply pins.


Scan chains
-----------

Synthesis maps every flop to ``DFFHQNx1`` to ``DFFHQNx3``, with ``DFFHQx4``
barred because it has no scan twin. The flow swaps each for the ``SDFH`` of
the same drive and Vt by odb, keeping its name, since ``scan_replace`` fails on
ASAP7. After global placement the chains are stitched by location:

* Partition: the ``core_clk`` flops are cut into four bands of equal count
  from south to north, one per chain 0 to 3, and the ``rx_clk`` flops form
  chain 4. Each chain runs west to east in 2 um columns, up and down in turn.
* Top: chains 0 to 3 run through the partitions in row order, then through a
  band of top ``core_clk`` flops from east to west. Chain 4 starts in a top
  register on ``rx_clk0`` (``scan_rx_head``) followed by a lockup latch, runs
  through the partitions, and ends in a top register on ``rx_clk3``
  (``scan_rx_tail``), so that the ``scan_in[4]`` and ``scan_out[4]`` budgets
  count from registers at the top. After routing, an ``AO22`` on
  ``scan_en`` gives ``u_port0/scan_in[4]`` the ``scan_in[4]`` pin in
  functional mode, as the RTL does. The ``cfg_clk`` flops form chain 5.

Every chain ends in a ``DLLx1_ASAP7_75t_R`` lockup latch on its clock, placed
beside its ``scan_out`` pin. A synchronizer's first stage never ends a chain.
A flop that samples a raw reset pin or another clock's flop, or that the
synchronizer wrappers name ``stage1``, is moved back in its chain. The
chains invert at every ``SDFH``, since it has only ``QN``.


Running the flow
----------------

The flow runs ORFS for synthesis and then one OpenROAD session per stage, each
saving a database under ``build/NAME/``. Make redoes a stage only when the
content of its scripts, constraints or settings changes, or when the stage
before it was redone.

.. list-table::
   :header-rows: 1

   * - Target
     - Result
   * - ``make synth-pcu_port``, ``make synth-benxi_pcu``
     - ``1_synth.v``, the top with ``pcu_port`` as a black box
   * - ``make floorplan-NAME``
     - ``2_floorplan.odb`` after the scan swap, floorplan, macros (top),
       pins, taps and power grid
   * - ``make gpl-pcu_port``
     - ``3_1_global.odb``, through global placement
   * - ``make place-NAME``
     - ``3_place.odb`` after global placement, stitching, port buffers and
       electrical repair, setup repair and detailed placement, with timing
       reports at SS in both modes under ``build/NAME/reports``
   * - ``make abstract-pcu_port``
     - LEF and SS, TT and FF Liberty views of the placed partition, each
       written in a session of its own, which the top reads. They hold no
       clock insertion yet, so the top's timing through them is an estimate.
   * - ``make check-floorplan``, ``make check-floorplan-all``
     - ``scripts/check_floorplan.tcl`` on the placed partition, or on both
       placed levels
   * - ``make pictures``
     - ``runs/pcu_port_place.png`` and ``runs/benxi_pcu_place.png``
   * - ``make test-check-floorplan``
     - the same check on a broken copy of the partition, which it must fail

Each stage stops with an error on any of these: a constraint name that
matches nothing, an endpoint that ``check_setup`` finds unconstrained, a
macro that is unfixed, off the die or grid, overlapping another or in an
orientation other than R0 or MY, a supply pin off its net or a grid that
leaves a pin unreached, and a placement that ``check_placement`` rejects.

The floorplan check holds a placed level to its targets: utilization at the
floorplan within 0.5 points of the target, macro orientations and keep-outs,
channels of at most 10 um, pin sides and the middle positions of the clock
pins, the PHY lane order, the routing layer, every flop a scan flop, and
every chain traced from ``scan_out`` back to ``scan_in`` through a lockup
latch, covering every flop once.

The partition's hold repair after the tree does not start with
``repair_timing -hold``, which times the whole design again after each
trial and stood for over an hour on the repaired RTL. The PHY capture
registers are clocked early by plan, so each capture output first gets one
``HB4xp67`` ahead of all its buffer-row loads (``capture_delay.tcl``). The
endpoints still under 5 ps of hold then get delay cells at their own pins
in passes, each pass timing the design once (``hold_delay.tcl``), and the
tool's repair finds what is left. ``make targets`` counts both kinds of
cell as hold buffers. The repair at the global routes gives the
partition's endpoints under 8 ps of hold delay cells in the same way ahead
of the tool's repair, and repairs slew and capacitance with a margin of 15%,
since the extracted wires of the routed partition read up to 22% more slew
than its global routes.

A session that times both modes reads the shift constraints over the
functional ones. ``read_sdc`` adds to what it has read, so the flow frees
``scan_en`` before reading each mode's SDC, or the functional case analysis
would stay in force and leave the shift paths behind ``scan_en`` untimed.


Repair after routing
~~~~~~~~~~~~~~~~~~~~

The partition runs two stages on its routed database. ``5_3_eco`` swaps RVT
cells on failing setup paths and on the drivers of pins over the slew limit
for their LVT twins, which needs no new routing. ``5_4_finish`` extracts the
result and repairs slew and capacitance with 5% of margin, then gives the
endpoints under 8 ps of hold at FF delay cells in both modes while keeping
20 ps of setup slack. The nets that it changes are timed on placement
estimates, the others on their extracted wires. The new and resized cells
are placed with every other cell locked, and every signal net is routed
again on its guides, since a route of the changed nets alone, with the other
wires kept, took the whole block again on top of them.

The top's repair before routing works on the global routes with placement
estimates for the wires. After detailed routing the top runs seven more
stages on the routed database:

.. list-table::
   :header-rows: 1

   * - Stage
     - What it changes
   * - ``5_3_eco``
     - Swaps RVT cells on failing setup paths for their LVT twins, which
       have the same footprint and pins (the partition's ECO scripts).
   * - ``5_4_fix``
     - Extracts the routed top and repairs on those wires. Clock sinks over
       55 ps of slew at TT get a ``BUFx12`` at the centre of the slow
       sinks. The rx scan registers and the head's lockup latch get delay
       stages until they lie within half a stage of 300 ps at SS, the middle
       of the partitions' rx flop arrivals. A ``core_clk`` port register
       (a flop in the fan-in of an output or the fan-out of an input with a
       budget, through combinational cells) more than 40 ps after the mean
       ``core_clk`` arrival at SS moves to the buffer of its branch nearest
       to that mean. A partition ``core_clk`` pin more
       than half a stage behind the earliest loses the delay stage at the
       head of its chain. An ``AO22`` on ``scan_en`` gives
       ``u_port0/scan_in[4]`` the ``scan_in[4]`` pin in functional mode and
       the head's lockup latch in shift. Nets over the slew limit get a
       ``BUFx6f`` at their driver or at their slow sinks. Hold is repaired
       in both modes with 8 ps of margin, then setup. The new and moved
       cells are placed with every other cell locked, the changed nets get
       new global routes, and every signal net is routed again in detail on
       its guides.
   * - ``5_5_power``
     - Adds M8 straps over the core and M5 straps in the channels between
       the SRAMs (see Top level).
   * - ``5_6_timing``
     - Extracts the database of ``5_5_power`` and repairs once more on its
       wires. Clock pins still over 55 ps of slew at TT get a ``BUFx12``
       halfway between their driver and their centre. Intake 1's beat
       gate gets delay stages until its flops lie within 25 ps of the mean
       ``core_clk`` arrival. Each net over the slew limit gets a ``BUFx6f``
       halfway between its driver and its slow sinks. Setup is repaired
       with 5 ps of margin, hold in both modes with 8 ps while keeping
       15 ps of setup slack, with the partitions' delay arcs read early
       (see below). It then routes again as ``5_4_fix`` does.
   * - ``5_7_hold``
     - Swaps RVT cells on paths under 5 ps of setup to their LVT twins while
       hold keeps 2 ps or its value before, then the LVT cells on the data
       paths of endpoints under 3 ps of hold at FF to their RVT twins while
       setup at SS stays above 5 ps, then the SRAM clock branches' buffers
       to RVT (see below). Any swap that adds a pin over a slew or
       capacitance limit is undone. It reads the partitions' delay arcs
       early as ``5_6_timing`` does. Nothing is placed or routed again.
   * - ``5_8_finish``
     - Moves a port register still more than 45 ps after the mean
       ``core_clk`` arrival by the smallest step up its branch that brings
       it within 40 ps, and gives the driver of each net over a slew or
       capacitance limit the next larger drive of its cell, each kept only
       while setup and hold keep their floors. The changed cells are placed
       with the rest locked and every signal net is routed again on its
       guides. With nothing to change it passes the database through.
   * - ``5_9_eco``
     - Extracts the database of ``5_8_finish``. Register clock pins still
       over 57 ps of slew at TT are grouped by place, each group within
       10 um, and each group gets a ``BUFx12`` at its centre. A lockup
       latch still more than 40 ps from its clock's mean arrival at SS moves
       to the clock net, driven within 60 um of it, that brings it nearest.
       The core reset synchronizer's output flop is brought back towards
       its offset at the tree stage: its own clock buffers go to RVT one at
       a time, and a ``BUFx2`` goes in ahead of its repeater while it is
       still 10 ps early. Hold is then
       repaired at FF in both modes with 5 ps of margin while keeping 10 ps
       of setup slack, with the partitions' delay arcs read early. The nets
       that these changes touch are estimated from placement, and every
       other net keeps its extracted wires. The topmost M6 straps of the
       SRAMs' own grids are drawn into the channels between them (see Top
       level). The new cells are placed with every other cell locked, and
       every signal net is routed again on its guides.

The repair of ``5_4_fix`` times its new cells without wires. Once routed,
the flops behind its clock buffers for slew missed hold at FF by up to
41.4 ps, and its hold buffers had taken more setup slack than it saw
(-60.8 ps at SS on port 3's clock-gate enables), so the second pass repairs
on the routed result. Routing only the changed nets in detail, with the other
wires kept, stalled at about 2,900 router markers, so both stages route
every net again on its guides. The clock buffers for slew that
``5_6_timing`` adds are timed without wires in the same way: on the build
of the repaired RTL (run ``benxi_pcu_route_repairs``) one of them drove 13
register-field flops 30 ps later than that repair saw, and the scan shift
paths into them missed hold at FF by up to 24.6 ps after routing, with
109 ps of clock slew at TT at the flops, which the Vt swaps of ``5_7_hold``
do not mend. ``5_9_eco`` repairs those on the extracted wires. The earlier
repairs timed a changed net with no wire at all, since the extracted wires
left no estimate behind; ``5_9_eco`` estimates every net from placement
before it reads the extracted wires over them, so that the repair's own
changes are timed on placement estimates. Routing only its changed nets
with the other wires kept stood at 2,558 markers after the router's first
pass of 9 minutes, so it also routes every net again.

The partition's Liberty view, written by ``write_timing_model``, gives each
output one table of delay from ``core_clk`` against load. At FF it gives the
status outputs 193 ps at 1 fF, where the partition's own netlist and flat
timing give about 175 ps before derating. The cause is the model writer of
the installed OpenROAD: it builds each clock-to-output table from the
latest arrival at the output and writes no table for the earliest, so the
top's hold analysis on the view reads the longest path's delay. Measured on
the partition of the clean build on 12 threads (run record
``clean_build``), in a session at FF with the views' constraints,
``status_pass_count[27]`` arrives at 185.6 ps at the earliest and 197.5 ps
at the latest without derates, and at 176.3 and 207.4 ps with them, and the
view gives 200.6 ps at its smallest load; all 175 outputs with a clock
path spread by more than 5 ps between earliest and latest. Later OpenSTA
sources write a separate shortest-path table for min analysis; the
installed one does not, and the item is a limit of the tool, not of the
constraints. Leaving the derates or the output load out of the views' SDC
does not change the view, and an input transition on ``core_clk`` only adds
to it. The top's timing on the view then passed hold on 16 status captures in
``u_config1`` to ``u_config3`` that flat timing failed by up to 8.1 ps (run
``benxi_pcu_route_fix``). The hold repair of ``5_6_timing`` and ``5_7_hold``
therefore reads the partitions' delay arcs with an early derate of 0.85 in
place of the constraints' 0.95, which brings 193 ps to 164 ps, under flat
timing's 166 ps; on the database of that run it gave the worst status
capture -6.0 ps where flat timing gave -6.4 ps. Only early delays change,
so setup is not affected. The constraints, and so sign-off, keep the view
as written: sign-off's hold at the top does not see this difference, and
flat timing is the check for these paths.


Flat timing and the project's targets
-------------------------------------

Sign-off times the top with the partition's Liberty view, so it never sees
a path inside a partition from the top's clock ports. It also does not
measure several of the specification's targets. Two make targets cover
them. Both read the final views by default, and both end with a non-zero
exit on any failure, including a missing file, an unread report, a failed
session or a time-out (30 minutes a session, ``CHECK_TIMEOUT``).

.. list-table::
   :header-rows: 1

   * - Target
     - What it does
   * - ``make flat-timing``
     - Links the top's netlist with the partition's netlist for all four
       copies, reads each level's SPEF (the partition's with
       ``read_spef -path u_portN``) and the top's SDC of the mode, and times
       the design with propagated clocks in OpenSTA, one session for each
       mode (``func``, ``shift``) and corner (SS, FF). Each session writes
       setup and hold WNS and TNS to ``build/checks/flat/MODE_CORNER.summary``
       and the worst endpoints and paths to ``MODE_CORNER.rpt``. It fails on
       negative slack, an unconstrained endpoint, a missing partition copy
       or clock pin, a cell without a Liberty view (taps, fill and decap
       aside) and a loaded net without parasitics.
   * - ``make targets``
     - Measures the targets below and judges them in
       ``scripts/targets_judge.py``, which prints one line for each target
       with its figure and limit, and writes them to
       ``build/checks/targets/summary.txt``.
   * - ``make test-flat-timing``, ``make test-targets``
     - Runs each check on the bad inputs in ``tests/cases/``, on which it
       must fail. The bad inputs are made from the same inputs as the
       checks, so before routing you must add ``CHECK_INPUTS=estimate``.

The flat run adds one group of exceptions to the top's SDC. The crossings
between ``rx_clk`` and ``core_clk`` lie inside the partition, and the top's
sign-off sees the partition only through its Liberty view, where they do not
exist, so the top's SDC cannot name them. For each copy, the flat run bounds
them as the partition's SDC does (``set_max_delay -ignore_clock_latency`` at
the partition's value, with ``set_false_path -hold``), named by register so
that ``scan_en`` stays timed to both clocks.

Run ``make -j4`` to take four sessions at once. A flat session needs about
4 GB of memory. The inputs are make variables:

.. list-table::
   :header-rows: 1

   * - Variable
     - Default
   * - ``FLAT_TOP_NETLIST``, ``FLAT_PORT_NETLIST``
     - ``build/benxi_pcu/6_final.v``, ``build/pcu_port/6_final.v``
   * - ``FLAT_TOP_SPEF``, ``FLAT_PORT_SPEF``
     - ``build/benxi_pcu/6_final.spef``, ``build/pcu_port/6_final.spef``
   * - ``TARGET_TOP_DB``, ``TARGET_PORT_DB``
     - ``build/benxi_pcu/6_final.odb``, ``build/pcu_port/6_final.odb``
   * - ``TARGET_TOP_IR``, ``TARGET_PORT_IR``
     - ``build/signoff/benxi_pcu/report.json``,
       ``build/signoff/pcu_port/report.json``
   * - ``FLAT_SDC``
     - ``constraints/benxi_pcu.{mode}.sdc``

``{corner}`` in a SPEF path stands for SS, TT or FF, so that you can time
the sign-off extraction, for example
``FLAT_TOP_SPEF=build/signoff/benxi_pcu/parasitics/{corner}.spef`` with
``FLAT_TOP_NETLIST=build/signoff/benxi_pcu/layout/final.v``.

Before the levels are routed, ``make flat-estimate CHECK_INPUTS=estimate``
writes netlists and parasitics estimated by ``estimate_parasitics`` from
``ESTIMATE_TOP_DB`` and ``ESTIMATE_PORT_DB`` (by default both levels on
their global routes) into ``build/checks/estimate``. Add
``CHECK_INPUTS=estimate`` to the other targets to use them. Every figure
from them is marked as an estimate.

Targets
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 14 12 52

   * - Target
     - Limit
     - Corner
     - How it is measured
   * - Utilization
     - 58% partition, 52% top, within 0.5 points
     -
     - The cell area that the floorplan recorded, over the core. At the top
       it holds the SRAMs and the four partition footprints. The share of
       the core that the database's cells fill is printed as well.
   * - SLVT share
     - at most 25% of cells
     -
     - SLVT cells over all standard cells of the level, taps, fill and
       macros left out.
   * - Hold buffers
     - under 10% of cell area
     -
     - The area of every instance named ``holdN``, over the standard-cell
       area. ``repair_timing -hold`` gives that name to each buffer or
       delay cell it inserts, in every stage, and no other step uses it.
       An instance of that name that is not a buffer or delay cell fails
       the check.
   * - Skew in a partition
     - 80 ps
     - SS
     - The spread of clock arrivals over the partition's flip-flops of each
       clock, timed alone from its clock pins with the partition's SDC.
   * - Skew across the hierarchy
     - 100 ps
     - SS
     - The same over the flip-flops of both levels, timed flat, for each of
       the top's clocks.
   * - Insertion delay
     - 600 ps ``core_clk``, 350 ps ``rx_clkN``
     - SS
     - The latest clock arrival at any flip-flop of either level, timed flat
       from the top's clock port.
   * - Skew schedule
     - within 15 ps of plan
     - SS
     - The PHY capture and aligner offsets against the other flip-flops of
       their clock in the partition, with the plan of
       ``flow/pcu_port/offset_report.tcl``. The SRAM offset is the mean
       arrival at the 26 SRAM clock pins against the top's own ``core_clk``
       flip-flops, and the reset synchronizer offset the arrival at its
       output flop, both with the plan of
       ``flow/benxi_pcu/offset_report.tcl``.
   * - Static IR drop
     - 1% partition, 2% top, 3% in sum
     - sign-off's
     - The ``ir`` check's ``ir_drop_pct`` in each level's sign-off report,
       the worst rail of each level. The two levels' drops add, so their
       sum is judged as well.

Skew and offsets leave out the scheduled sinks: the PHY capture flip-flops
(``u_eb_write.entry_data``), the aligner's A2 accumulator
(``u_aligner.acc_data``), the SRAM clock pins and the output flop of the
core reset synchronizer (``u_reset.u_core_sync.rst_n``). Insertion counts
them.
Lockup latches and clock gates are not flip-flops and are left out of
both. Arrivals include the SDC's 5% late derate. For each clock, the
earliest and latest flip-flop of each level are printed as well, so that
you can see which level sets the skew. Skew and insertion are also printed
at TT and FF, unjudged. The offsets are made of buffers and scale with the
corner, so each is planned at every corner from the tree stage and judged
at SS and FF against that corner's plan.
