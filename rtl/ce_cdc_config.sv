// Held-data handshake that carries the register image into the core clock.
module ce_cdc_config (
  input  logic        clk_reg,
  input  logic        rst_reg_side_n,
  input  logic        clk_core,
  input  logic        rst_core_side_n,
  input  logic        scan_en,
  input  logic [48:0] cfg_image,
  input  logic        cfg_write,
  output logic [48:0] core_image,
  output logic        core_image_load
);

  logic        dirty;
  logic        req_toggle;
  logic        ack_synced;
  logic        idle;
  logic        launch;
  logic        hold_clk;
  logic [48:0] hold_image;

  logic        req_synced;
  logic        ack_toggle;
  logic        take;
  logic        image_clk;

  // REGISTER SIDE
  assign idle = ~(req_toggle ^ ack_synced);
  assign launch = dirty & idle;

  // Dirty comes out of reset set, so that every reset release sends the
  // whole image. A write in the launch cycle keeps it set for the next one.
  always_ff @(posedge clk_reg or negedge rst_reg_side_n) begin
    if (!rst_reg_side_n) begin
      dirty <= 1'b1;
    end else if (cfg_write) begin
      dirty <= 1'b1;
    end else if (launch) begin
      dirty <= 1'b0;
    end
  end

  always_ff @(posedge clk_reg or negedge rst_reg_side_n) begin
    if (!rst_reg_side_n) begin
      req_toggle <= 1'b0;
    end else if (launch) begin
      req_toggle <= ~req_toggle;
    end
  end

  ce_clock_gate u_hold_gate (
    .clk     (clk_reg),
    .en      (launch),
    .test_en (scan_en),
    .gclk    (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_image <= cfg_image;
  end

  ce_sync u_ack_sync (
    .clk   (clk_reg),
    .rst_n (rst_reg_side_n),
    .d     (ack_toggle),
    .q     (ack_synced)
  );

  // CORE SIDE
  ce_sync u_req_sync (
    .clk   (clk_core),
    .rst_n (rst_core_side_n),
    .d     (req_toggle),
    .q     (req_synced)
  );

  assign take = req_synced ^ ack_toggle;

  always_ff @(posedge clk_core or negedge rst_core_side_n) begin
    if (!rst_core_side_n) begin
      ack_toggle <= 1'b0;
    end else begin
      ack_toggle <= req_synced;
    end
  end

  ce_clock_gate u_image_gate (
    .clk     (clk_core),
    .en      (take),
    .test_en (scan_en),
    .gclk    (image_clk)
  );

  // Not reset, so that the core keeps its settings through a register reset
  // until the reset image arrives. Undefined before the first load.
  always_ff @(posedge image_clk) begin
    core_image <= hold_image;
  end

  always_ff @(posedge clk_core or negedge rst_core_side_n) begin
    if (!rst_core_side_n) begin
      core_image_load <= 1'b0;
    end else begin
      core_image_load <= take;
    end
  end

endmodule
