=======================
Macro pin-edge tracks
=======================

The wide floorplan's detailed route stopped at about 1,350 markers, and
1,292 of the 1,356 lay at the turned SRAMs' met4 pins on their west and
east edges (run record *Bank channels*, Router violations at the macros'
met4 pin edges). The router reaches such a pin along the met4 track that
crosses it, and with one track pattern across the die that track ran
0.35 um (or 0.81 um) inside the edge, where the wire comes within 0.12 um
of the macro's met4 blockage. No column position could fix both edges of
a macro, since the macro is 0.70 um past a whole number of 0.92 um
pitches.

Fix
===

Tracks are a routing resource of the database, not a property of the
kit, so the routing stage now lays met4 as one pattern for each stretch
between the middles of two neighbouring macro columns
(``flow/ophelia/tracks.tcl``). Over a macro's middle, where its blockage
covers met4, two patterns meet at least one pitch apart. Each stretch is
phased so that its tracks lie a set depth inside the east edge of the
macro to its west and the west edge of the macro to its east. The 87.16
and 100.96 um channels leave 0.24 um for the two depths together. Global
routing is unchanged and reads the first pattern's pitch, so both runs
below start from the wide floorplan's global route of commit ``1aeb641``
(``5_1_grt.odb``, 197 overflow).

.. list-table::
   :header-rows: 1

   * - Route (14 passes)
     - Depth, west / east edges
     - Router markers
     - At macro edges
     - Time
   * - one pattern (commit ``1aeb641``, twelve threads)
     - 0.35 or 0.81 um
     - 1,356
     - 1,292
     - 2 h 32 min
   * - stretches, commit ``fdf3efa`` (twelve threads)
     - 0.12 / 0.12 um
     - 334
     - 277 (225 west, 52 east)
     - 1 h 21 min
   * - stretches, commit ``4bfcacc`` (ten threads)
     - 0.07 / 0.17 um
     - 845 in the pass before the last (the first run: 352), then stopped
     - not classified
     - stopped after 1 h 56 min

The first run's pass counts fell faster from the third pass on (pass 8:
862 against 2,069). Its remaining macro markers are met4 spacing 0.35 um
wide, from a track 0.12 um inside to the blockage at 0.62 um. The west
edges' blockage (port 1's side) is wider than 3 um, where met4 needs
0.40 um, so a wire there must run within 0.07 um of the edge. The second
run tried that, leaving 0.17 um for the east edges, and ended far worse,
so the east edges' blockage does not allow 0.17 um either. The flow keeps
0.12 um on both edges (the second commit is reverted). Depths within
0.07 um on both edges need a channel 0.10 um wider or narrower, which
moves the macros and is left for a floorplan revision.

Sign-off of the first run's route
=================================

The finish stage (four threads), the GDS stream and a full sign-off run
(``signoff run signoff/ophelia.toml -D build=build/ophelia_trk -j 4``)
ran on the first run's route *without* the repair stage, as the previous
record run did, so the two compare directly.

