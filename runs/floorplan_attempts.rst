==============================================
Floorplan attempts at the specified outline
==============================================

The specification's outline is the die that 44% starting utilization of the
frozen netlist gives, at most 4,030,000 um2 (``die_area_um2``). We tried it
three times on the netlist of commit ``fa54295``, each attempt changing a
cause that the channel census or the congestion map showed, and judged each
at early global routing (FastRoute on the placed database, 50 congestion
iterations, the routing stage's track reserves of that commit: met1 to met4
at 0.10, 0.15, 0.05 and 0.05 with 0.22 and 0.11 more on met1 and met3 over
the central channel). None came near. The base revision is therefore built
on the routed outline, now 2,442.6 x 1,864.6 um, and ``die_area_um2``,
utilization and aspect ratio stay open with the figures below.

The outline
===========

Each attempt keeps the five-by-two macro arrangement, which is the only one
that fits ten turned macros (416.54 x 683.1 um) into about 1.4:1 at this
area: two rows of 683.1 um leave 274 um of height for the logic, and three
rows or a ring of macros do not fit the width. The register channel shrinks
from 101 um to a bank channel's 59.6 um and the edge channels from 40.1 um
to 33.2 um, which keeps every macro edge on the routing-tile grid and gives
a die of 2,387.4 x 1,683.7 um (4,019,600 um2, 603 rows). The central channel
is then 274.0 um high and holds cells at about 80% of its rows, since the
bank channels hold little logic.

Attempts
========

.. list-table::
   :header-rows: 1

   * - Attempt (``FLOORPLAN_VARIANT``)
     - Cause addressed
     - Change
     - Early global route
   * - 1, ``flow``
     - The refinement spread over the west half, pulled between the hit
       buffers in the west column and the result pins on the east edge
       (run record *Channel census*)
     - Hit buffers in the east column beside the refinement and the result
       pins; 4.1 x 2.7 um halos at the macro edges; 20 um soft blockages at
       every channel mouth; routability-driven global placement
     - 152,630 overflow, met1 112%, met2 112%, met3 82%, met4 71%, 7.60 m
       of wire
   * - 2, ``flow`` at ``PLACE_DENSITY=0.50``
     - Cells packed into the central channel while the vertical channels
       stayed nearly empty
     - As attempt 1, with a target density of 0.5 so that global placement
       spreads into the vertical channels
     - 128,807 overflow, met1 107%, met2 107%, met3 81%, met4 70%, 7.43 m
   * - 3, ``fenced``
     - Bank logic placed away from its macro's write pins, and the
       refinement and input unit spread along the channel
     - Each bank fenced in the vertical channel beside its write pins, the
       refinement fenced at the east end and the input unit at the west end
     - none: global placement failed
     
In attempt 1 the census of the placed design shows why the order did not
help. The input unit followed the hit buffers to the east end, so its 54
hit-pin nets crossed the whole die, and the refinement packed into the east
third, where the cuts at 1,800 to 2,100 um carry 1.0 to 1.13 times the met1
and met3 tracks before any reserve. Over the whole die the routes need 95 to
99% of all met1 to met4 resources after reserves in both attempts, so no
local fix or regional limit could clear them: demand has to fall by about a
fifth, or the logic has to get more area.

Attempt 3 never reached routing. With the banks fenced into their channels
the placer reported the regions with negative utilization (``GPL-0019
Utilization: -4.505 %``), ran all 5,000 Nesterov iterations without
converging (``GPL-1010``), and the timing-driven repair then inserted 265,381
buffers before legalization stopped (``DPL-0017 cannot place instance
g_bank\[0\].u_bank/_2109_``). Fencing the refinement and the input unit as
well left the rest of the design 102% of its area (``GPL-0301``) at the
placement density, and the run at 80% fence density diverged in the same
way, so we stopped it.

.. image:: floorplan_attempts/flow_congestion.png
   :width: 600

Congestion of attempt 1 over all layers: the central channel is saturated
from end to end.

What limits it
==============

At the specified outline the central channel must hold about 390,000 um2 of
cells in 654,000 um2 and carry every net between the units across cuts of
274 um, which gives about 1,200 horizontal tracks on met1 and met3. The
netlist is 52,477 cells against the 38,000 that the outline was planned
for. The routed outline (453.5 um channel, 29.7% starting utilization,
1.31:1) is the only one of this netlist whose global route has come close to
no overflow, and we did not search the outlines between the two.

Routed outline
==============

The base revision goes back to the routed outline with three changes
(``FLOORPLAN_VARIANT=routable``, the default). Every macro stands on a
multiple of the router's 6.9 um tiles, which cures the south-edge overflow
(run record *Global-route overflow at the macro edges*); the core starts on
the row line 1.66 um below the south macros and ends less than a row above
the north macros, and the die becomes 2,442.6 x 1,864.6 um (671 rows, a
455.4 um channel). The stage's ``-grid_origin``, which moved only the
guides that the detailed router reads, by 6.88 um, is gone. The regional
reserve over the central channel is gone too, since it wrapped the capacity
of 132 tiles to 65,535 tracks (``GRT-0113 Underflow in reduce: cap,
reducedCap: 0, 65522``), and each layer has one reserve.

The placement (halos and mouth blockages of attempt 1, routability-driven)
met setup at +0.12 ns on placement parasitics. The early global route on the
clock-tree database, at 4 threads:

.. list-table::
   :header-rows: 1

   * - Reserves met1 to met4
     - Usage met1 / met2 / met3 / met4
     - Overflow
   * - 0.45, 0.35, 0.15, 0.10 (before the alignment)
     - 80% / 83% / 60% / 44%
     - 33,142
   * - 0.25, 0.20, 0.10, 0.05
     - 57% / 63% / 40% / 27%
     - 5,396
   * - 0.20, 0.15, 0.05, 0.05 (the stage's now)
     - 54% / 61% / 37% / 25%
     - 3,971

At 0.20 and 0.15 only 8 of the 3,971 lie in the central channel and 350 in
the vertical channels. 3,549 are wires that the router took across macros,
where tiles have no capacity, 3,300 of them across the north row: the SRAM
wrappers' nets and read data (1,500), the ``ahb_clk`` leaves (340) and
``ahb_addr`` (258) from the AHB pins on the north edge, most of them more
than 50 um inside a macro. The south row, whose edge caused most of the
routed run's overflow, now has about 250. Why the router crosses the north
macros rather than the vertical channels and the north strip is not yet
found, so the global route still ends with overflow, and detailed routing
was not started on it.

.. image:: floorplan_attempts/routable_congestion.png
   :width: 600

Not tried: met5 for signal routing (it carries the supply straps), a
different macro arrangement at another aspect ratio, and narrowing buses in
the RTL, which the netlist freeze rules out.
