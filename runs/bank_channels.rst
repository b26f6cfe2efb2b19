=====================
Wider bank channels
=====================

Every free placement of the routable floorplan overflowed over the north
macros of columns 1 and 2, and the attempts that held groups of cells only
moved the overflow elsewhere (run record *Bank placement and the north-row
cross*). The census puts the mouths of the bank channels at 0.76 to 1.02
nets a vertical track before any reserve (run record *Channel census*), and
the overflow over the macros is demand that the router sends across them
when the channel beside them is full. So the cause is the channels' width,
not where the cells sit.

Attempt
=======

Variants ``wide`` and ``wider`` of the floorplan script give the three bank
channels 87.16 and 114.76 um instead of 59.56 um (four and eight tiles
more), and keep everything else: the edge channels, the 101 um register
channel, the pin spans and the central channel's 455.4 um (671 rows, set
by ``min_rows``, since the script would otherwise shorten the channel as
the die widens). The die grows from 2,442.6 to 2,525.4 and 2,608.2 um wide.
Placement and the early global route ran at four threads on the frozen
netlist, scripts of this record's commit.

.. list-table::
   :header-rows: 1

   * - Floorplan
     - Die (um2)
     - Setup after placement
     - Early global route (usage, overflow)
     - Setup at early route
   * - routable (control, run record *Bank placement*)
     - 4,554,374
     - +0.11 ns
     - 44.8%, 5,510 (met1 3,633, met2 1,514)
     - -4.03 ns
   * - wide, 87.16 um bank channels
     - 4,708,760
     - +0.14 ns
     - 39.5%, 116 (met1 2, met2 87, met3 15, met4 12)
     - -1.59 ns
   * - wider, 114.76 um bank channels
     - 4,863,145
     - +0.04 ns
     - 35.2%, 118 (met1 7, met2 84, met3 26, met4 1)
     - -2.51 ns

The overflow fell to 2% of the control's with 3.4% more die, and the
routes got shorter as well: demand fell from 550,992 to 530,688 tracks,
because the words no longer detour round the north-west macros.
The wider channels gain nothing more, so the flow takes ``wide`` as its
floorplan. What is left is spread thinly, at most 15 a region
(``scripts/phys/marker_regions.py``), with the north vertical channels and
the south row each holding a part.

The die is 4,708,760 um2 (2,525.4 x 1,864.6 um, 1.35:1) against the
specification's 4,030,000, which stays a pending row: the three attempts
at the specified outline overflowed (run record *Floorplan attempts at the
specified outline*), and this is the smallest change to the routed outline
that we found whose early global route is nearly clean. Outlines between
the two bank-channel widths 59.56 and 87.16 um were not tried.

Global and detailed routing
===========================

