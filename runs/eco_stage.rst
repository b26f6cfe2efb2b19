================================
ECO stage on the routed database
================================

The repaired lifted route (run record *Port vias, pin-edge access, diodes,
port buffers*, build ``build/ophelia_lpr``) signed off with 2,735 slew
pins at ss, setup -1.41 ns and 158 antenna nets. This record traces the
slew to its causes, corrects the flow's wire models, and adds an ECO
stage on the routed database (``flow/route_eco.tcl``, ``make route-eco``,
``5_4_eco.odb``), which is not yet in the chain to the finish stage (see
The rerouted nets took detours). Every ECO run here starts from that
route's repair stage output (``5_3_repair.odb``, 336 router markers, 158
antenna nets) and its own extraction; the runs are named by their build
folders under ``build/``. ``ophelia_lpe4`` and ``ophelia_cal4`` ran the
scripts of commit ``0d6df9a``; the earlier runs ran the versions that
each row names, which were not committed.

Slew at the slow corner
=======================

The 2,735 pins lie on 866 nets. On 800 of them the driver's inputs are
within the limit, so the net itself breaks it (the other 66 inherit a slow
input). By the routed wire against the pins' half perimeter (HPWL):

.. list-table::
   :header-rows: 1

   * - Nets over the limit, by their own wire
     - Nets
     - Pins over
   * - routed within 300 um of 1.2 x HPWL and under 600 um
     - 444
     - 1,261
   * - routed within 300 um of 1.2 x HPWL, 600 um or longer
     - 187
     - 792
   * - detoured: more than 300 um beyond 1.2 x HPWL
     - 166
     - 555

Most are short or plainly long nets, 0.5 to 0.8 ns against 0.5 ns, with
drivers such as ``buf_4``, ``mux4_4`` and ``sdfxtp_4`` on 400 to 600 um
of wire: nets that the repair should have buffered. ``repair_design`` run
on the extracted parasitics of the final database (a session of its own,
not part of the flow) reported 1,261 slew violations, resized 213 cells,
put in eight buffers, and left 2,024 pins over: it buffers along Steiner trees with the flow's wire models, and on
those models the nets were within the limit (see Wire models).

The detoured nets are a separate cause. Over the whole route, 276 signal
nets run more than 300 um beyond 1.2 times their half perimeter (0.21 m
of wire beyond their half perimeters, of 3.98 m), for example
``u_input/net23959``: 359 um of half perimeter, 3,948 um of wire, over
the north macro row, down the die's west edge and back into the central
channel. 238 of them were already detoured in the detailed route before
the repair stage, so the global-routing stage made them. The pins of 233
of the 276 span a macro: most connect logic on one side of a bank with
the macro's pins on the far edge, so their length is largely inherent to
the placement (among them the banks' read-modify-write paths from the read
flop beside ``dout1`` across the macro). Rerouting them in the router's
incremental mode does not help: with their wires removed and their pins reconnected, the
incremental global route of the same database covered 507,409 um of tiles
for them against 353,891 um before (137,973 um of half perimeters),
since it routes them round the same full tiles. Guides written by hand
for the 43 detoured nets whose pins span no macro were not tried.

Wire models
===========

Placement, the clock trees and every repair estimate wires with
``set_wire_rc``. The flow gave it ``-layers {met2 met3}`` (signals) and
``-layers {met3 met4}`` (clocks), which reads the technology LEF's values:
0.079 fF/um. The layer values that the flow sets from the extraction
rules with ``set_layer_rc`` (0.188 fF/um for met2 at the slow corner)
reach only estimates from the global route. On the final database of the
repaired lifted route, 300 signal nets chosen at random among those
routed within 15% of their half perimeter (200 to 900 um of wire) had
0.208 fF/um extracted at the slow corner and 0.171 at the fast one, 2.65
and 2.18 times the placement estimate (medians; 2.28 to 3.02 and 1.85 to
2.46 from the 10th to the 90th percentile). So every stage before the
route saw a third of the real wire capacitance, and their repairs left
the slew and capacitance violations that appear once the wires are
extracted. The clock trees were built on the same models, which fits the
clock-pin slew at tt (long leaves driven by ``clkbuf_16``, up to 745 um
across).

A first change scaled the ``set_layer_rc`` values by the measured ratios:
the placement stage's log came out identical, line for line, to the
unchanged flow's, which showed that placement does not read them. The
change kept (``flow/lib/flow.tcl``) gives ``set_wire_rc`` the mean of the
rule values of its layers, per corner, for signals and clocks. The same
300 nets then measure 1.20 times the estimate (median; 0.99 to 1.39), the
rest being mostly routed length beyond the Steiner tree.