.. list-table::
   :header-rows: 1

   * - Check
     - One pattern (commit ``dd67678``)
     - Stretches (commit ``fdf3efa``)
   * - routing (sign-off's router check)
     - 1,292 violations, 26 shorts
     - 318 (met4 261 spacing, met3 26, met1 16 and 8 shorts, met2 4 and
       1, one mcon)
   * - drc
     - 213 (168 m4.2)
     - 34 (17 m3.2, 10 m1.2, 3 m2.2, 2 m4.2, one each of ct.2 and npc.2)
   * - lvs
     - 26 shorts
     - 15 shorts
   * - antenna
     - 784 nets
     - 783 nets
   * - setup at ss
     - -3.36 ns, 89 endpoints
     - -3.33 ns, 89 endpoints
   * - hold, func at ss and shift at ss
     - -1.36 and -1.82 ns
     - -1.40 and -1.81 ns
   * - slew and capacitance pins at ss
     - 3,861 and 49
     - 3,783 and 48

.. image:: macro_edges/layout.png
   :alt: Routed wide floorplan with the stretch tracks

The m3.2 markers lie at the die's east edge beside the result pins, and
the met1 and met2 ones in the logic between the banks.

Detours
=======

Timing and slew hardly moved, and the worst paths show why. A few dozen
nets run many times their bounding box. On the first run's final
database, 43 signal nets are over 1 mm long and over three times their
half-perimeter, 91 mm of excess wire among them:

.. list-table::
   :header-rows: 1

   * - Net
     - Pins
     - Half-perimeter (um)
     - Routed (um)
   * - ``net28321`` (drives ``place12385/A``, worst slew 7.39 ns)
     - 2
     - 657
     - 5,561
   * - ``g_bank[0].u_bank/u_sram/net14634``
     - 2
     - 343
     - 3,965
   * - ``g_bank[1].u_bank/u_sram/net25498`` (``addr1[4]``)
     - 2
     - 317
     - 3,898
   * - ``cone_sin[10]`` (worst setup path, 706 fF)
     - 3
     - 362
     - 3,448
   * - ``ahb_rdata[10]12397``
     - 2
     - 713
     - 3,606

The detour is already in the global route: ``net28321`` has 338 guide
boxes in ``5_1_grt.odb``. The global route ends with overflow, and its
congestion loop sends these nets round the crowded tiles by the macros.
The worst setup path starts on ``cone_sin[10]`` (3.6 ns in one buffer
behind 2.6 ns of slew), so a global route without overflow comes before
any more timing repair.

Repair stage on the first run's route
=====================================

The repair stage used to time every net that it changed as wireless: it
read extracted parasitics and then repaired with no parasitics source
(wire load models, EST-0027), which is why its estimate of -1.29 ns on the
wide route became -4.05 ns at sign-off (run record *Bank channels*). With
the changed nets estimated from their Steiner trees, ``repair_timing``
stopped inside the router's incremental mode (GRT-0703, "No segment was
found in the routing that connects to the pin position"). The stage of
commit ``9b51753`` therefore repairs first, holds the unchanged cells in
legalization, clears the wires of the 2,773 changed nets, and routes the
whole design globally again before the incremental detailed route.

It ran on the first run's route at eight threads in 1 h 14 min. Its own
estimate went from -3.08 to -0.56 ns of setup and from -1.36 to +0.05 ns
of hold (78 buffers and 248 resized cells for setup, 240 hold buffers),
and its detailed route ended at 305 markers against 334, so the stage
kept it. The finish stage, the GDS and a full sign-off run followed
(``-j 8``, not recorded):

.. list-table::
   :header-rows: 1

   * - Check
     - Without the repair stage
     - With the repair stage
   * - setup at ss
     - -3.33 ns, 89 endpoints
     - -13.26 ns, 331 endpoints (``u_regs/cone_sin[9]`` to
       ``tree_sum[17]``)
   * - hold in func
     - -1.40 ns at ss, -0.54 ns at ff
     - passes at ss; -0.045 ns at tt (3 endpoints), -0.0006 ns at ff (1)
   * - hold and removal in shift at ss
     - -1.81 ns, -0.78 ns
     - -1.81 ns (65 endpoints), -1.30 ns
   * - slew and capacitance pins at ss
     - 3,783 (worst 7.39 ns) and 48
     - 3,013 (worst 15.19 ns) and 90 (``cone_sin[9]`` 1,381 fF)
   * - routing, DRC, LVS, antennas
     - 318, 34, 15 shorts, 783 nets
     - 304, 25, 13 shorts, 815 nets
   * - wire length
     - 4.04 m
     - 4.29 m

Hold in the functional mode is nearly closed, but setup is far worse:
``cone_sin[9]`` ran 3.37 mm before and 6.99 mm after, since the new
global route detours the changed nets round the same crowded tiles as the
first one did, and nothing in the stage judges the rerouted timing. The
stage is a miss as committed. It needs either a global route without
overflow, or an incremental global route of the changed nets alone that
the repair can run inside, before it helps setup.

A clock tree on the same placement
==================================

The routed run's clock spread (``make clock-skew`` on its final database:
``clk`` 4.42 ns over all sinks, 3.00 ns over registers) is about twice the
tree's placement estimate. A separate study on the wide floorplan's
placement (``3_place.odb``, three threads, judged with the skew check on
placement parasitics, not routed) compared the clock-tree stage with two
changes: the tree builder's own clustering in place of 20 sinks within
60 um, and ``clkbuf_2`` trim buffers on the clock inputs of the clock
gates and then of the leaf buffers whose registers arrive early, until
each group's mean arrival is within half a buffer of the free registers'.

.. list-table::
   :header-rows: 1

   * - At ss, placement estimate
     - Clock-tree stage of the flow
     - Own clustering and trim buffers
   * - ``clk`` skew over all sinks, registers, port registers
     - 2.30, 0.91, 0.80 ns
     - 2.05, 0.54, 0.44 ns
   * - clock buffers (tree, delay, trim)
     - 864, 51, 0
     - 664, 50, 101
   * - setup and hold after the stage's repair
     - +0.22 ns, +0.10 ns (403 hold buffers)
     - +0.18 ns, +0.09 ns (243 hold buffers)
   * - stage time at three threads
     - 75 s
     - 153 s

Macro clustering with level balancing, smaller clusters, a longer buffer
distance and ``repair_clock_nets -max_wire_length 400`` were all worse. The
candidate does not shorten the tree's long nets (80 clock nets span more
than 400 um, against 76), and in the routed run those nets grew three to
four times over their estimate (``clknet_5_15_0_clk_regs``: 187 fF
estimated, 746 fF extracted), which points to the same routing detours as
above. It was not adopted, since it is unproven past placement.

Project checks on the first run's final database
================================================

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make check-floorplan``
     - 77,255 items pass
   * - ``make scan-sim``
     - eight chains of 1,022 or 1,023 flops shift, pass
   * - ``make xcheck``
     - 24,368 output checks, none unknown, pass
   * - ``make utilization``
     - 27.0% against 44%, fail; aspect 1.35, pass
   * - ``make cell-count``
     - 67,797 logic cells against at most 57,724, fail
   * - ``make clock-skew``
     - ``clk`` 4.42 ns over all sinks (3.00 ns over registers), ``ahb_clk``
       0.56 ns, fail
