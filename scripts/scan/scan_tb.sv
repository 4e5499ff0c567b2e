`timescale 1ns/1ps

module scan_tb;

  localparam real PERIOD = 40.0;               // shift mode, both clocks
  localparam real REG_OFFSET = 13.0;           // clk_reg lags clk_core
  localparam int CHAINS = 9;
  localparam int CORE_CHAINS = 8;              // scan_in[7:0] on clk_core
  localparam int MARGIN = 64;                  // extra flush beyond the expected length
  localparam int REPORT_LIMIT = 5;

  // CLOCKS
  logic clk_core = 1'b0;
  logic clk_reg = 1'b0;

  always #(PERIOD / 2) clk_core = ~clk_core;

  initial begin
    #REG_OFFSET;
    forever #(PERIOD / 2) clk_reg = ~clk_reg;
  end

  // DESIGN IN SHIFT MODE
  // Resets are held inactive, and test_mode bypasses their synchronizers.
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  rovereto_ce dut (
    .clk_core     (clk_core),
    .clk_reg      (clk_reg),
    .rst_core_n   (1'b1),
    .rst_reg_n    (1'b1),
    .smp_valid    (1'b0),
    .smp_i        (12'd0),
    .smp_q        (12'd0),
    .dec_valid    (1'b0),
    .dec_code0    (8'd0),
    .dec_code1    (8'd0),
    .dec_ready    (),
    .rsp_valid    (),
    .rsp_index    (),
    .rsp_i        (),
    .rsp_q        (),
    .rsp_ready    (1'b0),
    .sb_in_valid  (1'b0),
    .sb_in_data   (128'd0),
    .sb_out_valid (),
    .sb_out_data  (),
    .reg_req      (1'b0),
    .reg_write    (1'b0),
    .reg_addr     (8'd0),
    .reg_wdata    (16'd0),
    .reg_ack      (),
    .reg_rdata    (),
    .scan_en      (1'b1),
    .test_mode    (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // EXPECTED LENGTHS
  int length [CHAINS];
  logic [CHAINS-1:0] done = '0;
  int failed = 0;

  // Lengths come as text, because Verilator reads no number through a
  // format string built at run time.
  initial begin
    for (int k = 0; k < CHAINS; k++) begin
      string text;
      length[k] = $value$plusargs($sformatf("length%0d=%%s", k), text) ? text.atoi() : 0;
      if (length[k] < 1) begin
        $display("SCAN FAIL: no expected length for chain %0d", k);
        $fatal(1);
      end
    end
  end

  // SHIFT AND COMPARE
  // Each chain gets, on its own clock, a flush of zeros, a walking one with
  // a gap of zeros behind it, and then alternating bits. After n edges the
  // last flop holds bit n - L of the stream, and the walking one's arrival
  // gives the length that the chain really has.
  for (genvar k = 0; k < CHAINS; k++) begin : g_chain
    wire clk;
    if (k < CORE_CHAINS) begin : g_core
      assign clk = clk_core;
    end else begin : g_reg
      assign clk = clk_reg;
    end

    int edges = 0;
    int errors = 0;
    int measured = -1;

    function automatic logic stream(int index, int expected);
      int one_at;
      int alternating_at;
      one_at = expected + MARGIN;
      alternating_at = one_at + expected + MARGIN;
      if (index == one_at) return 1'b1;
      if (index >= alternating_at && index < alternating_at + expected + 2) return index[0];
      return 1'b0;
    endfunction

    always @(posedge clk) begin
      edges <= edges + 1;
    end

    always @(negedge clk) begin
      int expected;
      int finish_at;
      expected = length[k];
      finish_at = 4 * expected + 2 * MARGIN + 2;
      if (!done[k] && expected > 0) begin
        if (edges >= expected && scan_out[k] !== stream(edges - expected, expected)) begin
          errors++;
          if (errors <= REPORT_LIMIT) begin
            $display("SCAN: chain %0d: after shift %0d scan_out is %b, expected %b", k, edges, scan_out[k], stream(edges - expected, expected));
          end
        end
        if (measured < 0 && edges > expected + MARGIN && scan_out[k] === 1'b1) begin
          measured = edges - expected - MARGIN;
        end
        scan_in[k] = stream(edges, expected);
        if (edges == finish_at) begin
          if (measured != expected) begin
            $display("SCAN: chain %0d: walking one out after %0d shifts, expected %0d", k, measured, expected);
          end
          if (errors != 0 || measured != expected) begin
            $display("SCAN: chain %0d: %0d of %0d shifts differ", k, errors, finish_at - expected + 1);
            failed++;
          end else begin
            $display("SCAN: chain %0d: %0d flops, %0d shifts match", k, expected, finish_at - expected + 1);
          end
          done[k] = 1'b1;
        end
      end
    end
  end

  // RESULT
  initial begin
    wait (done == {CHAINS{1'b1}});
    if (failed == 0) begin
      $display("SCAN PASS: %0d chains", CHAINS);
      $finish;
    end else begin
      $display("SCAN FAIL: %0d of %0d chains", failed, CHAINS);
      $fatal(1);
    end
  end

endmodule
