// Peak search over the eight map banks.
// After reset we clear every word of every bank, one word a cycle. On
// search_start we scan words 0 to 511, so each bank reads, clears and ranks
// its own bins, and then merge the banks' 32 candidates one a cycle into the
// four best bins of the map.

module ophelia_peak (
  input  logic            clk,
  input  logic            rst_n,

  input  logic            search_start,
  output logic            sweeping,

  output logic            map_scan,
  output logic            map_clear,
  output logic [8:0]      map_word,

  output logic [1:0]      candidate_index,
  input  logic [8*13-1:0] candidate_bin,
  input  logic [8*16-1:0] candidate_count,

  output logic            peaks_valid,
  output logic [4*13-1:0] peak_bin,
  output logic [4*16-1:0] peak_count
);

  // A bank ranks the word presented in cycle t at the edge that ends cycle
  // t + 4, so the merge starts DRAIN_CYCLES cycles after the last word.
  localparam int DRAIN_CYCLES = 4;

  typedef enum logic [2:0] {
    IDLE,
    SWEEP,
    SCAN,
    DRAIN,
    MERGE,
    LAST
  } state_t;

  state_t state;

  // Merge step: candidate_index in the upper bits, bank in the lower
  logic [2:0] merge_bank;
  logic       taken_valid;

  // Sequencer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state           <= SWEEP;
      map_word        <= '0;
      candidate_index <= '0;
      merge_bank      <= '0;
      taken_valid     <= 1'b0;
      peaks_valid     <= 1'b0;
    end else begin
      taken_valid <= state == MERGE;
      peaks_valid <= state == LAST;

      case (state)
        SWEEP: begin
          map_word <= map_word + 9'd1;
          if (map_word == 9'd511) begin
            state <= IDLE;
          end
        end

        SCAN: begin
          map_word <= map_word + 9'd1;
          if (map_word == 9'd511) begin
            state <= DRAIN;
          end
        end

        DRAIN: begin
          map_word <= map_word + 9'd1;
          if (map_word == 9'(DRAIN_CYCLES - 1)) begin
            map_word <= '0;
            state    <= MERGE;
          end
        end

        MERGE: begin
          {candidate_index, merge_bank} <= {candidate_index, merge_bank} + 5'd1;
          if ({candidate_index, merge_bank} == 5'd31) begin
            state <= LAST;
          end
        end

        LAST: begin
          state <= IDLE;
        end

        default: begin
          if (search_start) begin
            state <= SCAN;
          end
        end
      endcase
    end
  end

  assign sweeping  = state == SWEEP;
  assign map_clear = state == SWEEP;
  assign map_scan  = state == SCAN;

  // Candidate register
  logic [12:0] taken_bin;
  logic [15:0] taken_count;

  always_ff @(posedge clk) begin
    taken_bin   <= candidate_bin[13*merge_bank +: 13];
    taken_count <= candidate_count[16*merge_bank +: 16];
  end

  // Four best, count first, then the lower bin
  logic [3:0]  best_valid;
  logic [12:0] best_bin [4];
  logic [15:0] best_count [4];
  logic [3:0]  wins;
  logic [12:0] moved_bin [4];
  logic [15:0] moved_count [4];

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      wins[i] = !best_valid[i] || {taken_count, ~taken_bin} > {best_count[i], ~best_bin[i]};
    end
  end

  // A slot that the new bin beats takes the bin from the slot above when the
  // new bin beats that one too, and the new bin otherwise
  always_comb begin
    moved_bin[0]   = taken_bin;
    moved_count[0] = taken_count;
    for (int i = 1; i < 4; i++) begin
      moved_bin[i]   = wins[i - 1] ? best_bin[i - 1] : taken_bin;
      moved_count[i] = wins[i - 1] ? best_count[i - 1] : taken_count;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      best_valid <= '0;
    end else if (state == DRAIN) begin
      best_valid <= '0;
    end else if (taken_valid) begin
      best_valid <= {best_valid[2:0], 1'b1};
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      if (taken_valid && wins[i]) begin
        best_bin[i]   <= moved_bin[i];
        best_count[i] <= moved_count[i];
      end
    end
  end

  // Peaks
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      peak_bin[13*i +: 13]   = best_bin[i];
      peak_count[16*i +: 16] = best_count[i];
    end
  end

endmodule
