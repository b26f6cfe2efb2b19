====================================
Central channel for global routing
====================================

The plan's floorplan sizes the central channel for 50% row utilization,
which gives 44% by the plan's measure and a 276.7 um channel. At two lanes
that floorplan does not route. We grew the central channel in two steps and
then widened the bank channels, judging each step at early global routing
on the placed design, and kept the macro columns, their order and turns,
and the pin sides as they were.

Cause
=====

Signals cannot cross the macros below met5, so every wire runs in the
channels. After scan swapping and repair the cells took 61.5% of the free
core, and the placer packed 72% into the central channel and left the
vertical channels at 33 to 43%, because the channel is where the units
meet. Counting the nets whose cells lie on both sides of a north-south cut
through the die gives 650 to 1,530 nets at every 100 um step, all of which
must cross the cut in the central channel or the strips. The early global
route of the previous revision (commit ``2b8054a``) overflowed by 133,124,
met1 at 125% and met2 at 118% of their tracks. This revision's base run on
the same floorplan stopped inside the router::

    [ERROR GRT-0229] Vertical edge usage exceeds the maximum allowed. (212, 142) usage=65535 limit=2200

Tile (212, 142) is at the register channel's mouth under bank 2's macro.

Runs
====

Each row is FastRoute on the placed database (before the clock tree) with
the layer adjustments shown for met1 to met4. The CUGR column is the
router's other engine on the same database with the plan's adjustments (0.5,
0.3, 0.15, 0.15). It uses met1 much less and so reads higher, but it takes a
minute, and it ranks the floorplans in the same order.

.. list-table::
   :header-rows: 1

   * - Row utilization (plan's measure)
     - Central channel
     - Die
     - Adjustments
     - Usage met1 / met2 / met3 / met4
     - Overflow
     - CUGR overflow
   * - 50% (44.5%)
     - 276.7 um
     - 2,380.5 x 1,686.4 um (1.41:1)
     - 0.5, 0.3, 0.15, 0.15
     - stopped (GRT-0229)
     - 133,124 in the previous revision
     - 180,013
   * - 42% (37.1%)
     - 366.4 um
     - 2,380.5 x 1,776.2 um (1.34:1)
     - 0.5, 0.3, 0.15, 0.15
     - 99% / 97% / 70% / 49%
     - 67,522
     - 127,362
   * - 42% (37.1%)
     - 366.4 um
     - 2,380.5 x 1,776.2 um (1.34:1)
     - 0.3, 0.25, 0.15, 0.1
     - 87% / 88% / 57% / 39%
     - 49,908
     - 
   * - 36% (31.8%)
     - 456.2 um
     - 2,380.5 x 1,865.9 um (1.28:1)
     - 0.3, 0.25, 0.15, 0.1
     - 61% / 67% / 48% / 29%
     - 3,767
     - 87,064

At 366 um met3 and met4 still had room while met1 and met2 overflowed, so
the lower reserve on met1 and met2 moved demand where it fits. The
overflow of the 456 um channel lies outside the central channel: 3,268 of
the 3,767 are wires that the router took across macros (tiles with no
capacity), next to the vertical channels that the far-end address wires and
the macro pins share, 313 are in those channels and 170 at their mouths.
None is inside the central channel. The vertical channels and the strips
hold almost no cells (0.4 to 22% of their rows), so the routing stage
keeps a smaller reserve on met1 and met3 there than in the central
channel.

Bank channels
=============

With the clock tree built, the routing stage's global route on the 456 um
channel (met1 to met4 reserves of 0.3, 0.25, 0.15 and 0.1, and 100
congestion iterations) still ended with 4,110 overflow and stopped::

    [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

Of that, 3,384 were wires across the macros of columns 1 to 5, two thirds
of them within 100 um of a column edge and most beside the bank channel
between columns 2 and 3. That channel, 38.86 um wide, carries the write
pins of banks 0 and 4, the read pins of banks 1 and 5 and wires to the
macros' far ends. The central channel itself had 201. The three bank
channels were therefore widened by three routing tiles to 59.56 um, which
keeps every macro edge on the tile grid, and the rows were set for 33%
utilization so that the central channel stays at about 456 um. The die
became 2,442.6 x 1,865.9 um (1.31:1), and 2,442.6 x 1,863.2 um (a 453.5 um
channel) once the rows were chosen for the tile grid (``runs/route.rst``).

The router's regional reserve was tried for the channels: a region on met2
or met4 made its resource table count tens of millions of tracks (for met2
a reduction of -7,698%), so the vertical layers keep one reserve
everywhere, and only met1 and met3 get a larger reserve as a region over
the central channel.

What it costs
=============

The routed floorplan breaks two of the plan's targets, the starting
utilization of 44% (29.7% now) and the outline of about 1.4:1 (1.31:1).
Both stand in the pending list. With the design at 52,447 cells, against
the plan's estimate of 38,000, the plan's 44% outline has no room for the
wiring in its channels on four metal layers.