With those models the placement stage's repair put in many more buffers,
and the global-routing stage's electrical repair strung up to 40
``dlymetal6s2s_1`` and ``clkbuf_2`` cells in series along long nets; after
their reroute the slews reached 12 ns and setup at the global route read
-73.6 ns (first placement to global route, below). The delay cells are no
wire buffers: ``dlymetal6s2s`` and ``clkdlybuf4s`` are now kept out of
every layout repair (``flow/lib/flow.tcl``, ``repair_dont_use``), and hold
repair keeps the ``dlygate`` cells.

The ECO stage
=============

``flow/route_eco.tcl`` reads the repaired route and the parasitics that
``flow/extract.tcl`` extracted from it in a session of its own, and:

- reports the detoured nets (above) and takes out supply via stacks
  beside met3 ports that the route still has (``clear_port_vias``: a
  route made before commit ``1ccc2b5`` still has them);
- inserts antenna diodes on the detailed wires, as the repair stage does,
  for the violations that the repair stage's reroute left or made: 758
  diodes for 208 violations on the repaired lifted route (nets that
  already have a diode are refused again, GRT-0243);
- repairs slew and capacitance (``repair_design``) with every unchanged
  net on its extracted parasitics and changed nets on Steiner estimates,
  then setup (``repair_timing -setup``, margin 0.05 ns, TNS 100%) and hold
  with the shift mode's checks, all outside the global router's
  incremental mode, where setup repair stops (GRT-0703);
- legalizes with the unchanged cells locked;
- in the incremental mode, makes again every net that the repair created
  and every changed net on a port, and reconnects the pins of every other
  changed net, so that the router gives them guides, removes their wires
  and routes them globally, then stops if a changed net has no guides;
- routes in detail (16 passes) and keeps the result only if router
  markers and antenna nets together do not rise.

Runs on the repaired lifted route
=================================

