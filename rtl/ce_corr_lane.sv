// One correlator lane: window symbol, product, accumulators and capture register.
module ce_corr_lane (
  input  logic               clk_pipe,       // runs during the correlation phase
  input  logic               clk_capture,    // runs at pass end and readout steps
  input  logic               symbol_load,
  input  logic [8:0]         symbol_shadow,
  input  logic [8:0]         symbol_prev,
  output logic [8:0]         symbol,         // {decision, level I, level Q}
  input  logic signed [15:0] sample_i,
  input  logic signed [15:0] sample_q,
  input  logic               last,           // product of the last sample of a pass
  input  logic [75:0]        capture_next,
  output logic [75:0]        capture         // {accumulator I, accumulator Q, energy}
);

  logic signed [3:0]  level_i;
  logic signed [3:0]  level_q;
  logic [2:0]         digit_i_low;
  logic [2:0]         digit_i_high;
  logic [2:0]         digit_q_low;
  logic [2:0]         digit_q_high;
  logic signed [19:0] half_ii_d;
  logic signed [19:0] half_qq_d;
  logic signed [19:0] half_qi_d;
  logic signed [19:0] half_iq_d;
  logic signed [7:0]  square_i;
  logic signed [7:0]  square_q;
  logic [7:0]         energy_d;
  logic signed [19:0] half_ii;
  logic signed [19:0] half_qq;
  logic signed [19:0] half_qi;
  logic signed [19:0] half_iq;
  logic [7:0]         energy;
  logic signed [29:0] accum_i;
  logic signed [29:0] accum_q;
  logic [15:0]        accum_energy;
  logic signed [29:0] sum_i;
  logic signed [29:0] sum_q;
  logic [15:0]        sum_energy;

  // WINDOW SYMBOL
  always_ff @(posedge clk_pipe) begin
    if (symbol_load) begin
      symbol <= symbol_shadow;
    end else begin
      symbol <= symbol_prev;
    end
  end

  // PRODUCT WITH THE CONJUGATE SYMBOL
  // Each level is split into two radix-4 digits, so a product takes two
  // partial products. The digits of -cQ are the complements of those of cQ.
  // The four real products rI cI, rQ cQ, rQ cI and -rI cQ are registered
  // apart and summed in the accumulator's adder: a single 20-bit product
  // register left four partial products and their carry chain in one cycle
  // behind the broadcast spine. Each real product is at most 32767 x 8 and
  // fits 20 bits, so the sums are the same as those of the 20-bit products.
  assign level_i = symbol[7:4];
  assign level_q = symbol[3:0];
  assign digit_i_low = {level_i[1:0], 1'b0};
  assign digit_i_high = level_i[3:1];
  assign digit_q_low = {level_q[1:0], 1'b0};
  assign digit_q_high = level_q[3:1];
  assign half_ii_d = partial(sample_i, digit_i_low) + (partial(sample_i, digit_i_high) <<< 2);
  assign half_qq_d = partial(sample_q, digit_q_low) + (partial(sample_q, digit_q_high) <<< 2);
  assign half_qi_d = partial(sample_q, digit_i_low) + (partial(sample_q, digit_i_high) <<< 2);
  assign half_iq_d = partial(sample_i, ~digit_q_low) + (partial(sample_i, ~digit_q_high) <<< 2);
  assign square_i = level_i * level_i;
  assign square_q = level_q * level_q;
  assign energy_d = symbol[8] ? 8'(square_i + square_q) : 8'd0;

  function automatic logic signed [19:0] partial(logic signed [15:0] value, logic [2:0] digit);
    case (digit)
      3'b001, 3'b010: partial = 20'(value);
      3'b011: partial = 20'(value) <<< 1;
      3'b100: partial = -(20'(value) <<< 1);
      3'b101, 3'b110: partial = -20'(value);
      default: partial = '0;
    endcase
  endfunction

  always_ff @(posedge clk_pipe) begin
    half_ii <= half_ii_d;
    half_qq <= half_qq_d;
    half_qi <= half_qi_d;
    half_iq <= half_iq_d;
    energy <= energy_d;
  end

  // ACCUMULATE
  assign sum_i = accum_i + 30'(half_ii) + 30'(half_qq);
  assign sum_q = accum_q + 30'(half_qi) + 30'(half_iq);
  assign sum_energy = accum_energy + 16'(energy);

  // The accumulators restart on the first product of the next pass, so no
  // cycle is lost between passes.
  always_ff @(posedge clk_pipe) begin
    if (last) begin
      accum_i <= '0;
      accum_q <= '0;
      accum_energy <= '0;
    end else begin
      accum_i <= sum_i;
      accum_q <= sum_q;
      accum_energy <= sum_energy;
    end
  end

  // CAPTURE AND READOUT CHAIN
  always_ff @(posedge clk_capture) begin
    if (last) begin
      capture <= {sum_i, sum_q, sum_energy};
    end else begin
      capture <= capture_next;
    end
  end

endmodule
