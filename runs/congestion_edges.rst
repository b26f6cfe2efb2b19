==========================================
Global-route overflow at the macro edges
==========================================

The routed run's global route (run record "First routing of the full
design") left most of its overflow along the central channel's south edge,
at the north edge of the south macros, and little at the north edge,
although the two macro rows are mirror images. We repeated the routing
stage's global route on that run's clock-tree database in scratch sessions
(FastRoute, the stage's layer and region reserves, 40 congestion
iterations, resistance-aware, 4 threads) and read the router's congestion
report. At 4 threads the route ends with 2,714 overflow (2,631 at the
stage's 8 threads) and the same pattern. No file of the flow was changed
for these runs.

The router's tile grid
======================

The router's tiles are 6.9 um squares counted from the die origin. The
floorplan's tile origin (0, 6.88 um), which the routing stage passes as
``-grid_origin``, does not move them. Origins of 0, 3.45 and 6.88 um gave
byte-identical resource tables and congestion reports, and the database
keeps its tile grid at 0. The option moves only the guides that the router
writes. In the routed run's global-route database, 3,660 of a sample of
11,450 pins lie inside a guide of their own net, and 11,311 do once the
guides are moved 6.88 um south, so the detailed router got guides almost
one tile north of the tiles that the global router used.

On the grid as routed, the south macros' north edge (704.86 um) lies
1.06 um above the tile line at 703.80 um, which is exactly the depth of
their pins, and the north macros' south edge (1158.34 um) lies 0.86 um
below the line at 1159.20 um.

Cause
=====

The two edge tile rows hold the same things, but the router treats a
macro's top edge and bottom edge differently. It blocks the vertical edges
from the tile row that a macro's top edge cuts up to the row above, while
the row that a macro's bottom edge cuts keeps its vertical edges to the row
below. Over the south macros, tile row 102 (703.80 to 710.70 um) therefore
has no vertical way into the channel and only 2 horizontal tracks at its
overflowing edges, yet it holds the macros' 50 channel-side pins and the
standard-cell row next to the macros. The router reaches them from below, across the macros,
and that is the overflow within 100 um of the south macros' north edge.

.. list-table::
   :header-rows: 1

   * - Tile row at the macro edge, over the macro columns
     - South (row 102)
     - North (row 167)
   * - Macro edge in the row
     - top edge, 1.06 um into the row
     - bottom edge, 0.86 um into the row
   * - Standard cells and their signal pins
     - 234 and 795
     - 230 and 760
   * - Macro channel-side pins (met3)
     - 50
     - 50
   * - Supply shapes (met1 rails, via1 to via3 stacks)
     - 1,999 um2, 152
     - 1,999 um2, 152
   * - Horizontal capacity of its overflowing edges
     - 2
     - 2
   * - Vertical capacity to the channel row, overflowing edges
     - 0 (140 edges)
     - 14 to 18 (4 edges)
   * - Overflow from this row to 100 um inside the macros
     - 2,066
     - 125

In the congestion report a vertical edge is listed at its lower tile. An
example is ``net2689``, whose guide runs from a cell at 708.28 um in row 102
only into row 103, and whose one edge is listed with capacity 0. The pins
are not the cause. The mirrored pin shapes cross the same number of met3
and met4 tracks in both rows, and the detailed router's pin access gives
every macro pin exactly one access point in both orientations, with no pin
left without one.

Fix
===

Moving only the macros in the scratch database (cells, rows and supply
grid kept) shows the effect of the edge position. With the south macros
at 20.70 um, so that their north edge lies on the tile line at 703.80 um,
the overflow falls from 2,714 to 217. About 50 of the rest are the
channel-side pins, one for each. Placing the north macros on tile lines as
well (1159.20 um) brings it to 130.

.. list-table::
   :header-rows: 1

   * - South macros' north edge
     - North macros' south edge
     - Overflow
     - At the south edge
     - At the north edge
   * - 704.86 um, 1.06 um above a line (as routed)
     - 1158.34 um
     - 2,714
     - 2,066
     - 125
   * - 703.80 um, on a line
     - 1158.34 um
     - 217
     - 83
     - 27
   * - 704.60 um, 0.80 um above
     - 1158.34 um
     - 2,690
     - 2,094
     - 96
   * - 705.30 um, 1.50 um above
     - 1158.34 um
     - 2,809
     - 2,149
     - 108
   * - 706.30 um, 2.50 um above
     - 1158.34 um
     - 4,230
     - 3,369
     - 110
   * - 700.35 um, 3.45 um above, no cells in that tile row
     - 1158.34 um
     - 166
     - 11
     - 51
   * - 704.86 um
     - 1159.20 um, on a line
     - 2,602
     - 2,156
     - 41
   * - 703.80 um, on a line
     - 1159.20 um, on a line
     - 130
     - 56
     - 4

The overflow column is the router's total. The edge columns add up the
congestion report's tiles from 100 um inside the macros to the edge tile
row, and the report's sum is a few percent below the total. The final
report per layer:

.. list-table::
   :header-rows: 1

   * - Layer
     - As routed
     - South macros on tile lines
     - Both rows on tile lines
   * - met1
     - 1,130
     - 48
     - 0
   * - met2
     - 1,136
     - 88
     - 81
   * - met3
     - 332
     - 59
     - 44
   * - met4
     - 116
     - 22
     - 5
   * - Total
     - 2,714
     - 217
     - 130

The floorplan should place every macro at a y position that is a multiple
of 6.9 um from the die origin. Because the macro is 683.1 um (99 tiles)
tall, both of its edges then lie on tile lines, and no standard-cell row
shares a tile row with a macro's top edge. For this outline that means the
south macros at 20.70 um (1.06 um into the south strip) and the north macros at 1159.20 um, with the row count chosen
for that. The 0.8 and 1.5 um offsets of the sign-off guidance did not route
here. What counts on this block is whether the tile row cut by a top edge
holds cells. The ``-grid_origin`` option and the stored tile origin should
be dropped, since they only shift the guides off their pins.

Region reserves on met2 and met4
================================

The units were right. The command takes microns and converts them, and the
boxes lay inside the die. A region reserve on a vertical layer that reaches
a tile edge already blocked by a macro sets that edge to 65,535 tracks, the
16-bit maximum, without a warning. The central-channel box reaches the
blocked edges over both macro rows, and the value hardly matters:

.. list-table::
   :header-rows: 1

   * - Box (um)
     - Layer and reserve
     - Resources after reserves
     - Reduction
   * - none (layer reserve only)
     - met2
     - 363,828
     - 19.08%
   * - 0 704.86 2442.6 1158.34 (central channel)
     - met2 0.10, 0.15, 0.30
     - 32,693,397 to 32,649,823
     - -7,171% to -7,161%
   * - same
     - met4 0.15
     - 39,739,617
     - -17,859%
   * - 10 710 2430 1150 (inside the core, tile row 102 included)
     - met2 0.15
     - 12,767,250
     - -2,739%
   * - 1000 704 1100 710 (tile row 102 over bank 5, 16 tiles)
     - met2 0.15
     - 1,412,388 (16 x 65,535 added)
     - -214%
   * - 940 704 985 710 (tile row 102 over a bank channel)
     - met2 0.15
     - 363,760
     - 19.10%
   * - 10 711 2430 1152 (no macro in any tile)
     - met2 0.10, 0.20, 0.30
     - 324,904, 304,833, 282,184
     - 27.74%, 32.20%, 37.24%
   * - same
     - met4 0.30
     - 137,493
     - 37.87%

A region on a vertical layer therefore works when its box stays inside
the tile rows that no macro touches (710.70 to 1152.30 um as routed, or
703.80 to 1159.20 um once the macros lie on tile lines). On met1 and met3
the stage's box reaching the die's east edge gives 66 GRT-0113 underflow
warnings per layer, one per tile row, which the router catches. A met3
region whose lower edge fell inside a tile row covered by the macros
overflowed its count too (918,133 tracks).

Not established
===============

We did not find in the router why the top and bottom edges differ, only
its effect in the reports. Per-tile capacities per layer were not
available: the routing heat map read back from a database gives track
counts that ignore the macros, so capacities above come from the
congestion report, which sums the layers of a direction. The macro moves
were not carried through detailed routing, and the fix was not tried on
any other floorplan. The earlier
44% floorplan's 133,124 overflow was not examined. With guides placed on
their tiles, the detailed router's violation count may change, which was
not measured.
