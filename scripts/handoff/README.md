# Hand-off check

`check_views.py` holds one revision's hand-off folder to the database that it
was written from. `make handoff-check` runs it on the base revision and on
ECO 2 and fails if either fails. It prints a line for every item and ends
with `HANDOFF-CHECK PASS` or `HANDOFF-CHECK FAIL`. A missing file, a database
that OpenROAD cannot read or a view that cannot be parsed is a failure.

The database's ports, outline, nets and masters are dumped by
`database.tcl` in OpenROAD. The views are then read as text, and the GDS
with KLayout, so the script runs under `$PYTHON_EXE`.

| View | Held to the database |
|---|---|
| every file of the list in the integration notes | present and not empty |
| LEF | macro name, `SIZE` equal to the die, every port with its direction, supplies as `USE POWER` or `GROUND` |
| GDS | one top cell of the design's name, whose bounding box over all layers equals the die, and one instance for each instance of the database |
| final netlist, with and without supplies | every port with its direction, one instance for each instance of the database |
| synthesized netlist | every signal port with its direction |
| Liberty, each corner | library name, `nom_voltage` and `nom_temperature` of the corner, area of the die, signal pins with directions, supplies as `pg_pin`, `clock : true` on exactly the SDC's clocks, setup and hold arcs on each clock |
| Liberty, all corners | the median clock-to-output delay falls from the slow corner to the fast one |
| SPEF, each corner | `*DESIGN`, ports with directions, a `*D_NET` for every net with two or more pins and none for a net that the database lacks |
| SPEF, all corners | the total net capacitance falls from the slow corner (max rules) to the fast one (min rules) |
| SDC, each mode | every specified clock with its period on an input port, and no other clock |
| sign-off report | the design's top, and the database's and the GDS's SHA-256 among the run's inputs |
| sign-off, project checks | timing, drop, DRC and LVS reports beside it, and each project report with its verdict lines |

The median clock-to-output test catches a model that was written in a
session with several corners loaded, where the fast view takes the slow
corner's clock-to-output.

Before the sign-off runs exist, `make handoff-check HANDOFF_CHECK_FLAGS=--views-only`
checks the views alone.

## Bad inputs

`--fault NAME` checks a copy of the folder, made under `--scratch`, with one
fault planted. Every fault must end in `HANDOFF-CHECK FAIL` with the line
named below.

| Fault | Change | Failing line |
|---|---|---|
| `lef-pin` | `hit_data[5]` removed from the LEF | LEF ports, missing `hit_data[5]` |
| `gds-size` | the boundary layer 235/4 widened by 10 um | GDS bounding box |
| `liberty-clock` | `clock : true` removed from `clk` at the slow corner | Liberty clock pins |
| `liberty-corner` | the slow model copied over the fast one | fast corner's conditions, and the clock-to-output order |
| `spef-net` | the second `*D_NET` removed from the slow SPEF | SPEF nets, missing one |
| `sdc-period` | `clk` at 15.0 ns in the functional SDC | functional clock period |
| `netlist-port` | the `rst_n` declaration removed from the final netlist | netlist ports, missing `rst_n` |
| `missing` | the shift SDC removed | present |

```
$PYTHON_EXE scripts/handoff/check_views.py --design ophelia --revision base \
    --db build/ophelia/6_final.odb --views build/handoff/base \
    --corner ss_100C_1v60 --corner tt_025C_1v80 --corner ff_n40C_1v95 \
    --clock func:clk=13.333 --clock func:ahb_clk=20.0 --clock shift:clk=40.0 --clock shift:ahb_clk=40.0 \
    --scratch build/gds/faults --fault lef-pin
```
