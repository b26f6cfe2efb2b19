=================
Integration notes
=================

Ophelia-RFIT is delivered as one flat hard block, ``ophelia``, with its GDS,
LEF, Liberty views, netlist, SPEF and SDC. This note lists what the chip
needs to provide around it.

Placement and pins
==================

The block sits between the vertex fitter to its west and the trigger merger
to its east. The hit stream's pins are on the west edge and the result
stream's on the east edge, so the vertex fitter can abut. The AHB pins are on
the north edge over the register channel. Clocks, resets, ``test_mode``,
``scan_en`` and the scan chains are on the south edge, near the centre.

The block's outline is 2,442.6 x 1,864.6 um in the floorplan of this
revision (the last routed layout was 2,442.6 x 1,863.2 um). The Liberty
views are written
without a driving cell on the ports, so the chip's own drivers time the
block's inputs.

Signals are routed on met1 to met4 inside the block. met5 carries the
block's power straps from west to east, and the chip grid must meet them at
both ends.

Timing budgets
==============

The block is timed with these budgets outside it, against the mean clock
arrival at its port registers.

.. list-table::
   :header-rows: 1

   * - Interface
     - Clock
     - Input delay
     - Output delay
   * - hit stream
     - ``clk``
     - 6.0 ns
     - 6.0 ns
   * - result stream
     - ``clk``
     - 6.7 ns
     - 6.7 ns
   * - AHB, ``ahb_resetn`` included
     - ``ahb_clk``
     - 8.0 ns
     - 8.0 ns
   * - scan ports in functional mode
     - ``clk``
     - 10.0 ns
     - 10.0 ns
   * - every port in scan shift
     - tester clock, 40 ns
     - 10.0 ns
     - 10.0 ns

Minimum delays are 0 ns. Ports are timed with a ``sky130_fd_sc_hd__buf_4``
driver and a 20 fF load.

Clocks and resets
=================

``clk`` is 75 MHz and ``ahb_clk`` 50 MHz, asynchronous to each other. In scan
shift both pins must be driven from the same tester clock. ``rst_n`` is
asynchronous. ``ahb_resetn`` must be released synchronously to ``ahb_clk``,
as on any AHB-Lite fabric, because it also clears the flops that capture an
address phase. Each reset must be held low for at least 100 ns.

Test
====

``test_mode`` high bypasses both reset synchronizers. In shift, ``scan_en``
is high, ``test_mode`` is high and both clocks come from the tester. The
eight chains are balanced in length.
