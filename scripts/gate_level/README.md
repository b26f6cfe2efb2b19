# Gate-level scan and reset simulations

These two checks run on a flat gate-level netlist of `ophelia` with the kit's
cell models. Sign-off does not simulate scan shift or judge unknown values
after reset, so we cover both here. Both read the netlist named by
`GATE_NETLIST`, which defaults to the routed netlist
`build/ophelia/6_final.v`, and write only under `build/scan/`.

| Target | Script | Simulator | Verdict line |
|---|---|---|---|
| `make scan-sim` | `scan_sim.py` | Icarus (Verilator with `--simulator verilator`) | `SCAN-SIM PASS` |
| `make xcheck` | `xcheck.py` | Icarus | `XCHECK PASS` |

Any other ending, a missing file, a tool that fails or a time-out exits
non-zero. A placed netlist can be checked as well, for example
`make scan-sim GATE_NETLIST=build/scan/placed.v`, after writing it from
`build/ophelia/3_place.odb` with OpenROAD's `write_verilog`.

## Scan shift

The script first traces every chain in the netlist itself. It starts at
`scan_in[i]`, follows each scan flop's `SCD` to its `Q` and each lockup
latch's `D` to its `Q`, and passes through buffers and inverters on the way,
including clock tree cells. A hop that reaches no scan input, reaches two, or
reaches a flop already on a chain is reported as a broken, forked or merged
chain, and the chain must end on `scan_out[i]`. Every scan flop must be on a
chain. Flops that no chain reaches are followed as well, so that a closed
loop among them is named. No flop may be left without a scan input, and
every `SCE` must come from `scan_en`. Fill, tap, decap and diode cells have no logic and
are skipped.

The trace also gives the number of shift clocks each chain should take. Every
rising-edge flop adds one clock, and a lockup latch that is open while its
clock is low adds none. Falling-edge flops and other latches are counted by
the phase in which they take their data.

The bench then runs the netlist in shift mode: `test_mode` and `scan_en`
high, both resets held high, and `clk` and `ahb_clk` driven from one 25 MHz
clock. `scan_in` changes 10 ns after each rising edge and `scan_out` is
sampled 1 ns before the next. Each chain gets its own pseudo-random pattern,
shifted for the longest chain plus 256 clocks. A chain passes only if its
`scan_out` repeats its pattern from exactly its own length onwards, and at no
other delay. Icarus starts every flop unknown, so any output that is still X
after that many clocks fails as well.

The SRAM macros are replaced by an empty module (`sram_blackbox.sv`), since
shift never uses them.

## Unknown values after reset

The bench starts every flop unknown, holds `rst_n` low for 150 ns and
`ahb_resetn` for 161 ns with both clocks running (`clk` at 13.333 ns and
`ahb_clk` at 20 ns, 3 ns apart), with `test_mode` and `scan_en` low,
`hit_valid` low, the AHB port idle and `res_ready` high. Each reset
synchronizer releases on the second rising edge after its pin rises. From the
falling edge that follows, `hit_ready`, `res_valid` and `res_last` (after
`rst_n`) and `ahb_readyout` and `ahb_resp` (after `ahb_resetn`) are checked
for X and Z on every edge of both clocks until the end of the run.

After the bank sweep the bench reads `ID` at address 0x000 and expects
0x4F52_0102 with an OKAY response. It then sends a start marker, two hits and
an end marker, and expects four result beats with no unknown bits in
`res_data` and `res_last` on the fourth only. The run ends 200 cycles later.

The kit's SRAM model is used, with its access messages turned off by a
`defparam` for each macro.

## Run-time copies

Both scripts simulate a copy of the netlist in their build folder, never the
file itself.

- The scan enable buffer tree gives each buffer the name of the net that it
  drives. Verilog keeps nets and instances in one name space, and both
  simulators reject the clash, so the copy appends `_cell` to each such
  instance name. The script prints how many it renamed.
- The kit's SRAM model reads its `mem` array in a `$display` above the line
  that declares it, which Icarus rejects. `xcheck.py` writes a copy of the
  model with that one declaration moved up.

## Bad inputs

Each check has a run on a broken copy of the netlist that must fail. The
copies are written to the build folder.

| Command | Fault | Expected result |
|---|---|---|
| `python3 scripts/gate_level/scan_sim.py --netlist build/ophelia/6_final.v --build build/scan/cut --fault cut` | the `SCD` of the middle flop of chain 3 tied low | chain 3 broken, its pattern reaches no output, `SCAN-SIM FAIL` |
| `python3 scripts/gate_level/scan_sim.py --netlist build/ophelia/6_final.v --build build/scan/swap --fault swap` | the `SCD` nets of one flop in chain 2 and one in chain 5 exchanged | chains 2 and 5 end on each other's outputs, `SCAN-SIM FAIL` |
| `python3 scripts/gate_level/xcheck.py --netlist build/ophelia/6_final.v --build build/scan/noreset --fault reset` | the asynchronous set of the flop that drives `ahb_readyout` tied off | `ahb_readyout` stays X, `XCHECK FAIL` |

Note that exchanging two neighbouring flops of one chain leaves a working
shift register of the same length, which no shift test can tell apart, so
the swap fault crosses two chains.
