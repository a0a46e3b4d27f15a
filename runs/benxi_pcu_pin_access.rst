Pin access between the levels
=============================

The routed top of run ``benxi_pcu_route_second`` left 9,327 router markers,
977 DRC markers and 535 LVS shorts, nearly all where the top's routes meet
the partitions' edge pins. This record gives the diagnosis of the shorts on
that database and the routing trials that decided the fix. No sign-off was
run for it.

Shorts
------

All 535 shorts are the router's own: the same shapes are in the ODB, the DEF
and the GDS, and the partition's GDS takes no part. Grouping the router's
net-to-net short markers and a trace of the top's GDS in KLayout gave the
same 535 groups over 1,576 nets. 152 groups are PHY nets on the south edge
(400 of the 576 PHY pins), and 383 are top nets at the partitions' north
pins. The pending row that called them all PHY shorts was wrong.

A typical case, with the router's marker::

    Short M6 at (84.936, 2.192): phy_ctrl0[1] M6 wire (84.864, 2.176; 85.036, 2.208)
      over phy_ctrl0[0] VIA56 and VIA67 landings (84.901 to 84.971)

Cause
-----

The partition placed its two clock pins (72 x 288 nm) centred on its edge, so
they stood 144 nm outside it. They were the only shapes outside the
boundary, and the abstract's M1 to M5 blockage, written with
``write_abstract_lef -bloat_occupied_layers``, reached (0, -0.144; 149.04,
59.274), exactly their extent. At the top this blockage covered M5 for
144 nm in front of every edge pin, so no M5 wire could reach a pin from
outside. Each pin had to be entered by a V5 from M6, and only one M6 track
crossed the 84 nm long pins. At a pin pitch of 96 nm, a V5 and a V6 landing
for each pin need 132 nm of every 192 nm of that track, which leaves no room
for two 32 nm spaces.

Trials
------

Partition ``u_port0`` was routed alone against copies of its abstract, with
the top's layers and pass limit, two threads, no cells or grid.

.. list-table::
   :header-rows: 1

   * - Case
     - Markers per pass
     - Shorts left
   * - South edge, abstract as built
     - 714, 725, 676, 656, 656
     - 59 (35 groups)
   * - South, clock pins and blockage inside the boundary
     - 13, 0
     - 0
   * - South, PHY pins 288 nm long
     - 33, 15, 7, 0
     - 0
   * - South, every other pin (192 nm pitch)
     - 8, 0
     - 0
   * - South, blockage inside and 24 nm top pins
     - 0
     - 0, each PHY net one straight M5 wire
   * - North edge, abstract as built
     - 2,750, 1,463, 1,321, 1,239, 1,229
     - 150 M6 shorts and 509 M5 shorts to the blockage
   * - North, clock pins and blockage inside the boundary
     - 0
     - 0

Fix
---

The partition's clock pins are pushed inside its edge
(``-force_to_die_boundary``), so its abstract's blockage ends at the
boundary. The pins are also spread to at least four M5 tracks and 192 nm
long (constraints guide, Floorplan), and the top's PHY pins are 24 nm wide.
The trials do not include the top's cells, grid or the other nets; the
routed top of the next run measures the fix.
