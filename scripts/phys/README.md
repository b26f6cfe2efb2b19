# Physical reports

These three reports cover the plan's floorplan, size and clock figures that
sign-off does not measure. Each runs in OpenROAD on one thread, prints its
figures and a PASS or FAIL line for every target, and exits non-zero on a
miss or when it cannot read an input. The output is also kept in
`build/phys/REVISION/NAME.rpt` (REVISION is base unless given).

| Target | Figures | Passes when |
|---|---|---|
| `make utilization` | starting utilization, utilization by region, aspect ratio | starting figure 42 to 46% (plan 44%), aspect 1.3 to 1.5 (plan 1.4) |
| `make cell-count` | logic cells of the synthesized netlist and of the database, with the cells added by the flow | both at most 57,724 (the frozen netlist's 52,477 and 10%) |
| `make clock-skew` | insertion delay and skew of `clk` and `ahb_clk` by sink group, worst pair | skew at most 0.4 ns for each clock over all its sinks |

| Variable | Default |
|---|---|
| `PHYS_DB` | `build/ophelia/6_final.odb` |
| `PHYS_SYNTH` | `build/ophelia/1_synth.v` |
| `PHYS_SPEF` | `<database>_slow.spef`, else `<database>.spef`, when one exists |

Until the flow writes the final database, the reports can be run on an
earlier stage, for example `make clock-skew PHYS_DB=build/ophelia/4_cts.odb`.

## Utilization

Utilization is measured as in the specification (Floorplan): standard-cell
area over the core area less the macro footprints. The starting figure takes
the synthesized netlist before scan, linked with the flow's LEF, so every flop
counts at its own size. It is divided by the free core area of the database.

On the database, fill, tap, decap and antenna diode cells are left out. The
regions are derived from the placed SRAM macros. Macros that overlap in x
form a column, and the half of the core that a macro sits in gives its row.
The central channel spans the core's width between the rows. A vertical
channel runs between two columns (or a column and the core edge) from the
core edge to the central channel, and its south and north halves are also
reported apart. The widest channel between two columns is labelled the
register channel. A cell that crosses a region boundary is split by area.
The regions must cover the free core area exactly, so a macro that leaves a
gap at a core edge makes the report fail instead of dropping that area.

## Cell count

A logic cell is any standard cell except fill, tap, decap and diode cells.
A cell of the database whose instance name is in the synthesized netlist
counts as synthesized, because resized and scan-swapped cells keep their
names. The flow's own cells are listed in three groups:

- clock-tree buffers and inverters, found by walking back from every clock
  pin (and the SRAM `clk0` and `clk1` pins) through buffers, inverters and
  clock gates, plus the tree's dummy loads,
- repair buffers and inverters, which are the other cells with one input and
  one output,
- other added cells, such as lockup latches and tie cells.

The synthesized line also gives its buffers, inverters and tie cells, since
some counts of logic cells leave them out.

## Clock skew

The database is timed at ss_100C_1v60 (the cells' Liberty and the flow's slow
copy of the SRAM view) with `constraints/func.sdc`, read with
`::clock_tree_built` set, so that clocks are propagated, and `::scan_free`
cleared, so that the test pins are held. Parasitics come from the SPEF when
one is given, and every driver on a clock net must be annotated from it. A
SPEF older than the database is refused. Without a SPEF, parasitics are
estimated from placement, and the report says which it used.

The sinks are every register clock pin (flops, latches and the SRAM `clk0`
and `clk1` pins) and the `CLK` pin of every clock gate. Each sink is measured
at the transition that the clock's rising edge causes there. The earliest
arrival uses the early derate and the latest the late one, so the skew
(latest minus earliest over all sinks) contains the derate spread of the
common tree. The column `late_spread_ns` is the spread of the late arrivals
alone. The groups are registers, clock gates, macros and port registers.
A port register has a data pin in the fanout of an input port, or starts a
path to an output port. The clock ports and the scan ports are not counted
for this. Every sink's two arrivals are listed in `build/phys/clock_sinks.rpt`.

Note that a clock gate's `CLK` pin sits above the registers that it drives,
so it is earlier than they are by the gate and its subtree.

## Failing inputs

Each report has been seen to fail on the inputs below.

```
# cannot read: no final database yet
make utilization

# starting figure: every flop at its scan twin's size, about a tenth more area
mkdir -p build/phys/bad
sed -E 's/sky130_fd_sc_hd__df(xtp|rtp|stp)_/sky130_fd_sc_hd__sdf\1_/' build/ophelia/1_synth.v > build/phys/bad/synth_scan_sized.v
make utilization PHYS_DB=build/ophelia/3_place.odb PHYS_SYNTH=build/phys/bad/synth_scan_sized.v

# aspect ratio: a square die
printf '%s\n' 'read_db build/ophelia/3_place.odb' 'set die [[ord::get_db_block] getDieArea]' \
    '$die init [$die xMin] [$die yMin] [$die xMax] [expr {[$die yMin] + [$die dx]}]' \
    '[ord::get_db_block] setDieArea $die' 'write_db build/phys/bad/square_die.odb' \
    | openroad -no_init -no_splash -exit /dev/stdin
make utilization PHYS_DB=build/phys/bad/square_die.odb

# cell count: the design itself, at two lanes
make cell-count PHYS_DB=build/ophelia/3_place.odb

# skew: the placed design has no clock tree yet
make clock-skew PHYS_DB=build/ophelia/3_place.odb

# parasitics: a SPEF older than the database
touch -d 2000-01-01 build/phys/bad/stale.spef
make clock-skew PHYS_DB=build/ophelia/3_place.odb PHYS_SPEF=build/phys/bad/stale.spef
```

## ECO frozen wires

`eco_frozen.tcl` compares an ECO's database (`PHYS_DB`) with its start
database (`PHYS_START`): the wires of every clock net, except the leaves
that gained new flops, the clock-tree cells' placements, every supply shape
and the macro placements. `make eco-frozen` runs it for both ECOs. It
fails on a copy with an added clock wire, with one clock-wire point moved,
with a VGND shape deleted, and with a macro moved by one row.

## Congestion markers by region

`scripts/phys/marker_regions.py REPORT [REGION ...]` (Python, no OpenROAD)
sorts the congestion markers that the early global route writes
(`congestion_markers.rpt` of `make route-early`) by the region under each
marker's centre: the central channel, and in each macro row the hit-buffer
column, the four bank columns and the vertical channels. With region names
it also counts the nets named in those markers by unit, each bank's SRAM
wrapper apart. The column edges are those of the routable floorplan and
the variants derived from it. It is a report, not a check: it exits
non-zero only when the report has no markers or a marker it cannot read
(seen on a file without markers).

## Router markers at the macro edges

`scripts/phys/marker_edges.py REPORT` (Python, no OpenROAD) sorts the
detailed router's markers (`route_drc.rpt` of the routing stage) by type,
layer and position: at the west, east, south or north edge of the macro
whose outline a marker lies within 3 um of, over a macro, or in the logic,
and counts the markers that name a macro or its pins. The macro outlines
are those of the `wide` floorplan. It is a report, not a check: it exits
non-zero only when the report has no markers or a marker without a box
(seen on a one-marker file without its box).

## Pin access at a turned SRAM

`scripts/phys/pin_access/run.sh NAME LEF WEST EAST` builds a small case
in `build/pin_access/NAME/`: one SRAM turned R90 as in the north row, the
89 flops that drive or read its used pins, the block's rails and channel
straps, and met4 tracks in two patterns, WEST and EAST um inside the
macro's west and east edges. It places, routes (ten passes, four threads)
and counts the router's markers by macro edge, layer and type
(`markers.py`, which stops on a marker it cannot read). A run takes a few
minutes, so abstracts and track depths are compared here before the full
design is routed.

## A new SRAM abstract on an existing database

`DB=... LEF=... OUT=... openroad -exit scripts/phys/reabstract.tcl` gives
the SRAM instances of a database the master of another abstract with the
same pins, keeping the module hierarchy, placement and global-route
guides. It serves to route an existing global route with a changed
abstract. The flow itself reads its abstract from the floorplan on.
