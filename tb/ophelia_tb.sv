// Top-level testbench of the Ophelia-RFIT ring fitter

`timescale 1ns/1ps

module ophelia_tb;

  // The case files are generated for the LANES of the RTL build, and ID[7:0] must match it
  localparam int LANES = 2;

  localparam real AHB_PERIOD = 20.0;
  localparam real DRIVE_DELAY = 1.0;
  localparam real MIN_RESET = 100.0;
  localparam int SWEEP_CYCLES = 512;
  localparam int MAX_HITS = 512;
  localparam int ERROR_LIMIT = 20;

  // Table sizes
  localparam int CASE_BEATS = 16384;
  localparam int CASE_RESULTS = 4096;
  localparam int CASE_WRITES = 256;
  localparam int CASE_EVENTS = 1024;
  localparam int STREAM_BEATS = 65536;
  localparam int STREAM_RESULTS = 16384;
  localparam int OPS = 65536;

  // Register map
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_CONE = 12'h010;
  localparam logic [11:0] REG_WINDOW = 12'h014;
  localparam logic [11:0] REG_KERNEL = 12'h018;
  localparam logic [11:0] REG_CLIP = 12'h01C;
  localparam logic [11:0] REG_TRIAL = 12'h040;
  localparam logic [11:0] REG_EVENTS = 12'h080;
  localparam logic [11:0] REG_HITS = 12'h084;
  localparam logic [11:0] REG_DROPPED = 12'h088;
  localparam logic [11:0] REG_OUTWIN = 12'h08C;
  localparam logic [11:0] REG_STALLS = 12'h090;
  localparam logic [11:0] REG_LATENCY = 12'h094;

  localparam logic [31:0] ID_VALUE = {16'h4F52, 8'h01, 8'(LANES)};
  localparam logic [31:0] STATUS_IDLE = 32'h1;
  localparam logic [31:0] STATUS_EVENT = 32'h2;
  localparam logic [31:0] STATUS_BUSY = 32'h4;

  // AHB transfer kinds, states and data phases
  localparam int OP_OURS = 0;
  localparam int OP_OTHER = 1;
  localparam int OP_IDLE = 2;
  localparam int ST_QUEUED = 0;
  localparam int ST_ADDRESS = 1;
  localparam int ST_DATA = 2;
  localparam int ST_DONE = 3;
  localparam int ST_ABORTED = 4;
  localparam int PHASE_NONE = 0;
  localparam int PHASE_OURS = 1;
  localparam int PHASE_OTHER = 2;

  // res_ready patterns
  localparam int READY_HIGH = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_LOW = 2;
  localparam int READY_AFTER_ONE = 3;

  // Reset domains
  localparam int DOMAIN_CORE = 0;
  localparam int DOMAIN_AHB = 1;
  localparam int DOMAIN_BOTH = 2;

  // Design under test
  logic        clk = 1'b0;
  logic        ahb_clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        ahb_resetn = 1'b1;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = 8'h00;
  logic [7:0]  scan_out;
  logic        hit_valid = 1'b0;
  logic        hit_ready;
  logic [63:0] hit_data = 64'h0;
  logic        res_valid;
  logic        res_ready = 1'b0;
  logic [63:0] res_data;
  logic        res_last;
  logic        ahb_sel = 1'b0;
  logic [11:0] ahb_addr = 12'h000;
  logic [1:0]  ahb_trans = 2'b00;
  logic        ahb_write = 1'b0;
  logic [2:0]  ahb_size = 3'd2;
  logic [31:0] ahb_wdata = 32'h0;
  logic        ahb_ready;
  logic        ahb_readyout;
  logic        ahb_resp;
  logic [31:0] ahb_rdata;

  ophelia dut (
    .clk          (clk),
    .ahb_clk      (ahb_clk),
    .rst_n        (rst_n),
    .ahb_resetn   (ahb_resetn),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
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
    .ahb_ready    (ahb_ready),
    .ahb_readyout (ahb_readyout),
    .ahb_resp     (ahb_resp),
    .ahb_rdata    (ahb_rdata)
  );

  // Run control
  string test_name = "workload";
  string case_name = "";
  string case_dir = "tests/cases";
  real clk_period = 13.333;
  real ahb_phase = 0.0;
  int errors = 0;
  bit finished = 1'b0;

  function automatic void stop_run();
    if (finished) return;
    finished = 1'b1;
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors, the first one above", errors);
    $finish;
  endfunction

  function automatic void fail(string text);
    errors++;
    $display("ERROR at %0.3f ns: %s", $realtime, text);
    if (errors >= ERROR_LIMIT) stop_run();
  endfunction

  // Register map functions
  function automatic bit is_trial(logic [11:0] addr);
    return addr >= REG_TRIAL && addr < REG_TRIAL + 12'h040 && addr[1:0] == 2'b00;
  endfunction

  function automatic bit is_config(logic [11:0] addr);
    return addr == REG_CONE || addr == REG_WINDOW || addr == REG_KERNEL || is_trial(addr);
  endfunction

  function automatic bit is_counter(logic [11:0] addr);
    return addr >= REG_EVENTS && addr <= REG_LATENCY && addr[1:0] == 2'b00;
  endfunction

  function automatic bit is_read_only(logic [11:0] addr);
    return addr == REG_ID || addr == REG_STATUS || is_counter(addr);
  endfunction

  function automatic bit is_mapped(logic [11:0] addr);
    return is_read_only(addr) || is_config(addr) || addr == REG_CTRL || addr == REG_CLIP;
  endfunction

  function automatic logic [31:0] register_mask(logic [11:0] addr);
    if (addr == REG_CTRL) return 32'h0000_0001;
    if (addr == REG_CONE) return 32'h0FFF_0FFF;
    if (addr == REG_WINDOW) return 32'h03FF_03FF;
    if (addr == REG_KERNEL || is_trial(addr)) return 32'h0000_0FFF;
    if (addr == REG_CLIP) return 32'h0000_0000;
    return 32'hFFFF_FFFF;
  endfunction

  function automatic logic [31:0] reset_value(logic [11:0] addr);
    logic [11:0] trials [16] = '{849, 839, 828, 818, 807, 796, 784, 773, 761, 749, 737, 724, 711, 698, 685, 672};
    if (addr == REG_ID) return ID_VALUE;
    if (addr == REG_CONE) return {4'h0, 12'd685, 4'h0, 12'd761};
    if (addr == REG_WINDOW) return {6'h00, 10'd511, 6'h00, 10'h200};
    if (addr == REG_KERNEL) return 32'd64;
    if (is_trial(addr)) return {20'h0, trials[4'((addr - REG_TRIAL) >> 2)]};
    return 32'h0;
  endfunction

  function automatic string register_name(logic [11:0] addr);
    case (addr)
      REG_ID: return "ID";
      REG_CTRL: return "CTRL";
      REG_STATUS: return "STATUS";
      REG_CONE: return "CONE";
      REG_WINDOW: return "WINDOW";
      REG_KERNEL: return "KERNEL";
      REG_CLIP: return "CLIP";
      REG_EVENTS: return "EVENTS";
      REG_HITS: return "HITS";
      REG_DROPPED: return "DROPPED";
      REG_OUTWIN: return "OUTWIN";
      REG_STALLS: return "STALLS";
      REG_LATENCY: return "LATENCY";
      default: ;
    endcase
    if (is_trial(addr)) return $sformatf("TRIAL[%0d]", (addr - REG_TRIAL) >> 2);
    return $sformatf("0x%03h", addr);
  endfunction

  function automatic logic [31:0] random_value(logic [11:0] addr, logic [31:0] differs_from);
    logic [31:0] value;
    do value = $urandom & register_mask(addr);
    while (value == differs_from);
    return value;
  endfunction

  function automatic string describe(logic [63:0] beat);
    return $sformatf("%016h (bin %0d count %0d angle %0d likelihood %0d event %0d)",
                     beat, beat[63:51], beat[50:35], beat[34:31], beat[30:7], beat[6:0]);
  endfunction

  // Case files
  logic [63:0] case_hits [CASE_BEATS];
  logic [63:0] case_results [CASE_RESULTS];
  logic [43:0] case_writes [CASE_WRITES];
  logic [31:0] case_counts [5];
  logic [31:0] case_register [1024];
  int case_beat_count = 0;
  int case_result_count = 0;
  int case_write_count = 0;
  int event_first [CASE_EVENTS];
  int event_last [CASE_EVENTS];
  int event_total = 0;

  task automatic require_file(string path);
    int descriptor;
    descriptor = $fopen(path, "r");
    if (descriptor == 0) begin
      fail($sformatf("case file %s is missing", path));
      stop_run();
    end else begin
      $fclose(descriptor);
    end
  endtask

  task automatic load_case(string name);
    string base;
    logic [11:0] addr;
    base = {case_dir, "/", name};
    require_file({base, ".hits"});
    require_file({base, ".res"});
    require_file({base, ".cfg"});
    require_file({base, ".cnt"});
    if (finished) return;
    $readmemh({base, ".hits"}, case_hits);
    $readmemh({base, ".res"}, case_results);
    $readmemh({base, ".cfg"}, case_writes);
    $readmemh({base, ".cnt"}, case_counts);
    case_beat_count = int'(case_hits[0]);
    case_result_count = int'(case_results[0]);
    case_write_count = int'(case_writes[0]);
    if (case_beat_count >= CASE_BEATS || case_result_count >= CASE_RESULTS || case_write_count >= CASE_WRITES
        || case_result_count % 4 != 0) begin
      fail($sformatf("case %s has %0d beats, %0d results and %0d writes, beyond the bench's tables",
                     name, case_beat_count, case_result_count, case_write_count));
      stop_run();
    end

    // Configuration that the case runs with
    for (int word = 0; word < 1024; word++) case_register[word] = reset_value(12'(word * 4));
    for (int i = 1; i <= case_write_count; i++) begin
      addr = case_writes[i][43:32];
      case_register[addr[11:2]] = case_writes[i][31:0] & register_mask(addr);
    end

    // Events, by the framing rules
    event_total = 0;
    begin
      bit open = 1'b0;
      int first = 0;
      for (int i = 1; i <= case_beat_count; i++) begin
        if (case_hits[i][63:62] == 2'd1 && !open) begin
          open = 1'b1;
          first = i;
        end else if (case_hits[i][63:62] == 2'd2 && open) begin
          open = 1'b0;
          event_first[event_total] = first;
          event_last[event_total] = i;
          event_total++;
        end
      end
    end
    if (event_total == 0) begin
      fail($sformatf("case %s closes no event", name));
      stop_run();
    end
    if (event_total * 4 != case_result_count) begin
      fail($sformatf("case %s closes %0d events but gives %0d result beats", name, event_total, case_result_count));
    end
    $display("case %s: %0d beats, %0d events, %0d result beats, %0d register writes",
             name, case_beat_count, event_total, case_result_count, case_write_count);
  endtask

  // Stream state
  logic [63:0] stream_beats [STREAM_BEATS];
  int stream_count = 0;
  int stream_next = 0;
  int stream_stop = STREAM_BEATS;
  int gap_percent = 0;
  bit hit_taken = 1'b0;
  bit stream_flushed = 1'b0;

  logic [63:0] expected_beats [STREAM_RESULTS];
  int expected_count = 0;
  int expected_next = 0;
  int packet_position = 0;

  int ready_mode = READY_HIGH;
  int ready_stretch = 0;
  bit ready_value = 1'b1;
  bit last_beat_stalled = 1'b0;

  // Framing as the bench follows it, for the timing figures
  bit event_open = 1'b0;
  int event_hits = 0;
  int event_inwin = 0;
  longint first_hit_cycle = 0;
  longint end_cycles [$];
  bit end_single [$];
  int results_pending = 0;
  bit ready_low_since_end = 1'b0;
  longint intake_cycles = 0;
  longint intake_hits = 0;
  real    intake_worst = 0.0;
  longint last_latency = -1;
  longint single_latency = -1;
  longint worst_latency = -1;
  bit print_latency = 1'b0;

  longint cycle = 0;
  bit core_checks_on = 1'b0;
  bit core_reset_mark = 1'b0;
  real core_reset_time = 0.0;
  real core_release_time = 0.0;

  bit hit_sampled = 1'b0;
  bit res_sampled = 1'b0;
  logic [63:0] res_data_sampled = 64'h0;
  logic res_last_sampled = 1'b0;
  bit res_waiting = 1'b0;
  logic [63:0] res_data_waiting = 64'h0;
  logic res_last_waiting = 1'b0;
  bit unexpected_reported = 1'b0;
  longint ready_low_due = -1;
  longint ready_high_due = -1;
  bit hold_may_be_set = 1'b0;

  function automatic void append_beats(int first, int last);
    for (int i = first; i <= last; i++) begin
      stream_beats[stream_count] = case_hits[i];
      stream_count++;
    end
  endfunction

  function automatic void append_results(int first, int last);
    for (int i = first; i <= last; i++) begin
      expected_beats[expected_count] = case_results[i];
      expected_count++;
    end
  endfunction

  function automatic void append_case();
    append_beats(1, case_beat_count);
    append_results(1, case_result_count);
  endfunction

  function automatic void append_event(int number);
    append_beats(event_first[number], event_last[number]);
    append_results(4 * number + 1, 4 * number + 4);
  endfunction

  // A core reset loses the event in progress and any packet under way
  function automatic void flush_stream();
    stream_next = stream_count;
    stream_stop = STREAM_BEATS;
    stream_flushed = 1'b1;
    expected_next = expected_count;
    packet_position = 0;
    results_pending = 0;
    end_cycles.delete();
    end_single.delete();
    event_open = 1'b0;
    res_waiting = 1'b0;
    unexpected_reported = 1'b0;
    last_beat_stalled = 1'b0;
    ready_stretch = 0;
    ready_low_due = -1;
    ready_high_due = -1;
    hold_may_be_set = 1'b0;
  endfunction

  function automatic void sample_core();
    hit_sampled = rst_n && hit_valid && hit_ready;
    res_sampled = rst_n && res_valid && res_ready;
    res_data_sampled = res_data;
    res_last_sampled = res_last;
    if (!core_checks_on) return;

    if (!rst_n) begin
      if ($realtime > core_reset_time && (hit_ready !== 1'b0 || res_valid !== 1'b0)) fail("hit_ready or res_valid high while rst_n is low");
      res_waiting = 1'b0;
      return;
    end

    if (results_pending > 0 && hit_ready) fail("hit_ready high before the fourth result beat was taken");
    if (cycle == ready_low_due && hit_ready) fail("hit_ready high in the cycle after a taken hit beat");
    if (cycle == ready_high_due && !hold_may_be_set && hit_ready !== 1'b1) begin
      fail("hit_ready not high in the second cycle after the fourth result beat");
    end
    if (results_pending > 0 && !res_ready) ready_low_since_end = 1'b1;
    if (res_waiting && (res_valid !== 1'b1 || res_data !== res_data_waiting || res_last !== res_last_waiting)) begin
      fail($sformatf("result beat changed while waiting: %s last %0d became valid %0d %s last %0d",
                     describe(res_data_waiting), res_last_waiting, res_valid, describe(res_data), res_last));
    end
    if (res_valid && expected_next >= expected_count && !unexpected_reported) begin
      fail($sformatf("result beat %s offered with none expected", describe(res_data)));
      unexpected_reported = 1'b1;
    end
    res_waiting = res_valid && !res_ready;
    res_data_waiting = res_data;
    res_last_waiting = res_last;
  endfunction

  function automatic bit in_window(logic [9:0] t);
    logic [31:0] window;
    window = case_register[REG_WINDOW[11:2]];
    return $signed(t) >= $signed(window[9:0]) && $signed(t) <= $signed(window[25:16]);
  endfunction

  function automatic void take_hit();
    logic [63:0] beat;
    beat = stream_beats[stream_next];
    stream_next++;
    hit_taken = 1'b1;
    ready_low_due = cycle;
    case (beat[63:62])
      2'd1: begin
        if (!event_open) begin
          event_open = 1'b1;
          event_hits = 0;
          event_inwin = 0;
        end
      end
      2'd0: begin
        if (event_open && event_hits < MAX_HITS) begin
          if (event_hits == 0) first_hit_cycle = cycle;
          event_hits++;
          if (in_window(beat[9:0])) event_inwin++;
        end
      end
      2'd2: begin
        if (event_open) begin
          event_open = 1'b0;
          if (event_hits > 0) begin
            intake_cycles += cycle - first_hit_cycle;
            intake_hits += longint'(event_hits);
            if (real'(cycle - first_hit_cycle) / real'(event_hits) > intake_worst) begin
              intake_worst = real'(cycle - first_hit_cycle) / real'(event_hits);
            end
          end
          end_cycles.push_back(cycle);
          end_single.push_back(event_hits == 1 && event_inwin == 1 && case_register[REG_CONE[11:2]][27:16] == 12'd0);
          results_pending++;
          ready_low_since_end = 1'b0;
        end
      end
      default: ;
    endcase
  endfunction

  function automatic void take_result();
    logic [63:0] expected;
    logic last_expected;
    last_expected = packet_position == 3;
    if (expected_next >= expected_count) begin
      fail($sformatf("result beat %s taken with none expected", describe(res_data_sampled)));
    end else begin
      expected = expected_beats[expected_next];
      if (res_data_sampled !== expected || res_last_sampled !== last_expected) begin
        fail($sformatf("result beat %0d mismatch: got %s last %0d, expected %s last %0d", expected_next,
                       describe(res_data_sampled), res_last_sampled, describe(expected), last_expected));
      end
      expected_next++;
    end

    if (packet_position < 3) begin
      packet_position++;
      return;
    end
    packet_position = 0;
    last_beat_stalled = 1'b0;
    if (results_pending > 0) results_pending--;
    ready_high_due = cycle + 1;
    if (end_cycles.size() == 0) begin
      fail("fourth result beat without an accepted end marker");
      return;
    end
    last_latency = cycle - end_cycles.pop_front();

    // With a zero cone sine every sample of a hit lands in one bin, so a one-hit event takes the same
    // lane, crossbar and bank cycles whatever its bank, and each must match the first one's time
    if (end_single.pop_front() && !ready_low_since_end) begin
      if (single_latency < 0) begin
        single_latency = last_latency;
      end else if (last_latency != single_latency) begin
        fail($sformatf("one-hit event took %0d cycles from end marker to last result beat, an earlier one %0d",
                       last_latency, single_latency));
      end
    end
    if (print_latency && !ready_low_since_end) begin
      $display("FIGURE end_to_result_cycles %0d", last_latency);
      if (last_latency > worst_latency) worst_latency = last_latency;
    end
  endfunction

  function automatic void drive_hit();
    if (stream_flushed) begin
      stream_flushed = 1'b0;
      hit_valid = 1'b0;
    end else if (hit_valid && !hit_taken) begin
      return;
    end
    if (rst_n && stream_next < stream_count && stream_next < stream_stop && $urandom_range(99) >= gap_percent) begin
      hit_valid = 1'b1;
      hit_data = stream_beats[stream_next];
    end else begin
      hit_valid = 1'b0;
      hit_data = {$urandom, $urandom};
    end
  endfunction

  function automatic void drive_ready();
    int pick;
    case (ready_mode)
      READY_HIGH: res_ready = 1'b1;
      READY_LOW: res_ready = 1'b0;
      READY_AFTER_ONE: res_ready = packet_position == 0;
      default: begin
        if (ready_stretch == 0) begin
          pick = $urandom_range(99);
          if (res_valid && packet_position == 3 && !last_beat_stalled && pick < 70) begin
            // most fourth beats wait long, which keeps the next start marker waiting too
            ready_value = 1'b0;
            ready_stretch = $urandom_range(600, 100);
            last_beat_stalled = 1'b1;
          end else if (pick < 8) begin
            ready_value = 1'b0;
            ready_stretch = $urandom_range(300, 40);
          end else if (pick < 60) begin
            ready_value = 1'($urandom_range(1));
            ready_stretch = $urandom_range(4, 1);
          end else begin
            ready_value = 1'b1;
            ready_stretch = $urandom_range(6, 1);
          end
        end
        ready_stretch--;
        res_ready = ready_value;
      end
    endcase
  endfunction

  // Outputs are sampled at the falling edge of clk and inputs change just after the rising edge,
  // which keeps the bench clear of races with the design's gated clocks
  always begin : core_side
    @(negedge clk);
    sample_core();
    @(posedge clk);
    cycle++;
    if (!rst_n || core_reset_mark) begin
      hit_sampled = 1'b0;
      res_sampled = 1'b0;
    end
    core_reset_mark = 1'b0;
    hit_taken = 1'b0;
    if (hit_sampled) take_hit();
    if (res_sampled) take_result();
    #(DRIVE_DELAY);
    drive_hit();
    drive_ready();
  end

  // AHB transfers
  int          op_kind [OPS];
  bit          op_write [OPS];
  logic [11:0] op_addr [OPS];
  logic [2:0]  op_size [OPS];
  logic [31:0] op_wdata [OPS];
  int          op_waits [OPS];
  bit          op_in_reset [OPS];
  int          op_state [OPS];
  bit          op_error [OPS];
  logic [31:0] op_rdata [OPS];
  int          op_stalls [OPS];
  real         op_present_time [OPS];
  real         op_accept_time [OPS];
  real         op_done_time [OPS];
  int op_head = 0;
  int op_tail = 0;

  // Master, other slave and HREADY multiplexer
  bit address_active = 1'b0;
  int address_op = 0;
  int data_phase = PHASE_NONE;
  int data_op = 0;
  int other_wait = 0;
  bit error_first = 1'b0;
  bit ahb_checks_on = 1'b0;
  bit ahb_reset_mark = 1'b0;
  real ahb_reset_time = 0.0;
  real ahb_release_time = 0.0;
  event bus_step;

  bit ready_sampled = 1'b0;
  bit readyout_sampled = 1'b0;
  bit resp_sampled = 1'b0;
  logic [31:0] rdata_sampled = 32'h0;

  assign ahb_ready = (data_phase == PHASE_OURS) ? ahb_readyout : (data_phase == PHASE_OTHER) ? (other_wait == 0) : 1'b1;

  function automatic void sample_bus();
    ready_sampled = ahb_ready;
    readyout_sampled = ahb_readyout;
    resp_sampled = ahb_resp;
    rdata_sampled = ahb_rdata;
    if (!ahb_resetn) begin
      if (ahb_checks_on && $realtime > ahb_reset_time && (ahb_readyout !== 1'b1 || ahb_resp !== 1'b0)) begin
        fail("ahb_readyout low or ahb_resp ERROR while ahb_resetn is low");
      end
    end else if (data_phase == PHASE_OURS) begin
      if (error_first && !(ahb_resp && ahb_readyout)) begin
        fail($sformatf("access %0d to %s: second cycle of the ERROR response missing", data_op, register_name(op_addr[data_op])));
      end
      if (!error_first && ahb_resp && ahb_readyout) begin
        fail($sformatf("access %0d to %s: ERROR response without its first cycle", data_op, register_name(op_addr[data_op])));
      end
      if (!ahb_readyout) op_stalls[data_op]++;
    end
  endfunction

  function automatic void step_bus(bit edge_in_reset, real edge_time);
    if (edge_in_reset) begin
      if (address_active) op_state[address_op] = ST_ABORTED;
      if (data_phase == PHASE_OURS || data_phase == PHASE_OTHER) op_state[data_op] = ST_ABORTED;
      address_active = 1'b0;
      data_phase = PHASE_NONE;
      other_wait = 0;
      error_first = 1'b0;
    end else if (ready_sampled) begin
      if (data_phase != PHASE_NONE) begin
        op_state[data_op] = ST_DONE;
        op_error[data_op] = resp_sampled;
        op_rdata[data_op] = rdata_sampled;
        op_done_time[data_op] = edge_time;
        if (op_kind[data_op] == OP_OURS && op_write[data_op] && op_addr[data_op] == REG_CTRL && op_size[data_op] == 3'd2
            && !op_wdata[data_op][0] && !resp_sampled) begin
          hold_may_be_set = 1'b0;
        end
        if (op_kind[data_op] == OP_IDLE && (resp_sampled || op_stalls[data_op] != 0)) begin
          fail($sformatf("IDLE transfer %0d did not get a zero-wait OKAY", data_op));
        end
      end
      error_first = 1'b0;
      if (address_active) begin
        data_op = address_op;
        data_phase = op_kind[address_op] == OP_OTHER ? PHASE_OTHER : PHASE_OURS;
        other_wait = op_waits[address_op];
        op_state[address_op] = ST_DATA;
        op_accept_time[address_op] = edge_time;
        address_active = 1'b0;
      end else begin
        data_phase = PHASE_NONE;
      end
    end else begin
      if (data_phase == PHASE_OURS) error_first = resp_sampled && !readyout_sampled;
      if (data_phase == PHASE_OTHER && other_wait > 0) other_wait--;
    end
  endfunction

  function automatic void drive_bus();
    if (data_phase == PHASE_OURS && op_kind[data_op] == OP_OURS && op_write[data_op]) ahb_wdata = op_wdata[data_op];
    else ahb_wdata = $urandom;

    if (!address_active && op_head < op_tail && (ahb_resetn || op_in_reset[op_head])) begin
      address_op = op_head;
      op_head++;
      address_active = 1'b1;
      op_state[address_op] = ST_ADDRESS;
      op_present_time[address_op] = $realtime;
      ahb_sel = op_kind[address_op] != OP_OTHER;
      ahb_trans = op_kind[address_op] == OP_IDLE ? 2'b00 : 2'b10;
      ahb_addr = op_addr[address_op];
      ahb_write = op_write[address_op];
      ahb_size = op_size[address_op];
    end else if (!address_active) begin
      ahb_sel = 1'b0;
      ahb_trans = 2'b00;
      ahb_addr = 12'($urandom);
      ahb_write = 1'($urandom);
      ahb_size = 3'($urandom);
    end
  endfunction

  always begin : bus_side
    bit edge_in_reset;
    real edge_time;
    @(negedge ahb_clk);
    sample_bus();
    @(posedge ahb_clk);
    edge_time = $realtime;
    edge_in_reset = !ahb_resetn || ahb_reset_mark;
    ahb_reset_mark = 1'b0;
    #(DRIVE_DELAY);
    step_bus(edge_in_reset, edge_time);
    drive_bus();
    -> bus_step;
  end

  task automatic ahb_queue(input int kind, input bit write, input logic [11:0] addr, input logic [2:0] size,
                           input logic [31:0] data, input int waits, input bit in_reset, output int id);
    if (op_tail >= OPS) begin
      fail("AHB transfer table full");
      stop_run();
    end
    id = op_tail;
    op_kind[id] = kind;
    op_write[id] = write;
    op_addr[id] = addr;
    op_size[id] = size;
    op_wdata[id] = data;
    op_waits[id] = waits;
    op_in_reset[id] = in_reset;
    op_state[id] = ST_QUEUED;
    op_error[id] = 1'b0;
    op_rdata[id] = 32'h0;
    op_stalls[id] = 0;
    op_tail++;
    if (kind == OP_OURS && write && addr == REG_CTRL && size == 3'd2 && data[0]) hold_may_be_set = 1'b1;
  endtask

  task automatic ahb_wait(input int id);
    int steps;
    steps = 0;
    while (op_state[id] < ST_DONE) begin
      @(bus_step);
      steps++;
      if (steps > 1000) begin
        fail($sformatf("AHB access %0d to %s timed out", id, register_name(op_addr[id])));
        stop_run();
        return;
      end
    end
  endtask

  task automatic ahb_wait_presented(input int id);
    while (op_state[id] == ST_QUEUED) @(bus_step);
  endtask

  task automatic reg_access(input bit write, input logic [11:0] addr, input logic [31:0] data, input logic [2:0] size,
                            output int id);
    ahb_queue(OP_OURS, write, addr, size, data, 0, 1'b0, id);
    ahb_wait(id);
  endtask

  task automatic reg_read(input logic [11:0] addr, output logic [31:0] data);
    int id;
    reg_access(1'b0, addr, 32'h0, 3'd2, id);
    data = op_rdata[id];
    if (op_state[id] != ST_DONE || op_error[id]) fail($sformatf("read of %s ended with ERROR", register_name(addr)));
  endtask

  task automatic reg_write(input logic [11:0] addr, input logic [31:0] data);
    int id;
    reg_access(1'b1, addr, data, 3'd2, id);
    if (op_state[id] != ST_DONE || op_error[id]) begin
      fail($sformatf("write of %08h to %s ended with ERROR", data, register_name(addr)));
    end
  endtask

  task automatic reg_expect(input logic [11:0] addr, input logic [31:0] expected);
    logic [31:0] data;
    reg_read(addr, data);
    if (data !== expected) fail($sformatf("%s reads %08h, expected %08h", register_name(addr), data, expected));
  endtask

  task automatic reg_refused(input bit write, input logic [11:0] addr, input logic [31:0] data, input logic [2:0] size);
    int id;
    reg_access(write, addr, data, size, id);
    if (op_state[id] != ST_DONE || !op_error[id]) begin
      fail($sformatf("%s of %s with size %0d was not refused with ERROR", write ? "write" : "read", register_name(addr), size));
    end
  endtask

  // Sequences common to the runs
  task automatic wait_core_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_taken(input int index);
    int idle;
    idle = 0;
    while (stream_next < index) begin
      @(posedge clk);
      if (++idle > 20000) begin
        fail($sformatf("hit beat %0d was never taken", index - 1));
        stop_run();
        return;
      end
    end
  endtask

  task automatic wait_packet_position(input int position);
    int idle;
    idle = 0;
    while (packet_position != position) begin
      @(posedge clk);
      if (++idle > 20000) begin
        fail($sformatf("result beat %0d of a packet never came", position));
        stop_run();
        return;
      end
    end
  endtask

  task automatic wait_results_done();
    int idle;
    idle = 0;
    while (results_pending != 0) begin
      @(posedge clk);
      if (++idle > 20000) begin
        fail("result packet never completed");
        stop_run();
        return;
      end
    end
  endtask

  task automatic wait_stream_done();
    int idle;
    int progress;
    idle = 0;
    progress = -1;
    while (stream_next < stream_count || expected_next < expected_count || results_pending != 0) begin
      @(posedge clk);
      if (stream_next + expected_next != progress) begin
        progress = stream_next + expected_next;
        idle = 0;
      end else if (++idle > 8000) begin
        fail($sformatf("stream stopped: %0d of %0d beats taken, %0d of %0d result beats received",
                       stream_next, stream_count, expected_next, expected_count));
        stop_run();
        return;
      end
    end
  endtask

  task automatic wait_sweep_end();
    int cycles;
    real since;
    cycles = 0;
    do begin
      @(negedge clk);
      if (++cycles > 4 * SWEEP_CYCLES) begin
        fail("hit_ready did not rise after the reset");
        stop_run();
        return;
      end
    end while (hit_ready !== 1'b1 || !rst_n);
    since = ($realtime - core_release_time) / clk_period;
    if (since < real'(SWEEP_CYCLES)) fail($sformatf("hit_ready rose %0.1f cycles after rst_n, before the bank sweep ended", since));
  endtask

  task automatic power_up(input real core_length, input real ahb_length);
    fork
      begin
        #(core_length);
        rst_n = 1'b1;
        core_release_time = $realtime;
      end
      begin
        #(ahb_length);
        ahb_resetn = 1'b1;
        ahb_release_time = $realtime;
      end
    join
    wait_sweep_end();
  endtask

  task automatic core_reset_pulse(input real length);
    rst_n = 1'b0;
    core_reset_mark = 1'b1;
    core_reset_time = $realtime;
    flush_stream();
    #0.1;
    if (hit_ready !== 1'b0 || res_valid !== 1'b0) fail("hit_ready or res_valid did not fall at once with rst_n");
    #(length - 0.1);
    rst_n = 1'b1;
    core_release_time = $realtime;
  endtask

  task automatic ahb_reset_pulse(input real length);
    ahb_resetn = 1'b0;
    ahb_reset_mark = 1'b1;
    ahb_reset_time = $realtime;
    #0.1;
    if (ahb_readyout !== 1'b1 || ahb_resp !== 1'b0) fail("ahb_readyout and ahb_resp did not go to OKAY at once with ahb_resetn");
    #(length - 0.1);
    ahb_resetn = 1'b1;
    ahb_release_time = $realtime;
  endtask

  task automatic both_reset_pulse(input real length);
    fork
      core_reset_pulse(length);
      ahb_reset_pulse(length);
    join
  endtask

  task automatic hold_until_idle();
    logic [31:0] status;
    reg_write(REG_CTRL, 32'h1);
    for (int poll = 0; poll < 400; poll++) begin
      reg_read(REG_STATUS, status);
      if (status[0]) return;
    end
    fail("STATUS.IDLE did not rise with CTRL.HOLD set");
    stop_run();
  endtask

  task automatic apply_case_config();
    logic [11:0] addr;
    logic [31:0] data;
    hold_until_idle();
    for (int i = 1; i <= case_write_count; i++) begin
      addr = case_writes[i][43:32];
      data = case_writes[i][31:0];
      reg_write(addr, data);
      reg_expect(addr, data & register_mask(addr));
    end
    reg_write(REG_CTRL, 32'h0);
  endtask

  task automatic check_counters();
    for (int i = 0; i < 5; i++) reg_expect(REG_EVENTS + 12'(4 * i), case_counts[i]);
  endtask

  task automatic check_latency();
    if (last_latency >= 0) reg_expect(REG_LATENCY, 32'(last_latency));
  endtask

  task automatic check_reset_values();
    for (int word = 0; word <= REG_LATENCY[11:2]; word++) begin
      if (is_mapped(12'(word * 4))) reg_expect(12'(word * 4), reset_value(12'(word * 4)));
    end
  endtask

  // After a core reset every access ends with ERROR until the sweep is over
  task automatic poll_until_served();
    int id;
    for (int poll = 0; poll < 400; poll++) begin
      reg_access(1'b0, REG_ID, 32'h0, 3'd2, id);
      if (op_state[id] == ST_DONE && !op_error[id]) begin
        if (op_rdata[id] !== ID_VALUE) fail($sformatf("ID reads %08h after a reset", op_rdata[id]));
        if (op_done_time[id] < core_release_time + real'(SWEEP_CYCLES) * clk_period) begin
          fail($sformatf("access served %0.1f ns after rst_n rose, before the bank sweep ended", op_done_time[id] - core_release_time));
        end
        return;
      end
    end
    fail("accesses still end with ERROR long after the core reset");
    stop_run();
  endtask

  // An access in the first AHB cycle after rst_n rises meets the sweep
  task automatic first_access_after_core_reset();
    int id;
    ahb_queue(OP_OURS, 1'b0, REG_CTRL, 3'd2, 32'h0, 0, 1'b0, id);
    ahb_wait(id);
    if (op_state[id] != ST_DONE || !op_error[id]) fail("access in the first cycle after rst_n did not end with ERROR");
    poll_until_served();
    wait_sweep_end();
  endtask

  // An access presented in the first AHB cycle after ahb_resetn rises is captured and waits
  task automatic first_access_after_ahb_reset(input bit write);
    int id;
    int reference;
    logic [31:0] value;
    value = random_value(REG_CONE, case_register[REG_CONE[11:2]]);
    hold_until_idle();
    if (!write) reg_write(REG_CONE, value);

    // Wait of an ordinary access
    reg_access(1'b0, REG_CONE, 32'h0, 3'd2, reference);

    @(posedge ahb_clk);
    #0.5;
    ahb_reset_pulse(MIN_RESET);
    ahb_queue(OP_OURS, write, REG_CONE, 3'd2, value, 0, 1'b0, id);
    ahb_wait(id);
    if (op_state[id] != ST_DONE) begin
      fail("access in the first cycle after ahb_resetn was lost");
    end else begin
      if (op_accept_time[id] - ahb_release_time > AHB_PERIOD) fail("bench: the access missed the first cycle after ahb_resetn");

      // It waits about three cycles longer than an ordinary access while the bridge learns the core's
      // state. One of them is allowed for the clock crossing.
      if (op_stalls[id] < op_stalls[reference] + 2) begin
        fail($sformatf("access in the first cycle after ahb_resetn waited %0d cycles, an ordinary access %0d",
                       op_stalls[id], op_stalls[reference]));
      end
      if (op_error[id]) fail("access in the first cycle after ahb_resetn ended with ERROR");
      if (!write && op_rdata[id] !== value) fail($sformatf("read in the first cycle after ahb_resetn gave %08h, expected %08h", op_rdata[id], value));
    end
    reg_expect(REG_CONE, value);
    reg_write(REG_CONE, case_register[REG_CONE[11:2]]);
    reg_write(REG_CTRL, 32'h0);
  endtask

  // Outcome of an access that a reset met, judged from the outside
  task automatic judge_interrupted(input int domain, input int id, input bit write, input real reset_time,
                                   input logic [31:0] old_value);
    if (op_state[id] != ST_DONE) begin
      if (domain == DOMAIN_CORE) fail($sformatf("access %0d was lost in a core reset", id));
      return;
    end
    // An answer already on its way may still end OKAY shortly after rst_n falls, since the AHB half
    // sees the core reset through a synchronizer, so four ahb_clk cycles are allowed for it
    if (!op_error[id]) begin
      if (domain != DOMAIN_AHB && op_accept_time[id] >= reset_time) begin
        fail($sformatf("access %0d, taken while rst_n was low, ended OKAY", id));
      end else if (domain != DOMAIN_AHB && op_done_time[id] > reset_time + 4.0 * AHB_PERIOD) begin
        fail($sformatf("access %0d ended OKAY %0.1f ns after rst_n fell", id, op_done_time[id] - reset_time));
      end
      if (!write && op_rdata[id] !== old_value) begin
        fail($sformatf("read %0d met by a reset gave %08h, expected %08h", id, op_rdata[id], old_value));
      end
    end else if (domain == DOMAIN_AHB) begin
      fail($sformatf("access %0d ended with ERROR though the core was not reset", id));
    end
  endtask

  task automatic event_after_reset(input int domain, input int number);
    logic [11:0] addr;
    if (domain != DOMAIN_AHB) begin
      for (int i = 1; i <= case_write_count; i++) begin
        addr = case_writes[i][43:32];
        reg_write(addr, case_writes[i][31:0]);
      end
    end
    reg_write(REG_CONE, case_register[REG_CONE[11:2]]);
    reg_write(REG_CTRL, 32'h0);
    append_event(number);
    wait_stream_done();
  endtask

  // One reset of the given domain, starting a given time into a CONE write or read
  task automatic reset_in_transfer(input int domain, input bit write, input real offset, input int iteration);
    int id;
    int check_id;
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] landed;
    real reset_time;

    old_value = random_value(REG_CONE, 32'h0);
    new_value = random_value(REG_CONE, old_value);
    hold_until_idle();
    reg_write(REG_CONE, old_value);
    ahb_queue(OP_OURS, write, REG_CONE, 3'd2, new_value, 0, 1'b0, id);
    ahb_wait_presented(id);
    if (op_present_time[id] + offset > $realtime) #(op_present_time[id] + offset - $realtime);
    reset_time = $realtime;
    case (domain)
      DOMAIN_CORE: core_reset_pulse(MIN_RESET);
      DOMAIN_AHB: ahb_reset_pulse(MIN_RESET);
      default: both_reset_pulse(MIN_RESET);
    endcase

    // First access after the release, in its first AHB cycle
    ahb_queue(OP_OURS, 1'b0, REG_CONE, 3'd2, 32'h0, 0, 1'b0, check_id);
    ahb_wait(id);
    judge_interrupted(domain, id, write, reset_time, old_value);
    ahb_wait(check_id);

    if (domain == DOMAIN_AHB) begin
      if (op_state[check_id] != ST_DONE || op_error[check_id]) begin
        fail($sformatf("first access after ahb_resetn (iteration %0d) did not end OKAY", iteration));
      end
      landed = op_rdata[check_id];
      if (landed !== old_value && !(write && landed === new_value)) begin
        fail($sformatf("CONE reads %08h after an AHB reset in a transfer, expected %08h%s", landed, old_value,
                       write ? $sformatf(" or %08h", new_value) : ""));
      end
      if (write && op_state[id] == ST_DONE && !op_error[id] && landed !== new_value) begin
        fail("write that ended OKAY before ahb_resetn did not land");
      end
      reg_expect(REG_CTRL, 32'h1);
      reg_expect(REG_KERNEL, case_register[REG_KERNEL[11:2]]);
      reg_expect(REG_WINDOW, case_register[REG_WINDOW[11:2]]);
    end else begin
      if (op_state[check_id] == ST_DONE && !op_error[check_id]) begin
        fail($sformatf("access in the first cycle after rst_n (iteration %0d) ended OKAY during the sweep", iteration));
      end
      poll_until_served();
      wait_sweep_end();
      reg_expect(REG_CTRL, 32'h0);
      reg_expect(REG_CONE, reset_value(REG_CONE));
      reg_expect(REG_KERNEL, reset_value(REG_KERNEL));
      hold_until_idle();
    end

    // The next write lands and no earlier write comes back
    new_value = random_value(REG_CONE, old_value);
    reg_write(REG_CONE, new_value);
    reg_expect(REG_CONE, new_value);
    repeat (16) @(posedge ahb_clk);
    reg_expect(REG_CONE, new_value);

    event_after_reset(domain, iteration % event_total);
  endtask

  // Reset starts over every clk and every ahb_clk cycle of a write and of a read
  task automatic transfer_sweep(input int domain);
    int id;
    int iteration;
    int clk_steps;
    int ahb_steps;
    real length;
    iteration = 0;
    for (int write = 1; write >= 0; write--) begin
      hold_until_idle();
      reg_access(1'(write), REG_CONE, case_register[REG_CONE[11:2]], 3'd2, id);
      length = op_done_time[id] - op_present_time[id];
      clk_steps = int'($ceil(length / clk_period)) + 1;
      ahb_steps = int'($ceil(length / AHB_PERIOD)) + 1;
      $display("%s reset sweep over a %s of %0.1f ns: %0d clk and %0d ahb_clk starts",
               domain == DOMAIN_CORE ? "core" : domain == DOMAIN_AHB ? "AHB" : "both", write != 0 ? "write" : "read",
               length, clk_steps, ahb_steps);
      for (int step = 0; step < clk_steps; step++) begin
        reset_in_transfer(domain, 1'(write), (real'(step) + real'($urandom_range(999)) / 1000.0) * clk_period, iteration++);
      end
      for (int step = 0; step < ahb_steps; step++) begin
        reset_in_transfer(domain, 1'(write), (real'(step) + real'($urandom_range(999)) / 1000.0) * AHB_PERIOD, iteration++);
      end
    end
  endtask

  // A core reset alone, after an odd or an even number of accesses since an AHB reset last cleared the
  // bridge. The bridge is idle again within the minimum reset, so an access that meets the sweep must
  // end with ERROR and wait no longer than one that the register file refuses after the sweep. One
  // cycle more is allowed for the phase of the two clocks.
  task automatic core_reset_alone(input int offset, input bit even);
    int probe;
    int reference;
    logic [31:0] kernel;

    // Configuration that the reset must clear
    kernel = random_value(REG_KERNEL, reset_value(REG_KERNEL));
    hold_until_idle();
    reg_write(REG_KERNEL, kernel);

    // Known bridge state, and HOLD as the last access before the reset
    ahb_reset_pulse(MIN_RESET);
    if (even) reg_expect(REG_ID, ID_VALUE);
    reg_write(REG_CTRL, 32'h1);
    repeat ($urandom_range(4, 1)) @(posedge ahb_clk);
    #(real'($urandom_range(999)) / 1000.0 * clk_period);
    core_reset_pulse(MIN_RESET);

    // Access in the sweep, the given number of AHB cycles after rst_n rises
    repeat (offset) @(bus_step);
    ahb_queue(OP_OURS, 1'b0, REG_CTRL, 3'd2, 32'h0, 0, 1'b0, probe);
    ahb_wait(probe);
    if (op_state[probe] != ST_DONE || !op_error[probe]) begin
      fail($sformatf("read %0d AHB cycles after rst_n rose did not end with ERROR", offset));
    end
    wait_sweep_end();

    // Wait of an ordinary refused access
    reg_access(1'b0, 12'h00C, 32'h0, 3'd2, reference);
    if (op_state[reference] != ST_DONE || !op_error[reference]) fail("read of an unmapped word was not refused");
    if (op_stalls[probe] > op_stalls[reference] + 1) begin
      fail($sformatf("read %0d AHB cycles after rst_n rose waited %0d cycles, a refused read after the sweep %0d",
                     offset, op_stalls[probe], op_stalls[reference]));
    end

    // HOLD and the configuration are back at reset, and no access from before the reset came back
    reg_expect(REG_CTRL, 32'h0);
    reg_expect(REG_KERNEL, reset_value(REG_KERNEL));

    // Configuration write and read-back, and status
    kernel = random_value(REG_KERNEL, reset_value(REG_KERNEL));
    hold_until_idle();
    reg_write(REG_KERNEL, kernel);
    reg_expect(REG_KERNEL, kernel);
    reg_expect(REG_STATUS, STATUS_IDLE);
    reg_write(REG_KERNEL, reset_value(REG_KERNEL));
    reg_write(REG_CTRL, 32'h0);
    reg_expect(REG_STATUS, 32'h0);
  endtask

  // Runs
  task automatic run_case();
    real traffic_start;
    load_case(case_name);
    power_up(MIN_RESET + real'($urandom_range(60)), MIN_RESET + real'($urandom_range(60)));
    apply_case_config();
    if (test_name == "backpressure") begin
      ready_mode = READY_RANDOM;
      gap_percent = 15;
    end
    print_latency = test_name == "workload";
    traffic_start = $realtime;
    append_case();
    wait_stream_done();
    if (test_name == "workload") begin
      $display("FIGURE traffic_start_ns %0.1f", traffic_start);
      $display("FIGURE traffic_end_ns %0.1f", $realtime);
    end
    check_counters();
    check_latency();
    if (test_name == "workload") workload_figures();

    // Further geometry cases, each from a core reset
    if (test_name == "poles") begin
      play_from_reset("sweep", 1'b0);
      play_from_reset("limits_high", 1'b0);
      play_from_reset("limits_low", 1'b1);
    end
  endtask

  // test_mode only bypasses the reset synchronizers, so a case played with it high must give the same
  // results. It is raised while both resets are released, where the synchronizer and the pin agree.
  task automatic play_from_reset(input string name, input bit bypass);
    test_mode = bypass;
    core_reset_pulse(MIN_RESET);
    poll_until_served();
    wait_sweep_end();
    load_case(name);
    apply_case_config();
    append_case();
    wait_stream_done();
    check_counters();
    check_latency();
  endtask

  task automatic workload_figures();
    logic [31:0] stalls;
    reg_read(REG_STALLS, stalls);
    if (intake_hits == 0 || worst_latency < 0) begin
      fail("workload measured no event");
      return;
    end
    $display("FIGURE cycles_per_hit %0.3f", real'(intake_cycles) / real'(intake_hits));
    // The slowest event's intake, stalls included
    $display("FIGURE max_cycles_per_hit %0.3f", intake_worst);
    // STALLS against the hit intake cycles, from each event's first hit to the edge that takes its end marker
    $display("FIGURE stall_percent %0.3f", 100.0 * real'(stalls) / real'(intake_cycles));
    $display("FIGURE end_to_result_cycles %0d", worst_latency);
  endtask

  // Mixed back-to-back transfers against a copy of the configuration
  task automatic bus_mix(input int count);
    logic [31:0] shadow [1024];
    int ids [8];
    int expect_kind [8];
    logic [31:0] expect_data [8];
    logic [11:0] addr;
    logic [31:0] data;
    int batch;
    int pick;
    int done;

    for (int word = 0; word < 1024; word++) shadow[word] = reset_value(12'(word * 4));
    shadow[REG_CTRL[11:2]] = 32'h1;
    shadow[REG_STATUS[11:2]] = STATUS_IDLE;
    for (int word = 0; word <= REG_LATENCY[11:2]; word++) begin
      if (is_config(12'(word * 4))) reg_write(12'(word * 4), shadow[word]);
    end

    done = 0;
    while (done < count) begin
      batch = $urandom_range(8, 1);
      for (int slot = 0; slot < batch; slot++) begin
        pick = $urandom_range(99);
        expect_kind[slot] = 0;
        if (pick < 12) begin
          ahb_queue(OP_OTHER, 1'($urandom), 12'($urandom), 3'd2, $urandom, $urandom_range(3), 1'b0, ids[slot]);
        end else if (pick < 22) begin
          ahb_queue(OP_IDLE, 1'($urandom), REG_CONE, 3'd2, $urandom, 0, 1'b0, ids[slot]);
        end else if (pick < 34) begin
          expect_kind[slot] = 3;
          case ($urandom_range(3))
            0: ahb_queue(OP_OURS, 1'($urandom), 12'h020 + 12'(4 * $urandom_range(7)), 3'd2, $urandom, 0, 1'b0, ids[slot]);
            1: ahb_queue(OP_OURS, 1'b1, $urandom_range(1) != 0 ? REG_ID : REG_HITS, 3'd2, $urandom, 0, 1'b0, ids[slot]);
            2: ahb_queue(OP_OURS, 1'($urandom), REG_KERNEL, 3'($urandom_range(1)), $urandom, 0, 1'b0, ids[slot]);
            default: ahb_queue(OP_OURS, 1'($urandom), REG_CONE + 12'($urandom_range(3, 1)), 3'd2, $urandom, 0, 1'b0, ids[slot]);
          endcase
        end else begin
          pick = $urandom_range(17);
          addr = pick == 16 ? REG_CONE : pick == 17 ? REG_WINDOW : REG_TRIAL + 12'(4 * pick);
          if ($urandom_range(1) != 0) begin
            data = $urandom;
            shadow[addr[11:2]] = data & register_mask(addr);
            expect_kind[slot] = 2;
            ahb_queue(OP_OURS, 1'b1, addr, 3'd2, data, 0, 1'b0, ids[slot]);
          end else begin
            if ($urandom_range(3) == 0) addr = $urandom_range(1) != 0 ? REG_CTRL : REG_ID;
            expect_kind[slot] = 1;
            expect_data[slot] = shadow[addr[11:2]];
            ahb_queue(OP_OURS, 1'b0, addr, 3'd2, 32'h0, 0, 1'b0, ids[slot]);
          end
        end
      end
      for (int slot = 0; slot < batch; slot++) begin
        ahb_wait(ids[slot]);
        case (expect_kind[slot])
          1: begin
            if (op_error[ids[slot]] || op_rdata[ids[slot]] !== expect_data[slot]) begin
              fail($sformatf("back-to-back read of %s gave %08h resp %0d, expected %08h", register_name(op_addr[ids[slot]]),
                             op_rdata[ids[slot]], op_error[ids[slot]], expect_data[slot]));
            end
          end
          2: if (op_error[ids[slot]]) fail($sformatf("back-to-back write of %s ended with ERROR", register_name(op_addr[ids[slot]])));
          3: if (!op_error[ids[slot]]) begin
            fail($sformatf("back-to-back %s of %s with size %0d was not refused", op_write[ids[slot]] ? "write" : "read",
                           register_name(op_addr[ids[slot]]), op_size[ids[slot]]));
          end
          default: ;
        endcase
      end
      done += batch;
    end
  endtask

  task automatic run_regs();
    logic [11:0] unmapped [8] = '{12'h00C, 12'h020, 12'h03C, 12'h098, 12'h0FC, 12'h100, 12'h7F0, 12'hFFC};
    logic [11:0] addr;
    int base;
    int start_index;
    int end_index;

    load_case(case_name);
    power_up(MIN_RESET + real'($urandom_range(60)), MIN_RESET + real'($urandom_range(60)));

    // Reset values
    check_reset_values();

    // Refused accesses
    foreach (unmapped[i]) begin
      reg_refused(1'b0, unmapped[i], 32'h0, 3'd2);
      reg_refused(1'b1, unmapped[i], $urandom, 3'd2);
    end
    for (int word = 0; word <= REG_LATENCY[11:2]; word++) begin
      addr = 12'(word * 4);
      if (is_read_only(addr)) begin
        reg_refused(1'b1, addr, ~reset_value(addr), 3'd2);
        reg_expect(addr, reset_value(addr));
      end
    end
    for (int size = 0; size < 8; size++) begin
      if (size == 2) continue;
      reg_refused(1'b0, REG_ID, 32'h0, 3'(size));
      reg_refused(1'b1, REG_CTRL, 32'hFFFF_FFFF, 3'(size));
    end
    for (int offset = 1; offset < 4; offset++) begin
      reg_refused(1'b0, REG_ID + 12'(offset), 32'h0, 3'd2);
      reg_refused(1'b1, REG_CTRL + 12'(offset), 32'hFFFF_FFFF, 3'd2);
      reg_refused(1'b1, REG_CTRL + 12'(offset), 32'hFFFF_FFFF, 3'd0);
    end
    reg_expect(REG_CTRL, 32'h0);

    // CLIP writes are served and ignored
    reg_write(REG_CLIP, 32'hFFFF_FFFF);
    reg_expect(REG_CLIP, 32'h0);

    // Configuration only while held and idle
    for (int word = 0; word <= REG_LATENCY[11:2]; word++) begin
      addr = 12'(word * 4);
      if (is_config(addr)) begin
        reg_refused(1'b1, addr, ~reset_value(addr), 3'd2);
        reg_expect(addr, reset_value(addr));
      end
    end
    reg_write(REG_CTRL, 32'hFFFF_FFFF);
    reg_expect(REG_CTRL, 32'h1);
    hold_until_idle();
    reg_expect(REG_STATUS, STATUS_IDLE);
    for (int word = 0; word <= REG_LATENCY[11:2]; word++) begin
      addr = 12'(word * 4);
      if (is_config(addr)) begin
        reg_write(addr, 32'hFFFF_FFFF);
        reg_expect(addr, register_mask(addr));
        reg_refused(1'b1, addr, 32'h0, 3'd1);
        reg_refused(1'b1, addr + 12'd2, 32'h0, 3'd2);
        reg_expect(addr, register_mask(addr));
      end
    end

    // Back-to-back transfers mixed with IDLE transfers and another slave
    bus_mix(160);

    // Back to reset values, counters untouched
    for (int word = 0; word <= REG_LATENCY[11:2]; word++) begin
      addr = 12'(word * 4);
      if (is_config(addr)) reg_write(addr, reset_value(addr));
    end
    reg_write(REG_CTRL, 32'h0);
    check_reset_values();

    // HOLD set during the first event
    apply_case_config();
    if (event_total == 0 || event_last[0] - event_first[0] < 3) begin
      fail($sformatf("case %s has no event with two hits for the HOLD check", case_name));
      return;
    end
    base = stream_count - 1;
    start_index = base + event_first[0];
    end_index = base + event_last[0];
    stream_stop = start_index + 2;
    append_case();
    wait_taken(start_index + 2);
    wait_core_cycles(20);
    reg_expect(REG_STATUS, STATUS_EVENT);
    reg_refused(1'b1, REG_KERNEL, case_register[REG_KERNEL[11:2]], 3'd2);
    reg_write(REG_CTRL, 32'h1);
    reg_expect(REG_STATUS, STATUS_EVENT);
    reg_refused(1'b1, REG_KERNEL, case_register[REG_KERNEL[11:2]], 3'd2);

    ready_mode = READY_LOW;
    stream_stop = end_index + 2;
    wait_taken(end_index + 1);
    wait_core_cycles(100);
    reg_expect(REG_STATUS, STATUS_BUSY);
    reg_refused(1'b1, REG_KERNEL, case_register[REG_KERNEL[11:2]], 3'd2);
    if (stream_next != end_index + 1) fail("start marker taken while the results waited");

    ready_mode = READY_HIGH;
    wait_results_done();
    for (int i = 0; i < 200; i++) begin
      @(negedge clk);
      if (hit_ready !== 1'b0) begin
        fail("hit_ready high after the event with CTRL.HOLD set");
        break;
      end
    end
    if (stream_next != end_index + 1) fail("start marker taken with CTRL.HOLD set");
    reg_expect(REG_STATUS, STATUS_IDLE);
    reg_write(REG_KERNEL, case_register[REG_KERNEL[11:2]]);
    reg_write(REG_CTRL, 32'h0);
    stream_stop = STREAM_BEATS;
    wait_stream_done();
    check_counters();
    check_latency();
    reg_expect(REG_STATUS, 32'h0);
  endtask

  task automatic run_reset_core();
    int id;
    load_case(case_name);
    power_up(MIN_RESET + real'($urandom_range(40)), MIN_RESET + real'($urandom_range(40)));
    apply_case_config();

    // In the middle of an event, with a read in its data phase
    append_event(0);
    wait_taken(stream_count - (event_last[0] - event_first[0]) / 2);
    ahb_queue(OP_OURS, 1'b0, REG_CONE, 3'd2, 32'h0, 0, 1'b0, id);
    ahb_wait_presented(id);
    #(AHB_PERIOD + real'($urandom_range(1999)) / 100.0);
    core_reset_pulse(MIN_RESET);
    first_access_after_core_reset();
    ahb_wait(id);
    if (op_state[id] != ST_DONE || !op_error[id]) fail("read in its data phase at a core reset did not end with ERROR");
    check_reset_values();
    apply_case_config();
    append_event(0);
    append_event(1 % event_total);
    wait_stream_done();

    // Between result beats
    ready_mode = READY_AFTER_ONE;
    append_event(2 % event_total);
    wait_packet_position(1);
    wait_core_cycles($urandom_range(20, 2));
    #(real'($urandom_range(999)) / 1000.0 * clk_period);
    core_reset_pulse(MIN_RESET);
    ready_mode = READY_HIGH;
    poll_until_served();
    wait_sweep_end();
    apply_case_config();
    append_event(2 % event_total);
    wait_stream_done();

    transfer_sweep(DOMAIN_CORE);

    // Alone, from a cleared bridge
    for (int offset = 0; offset < 10; offset++) begin
      core_reset_alone(offset, 1'b0);
      core_reset_alone(offset, 1'b1);
    end

    // The whole case from a reset
    core_reset_pulse(MIN_RESET);
    poll_until_served();
    wait_sweep_end();
    apply_case_config();
    append_case();
    wait_stream_done();
    check_counters();
    check_latency();
  endtask

  // An AHB reset while the stream runs, with a read cut off and an address phase offered in reset
  task automatic ahb_reset_in_traffic();
    int id;
    int probe;
    int check_id;
    ahb_queue(OP_OURS, 1'b0, REG_CONE, 3'd2, 32'h0, 0, 1'b0, id);
    ahb_wait_presented(id);
    #(AHB_PERIOD + real'($urandom_range(1999)) / 100.0);
    fork
      ahb_reset_pulse(MIN_RESET);
      begin
        #(2.0 * AHB_PERIOD);
        ahb_queue(OP_OURS, 1'b1, REG_CTRL, 3'd2, 32'h1, 0, 1'b1, probe);
      end
    join
    ahb_queue(OP_OURS, 1'b0, REG_CONE, 3'd2, 32'h0, 0, 1'b0, check_id);
    ahb_wait(check_id);
    if (op_state[check_id] != ST_DONE || op_error[check_id] || op_rdata[check_id] !== case_register[REG_CONE[11:2]]) begin
      fail($sformatf("read in the first cycle after ahb_resetn gave %08h resp %0d", op_rdata[check_id], op_error[check_id]));
    end
    if (op_stalls[check_id] == 0) fail("access in the first cycle after ahb_resetn completed without waiting");
    judge_interrupted(DOMAIN_AHB, id, 1'b0, ahb_reset_time, case_register[REG_CONE[11:2]]);
    reg_expect(REG_CTRL, 32'h0);
  endtask

  task automatic run_reset_ahb();
    load_case(case_name);
    power_up(MIN_RESET + real'($urandom_range(40)), MIN_RESET + real'($urandom_range(40)));
    apply_case_config();

    // In mid-event and between result beats, with the core running on
    append_case();
    wait_taken(event_first[0] + (event_last[0] - event_first[0]) / 2);
    ahb_reset_in_traffic();
    ready_mode = READY_AFTER_ONE;
    wait_packet_position(1);
    ahb_reset_in_traffic();
    ready_mode = READY_HIGH;
    wait_stream_done();
    check_counters();
    check_latency();

    first_access_after_ahb_reset(1'b1);
    first_access_after_ahb_reset(1'b0);

    transfer_sweep(DOMAIN_AHB);
  endtask

  task automatic run_reset_both();
    int id;
    load_case(case_name);

    // Both at the minimum length from the start state
    power_up(MIN_RESET, MIN_RESET);
    apply_case_config();

    // Together in the middle of an event
    append_event(0);
    wait_taken(stream_count - (event_last[0] - event_first[0]) / 2);
    ahb_queue(OP_OURS, 1'b0, REG_CONE, 3'd2, 32'h0, 0, 1'b0, id);
    ahb_wait_presented(id);
    #(AHB_PERIOD + real'($urandom_range(1999)) / 100.0);
    both_reset_pulse(MIN_RESET);
    first_access_after_core_reset();
    check_reset_values();
    apply_case_config();
    append_event(0);
    wait_stream_done();

    // Staggered, between result beats, in both orders
    for (int order = 0; order < 2; order++) begin
      ready_mode = READY_AFTER_ONE;
      append_event((order + 1) % event_total);
      wait_packet_position(1);
      wait_core_cycles($urandom_range(10, 2));
      fork
        begin
          if (order == 1) #(real'($urandom_range(8000)) / 100.0);
          core_reset_pulse(MIN_RESET);
        end
        begin
          if (order == 0) #(real'($urandom_range(8000)) / 100.0);
          ahb_reset_pulse(MIN_RESET);
        end
      join
      ready_mode = READY_HIGH;
      poll_until_served();
      wait_sweep_end();
      apply_case_config();
      append_event((order + 1) % event_total);
      wait_stream_done();
    end

    transfer_sweep(DOMAIN_BOTH);

    // The whole case from a reset
    both_reset_pulse(MIN_RESET);
    poll_until_served();
    wait_sweep_end();
    apply_case_config();
    append_case();
    wait_stream_done();
    check_counters();
    check_latency();
  endtask

  // Watchdog
  initial begin : watchdog
    #(20_000_000.0);
    fail("watchdog: the run did not finish");
    stop_run();
  end

  initial begin : main
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("period_ns=%f", clk_period));
    void'($value$plusargs("case_dir=%s", case_dir));
    if (!$value$plusargs("case=%s", case_name)) begin
      case (test_name)
        "regs": case_name = "backpressure";
        "reset_core", "reset_ahb", "reset_both": case_name = "reset";
        default: case_name = test_name;
      endcase
    end
    // Both resets fall at time zero, so that their asynchronous action comes ahead of the first clock edge
    rst_n = 1'b0;
    ahb_resetn = 1'b0;
    ahb_phase = real'($urandom_range(19999)) / 1000.0;
    $display("test %s, case %s, clk period %0.3f ns, ahb_clk phase %0.3f ns", test_name, case_name, clk_period, ahb_phase);

    // Clocks
    fork
      forever #(clk_period / 2.0) clk = ~clk;
      begin
        #(ahb_phase);
        forever #(AHB_PERIOD / 2.0) ahb_clk = ~ahb_clk;
      end
      begin
        repeat (3) @(posedge clk);
        core_checks_on = 1'b1;
      end
      begin
        repeat (3) @(posedge ahb_clk);
        ahb_checks_on = 1'b1;
      end
    join_none

    case (test_name)
      "workload", "forward", "onebank", "saturate", "poles", "framing", "window", "backpressure": run_case();
      "regs": run_regs();
      "reset_core": run_reset_core();
      "reset_ahb": run_reset_ahb();
      "reset_both": run_reset_both();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    wait_core_cycles(20);
    stop_run();
  end

endmodule
