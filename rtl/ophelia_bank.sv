// One map bank: 512 words of two saturating 16-bit bins in one SRAM macro.
// A request is read in cycle 0, its word arrives from the wrapper's read flop
// in cycle 2, and the modified word is written back at the end of cycle 2.
// Words written in the last two cycles are forwarded from a small history,
// because the macro still holds the old value for a read one or two cycles
// behind a write of the same word. During the scan the bank also ranks its
// bins and keeps the four best.

module ophelia_bank #(
  parameter int BANK = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        update_valid,
  input  logic [8:0]  update_word,
  input  logic        update_half,
  input  logic [12:0] update_weight,

  input  logic        map_scan,
  input  logic        map_clear,
  input  logic [8:0]  map_word,

  input  logic [1:0]  candidate_index,
  output logic [12:0] candidate_bin,
  output logic [15:0] candidate_count,

  output logic        busy
);

  // Request register
  logic        request_valid;
  logic        request_scan;
  logic        request_clear;
  logic [8:0]  request_word;
  logic        request_half;
  logic [12:0] request_weight;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= update_valid | map_scan | map_clear;
    end
  end

  always_ff @(posedge clk) begin
    request_scan   <= map_scan;
    request_clear  <= map_clear;
    request_word   <= (map_scan | map_clear) ? map_word : update_word;
    request_half   <= update_half;
    request_weight <= update_weight;
  end

  // Cycle 1, read in flight
  logic        pending_valid;
  logic        pending_update;
  logic        pending_scan;
  logic [8:0]  pending_word;
  logic        pending_half;
  logic [12:0] pending_weight;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_valid <= 1'b0;
    end else begin
      pending_valid <= request_valid;
    end
  end

  always_ff @(posedge clk) begin
    pending_update <= !request_scan && !request_clear;
    pending_scan   <= request_scan;
    pending_word   <= request_word;
    pending_half   <= request_half;
    pending_weight <= request_weight;
  end

  // Cycle 2, modify and write
  logic        modify_valid;
  logic        modify_scan;
  logic        modify_zero;
  logic [8:0]  modify_word;
  logic [15:0] addend_low;
  logic [15:0] addend_high;
  logic        use_recent;
  logic        use_older;
  logic        use_read;

  // Write history
  logic        recent_valid;
  logic [8:0]  recent_word;
  logic [31:0] recent_data;
  logic [31:0] older_data;

  // Forwarding select, one cycle early
  // At the next edge the request now in cycle 2 becomes the recent entry and
  // the recent entry becomes the older one, so we compare against both now and
  // register the result. The read data then passes only an AND-OR before the
  // adder, which matters because the read flop sits across the macro.
  logic recent_match;
  logic older_match;

  assign recent_match = modify_valid && modify_word == pending_word;
  assign older_match  = recent_valid && recent_word == pending_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      modify_valid <= 1'b0;
    end else begin
      modify_valid <= pending_valid;
    end
  end

  always_ff @(posedge clk) begin
    modify_scan <= pending_scan;
    modify_zero <= !pending_update;
    modify_word <= pending_word;
    addend_low  <= (pending_update && !pending_half) ? {3'b0, pending_weight} : 16'd0;
    addend_high <= (pending_update && pending_half) ? {3'b0, pending_weight} : 16'd0;
    use_recent  <= recent_match;
    use_older   <= !recent_match && older_match;
    use_read    <= !recent_match && !older_match;
  end

  // Read port
  // A read of the word being written on the same edge is not issued, since
  // the macro gives no defined data there. That word is forwarded anyway.
  logic        read_enable;
  logic [31:0] read_data;

  assign read_enable = request_valid && !request_clear && !(modify_valid && modify_word == request_word);

  // Select, add and saturate
  logic [31:0] base_word;
  logic [16:0] sum_low;
  logic [16:0] sum_high;
  logic [15:0] new_low;
  logic [15:0] new_high;
  logic [31:0] write_data;

  assign base_word = ({32{use_recent}} & recent_data)
                   | ({32{use_older}} & older_data)
                   | ({32{use_read}} & read_data);

  assign sum_low  = {1'b0, base_word[15:0]} + {1'b0, addend_low};
  assign sum_high = {1'b0, base_word[31:16]} + {1'b0, addend_high};

  assign new_low  = modify_zero ? 16'd0 : (sum_low[16] ? 16'hFFFF : sum_low[15:0]);
  assign new_high = modify_zero ? 16'd0 : (sum_high[16] ? 16'hFFFF : sum_high[15:0]);

  assign write_data = {new_high, new_low};

  // Macro
  ophelia_sram u_sram (
    .clk          (clk),
    .scan_en      (scan_en),
    .write_enable (modify_valid),
    .write_addr   (modify_word),
    .write_data   (write_data),
    .read_enable  (read_enable),
    .read_addr    (request_word),
    .read_data    (read_data)
  );

  // History update
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      recent_valid <= 1'b0;
    end else begin
      recent_valid <= modify_valid;
    end
  end

  always_ff @(posedge clk) begin
    recent_word <= modify_word;
    recent_data <= write_data;
    older_data  <= recent_data;
  end

  // Cycle 3, scanned word
  logic        scanned_valid;
  logic [8:0]  scanned_word;
  logic [31:0] scanned_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scanned_valid <= 1'b0;
    end else begin
      scanned_valid <= modify_valid && modify_scan;
    end
  end

  always_ff @(posedge clk) begin
    scanned_word <= modify_word;
    scanned_data <= base_word;
  end

  // Top four bins
  // Slots hold {word, half}, which gives the bin together with BANK. Bins of
  // one bank pass in rising index order, so a new bin displaces a kept one
  // only with a strictly higher count. Word 0 starts a scan, and the kept
  // bins are ignored for it.
  logic        best_clk;
  logic [3:0]  best_valid;
  logic [15:0] best_count [4];
  logic [9:0]  best_slot [4];

  ophelia_clock_gate u_best_gate (
    .clk     (clk),
    .enable  (scanned_valid),
    .scan_en (scan_en),
    .gclk    (best_clk)
  );

  logic        first_word;
  logic [15:0] count_low;
  logic [15:0] count_high;
  logic [3:0]  live;
  logic [3:0]  low_wins;
  logic [3:0]  high_wins;

  assign first_word = scanned_word == 9'd0;
  assign count_low  = scanned_data[15:0];
  assign count_high = scanned_data[31:16];
  assign live       = first_word ? 4'b0000 : best_valid;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      low_wins[i]  = !live[i] || count_low > best_count[i];
      high_wins[i] = !live[i] || count_high > best_count[i];
    end
  end

  // Insert both bins of the word
  // Win vectors are thermometers, padded so that index s + 2 stands for slot
  // s and the slots above slot 0 read as lost. When the high bin ranks first
  // it lands where it first wins and the low bin one slot below where the low
  // bin first wins, and the other way round otherwise. A kept bin moves down
  // by the number of new bins placed above it. high_first steers only the
  // select terms and never the data, to keep this path short.
  logic       high_first;
  logic [5:0] low_padded;
  logic [5:0] high_padded;

  assign high_first  = count_high > count_low;
  assign low_padded  = {low_wins, 2'b00};
  assign high_padded = {high_wins, 2'b00};

  logic        padded_valid [6];
  logic [15:0] padded_count [6];
  logic [9:0]  padded_slot [6];
  logic [3:0]  next_valid;
  logic [15:0] next_count [4];
  logic [9:0]  next_slot [4];

  always_comb begin
    for (int i = 0; i < 2; i++) begin
      padded_valid[i] = 1'b0;
      padded_count[i] = '0;
      padded_slot[i]  = '0;
    end
    for (int i = 0; i < 4; i++) begin
      padded_valid[i + 2] = live[i];
      padded_count[i + 2] = best_count[i];
      padded_slot[i + 2]  = best_slot[i];
    end
  end

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      logic low_here;
      logic high_here;
      logic one_above;
      logic two_above;
      logic low_lands_first;
      logic high_lands_first;
      low_lands_first  = low_padded[s + 2] && !low_padded[s + 1];
      high_lands_first = high_padded[s + 2] && !high_padded[s + 1];
      if (high_first) begin
        high_here = high_lands_first;
        low_here  = low_padded[s + 1] && !low_padded[s];
        one_above = high_padded[s + 1];
        two_above = low_padded[s];
      end else begin
        low_here  = low_lands_first;
        high_here = high_padded[s + 1] && !high_padded[s];
        one_above = low_padded[s + 1];
        two_above = high_padded[s];
      end
      next_valid[s] = low_here
                    | high_here
                    | (!one_above && padded_valid[s + 2])
                    | (one_above && !two_above && padded_valid[s + 1])
                    | (two_above && padded_valid[s]);
      next_count[s] = ({16{low_here}} & count_low)
                    | ({16{high_here}} & count_high)
                    | ({16{!low_here && !high_here && !one_above}} & padded_count[s + 2])
                    | ({16{!low_here && !high_here && one_above && !two_above}} & padded_count[s + 1])
                    | ({16{!low_here && !high_here && two_above}} & padded_count[s]);
      next_slot[s]  = ({10{low_here}} & {scanned_word, 1'b0})
                    | ({10{high_here}} & {scanned_word, 1'b1})
                    | ({10{!low_here && !high_here && !one_above}} & padded_slot[s + 2])
                    | ({10{!low_here && !high_here && one_above && !two_above}} & padded_slot[s + 1])
                    | ({10{!low_here && !high_here && two_above}} & padded_slot[s]);
    end
  end

  always_ff @(posedge best_clk or negedge rst_n) begin
    if (!rst_n) begin
      best_valid <= '0;
    end else begin
      best_valid <= next_valid;
    end
  end

  always_ff @(posedge best_clk) begin
    for (int i = 0; i < 4; i++) begin
      best_count[i] <= next_count[i];
      best_slot[i]  <= next_slot[i];
    end
  end

  // Candidate output, combinational from the index
  // The bank is (ab + 3 zb) mod 8, so ab[2:0] = (BANK - 3 zb) mod 8.
  function automatic logic [12:0] unfold(input logic [9:0] slot);
    logic [2:0] zenith_low;
    zenith_low = slot[6:4];
    return {slot, 3'(BANK) - 3'(3 * zenith_low)};
  endfunction

  assign candidate_bin   = unfold(best_slot[candidate_index]);
  assign candidate_count = best_count[candidate_index];

  assign busy = request_valid | pending_valid | modify_valid | scanned_valid;

  // Updates and map commands never share a cycle
  always @(posedge clk) begin
    assert (!(update_valid === 1'b1 && (map_scan === 1'b1 || map_clear === 1'b1)))
      else $error("ophelia_bank %0d: update and map command in one cycle", BANK);
  end

endmodule
