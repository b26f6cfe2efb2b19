=========================================
Macro lift after placement, clock trims
=========================================

The wide floorplan's global route ended with 197 overflow, and at early
global routing 91 of its 116 lay in the tile rows of the macros' top pin
edges. Lifting every macro by 0.575 um cleared those rows on the same
placement (26 left), but each placement made on a lifted floorplan
crossed banks 0 and 1 again and overflowed by 305 to 914 (run record
*Bank channels*, Macro pin rows). This run keeps the wide floorplan's
placement and lifts the macros after it, and brings three more changes
into the same pass: the clock-tree study's trim buffers, hold repair with
the shift mode's checks, and a repair stage that routes only what it
changes.

Changes
=======

- Clock-tree stage (``flow/cts.tcl``, commit ``81d8bc0``): the stage first
  moves the ten macros up by 0.575 um, with the met5 straps over their
  supply bars, those straps' vias and their feed pins
  (``flow/ophelia/lift.tcl``; 168 supply shapes and 16 feed pins moved,
  both supply nets connected). The macros' 2.72 um halo keeps every row
  clear of them. The rest of the grid stays as the floorplan stage laid
  it. Rebuilding the whole grid on the placed database was tried first:
  ``pdngen`` then left every rail unconnected (PSM-0069), so the grid is
  moved, not rebuilt.
- The tree builder picks its own clusters, and clock gates and then leaf
  buffers whose registers arrive early get ``clkbuf_2`` trim buffers (23
  on clock gates, 78 on leaves), as in the study on placement estimates
  (run record *Macro pin-edge tracks*, A clock tree on the same
  placement).
- Hold repair in the clock-tree and repair stages takes back the
  functional SDC's hold exceptions across ``clk`` and ``ahb_clk`` and from
  ``rst_n`` (``flow/ophelia/shift_hold.tcl``), since the shift mode checks
  them: one tester clock drives both pins, and ``rst_n`` resets directly
  in test. On the lift-only run's tree (placement estimate, after that
  stage's repair) these paths read -0.82 ns of hold
  (``u_ahb/u_request_sync.stage[0]``) and -0.15 ns of removal
  (``u_core_reset.released``) once the exceptions were taken back.
- Repair stage (``flow/route_repair.tcl``, commit ``cba2fb9``): electrical
  and hold repair inside the global router's incremental mode, which
  routes only the changed and new nets on the guides of the others.
  Setup repair is left out (see below).
- Finish stage (commit ``758241e``): ``insert_buffer`` names a buffer and
  its net from one counter, so 81 trim nets shared the name of another
  trim buffer, and their SPEF nodes (``u_input/clktrim27159:14``) read as
  pins of that instance (STA-1652). ``make clock-skew`` on the routed
  database's extraction failed on it ("clock drivers without parasitics:
  2"). The finish stage renames such nets before it writes the views.

Global route
============

All three runs start from the wide floorplan's placement (``3_place.odb``
of the flow at commit ``977d3e6``), clock-tree stage at four threads,
global-routing stage at eight, scripts unchanged but for the clock-tree
stage.

.. list-table::
   :header-rows: 1

   * - At the global-routing stage
     - Wide (commit ``1aeb641``)
     - Lift only
     - Lift, trims, shift hold (the flow)
   * - overflow (first route of the stage)
     - 197
     - 124
     - 144
   * - in the south macros' top pin-edge rows / the north ones'
     - 51 / 41
     - 0 / 7
     - 0 / 11
   * - wire length
     - 5,059,687 um
     - 5,053,994 um
     - 5,050,793 um
   * - setup after the stage's repair (func and shift session) / func
     - -2.47 / -2.465 ns
     - -1.80 / -1.800 ns
     - -1.73 / -1.071 ns
   * - hold on the guides
     - -1.05 ns
     - -1.11 ns
     - -1.19 ns
   * - slew / capacitance pins
     - 3,528 / 60
     - 3,463 / 62
     - 3,469 / 59

