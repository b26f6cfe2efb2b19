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

Even at two lanes the block is 1.7 times the planned size. The refinement
alone holds half of it: every replay cycle evaluates the kernel for all 64
pairs of peak and trial angle (a 13-bit difference, its magnitude and four
comparisons against the kernel width each), adds into 64 accumulators of 24
bits, and forms twelve products. The plan's estimate did not count these.
The size check passes, since its ceiling is 114,000 cells, but the planned
38,000 stays open against this figure.

The four-lane refinement was synthesized from an earlier version of the unit
than the two- and three-lane runs, which explains its slightly lower count.
