=====================================
First routing of the full design
=====================================

This run takes the two-lane design on the widened floorplan (central channel
453.5 um, bank channels 59.56 um, die 2,442.6 x 1,863.2 um) through the
clock tree, global routing, repair, detailed routing, antennas and fill, and
streams the GDS. It is the first pass to GDS, made so that every sign-off
check has a figure, and it is dirty in the ways listed below.

.. image:: route/layout.png

Global route
============

The routing stage's global route ends with congestion after 40 iterations::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    met1            348570        176933           50.76%             3 /  2 / 1111
    met2            363828        219537           60.34%             1 /  4 / 1149
    met3            260539        111759           42.90%             3 /  1 / 266
    met4            187384         45217           24.13%             1 /  2 / 105
    Total          1160321        553446           47.70%             8 /  9 / 2631

Usage is under half of the tracks, so the overflow is not a shortage of
tracks in the channels. Of the 2,588 that the router's congestion report
places, 2,106 lie at the central channel's south edge and across the south
macros within 100 um of their north edge, 115 at the north edge, which is
laid out the same way, and 93 inside the channel. Moving the
tile origin so that the pins on the macros' central-facing sides lie in
tiles that the macros barely cut left the figure where it was (2,496
before, 2,915 after, both at 100 iterations). The cause is not found.
100 iterations ended higher than 40 (2,915 against 2,631), so the stage
uses 40 and lets the route end with congestion.

Detailed routing was therefore started on a global route with overflow,
against our own rule of starting it only on a clean one. We took that step
to have a routed database and every sign-off figure in this pass. The
detailed router's violations are the figure that counts.

Antennas
========

With the SRAM inputs given a gate area of 0.06 um2, repair at the global
route found 1,418 violations, inserted 720 jumpers and 3,389 diodes and
then rerouted 15,861 nets, at four to five minutes a pass, and had not
finished after 25 minutes. The stage now repairs antennas once, after
detailed routing.

Repair and timing
=================

After the clock tree, with placement parasitics, the functional mode met
setup by 0.42 ns and hold by 0.08 ns. On global-route parasitics the worst
setup slack is -6.03 ns (TNS -708.5 ns), in bank 7's read-modify-write
path from the macro's read data to its write data, whose pins face
opposite bank channels. repair_design on global-route parasitics had not
finished its first 5,100 of 66,496 nets after 12 minutes inside the
router's incremental mode, nor after 5 minutes outside it, so this pass
leaves repair on the routed wires out. That timing stands open.

Detailed routing
================

The first pass of the detailed router left 115,591 violations, most of them
met1 shorts (54,471), and took 20 minutes on eight threads. The stage stops
the router after its sixth pass, since each pass took 10 to 13 minutes::

    pass        0        1       2       3       4      5
    violations  115,591  62,679  56,690  23,382  12,131  8,024

Antennas were checked after routing and not repaired::

    [INFO ANT-0002] Found 1052 net violations.
    [INFO ANT-0001] Found 1219 pin violations.

Sign-off
========

``make signoff`` on commit ``8a605da`` took 22 minutes from the routed
database (finish, GDS, the sign-off run and the project's checks). Bench on
the final netlist, equivalence with the synthesized netlist, crossings,
structure, placement, macros, grid, power (84.0 mW, an estimate on the
SRAM's typical Liberty and its 2 mW), IR drop, parasitics and the
constraint checks pass. What fails:

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
   * - routing
     - 8,024 violations (2,973 met1 shorts, 1,590 met1 spacing, 834 met4 spacing)
   * - drc
     - 1,786 markers (1,154 m1.2, 270 m2.2, 235 m4.2)
   * - lvs
     - 213 shorts, 269 faults at the macros' edges
   * - antenna
     - 1,052 nets
   * - slack
     - setup -5.75 ns, hold -1.58 ns at ss_100C_1v60
   * - electrical
     - 16,117 pins over the slew limit at ss_100C_1v60
   * - clocks
     - port skew 2.27 ns on ``clk``, clock-pin slew 1,046 ps at tt
   * - rtl
     - 428 of 8,166 registers differ from the RTL

With extracted parasitics the ``clk`` tree's insertion delay runs from
2.27 to 7.11 ns (``make clock-skew``), against 1.22 to 3.53 ns on
placement estimates, because its routed nets detour through the congested
channel. The next pass needs the overflow's cause found at the global
route, timing and electrical repair that completes on routed wires (or an
ECO round on the routed database), antenna repair, and a clock tree that
balances the gated branches. The rtl figure was not investigated.
