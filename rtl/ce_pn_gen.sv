// PN420 chip generator built on an 8-stage Fibonacci register.
module ce_pn_gen (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [7:0] poly,
  input  logic [7:0] init,
  input  logic       prepare,      // settings copied, find the state of chip 0
  input  logic       restart,      // next chip is chip 0
  input  logic       advance,      // step to the next chip
  output logic       chip,
  output logic       chip_zero
);

  localparam int PREAMBLE_START = 173;   // chip 0 is sequence bit 173
  localparam int SEQUENCE_RESTART_1 = 82;
  localparam int SEQUENCE_RESTART_2 = 337;

  logic [7:0] state;
  logic [7:0] state_next;
  logic [7:0] chip_zero_state;
  logic [8:0] count;
  logic       preparing;
  logic       feedback;
  logic       sequence_restart;

  assign feedback = ^(state & poly);
  assign state_next = {state[6:0], feedback};
  assign sequence_restart = (count == 9'(SEQUENCE_RESTART_1 - 1)) | (count == 9'(SEQUENCE_RESTART_2 - 1));

  // Chip 0 sits 173 steps into the sequence. That state is found once per
  // frame by stepping the register, well before the first pass needs it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      preparing <= 1'b0;
    end else if (prepare) begin
      preparing <= 1'b1;
    end else if (count == 9'(PREAMBLE_START - 1)) begin
      preparing <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (prepare) begin
      state <= init;
      count <= '0;
    end else if (preparing) begin
      state <= state_next;
      count <= count + 9'd1;
    end else if (restart) begin
      state <= chip_zero_state;
      count <= '0;
    end else if (advance) begin
      if (sequence_restart) begin
        state <= init;
      end else begin
        state <= state_next;
      end
      count <= count + 9'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (preparing && count == 9'(PREAMBLE_START - 1)) begin
      chip_zero_state <= state_next;
    end
  end

  assign chip = state[7];
  assign chip_zero = chip_zero_state[7];

endmodule
