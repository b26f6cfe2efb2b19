====
Runs
====

Each run that decided something has a record beside this table. Slack is at
ss_100C_1v60 (setup) and ff_n40C_1v95 with ss_100C_1v60 (hold) as the flow
repairs them, with placement or global-routing parasitics, not sign-off's
extracted ones, except the last row, which is sign-off's.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area
     - Record
   * - trial synthesis, 2, 3 and 4 lanes, one-replay refinement
     - synthesis
     -
     -
     -
     -
     -
     - 66,009 / 73,200 / 78,907 logic cells
     - ``lanes.rst``
   * - trial synthesis, 2, 3 and 4 lanes, two-replay refinement
     - synthesis
     -
     -
     -
     -
     -
     - 51,202 / 58,203 / 64,588 logic cells
     - ``lanes.rst``
   * - placement, four lanes (flow development)
     - placement
     - -2.91
     - -4,172.5
     - 0.07
     -
     -
     - 3,704,058 um2 with macros (88%)
     - below
   * - placement, two lanes
     - placement
     - -0.09
     - -0.09
     - 0.09
     -
     -
     - 639,934 um2 of cells (54.7%)
     - ``placement.rst``
   * - early global routing, two lanes
     - global route
     - -2.03
     - -57.5
     -
     - 133,124
     -
     -
     - ``placement.rst``
   * - early global routing, central channel 366.4 um, reserves 0.5 / 0.3 / 0.15 / 0.15
     - global route
     - -3.10
     - -186.9
     -
     - 67,522
     -
     - die 2,380.5 x 1,776.2 um
     - ``floorplan.rst``
   * - early global routing, central channel 366.4 um, reserves 0.3 / 0.25 / 0.15 / 0.1
     - global route
     - -3.65
     - -397.5
     -
     - 49,908
     -
     - die 2,380.5 x 1,776.2 um
     - ``floorplan.rst``
   * - early global routing, central channel 456.2 um
     - global route
     - -3.55
     - -116.2
     -
     - 3,767
     -
     - die 2,380.5 x 1,865.9 um
     - ``floorplan.rst``
   * - routing stage, central channel 456.2 um, after the clock tree
     - global route (stopped)
     -
     -
     -
     - 4,110
     -
     - die 2,380.5 x 1,865.9 um
     - ``floorplan.rst``
   * - routing stage, bank channels 59.56 um
     - global route (stopped)
     -
     -
     -
     - 3,083
     -
     - die 2,442.6 x 1,865.9 um
     - ``floorplan.rst``
   * - clock tree, widened floorplan
     - clock tree
     - 0.42
     - 0.00
     - 0.08
     -
     -
     - 65,692 logic cells, die 2,442.6 x 1,863.2 um
     - ``route.rst``
   * - routing stage's global route, widened floorplan
     - global route
     - -6.03
     - -708.5
     - -1.34
     - 2,631
     -
     - die 2,442.6 x 1,863.2 um
     - ``route.rst``
   * - detailed routing and sign-off, widened floorplan
     - GDS
     - -5.75
     - -386.4
     - -1.58
     - 2,631
     - 8,024 router, 1,786 KLayout
     - 659,885 um2 of cells, die 4,551,052 um2
     - ``route.rst``
   * - early global route, specified outline, attempt 1 (hit buffers east)
     - global route
     - -3.33
     - -184.4
     -
     - 152,630
     -
     - die 4,019,600 um2
     - ``floorplan_attempts.rst``
   * - early global route, specified outline, attempt 2 (density 0.5)
     - global route
     - -16.30
     - -242.6
     -
     - 128,807
     -
     - die 4,019,600 um2
     - ``floorplan_attempts.rst``
   * - specified outline, attempt 3 (fences)
     - global placement (diverged)
     -
     -
     -
     -
     -
     - die 4,019,600 um2
     - ``floorplan_attempts.rst``
   * - placement, tile-aligned routed outline (commit ``f83ec89``)
     - placement
     - 0.12
     - 0.00
     - 0.08
     -
     -
     - 52,477 cells synthesized, die 4,554,512 um2
     - ``floorplan_attempts.rst``
   * - early global route on its clock tree, reserves 0.20, 0.15, 0.05, 0.05
     - global route
     - -6.60
     -
     -
     - 3,971
     -
     - die 4,554,512 um2
     - ``floorplan_attempts.rst``
   * - the same, reserves 0.25, 0.20, 0.10, 0.05
     - global route
     - -5.49
     -
     -
     - 5,396
     -
     - die 4,554,512 um2
     - ``floorplan_attempts.rst``
   * - banks in their vertical channels (variant ``channels``)
     - global route
     -
     -
     -
     - 107,813
     -
     - die 4,554,512 um2
     - ``bank_placement.rst``
   * - banks at their channels' mouths (variant ``banked``)
     - placement (failed, DPL-0036)
     -
     -
     -
     -
     -
     - 7,028 buffers on 1,319 nets
     - ``bank_placement.rst``
   * - closure run, routable floorplan (commit ``09ab4de``), after repair
     - global route
     - -4.11
     -
     - -0.52
     - 4,231
     -
     - die 4,554,512 um2
     - ``closure.rst``
   * - closure run, detailed route and partial sign-off (commit ``1a5d7cc``)
     - detailed route, finish without repair
     - -3.58
     -
     - -0.88
     - 4,231
     - 5,143 router violations, 913 antenna nets
     - 3,634,788 um2 with macros (82%)
     - ``closure.rst``
   * - closure run, repair stage (commit ``a4f6c98``)
     - incremental detailed route
     -
     -
     -
     -
     - 14,835 router markers (5,185 before)
     -
     - ``closure.rst``
   * - closure run, further detailed route of the unrepaired route
     - detailed route
     -
     -
     -
     -
     - 5,916 router markers (5,185 before)
     -
     - ``closure.rst``
   * - closure run, full sign-off of the finished route (commits ``1a5d7cc`` and ``a4f6c98``), recorded
     - sign-off (SIGNOFF OPEN)
     - -3.58
     -
     - -0.88
     - 4,231
     - 5,143 router violations, 2,432 DRC markers, 913 antenna nets
     - 4,554,374 um2 die, 764,977 um2 of cells
     - ``closure.rst``, ``signoff.csv``
   * - bus units under the AHB pins (variant ``busside``)
     - early global route
     - -12.39
     -
     -
     - 36,944
     -
     - die 4,554,374 um2
     - ``bank_placement.rst``
   * - bank 0 alone at its mouth (variant ``bank0``)
     - early global route
     - -124.18
     -
     -
     - 88,413
     -
     - die 4,554,374 um2
     - ``bank_placement.rst``
   * - AHB pins over the register channel (variant ``pins``)
     - early global route
     - -2.88
     -
     -
     - 8,247
     -
     - die 4,554,374 um2
     - ``bank_placement.rst``
   * - control: routable floorplan under the scripts of commit ``bca0b8f``
     - early global route
     - -4.03
     -
     -
     - 5,510
     -
     - die 4,554,374 um2
     - ``bank_placement.rst``
   * - read flops at the channel mouths, all banks (variant ``mouths``)
     - early global route
     - -5.77
     -
     -
     - 22,255
     -
     - die 4,554,374 um2
     - ``bank_placement.rst``
   * - read flops at the channel mouths, north banks (variant ``mouthn``)
     - early global route (stopped, GRT-0228); global-routing stage on the tree
     - 0.19 at placement, 0.11 after the tree
     -
     -
     - 4,506 at the global-routing stage
     -
     - die 4,554,374 um2
     - ``bank_placement.rst``
   * - bank channels 87.16 um (variant ``wide``, the flow's floorplan from commit ``977d3e6``)
     - early global route
     - -1.59
     - -40.8
     -
     - 116
     -
     - die 4,708,760 um2
     - ``bank_channels.rst``
   * - bank channels 114.76 um (variant ``wider``)
     - early global route
     - -2.51
     - -60.8
     -
     - 118
     -
     - die 4,863,145 um2
     - ``bank_channels.rst``
   * - detailed route, variant ``wide``, 14 passes (commit ``1aeb641``)
     - detailed route
     -
     -
     -
     - 197 at the global-routing stage
     - 1,356 router markers (1,292 at the macros' east and west edges)
     - die 4,708,760 um2
     - ``bank_channels.rst``
   * - AHB pins within 46 um at 0.92 um (variant ``widepins``, three threads)
     - early global route
     - -1.81
     - -5.1
     -
     - 120
     -
     - die 4,708,760 um2
     - ``bank_channels.rst``
   * - macros lifted 0.575 um and narrow AHB pins (variant ``lifted``)
     - early global route
     - -2.73
     - -90.2
     -
     - 305
     -
     - die 4,708,760 um2
     - ``bank_channels.rst``
   * - macros lifted 0.575 um before the rows (variant ``liftonly``)
     - early global route
     - -3.20
     - -133.4
     -
     - 914
     -
     - die 4,708,760 um2
     - ``bank_channels.rst``
   * - macros lifted 0.575 um after the rows (variant ``liftrows``)
     - early global route
     - -3.50
     - -101.1
     -
     - 752
     -
     - die 4,708,760 um2
     - ``bank_channels.rst``
   * - ``lifted`` with the bus units in the register channel (variant ``liftbus``)
     - global placement, not converged
     -
     -
     -
     -
     -
     - die 4,708,760 um2
     - ``bank_channels.rst``
   * - detailed route, met4 tracks 0.12 um inside every macro pin edge (commit ``fdf3efa``)
     - detailed route
     -
     -
     -
     - 197 at the global-routing stage
     - 334 router markers (277 at the macros' edges)
     - die 4,708,760 um2
     - ``macro_edges.rst``
   * - detailed route, tracks 0.07 um inside west edges and 0.17 um inside east edges (commit ``4bfcacc``)
     - detailed route, stopped in its last pass
     -
     -
     -
     - 197 at the global-routing stage
     - 845 router markers in the pass before the last
     - die 4,708,760 um2
     - ``macro_edges.rst``
   * - repair stage inside the router's incremental mode on the 334-marker route (commit ``cba2fb9``)
     - repair stage and finish
     - -3.13 (extracted)
     - -269.8
     - +0.04
     - 197 at the global-routing stage
     - 298 router markers
     - die 4,708,760 um2
     - ``macro_lift.rst``
   * - macros lifted 0.575 um after placement, the flow's tree
     - global-routing stage
     - -1.80
     -
     - -1.11
     - 124
     -
     - die 4,708,760 um2
     - ``macro_lift.rst``
   * - macros lifted after placement, clock trims, shift-mode hold (commit ``81d8bc0``)
     - global-routing stage
     - -1.07 (func)
     -
     - -1.19
     - 144
     -
     - die 4,708,760 um2
     - ``macro_lift.rst``
   * - the same, detailed route and repair stage (commit ``758241e``)
     - sign-off (recorded)
     - -2.70 (sign-off)
     - -192.8
     - +0.017 (sign-off)
     - 144 at the global-routing stage
     - 411 router markers, 339 after repair; 62 DRC markers
     - die 4,708,760 um2
     - ``macro_lift.rst``
   * - detailed route of the lifted global route, met4 tracks 0.03 um inside each macro edge, port vias taken out
     - detailed route
     -
     -
     -
     - 144 at the global-routing stage
     - 682 router markers (609 NS Metal at the pin stubs)
     - die 4,708,760 um2
     - ``diodes_ports.rst``
   * - the same with the 0.12 um tracks and met4 blockages between the pin stubs
     - detailed route
     -
     -
     -
     - 144 at the global-routing stage
     - 468 router markers
     - die 4,708,760 um2
     - ``diodes_ports.rst``
   * - lifted route with the repair stage's antenna diodes and port buffers (commit ``e7cc26c``)
     - sign-off (recorded)
     - -1.41 (sign-off)
     - -34.9
     - +0.030 (sign-off)
     - 144 at the global-routing stage
     - 411 router markers, 336 after repair; 58 DRC markers
     - die 4,708,760 um2
     - ``diodes_ports.rst``
   * - ECO stage, first version, on the repaired lifted route (``ophelia_lpe``)
     - sign-off (not recorded)
     - -1.31 (sign-off)
     - -30.0
     - +0.047 (sign-off)
     - 144 at the global-routing stage
     - 284 router markers, 26 nets open; 33 DRC markers
     - die 4,708,760 um2
     - ``eco_stage.rst``
   * - ECO stage of commit ``0d6df9a`` on the repaired lifted route (``ophelia_lpe4``)
     - finish
     - -5.32
     - -230.5
     - +0.05
     - 144 at the global-routing stage
     - 290 router markers, 148 antenna nets
     - die 4,708,760 um2
     - ``eco_stage.rst``
   * - placement to global route with the rule wire models, commit ``0d6df9a`` (``ophelia_cal4``)
     - global route (stopped in its repair)
     - -0.32 (after the tree)
     - -6.3
     -
     - 1,035
     -
     - die 4,708,760 um2
     - ``eco_stage.rst``
   * - the same global route, one electrical repair pass (``ophelia_cal5``)
     - global route
     - -179.89
     - -8,934.9
     - -1.51
     - 1,035 before the repair
     -
     - die 4,708,760 um2
     - ``repair_grt.rst``
   * - lifted global route with the flow's SRAM abstract, routing stage of commit ``305f97f`` (``ophelia_abs2``)
     - detailed route
     -
     -
     -
     - 144 at the global-routing stage
     - 52 router markers (411 with the kit's abstract), none at a macro
     - die 4,708,760 um2
     - ``sram_abstract.rst``
   * - the same, repair stage under the layer reserves, recorded
     - sign-off (SIGNOFF OPEN)
     - -5.12 (sign-off)
     - -250.3
     - +0.038 (sign-off)
     - 144 at the global-routing stage
     - 39 router markers after repair; sign-off: 36 violations, 10 shorts, 13 DRC, 2 LVS shorts, 209 antenna nets
     - die 4,708,760 um2
     - ``sram_abstract.rst``
   * - the same, repair stage of commit ``86e75fd`` (no layer reserves), recorded (``ophelia_abs3``)
     - sign-off (SIGNOFF FAIL on the stale LVS row only)
     - -4.38 (sign-off)
     - -320.0
     - +0.045 (sign-off)
     - 144 at the global-routing stage
     - 1 router marker; sign-off: 1 violation, no shorts, 2 DRC, LVS clean, 220 antenna nets
     - die 4,708,760 um2
     - ``sram_abstract.rst``
   * - the same, repair stage with box guides for 90 detoured nets (``ophelia_abs5``), not recorded
     - sign-off (SIGNOFF FAIL)
     - -4.18 (sign-off)
     - -258.7
     - +0.04 (finish stage)
     - 144 at the global-routing stage
     - 103 router markers after repair; sign-off: 35 shorts, LVS fails, 214 antenna nets
     - die 4,708,760 um2
     - ``rebuild.rst``
   * - rebuild from the floorplan, rule wire models before the route (``ophelia_f13``, ``ophelia_f13X``)
     - global route, no repair
     - -6.32
     -
     -
     - 954
     -
     - die 4,708,760 um2
     - ``rebuild.rst``
   * - rebuild from the floorplan, LEF wire models before the route, stage repair on the global route (``ophelia_f13L``)
     - global route
     - -89.84
     -
     - -1.93
     - 382 before the repair
     - 7,025 slew and 235 capacitance pins after two passes
     - die 4,708,760 um2
     - ``repair_grt.rst``
   * - the same without that repair, direct guides for 120 nets (``ophelia_f13LX``)
     - detailed route
     - -2.91 (global route)
     -
     -
     - 382
     - 2,145 router markers (1,573 shorts), 835 antenna nets
     - die 4,708,760 um2
     - ``rebuild.rst``
   * - the same without the direct guides (``ophelia_f13N``), flow of commit ``c264ca0``
     - repair stage, stopped after 9 of 16 passes
     - -2.55 (extracted, before the repair)
     -
     - -0.76 (extracted, before the repair)
     - 382
     - route: 545 router markers after 15 passes, 862 antenna nets; repair: 14,428 slew pins before, 14,069 nets rerouted, 9,058 markers after 9 passes
     - die 4,708,760 um2
     - ``rebuild.rst``
   * - the same tree, ``repair_design`` on the first global route's parasitics, then a second global route (``ophelia_grr``)
     - global route, stopped in the repair
     - -2.907 (first global route)
     -
     -
     - 382 (first global route)
     - 15,992 slew and 80 capacitance pins before the repair; no end after 90 minutes
     - die 4,708,760 um2
     - ``rebuild.rst``
   * - rebuild of the route with the flow's SRAM abstract from the commits that made it (``ophelia_abs3r``)
     - GDS; sign-off's slack, electrical, clocks, routing and antenna checks
     - -6.07 (sign-off)
     - -559.4
     - -5.63 (sign-off)
     - 107 at the global-routing stage
     - route: 56 router markers; repair: 0 markers, 209 antenna nets; sign-off: routing clean
     - die 4,708,760 um2
     - ``sram_abstract.rst``

The four-lane placement was a development run of the flow, made before the
lane count was settled, on a netlist synthesized from the working tree while
the refinement was being restructured. It missed setup by 2.9 ns, mostly in
the AHB bridge and register file, and its 81,469 placed cells packed the
central channel well beyond its density target. We keep its figures only as
the starting point of the flow.
