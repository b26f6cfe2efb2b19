=============
Design review
=============

The plan was reviewed before design work started, by reviewers who had only
the requirements and the plan. They worked concrete cases through it and
reported only faults they could show. A second reading of the plan later added
three cases (24 to 26). Changes of the architecture that runs called for later
are kept here with their failing cases in the same way: after the first
synthesis (27), after the first placement and routing (28, 29) and in
closing the base revision (30 onwards). This table
keeps each finding with its failing case, its severity, what was done about
it, and the bench run or flow run that covers it. Bench runs are named by
their ``+test`` argument.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - 1
     - The last update of an event leaves a bin's word in the bank's write
       history. After the scan clears the map, the next event's first update
       of that bin forwards the old count and makes a false peak.
     - serious
     - A history entry is valid only for the two cycles after its write.
     - bench ``forward`` (same bin at the end of one event and the start of
       the next)
   * - 2
     - An update to one half of a word is written on the edge where an update
       to the other half is read. The bins differ, nothing is forwarded, and
       the macro's read is undefined. The kit's model only warns.
     - serious
     - Forwarding on the 9-bit word address, whole-word writes, no read
       issued on the edge of a write of the same word, and an assertion in
       the SRAM wrapper that fails every run on a simultaneous read and
       write of one address.
     - bench ``forward``, ``onebank``
   * - 3
     - ECO 1 merges two same-bin samples of charge 4,095 into 8,190, which a
       12-bit weight path wraps.
     - serious
     - A 13-bit weight from the crossbar through every bank in this
       revision, with whitespace kept in every bank channel.
     - bench ``saturate`` (weights of 4,095 through the 13-bit path), and
       ``saturate`` of the ECO 1 bench (``signoff/ophelia_eco1.toml``), whose
       case ``eco1_merge_saturate`` merges charges of 2,048 to 4,095 into
       weights of 4,096 to 8,190
   * - 4
     - With three lanes the 22nd cycle of a hit asks for samples 64 and 65,
       which a 6-bit index wraps onto samples 0 and 1.
     - serious
     - A hit takes ``ceil(64/LANES)`` cycles and a lane whose sample index
       passes 63 is idle.
     - model self-test at two, three and four lanes; bench at the chosen
       count
   * - 5
     - A sample axis within about 2 degrees of the pole rounds ``a_z`` to
       1,024, bin 64, which wraps to the opposite pole.
     - serious
     - ``a_z`` is clamped to -1,024..1,023 before binning.
     - bench ``poles``
   * - 6
     - A reset of one domain alone leaves the toggle handshake out of step,
       so the core repeats the last write or the next access finishes
       without reaching the core.
     - serious
     - Either reset returns both halves to idle, no access is accepted until
       both are out of reset, and an interrupted access ends with ERROR.
     - bench ``reset_core``, ``reset_ahb`` (a reset in each cycle of a
       transfer, and a core reset alone after an odd and an even number of
       accesses, with an access in each of the first ten AHB cycles after
       release that must wait no longer than an ordinary refused access);
       sign-off fault ``request_toggle_kept``
   * - 7
     - ``ahb_resetn`` clears the held address and data while the core samples
       them, so the core writes a mix of old and zero bits.
     - serious
     - The held address, data, size and direction have no reset, and an
       access the core has seen completes as issued.
     - bench ``reset_ahb``
   * - 8
     - ``dout1`` and ``din0`` face opposite channels, so each bank's loop goes
       round the macro's end, and in the east column one side faced a strip
       without rows while ``dout1`` allows only 27.6 fF.
     - serious
     - Every long side faces a channel with rows, macros turned so that port
       0's short side faces the central channel, the read flop beside
       ``dout1``, and the loop's wires counted in the channel budget.
     - placed and globally routed floorplan (``runs/``)
   * - 9
     - The turned macros' only met4 supply shapes run parallel to met5, so a
       regular met5 strap pitch connects no macro.
     - serious
     - The grid script finds the bars by query and lays a met5 strap on
       each.
     - ``check_power_grid`` on both supplies at the end of the floorplan
       stage in CI, and the grid and IR checks of the full sign-off (not
       run yet)
   * - 10
     - Sixty-four 12 x 8 multiplications a cycle would make the refinement
       about 20,000 cells.
     - serious
     - Kernel weights of 0, 1, 2, 4 or 8 applied by shift, into 24-bit
       accumulators that cannot overflow at 512 hits.
     - cell counts per unit at the first synthesis (``runs/``)
   * - 11
     - A 50 um channel under the AHB pins has about 155 vertical tracks and
       would carry about 121 through wires before its own logic, with 88
       pins at its mouth.
     - serious
     - One channel widened to about 100 um holds the AHB slave,
       synchronizers and register file, with the pins spread along the
       north strip.
     - layer-wise congestion at early global routing (``runs/``)
   * - 12
     - The AHB clock and reset were placed north, and the south centre lay in
       front of a macro.
     - minor
     - All clocks and resets sit on the south edge at a channel mouth.
     - floorplan check in CI (pin sides)
   * - 13
     - Choosing ``LANES`` by size alone could halve the hit rate.
     - minor
     - No change. Two to four lanes are accepted and the end-to-result
       budget closes at two.
     - bench ``workload`` (``FIGURE end_to_result_cycles``)
   * - 14
     - The budget's first line left out the previous hit and the basis time.
     - minor
     - 128 + 64/``LANES`` cycles, about 1,300 in all.
     - bench ``workload``
   * - 15
     - The SRAM Liberty charges each clock edge on each port, about 4 mW a
       macro at 75 MHz with free clocks.
     - minor
     - Each macro port's clock is gated while idle.
     - power check of the full sign-off run
   * - 16
     - The result beat had no widths, and a kernel above 8 overflows 24 bits.
     - minor
     - Widths stated, kernel weights at most 8.
     - bench ``saturate`` and ``workload``
   * - 17
     - A basis built as ``(-d_y, d_x, 0)`` fails at the poles.
     - minor
     - The basis crosses ``d`` with the axis of its smallest component.
     - bench ``poles``
   * - 18
     - The scan could start before the last update's write.
     - minor
     - The scan starts one cycle after that write is registered.
     - bench ``forward`` (a last update in word 0)
   * - 19
     - ECO flops stitched by distance could join an ``ahb_clk`` chain or an
       ungated leaf.
     - minor
     - The ECO script queries the neighbours' clock, gate and chain.
     - ECO runs
   * - 20
     - An access just after ``ahb_resetn`` could get ERROR while the core runs.
     - minor
     - It waits until the bridge knows the core's state.
     - bench ``reset_ahb``
   * - 21
     - A core reset between result beats leaves a packet without
       ``res_last``.
     - minor
     - The specification states it.
     - bench ``reset_core``
   * - 22
     - In ``shift`` the two clocks must be timed as one group for lockup
       latches.
     - minor
     - Stated per mode in the constraints.
     - ``signoff run --early`` in CI (``shift`` mode)
   * - 23
     - The 44% counted row-less strips as free area.
     - minor
     - Region densities are set in the flow.
     - floorplan check in CI (utilization by region)
   * - 24
     - A carried reset that asserts asynchronously clears the core half's
       write enable just before a ``clk`` edge, so a register loads some bits
       and not others. In the other direction ``ahb_readyout`` and
       ``ahb_resp`` change in mid-cycle and the fabric can sample OKAY.
     - serious
     - Carried resets are synchronized on assertion too and act as
       synchronous clears between accesses. The handshake toggles pass one
       more flop than the carried reset, so the clear arrives first.
     - bench ``reset_core``, ``reset_ahb`` (each reset in each cycle of a
       transfer); crossings (three stages on the request and answer
       toggles), sign-off fault ``request_sync_two_stages``
   * - 25
     - In the first cycle after ``ahb_resetn`` rises, the default slave's
       ``ahb_ready`` completes the address phase while the slave is still in
       reset, and the access is lost.
     - serious
     - The address-phase capture flops are reset directly by ``ahb_resetn``,
       and the captured access waits with ``ahb_readyout`` low until the
       bridge can answer.
     - bench ``reset_ahb`` (access in the first cycle, ``ahb_ready`` driven
       as a bus would)
   * - 26
     - A trial cosine written while the replay is half way through scores
       half the hits at the old angle and half at the new one.
     - serious
     - ``CTRL.HOLD`` and ``STATUS.IDLE``. Configuration writes are accepted
       only while the block is held and idle, and end with ERROR otherwise.
     - bench ``regs``
   * - 27
     - At the first synthesis the refinement, scoring four peaks against 16
       trial angles for every replayed hit, was 31,000 cells, half the block.
     - serious
     - Two replays of two peaks each: six multipliers, 32 kernel pairs and 32
       accumulators. The refinement falls to 16,000 cells and takes 537 more
       cycles, so the end-to-result time rises from 1,218 to 1,755 cycles,
       inside the 2,048 allowed.
     - bench ``workload`` (``FIGURE end_to_result_cycles``), cell counts in
       ``runs/lanes.rst``
   * - 28
     - After placement the register file decoded the AHB address that the
       bridge holds in ``ahb_clk`` flops, across the clocks, in 9.80 ns
       against the 9.71 ns that the 10 ns crossing bound left.
     - moderate
     - The bridge copies address, size and direction into ``clk`` flops and
       starts the request one cycle after the toggle arrives, so the decode
       is timed within ``clk`` and only the copies cross.
     - bench ``regs``, ``reset_core``, ``reset_ahb``, ``reset_both``;
       crossing slack 6.9 ns after the clock tree
   * - 29
     - At 52,000 cells the plan's floorplan (276.7 um central channel, 38.9
       um bank channels) does not route: early global routing overflowed by
       133,124, and with a 456 um channel the bank channels still spilled
       4,110 wires across the macros beside them.
     - serious
     - Central channel of 453.5 um and bank channels of 59.6 um, a die of
       2,442.6 x 1,863.2 um. The starting utilization falls to 29.7% and the
       outline to 1.31:1, both listed as open against the plan's targets.
     - ``runs/floorplan.rst``, routing stage
   * - 30
     - The comparison of the routed netlist with the RTL found 428 of 8,166
       registers whose next states differed, while the netlist equalled the
       synthesized one. Synthesis had merged the words of unpacked register
       arrays into wider memory words before mapping them, so a flop came
       out as ``stage_vector[1][62]`` where the RTL has
       ``stage_vector[2][12]``, and the comparison paired the wrong flops.
     - moderate
     - Synthesis maps register arrays to flops right after reading. The 48
       flops of constant bits that synthesis then removes are listed as
       recoded in the sign-off configuration.
     - sign-off ``rtl`` (8,252 of 8,501 registers proved, the rest by 64
       random runs of 20,000 cycles)
   * - 31
     - The core copied the bridge's held address, size and direction on
       every ``clk`` edge, so the crossing was judged on its written reason
       alone.
     - minor
     - The copies load only in the cycle the request toggle leaves its
       synchronizer, which qualifies the crossing by structure. No cycle is
       added to an access.
     - sign-off ``crossings`` (16 qualified crossings); bench ``regs``,
       ``reset_core``, ``reset_ahb``, ``reset_both``
   * - 32
     - The census of nets across the central channel (run record *Channel
       census*) showed the refinement spread over the west half, pulled
       between the hit buffers in the west column and the result pins on the
       east edge, and 66 result wires and 117 peak wires running 750 to
       1,900 um. Of the wide buses between distant units, only the peak
       merge's 117 wires to the refinement could be time-shared within the
       2,048 cycles. At most 193 nets between units crossed any cut, against
       about 1,200 horizontal tracks, while up to 544 nets inside the
       refinement did.
     - moderate
     - No bus is narrowed. The hit buffers move to the east column beside
       the refinement and the result pins, so the units lie in the order of
       the data flow, and the refinement no longer spans the channel.
     - run record *Floorplan attempts at the specified outline*
   * - 33
     - The workload's slowest event takes 32.357 cycles a hit, stalls
       included, against the 32 of two lanes. Two samples of one cycle that
       land in the same bin stall the hit.
     - moderate
     - Open in the base revision, which keeps the stall. ECO 1 merges such
       samples, and its slowest event then takes 32.295 cycles a hit, since
       pairs in another half or word of one bank still stall. Open.
     - bench ``workload`` (``FIGURE max_cycles_per_hit``) of each revision
   * - 34
     - On the tile-aligned floorplan the global route still overflowed by
       about 4,000, nine tenths of it over the north-west macros. The placer
       puts bank 0's logic under bank 1, 260 um east of its own macro,
       beside a refinement that fills the west half, and the router crosses
       bank 1 and the hit buffer on their fully blocked met1 and met2.
     - serious
     - Two attempts to hold each bank at its macro, in its vertical channel
       and at the channel's mouth, made it worse or failed to legalize. Open.
     - run records *Bank placement and the north-row cross* and *Closure
       run*
   * - 35
     - The placer's own regions give every bank region 180,819 um2 of fixed
       area (GPL-0019, utilization -7%), and their overflow never falls.
     - moderate
     - The placement stage reads the regions as lists, spreads each
       region's cells over its box by the order of a first pass and holds
       them while the rest is placed.
     - run record *Bank placement and the north-row cross*
   * - 36
     - Diode repair after detailed routing needs an incremental global
       route, which stops on a route with overflow (GRT-0232), and the
       unsaved detailed route was lost with it.
     - moderate
     - The routing and repair stages save the route first and only report
       antennas while the global route overflows. Antenna repair stays open
       with the overflow.
     - run record *Closure run*
   * - 37
     - The same-bin merge and the charge clip are asked for as ECOs on the
       routed database, which must move at most 300 cells.
     - moderate
     - The netlist changes are written by hand in front of existing
       registers' inputs and remove nothing: 39 cells for ECO 1, 156 with 12
       flops for ECO 2. They pass the rtl check and the gate-level bench on
       the clock-tree database, with one cell moved.
     - sign-off ``rtl`` and ``gatesim`` of each ECO configuration on the
       rehearsal databases; ECO benches in CI
   * - 38
     - The repair stage's incremental detailed route stopped on a macro
       clock pin without an access point (DRT-1231, bank 0's ``clk0``), on
       a net that the repair had not changed.
     - moderate
     - The stage reads the pins that the router names, removes their nets'
       wires and routes again. On the closure run's database the second
       route completed.
     - run record *Closure run*, repair stage
   * - 39
     - On the overflowing route, the repair stage's incremental route ended
       with 14,835 markers against the 5,185 that it started from: the
       legalizer put 1,100 resized and new cells into the crowded central
       channel.
     - serious
     - The stage keeps its repaired route only if it has no more markers
       than the route it started from, and otherwise hands on its input;
       fill moved to the finish stage. The repair itself waits for a route
       without overflow. Open.
     - run record *Closure run*, repair stage
   * - 40
     - The rows ran to the die's west and east edges, so the row-end
       cells' n-well reached 0.19 um past the die in the GDS.
     - moderate
     - The core stands one site (0.46 um) in from both edges; the
       floorplan check passes on the new floorplan.
     - ``make check-floorplan`` on a placed database of the new floorplan
   * - 41
     - In the flow's session, where ``test_mode`` is left free, the path
       from ``ahb_resetn`` through the bus reset synchronizer's test bypass
       to the core-side synchronizer had 2 ns after the 8 ns input delay
       and stood at -4.56 ns, ahead of every functional path in the
       repair's order.
     - moderate
     - The flow's constraints drop that path's setup check only while
       ``test_mode`` is free, with the reason written in the SDC;
       sign-off's modes are unchanged (functional mode holds ``test_mode``
       at 0, where the path does not exist, and shift mode times it). The
       next tree stage, on another floorplan attempt, ended at -0.07 ns
       against the closure run's -1.53 ns, which that path set.
     - the clock-tree stage of the ``busside`` floorplan attempt
   * - 42
     - The floorplan check, which ``make signoff`` runs on each revision's
       final database, required every signal net to be unrouted and
       counted fill as cell area, so it could only fail there (68,213
       items on the closure run's final database).
     - moderate
     - On a final database it requires every net with a driver and a load
       to have wires and leaves fill out; on the placed database that CI
       checks it is unchanged. It passes on the closure run's final
       database and fails on a placed one read as routed.
     - ``make check-floorplan`` on both databases, run record *Closure run*
   * - 43
     - The planted fault ``request_sync_two_stages`` built its netlist into
       ``build/ophelia`` whatever folder the run read, so a run on another
       build folder judged the unchanged layout and missed the fault.
     - moderate
     - The fault builds into the run's own ``$build``; it is caught on the
       closure run's database.
     - sign-off ``faults`` on ``build/ophelia_routable``
   * - 44
     - The routing stage allowed 24 detailed-route passes; on the wide
       floorplan passes 15 to 23 took about two hours and took the count
       from 1,365 to 1,351, so the stage used most of a session.
     - minor
     - The stage stops after 14 passes. The same route then ended at
       1,356 markers, the first passes' counts repeating exactly.
     - routing stage of commit ``1aeb641``, run record *Bank channels*
   * - 45
     - The repair stage's retry on a pin without access point removes the
       wires of the net that the router names; in an ECO that net was bank
       0's gated write clock, whose wires an ECO must hold.
     - major
     - The retry takes a list of held nets and stops with an error naming
       the net when the router names one of them; the ECO passes every
       clock net that it does not reroute.
     - not yet met: the ECO rehearsal on the wide route stopped after
       repair, before routing (run record *ECO rehearsals*)
   * - 46
     - ECO 1's netlist script reaches a register's value in another unit by
       following buffers from its output, but followed only ``buf``,
       ``dlygate`` and ``dlymetal`` cells; on the wide route
       ``u_ahb/request_addr[0]`` reaches the register file through a
       ``clkbuf_16`` from placement repair, and the ECO stopped.
     - major
     - The walk follows every buffer and delay cell, ``clkbuf`` and
       ``bufbuf`` included. ECO 1 and then ECO 2 ran through their repair.
     - ECO rehearsals on the wide route, run record *ECO rehearsals*
   * - 47
     - The repair stage read extracted parasitics and then repaired without
       a parasitics source, so every net it changed was timed as wireless
       (wire load models, EST-0027). On the wide route it estimated setup
       at -1.29 ns and no slew left, and sign-off read -4.05 ns and 2,439
       slew pins.
     - major
     - Changed nets are estimated from their Steiner trees with the flow's
       wire models; the others keep their extracted parasitics. On the
       same route 1,692 slew pins then stay after ``repair_design`` where
       it had counted none. Inside the router's incremental mode
       ``repair_timing`` then stopped (GRT-0703), so the repair now runs
       before the router is started and the whole design is routed
       globally again after it.
     - partly met: on the route of commit ``fdf3efa`` the stage of commit
       ``9b51753`` nearly closed functional hold, but its new global route
       doubled detours of changed nets and sign-off read -13.26 ns of
       setup (run record *Macro pin-edge tracks*, Repair stage on the
       first run's route). Since commit ``cba2fb9`` the stage repairs slew
       and hold inside the router's incremental mode, which routes only
       the changed nets; setup repair stops there (GRT-0703) and is left
       out. On the same route the finish stage then read -3.13 ns of
       setup against -12.84 ns, and +0.04 ns of hold (run record *Macro
       lift after placement, clock trims*, Repair stage)
   * - 48
     - The routing tracks on met4 ran in one pattern across the die, and the
       turned macros' width is not a whole number of pitches, so the track
       that reaches each met4 pin ran 0.35 um inside the edge, too close to
       the macro's blockage. 1,292 of the wide route's 1,356 markers lay
       there.
     - major
     - The routing stage lays one met4 pattern for each stretch between
       two macro columns' middles, with a track 0.12 um inside each edge.
       The same global route then ended at 334 markers, 277 of them still
       at the macro edges, where the macro's blockage asks for 0.40 um.
       A track 0.03 um inside each edge, and blockages between the pins,
       routed worse on the lifted global route (682 and 468 markers
       against 411).
     - routing stage of commit ``fdf3efa``, run records *Macro pin-edge
       tracks* and *Port vias, pin-edge access, diodes, port buffers*
   * - 49
     - At early global routing 91 of the wide floorplan's 116 overflow lay
       in the tile rows of the macros' top pin edges, which the router
       closes towards the channel; a lift of 0.575 um in the floorplan
       cleared them, but every placement made on a lifted floorplan
       overflowed by 305 to 914.
     - major
     - The clock-tree stage lifts the macros after placement, with the
       met5 straps over their supply bars. On the wide placement the
       global-routing stage then overflowed by 144 against 197, none of
       it in the south macros' top pin-edge rows (51 before).
     - clock-tree stage of commit ``81d8bc0``, run record *Macro lift
       after placement, clock trims*
   * - 50
     - The flow's sessions time the functional SDC with the test pins
       free, which false-paths hold across ``clk`` and ``ahb_clk`` and
       from ``rst_n``. Sign-off's shift mode checks both, and read
       -1.81 ns of hold and -0.78 ns of removal that no stage repaired.
     - major
     - The clock-tree and repair stages take back those hold exceptions
       before their hold repair (``flow/ophelia/shift_hold.tcl``).
     - sign-off run of the lifted route: hold and removal pass in both
       modes at every corner (run record *Macro lift after placement,
       clock trims*, Sign-off)
   * - 51
     - ``insert_buffer`` names a buffer and its net from one counter, so
       81 of the clock-tree stage's trim nets shared the name of another
       trim buffer, and their SPEF nodes read as that instance's pins
       (STA-1652): the nets lost their parasitics.
     - moderate
     - The finish stage renames such nets before it writes the views.
       ``make clock-skew`` on the routed database's own extraction fails
       on it (two clock drivers without parasitics), which shows the
       fault.
     - finish stage of commit ``758241e``, run record *Macro lift after
       placement, clock trims*
   * - 52
     - The channel straps' pattern puts a met4 supply strap 0.12 um inside
       the die's east edge, over the met3 result ports, and its via stacks
       land met3 bars beside some ports: 26 router markers and 16 m3.2 DRC
       markers in the lifted route's sign-off.
     - moderate
     - The routing stage takes out the 17 via stacks within 0.3 um of a
       met3 port; both supply nets stay connected.
     - routing stage of commit ``1ccc2b5``: no met3 marker beside the
       ports in two routes of the lifted global route (run record *Port
       vias, pin-edge access, diodes, port buffers*)
   * - 53
     - Diode repair was left out because the global route ends with
       overflow, so 791 nets broke an antenna rule at sign-off.
     - major
     - The repair stage reads the routed database without a global route,
       so that ``repair_antennas`` works on the detailed wires, and routes
       the diodes' nets again with the repair's. Its keep rule counts
       router markers and antenna nets together.
     - repair stage of commit ``e7cc26c`` on the lifted route (run record
       *Port vias, pin-edge access, diodes, port buffers*)
   * - 54
     - Five input ports reached logic without a buffer (``ahb_ready``,
       ``ahb_sel``, ``ahb_trans[1]``, ``hit_data[62]``, ``hit_valid``).
     - minor
     - The repair stage puts a ``buf_2`` at each such input, in the row
       nearest its pin.
     - repair stage of commit ``e7cc26c`` (run record *Port vias,
       pin-edge access, diodes, port buffers*)
   * - 55
     - Placement, the clock trees and every repair estimated wires with
       ``set_wire_rc -layers``, which reads the technology LEF's 0.079
       fF/um, while the routed wires extract at 0.208 fF/um at ss (2.65
       times; 2.18 at ff). Repairs judged on the estimates left 2,735
       slew pins at sign-off, and the trees were built on a third of their
       wires' capacitance.
     - major
     - ``set_wire_models`` gives ``set_wire_rc`` the rule values of its
       layers per corner (0.188 fF/um for met2 at ss); the same nets then
       measure 1.20 times the estimate.
     - run record *ECO stage on the routed database*, Wire models;
       placement to global route with those models, same record
   * - 56
     - With wire models near the extracted values, ``repair_design`` on
       the global route strung dozens of delay cells (``dlymetal6s2s_1``,
       then ``dlygate4sd3_1``) in series along long nets: setup at the
       global route read -73.6 and -67.3 ns.
     - major
     - Delay cells are kept out of every layout repair; only hold repair
       may use the ``dlygate`` cells (``repair_hold``).
     - run record *ECO stage on the routed database*, Placement to global
       route with the rule wire models
   * - 57
     - The repair stage repairs no setup (inside the router's incremental
       mode ``repair_timing -setup`` stops, GRT-0703) and adds diodes once;
       setup missed by 1.41 ns and 158 antenna nets were left.
     - major
     - An ECO stage (``flow/route_eco.tcl``): electrical, setup and hold
       repair on the repaired route's extracted parasitics before the
       incremental mode, a second round of diodes, every net that the
       repair created made again inside the mode so that it gets guides
       (in its first run 26 such nets stayed open), and a check that every
       changed net has guides before detailed routing.
     - not met: on the repaired lifted route the stage's rerouted nets
       took detours in the incremental global route and setup fell from
       -1.35 to -5.32 ns (run record *ECO stage on the routed database*),
       so the stage is not in the chain to the finish stage
   * - 58
     - The SRAM's LEF blocks met4 from 0.62 um inside its turned pin
       edges, and joined with the array's blockage the router reads it as
       metal over 3 um wide (0.40 um of spacing). A wire that covers a pin
       stub keeps at most 0.32 um from it: 265 of the 335 router violations
       at sign-off. The GDS has only the pins' own wires there, and the
       LEF leaves 0.6 um of each pin's wire outside both pins and
       obstructions.
     - major
     - The flow's copy of the abstract cuts the met4 obstruction back to
       2.0 um from the pin edges and obstructs the pins' wires to there
       (``flow/sram_abstract.py``); ``make`` holds it to the GDS
       (``flow/check_abstract.py``, which fails on the kit's LEF).
     - run record *SRAM abstract at the pin edges*
   * - 59
     - With the flow's SRAM abstract, the repair stage's incremental route
       under the full route's layer reserves ended at 39 router markers
       and left 2 LVS shorts, and the routing stage's own marker nets were
       never routed again.
     - major
     - The repair stage routes the nets of the routing stage's markers
       again with its changed nets, and its incremental global route runs
       without the layer reserves: 1 marker, LVS clean.
     - run record *SRAM abstract at the pin edges*, Repair without layer
       reserves; the rerouted nets still detour (379 nets, setup -4.38 ns
       at sign-off), not met
   * - 60
     - With the rule wire models, the global-routing stage's electrical
       repair does not end: on the overflowing route the violating nets'
       wires are a median 2.19 times their placement estimate, each pass
       buffers the detours, and its legalization and incremental route
       lengthen other nets (one pass: -179.89 ns).
     - major
     - Not fixed. A global route without the detours has to come first.
     - run record *Electrical repair on global-route parasitics*, With the
       rule wire models
   * - 61
     - The flow as committed did not rebuild from the floorplan: with the
       rule wire models the placement repair strung 10,330 buffers and the
       global route overflowed by 954, and on either model the
       global-routing stage's repair took setup to -89.84 ns or did not
       end.
     - major
     - Placement and the clock tree estimate wires from the technology
       LEF, the rule models stay with the repair and ECO stages, and the
       global-routing stage no longer repairs. Guides along the shortest
       paths round the macros for detoured nets were tried and taken out
       (945 of 2,145 markers named them).
     - run record *Rebuild from the floorplan*; the rebuild's detailed
       route is not clean, not met
   * - 62
     - The detailed router of an ECO rips up and reroutes existing clock
       wires near the nets that it routes: 22 clock nets changed in ECO 1
       on a route without router violations, although ECO 1 adds no flop.
       Marking the wires as fixed did not stop it.
     - major
     - The ECO's routes now hold the clock nets out of the router's sight
       (their shapes as fixed special wires, the nets without wires and
       cell pins for the time of the route), new cells are legalized
       clear of the clock wires on met1, and resized cells on clock nets
       get their own size back. ``make eco-frozen``
       (``scripts/phys/eco_frozen.tcl``) checks it; sign-off's frozen
       check compares only met5, via4 and the clock-tree cells.
     - run record *ECO rehearsals*, Clock wires held: the script passes
       on the ECO 1 rehearsal (all 855 clock nets' wires equal); ECO 2
       with it ended its route at 74 markers (46 without the hold) and
       had not finished when this was written
   * - 63
     - ECO 2's scan hook-up moves the chain ends to keep the chains within
       one flop of each other, and put a distant flop at the end of chain
       3: output setup to ``scan_out[3]`` missed by 2.24 ns in the
       rehearsal's sign-off. Its new loads on the register bus also
       raised the slew and capacitance pins (2,539 and 48 against 1,990
       and 25).
     - major
     - Not fixed. Giving the new flops only to chains that can take one
       kept the ends in place but sent six flops 0.1 to 1.2 mm away, and
       the route kept 2,182 markers; it was taken out. A chain end should
       move only to a flop near the chain's scan-out port, and the repair
       in the changed region should cover the bus drivers that gain loads.
     - run record *ECO rehearsals*, Route without router violations
