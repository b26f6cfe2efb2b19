=====================================
Bank placement and the north-row cross
=====================================

The tile-aligned floorplan (commit ``f83ec89``) still overflowed by 3,971 at
early global routing, and 3,549 of it lay over the macros. We looked at the
guides over each macro and at where the placer had put each unit, then
tried two ways of holding each bank's logic at its own macro.

Cause
=====

A probe routed the clock-tree database of that flow (``global_route
-allow_congestion`` at the stage's reserves, 4 threads) and sorted the
congestion markers by the macro or channel under them. The result was the
same 3,971 as before, and it lies on three macros of the north-west:

.. list-table::
   :header-rows: 1

   * - Under
     - Overflow
     - Nets in its markers, most first
   * - bank 1 (north)
     - 1,776
     - bank 1 (654), clock nets (299), bank 0 (269), ``ahb_addr`` (240)
   * - bank 0 (north)
     - 782
     - bank 0 (528), clock nets (71)
   * - hit buffer 0
     - 694
     - bank 0 (340), clock nets (101)
   * - vertical channels
     - 350
     - register file (474), banks 0, 7, 1 and 5
   * - the seven other macros
     - 5 to 75 each
     -

The placement explains it. Medians of the cells' positions (um):

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - x
     - y
     - Its macro (x)
   * - bank 0
     - 1,799
     - 1,193
     - 1,083
     - 516 to 933
   * - bank 1
     - 1,857
     - 1,449
     - 1,132
     - 992 to 1,409
   * - bank 2
     - 1,811
     - 2,022
     - 1,066
     - 1,510 to 1,926
   * - refinement
     - 18,539
     - 608
     - 955
     -

The refinement fills the west half of the central channel beside the hit
buffers, so bank 0's logic lies 260 um east of its own macro, under bank 1.
The router then takes its wires to bank 0's ``din0`` pins diagonally across
bank 1, whose met1 and met2 are fully blocked, rather than round through the
congested mouth. Bank 1's read flops sit west of bank 1 beside ``dout1`` and
its logic east of it in the register channel, and their wires cut across the
macro too. The AHB pins spread 160 um each side of the register channel's
middle, over banks 1 and 2, and their wires cross the top of bank 1 from
the pins to the channel.

Attempt: banks in the vertical channels
========================================

Variant ``channels`` of the floorplan puts each bank's logic in the channel
beside its ``din0`` pins (51 um wide after the halo, 683 um long, 61% full),
the read flops beside ``dout1``, and the AHB pins within 60 um of the
register channel's middle. The east edge channel grows to 60.8 um and the
west one shrinks to 19.4, so the die stays as it was.

The placer's own regions fail here. Every bank region is given 180,819 um2
of fixed area, more than its own area, and the regions' overflow never
falls::

    [INFO GPL-0015] Region area:                 35029.368 um^2
    [INFO GPL-0017] Fixed instances area:       180819.670 um^2
    [INFO GPL-0019] Utilization:                    -7.116 %
          280 |   1.2356 |  2.798482e+06 |  +13.04% |  1.01e-05 |  (bank0)

That is the same failure as in the fenced attempt at the specified outline
(run record *Floorplan attempts at the specified outline*). The placement
stage therefore reads the regions as lists and removes them, spreads each
bank's cells over its box in the order that the first placement pass gave
them, and holds them there while everything else is placed again.

The banks then lay where intended, but the early global route was far worse:

.. list-table::
   :header-rows: 1

   * - Layer
     - Before (usage, overflow)
     - Banks in channels
   * - met1
     - 54.2%, 1,868
     - 75.4%, 36,991
   * - met2
     - 60.9%, 1,451
     - 79.8%, 59,854
   * - met3
     - 37.1%, 359
     - 49.6%, 7,118
   * - met4
     - 24.6%, 293
     - 35.6%, 3,850
   * - total
     - 47.6%, 3,971
     - 64.5%, 107,813

Demand rose by 35% (789,338 against 584,423 tiles). Spread over 683 um of
channel, a bank's own nets grow long, and its inputs from the crossbar and
outputs to the peak unit run up and down the channel that should carry the
pins' wires. We stopped the run after the router's 40 extra iterations.

Attempt: banks at their channels' mouths
=========================================

Variant ``banked`` keeps the routable floorplan's channels and puts each
bank's logic in a box of the central channel, 260 um wide, centred on the
mouth of the channel beside its ``din0`` pins and deep enough for the bank
at 62%. The read flops move to the ``dout1`` pins on the macro's other side,
and the AHB pins stay within 60 um of the register channel's middle.

It failed in legalization. The read words now run from the west edge of
each macro round its corner to the box, 32 long nets a macro, and the
repair after placement buffered them with 7,028 buffers on only 1,319 nets,
many of them inside the full bank boxes. The legalizer could not place
them within its displacement limit::

    [INFO RSZ-0038] Inserted 7028 buffers in 1319 nets.
    [INFO DPL-0035]  g_bank\[5\].u_bank/wire42248
    [ERROR DPL-0036] Detailed placement failed.

Attempt: the bus units under the bus pins
==========================================

Variant ``busside`` (commit of this record) keeps the routable floorplan
and changes what the marker census blames on the register port: the AHB
pins, spread 160 um each side of the register channel's middle over banks
1 and 2, move to within 64 um of it at 1 um spacing, and the bridge, the
register file and their reset synchronizers (2,007 cells at the floorplan)
are held in the north part of the register channel, under the pins, at
the ECO density. In the free placement the register file lay between x 384
and 965 um, under the north-west macros, pulled by the units that read its
configuration.

Placement met timing (+0.13 ns) and the tree -0.07 ns, but the early global
route was nine times worse than the free placement's:

.. list-table::
   :header-rows: 1

   * - Layer
     - Routable (usage, overflow)
     - Bus units held
   * - met1
     - 54.2%, 1,868
     - 69.4%, 20,682
   * - met2
     - 60.9%, 1,451
     - 68.9%, 13,759
   * - met3
     - 37.1%, 359
     - 42.6%, 1,391
   * - met4
     - 24.6%, 293
     - 22.8%, 1,112
   * - total
     - 47.6%, 3,971
     - 55.7%, 36,944

The wire length rose from about 5.4 m to 6.4 m and the estimated slack
fell to -12.39 ns: the register file's configuration words (``trial_cos``,
``window_lo`` and the others) fan out to every lane, bank and the
refinement, and from the register channel they cross the north macros
and fill the register channel's top, where the markers now lie. The
register file belongs beside its readers, and the variant stays as a
record.

