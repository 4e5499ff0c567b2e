// Small design for the netlist patch check, after the change.
module eco_small (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       valid,
  input  logic [7:0] level,
  input  logic [7:0] floor_level,
  output logic [7:0] held,
  output logic [3:0] count,
  output logic       status
);

  logic take;
  logic seen;

  // Full scale is a rare input, so random patterns alone seldom see this change.
  assign take = valid & (level > floor_level) & (level != 8'hff);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
    end else if (take) begin
      count <= count + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      held <= level;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seen <= 1'b0;
    end else if (take & level[7]) begin
      seen <= 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status <= 1'b0;
    end else begin
      status <= count[3] | seen;
    end
  end

endmodule
