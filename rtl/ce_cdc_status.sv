// Held-data handshake that carries the core status into the register clock.
module ce_cdc_status (
  input  logic        clk_core,
  input  logic        rst_core_side_n,
  input  logic        clk_reg,
  input  logic        rst_reg_side_n,
  input  logic        scan_en,
  input  logic [47:0] core_status,
  input  logic [1:0]  core_events,    // one-cycle pulses {late, overrun}
  output logic [47:0] status_image,
  output logic [1:0]  status_events,
  output logic        status_load
);

  logic [1:0]  pending;
  logic        req_toggle;
  logic        ack_synced;
  logic        launch;
  logic        hold_clk;
  logic [47:0] hold_status;
  logic [1:0]  hold_events;

  logic        req_synced;
  logic        ack_toggle;
  logic        take;
  logic        image_clk;

  // CORE SIDE
  // A new snapshot is launched whenever the previous one has been taken.
  assign launch = ~(req_toggle ^ ack_synced);

  // An event in the launch cycle stays pending for the next snapshot.
  always_ff @(posedge clk_core or negedge rst_core_side_n) begin
    if (!rst_core_side_n) begin
      pending <= '0;
    end else if (launch) begin
      pending <= core_events;
    end else begin
      pending <= pending | core_events;
    end
  end

  always_ff @(posedge clk_core or negedge rst_core_side_n) begin
    if (!rst_core_side_n) begin
      req_toggle <= 1'b0;
    end else if (launch) begin
      req_toggle <= ~req_toggle;
    end
  end

  ce_clock_gate u_hold_gate (
    .clk     (clk_core),
    .en      (launch),
    .test_en (scan_en),
    .gclk    (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_status <= core_status;
    hold_events <= pending;
  end

  ce_sync u_ack_sync (
    .clk   (clk_core),
    .rst_n (rst_core_side_n),
    .d     (ack_toggle),
    .q     (ack_synced)
  );

  // REGISTER SIDE
  ce_sync u_req_sync (
    .clk   (clk_reg),
    .rst_n (rst_reg_side_n),
    .d     (req_toggle),
    .q     (req_synced)
  );

  assign take = req_synced ^ ack_toggle;

  always_ff @(posedge clk_reg or negedge rst_reg_side_n) begin
    if (!rst_reg_side_n) begin
      ack_toggle <= 1'b0;
    end else begin
      ack_toggle <= req_synced;
    end
  end

  ce_clock_gate u_image_gate (
    .clk     (clk_reg),
    .en      (take),
    .test_en (scan_en),
    .gclk    (image_clk)
  );

  always_ff @(posedge image_clk or negedge rst_reg_side_n) begin
    if (!rst_reg_side_n) begin
      status_image <= '0;
      status_events <= '0;
    end else begin
      status_image <= hold_status;
      status_events <= hold_events;
    end
  end

  always_ff @(posedge clk_reg or negedge rst_reg_side_n) begin
    if (!rst_reg_side_n) begin
      status_load <= 1'b0;
    end else begin
      status_load <= take;
    end
  end

endmodule
