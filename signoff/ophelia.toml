include = "signoff/ophelia.limits.toml"
design = "design.json"

[vars]
build = "build/ophelia"

[files]
synth = "$build/1_synth.v"
odb = "$build/6_final.odb"
gds = "$build/6_final.gds"

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/flow/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[timing.macro_pin]]
name = ["*/u_macro/addr0[*]", "*/u_macro/addr1[*]", "*/u_macro/wmask0[*]"]
reason = "the SRAM's typical-only Liberty limits these inputs to 0.04 ns of transition, which no cell of the kit drives at the slow corner; its setup and hold tables are flat in slew, so the pins are held to the SDC's 0.5 ns"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flops are swapped for scan flops at the floorplan and the chains are stitched by location after global placement"

[[coverage.exclude]]
module = "ophelia_cordic"
text = ["default: value = 16'd0;"]
reason = "atan() is only called with the constant indices 0 to 9 (iteration 0 in the first stage, 1 to 8 in rotate and 9 after the last register), so the default arm for 10 to 15 cannot be reached"
