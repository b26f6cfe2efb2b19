// 512 x 32 two-port SRAM, port 0 writes and port 1 reads

module ophelia_sram (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        write_enable,
  input  logic [8:0]  write_addr,
  input  logic [31:0] write_data,
  input  logic        read_enable,
  input  logic [8:0]  read_addr,
  output logic [31:0] read_data
);

  // Port clocks
  logic write_clk;
  logic read_clk;

  ophelia_clock_gate u_write_gate (
    .clk     (clk),
    .enable  (write_enable),
    .scan_en (scan_en),
    .gclk    (write_clk)
  );

  ophelia_clock_gate u_read_gate (
    .clk     (clk),
    .enable  (read_enable),
    .scan_en (scan_en),
    .gclk    (read_clk)
  );

  // Macro
  logic [31:0] macro_dout;

  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
    .clk0   (write_clk),
    .csb0   (~write_enable),
    .web0   (1'b0),
    .wmask0 (4'hF),
    .addr0  (write_addr),
    .din0   (write_data),
    .dout0  (),
    .clk1   (read_clk),
    .csb1   (~read_enable),
    .addr1  (read_addr),
    .dout1  (macro_dout)
  );

  // Read data flop
  // The macro drives dout1 only after the falling edge and lets it go
  // unknown shortly after every read clock edge, so we capture it exactly
  // once, at the edge after the macro took the read, and hold it there.
  // read_pending needs no reset, since it follows read_enable, which is low
  // while the user is in reset.
  logic read_pending;

  always_ff @(posedge clk) begin
    read_pending <= read_enable;
  end

  always_ff @(posedge clk) begin
    if (read_pending) begin
      read_data <= macro_dout;
    end
  end

  // Same-word read and write
  // The macro gives no defined result when both ports address one word on
  // the same edge, so any such access is a design error. Case equality keeps
  // unknown enables before reset from failing four-state runs.
  always @(posedge clk) begin
    assert (!(write_enable === 1'b1 && read_enable === 1'b1 && write_addr === read_addr))
      else $error("ophelia_sram: read and write of word %0d on one edge", write_addr);
  end

endmodule