.. list-table::
   :header-rows: 1

   * - Run
     - Repair (stage estimates)
     - Nets rerouted
     - Markers, antenna nets after
     - Result
   * - ``ophelia_lpe``: stage as first written, LEF wire models, 14
       threads
     - 758 diodes; 211 resized and 10 buffers for slew (2,024 slew pins
       left on the estimates); setup from -1.85 to +0.08 ns with 15
       changes; 17 hold buffers
     - 716
     - 284, 46 (from 336, 158); 16 passes; the stage took 1 h 35 min
     - kept; sign-off found 26 new nets open: the repair had created
       them before the incremental mode began, and reconnecting their
       pins gave them no guides
   * - ``ophelia_lpe2``: rule wire models, eight threads
     - 758 diodes; 214 resized and 687 buffers for slew (637 slew pins
       left); setup to +0.08 ns; 14 hold buffers
     - 2,036
     - 259, 36; 16 passes; 55 min
     - stopped at sign-off: created nets as in ``ophelia_lpe``
   * - ``ophelia_lpe3``: created nets made again inside the incremental
       mode, every delay cell out of repair but hold repair
     - as ``ophelia_lpe2`` (637 slew pins left)
     -
     -
     - stopped by the stage: a created net (``scan_out[6]29457``, behind a
       new output buffer) holds a port, which the first re-creation
       refused
   * - ``ophelia_lpe4``: ports handled; nets on a port made again too
       (with their pins reconnected, 11 changed result-port nets got no
       guides and the stage's check stopped it); eleven threads
     - 758 diodes; 214 resized and 696 buffers for slew (637 slew pins
       left); setup from -1.85 to -0.13 ns (TNS -0.36 ns; 39 resized, 21
       buffers, 3 clones); 14 hold buffers
     - 2,045, 771 of them made again
     - 290, 148 (from 336, 158); 16 passes; 1 h 22 min
     - kept by the stage's rule; the finish stage's extraction read setup
       -5.32 ns (TNS -230.5 ns) against -1.35 ns on the stage's input

The rerouted nets took detours
==============================

.. image:: eco_stage/layout.png
   :alt: Routed lifted floorplan after the ECO stage of commit 0d6df9a (ophelia_lpe4)

The stage's last run made every changed net again or reconnected it, so
that all 2,045 got guides, and the incremental global route then sent
many of them round the full tiles, as it had the detoured nets (above):
the route grew from 3.97 to 4.24 m, and 381 signal nets run more than
300 um beyond 1.2 times their half perimeter against 276. The worst path
is the one of the lifted route, ``u_regs/cone_sin[9]`` to the input
unit's ``tree_carry[17]``: the repair put a ``buf_12`` beside the
register, and the new net from it to the input unit's first buffer has
6,039 um of wire for 389 um of half perimeter (6.69 ns). The 148 antenna
nets were not traced to nets; the stage's diode round runs before its
reroute, so a net that it creates and routes gets no diode. In the first
run the created nets had no guides and were not routed at all, so they
broke no antenna rule and had no wire delay, which fits that run's 46
antenna nets and -1.26 ns.

So the stage as committed routes what it changes correctly but worsens
setup on this route, and the finish stage reads the repair stage's
output: ``make route-eco`` builds ``5_4_eco.odb`` beside the chain. The
repair stage has the same incremental routing of changed nets and now the
rule wire models too; it has not been run with them. What the stage needs
is global routes without detours for the nets it changes, the same cause
that limits the repair stage and the global-routing stage (overflow).

Sign-off
========

``ophelia_lpe`` (the stage's first version) had a full sign-off run, not
recorded (``signoff run signoff/ophelia.toml -D build=build/ophelia_lpe
-j 10``): ``SIGNOFF FAIL``, since 26 nets were open (routing opens,
parasitics, LVS opens). Against the repaired lifted route's recorded run:

.. list-table::
   :header-rows: 1

   * - Check
     - Repaired lifted route (recorded)
     - ``ophelia_lpe``
   * - setup at ss
     - -1.41 ns, 46 endpoints, TNS -34.9 ns
     - -1.31 ns, 47 endpoints, TNS -30.0 ns (same path), with the 26 open
       nets unloaded
   * - hold
     - passes (worst +0.030 ns at ff)
     - passes (worst +0.047 ns at tt)
   * - slew and capacitance pins at ss
     - 2,735 (worst 4.24 ns) and 40
     - 2,603 (worst 4.21 ns) and 38
   * - clock-pin slew at tt
     - 347 ps on 83 pins
     - 338 ps on 84 pins
   * - antenna
     - 158 nets
     - 46 nets (the open nets have no wires)
   * - routing
     - 335 violations, 18 shorts
     - 284 violations (269 met4 spacing at the macros' pin edges, 12 met4
       shorts, 3 met1 spacing), 11 shorts, 26 opens; no met3 marker at the
       result ports, whose supply vias the stage took out
   * - drc
     - 58 markers
     - 33 (20 m4.1 and 10 m4.2 at the macros' east pin edges, 2 m1.2, one
       npc.2); no m3.2
   * - lvs
     - 16 shorts
     - 11 shorts, 26 opens

The met1, met2 and met3 markers in the logic and at the ports went; the
macros' met4 pin-edge markers and the ``dout0`` shorts did not.
``ophelia_lpe4`` had no sign-off run in this record.

Placement to global route with the rule wire models
===================================================

The floorplan, placement, clock-tree and global-routing stages ran again
from the frozen netlist with the rule wire models (placement and the tree
at four threads, the global route at eight), against the lifted run's
stages on the LEF models (build ``ophelia_lpc``: the wide placement, the
tree with the lift, its global route):

.. list-table::
   :header-rows: 1

   * - Run
     - Placement repair
     - Setup after the tree (estimate)
     - Global-route overflow
     - Setup at the global route
   * - lifted run, LEF wire models
     - 3,132 and 767 buffers in the two timing-driven rounds; cells
       3,509,411 um2 with macros
     - +0.18 ns
     - 144
     - -1.07 ns (TNS -17.0 ns), 3,469 slew pins left
   * - ``ophelia_cal2``: rule wire models
     - 7,260 buffers in the first round; 3,618,733 um2
     - +0.12 ns
     - 169
     - -73.60 ns: chains of ``dlymetal6s2s_1`` from the stage's
       electrical repair
   * - ``ophelia_cal3``: and ``dlymetal6s2s``, ``clkdlybuf4s`` out of
       repair
     - 7,350 and 3,159 buffers; 3,617,932 um2
     - -0.42 ns (TNS -3.98 ns)
     - 72
     - -67.31 ns: chains of ``dlygate4sd3_1``, ``dlymetal6s4s_1``,
       ``dlygate4sd2_1`` and ``clkbuf_2``
   * - ``ophelia_cal4``: every delay cell out of repair but hold repair
     - 7,575 and 2,919 buffers; 3,642,937 um2
     - -0.32 ns (TNS -6.28 ns)
     - 1,035 in the stage's first global route
     - not reached: the stage's electrical repair on the overflowing route
       had not ended after an hour and was stopped

The first attempt, which scaled only the ``set_layer_rc`` values
(``ophelia_cal``), placed exactly as the unchanged flow and was stopped in
its global route.
