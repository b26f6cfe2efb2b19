=============================================
Electrical repair on global-route parasitics
=============================================

The routed run left 16,117 pins over the 0.5 ns slew limit and 313 over
their capacitance limit at ss_100C_1v60, because its global-routing stage
had no repair (see "Repair and timing" in the record of the first routing
of the full design). These runs find why repair_design stalled on the
global-route parasitics and give a repair that completes. They were made on
the database of that routed run, which holds the netlist of commit
``8a605da`` after the clock tree, its placement and its global route
(overflow 2,631, 5,207,326 um). The global route was rerun in the session
with the stage's settings, at one thread, and ended on the same figures.
The repair was ``repair_design -slew_margin 20 -cap_margin 20`` as in
placement.

Cause
=====

On the parasitics of the database's own guides (15,398 slew and 303
capacitance pins), the violations are spread over 4,302 nets and are not
confined to a few large ones. Of these, 2,366 are logic nets, 1,458 are nets of buffers that
the placement repair inserted, and 450 end at SRAM pins. The scan enable and
reset trees account for 12 nets, the worst at 0.76 ns. The router's detours
are the real difference from placement. Over all nets the global route is
1.59 times the half-perimeter, and 366 nets run more than 500 um over it
(``u_input/net17314`` spans 145 um and is routed over 2,867 um).

repair_design updates the parasitics of every net it changes, and on
global-route parasitics that is an incremental route of the net by the
global router. A stack taken during the stall shows this::

    grt::FastRouteCore::getOverflow2Dmaze(int*, int*) ()
    grt::FastRouteCore::run() ()
    grt::GlobalRouter::findRouting(...) ()
    grt::GlobalRouter::updateDirtyRoutes(bool) ()
    est::EstimateParasitics::updateParasitics() ()
    rsz::RepairDesign::repairNet(...) ()

Because the route is left with overflow, each of these calls reruns the
router's congestion loop over the whole grid. perf puts about 85% of the
time in its overflow and congestion-history scans. In the session that ran
the global route, the repair log shows this progress::

    time (s)  Iteration |   Area    | Resized | Buffers | Nets repaired | Remaining
       438          0 |     +0.0% |       0 |       0 |             0 |     66496
       567       1000 |     +0.0% |     186 |      56 |            77 |     65496
      1135       5000 |     +0.3% |     626 |     626 |           718 |     61496
      1209       6000 |     +0.3% |     783 |     673 |           791 |     60496

The first 6,749 nets were timed one by one. Of these, 5,871 took under 10 ms
each (2 s together). Another 865, about as many as the repair had changed
by then, took 0.1 to 7.2 s each (median 0.88 s, 841 s in all). The slowest
were bank drivers such as ``g_bank[7].u_bank/_1841_/Y`` at 7.2 s. At that rate the run would take
well over an hour, so it was stopped.

