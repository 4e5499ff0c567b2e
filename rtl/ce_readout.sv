// Lane readout: add-back of the subtracted tap, scaling, rounding and response writes.
module ce_readout #(
  parameter int LANES = 16,
  parameter int STEP = 12            // cycles between lags, the threshold's pace
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic [7:0]        rsp_gain,
  input  logic [4:0]        rsp_shift,
  input  logic              start,          // correlation phase starts
  input  logic              stop,
  input  logic              tail_half,
  input  logic [5:0]        tail_count,
  input  logic              pass_ready,     // every lane of the last pass is captured
  input  logic [29:0]       head_accum_i,
  input  logic [29:0]       head_accum_q,
  input  logic [15:0]       head_energy,
  output logic              readout_shift,
  output logic              table_en,
  output logic [5:0]        table_addr,
  input  logic [41:0]       table_rdata,
  output logic [1:0]        bank_we,        // tap l goes to bank l mod 2
  output logic [8:0]        bank_addr,
  output logic [31:0]       bank_wdata,
  output logic              candidate,
  output logic [9:0]        candidate_lag,
  output logic [15:0]       candidate_magnitude,
  output logic              busy
);

  localparam int LAGS = 840;
  localparam int DEPTH = 7;

  // STEP TIMING
  logic [4:0]         steps_left;
  logic [3:0]         step_timer;
  logic               step;
  logic [9:0]         lag;
  logic [9:0]         lag_out;
  logic [DEPTH-1:0]   stage_valid;

  assign step = (steps_left != 5'd0) & (step_timer == 4'd0);
  assign readout_shift = step;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      steps_left <= '0;
      step_timer <= '0;
    end else if (stop) begin
      steps_left <= '0;
      step_timer <= '0;
    end else if (pass_ready) begin
      steps_left <= 5'(LANES);
      step_timer <= '0;
    end else if (step) begin
      steps_left <= steps_left - 5'd1;
      step_timer <= 4'(STEP - 1);
    end else if (step_timer != 4'd0) begin
      step_timer <= step_timer - 4'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lag <= '0;
    end else if (start) begin
      lag <= '0;
    end else if (step) begin
      lag <= lag + 10'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (step) begin
      lag_out <= lag;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else if (stop) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[DEPTH-2:0], step & (lag < 10'(LAGS))};
    end
  end

  assign busy = (steps_left != 5'd0) | (stage_valid != '0);

  // TAIL SET WALK
  // The tail set is sorted by lag and the lags come in increasing order, so
  // one entry is held and the next is fetched when it has been used.
  logic               fetch;
  logic [5:0]         pointer;
  logic [1:0]         fetch_flight;
  logic               entry_valid;
  logic [9:0]         entry_lag;
  logic signed [15:0] entry_tap_i;
  logic signed [15:0] entry_tap_q;
  logic               match;

  assign match = step & entry_valid & (entry_lag == lag);
  assign fetch = (start & (tail_count != 6'd0)) | (match & (pointer != tail_count));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_en <= 1'b0;
      fetch_flight <= '0;
    end else begin
      table_en <= fetch & ~stop;
      fetch_flight <= {fetch_flight[0], table_en};
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      pointer <= '0;
    end else if (table_en) begin
      pointer <= pointer + 6'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      table_addr <= {tail_half, 5'd0};
    end else begin
      table_addr <= {tail_half, pointer[4:0]};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid <= 1'b0;
    end else if (start || stop) begin
      entry_valid <= 1'b0;
    end else if (fetch_flight[1]) begin
      entry_valid <= 1'b1;
    end else if (match) begin
      entry_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (fetch_flight[1]) begin
      entry_lag <= table_rdata[9:0];
      entry_tap_i <= table_rdata[25:10];
      entry_tap_q <= table_rdata[41:26];
    end
  end

  // ADD-BACK PARTIAL PRODUCTS
  logic signed [15:0] tap_i;
  logic signed [15:0] tap_q;
  logic signed [8:0]  energy_low;
  logic signed [8:0]  energy_high;
  logic signed [29:0] accum_i_1;
  logic signed [29:0] accum_q_1;
  logic signed [24:0] part_i_low;
  logic signed [24:0] part_i_high;
  logic signed [24:0] part_q_low;
  logic signed [24:0] part_q_high;

  assign tap_i = match ? entry_tap_i : 16'sd0;
  assign tap_q = match ? entry_tap_q : 16'sd0;
  assign energy_low = {1'b0, head_energy[7:0]};
  assign energy_high = {1'b0, head_energy[15:8]};

  always_ff @(posedge clk) begin
    accum_i_1 <= head_accum_i;
    accum_q_1 <= head_accum_q;
    part_i_low <= tap_i * energy_low;
    part_i_high <= tap_i * energy_high;
    part_q_low <= tap_q * energy_low;
    part_q_high <= tap_q * energy_high;
  end

  // ADD-BACK
  // The add-back rnd(t E, 2) is folded into the sum as (4 a + t E + 2) >> 2.
  logic signed [32:0] total_i_d;
  logic signed [32:0] total_q_d;
  logic signed [30:0] total_i;
  logic signed [30:0] total_q;

  assign total_i_d = (33'(accum_i_1) <<< 2) + 33'(part_i_low) + (33'(part_i_high) <<< 8) + 33'sd2;
  assign total_q_d = (33'(accum_q_1) <<< 2) + 33'(part_q_low) + (33'(part_q_high) <<< 8) + 33'sd2;

  always_ff @(posedge clk) begin
    total_i <= 31'(total_i_d >>> 2);
    total_q <= 31'(total_q_d >>> 2);
  end

  // GAIN
  logic signed [4:0]  gain_low;
  logic signed [4:0]  gain_high;
  logic signed [35:0] gained_i_low;
  logic signed [35:0] gained_i_high;
  logic signed [35:0] gained_q_low;
  logic signed [35:0] gained_q_high;
  logic signed [38:0] gained_i;
  logic signed [38:0] gained_q;

  assign gain_low = {1'b0, rsp_gain[3:0]};
  assign gain_high = {1'b0, rsp_gain[7:4]};

  always_ff @(posedge clk) begin
    gained_i_low <= total_i * gain_low;
    gained_i_high <= total_i * gain_high;
    gained_q_low <= total_q * gain_low;
    gained_q_high <= total_q * gain_high;
  end

  always_ff @(posedge clk) begin
    gained_i <= 39'(gained_i_low) + (39'(gained_i_high) <<< 4);
    gained_q <= 39'(gained_q_low) + (39'(gained_q_high) <<< 4);
  end

  // ROUNDING SHIFT
  // rnd(y, S) is (y >> S) plus bit S-1 of y, so y is shifted with one extra
  // bit below and the last bit out is added back.
  logic signed [39:0] shifted_i;
  logic signed [39:0] shifted_q;
  logic signed [39:0] rounded_i;
  logic signed [39:0] rounded_q;

  always_ff @(posedge clk) begin
    shifted_i <= $signed({gained_i, 1'b0}) >>> rsp_shift;
    shifted_q <= $signed({gained_q, 1'b0}) >>> rsp_shift;
  end

  always_ff @(posedge clk) begin
    rounded_i <= (shifted_i >>> 1) + $signed({39'd0, shifted_i[0]});
    rounded_q <= (shifted_q >>> 1) + $signed({39'd0, shifted_q[0]});
  end

  // SATURATION
  localparam logic signed [39:0] TAP_MAX = 40'sd32767;
  localparam logic signed [39:0] TAP_MIN = -40'sd32767;

  logic signed [15:0] tap_out_i;
  logic signed [15:0] tap_out_q;

  always_ff @(posedge clk) begin
    if (rounded_i > TAP_MAX) begin
      tap_out_i <= 16'sd32767;
    end else if (rounded_i < TAP_MIN) begin
      tap_out_i <= -16'sd32767;
    end else begin
      tap_out_i <= 16'(rounded_i);
    end
  end

  always_ff @(posedge clk) begin
    if (rounded_q > TAP_MAX) begin
      tap_out_q <= 16'sd32767;
    end else if (rounded_q < TAP_MIN) begin
      tap_out_q <= -16'sd32767;
    end else begin
      tap_out_q <= 16'(rounded_q);
    end
  end

  // RESPONSE WRITE AND THRESHOLD FEED
  // Saturation keeps both parts within 32767, so the magnitude never reaches
  // 65535 and needs no limit.
  logic [15:0] abs_i;
  logic [15:0] abs_q;

  assign abs_i = tap_out_i[15] ? 16'(-tap_out_i) : 16'(tap_out_i);
  assign abs_q = tap_out_q[15] ? 16'(-tap_out_q) : 16'(tap_out_q);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_we <= '0;
      candidate <= 1'b0;
    end else begin
      bank_we <= {stage_valid[DEPTH-1] & lag_out[0], stage_valid[DEPTH-1] & ~lag_out[0]};
      candidate <= stage_valid[DEPTH-1];
    end
  end

  always_ff @(posedge clk) begin
    bank_addr <= lag_out[9:1];
    bank_wdata <= {tap_out_i, tap_out_q};
    candidate_lag <= lag_out;
    candidate_magnitude <= abs_i + abs_q;
  end

endmodule
