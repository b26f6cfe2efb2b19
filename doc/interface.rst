======================
Ophelia-RFIT interface
======================

This document gives what is seen at the block's ports and registers. Number
formats and the arithmetic behind the results are in the specification.

Ports
=====

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Use
   * - ``hit_valid``
     - in
     - 1
     - ``clk``
     - west
     - a beat is offered
   * - ``hit_ready``
     - out
     - 1
     - ``clk``
     - west
     - the block takes the beat
   * - ``hit_data``
     - in
     - 64
     - ``clk``
     - west
     - hit or marker
   * - ``res_valid``
     - out
     - 1
     - ``clk``
     - east
     - a result beat is offered
   * - ``res_ready``
     - in
     - 1
     - ``clk``
     - east
     - the merger takes the beat
   * - ``res_data``
     - out
     - 64
     - ``clk``
     - east
     - result beat
   * - ``res_last``
     - out
     - 1
     - ``clk``
     - east
     - fourth beat of an event
   * - ``ahb_sel``, ``ahb_addr[11:0]``, ``ahb_trans[1:0]``, ``ahb_write``, ``ahb_size[2:0]``, ``ahb_wdata[31:0]``, ``ahb_ready``
     - in
     -
     - ``ahb_clk``
     - north
     - AHB-Lite slave inputs (HSEL, HADDR, HTRANS, HWRITE, HSIZE, HWDATA, HREADY)
   * - ``ahb_readyout``, ``ahb_resp``, ``ahb_rdata[31:0]``
     - out
     -
     - ``ahb_clk``
     - north
     - HREADYOUT, HRESP (1 is ERROR), HRDATA
   * - ``clk``
     - in
     - 1
     -
     - south
     - core clock, 75 MHz
   * - ``ahb_clk``
     - in
     - 1
     -
     - south
     - fabric clock, 50 MHz
   * - ``rst_n``
     - in
     - 1
     -
     - south
     - core reset, active low, asynchronous
   * - ``ahb_resetn``
     - in
     - 1
     - ``ahb_clk``
     - south
     - AHB reset, active low
   * - ``test_mode``
     - in
     - 1
     -
     - south
     - scan test; bypasses the reset synchronizers
   * - ``scan_en``
     - in
     - 1
     -
     - south
     - scan shift enable
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - in, out
     - 8
     -
     - south
     - scan chains

Both streams follow the usual valid and ready rules: a beat moves on a rising
edge of ``clk`` where valid and ready are both high, valid never waits for
ready, and an offered result beat stays unchanged until it is taken.

``hit_ready`` falls in the cycle after the end marker is taken and stays low
until the fourth result beat of that event has been taken. It is high again
in the second cycle after the cycle that takes the fourth beat, unless
``CTRL.HOLD`` is set, so the next start marker can be taken two cycles after
the last beat. After every taken beat ``hit_ready`` is low for at least one
cycle.

Registers
=========

Registers are 32 bits wide, at word addresses on ``ahb_addr``. Only aligned
word accesses (``ahb_size`` 2, ``ahb_addr[1:0]`` 0) are served. Other
accesses, addresses that hold no register, and writes to read-only registers
end with the two-cycle ERROR response and change nothing. Bits that a
register does not use read as zero and ignore writes.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Fields
     - Reset
   * - 0x000
     - ``ID``
     - RO
     - 31:16 0x4F52, 15:8 revision 1, 7:0 ``LANES``
     - 0x4F52_0102 (two lanes)
   * - 0x004
     - ``CTRL``
     - RW
     - 0 ``HOLD``
     - 0
   * - 0x008
     - ``STATUS``
     - RO
     - 0 ``IDLE``, 1 ``EVENT``, 2 ``BUSY``
     - 0
   * - 0x010
     - ``CONE``
     - RW, config
     - 11:0 cone cosine ``C``, 27:16 cone sine ``S`` (signed Q10)
     - C 761, S 685 (42 degrees)
   * - 0x014
     - ``WINDOW``
     - RW, config
     - 9:0 ``WIN_LO``, 25:16 ``WIN_HI`` (signed ns)
     - -512, 511
   * - 0x018
     - ``KERNEL``
     - RW, config
     - 11:0 kernel width ``W`` (unsigned Q10)
     - 64
   * - 0x01C
     - ``CLIP``
     - RW
     - reserved for the charge clip; reads 0, writes are ignored
     - 0
   * - 0x040 + 4j
     - ``TRIAL[j]``, j = 0 to 15
     - RW, config
     - 11:0 trial cosine ``T_j`` (signed Q10)
     - cos(34 + j degrees): 849, 839, 828, 818, 807, 796, 784, 773, 761, 749, 737, 724, 711, 698, 685, 672
   * - 0x080
     - ``EVENTS``
     - RO
     - events closed by an end marker
     - 0
   * - 0x084
     - ``HITS``
     - RO
     - hits stored, in and out of the window
     - 0
   * - 0x088
     - ``DROPPED``
     - RO
     - beats dropped by the framing rules
     - 0
   * - 0x08C
     - ``OUTWIN``
     - RO
     - stored hits outside the time window
     - 0
   * - 0x090
     - ``STALLS``
     - RO
     - cycles with ``stall`` high
     - 0
   * - 0x094
     - ``LATENCY``
     - RO
     - cycles from the last accepted end marker to its last accepted result beat
     - 0

