// Ophelia-RFIT ring-axis and opening-angle fitter, top level

module ophelia #(
  parameter int LANES = 2
) (
  input  logic        clk,
  input  logic        ahb_clk,
  input  logic        rst_n,
  input  logic        ahb_resetn,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out,

  input  logic        hit_valid,
  output logic        hit_ready,
  input  logic [63:0] hit_data,

  output logic        res_valid,
  input  logic        res_ready,
  output logic [63:0] res_data,
  output logic        res_last,

  input  logic        ahb_sel,
  input  logic [11:0] ahb_addr,
  input  logic [1:0]  ahb_trans,
  input  logic        ahb_write,
  input  logic [2:0]  ahb_size,
  input  logic [31:0] ahb_wdata,
  input  logic        ahb_ready,
  output logic        ahb_readyout,
  output logic        ahb_resp,
  output logic [31:0] ahb_rdata
);

  // Chains are stitched after placement
  assign scan_out = '0;

  // Resets
  logic core_rst_n;
  logic bus_rst_n;

  ophelia_reset_sync u_core_reset (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  ophelia_reset_sync u_bus_reset (
    .clk       (ahb_clk),
    .rst_n     (ahb_resetn),
    .test_mode (test_mode),
    .rst_n_out (bus_rst_n)
  );

  // Configuration
  logic [11:0]      cone_cos;
  logic [11:0]      cone_sin;
  logic [9:0]       window_lo;
  logic [9:0]       window_hi;
  logic [11:0]      kernel_width;
  logic [16*12-1:0] trial_cos;
  logic             hold;

  // Event control
  logic        event_open;
  logic        search_busy;
  logic        search_start;
  logic        result_done;
  logic        sweeping;
  logic [31:0] event_number;
  logic [9:0]  hit_count;

  // Counter events
  logic count_hit;
  logic count_drop;
  logic count_outwin;
  logic count_event;

  // Hit buffer ports
  logic        hitbuf_write;
  logic [8:0]  hitbuf_write_addr;
  logic [63:0] hitbuf_write_data;
  logic        hitbuf_read;
  logic [8:0]  hitbuf_read_addr;
  logic [63:0] hitbuf_read_data;

  // Hit broadcast
  logic             broadcast_valid;
  logic [4:0]       broadcast_cycle;
  logic [3*13-1:0]  broadcast_d;
  logic [3*14-1:0]  broadcast_u;
  logic [3*14-1:0]  broadcast_v;
  logic [12:0]      broadcast_weight;
  logic             stall;

  // Lane updates
  logic [LANES-1:0]    lane_valid;
  logic [LANES*3-1:0]  lane_bank;
  logic [LANES*9-1:0]  lane_word;
  logic [LANES-1:0]    lane_half;
  logic [LANES*13-1:0] lane_weight;
  logic [LANES-1:0]    lane_busy;

  // Bank updates
  logic [7:0]      bank_valid;
  logic [8*9-1:0]  bank_word;
  logic [7:0]      bank_half;
  logic [8*13-1:0] bank_weight;
  logic [7:0]      bank_busy;
  logic            xbar_busy;

  // Scan, sweep and candidates
  logic            map_scan;
  logic            map_clear;
  logic [8:0]      map_word;
  logic [1:0]      candidate_index;
  logic [8*13-1:0] candidate_bin;
  logic [8*16-1:0] candidate_count;

  // Peaks
  logic            peaks_valid;
  logic [4*13-1:0] peak_bin;
  logic [4*16-1:0] peak_count;

  // Input unit
  ophelia_input #(.LANES(LANES)) u_input (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .hit_valid         (hit_valid),
    .hit_ready         (hit_ready),
    .hit_data          (hit_data),
    .cone_cos          (cone_cos),
    .cone_sin          (cone_sin),
    .window_lo         (window_lo),
    .window_hi         (window_hi),
    .hold              (hold),
    .sweeping          (sweeping),
    .pipeline_idle     (~|lane_busy & ~xbar_busy & ~|bank_busy),
    .search_start      (search_start),
    .result_done       (result_done),
    .event_open        (event_open),
    .search_busy       (search_busy),
    .event_number      (event_number),
    .hit_count         (hit_count),
    .count_hit         (count_hit),
    .count_drop        (count_drop),
    .count_outwin      (count_outwin),
    .count_event       (count_event),
    .hitbuf_write      (hitbuf_write),
    .hitbuf_write_addr (hitbuf_write_addr),
    .hitbuf_write_data (hitbuf_write_data),
    .stall             (stall),
    .broadcast_valid   (broadcast_valid),
    .broadcast_cycle   (broadcast_cycle),
    .broadcast_d       (broadcast_d),
    .broadcast_u       (broadcast_u),
    .broadcast_v       (broadcast_v),
    .broadcast_weight  (broadcast_weight)
  );

  // Hit buffer, low and high halves of each hit word
  for (genvar half = 0; half < 2; half++) begin : g_hitbuf
    ophelia_sram u_sram (
      .clk          (clk),
      .scan_en      (scan_en),
      .write_enable (hitbuf_write),
      .write_addr   (hitbuf_write_addr),
      .write_data   (hitbuf_write_data[32*half +: 32]),
      .read_enable  (hitbuf_read),
      .read_addr    (hitbuf_read_addr),
      .read_data    (hitbuf_read_data[32*half +: 32])
    );
  end

  // Transform lanes
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    ophelia_lane #(.LANES(LANES), .LANE(lane)) u_lane (
      .clk              (clk),
      .rst_n            (core_rst_n),
      .scan_en          (scan_en),
      .stall            (stall),
      .broadcast_valid  (broadcast_valid),
      .broadcast_cycle  (broadcast_cycle),
      .broadcast_d      (broadcast_d),
      .broadcast_u      (broadcast_u),
      .broadcast_v      (broadcast_v),
      .broadcast_weight (broadcast_weight),
      .update_valid     (lane_valid[lane]),
      .update_bank      (lane_bank[3*lane +: 3]),
      .update_word      (lane_word[9*lane +: 9]),
      .update_half      (lane_half[lane]),
      .update_weight    (lane_weight[13*lane +: 13]),
      .busy             (lane_busy[lane])
    );
  end

  // Scatter crossbar
  ophelia_xbar #(.LANES(LANES)) u_xbar (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .lane_valid  (lane_valid),
    .lane_bank   (lane_bank),
    .lane_word   (lane_word),
    .lane_half   (lane_half),
    .lane_weight (lane_weight),
    .bank_valid  (bank_valid),
    .bank_word   (bank_word),
    .bank_half   (bank_half),
    .bank_weight (bank_weight),
    .stall       (stall),
    .busy        (xbar_busy)
  );

  // Map banks
  for (genvar bank = 0; bank < 8; bank++) begin : g_bank
    ophelia_bank #(.BANK(bank)) u_bank (
      .clk             (clk),
      .rst_n           (core_rst_n),
      .scan_en         (scan_en),
      .update_valid    (bank_valid[bank]),
      .update_word     (bank_word[9*bank +: 9]),
      .update_half     (bank_half[bank]),
      .update_weight   (bank_weight[13*bank +: 13]),
      .map_scan        (map_scan),
      .map_clear       (map_clear),
      .map_word        (map_word),
      .candidate_index (candidate_index),
      .candidate_bin   (candidate_bin[13*bank +: 13]),
      .candidate_count (candidate_count[16*bank +: 16]),
      .busy            (bank_busy[bank])
    );
  end

  // Peak search
  ophelia_peak u_peak (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .search_start    (search_start),
    .sweeping        (sweeping),
    .map_scan        (map_scan),
    .map_clear       (map_clear),
    .map_word        (map_word),
    .candidate_index (candidate_index),
    .candidate_bin   (candidate_bin),
    .candidate_count (candidate_count),
    .peaks_valid     (peaks_valid),
    .peak_bin        (peak_bin),
    .peak_count      (peak_count)
  );

  // Refinement and results
  ophelia_refine u_refine (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .peaks_valid      (peaks_valid),
    .peak_bin         (peak_bin),
    .peak_count       (peak_count),
    .hit_count        (hit_count),
    .event_number     (event_number[6:0]),
    .trial_cos        (trial_cos),
    .kernel_width     (kernel_width),
    .hitbuf_read      (hitbuf_read),
    .hitbuf_read_addr (hitbuf_read_addr),
    .hitbuf_read_data (hitbuf_read_data),
    .res_valid        (res_valid),
    .res_ready        (res_ready),
    .res_data         (res_data),
    .res_last         (res_last),
    .result_done      (result_done)
  );

  // Register file and AHB bridge
  logic        request;
  logic        request_write;
  logic [11:0] request_addr;
  logic [2:0]  request_size;
  logic [31:0] request_wdata;
  logic        response_error;
  logic [31:0] response_rdata;

  ophelia_ahb u_ahb (
    .ahb_clk        (ahb_clk),
    .ahb_resetn     (ahb_resetn),
    .bus_rst_n      (bus_rst_n),
    .clk            (clk),
    .core_rst_n     (core_rst_n),
    .ahb_sel        (ahb_sel),
    .ahb_addr       (ahb_addr),
    .ahb_trans      (ahb_trans),
    .ahb_write      (ahb_write),
    .ahb_size       (ahb_size),
    .ahb_wdata      (ahb_wdata),
    .ahb_ready      (ahb_ready),
    .ahb_readyout   (ahb_readyout),
    .ahb_resp       (ahb_resp),
    .ahb_rdata      (ahb_rdata),
    .request        (request),
    .request_write  (request_write),
    .request_addr   (request_addr),
    .request_size   (request_size),
    .request_wdata  (request_wdata),
    .response_error (response_error),
    .response_rdata (response_rdata)
  );

  ophelia_regs #(.LANES(LANES)) u_regs (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .request        (request),
    .request_write  (request_write),
    .request_addr   (request_addr),
    .request_size   (request_size),
    .request_wdata  (request_wdata),
    .response_error (response_error),
    .response_rdata (response_rdata),
    .sweeping       (sweeping),
    .event_open     (event_open),
    .search_busy    (search_busy),
    .count_hit      (count_hit),
    .count_drop     (count_drop),
    .count_outwin   (count_outwin),
    .count_event    (count_event),
    .count_stall    (stall),
    .result_done    (result_done),
    .hold           (hold),
    .cone_cos       (cone_cos),
    .cone_sin       (cone_sin),
    .window_lo      (window_lo),
    .window_hi      (window_hi),
    .kernel_width   (kernel_width),
    .trial_cos      (trial_cos)
  );

endmodule