The flow's stages then ran on the wide placement at their pinned thread
counts (tree at four, global routing at eight, detailed routing at twelve),
scripts of commit ``0274d11``.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ns)
     - Hold (ns)
     - Note
   * - clock tree
     - +0.22
     - +0.10
     - placement parasitics; clk 2.30 ns over all sinks, 0.91 ns over registers (``make clock-skew`` on the tree's database)
   * - global route
     - -2.31
     - -1.23
     - 197 overflow after 40 congestion iterations (met2 131, met4 36), 40.9% of the tracks
   * - after two passes of electrical repair
     - -2.47
     - -1.05
     - 3,528 slew and 60 capacitance violations left

The worst path at global routing runs from the register file's
``cone_sin[10]`` into the input unit. Its clock arrives at 5.26 ns at the
launching flop and 3.75 ns at the capturing one, and the flop's output
drives 0.70 pF with a 2.82 ns slew, so both the tree's spread and an
unrepaired long net show on the routed wires that the placement estimate
did not see.

Two additions to the global-routing stage were tried and taken out again.
Setup repair on the routed wires (``repair_timing`` between an incremental
start and end) ran over 25 minutes inside its first iteration, and diode
repair on the guides (``repair_antennas -iterations 5 -ratio_margin 30``)
ran over 40 minutes in the router's congestion loop
(``FastRouteCore::getCongestionNets`` under ``updateDirtyRoutes``, read
from the running process), because the route still ends with overflow.

Detailed routing converged much further than on the routable floorplan
(run record *Closure run*: 5,185 after eight passes, here 2,229):

.. list-table::
   :header-rows: 1

   * - Pass
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 8
     - 13
     - 17
     - 23
   * - Violations
     - 83,103
     - 59,932
     - 57,258
     - 15,316
     - 6,181
     - 3,276
     - 2,229
     - 1,398
     - 1,334
     - 1,351

The last passes no longer gain: the count sat between 1,334 and 1,546 from
pass 14 on. They were also the slow ones: passes 1 to 10 took 51 minutes of
wall time, 11 to 14 took 55, and 15 to 23 about two hours. The routing
stage therefore stops after 14 passes. The stage's last pass was still running when the session's
time ran out, so its marker report, the antenna count, the repair stage,
the finish stage, the GDS and the sign-off run of this database were not
run, and the pending rows still quote the closure run of the routable
floorplan.

Where the global route overflows
--------------------------------

The stage's congestion report of the wide route (197 overflow) lists 338
congested tile edges. Classified by the tile's position against the ten
macros (script run by hand on the report, tile size 6.9 um):

.. list-table::
   :header-rows: 1

   * - Where
     - Edges
   * - inside a macro, first tile row at the channel edge of a south macro
     - 52 (2 of them with capacity 1)
   * - inside a macro, first tile row at the die edge of a north macro
     - 41
   * - inside a macro, first tile row at the channel edge of a north macro
     - 17
   * - inside a macro, first tile column at the east or west edge of a north macro
     - 36
   * - inside a macro, two or more tiles in
     - 140
   * - outside the macros, capacity 4 to 25
     - 42
   * - outside the macros, capacity 0
     - 10

284 of the 338 edges lie inside a macro, where the tiles have no capacity,
and carry one wire each; 144 of them are in the first tile row or column
inside a pin edge. The nets named on a sample of the south row's edges are
the write clock gates' outputs and nets of the SRAM wrappers next to the
pins. The macros stand rotated (R90 and MYR90), so the SRAM's met3 control
pins (``clk0``, ``csb0``, ``web0``, seven ``addr0`` bits, and port 1's six)
lie on the north and south edges, where met3 runs along the edge, and the
met4 data pins on the east and west edges, where met4 runs along the edge
too. The north and south edges lie on tile boundaries (multiples of 6.9 um
in y), so each met3 pin falls in a tile that the macro covers completely;
the east and west edges reach 1.3 um into their tiles. The 140 edges deeper
inside were not traced net by net. The 42 congested edges outside the
macros, with capacity, are the real congestion, at the mouths of the north
channels (x 400 to 550 um and 900 to 1,050 um, y 1,100 to 1,200 um).

At early global routing (on the placed database, 116 overflow) the same
classes dominate: 59 overflow edges in the first tile row inside the south
row's channel edges, 32 inside the north row's die edges, and 19 outside
the macros. Both rows thus overflow at their macros' top edges and hardly
at their bottom edges, although the pins of both lie within 1.06 um of an
edge on a tile line; the cause of that asymmetry was not found.

Scratch routes on the wide placement tested the alignment (global route
only, same reserves, one thread each):

.. list-table::
   :header-rows: 1

   * - Change
     - Overflow
   * - none (the early global route of the flow)
     - 116
   * - every macro 0.8 um higher, cells unchanged
     - 338
   * - every macro 0.8 um lower, cells unchanged
     - 148
   * - the CUGR router (``global_route -use_cugr``)
     - 61,023 (and 452 pins reported hard to access)
   * - the AHB pins within 46 um of the register channel's middle at
       0.92 um spacing (variant ``widepins``, floorplan and placement at
       three threads)
     - 120 (wire length 4.71 against 4.89 m)

The tile-aligned macros stay the best of these, and the overflow left at
early global routing is nearly all at the macros' pin edges.

A route with the tile grid's origin moved by 6.1 um in y (``global_route
-grid_origin {0 6100}``, so that the macros' channel edges of the south row
and the die edges of the north row reach only 0.8 um into their tiles) had
280 overflow, not fewer, and the same classes (the report's boxes stay on
the unshifted grid). The grid origin is therefore not the remedy, and the
flow keeps the default. Left for the next floorplan attempt: macro
orientations that put the met3 pins on edges across their layer's
direction, or an access channel that the placement keeps free beside each
pin edge.

Macro pin rows
--------------

The router's pin positions (``grt::write_pin_locations`` after a short
global route of the wide placement) put every SRAM pin in the tile of its
centre: the met3 control pins of the north row at y 1,162.65 um (bottom
edge) and 1,838.85 um (top edge), of the south row at 24.15 and 700.35 um,
all in tile rows that the macro covers. The overflow sits only at the top
edges' rows, and the congestion report shows it on the edges from those
rows to the row above. That fits a router that reduces, for every tile row
that a macro's blockage touches, the capacity towards the row above: the
top edge's pin row then loses its way out, while the bottom edge's pin row
keeps the edge from the row below, which no blockage touches. The SRAM's
met1 and met2 blockage stops 0.62 um inside its outline and its met3 pins
reach 1.06 um in (centres 0.53 um in), so a top edge between 0.53 and
0.62 um above a tile line leaves the pins' row untouched by the blockage.