The classes are counted from the stage's congestion report by the tile's
place against the macros (a row ``d0`` is the tile row at an edge). The
lift clears the top pin-edge rows as it did on the scratch routes. What is
left is 49 at the channel mouths and about 150 inside the north macros'
outlines, 2 to 40 tiles from their edges: 19 nets in the lift-only route
cross hitbuf 0 and banks 0 and 1 in tiles that have no capacity, most of
them 40 um above the macros' south edges. Among them are bank 1's nets
from its read flops beside ``dout1`` (west edge) to ``din0`` (east edge),
``cone_sin``, ``hitbuf_write_data`` and ``ahb_clk``.

The lift did not shorten the long detours. Counting the tiles that each
net's guides cover, 65 nets of the wide route and 89 of the flow's run
cover over 1 mm and three times their half-perimeter; the worst are bank
1's nets between ``dout1`` and ``din0`` (``g_bank[1].u_bank/u_sram/net26944``,
6.8 mm of tiles for 448 um).

Detailed route
==============

The routing stage of commit ``fdf3efa`` (stretch tracks, 14 passes,
twelve threads) on the flow's global route took 1 h 37 min and ended at
411 markers against the first run's 334 (``scripts/phys/marker_edges.py``;
the script's macro outlines are the unlifted ones, 0.575 um lower, within
its 3 um window):

.. list-table::
   :header-rows: 1

   * - Where, type, layer
     - Stretch-track route
     - This run
   * - macro west edges, met4 spacing
     - 225
     - 190
   * - macro east edges, met4 spacing and shorts
     - 36 and 14
     - 93 and 17
   * - logic, met1 spacing and shorts
     - 16 and 9
     - 49 and 32
   * - logic, met3 spacing
     - 26
     - 25
   * - other
     - 8
     - 5

Repair stage
============

