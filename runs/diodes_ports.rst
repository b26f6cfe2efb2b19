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
