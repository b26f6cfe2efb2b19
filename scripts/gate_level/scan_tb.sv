// Scan shift bench for the gate-level netlist

`timescale 1ns / 1ps

module scan_tb;

  localparam int MAX_CYCLES = 65536;

  logic        tester_clock = 1'b0;
  logic [7:0]  scan_in = '0;
  wire  [7:0]  scan_out;

  wire         hit_ready;
  wire         res_valid;
  wire         res_last;
  wire  [63:0] res_data;
  wire         ahb_readyout;
  wire         ahb_resp;
  wire  [31:0] ahb_rdata;

  logic [7:0]  pattern [0:MAX_CYCLES-1];
  int          cycles;
  int          handle;
  string       pattern_file;
  string       out_file;

  // Both clock pins come from the one tester clock
  ophelia dut (
    .clk          (tester_clock),
    .ahb_clk      (tester_clock),
    .rst_n        (1'b1),
    .ahb_resetn   (1'b1),
    .test_mode    (1'b1),
    .scan_en      (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .hit_valid    (1'b0),
    .hit_ready    (hit_ready),
    .hit_data     (64'd0),
    .res_valid    (res_valid),
    .res_ready    (1'b0),
    .res_data     (res_data),
    .res_last     (res_last),
    .ahb_sel      (1'b0),
    .ahb_addr     (12'd0),
    .ahb_trans    (2'd0),
    .ahb_write    (1'b0),
    .ahb_size     (3'd0),
    .ahb_wdata    (32'd0),
    .ahb_ready    (1'b1),
    .ahb_readyout (ahb_readyout),
    .ahb_resp     (ahb_resp),
    .ahb_rdata    (ahb_rdata)
  );

  // 25 MHz shift: scan_in changes 10 ns after each rising edge, and
  // scan_out is sampled 1 ns before the next one.
  initial begin
    if (!$value$plusargs("patterns=%s", pattern_file) || !$value$plusargs("out=%s", out_file)
        || !$value$plusargs("cycles=%d", cycles)) begin
      $fatal(1, "scan_tb needs +patterns=, +out= and +cycles=");
    end
    if (cycles < 1 || cycles > MAX_CYCLES) begin
      $fatal(1, "cycles %0d out of range", cycles);
    end
    $readmemh(pattern_file, pattern, 0, cycles - 1);
    handle = $fopen(out_file, "w");
    if (handle == 0) begin
      $fatal(1, "cannot write %s", out_file);
    end

    #40;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      tester_clock = 1'b1;
      #10;
      scan_in = pattern[cycle];
      #10;
      tester_clock = 1'b0;
      #19;
      $fwrite(handle, "%b\n", scan_out);
      #1;
    end
    $fwrite(handle, "end\n");
    $fclose(handle);
    $finish;
  end

endmodule
