=================
Integration notes
=================

Ophelia-RFIT is delivered as one flat hard block, ``ophelia``, in sky130hd
with ten ``sky130_sram_2kbyte_1rw1r_32x512_8`` macros. It sits between the
vertex fitter to its west and the trigger merger to its east. Two revisions
are handed over: the base revision and ECO 2, which carries both ECOs (see
the specification, section Revisions). They share the outline, the pins, the
power grid and the clock tree, so a chip floorplan serves both.

Ports and registers are specified in the interface document.

Outline, pins and blockages
===========================

The outline is 2,525.4 x 1,864.56 um (the LEF's ``SIZE``). The hit
stream's pins are on the west edge and the result stream's on the east
edge, both at the ends of the central channel, so the vertex fitter can
abut. The AHB pins are on the north edge over the
register channel. Clocks, resets, ``test_mode``, ``scan_en`` and the scan
chains are on the south edge near the centre. Pins on the west and east
edges are on met3, those on the north and south edges on met2, and every
pin reaches the die edge.

Signals are routed on met1 to met4 inside the block and met5 carries its
power. The abstract LEF blocks li1 and met1 to met5 over the whole outline,
so the chip routes nothing across the block and reaches every pin from
outside the edge.

Clocks and resets
=================

``clk`` runs at 75 MHz (13.333 ns) and ``ahb_clk`` at 50 MHz (20.0 ns), and
the two are asynchronous. Only the register bridge crosses between them,
inside the block. The Liberty views give the clock
insertion delay of each tree as ``min_clock_tree_path`` and
``max_clock_tree_path`` arcs on ``clk`` and ``ahb_clk``, and the chip's
trees must be balanced against them.

``rst_n`` resets the core and ``ahb_resetn`` the AHB half. Each must be held
low for at least 100 ns while both clocks run, because each domain's reset
reaches the other through a synchronizer. They may be applied in either
order or together. ``rst_n`` is asynchronous and is released inside the
block on the second ``clk`` edge. ``ahb_resetn`` must be released
synchronously to ``ahb_clk``, as on any AHB-Lite fabric, because it clears
the address-phase flops directly. After ``rst_n`` rises the block sweeps its
banks for 512 ``clk`` cycles (6.8 us). ``hit_ready`` stays low and every
AHB access ends with ERROR until the sweep is over.

Timing budgets
==============

The block is timed with the budgets below outside it, counted from the mean
clock arrival at its own registers. Minimum delays are 0 ns. Every input is
driven by a ``sky130_fd_sc_hd__buf_4`` and every port carries 20 fF. The
clocks have 0.4 ns of setup and 0.05 ns of hold uncertainty, and cells and
wires a 5% derate either way (10% on the SRAMs, which have only a typical
view).

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay
     - Output delay
   * - ``hit_valid``, ``hit_data``, ``hit_ready``
     - ``clk``
     - 6.0 ns
     - 6.0 ns
   * - ``res_ready``, ``res_valid``, ``res_data``, ``res_last``
     - ``clk``
     - 6.7 ns
     - 6.7 ns
   * - AHB ports and ``ahb_resetn``
     - ``ahb_clk``
     - 8.0 ns
     - 8.0 ns
   * - ``scan_en``, ``scan_in``, ``scan_out`` in functional mode
     - ``clk``
     - 10.0 ns
     - 10.0 ns
   * - every port in scan shift
     - tester clock, 40 ns
     - 10.0 ns
     - 10.0 ns

``rst_n`` has no budget of its own. Its path to the reset synchronizers is
bounded to 10 ns and has no hold check, since it is asynchronous.
``test_mode`` and ``scan_en`` must be held low in functional operation.

Supply and drop
===============

``VPWR`` and ``VGND`` are met5 straps that run across the block from west
to east, 1.6 um wide, at a pitch of 27.2 um with extra straps over the
macros' supply bars (71 ``VPWR`` and 68 ``VGND`` straps). Each strap ends in
a pin 3.4 um deep at both die edges. The chip grid must meet every strap at
both the west and the east end, because the drop analysis feeds the straps
there and nowhere else.

The static drop limit is 3% of the supply on each rail, at the typical
corner, with 2 mW counted for each SRAM macro on top of the simulated
workload's power (the specification's limits, ``[power]`` in
``signoff/ophelia.limits.toml``). This is the block's
own share. The chip grid's drop up to the strap ends adds to it, so the
chip's budget must leave the block its 3%.

