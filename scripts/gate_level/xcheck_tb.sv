// Four-state check of the control outputs after reset

`timescale 1ns / 1ps

module xcheck_tb;

  localparam real CORE_HALF = 6.6665;
  localparam real AHB_HALF = 10.0;
  localparam real AHB_PHASE = 3.0;
  localparam real RESET_LENGTH = 150.0;
  localparam real DRIVE_DELAY = 2.0;
  localparam int SYNC_EDGES = 2;
  localparam int SWEEP_LIMIT = 2000;
  localparam int RESULT_LIMIT = 4000;
  localparam int AHB_LIMIT = 64;
  localparam int REPORT_LIMIT = 10;
  parameter logic [31:0] ID_VALUE = 32'h4F52_0102;

  logic        clk = 1'b0;
  logic        ahb_clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        ahb_resetn = 1'b0;
  logic        hit_valid = 1'b0;
  logic [63:0] hit_data = '0;
  logic        res_ready = 1'b1;
  logic        ahb_sel = 1'b0;
  logic [11:0] ahb_addr = '0;
  logic [1:0]  ahb_trans = 2'b00;
  logic        ahb_write = 1'b0;
  logic [2:0]  ahb_size = 3'd2;
  logic [31:0] ahb_wdata = '0;

  wire         hit_ready;
  wire         res_valid;
  wire         res_last;
  wire  [63:0] res_data;
  wire         ahb_readyout;
  wire         ahb_resp;
  wire  [31:0] ahb_rdata;
  wire  [7:0]  scan_out;

  ophelia dut (
    .clk          (clk),
    .ahb_clk      (ahb_clk),
    .rst_n        (rst_n),
    .ahb_resetn   (ahb_resetn),
    .test_mode    (1'b0),
    .scan_en      (1'b0),
    .scan_in      (8'h00),
    .scan_out     (scan_out),
    .hit_valid    (hit_valid),
    .hit_ready    (hit_ready),
    .hit_data     (hit_data),
    .res_valid    (res_valid),
    .res_ready    (res_ready),
    .res_data     (res_data),
    .res_last     (res_last),
    .ahb_sel      (ahb_sel),
    .ahb_addr     (ahb_addr),
    .ahb_trans    (ahb_trans),
    .ahb_write    (ahb_write),
    .ahb_size     (ahb_size),
    .ahb_wdata    (ahb_wdata),
    .ahb_ready    (1'b1),
    .ahb_readyout (ahb_readyout),
    .ahb_resp     (ahb_resp),
    .ahb_rdata    (ahb_rdata)
  );

  `include "xcheck_sram.vh"

  // Clocks, asynchronous to each other
  always #(CORE_HALF) clk = !clk;

  initial begin
    #(AHB_PHASE);
    forever #(AHB_HALF) ahb_clk = !ahb_clk;
  end

  // Check windows
  // A reset synchronizer releases on the second rising edge after its pin
  // rises, so each window opens on the falling edge that follows.
  int  core_edges = 0;
  int  bus_edges = 0;
  bit  core_checked = 1'b0;
  bit  bus_checked = 1'b0;
  int  checks = 0;
  int  failures = 0;

  always @(posedge clk) begin
    if (rst_n) begin
      core_edges <= core_edges + 1;
    end
    if (rst_n && core_edges == SYNC_EDGES - 1) begin
      core_checked <= 1'b1;
    end
  end

  always @(posedge ahb_clk) begin
    if (ahb_resetn) begin
      bus_edges <= bus_edges + 1;
    end
    if (ahb_resetn && bus_edges == SYNC_EDGES - 1) begin
      bus_checked <= 1'b1;
    end
  end

  task automatic check_bit(input logic value, input string name);
    checks++;
    if (value !== 1'b0 && value !== 1'b1) begin
      failures++;
      if (failures <= REPORT_LIMIT) begin
        $display("xcheck: %0.3f ns: %s is %b", $realtime, name, value);
      end
    end
  endtask

  task automatic check_outputs();
    if (core_checked) begin
      check_bit(hit_ready, "hit_ready");
      check_bit(res_valid, "res_valid");
      check_bit(res_last, "res_last");
    end
    if (bus_checked) begin
      check_bit(ahb_readyout, "ahb_readyout");
      check_bit(ahb_resp, "ahb_resp");
    end
  endtask

  always @(posedge clk) check_outputs();
  always @(negedge clk) check_outputs();
  always @(posedge ahb_clk) check_outputs();
  always @(negedge ahb_clk) check_outputs();

  // Register read
  bit read_done = 1'b0;

  task automatic read_register(input logic [11:0] address, output logic [31:0] data, output logic error);
    int waited;
    waited = 0;
    do begin
      @(posedge ahb_clk);
      waited++;
    end while (ahb_readyout !== 1'b1 && waited < AHB_LIMIT);
    #(DRIVE_DELAY);
    ahb_sel = 1'b1;
    ahb_addr = address;
    ahb_trans = 2'b10;
    ahb_write = 1'b0;
    ahb_size = 3'd2;
    @(posedge ahb_clk);
    #(DRIVE_DELAY);
    ahb_sel = 1'b0;
    ahb_trans = 2'b00;
    waited = 0;
    do begin
      @(posedge ahb_clk);
      waited++;
    end while (ahb_readyout !== 1'b1 && waited < AHB_LIMIT);
    data = ahb_rdata;
    error = ahb_resp;
    if (waited >= AHB_LIMIT) begin
      error = 1'bx;
    end
  endtask

  // Hit stream
  task automatic send_beat(input logic [63:0] beat, output bit taken);
    int waited;
    #(DRIVE_DELAY);
    hit_valid = 1'b1;
    hit_data = beat;
    waited = 0;
    do begin
      @(posedge clk);
      waited++;
    end while (hit_ready !== 1'b1 && waited < RESULT_LIMIT);
    taken = hit_ready === 1'b1;
    #(DRIVE_DELAY);
    hit_valid = 1'b0;
    hit_data = '0;
  endtask

  function automatic logic [63:0] hit(input int dx, input int dy, input int dz, input int charge, input int residual);
    hit = {2'b00, 4'b0000, 12'(dx), 12'(dy), 12'(dz), 12'(charge), 10'(residual)};
  endfunction

  // Result beats
  int  beats = 0;
  int  result_errors = 0;

  always @(posedge clk) begin
    if (core_checked && res_valid === 1'b1 && res_ready) begin
      beats <= beats + 1;
      if ($isunknown(res_data)) begin
        result_errors++;
        $display("xcheck: %0.3f ns: result beat %0d has unknown bits %h", $realtime, beats, res_data);
      end
      if (res_last !== (beats % 4 == 3)) begin
        result_errors++;
        $display("xcheck: %0.3f ns: res_last is %b on beat %0d", $realtime, res_last, beats);
      end
    end
  end

  // Sequence
  logic [31:0] id;
  logic        id_error;
  bit          taken;
  int          waited;
  int          last_wait;
  int          refused = 0;
  int          lost = 0;

  initial begin
    #(RESET_LENGTH);
    rst_n = 1'b1;
    #(11.0);
    ahb_resetn = 1'b1;

    waited = 0;
    while (hit_ready !== 1'b1 && waited < SWEEP_LIMIT) begin
      @(posedge clk);
      waited++;
    end
    if (hit_ready !== 1'b1) begin
      $display("xcheck: hit_ready is %b %0d cycles after reset", hit_ready, waited);
      lost++;
    end else begin
      $display("xcheck: hit_ready rose %0d cycles after reset", waited);
    end

    read_register(12'h000, id, id_error);
    if (id_error !== 1'b0 || id !== ID_VALUE) begin
      $display("xcheck: ID read gave %h with response %b, expected %h OKAY", id, id_error, ID_VALUE);
      lost++;
    end else begin
      $display("xcheck: ID read gave %h", id);
    end

    @(posedge clk);
    send_beat({2'b01, 30'd0, 32'd5}, taken);
    refused += !taken;
    send_beat(hit(591, 591, 591, 200, 0), taken);
    refused += !taken;
    send_beat(hit(1024, 0, 0, 300, 5), taken);
    refused += !taken;
    send_beat({2'b10, 62'd0}, taken);
    refused += !taken;
    if (refused) begin
      $display("xcheck: %0d of the event's four beats were not taken", refused);
      lost++;
    end

    waited = 0;
    while (beats < 4 && waited < RESULT_LIMIT) begin
      @(posedge clk);
      waited++;
    end
    last_wait = waited;
    repeat (200) @(posedge clk);
    if (beats != 4) begin
      $display("xcheck: %0d result beats, expected 4", beats);
      lost++;
    end else begin
      $display("xcheck: four result beats, the last %0d cycles after the end marker", last_wait);
    end

    $display("xcheck: %0d output checks, %0d unknown", checks, failures);
    if (failures == 0 && lost == 0 && result_errors == 0 && checks > 0) begin
      $display("XCHECK PASS");
    end else begin
      $display("XCHECK FAIL");
    end
    $finish;
  end

endmodule
