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

![Placement density after the clock tree: ten macros in five columns, the central channel between the rows](runs/route/layout.png)

## Targets and results

Figures come from the flow at commit `b512b4a` and later commits of this
revision (runs recorded in `runs/`). The design has a clock tree and a global
route. Detailed routing, the GDS and the full sign-off run are the next step,
so no sign-off figure exists yet for extracted timing, power, drop, DRC or
LVS.

| Target | Specification | Measured | Where |
|---|---|---|---|
| Core clock at ss_100C_1v60, 5% OCV, 0.4 ns uncertainty | 13.333 ns, no negative slack | +0.42 ns after the clock tree (placement parasitics); -6.03 ns at the global route, in bank 7's read-modify-write path | `runs/route.rst` |
| Hold at the fast corner | no negative slack | +0.08 ns after the clock tree (placement parasitics) | `runs/route.rst` |
| End marker to result, 512 hits | at most 2,048 cycles | 1,755 cycles | bench `workload` |
| Hit throughput | 64 / `LANES` cycles a hit | 30.5 cycles a hit at two lanes, 1.5% stall cycles | bench `workload` |
| Cell count | about 38,000 | 52,447 synthesized, 65,692 after the clock tree (13,483 repair buffers) | `make cell-count` |
| Starting utilization | 44% | 29.6% (synthesized cells over core less macros) | `make utilization`, `runs/floorplan.rst` |
| Outline | about 1.4:1, long west to east | 2,442.6 x 1,863.2 um, 1.31:1 | `doc/spec.rst`, Floorplan |
| Pins | hits west, results east, AHB north, clocks, resets and scan south | as specified | floorplan check in CI |
| Signals on met1 to met4, power on met5 | | as set in the flow | floorplan check in CI |
| Global routing | no overflow | 2,631 overflow at 48% of the tracks | `runs/route.rst` |
| Bench on RTL | every run passes | 12 of 12 | `signoff --only bench` |
| Coverage | 90% of lines and branches | 100% of 1,426 lines and of 794 branches, one exclusion | `signoff --only coverage` |
| Mutants | 85% of 30, 70% of 20 in control | 30 of 30, 20 of 20 | `signoff --only mutants` |
| Scan | eight balanced chains, every chain shifts | 8 chains of 1,022 or 1,023 flops, all pass on the clock-tree netlist | `make scan-sim` |
| No unknown control output after reset | | passes on the clock-tree netlist | `make xcheck` |
| Clock skew | | `clk` 2.31 ns over all sinks (1.16 ns over registers), `ahb_clk` 0.32 ns, placement parasitics | `make clock-skew` |
| Static IR drop | 3% per rail | not run | |
| Routing, antennas, DRC, LVS | clean | not run | |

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
| `make signoff` | every stage from a clean checkout to GDS, the full sign-off run recorded in `runs/signoff.csv`, then the project's own checks below (about three hours) |
| `make synth floorplan place cts route finish gds` | the flow's stages into `build/ophelia/` |
| `make scan-sim`, `make xcheck` | shift through every scan chain, and the four-state reset simulation, on the routed netlist |
| `make utilization`, `make cell-count`, `make clock-skew` | the plan's utilization by region and the outline, cells against the planned 38,000, and skew and insertion delay of each clock |
| `make handoff` | netlists, abstract LEF, Liberty for each corner, SPEF, SDCs and GDS in `build/handoff/` |
| `make model` | the model's self-test, the fold study and the test cases in `tests/cases/` |

`build/` is a scratch folder and may be a link to a cache.

## RTL freeze

The RTL is frozen at commit `79ffef2`. A later change to `rtl/` needs a
reason from a report, a review finding or a failing test, written in its
commit message. At the plan's 44% starting utilization the measured cell
area (474,994 um2 before scan) gives a die of 2,380.5 x 1,692.3 um
(`die_area_um2` 4,028,516, 1.41:1). That outline does not route, and the
block is built on 2,442.6 x 1,863.2 um (`doc/spec.rst`, Floorplan and RTL
freeze).

## Status

The design is not signed off. Closed in this revision: coverage at 100% in
CI, the bridge's register decode moved into the core domain (the bounded
crossing now has 6.9 ns to spare), RTL freeze, a floorplan whose global
route leaves 2,631 overflow instead of the plan's 133,124, the clock tree,
the routing, finish, GDS and hand-off stages, and the project's own checks
(scan shift, four-state reset, utilization, cell count, clock skew), each
seen to fail on a bad input.

Open, each listed in `signoff/pending` with its figure:

- Global routing ends with 2,631 overflow, at the central channel's south
  edge, for a cause not yet found (`runs/route.rst`).
- Setup at the global route is -6.03 ns: repair on global-route parasitics
  did not finish and is left out of the routing stage.
- The starting utilization (29.6% against 44%), the outline (1.31:1 against
  about 1.4:1) and the cell count (52,447 against about 38,000) miss the
  plan, because the plan's outline does not route at this cell count.
- `clk` skew is 2.31 ns over all sinks, since the tree builder does not
  balance the gated branches against the free ones.
- Detailed routing, the GDS and the full sign-off run (`make signoff`) have
  not finished in this revision, so every check that needs them is open.

Figures that rest on the SRAM's typical-only Liberty (its timing at the slow
and fast corners, and its power) are estimates wherever they are quoted.

Known weaknesses of the verification: two faults planted by hand in the
bridge (no clear of the request toggle on a core reset, and a request
synchronizer of two flops instead of three) were not caught by any bench run,
because in zero-delay simulation a repeated access falls inside the sweep and
is refused, and metastability is not modelled. Neither fault is in the
design. The copies of the held access in the core domain are sampled on
every edge, and their crossing is listed for sign-off as taken on its reason
alone, not verified.
