`timescale 1ns/1ps

module ce_power_gates (
  input logic        clk,
  input logic        scan_en,
  input logic [3:0]  tap_load,           // gate enables of stages 3 to 6
  input logic [41:0] table_rdata,
  input logic [31:0] tap_3,
  input logic [31:0] tap_4,
  input logic [31:0] tap_5,
  input logic [31:0] tap_6
);

  localparam int REPORT_LIMIT = 10;     // violation lines printed per gate

  longint edges = 0;
  longint checked [4] = '{default: 0};
  longint violations [4] = '{default: 0};

  function automatic void violation(int stage, logic [31:0] state, logic [31:0] next);
    violations[stage]++;
    if (violations[stage] <= REPORT_LIMIT)
      $error("POWER GATES FAIL tap_%0d: gate off at clk_core edge %0d, register holds %h, ungated D is %h",
             stage + 3, edges, state, next);
  endfunction

  // HOLD CHECKS
  // Every compare uses === because until the first table read both sides hold
  // the macro's unknown power-up word, which a four-state simulator keeps as X.
  always @(posedge clk) begin
    edges++;
    if (!scan_en) begin
      if (!tap_load[0]) begin
        checked[0]++;
        gate_tap_3: assert (tap_3 === table_rdata[41:10]) else violation(0, tap_3, table_rdata[41:10]);
      end
      if (!tap_load[1]) begin
        checked[1]++;
        gate_tap_4: assert (tap_4 === tap_3) else violation(1, tap_4, tap_3);
      end
      if (!tap_load[2]) begin
        checked[2]++;
        gate_tap_5: assert (tap_5 === tap_4) else violation(2, tap_5, tap_4);
      end
      if (!tap_load[3]) begin
        checked[3]++;
        gate_tap_6: assert (tap_6 === tap_5) else violation(3, tap_6, tap_5);
      end
    end
  end

  // SUMMARY
  // A gate that was never seen off has not been checked, so it fails too.
  final begin
    string counts;
    bit pass;
    counts = $sformatf("%0d edges off checked for tap_3, %0d for tap_4, %0d for tap_5, %0d for tap_6",
                       checked[0], checked[1], checked[2], checked[3]);
    pass = 1'b1;
    for (int stage = 0; stage < 4; stage++)
      if (checked[stage] == 0 || violations[stage] != 0)
        pass = 1'b0;
    if (pass)
      $display("POWER GATES PASS: %s (of %0d edges)", counts, edges);
    else
      $display("POWER GATES FAIL: %s; violations %0d, %0d, %0d, %0d (of %0d edges)",
               counts, violations[0], violations[1], violations[2], violations[3], edges);
  end

endmodule

bind rovereto_ce ce_power_gates u_power_gates (
  .clk         (u_tail_conv.clk),
  .scan_en     (scan_en),
  .tap_load    (u_tail_conv.tap_load),
  .table_rdata (u_tail_conv.table_rdata),
  .tap_3       (u_tail_conv.tap_3),
  .tap_4       (u_tail_conv.tap_4),
  .tap_5       (u_tail_conv.tap_5),
  .tap_6       (u_tail_conv.tap_6)
);
