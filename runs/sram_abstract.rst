==============================
SRAM abstract at the pin edges
==============================

Most of the router's markers on the lifted route were met4 spacing at the
turned SRAMs' pin edges: 283 of 411 in its detailed route, 265 of the 335
that sign-off's router check found after the repair stage (run record
*Port vias, pin-edge access, diodes, port buffers*). Each lay 0.35 um from
the macro's met4 blockage, from a wire on the track 0.12 um inside the
edge, where the router asked for 0.40 um. Tracks nearer the edge and
blockages between the pin stubs had both routed worse. This record finds
the cause in the macro's abstract and changes the abstract that the flow
reads.

Cause
=====

In the kit's LEF the met4 blockage starts 0.62 um inside both long edges,
between the pins, and joins the blockage over the array. The router takes
the joined shape as metal wider than 3 um, which needs 0.40 um of spacing
(the technology LEF's ``SPACINGTABLE``). A wire that covers a 0.38 um pin
stub with its full 0.30 um width can keep at most 0.32 um from a strip at
0.62 um, so every access along a track inside the stub broke the rule.

The GDS has none of that metal. Within 2.72 um of the two pin edges its
met4 consists of the pins' own wires (0.38 um wide, running on into the
array) and the supply pins at the corners. The abstract also leaves a gap
the other way: each pin's wire runs from the end of its LEF pin (1.06 um)
to the blockage (1.66 um) under neither, on met4 and on the met3 pins of
the short sides, so the router could have placed wires on it. A check of
every met1 to met4 shape of the GDS against the LEF's pins and
obstructions (``flow/check_abstract.py``) finds on the kit's LEF::

    check_abstract: met3 2206 shapes, 16 pieces outside pins and obstructions
        1.060 40.120 1.660 40.500
    check_abstract: met4 1887 shapes, 107 pieces outside pins and obstructions
        367.200 1.060 367.580 1.660
    check_abstract: FAIL, 123 pieces of metal outside the abstract

Fix
===

The flow's copy of the abstract (``flow/sram_abstract.py``, which also
adds the input gate areas that the ``sed`` line added before) cuts the met4
obstruction back to 2.0 um from both pin edges and carries each signal
pin's wire on as an obstruction from the pin to 2.0 um, on met4 and met3.
``make`` holds the copy to the GDS with the same check before any stage
reads it, and stops if a piece of metal lies outside it::

    sram_abstract: 59 inputs, 137 met4 obstructions cut back to 2.00 um
    check_abstract: met4 1887 shapes, 0 pieces outside pins and obstructions
    check_abstract: pass

Sign-off's macro check compares the database's macro with this copy, and
its DRC runs on the macro's own GDS, so any wire that the thinner
obstruction lets too close to real metal shows there.

Pin-access case
===============

A small case (``scripts/phys/pin_access/``: one SRAM turned as in the
north row, the 89 flops that drive or read its used pins, the block's
rails and channel straps, met4 tracks in two patterns at set depths inside
the west and east edges; ten passes at four threads, a few minutes a run)
separates the abstract from the tracks:

.. list-table::
   :header-rows: 1

   * - Track depth inside both edges
     - Kit's LEF
     - Flow's abstract
   * - 0.03 um
     - 67 (66 NS Metal)
     - 2 (one met4 spacing, one short)
   * - 0.12 um (the flow's tracks)
     - 8 (met4 spacing, 0.35 um from the strips)
     - 0
   * - 0.52 um
     - 70 (65 NS Metal)
     - 4 (met4 spacing)
   * - 0.12 um, turned as in the south row (``ORIENT=MYR90``)
     - 6 (met4 spacing)
     - 0

With the kit's LEF the router either ran the wire against the strips or
left the stub too little cover (NS Metal). With the flow's abstract the
0.12 um tracks route clean, and the access no longer hangs on the depth.
The routing stage keeps its tracks.

Full design
===========

The lifted run's global route (``build/ophelia_lpc``: placement of commit
``977d3e6``, clock tree and global route of commit ``81d8bc0``, 144
overflow) was given the flow's abstract by ``scripts/phys/reabstract.tcl``,
since a database keeps the macro's obstructions from the LEF that it was
made with, and the routing stage as committed (the 0.12 um tracks, the
port vias of commit ``1ccc2b5``, 14 passes, twelve threads) routed it
(``build/ophelia_abs2``). The lifted run's own route used the kit's
abstract and the routing stage of commit ``fdf3efa``, which had no port
vias:

.. list-table::
   :header-rows: 1

   * - Router markers after 14 passes
     - Kit's abstract (lifted run)
     - Flow's abstract
   * - met4 at the macros' west and east (pin) edges
     - 283 spacing, 17 shorts
     - 0
   * - met3 beside the result ports
     - 25 spacing
     - 0
   * - met1 and met2 in the logic
     - 53 spacing, 33 shorts
     - 46 spacing, 5 shorts
   * - elsewhere
     - 0
     - 1 met3 spacing at a macro's north edge
   * - all
     - 411
     - 52
   * - wire, antenna nets, time
     - 4.033 m, 781 nets, 1 h 38 min
     - 4.033 m, 786 nets, 45 min

No marker names a macro. The met1 markers lie in two clusters of the
central channel's logic (28 near x 750, y 750 um and 20 near x 1,750, y
850 um), and 34 of them name one of five nets of the input unit.

A first attempt wrote the global route out as DEF and guides and read it
back with the new LEF. It routed to 45 markers, 26 of them on one net
taken over the north end of ``g_bank[1]``, but the DEF had dropped the
module hierarchy, and the repair stage's SPEF then failed to annotate the
hierarchical nets (setup read -0.31 ns against -2.16 ns on the lifted
route), so that run went no further.

Repair stage and sign-off
=========================

The repair stage with the rule wire models, the routing stage's marker
nets (21 of them here) routed again with its own, and its incremental
global route still under the full route's layer reserves (commit
``86e75fd`` without its second change) ran on the route at 14 threads in
36 minutes: 2,727 diodes, 774 slew buffers on 1,359 nets, 206 hold
buffers, 4,075 nets routed again, and 39 markers and 209 antenna nets
after it against 52 and 786. The finish stage, the GDS and a full
sign-off run followed (``signoff run signoff/ophelia.toml -D
build=build/ophelia_abs2 -j 12 --record``), recorded in
``runs/signoff.csv``:

.. list-table::
   :header-rows: 1

   * - Check
     - Repaired lifted route (commit ``e7cc26c``, kit's abstract)
     - Flow's abstract, repair under the layer reserves
   * - routing (sign-off's router check)
     - 335 violations (265 met4 spacing at the macros' pin edges), 18
       shorts
     - 36 violations (9 met1, 3 met2 and 1 met4 spacing, 18 met1 and 5
       met2 shorts), 10 shorts; the met4 marker lies by a macro's corner,
       at its supply pin
   * - drc
     - 58 markers
     - 13 (2 m1.1, 7 m1.2, 2 m2.2, 1 m4.2, 1 npc.2)
   * - lvs
     - 16 shorts to unconnected ``dout0`` pins
     - 2 shorts between logic nets, none to a macro pin
   * - antenna
     - 158 nets
     - 209 nets
   * - setup at ss
     - -1.41 ns, 46 endpoints (TNS -34.9 ns)
     - -5.12 ns, 212 endpoints (TNS -250.3 ns), ``g_bank[1]`` ``dout1[3]``
       to its read flop; -1.20 ns at tt
   * - hold
     - passes, +0.030 ns
     - passes, +0.038 ns
   * - slew and capacitance pins at ss
     - 2,735 (worst 4.24 ns) and 40
     - 2,071 (worst 14.26 ns, ``g_bank[0]`` ``din0[27]``) and 22
   * - clock-pin slew at tt
     - 347 ps on 83 pins
     - 348 ps on 80 pins
   * - wire length
     - 3.98 m
     - 4.28 m
   * - checks passed
     - 22
     - 22

Routing, DRC and LVS fell by an order of magnitude, and no marker lies on
a macro's pin stubs any more. Timing went the other way. With the rule
wire models the stage's ``repair_design`` put in 774 buffers where the
stage on the LEF models had put in 39 on the same global route, and the incremental global route
took the new and changed nets round the crowded tiles: 424 signal nets of
the repaired database run more than 300 um beyond 1.2 times their
half-perimeter (276 on the repaired lifted route), among them new repair
nets such as ``net28898`` at 6,602 um for 492 um. The worst slew pins
and the worst setup path sit on such nets. The stage's keep rule counts
markers and antenna nets only, so it kept the result.

Project checks on the final database: ``make scan-sim`` (eight chains of
1,022 or 1,023 flops) and ``make xcheck`` (24,368 checks) pass, as does
``make check-floorplan`` (78,078 items). ``make utilization`` fails at
27.0% (aspect 1.35 passes), ``make cell-count`` at 68,523 logic cells
(+31%), ``make clock-skew`` at 3.40 ns for ``clk`` and 0.66 ns for
``ahb_clk``.

Repair without layer reserves
=============================

The same stage with its incremental global route freed of the layer
reserves (commit ``86e75fd``, twelve threads, 36 minutes, build
``ophelia_abs3``) made the same repair on the same route, and its detailed
route ended at 1 marker and 220 antenna nets. Its full sign-off run
(``-j 14 --record``) replaced the figures in ``runs/signoff.csv``. It
ended SIGNOFF FAIL only because the pending row for LVS had nothing left
to cover: LVS passed, with no shorts and no opens, and the row is gone
(``--only lvs`` with the new list: SIGNOFF PARTIAL, LVS passes).

.. list-table::
   :header-rows: 1

   * - Check
     - Repair under the layer reserves (``ophelia_abs2``)
     - Repair without them (``ophelia_abs3``)
   * - routing
     - 36 violations, 10 shorts
     - 1 violation (met4 spacing between ``VGND`` and a bank net by the
       south-west corner of ``g_bank[0]``), no shorts, no opens
   * - drc
     - 13 markers
     - 2 (the same m4.2 spot, one npc.2)
   * - lvs
     - 2 shorts
     - passes
   * - antenna
     - 209 nets
     - 220 nets
   * - setup at ss
     - -5.12 ns, 212 endpoints (TNS -250.3 ns); -1.20 ns at tt
     - -4.38 ns, 229 endpoints (TNS -320 ns, ``u_regs/trial_cos[180]`` to
       ``u_refine/distance_folded[196]``); passes at tt
   * - hold
     - +0.038 ns
     - +0.045 ns
   * - slew and capacitance pins at ss
     - 2,071 and 22
     - 1,916 (worst ``g_bank[0]`` ``din0[26]``, 10.8 ns) and 25
   * - clock-pin slew at tt
     - 348 ps on 80 pins
     - 342 ps on 79 pins
   * - detoured nets, wire length
     - 424, 4.28 m
     - 379, 4.22 m
   * - checks passed
     - 22
     - 22, and LVS with the row removed

.. image:: sram_abstract/layout.png
   :alt: Routed wide floorplan with the flow's SRAM abstract, repair without layer reserves

The stage keeps the change. Routing, DRC and LVS are nearly clean, but
the rerouted nets still detour, for instance ``u_refine/net28968``, whose
three pins lie within 122 um of each other near the mouth of the first
bank channel and whose 6,008 um of wire spans the die from its south
edge to its north edge. The repair's own detours now bound both setup and slew, and
they are the next cause to take. A trial with no congestion iterations in
the incremental global route (eight threads, ``ophelia_abs4``, not
committed) stood at 3,476 markers after nine passes of the stage's
detailed route, against 418 after eight in ``ophelia_abs3``, and was
stopped, so the iterations stay.

Project checks on the final database: ``make scan-sim``, ``make xcheck``
(24,368 checks) and ``make check-floorplan`` (78,078 items) pass;
``make utilization`` fails at 27.0% (aspect 1.35 passes), ``make
cell-count`` at 68,523 logic cells (+31%), and ``make clock-skew`` at
3.39 ns for ``clk`` (1.04 ns over registers) and 0.64 ns for ``ahb_clk``.

Rebuild from the same commits
=============================

The recorded run's database and its sign-off report were not kept, so the
pending rows could not be narrowed from its report. The route was rebuilt
from the commits that made it, each stage at its recorded thread count:
placement of commit ``977d3e6`` (four threads), clock tree (four) and
global route (eight) of commit ``81d8bc0``, the abstract of commit
``305f97f`` given by ``scripts/phys/reabstract.tcl``, the routing stage of
commit ``305f97f`` (twelve), and the repair (twelve, as recorded) and
finish (eight) stages of commit ``86e75fd``, then the GDS
(``build/ophelia_abs3r``). It does not reproduce the recorded run:

.. list-table::
   :header-rows: 1

   * - Figure
     - Recorded (``ophelia_lpc``, ``ophelia_abs2``, ``ophelia_abs3``)
     - Rebuild
   * - global-route overflow, wire length
     - 144, 5,050,793 um
     - 107, 5,060,066 um
   * - routing stage: markers after 14 passes
     - 52
     - 56 (70 minutes)
   * - repair stage: markers and antenna nets after
     - 1 and 220
     - 0 and 209 (3,877 slew and 49 capacitance pins before it)

.. image:: sram_abstract/rebuild_layout.png
   :alt: Rebuild of the route with the flow's SRAM abstract from the commits that made it

Sign-off's slack, electrical, clocks, routing and antenna checks on it
(``--only``, excerpt in ``sram_abstract/rebuild_signoff.txt``): setup
-6.07 ns at ss in the functional mode (343 endpoints), output setup
-5.64 ns to ``hit_ready``, hold -5.63 ns at ss and -2.04 ns at ff in both
modes (``hit_data[1]`` to ``u_input/hitbuf_write_data[1]``), pulse width
-8.68 ns on the clock pins of ``u_input/hitbuf_write_data``, whose clock
reaches them with 5,980 ps of slew, and port skew of ``clk`` over its
window at every corner in both modes from the same registers; slew pins
1,817, 551 and 362 at ss, tt and ff and capacitance pins 24, 11 and 2 in
each mode; 209 antenna nets; routing clean; every port buffered. Why the
hit register's gated clock is so slow in the rebuild was not
investigated.

With the former rows, which each covered a whole check, that run ended
with slack, clocks and electrical open and failed only on the routing row,
which had nothing to cover. With the rows narrowed to the items that failed
in the recorded run (setup at ss in the functional mode, slew and
capacitance, clock-pin slew at tt, the router's met4 spacing rule, the
antenna nets, DRC rules m4.2 and npc.2) it fails on slack and clocks as
well, on every hold, pulse-width, output-setup and port-skew item above.
The recorded run's hold (+0.045 ns) and port skew (``clk`` 0.25 ns at ss)
passed, so the rows do not cover them. Slew at ff and capacitance at tt
and ff are covered without their recorded counts: the recorded worst
slew pin (10.8 ns at ss) and worst capacitance pin (1,074 fF against
341.5 fF at ss; its limits are 539.3 fF at tt and 715 fF at ff) are far
enough over that both fail at every corner, as they do in the rebuild.
The item names are those that the rebuild's reports printed. Its DRC run
(``--only drc``) found the one npc.2 marker at the recorded spot (964.24,
1023.84 um) as item ``rule/npc.2``, and no m4.2 marker, its route having
no met4 spacing violation.

Not run or not checked
======================

The flow as committed has not been run from the floorplan with the new
abstract: both routes here start from the lifted run's global route,
given the abstract afterwards. The global router reads the obstructions
too, so a global route made with the new abstract has a little more met4
capacity at the pin edges than the one routed here; that route was not
made. The ECO stage was not run on either route.