Scratch routes of the wide placement with every macro moved up (global
route only, 50 congestion iterations, one thread each, cells unchanged):

.. list-table::
   :header-rows: 1

   * - Macros moved up by
     - Overflow
   * - 0 (on tile lines)
     - 116
   * - 0.55 um
     - 35
   * - 0.575 um
     - 26
   * - 0.60 um
     - 41
   * - 0.8 um
     - 338
   * - -0.8 um
     - 148

At 0.575 um the 26 left are the mouths of the first two north channels
(x 455 to 1,030 um, y 1,159 to 1,200 um, capacity 9 to 19, one over each)
and one edge of the AHB pins' wires above bank 1's north-east corner
(capacity 23).

The lift then went into the floorplan, and the placement stage ran on it
(floorplan and placement at four threads, early global route as in the
flow):

.. list-table::
   :header-rows: 1

   * - Variant
     - Change against ``wide``
     - Early global route overflow
     - Inside banks 0 and 1
   * - ``wide``
     - none
     - 116
     - 13
   * - ``lifted``
     - lift before the rows are cut, AHB pins within 46 um at 0.92 um
     - 305 (setup -2.73 ns)
     - 297
   * - ``liftonly``
     - lift before the rows are cut
     - 914 (setup -3.20 ns)
     - 791
   * - ``liftrows``
     - lift after the rows are cut, before the supply grid
     - 752
     - 681
   * - ``liftbus``
     - as ``lifted``, with the bridge and register file in the register
       channel's north part
     - global placement did not converge (overflow 0.44 to 0.51 from
       iteration 3,400 to 5,750, wire length 1.1e8 um); stopped
     -

