ECO rehearsals
==============

The ECO script (``eco/eco.tcl``) is meant to run on the base revision's
final database once that has no router violations. The first two
rehearsals below ran on routed databases with markers and stopped before
their GDS. The third ran on a database without router violations and
reached the GDS. None of them is an ECO of record, since no start database
is signed off.

Closure run's final database
----------------------------

ECO 1 on the closure run's final database (the routable floorplan, 5,185
router markers at its start), at the script's four threads, scripts of
commit ``977d3e6``:

- The netlist change added 39 cells and repair 29; one cell of the start
  database moved; 140 nets were routed again.
- The incremental detailed route stopped on a pin without access point
  (DRT-1231) on bank 0's gated write clock, and the retry of the repair
  stage removed that clock net's wires and routed again. An ECO must hold
  the clock nets' wires, so the retry now refuses a held net: the ECO
  passes it every clock net but those it reroutes, and stops with an error
  naming the net (commit ``1aeb641``).
- After eight passes the route had 6,222 markers, and the first diode
  repair failed to legalize its diodes with the fill in place; the fill is
  now removed before the first diode repair. The rehearsal was stopped
  there, so the later steps (diodes, fill, GDS) have not run.

Wide floorplan's routed database
--------------------------------

ECO 1 on the wide floorplan's detailed route (``5_route.odb`` of the
routing stage at 14 passes, 1,356 markers), stopped after the repair
(``ECO_STOP_AFTER=repair``, placement estimates, four threads):

- The first try stopped at the netlist change: ``u_ahb/request_addr[0]``
  reaches the register file only through a ``clkbuf_16`` that repair put in
  at placement, and the script followed only ``buf``, ``dlygate`` and
  ``dlymetal`` cells from a register's output. It now follows every buffer
  and delay cell, ``clkbuf`` and ``bufbuf`` included.
- The second try ran through the repair: the netlist change added 39 cells
  (13 xor2, 12 mux2, 4 nor4, 4 and2b, 2 and4, 2 nor3, 1 and4bb, 1 or2) and
  removed none; placement moved no cell of the start database; the scan
  chains stayed at 1,022 or 1,023 flops (ECO 1 adds no flop); repair on the
  108 new and changed nets added 33 cells and resized one; in all 72 cells
  were added and one cell of the start database moved or was removed,
  against the limit of 300. The 63 endpoints of the change had a worst
  setup slack of +5.98 ns and a worst hold slack of +0.10 ns on placement
  estimates.

ECO 2 then ran on that rehearsal's repaired database
(``eco_repair.odb``, unrouted, so again stopped after the repair): the
netlist change added 156 cells (the 12-bit ``CLIP`` register as 12
``sdfstp_1`` scan flops with set, 36 mux2, 34 a21o, 24 nor2b, 22 xnor2, 17
and2 and smaller counts) and removed none; 44 new cells were moved off the
macros before legalization, and placement moved no cell of its start
database. Each new flop joined the nearest leaf of its clock
(``clknet_leaf_43_clk_regs`` and its neighbours, 5 to 26 um from the leaf
buffer) and a scan chain behind the nearest flop of its clock; 42 scan
pins were rewired and the chains came out at 1,023 or 1,024 flops (one
apart). Repair on 250 nets added 62 cells (22 moved off the macros); in
all 218 cells added, one cell of the start database moved or removed, one
resized. The 108 endpoints of the change had +4.72 ns of setup slack and
+0.12 ns of hold slack on placement estimates.

Not rehearsed yet: either ECO's routing, diodes, fill and GDS on this
base, ECO 2 from a routed ECO 1 database, ``make eco-frozen`` on an ECO's
result, and both ECO sign-off configurations.

Route without router violations
-------------------------------

