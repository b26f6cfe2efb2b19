=======================================
Ophelia-RFIT ring fitter: specification
=======================================

Ophelia-RFIT finds the Cherenkov ring of one event of PMT hits. For every hit
it walks 64 sample points around a cone about the hit's direction and adds the
hit's charge into a map of 8,192 equal-area bins of candidate ring axes. After
the end marker it picks the four fullest bins and scores each of them against
the stored hits over 16 trial opening angles. Four result beats go east for
every event.

The block is one flat level, ``ophelia``, in sky130hd with ten
``sky130_sram_2kbyte_1rw1r_32x512_8`` macros. The core clock ``clk`` runs at
75 MHz (13.333 ns) at ss_100C_1v60 and the register port runs on ``ahb_clk``
at 50 MHz, asynchronous to the core. Ports and registers are specified in the
interface document (``doc/interface.rst``). This document gives the
operation, the number formats and every rule that the reference model and
the RTL share, so that both give the same bits.

Units
=====

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Work
     - Macros
   * - input
     - ``ophelia_input``
     - frames events, writes hits to the hit buffer, derives each hit's basis
     - hit buffer, 2
   * - transform lanes
     - ``ophelia_lane`` x ``LANES``, ``ophelia_cordic``
     - one sample a cycle each: axis, zenith bin, azimuth by CORDIC, bank
     -
   * - scatter crossbar
     - ``ophelia_xbar``
     - routes up to ``LANES`` updates a cycle to the banks and raises ``stall``
     -
   * - banks
     - ``ophelia_bank`` x 8
     - saturating read-modify-write, local top four during the scan
     - map, 8
   * - peak search
     - ``ophelia_peak``
     - scans and clears the map, merges 32 candidates into four peaks
     -
   * - refinement
     - ``ophelia_refine``
     - replays the hits, scores four peaks over 16 trial angles, sends results
     -
   * - registers
     - ``ophelia_regs``, ``ophelia_ahb``
     - configuration, counters and status, AHB-Lite slave and clock bridge
     -

The wrappers are ``ophelia_sram`` (the macro), ``ophelia_clock_gate``
(``sky130_fd_sc_hd__sdlclkp``), ``ophelia_sync`` (two-flop synchronizer) and
``ophelia_reset_sync``.

Number formats
==============

Directions, cosines and sines are signed fixed point with 10 fraction bits,
so 1.0 is 1,024 (Q10). Products carry 20 fraction bits until they are shifted
back. Every right shift in this document is arithmetic, which rounds toward
minus infinity (``>>>`` in SystemVerilog, ``>>`` on Python integers).
``clamp(x, lo, hi)`` limits x to the range. ``sat(x, n)`` limits x to the
signed n-bit range. No step rounds to nearest, and no step wraps unless it
says so.

A hit carries

* ``d = (dx, dy, dz)``, signed 12 bits each, Q10 (``hit_data[57:46]``,
  ``[45:34]``, ``[33:22]``),
* the charge ``q``, unsigned 12 bits (``hit_data[21:10]``), on a scale that
  keeps an event's in-window charge below about 360,000 (see Peak search),
* the time residual ``t`` in ns, signed 10 bits (``hit_data[9:0]``).

The vertex fitter sends unit vectors, but the block gives defined results for
any 12-bit input.

Basis of a hit
--------------

For each in-window hit the input unit forms two vectors ``u`` and ``v`` that
complete ``d`` to an orthogonal set, and scales them by the cone's sine and
``d`` by its cosine.

1. The axis ``m`` is the component of smallest magnitude, ties going to the
   lower of x, y, z. Magnitudes are taken in 13 bits, so -2,048 has magnitude
   2,048.
2. ``w = d x e_m``, exactly:

   * m = x: ``w = (0, dz, -dy)``
   * m = y: ``w = (-dz, 0, dx)``
   * m = z: ``w = (dy, -dx, 0)``

3. ``s = w . w`` (Q20, at most 2^23), then ``sc = clamp(s, 2^19, 2^21 - 1)``.
   For a unit ``d`` the smallest component is at most 1/sqrt(3), so ``s`` lies
   between 2/3 and 1 and the clamp never acts.
4. A first estimate of ``1/sqrt(sc)`` comes from a 96-entry table, indexed by
   ``i = sc >> 14`` (32 to 127):
   ``R0[i] = floor(65536 / sqrt((i + 0.5) / 64) + 0.5)`` (Q16, 17 bits).