Scan
====

Scan is full, with eight chains from ``scan_in[i]`` to ``scan_out[i]``. In
shift, ``test_mode`` and ``scan_en`` are high, ``rst_n`` and ``ahb_resetn``
are held high, and ``clk`` and ``ahb_clk`` are both driven from one 25 MHz
tester clock. ``test_mode`` bypasses both reset synchronizers, so the reset
pins act directly in test. Capture is with ``scan_en`` low and
``test_mode`` high.

.. list-table::
   :header-rows: 1

   * - Revision
     - Scan flops
     - Chain lengths
   * - base
     - 8,177
     - seven chains of 1,022, one of 1,023
   * - ECO 2
     - 8,189
     - 1,023 or 1,024

Chain 0 passes between the clocks through two lockup latches, which add no
shift clock. The base figures are traced in the netlist of the global-routed
database of commit ``5e644d6``, where the chains are stitched after
placement. ECO 2 adds its 12 ``CLIP`` flops to the chains of the
neighbouring register-file flops. ``make scan-sim`` prints the lengths in
each revision's final netlist.

Revisions
=========

Both revisions have the same 241 signal ports and two supply ports at the
same places. The ECOs keep the pins, the outline, the clock tree and the
met5 straps of the base (the ECO sign-off configurations' ``[frozen]``
tables), so the chip needs no change between them. What differs is seen
only at the registers and in the rate of hit intake.

.. list-table::
   :header-rows: 1

   * - Item
     - Base
     - ECO 2
   * - ``ID`` at 0x000
     - 0x4F52_0102 (revision 1)
     - 0x4F52_0302 (revision 3)
   * - ``CLIP`` at 0x01C
     - reserved, reads 0, writes ignored
     - charge clip, configuration register, reset 4,095
   * - two samples of one cycle in one bin
     - one stall cycle
     - merged into one update, no stall
   * - ``STALLS`` on the bench's sustained workload (commit ``f188240``)
     - 912
     - 748

At its reset value ``CLIP`` clips nothing, so an ECO 2 block out of reset
gives the base revision's result beats, with one stall cycle fewer for
each merged pair. The interface document, section Registers of the ECO
revisions, gives the full rules.

Hand-off views
==============

``make handoff`` writes each revision's views and reports to
``build/handoff/REVISION/`` (``base`` or ``eco2``). The views alone are
``make handoff-views``, and ``make handoff-check`` holds every view of both
revisions to its database (``scripts/handoff/README.md``).

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``ophelia_REV.gds``
     - layout, top cell ``ophelia``, with the kit's cells and macros
   * - ``ophelia_REV.lef``
     - abstract with pins, supply pins and blockages
   * - ``ophelia_REV.v``, ``ophelia_REV.pg.v``
     - final netlist, without and with supply connections
   * - ``ophelia_REV_synth.v``
     - synthesized netlist, before scan and the clock tree
   * - ``ophelia_REV_ss_100C_1v60.lib``, ``_tt_025C_1v80.lib``, ``_ff_n40C_1v95.lib``
     - timing models of the functional mode, each written in a session of
       its own
   * - ``ophelia_REV_ss_100C_1v60.spef``, ``_tt_025C_1v80.spef``, ``_ff_n40C_1v95.spef``
     - parasitics extracted with the kit's max, nominal and min OpenRCX rules
   * - ``ophelia_REV_func.sdc``, ``ophelia_REV_shift.sdc``
     - constraints of the functional and scan shift modes
   * - ``ophelia_REV_signoff.json``, ``ophelia_REV_signoff/``
     - sign-off report, with its timing, drop, DRC and LVS reports
   * - ``ophelia_REV_utilization.rpt``, ``_cell_count.rpt``, ``_clock_skew.rpt``, ``_clock_sinks.rpt``
     - the project's physical reports
   * - ``ophelia_REV_scan_sim.rpt``, ``ophelia_REV_xcheck.rpt``
     - gate-level scan shift and reset simulations

The models are written from the functional SDC without its driving cells,
so the chip's own drivers time the inputs. The SRAM has only a typical view,
which every corner's model uses, so the models' SRAM arcs are estimates. The
SDCs count the port budgets from the mean clock arrival with the helper in
``/opt/signoff/sdc.tcl``, which a session must be able to source to read
them.