On the stretch-track route (commit ``fdf3efa``, 334 markers), at three
threads, the stage of commit ``cba2fb9`` repaired 688 cells and 36
buffers for slew and 332 hold buffers (with the shift mode's checks),
routed 2,322 nets again and ended at 298 markers. Timing of the finish
stage on its extracted wires (functional SDC, all corners):

.. list-table::
   :header-rows: 1

   * - Repair stage
     - Setup (ns)
     - Setup TNS (ns)
     - Hold (ns)
   * - none
     - -3.08
     - -123.8
     - -1.36
   * - repair, then a full global route (commit ``9b51753``)
     - -12.84
     - -939.6
     - +0.03
   * - repair inside the incremental mode (commit ``cba2fb9``)
     - -3.13
     - -269.8
     - +0.04

The incremental route keeps the changed nets near their old paths, and
hold closes, but setup TNS doubles against no repair. Setup repair could
not run in the stage: inside the incremental mode ``repair_timing
-setup`` stopped after its first iteration with GRT-0703 ("No segment was
found in the routing that connects to the pin position"), with
``-skip_buffering`` too. Done before the incremental mode starts, its
changes are not recorded: reconnecting a pin of each changed net after
the start left the new nets without guides (356 of 2,703).

On the lifted route (411 markers) the stage at ten threads repaired 676
cells and 39 buffers for slew and added 233 hold buffers, routed 2,136
nets again and ended at 339 markers, so it kept its route. Its own
estimate of setup stayed at -2.16 ns and hold went from -1.56 to
+0.05 ns, and the finish stage read -2.34 ns of setup (TNS -168.8 ns) and
+0.04 ns of hold on the extracted wires.

Sign-off
========

.. image:: macro_lift/layout.png
   :alt: Routed lifted floorplan: ten macros in five columns, the central channel between the rows

The finish stage (eight threads; 81 nets renamed), the GDS stream and a
full sign-off run (``signoff run signoff/ophelia.toml -D
build=build/ophelia_lpc -j 10 --record``) followed, with the scripts of
commit ``758241e``: floorplan and placement of the flow as at commit
``977d3e6`` (the wide floorplan's ``3_place.odb``), clock-tree stage of
commit ``81d8bc0``, global-routing and routing stages unchanged, repair
stage of commit ``cba2fb9``. It is recorded in ``runs/signoff.csv``. It is
not a ``make signoff`` from a clean checkout, which would rebuild the same
stages from the same scripts.

``SIGNOFF OPEN``: 22 checks passed, every failing check pending:

.. list-table::
   :header-rows: 1

   * - Check
     - Stretch-track route, no repair stage
     - This run
   * - setup at ss
     - -3.33 ns, 89 endpoints
     - -2.70 ns, 176 endpoints (bank 1's ``dout1[16]`` to its read flop);
       setup passes at tt (+0.10 ns) and ff
   * - hold, func and shift
     - -1.40 ns (ss, func), -1.81 ns (shift)
     - passes at every corner in both modes (worst +0.017 ns at tt)
   * - removal in shift
     - -0.78 ns from ``rst_n``
     - passes (+0.90 ns)
   * - slew and capacitance pins at ss
     - 3,783 (worst 7.39 ns) and 48
     - 2,513 (worst 9.75 ns, bank 1's ``wire26944``) and 53
   * - clocks
     - port skew of ``clk`` 1.94 ns at ss; clock-pin slew 2,052 ps on 58
       pins
     - port skew passes at every corner (``clk`` 0.24 ns at ss against
       0.5 ns); clock-pin slew 344 ps at tt on 79 pins
   * - routing
     - 318 violations, 16 shorts
     - 339 violations (283 met4 spacing at the macros' pin edges), 13
       shorts
   * - drc
     - 34 markers
     - 62 (20 m4.1 and 10 m4.2 at the macros' east pin edges, 16 m3.2 at
       the result pins, 15 m1.2, one npc.2)
   * - lvs
     - 15 shorts
     - 13 shorts (logic nets on unconnected ``dout0`` pins of banks 0
       and 1)
   * - antenna
     - 783 nets
     - 791 nets
   * - wire length, power
     - 4.04 m, 87.9 mW
     - 4.13 m, 85.0 mW

The worst setup path and the worst slew are the same net class: bank 1's
read data leaves its macro's ``dout1`` pins on the west edge and the nets
of its read flops and repair buffers run round the macro, on guides of up
to 6.8 mm. The LVS and met4 shorts join logic wires to the macros'
``dout0`` pins, which the netlist leaves unconnected.

Project checks
==============

On the run's final netlist and database (``REVISION=lpc``):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make scan-sim``
     - PASS: 8 chains of 1,022 or 1,023 flops shift
   * - ``make xcheck``
     - PASS: 24,368 output checks, none unknown
   * - ``make check-floorplan`` (routed)
     - PASS: 77,365 items, macros 0.575 um above the tile lines
   * - ``make utilization``
     - FAIL: 27.0% against 44%; aspect 1.35 passes
   * - ``make cell-count``
     - FAIL: 67,810 logic cells against at most 57,724
   * - ``make clock-skew``
     - FAIL: ``clk`` 4.39 ns over all sinks, 1.03 ns over registers (3.00
       on the stretch-track route), 0.81 ns over port registers (2.76),
       clock gates from 2.74 ns and macros to 7.13 ns; ``ahb_clk``
       0.63 ns against 0.4 ns

What is left
============

- Setup and slew: bank 1's read nets round its macro, and the global
  route's crossings of the north macros (19 nets); a repair stage that
  can repair setup in the router's incremental mode.
- Router and DRC markers at the macros' met4 pin edges (channel widths),
  shorts on the unconnected ``dout0`` pins, and antennas, which wait for
  a global route without overflow.
- Clock gates and macro clock pins spread over 2.7 to 7.1 ns against the
  registers' 4.3 to 5.3 ns, and the clock-pin slew on 79 pins.
