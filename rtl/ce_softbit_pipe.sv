// Soft-bit bus pass-through in three register stages.
module ce_softbit_pipe (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         in_valid,
  input  logic [127:0] in_data,
  output logic         out_valid,
  output logic [127:0] out_data
);

  logic         entry_valid;
  logic [127:0] entry_data;
  logic         entry_clk;
  logic         middle_valid;
  logic [127:0] middle_data;
  logic         middle_clk;
  logic         exit_valid;
  logic [127:0] exit_data;
  logic         exit_clk;

  // ENTRY STAGE, AT THE WEST PINS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid <= 1'b0;
    end else begin
      entry_valid <= in_valid;
    end
  end

  ce_clock_gate u_entry_gate (
    .clk     (clk),
    .en      (in_valid),
    .test_en (scan_en),
    .gclk    (entry_clk)
  );

  always_ff @(posedge entry_clk) begin
    entry_data <= in_data;
  end

  // MIDDLE STAGE, AT MID-WIDTH
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      middle_valid <= 1'b0;
    end else begin
      middle_valid <= entry_valid;
    end
  end

  ce_clock_gate u_middle_gate (
    .clk     (clk),
    .en      (entry_valid),
    .test_en (scan_en),
    .gclk    (middle_clk)
  );

  always_ff @(posedge middle_clk) begin
    middle_data <= entry_data;
  end

  // EXIT STAGE, AT THE EAST PINS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      exit_valid <= 1'b0;
    end else begin
      exit_valid <= middle_valid;
    end
  end

  ce_clock_gate u_exit_gate (
    .clk     (clk),
    .en      (middle_valid),
    .test_en (scan_en),
    .gclk    (exit_clk)
  );

  always_ff @(posedge exit_clk) begin
    exit_data <= middle_data;
  end

  assign out_valid = exit_valid;
  assign out_data = exit_data;

endmodule
