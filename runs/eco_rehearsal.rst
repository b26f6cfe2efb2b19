ECO rehearsals
==============

The ECO script (``eco/eco.tcl``) is meant to run on the base revision's
final database once that has no router violations. No such database exists
yet, so the script has been rehearsed on the routed databases that do
exist. Neither rehearsal is an ECO of record: neither start database is
signed off, and neither rehearsal reached its GDS.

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