5. One Newton step, all unsigned:

   * ``t1 = (r0 * r0) >> 16``
   * ``t2 = (sc * t1) >> 20``
   * ``t3 = 196608 - t2``
   * ``r1 = (r0 * t3) >> 17`` (Q16)

6. With the cone cosine ``C`` and sine ``S`` (registers, signed Q10):

   * ``k = (S * r1) >>> 16`` (Q10)
   * ``U_i = sat((k * w_i) >>> 10, 14)`` for i = x, y, z
   * ``Vx = sat((dy * Uz - dz * Uy) >>> 10, 14)``,
     ``Vy = sat((dz * Ux - dx * Uz) >>> 10, 14)``,
     ``Vz = sat((dx * Uy - dy * Ux) >>> 10, 14)``
   * ``D_i = sat((C * d_i) >>> 10, 13)``, which acts only for C = d_i = -2,048

``D``, ``U`` and ``V`` are broadcast to every lane for the whole hit. The
input unit computes them with two pipelined multipliers, one for the norm
and the Newton step and one for the vectors, each taking three cycles a
product. The chain from ``s`` to ``V`` is six dependent products, which one
multiplier cannot fit into the 16 cycles of a hit at four lanes. The two
stages work on consecutive hits, so a new basis is ready every 15 cycles.

Samples and bins
----------------

Sample ``k`` (0 to 63) of a hit lies at the azimuth ``phi_k = 2 pi k / 64``
around the hit's direction. The sample tables are
``CK[k] = floor(1024 cos(phi_k) + 0.5)`` and ``SK[k] = floor(1024 sin(phi_k) + 0.5)``.
The candidate axis is

``a_i = D_i + ((CK[k] * U_i + SK[k] * V_i) >>> 10)``, for i = x, y, z

in 17 bits, which cannot overflow. The zenith bin uses ``a_z`` directly,
clamped first so that the pole stays in the top bin:

``zb = (clamp(az, -1024, 1023) + 1024) >> 5`` (0 to 63).

The azimuth bin comes from a CORDIC on ``(ax, ay)`` with angles in units of
1/65,536 of a turn. Inputs are first limited to 16 bits,
``x = sat(ax, 16)``, ``y = sat(ay, 16)``, and the CORDIC keeps 19-bit
signed ``x`` and ``y``.

1. If ``x < 0``: ``x = -x``, ``y = -y``, ``z = 32768``; else ``z = 0``.
2. For ``n`` from 0 to 9, from the old ``x`` and ``y`` at once:
   if ``y >= 0``: ``x += y >>> n``, ``y -= x >>> n``, ``z += A[n]``;
   else: ``x -= y >>> n``, ``y += x >>> n``, ``z -= A[n]``.
3. ``z`` is kept modulo 65,536 and the azimuth bin is ``ab = z >> 9`` (0 to 127).

``A = 8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20`` (that is,
``floor(65536 atan(2^-n) / (2 pi) + 0.5)``). At the poles ``ax`` and ``ay``
are near zero and the azimuth is arbitrary, but it is still defined by these
steps.

The bin index is ``bin = zb * 128 + ab`` (13 bits). Equal steps of ``a_z``
and of azimuth give bins of equal solid angle.

Banks and words
---------------

Three bits of the bin pick one of eight banks, and the other ten pick the
word and the half of a 32-bit word:

* ``bank = (ab + 3 zb) mod 8``
* ``word = {zb[5:0], ab[6:4]}``
* ``half = ab[3]`` (0 is bits 15:0 of the word)

The mapping is one to one, so the bin of a bank's word and half is
``zb = word[8:3]``, ``ab = {word[2:0], half, (bank - 3 zb) mod 8}``.

The samples of one cycle are neighbours on the cone, so they often fall in
neighbouring bins. A fold on the low azimuth bits alone spreads neighbours in
azimuth but sends neighbours in zenith to one bank. We measured five folds
with the model on the sustained workload (``python3 model/fold.py``):

