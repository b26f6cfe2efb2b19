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

![Routed wide floorplan with the flow's SRAM abstract: ten macros in five columns, 87.16 um bank channels, the central channel between the rows](runs/sram_abstract/layout.png)

## Targets and results

The figures come from the full sign-off run of the route with the flow's
SRAM abstract (run record *SRAM abstract at the pin edges*, section Repair
without layer reserves): the lifted run's floorplan, placement, clock
tree and global route (commits `977d3e6` and `81d8bc0`), given the
abstract of commit `305f97f` with `scripts/phys/reabstract.tcl`, and
the routing, repair and finish stages as at commit `86e75fd`. It is
recorded in
`runs/signoff.csv` and ended SIGNOFF FAIL only because the pending row
for LVS had nothing left to cover (LVS passed; the row is removed), every
other failing check being a pending row. It is not a `make signoff` from
a clean checkout, which would also rebuild the floorplan, placement, tree
and global route with the current scripts. Timing and power through the
SRAMs rest on their typical-only Liberty and are estimates.

| Target | Specification | Measured | Where |
|---|---|---|---|
| Core clock at ss_100C_1v60, 5% OCV, 0.4 ns uncertainty | 13.333 ns, no negative slack | WNS -4.38 ns (229 endpoints, TNS -320 ns, from `u_regs/trial_cos[180]` to the refinement's distance registers, on nets that the repair stage's incremental route detoured); passes at tt and ff | `signoff`, slack |
| Hold at every corner | no negative slack | passes at every corner in both modes (worst +0.045 ns), removal and recovery too (estimates where an SRAM is on the path) | `signoff`, slack |
| End marker to result, 512 hits | at most 2,048 cycles | 1,755 cycles | bench `workload` |
| Hit throughput | 64 / `LANES` cycles a hit, stalls included | 30.5 cycles a hit on average, 32.357 in the slowest event (goal 32), 1.5% stall cycles; ECO 1 and ECO 2: 30.4 and 32.295, 1.2% | bench `workload` of each revision |
| Cell count | 52,477 at the netlist freeze (the estimate of about 38,000 is not reached at two lanes) | 52,477 synthesized (passes); 68,523 logic cells in the final database, +31% against at most +10% | `make cell-count` |
| Starting utilization | 44% | 27.0% (synthesized cells over core less macros); three attempts at 44% overflowed or failed | `make utilization`, `runs/floorplan_attempts.rst` |
| Outline | at most 4,030,000 um2, about 1.4:1 | 2,525.4 x 1,864.6 um, 4,708,760 um2, 1.35:1 | `signoff`, goals |
| Pins | hits west, results east, AHB north, clocks, resets and scan south | as specified | floorplan check (CI and on the final database: 78,078 items pass) |
| Signals on met1 to met4, power on met5 | | as specified | `signoff`, routing |
| Global routing | no overflow | 144 at the global-routing stage (197 before the lift), none in the south macros' top pin-edge rows; 49 at channel mouths, the rest on 19 nets across the north macros | `runs/macro_lift.rst` |
| Routing, DRC, LVS | clean | 1 router violation (met4 spacing to `VGND` by a corner of `g_bank[0]`), no shorts, no opens; 2 DRC markers (m4.2 at the same spot, one npc.2); LVS passes | `signoff`, routing, drc, lvs |
| Antennas | clean | 220 nets over the rule after one round of diodes (786 before) | `signoff`, antenna |
| Static IR drop | 3% per rail at 2 mW a macro | 0.29% | `signoff`, ir |
| Power | | 85.4 mW (estimate) | `signoff`, power |
| Bench on RTL and on the final netlist | every run passes | 12 of 12 on both (the synthesized and the final netlist, four seeds each) | `signoff`, bench and gatesim |
| Equivalence of the final netlist | | passes against the synthesized netlist, and the netlist against the RTL | `signoff`, equiv and rtl |
| Coverage | 90% of lines and branches | 100% of 1,427 lines and of 796 branches, one exclusion | `signoff`, coverage |
| Mutants | 85% of 30, 70% of 20 in control | 30 of 30, 20 of 20 | `signoff`, mutants |
| Planted faults | each caught | 2 of 2 | `signoff`, faults |
| Scan | eight balanced chains, every chain shifts | 8 chains of 1,022 or 1,023 flops, all pass | `make scan-sim` on the recorded run's final netlist |
| No unknown control output after reset | | passes, 24,368 checks | `make xcheck` on the recorded run's final netlist |
| Clock skew | within the port budgets | port skew passes at every corner (`clk` 0.25 ns at ss against 0.5 ns); clock-pin slew 342 ps at tt on 79 pins; on extracted parasitics `clk` 3.39 ns over all sinks, 1.04 ns over registers (clock gates and macro clock pins spread wider), `ahb_clk` 0.64 ns | `signoff`, clocks; `make clock-skew` |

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
| `make synth floorplan place cts grt route route-repair route-eco finish gds` | the flow's stages into `build/ophelia/`; `FLOORPLAN_VARIANT` rebuilds the recorded floorplan attempts |
| `make scan-sim`, `make xcheck` | shift through every scan chain, and the four-state reset simulation, on the routed netlist |
| `make utilization`, `make cell-count`, `make clock-skew`, `make channel-census` | the plan's utilization by region and the outline, cells against the frozen netlist's 52,477, skew and insertion delay of each clock, and the nets across each cut of the central channel by unit pair |
| `make route-repair` | antenna diodes on the detailed wires, a buffer at each input that reaches logic unbuffered, electrical and hold repair on extracted parasitics of the routed database (changed nets on Steiner estimates) inside the global router's incremental mode (without its layer reserves), and incremental detailed routing of the changed nets and of the nets in the routing stage's markers (`5_3_repair.odb`); the repaired route is kept only if it leaves no more router markers and antenna nets together than its input, which is otherwise handed on |
| `make route-eco` | the ECO stage on the repaired route (`5_4_eco.odb`): its own extraction, a second round of diodes, electrical, setup and hold repair on the extracted parasitics (changed nets on Steiner estimates) before the global router's incremental mode, the created nets made again inside that mode so that they get guides, a check that every changed net has guides, and incremental detailed routing; kept on the same rule as the repair stage. Not yet in the chain to `finish`, which reads `5_3_repair.odb`: on the lifted route its rerouted nets took detours and setup fell to -5.32 ns |
| `make eco1-src eco2-src`, `make eco1 eco2`, `make eco-frozen`, `make test-eco` | the ECO revisions' patched sources, their physical ECOs on the routed databases, the check that clock wires, supply wires and macros stayed as they were, and the ECO benches (part of `make test`) |
| `make handoff`, `make handoff-check` | for the base and ECO 2 revisions, in `build/handoff/base/` and `build/handoff/eco2/`: GDS, abstract LEF, Liberty at ss, tt and ff, the synthesized and final netlists, SPEF at each corner, the SDC of each mode and the reports; the check holds every view to its database |
| `make model` | the model's self-test, the fold study, the saturation study and the test cases in `tests/cases/` |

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

Figures in this README come from the runs named above (scripts of commits
`977d3e6`, `81d8bc0` and `86e75fd`); the records were written at the
commits that follow `86e75fd`.

The design is not signed off. The last full sign-off run is that of the
route with the flow's SRAM abstract (run record *SRAM abstract at the pin
edges*), recorded in `runs/signoff.csv`: 22 checks passed (among them the
bench on RTL and on the final netlist, equivalence, the netlist against
the RTL, crossings, coverage, mutants, planted faults, drop, power and the
constraints), LVS passed, and every other failing check is pending. Hold,
removal and recovery pass at every corner in both modes, the port skew of
both clocks passes, and every input port is buffered. Each row of
`signoff/pending` names only the items that failed in that run (setup at
ss in the functional mode, slew and capacitance, clock-pin slew at tt,
one router rule, two DRC rules, the antenna nets), so any other item that
fails stops the run. The recorded run's own report was not kept, so the
rows were not run against it; a rebuild of the same route from the same
commits (run record *SRAM abstract at the pin edges*, Rebuild from the
same commits) does not reproduce it and fails under them on hold, pulse
width, output setup and port skew. The project's own
checks on that database: scan shift, the four-state reset and the
floorplan check pass; utilization, cell count and clock skew fail. The
sign-off timing is flat timing of the whole layout, since the block has
one level. The committed flow has not been run from a clean checkout to
GDS. It has been run from the frozen netlist through the detailed route
(run record *Rebuild from the floorplan*), and CI runs it through
placement with the floorplan check and the early sign-off.

