# Ophelia-RFIT

Ophelia-RFIT is the Cherenkov ring-axis and opening-angle fitter of the
online reconstruction ASIC on the water Cherenkov detector's trigger boards.
For every PMT hit of an event it walks 64 sample points round a cone about
the hit's direction and adds the hit's charge into a map of 8,192 equal-area
bins of candidate ring axes. After the end marker it takes the four fullest
bins, scores each of them against the stored hits over 16 trial opening
angles, and sends axis, angle and likelihood east as four result beats.

It is one flat hard block, `ophelia`, in sky130hd with ten
`sky130_sram_2kbyte_1rw1r_32x512_8` macros (two hit-buffer macros and eight
map banks), clocked at 75 MHz at ss_100C_1v60, with an AHB-Lite register port
on the 50 MHz fabric clock. The block has one level, so its sign-off timing
is flat timing of the whole layout.

![Routed design of the closure run: ten macros in five columns, the central channel between the rows](runs/closure/layout.png)

## Targets and results

The figures come from the full sign-off run of the closure run's database
(run record *Closure run*, section Full sign-off): the floorplan and
placement of commit `09ab4de`, the detailed route of commit `1a5d7cc`
(eight passes, without the repair stage) and the finish stage and GDS of
commit `a4f6c98`. That run is recorded in `runs/signoff.csv` and ended
SIGNOFF OPEN, every failing check being a pending row. It is not a
`make signoff` from a clean checkout: the flow's scripts have changed
since that placement (the core inset, a flow-only false path, the repair
stage's retry and guard, fill in the finish stage), and the committed flow
has not yet been run through to GDS. Since commit `977d3e6` the flow's
floorplan has 87.16 um bank channels and a die of 2,525.4 x 1,864.6 um
(4,708,760 um2): its early global route overflows by 116 against 5,510,
and its detailed route reached 1,351 violations after 23 passes, against
5,185 after eight (run record *Wider bank channels*). That database has not
been finished or signed off yet, so the table below still quotes the
closure run. Timing and power through the SRAMs rest on their typical-only Liberty
and are estimates.

| Target | Specification | Measured | Where |
|---|---|---|---|
| Core clock at ss_100C_1v60, 5% OCV, 0.4 ns uncertainty | 13.333 ns, no negative slack | WNS -3.58 ns (94 endpoints, bank 3's read-modify-write), -1.03 ns at tt | `signoff`, slack |
| Hold at every corner | no negative slack | -0.65 ns at ss in func, -0.88 ns in shift, -0.28 ns at ff (estimates where an SRAM is on the path) | `signoff`, slack |
| End marker to result, 512 hits | at most 2,048 cycles | 1,755 cycles | bench `workload` |
| Hit throughput | 64 / `LANES` cycles a hit, stalls included | 30.5 cycles a hit on average, 32.357 in the slowest event (goal 32), 1.5% stall cycles; ECO 1 and ECO 2: 30.4 and 32.295, 1.2% | bench `workload` of each revision |
| Cell count | 52,477 at the netlist freeze (the estimate of about 38,000 is not reached at two lanes) | 52,477 synthesized (passes); 68,406 logic cells in the final database, +30% against at most +10% | `make cell-count` |
| Starting utilization | 44% | 29.5% (synthesized cells over core less macros); three attempts at 44% overflowed or failed | `make utilization`, `runs/floorplan_attempts.rst` |
| Outline | at most 4,030,000 um2, about 1.4:1 | 2,442.6 x 1,864.6 um, 4,554,374 um2, 1.31:1 | `signoff`, goals |
| Pins | hits west, results east, AHB north, clocks, resets and scan south | as specified | floorplan check in CI |
| Signals on met1 to met4, power on met5 | | as specified | `signoff`, routing |
| Global routing | no overflow | 4,231 at global routing, 47% of the tracks, mostly across the north-west macros | `runs/closure.rst`, `runs/bank_placement.rst` |
| Routing, DRC, LVS | clean | 5,143 router violations; 2,432 DRC markers; 2,931 faults at the macros' edges and 62 shorts in LVS | `signoff`, routing, drc, lvs |
| Antennas | clean | 913 nets over the rule, repair blocked by the congested route | `signoff`, antenna |
| Static IR drop | 3% per rail at 2 mW a macro | 0.30% | `signoff`, ir |
| Power | | 89.5 mW (estimate) | `signoff`, power |
| Bench on RTL and on the final netlist | every run passes | 12 of 12 on both | `signoff`, bench and gatesim |
| Equivalence of the final netlist | | passes against the synthesized netlist, and the netlist against the RTL | `signoff`, equiv and rtl |
| Coverage | 90% of lines and branches | 100% of 1,426 lines and of 794 branches, one exclusion | `signoff`, coverage |
| Mutants | 85% of 30, 70% of 20 in control | 30 of 30, 20 of 20 | `signoff`, mutants |
| Planted faults | each caught | 2 of 2 | `signoff`, faults |
| Scan | eight balanced chains, every chain shifts | 8 chains of 1,022 or 1,023 flops, all pass | `make scan-sim` |
| No unknown control output after reset | | passes, 24,368 checks | `make xcheck` |
| Clock skew | within the port budgets | port skew at ss: clk 1.05 ns against 0.5 ns, ahb_clk 1.59 ns against 0.6 ns; clock-pin slew 2,364 ps at tt on 128 pins; over all sinks on extracted parasitics `clk` 4.20 ns and `ahb_clk` 2.19 ns (2.48 and 0.31 ns on the tree's placement estimate) | `signoff`, clocks; `make clock-skew` |

## Documents

- `doc/spec.rst`: the specification (units, number formats, operation,
  clocks, resets, floorplan, power grid, scan and the RTL freeze)
- `doc/interface.rst`: ports, registers and what happens where requests meet
- `doc/design_review.rst`: the design review's findings and what covers them
- `doc/integration.rst`: what the chip must provide around the block
- `runs/`: the table of runs and a record of each run that decided something

## Tools

The project needs the machine's `signoff` command, which is its sign-off:
only `SIGNOFF PASS` from `signoff run signoff/ophelia.toml` means signed off.
It also needs Yosys (with `read_slang`), OpenROAD, OpenSTA, Verilator 5,
Icarus Verilog, KLayout with its Python module (`$PYTHON_EXE`), Python 3
and the sky130A PDK under `$PDK_ROOT`, all used where they are installed.

## Use

| command | what it does |
|---|---|
| `make test` | what CI runs (`.ci/run`): sign-off of the sources, bench, mutants and coverage, and beside it the flow through placement, the early sign-off and the floorplan check |
| `make signoff` | every stage from a clean checkout to GDS and both ECOs, the sign-off run of each revision recorded in `runs/signoff.csv`, and the project's own checks below on each revision (several hours) |
| `make synth floorplan place cts grt route route-repair finish gds` | the flow's stages into `build/ophelia/`; `FLOORPLAN_VARIANT` rebuilds the recorded floorplan attempts |
| `make scan-sim`, `make xcheck` | shift through every scan chain, and the four-state reset simulation, on the routed netlist |
| `make utilization`, `make cell-count`, `make clock-skew`, `make channel-census` | the plan's utilization by region and the outline, cells against the frozen netlist's 52,477, skew and insertion delay of each clock, and the nets across each cut of the central channel by unit pair |
| `make route-repair` | repair on extracted parasitics of the routed database and incremental routing of the changed nets (`5_3_repair.odb`); the repaired route is kept only if it has no more router markers than its input, which is otherwise handed on |
| `make eco1-src eco2-src`, `make eco1 eco2`, `make eco-frozen`, `make test-eco` | the ECO revisions' patched sources, their physical ECOs on the routed databases, the check that clock wires, supply wires and macros stayed as they were, and the ECO benches (part of `make test`) |
| `make handoff`, `make handoff-check` | for the base and ECO 2 revisions, in `build/handoff/base/` and `build/handoff/eco2/`: GDS, abstract LEF, Liberty at ss, tt and ff, the synthesized and final netlists, SPEF at each corner, the SDC of each mode and the reports; the check holds every view to its database |
| `make model` | the model's self-test, the fold study and the test cases in `tests/cases/` |

`build/` is a scratch folder and may be a link to a cache.

## RTL and netlist freeze

The RTL was frozen at commit `79ffef2`. The netlist is frozen at commit
`fa54295`, after two changes: synthesis maps register arrays to flops
before its memory passes, so that flops keep their RTL names, and the
bridge loads its copies of the held access on the synchronized request.
After the netlist freeze only layout scripts change, unless a failing
check names a cause in the RTL. The frozen netlist has 52,477 logic cells
at two lanes, which is the planned size that `make cell-count` judges
against. At 44% starting utilization it gives the specified outline of
2,380.5 x 1,692.3 um (`die_area_um2` 4,028,516). That outline does not
route, and the block is built on 2,442.6 x 1,864.6 um (`doc/spec.rst`,
Floorplan and Netlist freeze).

## Status

The design is not signed off. The last full sign-off run is that of the
closure run's database (commits `1a5d7cc` and `a4f6c98`, run record
*Closure run*), recorded in `runs/signoff.csv`: SIGNOFF OPEN, with 22
checks passed (the bench on RTL and on the final netlist, equivalence, the
netlist against the RTL, crossings, coverage, mutants, planted faults,
drop, power, constraints) and every failing check pending. The project's
own checks ran on that database too: scan shift, four-state reset and the
floorplan and pin check pass; utilization, cell count and clock skew fail.
Each of those checks is seen to fail on a bad input. The sign-off timing
is flat timing of the whole layout, since the block has one level. The
committed flow has not been run from a clean checkout to GDS since its
latest changes; CI runs it through placement with the floorplan check and
the early sign-off.

Open, each listed in `signoff/pending` with its figure:

- Global routing overflows by 4,231 in the closure run (5,510 at early
  global routing under this revision's scripts), nearly all over the north
  macros of columns 1 and 2 (banks 0 and 1). In the early global route's
  markers there, 2,377 of the net entries are bank 0's, 1,948 of them
  nets of its SRAM wrapper, which holds the read flops
  (`scripts/phys/marker_regions.py`): the word leaves the macro on its west edge
  (`dout1`) and is added on its east edge (`din0`), and the router takes it
  straight across the macro. Five placement attempts this revision (run
  record *Bank placement and the north-row cross*) did not remove it.
  Detailed routing therefore leaves 5,143 violations, and DRC (2,432
  markers), LVS (2,931 faults at the macros' edges, 62 shorts) and antennas
  (913 nets) stay open.
- Timing on extracted parasitics: setup -3.58 ns at ss on bank 3's
  read-modify-write, hold -0.88 ns in shift, 3,958 slew and 74 capacitance
  violations. The repair stage on the routed database now survives the
  router's stop on a pin without access, but on the overflowing route its
  incremental route ended with 14,835 markers against 5,185, so the stage
  hands on its input unrepaired when that happens, and the repair waits for
  a route without overflow.
- Clocks: on extracted parasitics `clk` spreads over 4.20 ns and `ahb_clk`
  over 2.19 ns, against 2.48 and 0.31 ns on the tree's placement estimate;
  the detoured clock wires add most of it, and port skew and clock-pin slew
  fail.
- The specified outline (at most 4,030,000 um2, 44%) overflowed at early
  global routing by 128,807 to 152,630 in three attempts, so the block keeps
  the routed outline (29.5%, 1.31:1, inside the accepted 1.3 to 1.5 but short
  of the plan's 1.4).
- The workload's slowest event takes 32.357 cycles a hit against 32 in the
  base and 32.295 in ECO 1, since pairs in one word's other half or in
  another word of one bank still stall.
- ECO 1 and ECO 2 are specified, modelled and patched in RTL and bench, and
  both revisions pass their twelve bench runs in CI. Their netlist changes
  pass sign-off's rtl check and the gate-level bench on the clock-tree
  database, but the physical ECOs (`make eco1`, `make eco2`) wait for a
  routed base database without router violations to rehearse on, so the
  ECO revisions are not signed off, and the hand-off of both revisions and
  release 1.0 are not done.

Changed but not yet judged on a GDS: the core now stands one site in from
the die's west and east edges, so that the row-end cells' n-well, which
reached 0.19 um past the die, stays inside it (the closure run's layout
predates this).

Closed in this revision: the floorplan check on final databases, the
planted fault that a run on another build folder missed, the
netlist-to-RTL comparison (synthesis had
merged register arrays into wider words, so flop names no longer matched),
the bridge's held-access copies (now loaded on the synchronized request and
qualified by structure), and the two bridge faults planted by hand, which
the bench (a core reset alone with accesses in the sweep) and the crossings
check (three synchronizer stages) now catch as sign-off faults.
