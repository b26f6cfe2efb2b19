=====================================
Trial synthesis and the lane count
=====================================

The lane count is the one parameter that moves the block's size, and the
requirements accept two to four lanes. We synthesized the full RTL at each
count with the project's synthesis script (``flow/synth.tcl``, ABC mapped for
delay at ss_100C_1v60, units kept as modules) and counted cells with
``signoff run signoff/ophelia.toml --only size``, whose ``logic_cells``
leaves out buffers and ties.

.. list-table::
   :header-rows: 1

   * - ``LANES``
     - ``logic_cells``
     - ``synth_cells``
     - registers
   * - 2
     - 66,009
     - 70,774
     - 9,706
   * - 3
     - 73,200
     - 78,399
     - 10,646
   * - 4
     - 78,907
     - 84,363
     - 11,560

Two lanes come nearest the planned 38,000 cells, so ``LANES`` is 2. At two
lanes a hit takes 32 cycles plus about 0.5 stall cycles on the workload.

Cells by unit, from the synthesis reports (all instances of a unit added up,
buffers and ties included):

.. list-table::
   :header-rows: 1

   * - Unit
     - 2 lanes
     - 3 lanes
     - 4 lanes
   * - ``ophelia_refine``
     - 33,471
     - 33,250
     - 32,728
   * - ``ophelia_lane`` (all lanes)
     - 8,472
     - 13,253
     - 16,655
   * - ``ophelia_cordic`` (all lanes)
     - 5,528
     - 8,292
     - 11,040
   * - ``ophelia_bank`` (eight)
     - 12,842
     - 12,842
     - 12,807
   * - ``ophelia_input``
     - 6,064
     - 6,074
     - 6,068
   * - ``ophelia_regs``
     - 1,794
     - 1,779
     - 1,802
   * - ``ophelia_peak``
     - 1,214
     - 1,214
     - 1,214
   * - ``ophelia_xbar``
     - 424
     - 730
     - 1,083
   * - ``ophelia_sram`` (ten wrappers)
     - 750
     - 750
     - 750
   * - ``ophelia_ahb``
     - 205
     - 205
     - 205

Even at two lanes the block was 1.7 times the planned size, and the
refinement alone held half of it. Every replay cycle evaluated the kernel for
all 64 pairs of peak and trial angle (a 13-bit difference, its magnitude and
four comparisons against the kernel width each), added into 64 accumulators
of 24 bits, and formed twelve products. The plan's estimate did not count
these.

Refinement in two replays
=========================

We changed the refinement to replay the hits twice, two peaks at a time,
which halves its multipliers, kernel pairs and accumulators for 537 more
cycles (the design review table, finding 27). The trial synthesis was
repeated at every lane count:

.. list-table::
   :header-rows: 1

   * - ``LANES``
     - ``logic_cells``
     - ``synth_cells``
     - registers
     - cell area without macros (um2)
   * - 2
     - 51,202
     - 54,733
     - 8,174
     - 472,000
   * - 3
     - 58,203
     - 62,142
     - 9,114
     - 540,000
   * - 4
     - 64,588
     - 68,863
     - 10,034
     - 599,000

Two lanes still come nearest 38,000 cells, 35% above it. By unit at two
lanes: refinement 17,689, banks 12,928, lanes 8,464 and their CORDICs 5,510,
input 5,745, registers 1,794, peak 1,214, SRAM wrappers 750, crossbar 424
and AHB bridge 205 cells. The cell area, 0.47 mm2, is what the plan's
floorplan was sized for (0.48 mm2). The planned 38,000 cells stays open
against 51,202.