In a session that only reads the database, the router evidently starts
without the route's congestion, because the first 5,000 nets take 10 s. With the router's
default settings, which ``global_route -start_incremental`` also restores
when its flags are left out, the repair then legalized the placement and
stopped at about 5,100 nets::

    [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

With ``-allow_congestion`` it went on, but each changed net cost 0.09 s at
first and 0.6 s later. After 20 minutes it had reached 33,000 of the 66,496
nets. With one congestion iteration it ran faster but failed at 48,000 nets
with RSZ-0074 ("Failed to build tree from global routes ... found route to
2 pins, expected 3").

Fix
===

During repair, the nets that repair_design changes get placement (Steiner)
estimates, and the nets it leaves alone keep their global-route
parasitics. Each pass then legalizes the placement and reroutes the changed
nets once, incrementally. The source switch, ``est::set_parasitics_src``,
is an internal command of OpenROAD with no documentation. The incremental
calls repeat the stage's router settings, because ``global_route`` resets
every setting whose flag is missing::

    set grid_origin [lmap value $tile_origin {ord::microns_to_dbu $value}]
    foreach pass {1 2} {
        global_route -start_incremental -grid_origin $grid_origin -allow_congestion \
            -congestion_iterations 40 -resistance_aware
        est::set_parasitics_src placement
        repair_design -slew_margin 20 -cap_margin 20
        detailed_placement -max_displacement {1000 200}
        global_route -end_incremental -grid_origin $grid_origin -allow_congestion \
            -congestion_iterations 40 -resistance_aware
        estimate_parasitics -global_routing
    }

The first pass logs::

    [INFO RSZ-0039] Resized 9910 instances.
    [INFO RSZ-0038] Inserted 748 buffers in 4948 nets.
    [INFO GRT-0009] rerouting 27160 nets.

Results
=======

Counts are pins over their limits as ``report_check_types -violators``
lists them, on global-route parasitics in the same session. Slack is setup
at ss_100C_1v60. Times are at one thread on a shared machine. In each pass,
repair_design took 30 to 37 s and the incremental route took most of the
rest.

.. list-table::
   :header-rows: 1

   * - After
     - Slew
     - Capacitance
     - WNS (ns)
     - TNS (ns)
     - Overflow
     - Wire length (um)
     - Pass time (s)
   * - global route
     - 15,431
     - 319
     - -6.03
     - -810.4
     - 2,631
     - 5,207,326
     -
   * - pass 1
     - 8,570
     - 111
     - -6.16
     - -676.8
     - 3,304
     - 5,524,105
     - 311
   * - pass 2
     - 4,945
     - 89
     - -5.16
     - -174.5
     - 3,575
     - 5,654,260
     - 179
   * - pass 3
     - 3,533
     - 83
     - -5.16
     - -263.7
     - 4,143
     - 5,726,655
     - 130

Two passes take about 8 minutes. A third pass removes fewer violations,
loses TNS and adds overflow. The database saved after two passes, read
again, gives 4,890 slew and 85 capacitance pins, so its guides hold the
rerouted nets. Setting ``-congestion_iterations 10`` on the incremental
calls, or scaling the wire RC by 1.5 during the repair, left every figure
unchanged.

Open points
===========

The remaining slew pins lie on 1,271 nets. Most of them are nets that the
incremental route detours again, which the Steiner estimates cannot
foresee. For example, ``hitbuf_write_data[32]`` spans 465 um and is routed
over 6,475 um, and 137 of these nets are routed over more than three times
their span plus 300 um. Another 59 are clock pins (``ahb_clk``, the SRAM
clock pins), which repair_design does not touch, and 219 are SRAM inputs.
The repair raises the overflow from 2,631 to 3,575 and the wire length by
8.6%. Detailed routing was not run on the result. Hold was not repaired
(worst -1.52 ns after two passes, against -1.34 ns before). The legalizer
moved one cell by 208 um in the first pass, and that cell was not
identified. Repair on global-route parasitics would likely be cheap on a
route without overflow, but that case was not tried.

With the rule wire models
=========================

Since commit ``0d6df9a`` the placement and tree stages estimate wires from
the extraction rules, and the stage's two passes no longer end. On the
committed flow's clock tree (``ophelia_cal4``, 1,035 overflow in the first
global route, -6.57 ns) the first pass found 5,170 slew violations and put
in 12,826 buffers on 1,714 nets, and legalizing them moved cells by 10.8 um
on average (214 um at most) and raised the half-perimeter wire length by
32%. The second pass then found 6,150 violations, put in 22,305 buffers on
3,662 nets, and its legalization raised the wire length by 90%. Its
incremental global route had not ended about 50 minutes later, when the
run was stopped.

A session that only read the tree's database and ran the stage's global
route found 3,265 slew pins on 1,256 nets (623 on the placement
estimates). Their wire capacitance on the global route is a median 2.19
times their placement estimate (a tenth of them under 1.21, a tenth over
4.85), so most of them are detoured, not underestimated:

.. list-table::
   :header-rows: 1

   * - Net
     - Half-perimeter (um)
     - Wire, placement estimate (fF)
     - Wire, global route (fF)
   * - ``ahb_addr[8]`` (port to its input buffer)
     - 150
     - 27
     - 854
   * - ``cone_sin[8]`` (5 pins)
     - 298
     - 55
     - 1,107
   * - ``g_bank[1].u_bank/u_sram/net55130``
     - 446
     - 81
     - 1,214

Of the 1,256 nets, 510 are driven by the input unit's ``a222oi_1``
multiplexers and 241 by ``buf_6`` repeaters of the placement repair. The
repair buffers the detours, its legalization spreads the cells and
lengthens other nets, and the next pass finds more to buffer. A global
route without the detours comes first; until then the stage cannot repair
on its own parasitics.

The same stage with one pass (three threads, ``ophelia_cal5``) ended: its
incremental global route after the 12,826 buffers left 9,169 slew and 657
capacitance pins and setup at -179.89 ns (TNS -8,934.9 ns). The worst path
runs through chains of ``clkbuf_2`` wire buffers in the input unit whose
new nets were routed at 0.86 to 1.31 pF each, several millimetres of wire
for buffers a few hundred micrometres apart::

     1    0.86    7.05    7.72  189.58 ^ u_input/wire52119/X (sky130_fd_sc_hd__clkbuf_2)
     1    1.31   10.58    5.78   36.77 ^ u_input/wire65108/X (sky130_fd_sc_hd__clkbuf_2)

So the overflowing route detours the repair's own new nets too. The
stage as committed keeps its two passes; it has not been run through with
the rule wire models.

Without the repair
==================

Run from the floorplan at commit ``fa6f7ef`` (``ophelia_f13``), the
committed placement stage on the rule wire models put in 10,330 buffers on
1,588 nets in its last repair, chains along the long nets, and ended at
-0.38 ns. The same stages with the technology LEF's wire models before the
route (the models of the lifted run, ``ophelia_f13L``) put in 3,988
buffers on 1,024 nets and ended at +0.05 ns. Neither global-routing stage
is usable with its two repair passes. With the LEF models the first global
route overflowed by 382 (met2 141, met4 94, met1 73, met3 74) at -2.91 ns,
and the two passes found 11,337 and 6,504 slew violations, put in 3,057 and
3,642 buffers and ended with 7,025 slew and 235 capacitance pins at
-89.84 ns. The worst path runs through the same chains of wire buffers in
the input unit as in ``ophelia_cal5``, their new nets routed at 0.78 to
0.96 pF each::

     1    0.91    4.05    2.32   74.27 ^ u_input/wire32206/X (sky130_fd_sc_hd__clkbuf_4)
     1    0.88    7.26    4.51   49.61 ^ u_input/wire32229/X (sky130_fd_sc_hd__clkbuf_2)
     1    0.78    6.39    4.12   97.25 ^ u_input/wire27904/X (sky130_fd_sc_hd__clkbuf_2)

So the global-routing stage no longer repairs. Its route keeps the
placement stage's repair, and electrical repair waits for the extracted
parasitics of the repair stage (run record *Rebuild from the floorplan*).
The repair stage's incremental route detours its new nets in the same way,
on a smaller scale.