The rows came out the same in ``wide``, ``lifted`` and ``liftrows`` (3,201 rows, 618,575 um), so the
lift changes only the macros' and the grid's positions (and, in the two
variants that lift before the cut, the regions' edges), by 0.575 um. Yet
each placement on a lifted floorplan brought back the crossing of the
north macros of columns 1 and 2: in ``lifted`` the worst nets are bank 1's
repair buffers ``wire27345`` to ``wire27346`` (x 1,041 to 1,468 um, across
the macro from its ``dout1`` side to its ``din0`` side) and bank 0's
``din0[11]`` net; in ``liftonly`` the bridge's nets, ``core_rst_n``,
``ahb_rdata`` and ``cone_sin``. The units' spread is alike in ``wide`` and
``liftonly`` (register file median x 886 and 916 um, y 1,137 and 1,145 um),
so the difference lies in single long nets, not in where a unit lands.
The placement of this netlist therefore does not hold the nets that
cross banks 0 and 1: the wide floorplan's 116 is one outcome of a
placement that a 0.575 um change of the macros turns into 305 to 914.
The flow keeps the ``wide`` floorplan (its floorplan database compares
equal to that of commit ``f1367e1``: macros, pins, rows and supply wires),
and the lift waits for a placement that keeps those nets off the macros.

Router violations at the macros' met4 pin edges
-----------------------------------------------

The routing stage of commit ``1aeb641`` (14 passes, twelve threads) on the
wide floorplan's global route repeated the first passes' counts of the
23-pass run exactly and ended with 1,356 violations (the 23-pass run:
1,351); 784 nets break an antenna rule in its antenna check. Classified by
position (``scripts/phys/marker_edges.py`` on the router's report, a marker
within 3 um of a macro's outline counted at that edge):

.. list-table::
   :header-rows: 1

   * - Where
     - Type and layer
     - Markers
   * - macro west edges (``dout1``)
     - met4 spacing, short
     - 435, 74
   * - macro east edges (``din0``, ``dout0``)
     - met4 spacing, short
     - 431, 160
   * - macro east and west edges
     - met3 spacing, short
     - 139, 53
   * - logic
     - met1 to met3 spacing and short, mcon cut spacing
     - 64

1,292 of the 1,356 lie on the macros' east and west edges, and 1,123 name
a macro or one of its pins. Most of them lie 0.47 to 0.65 um inside the
outline.
The turned SRAM's met4 pins there are stubs 1.06 um deep and 0.38 um tall
along an edge that runs parallel to met4, and the SRAM's met4 blockage
between the pins begins 0.62 um inside. Every column's west edge stands
at 0.11 or 0.57 um past a 0.92 um met4 track (columns alternate, since
the column pitches of 503.7 and 517.5 um are 547.5 and 562.5 tracks), so the one met4 track that
crosses each pin lies 0.35 um inside the west edge, or 0.81 um; the
macro is 416.54 um wide (0.70 um past a whole number of tracks), which
puts the east edges' track at 0.35 or 0.81 um too. A wire or via on a
track 0.35 um inside ends 0.50 um inside, 0.12 um from the blockage
against the 0.30 um rule; at 0.81 um it runs through the blockage's row.
The marker depths fit the first case. A track between the edge and
0.17 um inside would keep the rule, but with the macro's width no column
position gives both edges such a track. This, rather than the remaining
global-route overflow, is what holds the router at about 1,350, and it
points at the macros' orientation: turned, both the met3 control pins
and the met4 data pins lie along their layer's direction.

Full sign-off of the wide floorplan's route
-------------------------------------------

The finish stage (fill, extraction, at four threads), the GDS stream and a
full sign-off run (``signoff run signoff/ophelia.toml -D
build=build/ophelia_wide_norep -j 4 --record``) ran on that 14-pass route
*without* the repair stage, scripts of commit ``dd67678``: the repair stage
was still in its detailed route. This is the run that ``runs/signoff.csv``
now records. It is not a ``make signoff`` from a clean checkout, whose
finish stage would start from the repair stage's output.

.. image:: wide/layout.png
   :alt: Routed wide floorplan: ten macros in five columns, 87.16 um bank channels

``SIGNOFF OPEN``: 22 checks passed (lock, design, size, structure, equiv,
placement, grid, crossings, bench, parasitics, corners, power, macros,
coverage, ir, exceptions, constrained, sdc, gatesim, rtl, mutants,
faults), eight open:

.. list-table::
   :header-rows: 1

   * - Check
     - Wide route, no repair stage
     - Closure run (routable floorplan)
   * - routing
     - 1,292 violations in sign-off's router check (met4 866 spacing and
       234 shorts, met3 123 spacing and 29 shorts, met1 24 and 8, met2 6
       and 1, one mcon), 26 shorts between nets
     - 5,143
   * - drc
     - 213 markers (168 m4.2, 21 m1.2, 17 m3.2, 4 m2.2, one each of ct.2,
       m4.7, npc.2)
     - 2,432
   * - lvs
     - 26 shorts; no opens, no faults at the macros' edges
     - 2,931 faults at the macros' edges, 62 shorts
   * - antenna
     - 784 nets (worst ``ahb_clk`` on met4, ratio 2,607 against 400)
     - 913
   * - slack
     - setup -3.36 ns at ss (89 endpoints, ``u_regs/cone_sin[10]`` to the
       input unit's ``tree_carry[17]``); hold -1.36 ns at ss in func (bank 0's
       ``modify_word[8]`` to its macro's ``addr0[8]``), -1.82 ns in shift
       (the bridge's request toggle into its synchronizer); removal -0.79 ns
       in shift from ``rst_n``
     - -3.58, -0.65, -0.88, -0.11 ns
   * - electrical
     - 3,861 slew pins at ss (worst 7.53 ns), 49 capacitance pins (worst
       ``cone_sin[10]``, 703 fF against 365 fF)
     - 3,958 and 74
   * - clocks
     - port skew of ``clk`` 1.92 ns at ss (6 of 198 port registers over
       0.5 ns), clock-pin slew 2,028 ps at tt on 58 pins
     - 1.05 ns, 2,364 ps on 128 pins
   * - goals
     - ``die_area_um2`` 4,708,760 against 4,030,000;
       ``bench_max_cycles_per_hit`` 32.357 against 32
     - 4,554,374; 32.357

Drop 0.30% (VGND, 5.35 mV), power 87.9 mW at tt on the workload, wire
length 4.04 m, coverage 100% of 1,427 lines and 796 branches.

The router's markers and the DRC markers now lie at the macros' east and
west edges (section above); the faults at the macros' edges that LVS found
on the closure run are gone, since no wire now crosses a macro. Timing and
slew are those of an unrepaired route: the repair stage on this route's
extracted parasitics took setup from -3.13 to -1.29 ns and hold from -1.31
to +0.05 ns in its own estimate before its incremental route.

Repair stage on the wide route
------------------------------

The repair stage (``flow/route_repair.tcl``, ten threads, scripts of
commit ``1aeb641``) then ended: 743 cells resized and 24 buffers added by
electrical repair, 253 resized, 9 cloned and 128 pin swaps by setup repair,
219 hold buffers; its incremental route of 2,710 nets took 16 passes to
1,296 markers, fewer than its input's 1,356, so the stage kept it. The
finish stage (eight threads) and the GDS followed, and a partial sign-off
run (``--only parasitics,slack,electrical,clocks``, not recorded):

.. list-table::
   :header-rows: 1

   * - Check
     - Without the repair stage
     - With the repair stage
   * - setup at ss
     - -3.36 ns, 89 endpoints
     - -4.05 ns, 133 endpoints (``cone_sin[10]`` to ``tree_carry[18]``)
   * - hold in func
     - -1.36 ns at ss, -0.54 ns at ff
     - passes at ss; -0.07 ns at tt (2 endpoints), -0.004 ns at ff (1)
   * - hold in shift at ss
     - -1.82 ns, 166 endpoints
     - -1.79 ns, 68 endpoints (the bridge's request toggle into its
       synchronizer)
   * - removal in shift at ss
     - -0.79 ns
     - -0.87 ns
   * - slew and capacitance at ss
     - 3,861 and 49 pins
     - 2,439 and 61 pins
   * - ``clk`` port skew at ss, clock-pin slew at tt
     - 1.92 ns, 2,028 ps on 58 pins
     - 1.87 ns, 1,986 ps on 74 pins

``make clock-skew`` on the repaired database: ``clk`` 4.40 ns over all
sinks (2.92 ns over registers), ``ahb_clk`` 0.57 ns; ``make cell-count``
68,049 logic cells. Setup got worse on sign-off's parasitics while the
repair's own estimate had improved it to -1.29 ns. The repair judges the
nets it changes from placement estimates (EST-0027), which is a likely
cause of the gap but was not traced, nor which of the repair's changes
cost the 0.7 ns on the worst path. Hold in the functional mode is nearly
closed.
