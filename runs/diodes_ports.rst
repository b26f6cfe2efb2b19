=================================================
Port vias, pin-edge access, diodes, port buffers
=================================================

The lifted route's sign-off (run record *Macro lift after placement, clock
trims*) left four classes that the layout scripts can reach without a new
placement or global route: 26 met3 router markers and 16 m3.2 DRC markers
beside the result ports, 283 met4 spacing markers at the macros' pin
edges, 791 antenna nets, and five input ports that reach logic with no
buffer. Each was taken at its cause on the lifted run's databases
(``build/ophelia_lpc``: placement of commit ``977d3e6``, clock tree and
global route of commit ``81d8bc0``, 144 overflow).

Supply vias beside the result ports
===================================

The channel straps' pattern (27.14 um pairs from 13.57 um) puts a met4
``VPWR`` strap 0.12 um inside the die's east edge, right over the met3
result ports, and its via stacks down to the rails land 1.58 um wide met3
bars at every ``VPWR`` rail. A port within 0.3 um of such a bar breaks the
met3 spacing, and the router cannot move a port::

    violation type: Metal Spacing
        srcs: net:VPWR net:res_data[41]
        bbox = (2523.6900, 859.3300) - (2525.2700, 859.3550) on Layer met3

The routing stage now takes out, before detailed routing, every supply
via stack whose met3 shapes come within 0.3 um of a met3 port
(``flow/ophelia/pin_clearance.tcl``, commit ``1ccc2b5``): 17 stacks (51
vias and their met2 and met3 pieces). Both supply nets stay connected
(``check_power_grid``), and each rail that lost a stack is still fed by its
net's straps every 27.14 um. On the lifted run's global route, 48 ports
stood within 0.3 um of supply met3 before and none after, and both routes
below that had the change ended with no met3 marker beside the ports (25
before).

Met4 access at the macros' pin edges
====================================

The 283 met4 markers are 0.35 um from the macro's blockage strips, which
start 0.62 um inside the outline between the pins and ask for 0.40 um,
from wires on the track 0.12 um inside the edge. Two changes to that
track were tried on the same global route (14 passes, twelve threads),
and neither is kept:

.. list-table::
   :header-rows: 1

   * - Route stage
     - Markers
     - met4 at macro edges
     - met3 in the logic
     - met1 in the logic
     - Time
   * - tracks 0.12 um inside both edges (commit ``fdf3efa``, the lifted run)
     - 411
     - 283 spacing, 17 shorts
     - 25
     - 49 spacing, 32 shorts
     - 1 h 37 min
   * - one track pattern for each edge, 0.03 um inside, and the port vias
     - 682
     - 12 spacing, 609 NS Metal, 10 shorts
     - 0
     - 23 spacing, 21 shorts
     - 1 h 16 min
   * - tracks 0.12 um, met4 blockages between the stubs from the edge to
       the macro's blockage, and the port vias
     - 468
     - 345 spacing, 77 shorts
     - 0
     - 34 spacing, 8 shorts
     - 1 h 4 min

At 0.03 um the spacing markers went, since a wire on the track then keeps
0.44 um from the strips, but a wire on that track overlaps its pin stub
by only 0.18 um of its 0.30 um width, and the router flagged 609 stubs as
not sufficiently covered (``NS Metal``). A wire that leaves the stub along
the track cannot both overlap the stub by its width (at least 0.15 um
deep) and keep 0.40 um from the strips (at most 0.07 um deep), so the
access must come from met3 through a via3, or along met4 out of the macro.
The blockages were meant to force that, but the router still ran wires
beside and across them: 204 of that route's 422 met4 markers name a
blockage (53 of them shorts), 134 the macro's own blockage, and the east
edges, where the port 0 pins stand about 1.2 um apart with no strip
between them, had 237 markers against 110. The flow keeps the tracks of commit
``fdf3efa``; the 0.03 um tracks and the blockages are not committed.

Antenna diodes and port buffers in the repair stage
===================================================

Diode repair had been left out because the global route ends with
overflow, and ``repair_antennas`` with the global route loaded reroutes
its diodes' nets in the router's congestion loop. Read without a global
route, it checks the detailed wires and only inserts and legalizes its
diodes. On the lifted run's repaired route (339 markers, 791 antenna nets)
that took 55 s and put in 2,769 diodes for 882 violations. A detailed
route of its own after it (six passes, three threads, 36 min) left 100
antenna nets but 1,464 markers, since the router's first passes rework
the whole design and must settle again. So the repair stage of this
revision inserts the diodes first, before its own repair, and their nets
are routed again with the repair's (``flow/route_repair.tcl``): the
diodes' pins are reconnected after the router's incremental mode starts,
so that it gives those nets new guides. Every diode lay inside its net's
guides after the stage's global route (2,684 of 2,684).

The five unbuffered inputs (``ahb_ready``, ``ahb_sel``, ``ahb_trans[1]``,
``hit_data[62]``, ``hit_valid``) get a ``buf_2`` in the row nearest their
pin in the same stage (``flow/ophelia/port_buffers.tcl``). A load counts
as a buffer if it is a buffer or a delay cell, as in sign-off's check,
and diodes are no load: counted as logic, they made 60 inputs, ``clk`` and
``ahb_clk`` among them, look unbuffered in the first try.

