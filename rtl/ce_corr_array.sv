// Correlator lane array with its window, preload shadow, broadcast spine and capture chain.
module ce_corr_array #(
  parameter int LANES = 16
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        active,          // tail and correlation phases
  input  logic [31:0] sample,          // cleaned sample {I, Q}
  input  logic        token,           // sample is the last of a pass or tail block
  input  logic        tail_mode,
  input  logic        tail_token,
  input  logic [31:0] tail_tap,        // {I, Q}
  input  logic [7:0]  tail_code [4],   // decisions of the block's four samples
  input  logic [8:0]  feed,            // next window symbol
  input  logic [8:0]  shadow_symbol,
  input  logic        shadow_shift,
  input  logic        readout_shift,
  output logic [29:0] head_accum_i,    // lane 0 capture
  output logic [29:0] head_accum_q,
  output logic [15:0] head_energy
);

  // The spine and the window are re-registered every four lanes. Group g sees
  // a sample g cycles late, and its window is one register longer per group,
  // so every lane still correlates sample n with symbol n - lag.
  localparam int GROUPS = (LANES + 3) / 4;

  logic [31:0]       spine [GROUPS];
  logic [GROUPS-1:0] spine_token;
  logic [GROUPS-1:0] product_last;
  logic [GROUPS-1:0] pipe_clk;
  logic [GROUPS-1:0] capture_clk;
  logic [GROUPS-1:0] capture_en;
  logic [8:0]        symbol [LANES];
  logic [8:0]        symbol_prev [LANES];
  logic [8:0]        boundary [GROUPS];
  logic [8:0]        shadow [LANES];
  logic [8:0]        load_symbol [LANES];
  logic [LANES-1:0]  load;
  logic [75:0]       capture [LANES];
  logic [75:0]       capture_next [LANES];
  logic              shadow_clk;

  // BROADCAST SPINE
  // In the tail phase the first four lanes are the tail convolver's complex
  // MACs. The tap goes out with its parts swapped, so that a lane's product
  // with the conjugate decision is j times the conjugate of the tail term.
  always_ff @(posedge clk) begin
    if (tail_mode) begin
      spine[0] <= {tail_tap[15:0], tail_tap[31:16]};
    end else begin
      spine[0] <= sample;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      spine_token <= '0;
      product_last <= '0;
    end else begin
      spine_token <= {spine_token[GROUPS-2:0], tail_mode ? tail_token : token};
      product_last <= spine_token;
    end
  end

  for (genvar g = 1; g < GROUPS; g++) begin : g_spine
    always_ff @(posedge clk) begin
      spine[g] <= spine[g-1];
    end
  end

  // PRELOAD SHADOW
  ce_clock_gate u_shadow_gate (
    .clk     (clk),
    .en      (shadow_shift),
    .test_en (scan_en),
    .gclk    (shadow_clk)
  );

  always_ff @(posedge shadow_clk) begin
    shadow[0] <= shadow_symbol;
  end

  for (genvar i = 1; i < LANES; i++) begin : g_shadow
    always_ff @(posedge shadow_clk) begin
      shadow[i] <= shadow[i-1];
    end
  end

  // GROUP CLOCK GATES
  for (genvar g = 0; g < GROUPS; g++) begin : g_gate
    assign capture_en[g] = product_last[g] | readout_shift;

    ce_clock_gate u_pipe_gate (
      .clk     (clk),
      .en      (active),
      .test_en (scan_en),
      .gclk    (pipe_clk[g])
    );

    ce_clock_gate u_capture_gate (
      .clk     (clk),
      .en      (capture_en[g]),
      .test_en (scan_en),
      .gclk    (capture_clk[g])
    );
  end

  // WINDOW BOUNDARY REGISTERS
  assign boundary[0] = feed;

  for (genvar g = 1; g < GROUPS; g++) begin : g_boundary
    always_ff @(posedge pipe_clk[g]) begin
      if (spine_token[g]) begin
        boundary[g] <= shadow[4*g-1];
      end else begin
        boundary[g] <= symbol[4*g-1];
      end
    end
  end

  // LANES
  for (genvar i = 0; i < LANES; i++) begin : g_lane
    if (i % 4 == 0) begin : g_first
      assign symbol_prev[i] = boundary[i/4];
    end else begin : g_inner
      assign symbol_prev[i] = symbol[i-1];
    end

    if (i == LANES - 1) begin : g_end
      assign capture_next[i] = '0;
    end else begin : g_chain
      assign capture_next[i] = capture[i+1];
    end

    if (i < 4) begin : g_tail
      assign load_symbol[i] = tail_mode ? {1'b0, tail_code[i]} : shadow[i];
      assign load[i] = spine_token[0] | tail_mode;
    end else begin : g_window
      assign load_symbol[i] = shadow[i];
      assign load[i] = spine_token[i/4];
    end

    ce_corr_lane u_lane (
      .clk_pipe      (pipe_clk[i/4]),
      .clk_capture   (capture_clk[i/4]),
      .symbol_load   (load[i]),
      .symbol_shadow (load_symbol[i]),
      .symbol_prev   (symbol_prev[i]),
      .symbol        (symbol[i]),
      .sample_i      (spine[i/4][31:16]),
      .sample_q      (spine[i/4][15:0]),
      .last          (product_last[i/4]),
      .capture_next  (capture_next[i]),
      .capture       (capture[i])
    );
  end

  assign head_accum_i = capture[0][75:46];
  assign head_accum_q = capture[0][45:16];
  assign head_energy = capture[0][15:0];

endmodule
