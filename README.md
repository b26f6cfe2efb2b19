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

![Routed wide floorplan: ten macros in five columns, 87.16 um bank channels, the central channel between the rows](runs/macro_edges/layout.png)

## Targets and results

The figures come from the full sign-off run of the stretch-track route
(run record *Macro pin-edge tracks*, section Sign-off of the first run's
route): the flow's floorplan, placement, clock tree and global route of
commit `977d3e6`, the 14-pass detailed route with met4 tracks at the macro
pin edges of commit `fdf3efa`, and the finish stage, GDS and sign-off run
of commit `9b51753`. That run skipped the repair stage, so timing, slew
and hold are those of an unrepaired route. It is recorded in
`runs/signoff.csv` and ended SIGNOFF OPEN, every failing check being a
pending row. It is not a `make signoff` from a clean checkout. Timing and
power through the SRAMs rest on their typical-only Liberty and are
estimates.

| Target | Specification | Measured | Where |
|---|---|---|---|
| Core clock at ss_100C_1v60, 5% OCV, 0.4 ns uncertainty | 13.333 ns, no negative slack | WNS -3.33 ns (89 endpoints, register file to the input unit's adder tree, behind a 3.4 mm detour), without the repair stage | `signoff`, slack |
| Hold at every corner | no negative slack | -1.40 ns at ss in func, -1.81 ns in shift, -0.54 ns at ff; removal -0.78 ns in shift from `rst_n` (estimates where an SRAM is on the path) | `signoff`, slack |
| End marker to result, 512 hits | at most 2,048 cycles | 1,755 cycles | bench `workload` |
| Hit throughput | 64 / `LANES` cycles a hit, stalls included | 30.5 cycles a hit on average, 32.357 in the slowest event (goal 32), 1.5% stall cycles; ECO 1 and ECO 2: 30.4 and 32.295, 1.2% | bench `workload` of each revision |
| Cell count | 52,477 at the netlist freeze (the estimate of about 38,000 is not reached at two lanes) | 52,477 synthesized (passes); 67,797 logic cells in the final database, +29% against at most +10% | `make cell-count` |
| Starting utilization | 44% | 27.0% (synthesized cells over core less macros); three attempts at 44% overflowed or failed | `make utilization`, `runs/floorplan_attempts.rst` |
| Outline | at most 4,030,000 um2, about 1.4:1 | 2,525.4 x 1,864.6 um, 4,708,760 um2, 1.35:1 | `signoff`, goals |
| Pins | hits west, results east, AHB north, clocks, resets and scan south | as specified | floorplan check (CI and on the final database: 77,255 items pass) |
| Signals on met1 to met4, power on met5 | | as specified | `signoff`, routing |
| Global routing | no overflow | 197 at the global-routing stage, 116 at early global routing (91 of it in the macros' top pin rows) | `runs/bank_channels.rst` |
| Routing, DRC, LVS | clean | 318 router violations, 277 of the router's 334 markers at the macros' met4 pin edges; 34 DRC markers; LVS 15 shorts, no opens, no faults at the macros' edges | `signoff`, routing, drc, lvs |
| Antennas | clean | 783 nets over the rule; diode repair waits for a route without overflow | `signoff`, antenna |
| Static IR drop | 3% per rail at 2 mW a macro | 0.30% | `signoff`, ir |
| Power | | 87.9 mW (estimate) | `signoff`, power |
| Bench on RTL and on the final netlist | every run passes | 12 of 12 on both (the synthesized and the final netlist, four seeds each) | `signoff`, bench and gatesim |
| Equivalence of the final netlist | | passes against the synthesized netlist, and the netlist against the RTL | `signoff`, equiv and rtl |
| Coverage | 90% of lines and branches | 100% of 1,427 lines and of 796 branches, one exclusion | `signoff`, coverage |
| Mutants | 85% of 30, 70% of 20 in control | 30 of 30, 20 of 20 | `signoff`, mutants |
| Planted faults | each caught | 2 of 2 | `signoff`, faults |
| Scan | eight balanced chains, every chain shifts | 8 chains of 1,022 or 1,023 flops, all pass | `make scan-sim` on the wide run's final netlist |
| No unknown control output after reset | | passes, 24,368 checks | `make xcheck` on the wide run's final netlist |
| Clock skew | within the port budgets | port skew of `clk` at ss 1.94 ns against 0.5 ns; clock-pin slew 2,052 ps at tt on 58 pins; over all sinks on extracted parasitics `clk` 4.40 ns and `ahb_clk` 0.56 ns (2.30 ns for `clk` on the tree's placement estimate) | `signoff`, clocks; `make clock-skew` |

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
| `make route-repair` | repair on extracted parasitics of the routed database (changed nets on Steiner estimates), a new global route and incremental detailed routing of the changed nets (`5_3_repair.odb`); the repaired route is kept only if it has no more router markers than its input, which is otherwise handed on |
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
route, and the block is built on 2,525.4 x 1,864.6 um (`doc/spec.rst`,
Floorplan and Netlist freeze).

## Status

Figures in this README come from commit `9b51753` and the runs it names;
the records were written at the commits that follow it.

The design is not signed off. The last full sign-off run is that of the
stretch-track route without the repair stage (run record *Macro pin-edge
tracks*), recorded in `runs/signoff.csv`: SIGNOFF OPEN, with 22 checks
passed (among them the bench on RTL and on the final netlist, equivalence,
the netlist against the RTL, crossings, coverage, mutants, planted faults,
drop, power and the constraints) and every failing check pending. The
project's own checks on that database are listed with their results in
the record. The sign-off timing is flat timing of the whole layout, since
the block has one level. The committed flow has not been run from a clean
checkout to GDS; CI runs it through placement with the floorplan check
and the early sign-off.

Open, each listed in `signoff/pending` with its figure:

- Global routing ends with 197 overflow (116 at early global routing).
  Most of it sits in the tile rows of the macros' top pin edges, where the
  router closes the row towards the channel. Lifting every macro by
  0.575 um clears those rows on the same placement (26 left), but each
  placement made on a lifted floorplan crossed banks 0 and 1 again (305 to
  914), so the flow keeps the unlifted floorplan until the placement holds
  those nets off the macros (run record *Bank channels*, Macro pin rows).
- Detailed routing ends at 334 markers, against 1,356 with one met4 track
  pattern across the die. The routing stage now phases met4 by the
  stretch between two macro columns, so that a track runs 0.12 um inside
  every macro pin edge. 277 markers remain there, since the west edges'
  wide blockage asks for 0.40 um, and a track within 0.07 um of both
  edges needs the bank channels 0.10 um wider or narrower. Sign-off's
  router check reads 318 violations, DRC 34 markers, LVS 15 shorts and
  antennas 783 nets (run record *Macro pin-edge tracks*).
- Timing on extracted parasitics without the repair stage: setup -3.33 ns
  at ss, hold -1.40 ns at ss in func and -1.81 ns in shift, removal
  -0.78 ns from `rst_n`, 3,783 slew and 48 capacitance violations. The
  worst setup path and the worst slew sit behind global-route detours (43
  nets run over 1 mm and three times their half-perimeter), so they wait
  for a global route without overflow. The repair stage used to time the
  nets it changed as wireless; it now estimates them from their Steiner
  trees, repairs outside the router's incremental mode and routes the
  design globally again. On this route it nearly closed functional hold
  (ss passes, -0.045 ns at tt), but the new global route doubled the
  detours of changed nets and sign-off read setup -13.26 ns (a full run,
  not recorded in `runs/signoff.csv`; run record *Macro pin-edge
  tracks*, Repair stage on the first run's route). The stage is a miss as
  committed, and `make signoff` would sign off its output.
- Clocks: on extracted parasitics `clk` spreads over 4.40 ns (2.98 ns over
  registers) and `ahb_clk` over 0.56 ns; port skew and clock-pin slew fail.
- The specified outline (at most 4,030,000 um2, 44%) overflowed at early
  global routing by 128,807 to 152,630 in three attempts, so the block is
  built on 2,525.4 x 1,864.6 um (27.0%, 1.35:1, inside the accepted 1.3 to
  1.5 but short of the plan's 1.4).
- The workload's slowest event takes 32.357 cycles a hit against 32 in the
  base and 32.295 in ECO 1, since pairs in one word's other half or in
  another word of one bank still stall.
- ECO 1 and ECO 2 are specified, modelled and patched in RTL and bench, and
  both revisions pass their twelve bench runs in CI. Both ECO scripts have
  run through their netlist change, placement, clock and scan hook-up and
  repair on the wide floorplan's route (72 and 218 cells added, one cell
  moved each; run record *ECO rehearsals*), but not through routing, fill
  and GDS, which wait for a base route without router violations; the ECO
  revisions are not signed off, and the hand-off of both revisions and
  release 1.0 are not done.

Changed in this revision: the met4 track grid at the macros' pin edges
(router markers 1,356 to 334, DRC 213 to 34, LVS shorts 26 to 15), and the
repair stage's wireless estimate of the nets it changes (traced to wire
load models, EST-0027; its replacement is a miss on setup, as above).