.. list-table::
   :header-rows: 1

   * - Fold
     - Stalls a hit, 2 lanes
     - 3 lanes
     - 4 lanes
   * - ``ab[2:0]``
     - 5.96
     - 8.07
     - 8.77
   * - ``ab[2:0] ^ zb[2:0]``
     - 3.74
     - 6.39
     - 8.70
   * - ``(ab + zb) mod 8``
     - 4.83
     - 6.75
     - 8.19
   * - ``(ab + 3 zb) mod 8``
     - 0.47
     - 4.20
     - 6.78
   * - ``(ab + 5 zb) mod 8``
     - 0.47
     - 4.19
     - 6.58

``(ab + 3 zb) mod 8`` is best or within 0.2 stall cycles of the best at every
lane count, so we use it. Two samples of one cycle fall in the same bin in
0.67% of lane cycles at four lanes.

Operation
=========

Framing and the hit buffer
--------------------------

Beats on the hit stream are taken when ``hit_valid`` and ``hit_ready`` are
both high. ``hit_data[63:62]`` gives the kind: 0 a hit, 1 a start marker
(event number in bits 31:0), 2 an end marker, 3 reserved.

* A start marker outside an event opens one, with hit count 0. The event
  number is kept for the results.
* A hit inside an event, while fewer than 512 hits are stored, is written to
  the hit buffer at its index and counted. It is in the window when
  ``WIN_LO <= t <= WIN_HI``. A hit out of the window is stored with its flag
  clear and counted as out of window, and it adds nothing to the map or the
  likelihoods. It takes no lane cycles and no stall cycles, and the next
  beat can be taken in the second cycle after it.
* An end marker inside an event closes it and starts the search.
* Everything else is dropped and counted in ``DROPPED``: a hit outside an
  event, the 513th hit and later ones, a start marker inside an event (the
  event goes on), an end marker outside an event, and every reserved beat.

An event with no hits still gives four beats: bins 0 to 3, count 0,
angle 0 and likelihood 0.

The hit buffer is two macros written together through port 0, one 64-bit word
a hit at the hit's index. The word is ``{inwin, 5'b0, hit_data[57:0]}``,
bits 31:0 in the first macro and 63:32 in the second. The refinement reads
it back through port 1.

Lanes and the crossbar
----------------------

A hit takes ``ceil(64 / LANES)`` cycles in the lanes, not counting stalls.
In cycle ``n`` of a hit, lane ``l`` takes sample ``k = LANES * n + l``, and a
lane whose ``k`` passes 63 is idle. The samples of one cycle always belong
to one hit.