Attempts: bank 0 alone at its mouth, and the AHB pins at the channel
=====================================================================

Two more attempts changed one cause each on the routable floorplan
(commit ``a4f6c98``; placement and early global route at four threads):

- ``bank0`` holds only bank 0's logic (1,541 cells at the floorplan) in a
  box 260 um wide at the mouth of the channel beside its ``din0`` pins,
  at the placement density, and leaves the read flops to the placer. The
  marker census had put 1,137 of the overflow on bank 0's nets.
- ``pins`` keeps the free placement and puts the 88 AHB pins within 46 um
  of the register channel's middle at 0.92 um spacing, over the channel
  rather than over banks 1 and 2, where the detailed route's met3 and met4
  shorts with the supply straps lay.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Setup after placement
     - Early global route (usage, overflow)
     - Where the overflow lies
   * - routable (closure run)
     - +0.12 ns
     - 47.6%, 3,971
     - north-west macros
   * - bank0
     - -2.19 ns
     - 63.0%, 88,413 (met1 41,667, met2 39,322)
     - south row: 33,000 over the macros of columns 1 and 2
   * - pins
     - +0.21 ns
     - 49.3%, 8,247 (met1 5,390, met2 2,272)
     - north columns 1 and 2 (4,959), south hit buffer (2,017)

The ``bank0`` attempt did not test its idea. After placement bank 0's
2,735 cells (repair buffers included) lie between x 497 and 1,438 um and
y 38 and 1,023 um (10% to 90%), median y 237 um, in the south row's
channels, far from the box in the north half of the central channel, and
the south row overflowed. The placement stage reported the region spread
and held, so something after the spreading moved them; that was not
traced in this session. The narrow pins left the
north-west crossing as it was (4,959 over the north macros of columns 1
and 2, against 2,558 over banks 0 and 1 in the closure run's probe) and
moved overflow onto the south hit buffer, which nothing in the change
touches: the placement shifts between runs that change little. Neither
beats the free placement.

Control and the read flops at the channel mouths
================================================

A control run of the ``routable`` floorplan under the scripts of commit
``bca0b8f`` (the core inset and the flow-only false path are the changes
that reach placement) placed at +0.11 ns and overflowed by 5,510 at early
global routing (44.8% of the tracks; met1 3,633, met2 1,514), against the
3,971 of the same floorplan before. 5,099 of it lies over the north macros
of columns 1 and 2, where 2,377 of the net entries in the markers are
bank 0's, 1,948 of them nets of its SRAM wrapper (which holds the read
flops), and 834 are nets of bank 1's SRAM wrapper
(``scripts/phys/marker_regions.py`` on the early global route's marker
report, each marker counted at its centre). The read word leaves each
bank's macro on its west edge (``dout1``) and is added beside ``din0`` on
its east edge, and with the read flops at the ``dout1`` pins the router
takes the words straight across the macro, where met1 and met3 have no
capacity.

