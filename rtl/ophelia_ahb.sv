// AHB-Lite slave and the bridge from ahb_clk to the core's register file.
// We hold each access in flops without reset and hand it to the core with a
// request toggle, and the core returns an answer toggle once ophelia_regs has
// answered. Each reset reaches the other half through a plain synchronizer and
// clears it between accesses, so both toggles are zero again after either reset.

module ophelia_ahb (
  input  logic        ahb_clk,
  input  logic        ahb_resetn,
  input  logic        bus_rst_n,
  input  logic        clk,
  input  logic        core_rst_n,

  input  logic        ahb_sel,
  input  logic [11:0] ahb_addr,
  input  logic [1:0]  ahb_trans,
  input  logic        ahb_write,
  input  logic [2:0]  ahb_size,
  input  logic [31:0] ahb_wdata,
  input  logic        ahb_ready,
  output logic        ahb_readyout,
  output logic        ahb_resp,
  output logic [31:0] ahb_rdata,

  output logic        request,
  output logic        request_write,
  output logic [11:0] request_addr,
  output logic [2:0]  request_size,
  output logic [31:0] request_wdata,
  input  logic        response_error,
  input  logic [31:0] response_rdata
);

  logic request_toggle;
  logic answer_toggle;

  // Core state seen from ahb_clk
  logic core_known;
  logic core_running;
  logic core_down;

  // core_running is valid only once its synchronizer has filled after bus_rst_n
  // releases, so core_known marks the same two edges.
  ophelia_sync u_core_known (
    .clk   (ahb_clk),
    .rst_n (bus_rst_n),
    .d     (1'b1),
    .q     (core_known)
  );

  ophelia_sync u_core_state (
    .clk   (ahb_clk),
    .rst_n (bus_rst_n),
    .d     (core_rst_n),
    .q     (core_running)
  );

  assign core_down = core_known && !core_running;

  // Answer toggle
  logic answer_seen;
  logic settled;

  ophelia_sync #(.STAGES(3)) u_answer_sync (
    .clk   (ahb_clk),
    .rst_n (bus_rst_n),
    .d     (answer_toggle),
    .q     (answer_seen)
  );

  assign settled = answer_seen == request_toggle;

  // Address phase
  logic take;
  logic waiting;

  // ahb_resetn also gates the take, because the core may still be reading the
  // held access for a few cycles after the AHB side has gone into reset. Our
  // own readyout keeps a wrongly high ahb_ready from overrunning a wait state.
  assign take = ahb_resetn && ahb_sel && ahb_trans[1] && ahb_ready && ahb_readyout;

  // Low readyout with OKAY is a wait state, low readyout with ERROR is the
  // first cycle of the ERROR response.
  assign waiting = !ahb_readyout && !ahb_resp;

  // Data phase
  logic launched;
  logic launch;
  logic answered;
  logic pass;
  logic fail;

  assign launch = waiting && !launched && core_known && core_running && settled;
  assign answered = launched && settled;
  assign fail = waiting && (core_down || (answered && response_error));
  assign pass = waiting && !core_down && answered && !response_error;

  // These flops take the address phase, so they run on the raw ahb_resetn to
  // catch an access in the first cycle after release.
  always_ff @(posedge ahb_clk or negedge ahb_resetn) begin
    if (!ahb_resetn) begin
      ahb_readyout <= 1'b1;
      ahb_resp <= 1'b0;
    end else begin
      ahb_readyout <= !take && !(waiting && !pass);
      ahb_resp <= fail || (ahb_resp && !ahb_readyout);
    end
  end

  always_ff @(posedge ahb_clk or negedge bus_rst_n) begin
    if (!bus_rst_n) begin
      request_toggle <= 1'b0;
      launched <= 1'b0;
    end else begin
      // The core restarts its synchronizer from zero, so we follow it there
      if (core_down) begin
        request_toggle <= 1'b0;
      end else if (launch) begin
        request_toggle <= !request_toggle;
      end
      launched <= launch || (launched && !answered && !core_down);
    end
  end

  // Held access and read data
  logic        held_write;
  logic [11:0] held_addr;
  logic [2:0]  held_size;
  logic [31:0] held_wdata;

  always_ff @(posedge ahb_clk) begin
    if (take) begin
      held_write <= ahb_write;
      held_addr <= ahb_addr;
      held_size <= ahb_size;
    end
    if (launch) begin
      held_wdata <= ahb_wdata;
    end
    if (pass) begin
      ahb_rdata <= response_rdata;
    end
  end

  // Core half
  logic bus_running;
  logic request_seen;

  ophelia_sync u_bus_state (
    .clk   (clk),
    .rst_n (core_rst_n),
    .d     (bus_rst_n),
    .q     (bus_running)
  );

  // One flop more than the carried reset, so a toggle moved by a reset never
  // arrives before the reset itself.
  ophelia_sync #(.STAGES(3)) u_request_sync (
    .clk   (clk),
    .rst_n (core_rst_n),
    .d     (request_toggle),
    .q     (request_seen)
  );

  // The held address, size and direction are copied into the core domain in
  // the cycle the request toggle leaves its synchronizer, and the request
  // starts from the copies one cycle later. The held words have been stable
  // for the whole of the synchronizer's delay by then, and the register
  // file's decode runs from core flops.
  logic        request_arrived;
  logic        copy;
  logic        copied_write;
  logic [11:0] copied_addr;
  logic [2:0]  copied_size;

  assign copy = request_seen != request_arrived;

  always_ff @(posedge clk) begin
    if (copy) begin
      copied_write <= held_write;
      copied_addr <= held_addr;
      copied_size <= held_size;
    end
  end

  // While the AHB half is in reset, request is held low and the answer just
  // follows the request toggle, which clears the core half between accesses.
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      request_arrived <= 1'b0;
      answer_toggle <= 1'b0;
    end else begin
      request_arrived <= request_seen;
      answer_toggle <= request_arrived;
    end
  end

  assign request = bus_running && (request_arrived != answer_toggle);
  assign request_write = copied_write;
  assign request_addr = copied_addr;
  assign request_size = copied_size;
  assign request_wdata = held_wdata;

endmodule
