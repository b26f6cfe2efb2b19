===========
Closure run
===========

The closure run takes the routable floorplan (run record *Bank placement
and the north-row cross*) through global routing with repair, detailed
routing, repair on the routed database and the finish stage. Its stages ran
at the thread counts that ``flow/flow.mk`` pins: four for floorplan,
placement and the clock tree, eight for global routing, twelve for detailed
routing and the repair stage.

Placement and clock tree
========================

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ns)
     - Hold (ns)
     - Note
   * - placement
     - +0.12
     - +0.08
     - 62,503 nets, repair after placement
   * - clock tree
     - -1.53
     - +0.10
     - clk setup skew 2.69 ns, ahb_clk 0.60 ns (placement parasitics)

The -1.53 ns after the tree is a path that only the flow's constraints
time: with ``test_mode`` left free for scan, ``ahb_resetn`` reaches
``u_ahb/u_bus_state.stage[0]`` through the reset bypass, under the 10 ns
bound of the crossings with an 8 ns input delay. Sign-off's modes hold
``test_mode`` and do not time it.

On placement parasitics the clock pins of ``clk`` arrive between 2.84 and
3.88 ns, and the clock gates' own pins between 1.54 and 3.46 ns (one
session of ``report`` on the tree's database). The gated branches are
balanced to about 0.5 ns of the free ones, and the tree itself spreads by
about 1 ns over the die. That is well outside the 0.4 ns that the project's
skew check allows. Three settings of the tree builder were tried on the
placed database (one thread each, arrivals on placement parasitics):

.. list-table::
   :header-rows: 1

   * - Setting
     - Flop and macro clock pins of ``clk`` (ns)
     - 5% to 95%
   * - the flow's (clusters of 20 within 60 um)
     - 2.85 to 3.89
     - 3.17 to 3.74
   * - ``-balance_levels``
     - 2.85 to 3.89
     - the same
   * - ``-sink_clustering_levels 3``
     - 2.85 to 3.89
     - 3.17 to 3.74
   * - ``-distance_between_buffers 100``
     - 4.79 to 6.11
     - 5.15 to 5.81

None narrows the spread, so the tree stays as it is in this run.

Global routing
==============

.. list-table::
   :header-rows: 1

   * - Layer
     - Usage
     - Overflow
   * - met1
     - 54.0%
     - 2,163
   * - met2
     - 60.6%
     - 1,576
   * - met3
     - 37.3%
     - 260
   * - met4
     - 24.5%
     - 232
   * - total
     - 47.4%
     - 4,231

The two passes of electrical repair on the routed wires (run record
*Electrical repair on global-route parasitics*) took 8 minutes and left
3,778 slew and 88 capacitance violations. Setup went from -5.94 to -4.11 ns
and hold from -0.35 to -0.52 ns. The worst path is bank 3's
read-modify-write, from the forwarding select to ``din0``::

    Startpoint: g_bank[3].u_bank/use_older$_DFF_P_
    Endpoint: g_bank[3].u_bank/u_sram/u_macro
         1    0.01    0.43    1.14    8.32 v g_bank[3].u_bank/_1128_/Y (sky130_fd_sc_hd__a222oi_1)
         1    0.01    0.09    0.50    8.81 v g_bank[3].u_bank/wire27026/X (sky130_fd_sc_hd__dlymetal6s2s_1)
       ... 19 dlymetal6s2s_1 and 13 clkbuf_2 on one wire ...
                                     -4.04   slack (VIOLATED)

The selected word crosses the die from the forwarding select to the adder
on a chain of 32 repeaters, about 8.7 ns, and the repair chose delay cells
(``dlymetal6s2s_1``) as repeaters there. The bank's logic is spread between
its macro's two sides, which is the cause that the bank-placement attempts
set out to remove.

Antenna repair on the guides was tried once in this run and left out: after
placing 2,663 diodes it spent over 20 minutes in the router's congestion
loop, as ``repair_design`` does on a route that ends with overflow.

Detailed routing
================

