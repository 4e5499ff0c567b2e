// Single-port 512x16 SRAM with its read data registered at the macro.
module ce_sram_512x16 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        en,
  input  logic        we,
  input  logic [8:0]  addr,
  input  logic [15:0] wdata,
  output logic [15:0] rdata
);

  logic        write_enable;
  logic        read_enable;
  logic        read_issued;  // macro output holds a new word
  logic        capture_clk;
  logic [15:0] macro_dout;

  assign write_enable = en & we;
  assign read_enable = en & ~we;

  // MACRO
  RM_IHPSG13_1P_512x16_c2_bm_bist u_ram (
    .A_CLK       (clk),
    .A_MEN       (en),
    .A_WEN       (write_enable),
    .A_REN       (read_enable),
    .A_ADDR      (addr),
    .A_DIN       (wdata),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_dout),
    .A_BM        ({16{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR ('0),
    .A_BIST_DIN  ('0),
    .A_BIST_BM   ('0)
  );

  // READ CAPTURE
  always_ff @(posedge clk) begin
    read_issued <= read_enable;
  end

  ce_clock_gate u_capture_gate (
    .clk     (clk),
    .en      (read_issued),
    .test_en (scan_en),
    .gclk    (capture_clk)
  );

  // Nothing may sit between the macro output and this register, because the
  // slow-corner clock-to-output leaves under a nanosecond of the cycle.
  always_ff @(posedge capture_clk) begin
    rdata <= macro_dout;
  end

endmodule