Open, each listed in `signoff/pending` with its figure:

- Setup -4.38 ns at ss on 229 endpoints (TNS -320 ns), 1,916 slew and 25
  capacitance pins. The repair stage's incremental global route takes
  its new and changed nets round crowded tiles: 379 signal nets run more
  than 300 um beyond 1.2 times their half-perimeter, some by several
  millimetres, and the worst slew and setup paths lie on them. The same
  route with the repair stage on the LEF wire models signed off at -1.41
  ns (run record *Port vias, pin-edge access, diodes, port buffers*). The
  global-routing stage's own repair failed for the same cause, so that
  stage no longer repairs (run record *Electrical repair on global-route
  parasitics*, Without the repair). Guides along the shortest paths round
  the macros removed the worst detour but led the detailed router into
  full tiles (run record *Rebuild from the floorplan*, Detoured nets).
- Routing: one router violation and one DRC marker at one spot by the
  south-west corner of `g_bank[0]` (met4 spacing to `VGND`), which the
  routing stage's met4 blockages across the supply rings now keep clear,
  and one npc.2 marker; 220 antenna nets after one round of diodes.
- Global routing ends with 144 overflow (the lifted run's global route);
  the rebuild from the floorplan ends with 382, most of it in the north
  macro row.
- Clocks: clock-pin slew 342 ps at tt on 79 pins; on extracted parasitics
  the clock gates and macro clock pins spread from 2.69 to 6.08 ns
  against the registers' 4.25 to 5.29 ns (`make clock-skew`).
- The specified outline (at most 4,030,000 um2, 44%) overflowed at early
  global routing by 128,807 to 152,630 in three attempts, so the block is
  built on 2,525.4 x 1,864.6 um (27.0%, 1.35:1, inside the accepted 1.3 to
  1.5 but short of the plan's 1.4).
- The workload's slowest event takes 32.357 cycles a hit against 32 in the
  base and 32.295 in ECO 1, since pairs in one word's other half or in
  another word of one bank still stall.
- ECO 1 and ECO 2 are specified, modelled and patched in RTL and bench, and
  both revisions pass their twelve bench runs in CI. ECO 1 was rehearsed
  to its GDS on the recorded route with its last router violation
  rerouted (141 cells added, 3 moved, route and rerouted nets' antennas
  clean; run record *ECO rehearsals*). Its configuration's sign-off there
  failed only on what the start database carries, but `make eco-frozen`
  failed: the detailed router changed 22 clock nets' wires (now held, see
  below). ECO 2 on that
  result added 308 cells and 190 diodes and moved 3, and its detailed
  route kept 46 markers and 10 antenna nets of its own; its sign-off there
  found setup -4.75 ns and output setup -2.24 ns to `scan_out[3]` from
  the rebalanced scan chains. The ECO revisions are not signed off, and the
  hand-off of both revisions and release 1.0 are not done.

Changed in this revision: an ECO's detailed routes now hold the clock
nets' wires (their shapes go to the router as fixed special wires, and the
nets lose their wires and cell pins for the time of the route), the ECO
legalizes its cells clear of the clock wires on met1 and gives resized
cells on clock nets their own size back. ECO 1 rehearsed with it on the
recorded route: 158 cells added, 1 moved or removed, route clean after
five passes, 1 of its rerouted nets over the antenna rule, GDS written,
and `scripts/phys/eco_frozen.tcl` passes (all 855 clock nets' wires,
the supply shapes and the macros as they were; run record *ECO
rehearsals*, Clock wires held). ECO 2 with it ended its detailed route
at 74 markers (46 without the hold) and was still in its antenna rounds
when this revision was committed.

The rebuild from the frozen netlist with the committed flow (run record
*Rebuild from the floorplan*): 382 overflow and -2.91 ns at the global
route, and the detailed route ended at 545 markers after fifteen passes
(862 antenna nets). Its repair stage found 14,428 slew pins on the
extracted parasitics (3,720 on the lifted run's route, whose global-routing
stage still repaired), sent 14,069 nets to the router again and stood at
9,058 markers after nine passes; it was stopped as not converging. So the
finish stage and sign-off of a rebuild have not been run, and the
committed flow does not yet rebuild the recorded result: the electrical
repair needs a place before the detailed route that does not detour its
nets, which comes back to the room that the global route lacks in the
north macro row.
