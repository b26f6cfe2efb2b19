#!/usr/bin/env python3
# Pin-access test case: one SRAM whose used pins are driven or read by flops
import sys

INPUTS = [("clk0", 1), ("csb0", 1), ("web0", 1), ("wmask0", 4), ("addr0", 9), ("din0", 32),
          ("clk1", 1), ("csb1", 1), ("addr1", 9)]

lines = ["module pin_access (input clk, input [127:0] in, output [31:0] out);", "  wire [31:0] dout1;"]
connections = []
bit = 0
for name, width in INPUTS:
    if name.startswith("clk"):
        connections.append(".%s(clk)" % name)
        continue
    lines.append("  wire [%d:0] %s_q;" % (width - 1, name))
    for index in range(width):
        lines.append("  sky130_fd_sc_hd__dfxtp_1 f_%s_%d (.CLK(clk), .D(in[%d]), .Q(%s_q[%d]));" % (name, index, bit, name, index))
        bit += 1
    connections.append(".%s(%s_q)" % (name, name))
for index in range(32):
    lines.append("  sky130_fd_sc_hd__dfxtp_1 f_dout1_%d (.CLK(clk), .D(dout1[%d]), .Q(out[%d]));" % (index, index, index))
connections += [".dout1(dout1)", ".dout0()"]
lines.append("  sky130_sram_2kbyte_1rw1r_32x512_8 u_sram (%s);" % ", ".join(connections))
lines.append("endmodule")
open(sys.argv[1], "w").write("\n".join(lines) + "\n")