The start database is the recorded route with the flow's SRAM abstract
(``ophelia_abs3``, one router violation at the south-west corner of
``g_bank[0]``) with that one net routed again around a met4 blockage over
the macro's pin-edge band, the blockage then removed, and the finish
stage of commit ``fa6f7ef`` run on it (``ophelia_abs3f``, no markers in
the router's report). The routing stage now lays such blockages itself
(run record *Rebuild from the floorplan*).

ECO 1 (``ophelia_abs3f_eco1``, four threads):

- The netlist change added 39 cells, repair 102; placement moved no cell
  of the start database, and in all 141 cells were added and 3 cells of
  the start database moved or removed (limit 300), 2 resized. The 60
  endpoints of the change had +4.58 ns of setup and +0.105 ns of hold
  slack on the extracted parasitics and placement estimates.
- 218 nets were routed again with 853 clock nets held, and the
  incremental detailed route ended without markers after eight passes.
- Antennas: the first try let ``repair_antennas`` work on the whole
  database. It also took the start database's own 224 antenna nets, its
  global router rerouted 281 nets from scratch, and the detailed route
  stood at 7,903 markers after six more passes, so the try was stopped.
  The script now checks only the nets that it routed and puts a diode
  beside every sink of a failing one: 3 nets took 4 diodes, and after
  five passes the route was clean again with no rerouted net over an
  antenna rule. The start database has 220 antenna nets and the result
  221: the detailed router also rerouted nets outside the ECO's list, and
  two of them now break the rule (``net28107``, ``u_xbar/net28091``) while
  one no longer does.
- Fill, views and GDS followed (``flow/gds/check_gds.py``: the GDS agrees
  with the DEF).
- ``scripts/phys/eco_frozen.tcl`` against the start database fails:
  supply shapes and macros are equal, but 22 of the 855 clock nets'
  wires changed (``clknet_leaf_68_clk_regs``, ``clknet_0_ahb_clk`` and
  leaves of both lanes' clocks), although ECO 1 adds no flop. The
  detailed router rips up and reroutes existing wires near the nets that
  it routes, clock wires included; the script holds the clock nets only
  against its own retry. Marking the clock nets' wires as fixed
  (``setWireType FIXED``) did not stop it: in a test that rerouted 45
  signal nets beside one clock leaf, 2 clock nets still changed. This
  requirement of the ECO rules is open.


The ECO 1 configuration's sign-off on this result (not recorded; its
``build`` and ``start`` variables pointed at the rehearsal's folders)
passed 24 checks, among them routing (router check clean), LVS, the
frozen wires and pins that the command compares (met5 and via4, pins,
outline, clock-tree cells) with ``cells_moved`` at 3 against at most 300,
equivalence, the netlist against the ECO revision's RTL, the bench on RTL
and on the final netlist, coverage and mutants. It failed on what the
start database carries: 221 antenna nets, one npc.2 marker, setup -4.38
ns on the base's paths (229 endpoints), 1,990 slew and 25 capacitance
pins at ss, clock-pin slew 342 ps at tt, the outline, and 32.295 cycles a
hit in the workload. One planted fault was not caught: the configuration
built the crossings fault's database in ``build/ophelia_eco1`` instead of
its ``build`` variable, so the check read the unpatched database. Both ECO
configurations now use the variable, as the base's does.

ECO 2 on that ECO 1 result (``ophelia_abs3f_eco2``, four threads):

- The netlist change added 156 cells (twelve ``sdfstp_1`` flops for
  ``CLIP``), 43 of them moved off the macros first. On the filled database
  the legalizer found no sites for the twelve flops with the fill cleared
  within 15 um, nor within 40 um, and succeeded with it cleared within
  100 um (the first try stopped there, before the retry was written).
  Repair on 249 nets added 152 cells; in all 308 cells were added and 3
  cells of the start database moved or removed, 1 resized. The 100
  endpoints of the change had +3.79 ns of setup and +0.111 ns of hold
  slack.
- 429 nets were routed again with 845 clock nets held. The detailed route
  kept 46 markers after 16 passes (shorts and spacing on met1 to met3
  just south of the north macro row, at y 1157.8 to 1160.3 um, where the
  new cells went).
- A second try stopped at its first diode: the names clashed with ECO 1's
  diodes in the start database, which the script now skips. The third try
  put 86 diodes on 41 nets, 48 on 17 and 56 on 13 in its three antenna
  rounds, and 10 of the rerouted nets still break an antenna rule. Each
  round routed the diodes' nets again and ended at the same 46 markers.
  Fill, views and GDS followed (the GDS agrees with the DEF).
- Each of the twelve new flops joined the nearest leaf of its clock (nine
  leaves, 15 to 64 um from the leaf buffer) and a scan chain 4 to 12 um
  behind a flop of its clock; the chains came out at 1,023 or 1,024
  flops. ``scripts/phys/eco_frozen.tcl``
  against ECO 1's result fails with 38 changes (the first 20 that it lists
  are all clock nets' wires outside those nine leaves); supply shapes and
  macros are equal.

The ECO 2 configuration's sign-off on this result (not recorded, as for
ECO 1) passed 24 checks, among them routing (its router check passes,
although the ECO's own router reported 46 markers), LVS, equivalence, the
netlist against ECO 2's RTL, the bench on RTL and on the final netlist,
and both planted faults, with ``cells_moved`` at 3 and ``cells_added`` at
308. Its frozen check failed on the clock tree: the exception named
``u_regs.charge_clip``, which matches none of the flops as the check
prints them; with ``u_regs.charge_clip*`` the check passes and allows the
12 changes (``--only frozen`` on the same result). Beyond what the start
database carries (234 antenna nets, npc.2, outline, cycles a hit), ECO 2
made timing worse: setup -4.75 ns against -4.38 (262 endpoints, from
``u_refine/cosine[1]`` to the refinement's distance registers), 2,539
slew and 48 capacitance pins at ss against 1,990 and 25 (worst
``u_ahb/request_wdata[11]``, 1,119 fF, which now also feeds ``CLIP``),
and output setup -2.24 ns to ``scan_out[3]``: moving the chain ends to
rebalance the chains put a distant flop at the end of chain 3.

Clock wires held
----------------

The detailed router rips up and reroutes every net whose wires take part
in a violation, clock nets included, and it has no switch that holds a
net. The routing stage's library (``flow/route_lib.tcl``, ``hold_wires``
and ``release_wires``) now takes the nets that an ECO holds out of the
router's sight for the time of each route: their wire shapes are copied
into the special wires of one net without pins, which the router treats
as fixed shapes, and the nets give up their wires, guides and cell pins,
which they get back, as the same objects, after the route.

It was built on the database of section Route without router violations
(``ophelia_abs3f``), with all 855 clock nets held through one pass of the
router, which has then nothing to route and only checks:

- Special wires made of the wire's rectangles as they are: 2,951
  violations (2,561 met1 spacing, all against clock wires). The router
  reads a special rectangle as a path along its longer side (along y if
  both are equal) and extends it by half its width at both ends.
- The rectangles shortened by that: 331 (326 on met3, at patches that
  became squares and were read along y).
- Rectangles not more than twice as long as wide handed over in strips:
  no violation.
- Marking the clock nets themselves special, as the first versions did,
  ended that test with DRT-0300 (preferred access point not found) and an
  ECO 1 route with a crash (signal 11 while the router wrote the access
  points of the pins). With the nets stripped of their cell pins instead
  (a port keeps its net, since the router fails on a port without one),
  the test passed without a violation, and afterwards each of the 855
  clock nets had the same wire entries, pins and guides as before.

ECO 1 on ``ophelia_abs3f`` with the clock wires held:

- With the nets marked special (``ophelia_abs3f_eco1h``, the try that
  crashed at the end of its route): the route kept 10 markers from the
  eighth pass on, every one a short or spacing
  between a clock wire on met1 and a pin of a new cell or repair buffer
  placed under it. The ECO now legalizes its cells with placement
  blockages over the clock wires' met1 shapes, 0.3 um to either side,
  and removes them afterwards.
- With the blockages (``ophelia_abs3f_eco1h``): 1,958, 648, 586, 135, 22,
  15 and 0 markers after the first seven passes; three antenna rounds on
  10, 2 and 1 nets left none of the ECO's nets over the rule.
  ``scripts/phys/eco_frozen.tcl`` found 3 clock nets changed against 22
  before: the three that were not held, since repair had resized cells
  (16 in all) and legalization moved six cells of the start database, a
  resized flop among them, whose clock leaves were then routed again. Such cells could not be
  made dont_touch for the repair (it stops with RSZ-3006 where it buffers
  a net in front of one), so the ECO now gives resized cells on clock nets
  their own size back after the repair.
- With that (``ophelia_abs3f_eco1k``): 5 cells given their size back, 158
  cells added and 1 cell of the start database moved or removed; 1,905,
  610, 581, 162, 6 and 0 markers after the first six passes; antenna
  rounds on 8, 1 and 1 nets, none left. ``eco_frozen.tcl`` still found
  the same three clock leaves changed, parts of them routed anew down to
  their pins' access points. The global router's incremental mode had
  dropped their wires when it ended, since a resized sink marks a net as
  changed there even after it gets its size back, and ``hold_wires``
  skipped nets without wires without a word. The ECO now detaches the held
  nets' wires while the incremental route ends, and ``hold_wires`` stops
  on a net that it cannot hold.
- With that (``ophelia_abs3f_eco1m``, the ECO script of commit
  ``6202af4``): 5 cells given their size back, 158 cells added and 1 cell
  of the start database moved or removed, all 855 clock nets held; 1,749,
  631, 541, 108 and 0 markers after the first five passes; antenna rounds
  on 8, 2 and 2 nets, each route ending clean, and 1 of the ECO's rerouted
  nets still over the rule. Fill, views and GDS followed (the GDS agrees
  with the DEF). ``scripts/phys/eco_frozen.tcl`` against the start
  database passes: the wires of all 855 clock nets, 123,283 supply shapes
  and the 10 macros are as they were (excerpt in
  ``runs/eco_rehearsal/frozen_eco1.txt``, with the failing check on
  ``ophelia_abs3f_eco1k``).

ECO 2 with its new flops given to the shortest chains
(``ophelia_abs3f_eco2h``, on ``ophelia_abs3f_eco1h``): to keep the
chain ends in place (design review finding 63), a version of the scan
hook-up gave each new flop to a chain that could still take one while
the chains stayed within one flop of each other, at the place that
lengthened the scan path least. No chain end moved, but six of the twelve
flops went to chains whose nearest place lay 0.1 to 1.2 mm away (scan path
up to 2,374 um longer), and the route kept 2,182 markers after 16 passes
(1,678 shorts, between x 400 and 1,100 um by the north macros; the nets
named most often are nets that the ECO's repair made), against 46 with
the chain ends moved. Which of those nets carry the long scan hops was
not traced. The version was taken out again; the hook-up moves the chain ends as before,
and finding 63 stays open.

ECO 2 with the clock wires held (``ophelia_abs3f_eco2n``, on
``ophelia_abs3f_eco1k``, the chain ends moved as before): the twelve
``CLIP`` flops again needed the fill cleared within 100 um; repair on 249
nets added 151 cells and 4 resized cells on clock nets got their size
back; one repair buffer (``wire29911``) then found no site within the
legalizer's reach even with the fill cleared within 100 um (a first try,
``ophelia_abs3f_eco2k``, stopped there), and a last try with three times
the reach placed it 265 um from where repair had put it. 307 cells
added, 1 cell of the start database moved or removed, 847 clock nets
held. Its detailed route ended at 74 markers after sixteen passes (9,740
after the first, 112 after the thirteenth; 46 at the end without the held
wires), and its first antenna round put 85 diodes on 38 nets. The
further antenna rounds, fill, GDS and the frozen check were still running
when this record was written.
