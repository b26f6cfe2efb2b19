===========================
Rebuild from the floorplan
===========================

The recorded route with the flow's SRAM abstract (``ophelia_abs3``, run
record *SRAM abstract at the pin edges*) was not a rebuild. It started from
the lifted run's global route (placement of commit ``977d3e6``, clock
tree and global route of commit ``81d8bc0``), given the new abstract
afterwards, and its repair stage ran the scripts of commit ``86e75fd``. The flow as committed at
``fa6f7ef`` did not reach the detailed route from the floorplan: its
global-routing stage, repairing on the rule wire models, had not ended
after 50 minutes in ``ophelia_cal4``. This record finds what the committed
flow needs to rebuild and runs it from the frozen netlist.

Global-routing stage
====================

Two runs from the floorplan (netlist frozen at commit ``fa54295``, flow of
commit ``fa6f7ef`` with the abstract of commit ``305f97f``, four threads;
the global routes without the stage's repair, as in commit ``29c1111``):

.. list-table::
   :header-rows: 1

   * - Run
     - Wire models before the route
     - Last placement repair
     - Placement slack (ns)
     - Global-route overflow
     - Setup at the global route (ns)
   * - ``ophelia_f13`` (global route ``ophelia_f13X``)
     - extraction rules (as committed)
     - 10,330 buffers on 1,588 nets
     - -0.38
     - 954
     - -6.32
   * - ``ophelia_f13L`` (global route ``ophelia_f13LX``)
     - technology LEF (as in the lifted run)
     - 3,988 buffers on 1,024 nets
     - +0.05
     - 382
     - -2.91

The rule models make the placement repair string long chains of buffers on
the long nets, and the global route then overflows by two and a half times
as much. With either model the stage's two repair passes cannot end well:
on ``ophelia_f13L`` they put in 6,699 buffers and left setup at -89.84 ns,
on chains of wire buffers whose new nets the incremental route took round
the die (run record *Electrical repair on global-route parasitics*,
Without the repair). So the flow now estimates wires from the technology
LEF up to the global route, as the lifted run did, and from the extraction
rules in the repair and ECO stages, which work on extracted parasitics and
buffer only the nets they change. The global-routing stage keeps the
placement's repair and no longer repairs on its own route.

Detoured nets
=============

On the global route of ``ophelia_f13L`` (without repair), 285 nets run more
than 300 um beyond 1.2 times their pins' half perimeter. Only 7 of them
have a box of pins clear of every macro, but a shortest path on the tile
grid that avoids the tiles inside macros (a spanning tree over the pin
tiles) is close to the half perimeter for almost all of them:

.. list-table::
   :header-rows: 1

   * - Net
     - Pins' half perimeter (um)
     - Global-route guides (um)
     - Shortest path round the macros (um)
   * - ``net24144`` (6 pins)
     - 378
     - 3,747
     - 386
   * - ``g_bank[0].u_bank/u_sram/net15185``
     - 372
     - 3,501
     - 366
   * - ``hitbuf_read_data[31]``
     - 511
     - 3,577
     - 511
   * - ``cone_sin[10]``
     - 685
     - 3,685
     - 704

The guides exceed that path by 174 mm in all, and by more than 300 um on
136 nets. A script of this revision (``direct_guides.tcl``, commit
``29c1111``) replaced the guides of a net whose guides ran more than 300 um
and 20% beyond that path with the path's tiles, one tile wider on each
side, on met1 to met4, in the global-routing stage for every signal net
(120 nets on this route) and in the repair stage for its changed nets.

It did not pay. A first version, which gave a net its pins' box when the
box held no macro, ran in the repair stage on the route with the flow's
SRAM abstract (``ophelia_abs5``, otherwise as ``ophelia_abs3``). It took
90 of the 235 detoured nets, among them the 6 mm net of the worst path,
and sign-off read setup -4.18 ns against -4.38 (201 endpoints against 229,
TNS -258.7 against -320.0 ns), 1,594 slew pins against 1,916 and 15
capacitance pins against 25. The worst path then ran through the next
detoured net (``wire28723``, 6.82 ns), which spans a macro. But the boxes
led the router into the crowded mouth of the bank channel at the
south-west corner of ``g_bank[0]``: the stage ended at 103 markers against
1, and sign-off found 35 shorts there. In the rebuild's detailed route
with the paths round the macros (``ophelia_f13LX``, below), 945 of the
2,145 markers name one of the 120 nets that the script had given new
guides. The global router's detours avoid tiles that have no room left,
and a guide through them only moves the problem to the detailed router.
So the script was taken out again, and the detours stay open until the
global route has room for the direct paths.

Supply rings in the pin-edge bands
==================================

The last router violation of ``ophelia_abs3`` (met4 spacing, 0.17 um
against 0.30 um, at 545.1 1161.2 um) is a wire that runs inside the 2 um
band at the west pin edge of ``g_bank[0]``, which the flow's abstract keeps
free for pin access, on the second track in, and passes the end of the
macro's met4 ground ring, which crosses the band near each corner.
Removing the net's wires and routing it again (16 passes) put it back in
the same place with the same marker. With a met4 blockage over the band
across the ring, 0.5 um beyond it on either side, the net was routed
outside the band and the route ended without markers
(``ophelia_abs3f``). The routing stage now lays such a blockage at each of
the 40 places where a supply ring crosses a pin-edge band
(``macro_band_blockages`` in ``flow/ophelia/tracks.tcl``); none comes
within spacing of a signal pin.

Detailed route
==============

The routing stage of commit ``29c1111`` (14 passes, ten threads) on the
global route of ``ophelia_f13LX``, which carried the direct guides of 120
nets, ended at 2,145 markers, against 52 on the lifted global route
(``ophelia_abs2``). The router converged slowly from the same start:

.. list-table::
   :header-rows: 1

   * - Pass
     - 0
     - 3
     - 6
     - 9
     - 14
   * - ``ophelia_f13LX``
     - 83,069
     - 18,234
     - 6,317
     - 4,813
     - 2,145
   * - ``ophelia_abs2``
     - 82,186
     - 14,731
     - 1,560
     - 679
     - 52

Shorts make up 1,573 of the markers (met1 719, met2 539, met4 234, met3
81), and 1,595 lie in the central channel, 550 in the north macro row. 945
name one of the 120 nets with direct guides. The route has 835 antenna
nets. Its global route also overflowed more (382 against 144), mostly in
the north macro row (333 of the congestion report's 371), where the
lifted run had 239. The repair stage was not run on it.

.. image:: rebuild/route_f13lx.png
   :alt: Detailed route of ophelia_f13LX, ten macros in five columns with the central channel between the rows

The same global route without the direct guides (``ophelia_f13N``, the flow
of commit ``c264ca0``) converged much as the lifted route did. Run at the
twelve threads that the flow pins, its fifteen passes ended at 545 markers
in 1 h 32 min (862 antenna nets); a first run at eleven threads, stopped
after twelve passes, had given the same counts pass by pass.

.. list-table::
   :header-rows: 1

   * - Pass
     - 1
     - 5
     - 11
     - 13
     - 15
   * - ``ophelia_f13N``
     - 69,094
     - 5,786
     - 936
     - 619
     - 545
   * - ``ophelia_abs2``
     - 82,186
     - 5,509
     - 389
     - 124
     - 52

Repair stage
============

The repair stage of the same commit on that route (``ophelia_f13N``,
fourteen threads) found setup -2.55 ns and hold -0.76 ns on the extracted
parasitics, and 14,428 slew and 75 capacitance violations, against 3,720
and 44 on the lifted run's route, whose global-routing stage still
repaired. It put 3,481 diodes on the 862 antenna nets, resized 4,242
cells, inserted 1,957 buffers on 3,494 nets and 163 hold buffers (setup
then -3.18 ns on its estimates), and sent 14,069 nets to the detailed
router again, against 4,075 there. The router's markers fell from 80,284
after the first pass to 29,809, 26,502, 14,436, 11,458, 10,563, 9,967,
9,548 and 9,058 after the ninth. The run was stopped there, since it was
not converging: the stage keeps its result only if it leaves no more
markers and antenna nets than its input (545 and 862), and seven passes
would not have taken 9,058 there. The finish stage, GDS and sign-off of
a rebuild were not run.

So, with the global-routing stage no longer repairing, the whole
electrical repair falls to the repair stage on the detailed route, and
that is more than its incremental route can take. The electrical repair
has to come before the detailed route again, in a form that does not
detour its nets:

- ``repair_design`` on the first global route's parasitics (layer values
  from the extraction rules: -2.907 ns, 15,992 slew and 80 capacitance
  violations, close to what the repair stage found), followed by a second
  global route of all nets from scratch rather than the incremental mode,
  was tried on ``ophelia_f13N``'s tree (``ophelia_grr``). The repair had
  not finished its first row of progress after 90 minutes and was
  stopped.
- The same repair on placement estimates with the rule values is what
  the first run of section Global-routing stage did at placement: 10,330
  buffers, and the global route overflowed by 954 against 382. The room
  that the global route lacks in the north macro row (333 of the 371
  overflow in its congestion report) is the cause that stays open.