The first attempt at 24 passes took 7 minutes for the first pass (90,616
violations) and 8.5 minutes for the second (63,963), so it was stopped and
the stage was set to eight passes and one antenna round. The eight passes
took 62 minutes at twelve threads and converged as follows:

.. list-table::
   :header-rows: 1

   * - Pass
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
   * - Violations
     - 90,616
     - 63,963
     - 61,238
     - 18,440
     - 9,402
     - 6,172
     - 5,592
     - 5,185

Then the antenna round failed and took the route with it. The check found
913 nets (1,009 pins) over the rule, the repair placed 2,925 diodes, and
its incremental global route stopped on the congested route::

    [INFO ANT-0002] Found 913 net violations.
    [INFO GRT-0015] Inserted 2925 diodes.
    [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

The stage had not saved the route before the repair, so the run was lost.
It now saves the route first and only reports antennas while the global
route overflows, and the repair stage does the same. The route was started
again with that change at commit ``1a5d7cc`` and ended with 5,185
violations after the eighth pass, as before, in 51 minutes. The sixth
pass left 7,130 violations against 6,172 in the first run, so the router
did not repeat itself exactly at twelve threads on a machine that was also
running CI.

Finish and sign-off of the routed database
==========================================

For lack of time the repair stage was not run. The finish stage's script
(``flow/finish.tcl``) ran by hand on the detailed route into
``build/ophelia_final``, so the database has no fill, and the GDS was
streamed from its DEF. Sign-off then ran on it with ``--only
routing,antenna,parasitics,slack,electrical,clocks,size`` (``-D
build=build/ophelia_final``); DRC, LVS, the drop, the bench on the final
netlist and the equivalence checks were not run, and the run is not in
``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Check
     - This run
     - Run of commit ``8a605da``
   * - router violations
     - 5,143 (964 met4 spacing, 1,253 met1 shorts, 919 met2 shorts, 365 shorts between nets)
     - 8,024
   * - antennas
     - 913 nets (worst ``ahb_addr[10]`` on met2, ratio 910 against 400)
     - 1,052 nets
   * - setup at ss
     - -3.58 ns, 94 endpoints (bank 3's read-modify-write)
     - -5.75 ns, 232 endpoints
   * - setup at tt
     - -1.03 ns, 1 endpoint (bank 6's ``dout1[4]`` into its read flop)
     -
   * - hold
     - -0.65 ns at ss in func (bank 5's read address), -0.88 ns in shift at ss (``u_ahb/request_toggle`` into its synchronizer)
     - -1.58 ns at ss
   * - removal in shift
     - -0.08 ns at tt, -0.07 ns at ff, from ``rst_n``
     - -0.38 ns
   * - slew at ss
     - 3,958 pins over 0.5 ns (worst an SRAM address pin, 7.30 ns)
     - 16,117 pins
   * - capacitance at ss
     - 74 pins (worst an SRAM ``dout1``, 717 fF)
     - 313 pins
   * - port skew at ss
     - clk 1.05 ns against 0.5, ahb_clk 1.59 ns against 0.6
     - 2.27 and 0.66 ns
   * - clock-pin slew at tt
     - 2,364 ps on 128 of 8,179 pins (``u_ahb/ahb_rdata[29]``)
     - 1,046 ps on 48 pins
   * - wire length
     - 4.23 m
     -

The overflow at the north-west macros shows in the router's own lines: the
shorts cluster on ``ahb_addr`` and the nets of banks 0 and 1 over bank 1's
macro (``ahb_addr[10] and inst:g_bank[1].u_bank/u_sram/u_macro at 1285.010
1825.050 um``), and the met4 spacing markers lie along the top strip
beside the supply straps.

.. image:: closure/layout.png
   :width: 600

Repair stage on the detailed route
==================================

The repair stage (``make route-repair``, commit ``155d9f7``) then ran on
the detailed route. On its own extracted parasitics it found 3,952 slew and
74 capacitance violations, setup at -4.47 ns (TNS -867 ns) and hold at
-0.65 ns under the flow's constraints. Setup repair brought the violating
endpoints from 712 to 247 (TNS -856 to -143 ns, 246 cells resized, 48
cloned, 21 pin swaps), but not the worst one, the flow-only reset bypass
path at -4.56 ns. Hold repair met every endpoint (+0.05 ns) with 140
buffers. After legalization 2,535 nets were to be routed again, and the
detailed router stopped at once::

    [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(2227.55, 887.57) end=(2229.39, 888.25), layer met1 on net g_lane\[0\].u_lane/u_cordic/stage_vector\...
    Error: route_repair.tcl, 88 DRT-1010

It named 107 such wires, on nets whose cells the repair had not touched.
Clones, split loads and pin swaps move pins between nets of unchanged
cells, which the script did not count as changed, so we first made it
destroy the wires of every net whose pins differ as well (2,567 nets). The
router stopped in the same way on 106 wires. The wires are mangled before
the repair: the stage extracted parasitics in its own session, and
extraction drops the router's patches from the database's wires, which the
finish stage already avoids by writing its database first. Extraction
now runs in a session of its own (``flow/extract.tcl``), and the repair
reads its SPEF files.

With extraction apart, the same repair ran again (2,567 nets to route)
and the incremental detailed route started cleanly, reaching 9,314
violations at 30% of its first pass. Ten minutes in it stopped on a pin it
could not reach::

    [ERROR DRT-1231] Pin g_bank\[0\].u_bank/u_sram/u_macro/clk0 does not have access point
    Error: route_repair.tcl, 109 DRT-1231

That pin's net (bank 0's write clock, behind its clock gate) was not among
the changed nets. The stage now catches the router's stop, reads the pins
that it names from its messages, removes those nets' wires too and routes
again.

Run again so (10 threads, on the same detailed route and its SPEF files),
the repair gave the same figures as before, 2,567 nets to route, and the
same stop on bank 0's ``clk0``. With that clock net's wires removed the
second route ran through its passes (the router's iterations 0 to 8),
each about two minutes:

.. list-table::
   :header-rows: 1

   * - Iteration
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
   * - Violations
     - 38,408
     - 22,454
     - 21,218
     - 16,953
     - 15,813
     - 15,487
     - 15,230
     - 15,013
     - 14,835

The repaired route ends with 14,835 violations against the 5,185 that the
detailed route had before the repair, and 921 nets break an antenna rule.
The repair resized 843 cells for slew, 246 for setup, cloned 48 and added
171 buffers; with the unchanged cells held, the legalizer moved the
resized and new cells into the crowded central channel, and their nets'
new wires met the existing ones in the same overflowing tiles. On a route
that overflows, the repair stage makes the route worse, so its database
was not taken further. It waits for a route without overflow, where the
repair is small.

Further routing of the unrepaired route
=======================================

Since the route's last passes still lowered its markers (5,592 to 5,185),
a further ``detailed_route`` of eight passes ran on the saved route (12
threads, by hand, with the script of the routing stage's draft). It first
stopped on bank 0's ``clk0`` without an access point, as the repair stage
had, and with that net's wires removed it ran through; its nine
iterations counted 6,837, 6,814, 6,822, 6,524, 6,392, 6,293, 6,107, 6,059
and 5,916, against the 5,185 that the route had after its own last pass. On the overflowing
route a further round makes the route worse, so the routing stage keeps
its eight passes and has no further rounds.

Full sign-off of the closure run's database
===========================================

With the repair stage set aside, the finish stage of commit ``a4f6c98``
(fill, views, extraction) ran on the detailed route of commit ``1a5d7cc``
and the GDS was streamed by the flow's script; the full sign-off then ran
on that database (``signoff run signoff/ophelia.toml -D
build=build/ophelia_routable --record``, 8 jobs, about 26 minutes). Its
figures are the ones in ``runs/signoff.csv``. It ended SIGNOFF OPEN: every
failing check is a pending row.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, design, size, structure, grid, placement, equiv, rtl, crossings, parasitics, corners, macros, bench, gatesim, coverage, mutants, constrained, exceptions, sdc, power, ir, faults
     - pass
   * - routing
     - 5,143 router violations (1,253 met1 shorts, 919 met2, 863 met3 and 557 met4 shorts, 964 met4 and 323 met1 spacing), 365 shorts between nets
   * - antenna
     - 913 nets (worst ``ahb_addr[10]`` on met2, ratio 910 against 400)
   * - drc
     - 2,432 markers: 1,841 m1.2, 216 m4.2, 205 m2.2, 91 m1.7, 37 m3.2, 13 m1.1 and smaller counts
   * - lvs
     - 2,931 faults at the macros' edges (wires touching a macro's inner met1) and 62 shorts, one of them VPWR with VGND at a cell in the register channel
   * - slack
     - setup -3.58 ns at ss (94 endpoints, bank 3's read-modify-write), -1.03 ns at tt; hold -0.65 ns at ss in func, -0.88 ns in shift; removal -0.11 ns in shift from ``rst_n``
   * - electrical
     - 3,958 pins over the slew limit at ss (worst an SRAM address pin, 7.30 ns), 74 over capacitance (SRAM ``dout1`` pins, whose Liberty allows 27.56 fF, drive up to 717 fF)
   * - clocks
     - port skew at ss clk 1.05 ns against 0.5, ahb_clk 1.59 against 0.6; clock-pin slew 2,364 ps at tt on 128 pins; latency 4.88 ns at ss
   * - goals
     - die area 4,554,374 um2 against 4,030,000; the slowest event 32.357 cycles a hit against 32
   * - figures
     - 68,406 placed cells, 764,977 um2 of cells, 4.23 m of wire, 89.5 mW, drop 0.30%

The first run of this database (without ``--record``) failed the fault
``request_sync_two_stages``: its build wrote the fault's netlist to
``build/ophelia`` while the run read ``build/ophelia_routable``, so the
crossings check judged the unchanged layout. The fault now builds into the
run's own ``$build`` and is caught (``--only faults`` on the same database).

The router's shorts lie mostly in the north row (above y 1,159 um, over
the north macros and their vertical channels, outside the register
channel): 839 of the 1,253 on met1, 771 of 919 on met2, 592 of 863 on met3
and 371 of 557 on met4. The central channel holds 379 of the met1 shorts,
the south row 206 shorts on all layers, and the 22 um strip above the
north macros 81, where the AHB pins' wires meet the supply straps. That
is the crossing of the north-west macros that the global route's
overflow showed (run record *Bank placement and the north-row cross*).

The project's own checks ran on the same final database (``make
scan-sim xcheck utilization cell-count clock-skew check-floorplan
FLOW_BUILD=build/ophelia_routable REVISION=closure``):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - scan shift
     - pass: 8 chains of 1,022 or 1,023 flops, each seen after its length
   * - four-state reset
     - pass: 24,368 output checks, no unknown; four result beats, the last 713 cycles after the end marker
   * - utilization
     - fail: 29.5% starting utilization against 42 to 46%; aspect ratio 1.31 passes
   * - cell count
     - fail: 68,406 logic cells in the database against at most 57,724 (+30%); the synthesized netlist's 52,477 passes
   * - clock skew (extracted, ss)
     - fail: ``clk`` 2.39 to 6.59 ns over all sinks (registers 3.90 to 6.59 ns), ``ahb_clk`` 3.19 to 5.38 ns; on the clock-tree database's placement estimate the same tree gave 1.40 to 3.88 and 1.58 to 1.89 ns, so the detoured clock wires add most of the spread
   * - floorplan and pins
     - pass, 77,821 items, after the fix below

The floorplan check first failed on this database with 68,213 items: it
required every signal net to be unrouted, as on the placed database that
CI checks, and it counted fill as cell area. On a final database
(``CHECK_ROUTED=1``, set by make for any ``6_final.odb``) it now requires
every net with a driver and a load to have wires, and leaves fill out of
the utilization; on a placed database with ``CHECK_ROUTED=1`` it fails
with 65,815 unrouted nets.