Repair stage on the lifted route
================================

The repair stage of commit ``e7cc26c`` ran on the lifted run's detailed
route (``5_route.odb``, 411 markers, 781 antenna nets by the stage's own
check) with that run's extracted parasitics. It put in 2,684 diodes and
the five port buffers, resized 678 cells and added 42 buffers for slew
(1,777 slew and 61 capacitance violations found), added 233 hold buffers
(155 endpoints), and routed 2,901 nets again:

.. list-table::
   :header-rows: 1

   * - Repair stage
     - Router markers after
     - Antenna nets after
     - Hold (stage estimate)
   * - commit ``cba2fb9`` (the lifted run)
     - 339
     - 791 (sign-off)
     - +0.05 ns
   * - commit ``e7cc26c``, fourteen threads
     - 336
     - 158
     - +0.05 ns

The route started from 34,269 markers after its first pass and needed all
16 passes: it stood at 444 after 14 (the first attempt at ten threads had
the same counts and was stopped there) and ended at 336. The old keep rule
would have kept it too. The stage took 2 h 5 min.

Sign-off
========

.. image:: diodes_ports/layout.png
   :alt: Routed lifted floorplan after the repair stage with diodes and port buffers

The finish stage (eight threads; 85 nets renamed; setup -1.35 ns, TNS
-31.4 ns, hold -0.05 ns on its extracted wires), the GDS stream and a full
sign-off run (``signoff run signoff/ophelia.toml -D
build=build/ophelia_lpr -j 10 --record``) followed. The route is the
lifted run's (routing stage of commit ``fdf3efa``, without this
revision's port vias), so the met3 markers beside the result ports
remain in it; the repair stage is that of commit ``e7cc26c`` and the
finish stage is unchanged. It is recorded in ``runs/signoff.csv``. It is
not a ``make signoff`` from a clean checkout, whose routing stage would
also take out the port vias.

``SIGNOFF OPEN``: 22 checks passed, every failing check pending:

.. list-table::
   :header-rows: 1

   * - Check
     - Lifted run (repair stage of commit ``cba2fb9``)
     - This run (repair stage of commit ``e7cc26c``)
   * - setup at ss
     - -2.70 ns, 176 endpoints, TNS -192.8 ns
     - -1.41 ns, 46 endpoints, TNS -34.9 ns (``u_regs/cone_sin[9]`` to
       the input unit's ``tree_carry[17]``); passes at tt and ff
   * - hold, removal, recovery
     - pass at every corner in both modes
     - pass at every corner in both modes (worst hold +0.030 ns at ff)
   * - slew and capacitance pins at ss
     - 2,513 (worst 9.75 ns) and 53
     - 2,735 (worst 4.24 ns, ``u_input/place24251``) and 40
   * - port buffers
     - 5 ports meet logic
     - passes
   * - clock-pin slew at tt
     - 344 ps on 79 pins
     - 347 ps on 83 pins
   * - antenna
     - 791 nets
     - 158 nets
   * - routing
     - 339 violations, 13 shorts
     - 335 violations (265 met4 spacing at the macros' pin edges, 26 met3
       beside the result ports), 18 shorts
   * - drc
     - 62 markers
     - 58 (18 m4.1 and 9 m4.2 at the macros' east pin edges, 16 m3.2 at
       the result ports, 11 m1.2, 3 m2.2, one npc.2)
   * - lvs
     - 13 shorts
     - 16 shorts (logic nets on unconnected ``dout0`` pins)
   * - wire length, power
     - 4.13 m, 85.0 mW
     - 3.98 m, 84.7 mW

Setup improved, although the stage repairs no setup. The wire length fell
by 3.7%, and the worst path now starts at ``u_regs/cone_sin[9]``; which of
the 2,901 rerouted nets account for the gain was not traced. The worst
slew net moved from bank 1's read detour (9.75 ns) to a 4.24 ns net in the
input unit, but more pins are over the limit. Of the 158 antenna nets
left, sign-off names first ``net2709`` on met2 (ratio 508 against 400),
``ahb_wdata[0]`` on met4 behind a hold buffer (1,891) and ``bank_busy[4]``
on met3 (437); the diode repair ran once and took no net that already had
a diode (GRT-0243). The met4 pin-edge markers and the ``dout0`` shorts are
unchanged in kind.

Project checks
==============

On the run's final netlist and database (``REVISION=ophelia_lpr``):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make scan-sim``
     - passes (eight chains of 1,022 or 1,023 flops)
   * - ``make xcheck``
     - passes, 24,368 output checks, none unknown
   * - ``make check-floorplan`` (routed)
     - 77,373 items pass
   * - ``make utilization``
     - fails: 27.0% against 42 to 46% (aspect 1.35 passes)
   * - ``make cell-count``
     - fails: 67,818 logic cells in the database against at most 57,724
       (the synthesized 52,477 pass)
   * - ``make clock-skew``
     - fails: ``clk`` 3.39 ns over all sinks (registers 0.98 ns, clock
       gates 2.66 to 5.28 ns, macros 4.19 to 6.05 ns), ``ahb_clk`` 0.62 ns,
       against 0.4 ns