Variant ``mouths`` holds each bank's read flops and their enable
multiplexers (512 cells) during the second global placement at the central
channel's edge below the mouth of the channel beside ``dout1``, so that
the pin wires run down that channel on met2 and met4 and the words then
run along the central channel. It placed at +0.41 ns, and its tree at
+0.27 ns, the best of this revision's attempts, but the early global route
overflowed by 22,255 (53.6%; met1 12,538, met2 8,063). Over the north
macros of columns 1 and 2 the overflow fell to 3,493 and the entries of
bank 0's SRAM wrapper in its markers from 1,948 to 466; but the south half moved: 9,387 over the
south hit buffer and the south macros of columns 1 and 2, where 5,441 of
the nets are the input unit's. The input unit, which lay along the
central channel's south edge (y 718 to 862 um, 10% to 90%), now reaches
into the west edge channel and the south row (x from 34 um, y from
174 um), beside the south banks' read flops that the variant held at the
same edge.

Variant ``mouthn`` holds only the north banks' read flops so (256
cells), since the south banks' words did not overflow in the control. It
placed at +0.19 ns and its tree at +0.11 ns. Its early global route stopped
in the router's sixth extra iteration::

    [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (204, 170) usage=65535 limit=3000

Tile (204, 170) lies at x 1,408 um, y 1,173 um, on bank 1's east edge just
above the central channel, beside the mouth of the register channel where
bank 2's read flops were held. A usage of 65,535 is the largest 16-bit
count, so the router's count wrapped rather than measured a demand (a
regional reserve once wrapped a capacity the same way, GRT-0113, run
record *Floorplan attempts at the specified outline*). The attempt has no
early overflow figure. The global-routing stage (40 congestion
iterations, eight threads) on its clock tree did pass that point and
ended with 4,506 overflow (met1 1,822, met2 1,755, met3 486, met4 443),
against the closure run's 4,231 at the same stage. Its markers put 2,637
over the north macros of columns 1 and 2, with 516 entries of bank 0's
SRAM wrapper among them and 1,029 of repair nets at the top level; the
read words no longer lead the list, but the overflow over those macros
stays. The run was stopped before its
electrical repair, since it does not beat the closure run.


Result
======

No attempt beats the free placement, so the flow keeps the ``routable``
floorplan, and every attempt stays as a variant of the floorplan script
for the record. The free placement's global route ends with 4,231 overflow
after 40 congestion iterations (47.4% of the tracks used), which the
closure run takes into detailed routing (run record *Closure run*). The
placement stage keeps the spreading of region cells, the moves of read
flops for floorplans that have bank regions, and the read flops held at
the channel mouths for the floorplans that ask for it; the routable
floorplan uses none of them.

What the attempts show: in every free placement the overflow lies over
the north macros of columns 1 and 2; the early global route of the same
floorplan moves by 40% between runs that change little (3,971 and 5,510);
holding one group of cells moves the overflow to another place (the south
row in ``mouths``, ``bank0`` and ``pins``); and bank 0's cells left the
box that ``bank0`` held them in, which was not traced.

One more probe looked at the macros' abstract. It blocks met1 and met2
over the whole macro but has only stripes on met3 and met4 (61 and 143,
1.58 um wide), which on the turned macros run across the die's preferred
direction. If the global router read the tracks between the stripes as
free, it would route words across the macros that the detailed router
cannot place. The control placement's early global route was therefore
run again with obstructions over every macro on met3 and met4, one tile
in from its edges (a trial script, not kept). The router's resources and
the result were exactly those of the control (met3 290,932 tracks, 5,510
overflow), so the router already counts the macros as blocked on met3 and
met4, and the overflow over them is demand that it routes through tiles
without capacity when the detour costs more.

Not tried yet: holding the input unit and the refinement in boxes of
their own together with the north read flops at the mouths, and a wider
bank channel beside the north banks' ``dout1`` pins (columns 1 and 2),
where the detour of the read words runs.
