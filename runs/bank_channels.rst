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
pass 14 on. The stage's last pass was still running when the session's
time ran out, so its marker report, the antenna count, the repair stage,
the finish stage, the GDS and the sign-off run of this database were not
run, and the pending rows still quote the closure run of the routable
floorplan.
