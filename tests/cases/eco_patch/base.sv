// Small design for the netlist patch check, before the change.
module eco_small (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       valid,
  input  logic [7:0] level,
  input  logic [7:0] floor_level,
  output logic [7:0] held,
  output logic [3:0] count,
  output logic       status,
  output logic       always_high
);

  logic take;

  assign take = valid & (level > floor_level);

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
      status <= 1'b0;
    end else begin
      status <= count[3];
    end
  end

  // A logic net that is always 1, as synthesis sometimes leaves in a large design. Its
  // cells are instantiated, so that synthesis keeps it in this small one too.
  logic valid_n;
  sg13g2_inv_1   u_valid_n (.A(valid), .Y(valid_n));
  sg13g2_nand2_1 u_always_high (.A(valid), .B(valid_n), .Y(always_high));

endmodule