Each lane turns its sample into an update: bank, word, half and a 13-bit
weight ``{1'b0, q}``. The top bit of the weight is 0 in the base revision and
is kept so that the merge of two updates in ECO 1 needs no wider datapath
(see Revisions).

The crossbar register holds the updates of one lane cycle. Each cycle every
bank takes at most one of them, the lowest lane first. Updates that lose wait
in the register, and ``stall`` is high for as long as any wait. A group of
updates therefore takes as many cycles as the largest number of its updates
that fall in one bank, and the stall cycles of a hit are the sum over its
groups of that number less one. ``stall`` is a register, computed from the
set that will be in the crossbar register in the next cycle. It holds every
lane stage, the sample counter and the broadcast register through their
clock gates. Two samples of one cycle that fall in one bin also stall in the
base revision. ECO 1 merges them instead (see Revisions).

Banks
-----

Each bank adds an update's weight to the addressed 16-bit half of its word
and saturates at 65,535. The read goes out on port 1, a register beside the
macro's ``dout1`` pins takes the word, the next cycle selects either that
word or a forwarded one, adds and saturates, and port 0 writes the whole word
back. A word read one or two cycles after an update of the same word is
stale, so the bank keeps the last two words it wrote, with their addresses,
and uses the newest one whose 9-bit word address matches. An entry is valid
only for the two cycles after its write, so an entry never survives into the
scan or the next event. Where the read would fall on the same edge as a write
of the same word, the bank does not issue it, since the macro's result is
undefined there and the forwarded word is used anyway.

Bins saturate and never wrap. The order of updates to one bin does not
change its final count.

Peak search
-----------

One cycle after the last update's write is registered, the peak unit reads
words 0 to 511 of all eight banks together and writes zeros behind the read,
so the map is clear for the next event. Each bank keeps the four best of its
own bins as they pass. The peak unit then merges the 32 candidates into four.

Bins are ranked by count, higher first, and ties go to the lower bin index.
The four peaks leave in that order, so an empty map gives bins 0, 1, 2 and 3.

Bins saturate, so once an event's in-window charge passes about 360,000,
bins on the outer envelope of the sample cones (about twice the cone angle
from the axis) reach 65,535 as well as those at the axis, the tie rule
takes the lowest-indexed of them, and the peaks need not hold the ring's
axis. The scale of ``q``, or ``CLIP`` in ECO 2, must keep events below that
charge. The figure is for the reset configuration and comes from the
saturation study (``model/saturation.py``): rings of 150, 300 and 512 equal
charges on the 42-degree cone, 40 events at each charge, all found their
axis and angle up to 360,000, and at 390,000 one ring of 150 hits was lost.

Refinement
----------

Each peak's bin centre becomes a unit axis from two tables:

* ``ZC[zb] = 32 zb - 1008`` and ``ZS[zb] = floor(1024 sqrt(1 - (ZC[zb]/1024)^2) + 0.5)``,
* ``AC[ab] = floor(1024 cos(2 pi (ab + 0.5) / 128) + 0.5)`` and
  ``AS[ab] = floor(1024 sin(2 pi (ab + 0.5) / 128) + 0.5)``,
* ``px = (ZS * AC) >>> 10``, ``py = (ZS * AS) >>> 10``, ``pz = ZC``.

The refinement replays the hit buffer twice in index order, one hit a
cycle, scoring peaks 0 and 1 in the first replay and peaks 2 and 3 in the
second. Hits whose window flag is clear are read and add nothing. For each
in-window hit and each peak ``p`` of the replay it forms ``c_p = (dx px + dy py + dz pz) >>> 10``. For each trial
angle ``j`` (0 to 15) with the trial cosine ``T_j`` and the kernel width
``W`` (registers) it forms ``e = |c_p - T_j|`` and a shift:

* ``e < W >> 3``: weight 8
* otherwise ``e < W >> 2``: weight 4
* otherwise ``e < W >> 1``: weight 2
* otherwise ``e < W``: weight 1
* otherwise weight 0

and adds ``q`` times the weight, as a shift, to the 24-bit accumulator
``L[p][j]``. At 512 hits the largest sum is 512 x 4,095 x 8, which is below
2^24, so the accumulators never overflow. The best angle of a peak is the
``j`` with the largest ``L[p][j]``, ties going to the lower ``j``.

Two replays of two peaks need six multipliers, 32 kernel pairs and 32
accumulators, half of what one replay of four peaks would need, for about
540 more cycles. From the edge that takes the peaks to the edge that takes
the fourth beat, the refinement takes ``2 n + 63`` cycles for ``n`` stored
hits, 1,087 at 512 hits.

Results
-------

Each event gives four beats on the result stream, one for each peak in the
peak search's order, with ``res_last`` on the fourth. A beat holds

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 63:51
     - bin index
   * - 50:35
     - map count of the bin
   * - 34:31
     - best trial angle ``j``
   * - 30:7
     - likelihood ``L[p][j]``
   * - 6:0
     - event number, bits 6:0

The input is held off (``hit_ready`` low) from the accepted end marker until
the last beat is accepted.

End-to-result time
------------------

The trigger's fixed decision time allows 2,048 cycles from the edge that
takes the end marker to the edge that takes the fourth result beat, with 512
hits in the event and ``res_ready`` high. At two lanes the time is made up as
follows.

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles
   * - the last hit's basis and lane cycles, lanes, crossbar and bank pipeline
     - about 119
   * - scan and clear of 512 words, drain, merge of 32 candidates
     - 549
   * - two replays of 512 hits with their axes, best angles and four beats
     - 1,087
   * - total, measured by the bench's ``workload`` run
     - 1,751 to 1,755

``LATENCY`` reports the same count for the last event.

Configuration and events
------------------------

The configuration registers (cone, window, kernel width and trial cosines)
shape the results, so they may change only between events. Software sets
``CTRL.HOLD``, waits for ``STATUS.IDLE``, writes the configuration and clears
``HOLD``. While ``HOLD`` is set the block finishes the event in progress and
sends its results, then keeps ``hit_ready`` low. A configuration write while
the block is not held and idle ends with ERROR and changes nothing. Every
event is therefore scored with one configuration, which is what the model
assumes.

Clocks and resets
=================

``clk`` clocks everything but the AHB half of the register bridge, which runs
on ``ahb_clk``. The two are asynchronous, and only the bridge crosses between
them. In the ``shift`` mode both clock pins are driven from one tester clock
at 25 MHz and are timed as one group.

The bridge holds each access in ``ahb_clk`` flops and passes a request toggle
to the core through three flops. In the cycle the toggle leaves the
synchronizer, the core half loads the held address, size and direction into
``clk`` flops, and the request starts from those copies one cycle later, so
the register file decodes from core flops. The held words do not change
between the take of an access and its answer, so they are stable for the
whole of the synchronizer's delay when the copies load. Only the held words
cross between the clocks, under the crossing bound of 10 ns.

``rst_n`` resets the core and ``ahb_resetn`` the AHB half. Each domain has a
reset synchronizer that asserts asynchronously and releases on the second
edge of its own clock. ``test_mode`` bypasses both synchronizers so that the
reset pins act directly in scan.

Reset of the core alone
-----------------------

* ``hit_ready`` and ``res_valid`` fall at once. A packet of result beats that
  was under way ends without ``res_last``, and the event in progress is lost.
* Configuration registers and counters return to their reset values.
* After release the banks are swept to zero in 512 cycles, since the macros'
  contents are unknown at power-up and after a reset in mid-event.
  ``hit_ready`` rises after the sweep.
* The AHB half sees the core's reset through a two-flop synchronizer, so on
  ``ahb_clk`` edges only. An access in its data phase then ends with the
  two-cycle ERROR response, and later accesses end with ERROR until the sweep
  is over.

Reset of the AHB half alone
---------------------------

* ``ahb_readyout`` is high and ``ahb_resp`` OKAY while ``ahb_resetn`` is low,
  and no address phase is taken.
* The core sees the AHB reset through its own two-flop synchronizer and uses
  it as a synchronous clear of the core half of the bridge. A register write
  that the core half has started completes, because the clear acts only
  between accesses.
* The request and answer toggles pass through three flops on the receiving
  side, one more than the carried reset, so the clear always arrives before a
  toggle that the reset moved.
* The flops that capture an address phase are reset directly by
  ``ahb_resetn``, so an access in the first cycle after release is captured.
  It waits with ``ahb_readyout`` low until the bridge has seen the core's
  state, three ``ahb_clk`` cycles later, and then goes ahead.

Minimum reset lengths
---------------------

Each reset must be low for at least 100 ns, which is five ``ahb_clk`` cycles
and more than seven ``clk`` cycles. In that time the other domain's
synchronizer has seen the reset, the other half of the bridge has returned to
idle, and the returned toggle has passed through the receiving synchronizer.
Both resets may be applied together, and either may start at any point of a
transfer.

Floorplan
=========

The ten macros fill most of the die, so the floorplan follows them. Each
macro is turned by 90 degrees (416.54 um wide, 683.1 um tall) and they stand
in five columns, one row flush with the north core edge and one with the
south. The west column holds the two hit-buffer macros. Columns 2 to 5 hold
banks 0 to 3 in the north row and banks 4 to 7 in the south row. Every macro
is turned so that port 0's short side faces the central channel: R90 in the
north row and R90 mirrored about the x axis in the south row (``MYR90`` in
OpenDB). ``dout1`` then faces west and ``din0`` east in every column, and
each vertical channel holds the write side of the column to its west and the
read side of the column to its east.

.. list-table::
   :header-rows: 1

   * - Region
     - Size
     - Holds
   * - die
     - 2,525.4 x 1,864.6 um (1.35:1)
     -
   * - core
     - 2,524.5 x 1,825.1 um, 671 rows, one site (0.46 um) in from the west and east die edges
     -
   * - central channel
     - 455.4 um high
     - input unit at the west end, lanes, crossbar at the centre of the
       banks, peak merge, refinement, result registers at the east end
   * - vertical channels
     - 40.1 um at both die edges, 87.2 um between bank columns
     - the macros' pins and the wires to their far ends
   * - register channel
     - 101.0 um, between columns 3 and 4
     - AHB slave, synchronizers and register file, under the AHB pins
   * - north and south strips
     - 19.0 and 20.4 um, outside the core, no rows
     - routing to port 1's short side

The widths come from the macros. Five columns of 416.54 um and six channels
(two of 40.1 um at the edges, three of 87.2 um between bank columns and one
of 101 um) give the die's width, 2,525.4 um. The height is the two macro
rows, the central channel and the strips. The floorplan script sizes the
central channel from the synthesized cell area (with every flop counted at
its scan twin's size, 526,302 um2 at two lanes) for 33% row utilization,
holds it at the 455.4 um that it had with the earlier 59.6 um bank
channels, and puts every macro on a line of the 6.9 um global-routing tiles, which
count from the die's origin. The macros are 99 tiles tall, so both their
edges lie on tile lines. A tile row that a macro's top edge cuts is blocked
towards the row above in the router, which cut the cells and pins beside
the south macros off from the channel (run record *Global-route overflow at
the macro edges*). The core therefore starts on the row line 1.66 um below
the south macros and ends less than a row above the north macros. It
stands one site in from the die's west and east edges, since the cells'
n-well reaches 0.19 um past their outline and would otherwise lie outside
the die at the row ends.

The bank channels were 59.6 um wide until the early global route showed
5,510 overflow over the north macros of columns 1 and 2, where the read
words and the write port's wires find the channel beside them full. At
87.2 um the same netlist overflowed by 116 (run record *Wider bank
channels*).

After placement the clock-tree stage lifts every macro by 0.575 um, with
the met5 straps over its supply bars. With a top edge on a tile line the
edge's met3 pins lie in a tile row that the macro's met1 and met2
blockage closes towards the channel; lifted, that blockage ends below the
line and the pins' centres lie above it. The lift is made after placement
because each placement made on a lifted floorplan routed far worse (305
to 914 overflow against 116), and on the placed design it took the
global-routing stage from 197 to 144 overflow (run record *Macro lift
after placement, clock trims*). The routed macros therefore stand
0.575 um above the tile lines, within the 2.72 um halo that keeps them
clear of the rows.

The plan sized the channel for 50% row utilization (a 276.7 um channel and
bank channels of 38.9 um, a die of 2,380.5 x 1,686.4 um), which is 44% by
the measure below. That floorplan does not route at this cell count. Early
global routing overflowed by 133,124 across the central channel, and after
the channel had grown to 456 um the remaining overflow sat in the bank
channels and spilled across the macros beside them. The run record on the
central channel (``runs/floorplan.rst``) has the steps and their figures.

Utilization is measured as the standard-cell area over the core area less
the macro footprints. The core is 4.607 mm2 and the macros take 2.845 mm2,
which leaves 1.762 mm2 for cells. The synthesized cells (0.475 mm2 before
scan) fill 27.0% of that (``make utilization``), against the plan's 44%. The strips hold no rows,
so the rows alone run at 33%. The flow limits global placement to 60%
density, and to 51% where the ECOs will add logic: round the crossbar, in
every bank channel, round the register file and at the input unit's charge
register.

Pins sit on the edges that face their neighbours: the hit stream on the
west edge and the results on the east edge, both at the central channel's
ends, the AHB pins on the north edge spread over the register channel's
mouth, and clocks, resets, ``test_mode`` and scan on the south edge at the
register channel's mouth, where the clock tree's root enters the central
channel.

Power grid
==========

The grid has met1 rails along the rows, met4 straps in the channels (1.6 um
wide at a 27.14 um pitch) and met5 straps across the die from west to east.
After the turn each macro's only met4 supply shapes are four bars along its
short sides, which run west to east, parallel to met5. A regular met5 pitch
would miss them, so the grid script finds the bars by query and lays a met5
strap on each. Regular met5 straps fill the rest at a 27.2 um pitch. The
grid is fed at the west and east ends of the met5 straps, where the chip grid
meets them, and that is what the drop analysis uses. The drop limit is 3% of
the supply on each rail, counting 2 mW for each macro.

Scan
====

Scan is full. Eight chains of balanced length run from ``scan_in[i]`` to
``scan_out[i]``. They are stitched by location after placement, so the RTL
ties ``scan_out`` low. ``scan_en`` drives the test enable of every clock gate,
and no chain ends on a synchronizer's first stage or mixes the two clocks
without a lockup latch.

RTL freeze
==========

The RTL is frozen at commit ``79ffef2``, the bridge change that moved the
register decode into the core domain. A later change to ``rtl/`` needs a
reason from a report, a review finding or a failing test, given in its
commit message.

At freeze the synthesized cells take 474,994 um2 before scan (52,447 cells).
At the plan's 44% starting utilization that area needs 1,079,532 um2 of free
core, and with the ten macros (2,845,385 um2) a core of 3,924,917 um2. On
the plan's width of 2,380.5 um this is a core 1,648.8 um high and a die of
2,380.5 x 1,692.3 um, ``die_area_um2`` = 4,028,516, an outline of 1.41:1.
That outline does not route, so the block is built on the die that the
Floorplan section gives, and the utilization and outline targets record it
as a miss.


Netlist freeze
==============

The netlist is frozen at commit ``fa54295``. Two changes came before it.
Synthesis now maps arrays of registers to flops before its memory passes, so
that every flop keeps the name of its RTL element, and the bridge loads its
copies of the held access only when the request toggle arrives (see Clocks
and resets). After the freeze only the layout scripts change, unless a
failing check names a cause in the RTL.

The census of nets across the central channel (run record *Channel census*)
was read before the freeze for buses that could be narrowed. Every wide bus
between distant units carries data at the hit rate or per bank update,
except the peak merge's 117 wires to the refinement, and inter-unit nets
were at most 193 of the nets across any cut. The crowding came from the
refinement's own nets, spread across half the channel, so the floorplan
orders the units instead and no bus is narrowed.

The synthesized netlist of the freeze has 52,477 logic cells at two lanes
(3,472 buffers and inverters, 33 tie cells) and the ten macros. This count
replaces the requirements' estimate of about 38,000 cells as the planned
size. The estimate is not reached at two lanes, the smallest count that the
requirements accept (run record *Trial synthesis and the lane count*).
``make cell-count`` judges the synthesized netlist and the final database
against 52,477 with 10% for the clock tree and repair, and reports the
repair buffers of each run.

Revisions
=========

The base revision is frozen with its netlist, and two functional ECOs revise
it on the routed database. The base RTL, bench and test cases stay as they
are, so that the base still rebuilds. Each ECO keeps its RTL and bench changes
as patches in ``eco/``, which the build applies to a copy. The reference
model takes the revision as a switch (``base``, ``eco1`` or ``eco2``), and
``model/cases.py 2 --revision eco1`` (or ``eco2``) writes that revision's test
cases. ECO 2 is applied on top of ECO 1, so the revision that carries
both ECOs merges and clips. Software tells the revisions apart by the
revision field of ``ID``.

.. list-table::
   :header-rows: 1

   * - Revision
     - ``ID[15:8]``
     - Function
   * - base
     - 1
     - as specified above
   * - ECO 1
     - 2
     - base, with same-bin samples merged in the crossbar
   * - ECO 2
     - 3
     - ECO 1, with the charge clip ``CLIP``

Both ECOs are defined at two lanes, the lane count of the frozen netlist,
where a lane cycle holds at most two samples. At three or four lanes three
samples could share a bin, and their sum (up to 12,285) would not fit the
13-bit weight, so the ECO revisions are not built at other lane counts and
the model refuses them.

ECO 1: merge of same-bin samples
--------------------------------

In the base revision two updates of one lane cycle that address the same
bin stall like any other pair in one bank. In ECO 1 the crossbar merges
them into one update of that bin whose weight is the sum of the two. Both
samples belong to one hit, so the merged weight is ``2q``, at most 8,190,
and it travels on the existing 13-bit weight path to the bank. The bank
adds it to the bin in one read-modify-write, and ``stall`` does not rise for
the pair.

Only a pair in the same bin merges. The bank adds to one half of a word per
update, so a pair in one word but different halves still stalls, and so does
a pair in different words of one bank. The outcomes of two updates of one lane
cycle are:

.. list-table::
   :header-rows: 1

   * - The two updates address
     - Base revision
     - ECO 1 and ECO 2
   * - the same bank, word and half (the same bin)
     - one stall cycle, two updates of ``q``
     - one update of ``2q``, no stall
   * - the same bank and word, the other half
     - one stall cycle
     - one stall cycle, as in the base
   * - the same bank, another word
     - one stall cycle
     - one stall cycle, as in the base
   * - different banks
     - no stall
     - no stall

A merged update is an update like any other to the bank. Its bin saturates at
65,535, so a bin holding 60,000 that takes a merged 8,190 reads 65,535, and a
read of the same word one or two cycles later gets the merged sum from the
write history.

For counts ``c`` and ``q`` that are not negative,
``min(min(c + q, 65535) + q, 65535) = min(c + 2q, 65535)``, and the order of
updates to a bin does not change its count. The map, the peaks and every
result beat of ECO 1 are therefore the base revision's for every input. Only
the stall cycles change, and with them ``STALLS``, the hit intake rate, the
cycles at which beats are taken and ``LATENCY``. On the sustained workload
at two lanes, 164 of 61,792 lane cycles hold a same-bin pair, so the model
gives 748 stall cycles for ECO 1 against 912 for the base. The bench's
``workload`` run measures the following (runs of ``signoff/ophelia.toml``,
``ophelia_eco1.toml`` and ``ophelia_eco2.toml`` with ``--only design,bench``,
on commit ``f188240``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - ECO 1
     - ECO 2 (``CLIP`` at reset)
   * - ``STALLS``
     - 912
     - 748
     - 748
   * - stall cycles, % of the intake cycles
     - 1.461
     - 1.201
     - 1.201
   * - cycles a hit, all events
     - 30.485
     - 30.406
     - 30.406
   * - cycles a hit, slowest event
     - 32.357
     - 32.295
     - 32.295
   * - end marker to result, slowest event
     - 1,755
     - 1,753
     - 1,753

The merge saves little on this workload because same-bin pairs are rare at
a cone of 42 degrees. Hits whose samples all share a bin (a cone sine of 0)
spend 64 lane cycles a hit in the base and 32 in ECO 1.

ECO 2: charge clip
------------------

ECO 2 adds the register ``CLIP`` (0x01C), which clips each hit's charge to
``qc = min(q, CLIP)``. The clipped charge replaces ``q`` in both places where a
charge counts:

* the update weight of every sample is ``{1'b0, qc}``, so a merged update
  carries ``2 qc``,
* the refinement adds ``qc`` times the kernel weight to ``L[p][j]``, so the
  likelihoods score the same charges as the map.

The hit buffer still stores the raw hit word, and the refinement clips the
charge that it reads back. Hits out of the window add nothing, as before.
Stalls and merges depend only on the bins, so the clip does not change them.

``CLIP`` is a configuration register. It is written only while ``HOLD`` and
``IDLE`` are both set, which keeps the map and the refinement's replay of one
event on one clip. Its reset value is 4,095, which clips nothing, so an
ECO 2 block out of reset gives ECO 1's results. A reset of the core returns it
to 4,095, and a reset of the AHB half alone leaves it.

Two settings are worth working through. With a clip of 0 every weight is 0,
so the map stays empty and every event gives the empty event's beats (bins 0
to 3, count 0, angle 0, likelihood 0). With a clip of 1,000 and a cone sine of
0, a hit of charge 3,000 puts 32 merged updates of 2,000 into its bin, a count
of 64,000 where ECO 1 saturates at 65,535, and adds at most 8,000 to each
likelihood.

Testing the revisions
---------------------

Each revision's bench keeps the twelve runs of the base bench and adds its
cases to them, each played from a core reset. The base cases keep their
beats and results in both ECO revisions and take their counters from
``tests/cases/eco1_NAME.cnt``, since only ``STALLS`` changes. At its reset
clip ECO 2 gives ECO 1's results and counters, which ``model/cases.py``
checks, so the ECO 2 bench plays the ECO 1 files as well.

.. list-table::
   :header-rows: 1

   * - Run
     - ECO 1 adds
     - ECO 2 adds
   * - ``onebank``
     - ``eco1_merge`` (``STALLS`` 0, at most 32 cycles a hit), ``eco1_half``,
       ``eco1_word``
     -
   * - ``saturate``
     - ``eco1_merge_saturate``
     -
   * - ``forward``
     - ``eco1_merge_forward``
     -
   * - ``window``
     -
     - ``eco2_clip_zero``, ``eco2_clip_full``, ``eco2_clip_mid``, then
       ``window`` again at the restored clip
   * - ``regs``
     - ``ID`` revision 2
     - ``ID`` revision 3, ``CLIP`` as a configuration register, refused
       during an event and while busy
   * - ``reset_core``, ``reset_ahb``
     -
     - ``CLIP`` back at 4,095 after a core reset, kept by an AHB reset
