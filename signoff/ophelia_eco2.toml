include = "signoff/ophelia.limits.toml"
design = "build/eco2/design.json"

[vars]
build = "build/ophelia_eco2"
start = "build/ophelia_eco1/6_final.odb"

[files]
synth = "build/eco2/1_synth.v"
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

# Clock crossings of the register bridge
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.request_toggle", "u_ahb.answer_toggle"]
stages = 3
reason = "the request and answer toggles pass three flops on the receiving side (doc/spec.rst, Clocks and resets)"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.released", "u_core_reset.u_sync.stage"]
modes = ["func"]
reason = "the core reset pin asserts asynchronously and releases through the core's reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_bus_reset.released", "u_core_reset.released"]
modes = ["func"]
reason = "each domain's synchronized reset reaches the other domain only through a two-flop synchronizer, where it clears that half of the bridge between accesses"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.held_write", "u_ahb.held_size", "u_ahb.held_addr"]
to = ["u_ahb.request_write", "u_ahb.request_size", "u_ahb.request_addr"]
modes = ["func"]
reason = "the core loads its copies of the held access only in the cycle the request toggle leaves its three-flop synchronizer, and the held words do not change between the take of an access and its answer"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.request_wdata"]
modes = ["func"]
reason = "the held write data reaches the register file's flops only through a write enable that follows the synchronized request toggle"

[[crossing]]
scheme = "qualified"
from = ["u_regs.response_error", "u_regs.response_rdata"]
to = ["u_ahb.ahb_rdata", "u_ahb.ahb_readyout", "u_ahb.ahb_resp"]
modes = ["func"]
reason = "the held answer is taken on ahb_clk only once the answer toggle has passed its three-flop synchronizer"

# Constant flops that synthesis removes
[[retimed]]
registers = [
  "g_lane[0].u_lane.product_sum[0][0]",
  "g_lane[0].u_lane.product_sum[0][1]",
  "g_lane[0].u_lane.product_sum[0][2]",
  "g_lane[0].u_lane.product_sum[0][3]",
  "g_lane[0].u_lane.product_sum[1][0]",
  "g_lane[0].u_lane.product_sum[1][1]",
  "g_lane[0].u_lane.product_sum[1][2]",
  "g_lane[0].u_lane.product_sum[1][3]",
  "g_lane[0].u_lane.product_sum[2][0]",
  "g_lane[0].u_lane.product_sum[2][1]",
  "g_lane[0].u_lane.product_sum[2][2]",
  "g_lane[0].u_lane.product_sum[2][3]",
  "g_lane[0].u_lane.u_cordic.stage_vector[0][13]",
  "g_lane[0].u_lane.u_cordic.stage_vector[1][2]",
  "g_lane[0].u_lane.u_cordic.stage_vector[2][0]",
  "g_lane[0].u_lane.u_cordic.stage_vector[3][0]",
  "g_lane[0].u_lane.u_cordic.stage_vector[4][0]",
  "g_lane[0].u_lane.u_cordic.stage_vector[5][0]",
  "g_lane[0].u_lane.u_cordic.stage_vector[6][0]",
  "g_lane[0].u_lane.u_cordic.stage_vector[7][0]",
  "g_lane[1].u_lane.product_sum[0][0]",
  "g_lane[1].u_lane.product_sum[0][1]",
  "g_lane[1].u_lane.product_sum[0][2]",
  "g_lane[1].u_lane.product_sum[0][3]",
  "g_lane[1].u_lane.product_sum[1][0]",
  "g_lane[1].u_lane.product_sum[1][1]",
  "g_lane[1].u_lane.product_sum[1][2]",
  "g_lane[1].u_lane.product_sum[1][3]",
  "g_lane[1].u_lane.product_sum[2][0]",
  "g_lane[1].u_lane.product_sum[2][1]",
  "g_lane[1].u_lane.product_sum[2][2]",
  "g_lane[1].u_lane.product_sum[2][3]",
  "g_lane[1].u_lane.u_cordic.stage_vector[0][13]",
  "g_lane[1].u_lane.u_cordic.stage_vector[1][2]",
  "g_lane[1].u_lane.u_cordic.stage_vector[2][0]",
  "g_lane[1].u_lane.u_cordic.stage_vector[3][0]",
  "g_lane[1].u_lane.u_cordic.stage_vector[4][0]",
  "g_lane[1].u_lane.u_cordic.stage_vector[5][0]",
  "g_lane[1].u_lane.u_cordic.stage_vector[6][0]",
  "g_lane[1].u_lane.u_cordic.stage_vector[7][0]",
  "u_refine.axis[28]",
  "u_refine.axis[64]",
  "u_refine.product_sum[0]",
  "u_refine.product_sum[1]",
  "u_refine.product_sum[23]",
  "u_refine.product_sum[24]",
  "u_refine.product_sum[25]",
  "u_refine.product_sum[2]"
]
reason = "these flops hold constant bits (the CORDIC angle's parity and fixed bits after each rotation, the low bits of the lanes' and the refinement's carry-save products, where the Booth rows put zeros) and have no reset, so synthesis replaces each by its constant; the bench runs check the values that they feed"

# Cells and inputs the structure check would flag
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches on the launching clock where a scan chain passes between clk and ahb_clk"

[[allow]]
what = "unread_input"
names = ["ahb_trans[0]", "hit_data[58]", "hit_data[59]", "hit_data[60]", "hit_data[61]"]
reason = "AHB-Lite's ahb_trans[0] only tells BUSY from IDLE and SEQ from NONSEQ, which this single-beat slave treats alike; hit_data[61:58] are unused bits of a hit beat (doc/spec.rst, Framing and the hit buffer)"

# Faults planted by hand
# The patches change the base revision's rtl/, and make carries the change
# into this revision's copy before the bench runs. The crossings fault's
# netlist is synthesized from the base sources, whose bridge this revision
# leaves as it is.
[[fault]]
patch = "tests/faults/request_toggle_kept.patch"
build = "make eco2-src"
fails = "bench:run/test=reset_core,case_dir=cases"

[[fault]]
patch = "tests/faults/request_sync_two_stages.patch"
build = "bash tests/faults/crossings_db.sh $build"
fails = "crossings:synchroniser/u_ahb.request_toggle"

# The ECO starts from ECO 1's routed database and keeps its pins, outline,
# clock tree and the met5 supply straps with their vias
[frozen]
start = "$start"
keep = ["pins", "outline", "clock_tree"]
layers = ["met5", "via4"]
except = ["u_regs.charge_clip*"]
reason = "the twelve flops of the CLIP register join the clock leaf and the scan chain of the neighbouring register-file flops"

# cells of the start database that the ECO may move
[[goal]]
figure = "cells_moved"
max = 300