Counters are 32 bits and wrap. ``STATUS.IDLE`` is set while ``HOLD`` is set,
no event is open and no search, refinement or result beat is under way.
``STATUS.EVENT`` is set while an event is open, and ``STATUS.BUSY`` from the
accepted end marker until the last beat is accepted.

Configuration registers can be written only while ``HOLD`` and ``IDLE`` are
both set. A write to one of them at any other time ends with ERROR and
changes nothing. ``CTRL`` and every read are served at any time, except while
the core is in reset or sweeping its banks after a reset, when every access
ends with ERROR.

``LATENCY`` counts from the edge that takes the end marker to the edge that
takes the fourth result beat, so it includes cycles in which ``res_ready``
was low.

Registers of the ECO revisions
------------------------------

The table above is the base revision's. The two ECO revisions (see the
specification, section Revisions) change two rows and leave the others as
they are. ``ID`` gives each revision its own number, so that software can
tell them apart, and ECO 2 turns ``CLIP`` into the charge clip.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Revision
     - Access
     - Fields
     - Reset
   * - 0x000
     - ``ID``
     - ECO 1
     - RO
     - 31:16 0x4F52, 15:8 revision 2, 7:0 ``LANES``
     - 0x4F52_0202
   * - 0x000
     - ``ID``
     - ECO 2
     - RO
     - 31:16 0x4F52, 15:8 revision 3, 7:0 ``LANES``
     - 0x4F52_0302
   * - 0x01C
     - ``CLIP``
     - ECO 1
     - RW
     - reserved, as in the base: reads 0, writes are served and ignored
     - 0
   * - 0x01C
     - ``CLIP``
     - ECO 2
     - RW, config
     - 11:0 charge clip (unsigned), 4,095 clips nothing
     - 4,095 (0x0000_0FFF)

In ECO 2 ``CLIP`` follows the rules of the other configuration registers. A
write is served only while ``HOLD`` and ``IDLE`` are both set, and at any
other time it ends with ERROR and changes nothing. Bits 31:12 read as zero
and ignore writes, so a write of 0xFFFF_FFFF sets 4,095. Reads are served at
any time. A core reset returns ``CLIP`` to 4,095, and a reset of the AHB half
alone does not change it. A clip of 0 is legal and empties the map.

Where requests meet
===================

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Two updates of one word in one bank, one or two cycles apart, either half
     - The later update sees the earlier one's sum (forwarding). No read and
       write of one word fall on one edge.
   * - The same bin at the end of one event and the start of the next
     - The next event starts from zero. The scan clears the map, and no
       forwarded word lives longer than two cycles.
   * - A configuration write during an event
     - ERROR, no change. Configuration changes only while held and idle.
   * - A ``CTRL`` write during an event
     - Served. Setting ``HOLD`` lets the open event finish and send its
       results, then keeps ``hit_ready`` low.
   * - An AHB access while the core is in reset or sweeping
     - ERROR.
   * - A core reset during an AHB access
     - ERROR (two cycles), on ``ahb_clk`` edges. A write that the core had
       already made stays made until the core reset clears the register.
   * - An AHB reset while the core performs an access
     - The core completes it. The AHB side answers nothing, since it is in
       reset.
   * - An access in the first cycle after ``ahb_resetn`` rises
     - Captured. It waits with ``ahb_readyout`` low for about three
       ``ahb_clk`` cycles and then completes as any other.
   * - A read of a counter or ``STATUS`` while it changes
     - The value that the register held in one ``clk`` cycle between the
       address phase and the answer.
   * - ``res_ready`` low at the end of an event
     - The beats wait unchanged. ``hit_ready`` stays low until the fourth beat
       is taken, and the next start marker waits on the stream.
   * - A start marker while the block is busy
     - It waits on the stream with ``hit_ready`` low, and is taken once the
       last result beat has gone.
   * - A core reset between result beats
     - The packet ends without ``res_last``.
   * - Two samples of one lane cycle in one bin (same bank, word and half)
     - Base: the second update waits one cycle with ``stall`` high. ECO 1 and
       ECO 2: the crossbar merges them into one update of ``2q`` (``2 qc``
       with the clip), and ``stall`` stays low.
   * - Two samples of one lane cycle in one word, different halves
     - Every revision: the second update waits one cycle with ``stall`` high,
       because the bank adds to one half of a word per update.
   * - Two samples of one lane cycle in one bank, different words
     - Every revision: the second update waits one cycle with ``stall`` high.
   * - A merged update on a bin near the limit (ECO 1 and ECO 2)
     - The bin saturates at 65,535, as for any update. The merged weight is
       at most 8,190.
   * - A merged update, then an update of the same word one or two cycles
       later (ECO 1 and ECO 2)
     - The later update sees the merged sum (forwarding), as for any update.
   * - A ``CLIP`` write during an event (ECO 2)
     - ERROR, no change. The event is mapped and scored with the clip that it
       started with.
