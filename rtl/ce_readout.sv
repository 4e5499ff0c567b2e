// Lane readout: response taps of the correlation phase and cleaned samples of the tail phase.
module ce_readout #(
  parameter int LANES = 16,
  parameter int STEP = 12            // cycles between lags, the threshold's pace
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [7:0]  rsp_gain,
  input  logic [4:0]  rsp_shift,
  input  logic        stop,
  input  logic        tail_start,
  input  logic        block_ready,     // the tail lanes hold a block
  output logic        tail_done,
  input  logic        start,           // correlation phase starts
  input  logic        tail_half,
  input  logic [5:0]  tail_count,
  input  logic        pass_ready,      // every lane of the last pass is captured
  input  logic [29:0] head_accum_i,
  input  logic [29:0] head_accum_q,
  input  logic [15:0] head_energy,
  output logic        readout_shift,
  output logic        table_en,
  output logic [5:0]  table_addr,
  input  logic [41:0] table_rdata,
  output logic [1:0]  bank_we,         // tap l goes to bank l mod 2
  output logic [8:0]  bank_addr,
  output logic [31:0] bank_wdata,
  output logic        candidate,
  output logic [9:0]  candidate_lag,
  output logic [15:0] candidate_magnitude,
  output logic        header_en,
  output logic [8:0]  header_addr,
  input  logic [23:0] header_rdata,    // {I, Q}
  input  logic        clean_read_en,   // correlation phase reads
  input  logic [8:0]  clean_read_addr,
  output logic        clean_en,
  output logic        clean_we,
  output logic [8:0]  clean_addr,
  output logic [31:0] clean_wdata,
  output logic        busy
);

  localparam int LAGS = 840;
  localparam int DEPTH = 7;
  localparam int LAST_BLOCK = 104;

  // CORRELATION STEPS
  // A lag takes two cycles through one datapath, the in-phase part first.
  // The capture chain shifts after the quadrature part.
  logic [4:0]       steps_left;
  logic [3:0]       step_timer;
  logic             step;
  logic             step_q;
  logic [9:0]       lag;
  logic [9:0]       lag_out;
  logic             lag_valid;
  logic [DEPTH-1:0] stage_valid;
  logic [DEPTH-1:0] stage_q;

  assign step = (steps_left != 5'd0) & (step_timer == 4'd0);
  assign lag_valid = (lag < 10'(LAGS));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      steps_left <= '0;
      step_timer <= '0;
      step_q <= 1'b0;
    end else if (stop) begin
      steps_left <= '0;
      step_timer <= '0;
      step_q <= 1'b0;
    end else begin
      step_q <= step;
      if (pass_ready) begin
        steps_left <= 5'(LANES);
        step_timer <= '0;
      end else if (step) begin
        steps_left <= steps_left - 5'd1;
        step_timer <= 4'(STEP - 1);
      end else if (step_timer != 4'd0) begin
        step_timer <= step_timer - 4'd1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lag <= '0;
    end else if (start) begin
      lag <= '0;
    end else if (step_q) begin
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
      stage_q <= '0;
    end else if (stop) begin
      stage_valid <= '0;
      stage_q <= '0;
    end else begin
      stage_valid <= {stage_valid[DEPTH-2:0], (step | step_q) & lag_valid};
      stage_q <= {stage_q[DEPTH-2:0], step_q};
    end
  end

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

  // The held entry and the lag settle several cycles before each step, so the
  // compare is registered and stays off the add-back multiply path.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      match <= 1'b0;
    end else begin
      match <= entry_valid & (entry_lag == lag) & ~step_q;
    end
  end
  assign fetch = (start & (tail_count != 6'd0)) | (step_q & match & (pointer != tail_count));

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
    end else if (step_q && match) begin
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
  logic signed [29:0] accum;
  logic signed [15:0] tap;
  logic signed [8:0]  energy_low;
  logic signed [8:0]  energy_high;
  logic signed [29:0] accum_1;
  logic signed [24:0] part_low;
  logic signed [24:0] part_high;

  assign accum = step_q ? head_accum_q : head_accum_i;
  assign tap = match ? (step_q ? entry_tap_q : entry_tap_i) : 16'sd0;
  assign energy_low = {1'b0, head_energy[7:0]};
  assign energy_high = {1'b0, head_energy[15:8]};

  always_ff @(posedge clk) begin
    accum_1 <= accum;
    part_low <= tap * energy_low;
    part_high <= tap * energy_high;
  end

  // ADD-BACK
  // The add-back rnd(t E, 2) is folded into the sum as (4 a + t E + 2) >> 2.
  logic signed [32:0] total_d;
  logic signed [30:0] total;

  assign total_d = (33'(accum_1) <<< 2) + 33'(part_low) + (33'(part_high) <<< 8) + 33'sd2;

  always_ff @(posedge clk) begin
    total <= 31'(total_d >>> 2);
  end

  // GAIN
  logic signed [4:0]  gain_low;
  logic signed [4:0]  gain_high;
  logic signed [35:0] gained_low;
  logic signed [35:0] gained_high;
  logic signed [38:0] gained;

  assign gain_low = {1'b0, rsp_gain[3:0]};
  assign gain_high = {1'b0, rsp_gain[7:4]};

  always_ff @(posedge clk) begin
    gained_low <= total * gain_low;
    gained_high <= total * gain_high;
  end

  always_ff @(posedge clk) begin
    gained <= 39'(gained_low) + (39'(gained_high) <<< 4);
  end

  // ROUNDING SHIFT
  // rnd(y, S) is (y >> S) plus bit S-1 of y, so y is shifted with one extra
  // bit below and the last bit out is added back.
  logic signed [39:0] shifted;
  logic signed [39:0] rounded;

  always_ff @(posedge clk) begin
    shifted <= $signed({gained, 1'b0}) >>> rsp_shift;
  end

  always_ff @(posedge clk) begin
    rounded <= (shifted >>> 1) + $signed({39'd0, shifted[0]});
  end

  // TAIL SAMPLES
  // The tail lanes hold j times the conjugate of the tail T, that is (TQ, TI).
  // The cleaned sample sat16(16 y - rnd(T, 2)) equals sat16((64 y + 1 - T) >> 2).
  logic       tail_run;
  logic [6:0] block;
  logic [3:0] tail_cycle;
  logic       tail_part;        // the quadrature part of a sample is at the head
  logic       tail_valid;
  logic       tail_valid_1;
  logic       tail_q_1;
  logic signed [25:0] tail_sum;
  logic signed [11:0] sample;
  logic signed [25:0] term;

  // Header reads go out every other cycle, and each sample's two parts are
  // formed in the two cycles that its word is held. The chain shifts after
  // the quadrature part.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tail_run <= 1'b0;
      tail_cycle <= '0;
    end else if (stop) begin
      tail_run <= 1'b0;
      tail_cycle <= '0;
    end else if (block_ready) begin
      tail_run <= 1'b1;
      tail_cycle <= '0;
    end else if (tail_run) begin
      tail_run <= (tail_cycle != 4'd10);
      tail_cycle <= tail_cycle + 4'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      header_en <= 1'b0;
    end else begin
      header_en <= (block_ready | (tail_run & tail_cycle[0] & (tail_cycle <= 4'd5))) & ~stop;
    end
  end

  always_ff @(posedge clk) begin
    if (block_ready) begin
      header_addr <= {block, 2'd0};
    end else if (header_en) begin
      header_addr <= header_addr + 9'd1;
    end
  end

  assign tail_valid = tail_run & (tail_cycle >= 4'd2) & (tail_cycle <= 4'd9);
  assign tail_part = tail_cycle[0];
  assign sample = tail_part ? header_rdata[11:0] : header_rdata[23:12];
  assign term = tail_part ? 26'(head_accum_i) : 26'(head_accum_q);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tail_valid_1 <= 1'b0;
    end else begin
      tail_valid_1 <= tail_valid & ~stop;
    end
  end

  always_ff @(posedge clk) begin
    tail_q_1 <= tail_part;
    tail_sum <= (26'(sample) <<< 6) + 26'sd1 - term;
  end

  // SATURATION
  localparam logic signed [39:0] TAP_MAX = 40'sd32767;
  localparam logic signed [39:0] TAP_MIN = -40'sd32767;

  logic signed [39:0] limit_in;
  logic signed [15:0] tap_out;
  logic               out_valid;
  logic               out_q;
  logic               out_tail;

  assign limit_in = tail_valid_1 ? 40'(tail_sum >>> 2) : rounded;

  always_ff @(posedge clk) begin
    if (limit_in > TAP_MAX) begin
      tap_out <= 16'sd32767;
    end else if (limit_in < TAP_MIN) begin
      tap_out <= -16'sd32767;
    end else begin
      tap_out <= 16'(limit_in);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= (stage_valid[DEPTH-2] | tail_valid_1) & ~stop;
    end
  end

  always_ff @(posedge clk) begin
    out_q <= tail_valid_1 ? tail_q_1 : stage_q[DEPTH-2];
    out_tail <= tail_valid_1;
  end

  // RESPONSE AND CLEANED WRITES
  // Saturation keeps both parts within 32767, so the magnitude never reaches
  // 65535 and needs no limit.
  logic [15:0] held_i;
  logic [15:0] abs_i;
  logic [15:0] abs_q;
  logic        write_tap;
  logic        write_clean;
  logic [1:0]  clean_slot;
  logic        clean_write_en;
  logic [8:0]  clean_write_addr;

  always_ff @(posedge clk) begin
    if (out_valid && !out_q) begin
      held_i <= tap_out;
    end
  end

  assign abs_i = held_i[15] ? 16'(-held_i) : held_i;
  assign abs_q = tap_out[15] ? 16'(-tap_out) : 16'(tap_out);
  assign write_tap = out_valid & out_q & ~out_tail;
  assign write_clean = out_valid & out_q & out_tail;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_we <= '0;
      candidate <= 1'b0;
      clean_write_en <= 1'b0;
      tail_done <= 1'b0;
    end else begin
      bank_we <= {write_tap & lag_out[0], write_tap & ~lag_out[0]};
      candidate <= write_tap;
      clean_write_en <= write_clean & ~stop;
      tail_done <= write_clean & (clean_slot == 2'd3) & (block == 7'(LAST_BLOCK)) & ~stop;
    end
  end

  always_ff @(posedge clk) begin
    bank_addr <= lag_out[9:1];
    bank_wdata <= {held_i, tap_out};
    candidate_lag <= lag_out;
    candidate_magnitude <= abs_i + abs_q;
    clean_write_addr <= {block, clean_slot};
  end

  always_ff @(posedge clk) begin
    if (tail_start) begin
      block <= '0;
      clean_slot <= '0;
    end else if (write_clean) begin
      clean_slot <= clean_slot + 2'd1;
      if (clean_slot == 2'd3) begin
        block <= block + 7'd1;
      end
    end
  end

  // CLEANED BUFFER PORT
  // Written in the tail phase, read in the correlation phase.
  assign clean_en = clean_write_en | clean_read_en;
  assign clean_we = clean_write_en;
  assign clean_addr = clean_write_en ? clean_write_addr : clean_read_addr;
  assign clean_wdata = bank_wdata;

  // CAPTURE CHAIN
  assign readout_shift = step_q | (tail_run & tail_cycle[0] & (tail_cycle >= 4'd3) & (tail_cycle <= 4'd9));

  assign busy = (steps_left != 5'd0) | step_q | (stage_valid != '0) | out_valid | (|bank_we) | candidate;

endmodule
