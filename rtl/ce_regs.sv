// Register port and register file on the register clock.
module ce_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [15:0] reg_wdata,
  output logic        reg_ack,
  output logic [15:0] reg_rdata,
  output logic [48:0] cfg_image,
  output logic        cfg_write,
  input  logic [47:0] status_image,
  input  logic [1:0]  status_events,  // {late, overrun}, valid with status_load
  input  logic        status_load,
  input  logic        core_reset_seen
);

  // ADDRESS MAP
  localparam logic [7:0] ADDR_CTRL = 8'h00;
  localparam logic [7:0] ADDR_PN_POLY = 8'h01;
  localparam logic [7:0] ADDR_PN_INIT = 8'h02;
  localparam logic [7:0] ADDR_PN_AMP = 8'h03;
  localparam logic [7:0] ADDR_TAP_FLOOR = 8'h04;
  localparam logic [7:0] ADDR_RSP_GAIN = 8'h05;
  localparam logic [7:0] ADDR_RSP_SHIFT = 8'h06;
  localparam logic [7:0] ADDR_STATUS = 8'h10;
  localparam logic [7:0] ADDR_DEC_COUNT = 8'h11;
  localparam logic [7:0] ADDR_FRAME_COUNT = 8'h12;
  localparam logic [7:0] ADDR_STRONGEST = 8'h13;
  localparam logic [7:0] ADDR_KEPT = 8'h14;

  logic        req_q;
  logic        write_q;
  logic [7:0]  addr_q;
  logic [15:0] wdata_q;
  logic        access;
  logic        write_access;
  logic        read_access;
  logic [15:0] read_value;

  logic        run;
  logic [7:0]  pn_poly;
  logic [7:0]  pn_init;
  logic [2:0]  pn_amp;
  logic [15:0] tap_floor;
  logic [7:0]  rsp_gain;
  logic [4:0]  rsp_shift;

  logic        overrun;
  logic        late;
  logic        core_reset;
  logic        status_write;
  logic        overrun_set;
  logic        late_set;
  logic        overrun_clear;
  logic        late_clear;
  logic        core_reset_clear;

  // PORT REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req_q <= 1'b0;
    end else begin
      req_q <= reg_req;
    end
  end

  always_ff @(posedge clk) begin
    write_q <= reg_write;
    addr_q <= reg_addr;
    wdata_q <= reg_wdata;
  end

  // HANDSHAKE
  // The access is made in the one cycle where the registered request is high
  // and the acknowledge is still low, so a request is served exactly once.
  assign access = req_q & ~reg_ack;
  assign write_access = access & write_q;
  assign read_access = access & ~write_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_ack <= 1'b0;
    end else begin
      reg_ack <= req_q;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_rdata <= '0;
    end else if (read_access) begin
      reg_rdata <= read_value;
    end else if (!req_q) begin
      reg_rdata <= '0;
    end
  end

  // CONFIGURATION REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run <= 1'b0;
    end else if (write_access && addr_q == ADDR_CTRL) begin
      run <= wdata_q[0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pn_poly <= 8'hB8;
    end else if (write_access && addr_q == ADDR_PN_POLY) begin
      pn_poly <= wdata_q[7:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pn_init <= 8'h01;
    end else if (write_access && addr_q == ADDR_PN_INIT) begin
      pn_init <= wdata_q[7:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pn_amp <= 3'd5;
    end else if (write_access && addr_q == ADDR_PN_AMP) begin
      pn_amp <= wdata_q[2:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tap_floor <= 16'h0400;
    end else if (write_access && addr_q == ADDR_TAP_FLOOR) begin
      tap_floor <= wdata_q;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rsp_gain <= 8'hEE;
    end else if (write_access && addr_q == ADDR_RSP_GAIN) begin
      rsp_gain <= wdata_q[7:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rsp_shift <= 5'h14;
    end else if (write_access && addr_q == ADDR_RSP_SHIFT) begin
      rsp_shift <= wdata_q[4:0];
    end
  end

  assign cfg_image = {rsp_shift, rsp_gain, tap_floor, pn_amp, pn_init, pn_poly, run};
  assign cfg_write = write_access & (addr_q <= ADDR_RSP_SHIFT);

  // STICKY STATUS
  // A set and a clear in the same cycle leave the bit set.
  assign status_write = write_access & (addr_q == ADDR_STATUS);
  assign overrun_clear = status_write & wdata_q[0];
  assign late_clear = status_write & wdata_q[1];
  assign core_reset_clear = status_write & wdata_q[2];
  assign overrun_set = status_load & status_events[0];
  assign late_set = status_load & status_events[1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      overrun <= 1'b0;
    end else if (overrun_set) begin
      overrun <= 1'b1;
    end else if (overrun_clear) begin
      overrun <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      late <= 1'b0;
    end else if (late_set) begin
      late <= 1'b1;
    end else if (late_clear) begin
      late <= 1'b0;
    end
  end

  // The core reset level rises asynchronously to this clock. A late arrival
  // only moves the set by one cycle, because the level lasts several cycles.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_reset <= 1'b0;
    end else if (core_reset_seen) begin
      core_reset <= 1'b1;
    end else if (core_reset_clear) begin
      core_reset <= 1'b0;
    end
  end

  // READ SELECT
  always_comb begin
    read_value = '0;
    case (addr_q)
      ADDR_CTRL:        read_value[0] = run;
      ADDR_PN_POLY:     read_value[7:0] = pn_poly;
      ADDR_PN_INIT:     read_value[7:0] = pn_init;
      ADDR_PN_AMP:      read_value[2:0] = pn_amp;
      ADDR_TAP_FLOOR:   read_value = tap_floor;
      ADDR_RSP_GAIN:    read_value[7:0] = rsp_gain;
      ADDR_RSP_SHIFT:   read_value[4:0] = rsp_shift;
      ADDR_STATUS:      read_value[2:0] = {core_reset, late, overrun};
      ADDR_DEC_COUNT:   read_value[9:0] = status_image[9:0];
      ADDR_FRAME_COUNT: read_value = status_image[25:10];
      ADDR_STRONGEST:   read_value = status_image[41:26];
      ADDR_KEPT:        read_value[5:0] = status_image[47:42];
      default:          read_value = '0;
    endcase
  end

endmodule
