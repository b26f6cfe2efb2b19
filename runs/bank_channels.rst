=====================
Wider bank channels
=====================

Every free placement of the routable floorplan overflowed over the north
macros of columns 1 and 2, and the attempts that held groups of cells only
moved the overflow elsewhere (run record *Bank placement and the north-row
cross*). The census puts the mouths of the bank channels at 0.76 to 1.02
nets a vertical track before any reserve (run record *Channel census*), and
the overflow over the macros is demand that the router sends across them
when the channel beside them is full. So the cause is the channels' width,
not where the cells sit.

Attempt
=======

Variants ``wide`` and ``wider`` of the floorplan script give the three bank
channels 87.16 and 114.76 um instead of 59.56 um (four and eight tiles
more), and keep everything else: the edge channels, the 101 um register
channel, the pin spans and the central channel's 455.4 um (671 rows, set
by ``min_rows``, since the script would otherwise shorten the channel as
the die widens). The die grows from 2,442.6 to 2,525.4 and 2,608.2 um wide.
Placement and the early global route ran at four threads on the frozen
netlist, scripts of this record's commit.

.. list-table::
   :header-rows: 1

   * - Floorplan
     - Die (um2)
     - Setup after placement
     - Early global route (usage, overflow)
     - Setup at early route
   * - routable (control, run record *Bank placement*)
     - 4,554,374
     - +0.11 ns
     - 44.8%, 5,510 (met1 3,633, met2 1,514)
     - -4.03 ns
   * - wide, 87.16 um bank channels
     - 4,708,760
     - +0.14 ns
     - 39.5%, 116 (met1 2, met2 87, met3 15, met4 12)
     - -1.59 ns
   * - wider, 114.76 um bank channels
     - 4,863,145
     - +0.04 ns
     - 35.2%, 118 (met1 7, met2 84, met3 26, met4 1)
     - -2.51 ns

The overflow fell to 2% of the control's with 3.4% more die, and the
routes got shorter as well: demand fell from 550,992 to 530,688 tracks,
because the words no longer detour round the north-west macros.
The wider channels gain nothing more, so the flow takes ``wide`` as its
floorplan. What is left is spread thinly, at most 15 a region
(``scripts/phys/marker_regions.py``), with the north vertical channels and
the south row each holding a part.

The die is 4,708,760 um2 (2,525.4 x 1,864.6 um, 1.35:1) against the
specification's 4,030,000, which stays a pending row: the three attempts
at the specified outline overflowed (run record *Floorplan attempts at the
specified outline*), and this is the smallest change to the routed outline
that we found whose early global route is nearly clean. Outlines between
the two bank-channel widths 59.56 and 87.16 um were not tried.
