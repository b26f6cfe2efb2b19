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
on the 50 MHz fabric clock.

![Placed design at two lanes: ten macros in five columns, the central channel between the rows](runs/placement/layout.png)

## Targets and results

Figures come from commit `2b8054a`: the bench, mutants, trial synthesis,
placement and early global routing were run on it (`make test` from a clean
clone, and the runs recorded in `runs/`). Nothing is routed yet, so no
sign-off figure exists for timing, power, drop, DRC or LVS.

| Target | Specification | Measured | Where |
|---|---|---|---|
| Core clock at ss_100C_1v60, 5% OCV, 0.4 ns uncertainty | 13.333 ns, no negative slack | WNS -0.09 ns after placement (placement parasitics); -2.03 ns at early global routing | `runs/placement.rst` |
| Hold at the fast corner | no negative slack | +0.09 ns after placement | `runs/placement.rst` |
| End marker to result, 512 hits | at most 2,048 cycles | 1,755 cycles | bench `workload` |
| Hit throughput | 64 / `LANES` cycles a hit | 30.5 cycles a hit at two lanes, 1.5% stall cycles | bench `workload` |
| Cell count | about 38,000 | 51,202 logic cells at two lanes | `runs/lanes.rst` |
| Starting utilization | 44% | 44.3% (synthesized cells over core less macros) | `doc/spec.rst`, Floorplan |
| Outline | about 1.4:1, long west to east | 2,380.5 x 1,686.4 um, 1.41:1 | `doc/spec.rst`, Floorplan |
| Pins | hits west, results east, AHB north, clocks, resets and scan south | as specified | floorplan check in CI |
| Signals on met1 to met4, power on met5 | | as specified in the flow | floorplan check in CI |
| Bench on RTL | every run passes | 12 of 12 | `signoff --only bench` |
| Mutants | 85% of 30, 70% of 20 in control | 30 of 30, 20 of 20 | `signoff --only mutants` |
| Static IR drop | 3% per rail | not run | |
| Routing, antennas, DRC, LVS | clean | not run | |

## Documents

- `doc/spec.rst`: the specification (units, number formats, operation,
  clocks, resets, scan, floorplan and power grid)
- `doc/interface.rst`: ports, registers and what happens where requests meet
- `doc/design_review.rst`: the design review's findings and what covers them
- `doc/integration.rst`: what the chip must provide around the block
- `runs/`: the table of runs and a record of each run that decided something

## Tools

The project needs the machine's `signoff` command, which is its sign-off:
only `SIGNOFF PASS` from `signoff run signoff/ophelia.toml` means signed off.
It also needs Yosys (with `read_slang`), OpenROAD, OpenSTA, Verilator 5,
Icarus Verilog, KLayout, Python 3 and the sky130A PDK under `$PDK_ROOT`, all
used where they are installed.

## Use

| command | what it does |
|---|---|
| `make test` | what CI runs (`.ci/run`): sign-off of the sources, bench and mutants, the flow through placement, the early sign-off and the floorplan check |
| `make model` | the model's self-test, the fold study and the test cases in `tests/cases/` |
| `make bench` | `signoff run --only lock,design,bench` |
| `make synth floorplan place` | the flow's stages into `build/ophelia/` |

`build/` is a scratch folder and may be a link to a cache.

## Status

The design is not signed off. Closed in this revision: the specification,
interface and review table, the bit-exact model and its cases, the full RTL
at two lanes (chosen by trial synthesis), the bench with every run passing,
mutants, the constraints for both modes, and the flow through placement on
the designed floorplan with the worst slack within 5% of the period.

Open, each listed in `signoff/pending` with its figure:

- Early global routing overflows on met1 and met2 (133,124 in all) across
  the central channel. The floorplan must be reworked before routing.
- One bounded crossing (AHB address to the register file's read data) is
  0.09 ns over its 10 ns bound after placement.
- The clock tree, routing, GDS and every check that needs them (gate-level
  simulation, equivalence, crossings, extracted timing, power, drop, DRC,
  LVS) have not been run.
- The cell count is 51,202 against the planned 38,000.
- Coverage: lines 92.8%, branches 87.0% against 90% (`signoff --only
  coverage`). RTL freeze has not been declared.

Known weaknesses of the verification: two faults planted by hand in the
bridge (no clear of the request toggle on a core reset, and a request
synchronizer of two flops instead of three) were not caught by any bench run,
because in zero-delay simulation a repeated access falls inside the sweep and
is refused, and metastability is not modelled. A scratch bench (not kept in
the repository) with a randomly late first synchronizer stage caught the
second one. Neither fault is in the design.

The sign-off timing will be flat timing, since the block has one level.
