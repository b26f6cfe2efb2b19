// Scatter crossbar between the lanes and the eight banks.
// The register holds the updates of one lane cycle, and each bank is granted
// the lowest-numbered entry addressed to it. While two entries of the register
// share a bank, stall holds the lanes and the losers stay for the next cycle.
// stall is a flop computed from the contents the register will hold next, so
// it reaches the lane clock gates early in the cycle it rises.

module ophelia_xbar #(
  parameter int LANES = 4
) (
  input  logic               clk,
  input  logic               rst_n,

  input  logic [LANES-1:0]    lane_valid,
  input  logic [LANES*3-1:0]  lane_bank,
  input  logic [LANES*9-1:0]  lane_word,
  input  logic [LANES-1:0]    lane_half,
  input  logic [LANES*13-1:0] lane_weight,

  output logic [7:0]          bank_valid,
  output logic [8*9-1:0]      bank_word,
  output logic [7:0]          bank_half,
  output logic [8*13-1:0]     bank_weight,

  output logic                stall,
  output logic                busy
);

  // Crossbar register
  logic [LANES-1:0]    entry_valid;
  logic [LANES*3-1:0]  entry_bank;
  logic [LANES*9-1:0]  entry_word;
  logic [LANES-1:0]    entry_half;
  logic [LANES*13-1:0] entry_weight;

  // Grants, lowest entry first
  logic [LANES-1:0] granted;

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      granted[i] = entry_valid[i];
      for (int j = 0; j < LANES; j++) begin
        if (j < i && entry_valid[j] && entry_bank[3*j +: 3] == entry_bank[3*i +: 3]) begin
          granted[i] = 1'b0;
        end
      end
    end
  end

  // Bank outputs
  always_comb begin
    bank_valid  = '0;
    bank_word   = '0;
    bank_half   = '0;
    bank_weight = '0;
    for (int b = 0; b < 8; b++) begin
      for (int i = 0; i < LANES; i++) begin
        if (granted[i] && entry_bank[3*i +: 3] == 3'(b)) begin
          bank_valid[b]            = 1'b1;
          bank_word[9*b +: 9]      = bank_word[9*b +: 9] | entry_word[9*i +: 9];
          bank_half[b]             = bank_half[b] | entry_half[i];
          bank_weight[13*b +: 13]  = bank_weight[13*b +: 13] | entry_weight[13*i +: 13];
        end
      end
    end
  end

  // Next contents
  logic [LANES-1:0]   next_valid;
  logic [LANES*3-1:0] next_bank;

  always_comb begin
    if (stall) begin
      next_valid = entry_valid & ~granted;
      next_bank  = entry_bank;
    end else begin
      next_valid = lane_valid;
      next_bank  = lane_bank;
    end
  end

  // Conflict in the next contents
  logic conflict;

  always_comb begin
    conflict = 1'b0;
    for (int i = 0; i < LANES; i++) begin
      for (int j = 0; j < LANES; j++) begin
        if (j > i && next_valid[i] && next_valid[j] && next_bank[3*i +: 3] == next_bank[3*j +: 3]) begin
          conflict = 1'b1;
        end
      end
    end
  end

  // Registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid <= '0;
      stall       <= 1'b0;
    end else begin
      entry_valid <= next_valid;
      stall       <= conflict;
    end
  end

  always_ff @(posedge clk) begin
    if (!stall) begin
      entry_bank   <= lane_bank;
      entry_word   <= lane_word;
      entry_half   <= lane_half;
      entry_weight <= lane_weight;
    end
  end

  assign busy = |entry_valid;

endmodule
