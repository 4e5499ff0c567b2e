`timescale 1ns/1ps

module xcheck_tb;

  localparam real CORE_PERIOD = 8.2672;
  localparam real REG_PERIOD = 33.333;
  localparam real RESET_MIN_NS = 66.7;         // two clk_reg cycles
  localparam int SAMPLE_SPACING = 16;
  localparam int HEADER_SAMPLES = 420;
  localparam int FRAME_SAMPLES = 4200;
  localparam int SHORT_SAMPLES = 460;          // past the first header end
  localparam int SHORT_AFTER = 400;            // core cycles after the last sample
  localparam int GROUP_BEATS = 420;
  localparam int TAPS = 840;
  localparam int AFTER_DELIVERY = 64;          // core cycles after the last tap
  localparam int CONFIG_LATENCY = 12;          // clk_reg cycles after reg_ack
  localparam int STATUS_LATENCY = 24;
  localparam int REG_TIMEOUT = 64;
  localparam int REPORT_LIMIT = 20;
  localparam int OUTPUTS = 10;

  // CLOCKS
  logic clk_core = 1'b0;
  logic clk_reg = 1'b0;

  always #(CORE_PERIOD / 2) clk_core = ~clk_core;

  // The register clock starts off the core clock's grid, as it would on chip.
  initial begin
    #5.3;
    forever #(REG_PERIOD / 2) clk_reg = ~clk_reg;
  end

  // PORTS
  logic         rst_core_n = 1'bx;
  logic         rst_reg_n = 1'bx;
  logic         smp_valid = 1'bx;
  logic [11:0]  smp_i = 'x;
  logic [11:0]  smp_q = 'x;
  logic         dec_valid = 1'bx;
  logic [7:0]   dec_code0 = 'x;
  logic [7:0]   dec_code1 = 'x;
  logic         rsp_ready = 1'bx;
  logic         sb_in_valid = 1'bx;
  logic [127:0] sb_in_data = 'x;
  logic         reg_req = 1'bx;
  logic         reg_write = 1'bx;
  logic [7:0]   reg_addr = 'x;
  logic [15:0]  reg_wdata = 'x;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [8:0]   scan_in = 'x;

  wire          dec_ready;
  wire          rsp_valid;
  wire [9:0]    rsp_index;
  wire [15:0]   rsp_i;
  wire [15:0]   rsp_q;
  wire          sb_out_valid;
  wire [127:0]  sb_out_data;
  wire          reg_ack;
  wire [15:0]   reg_rdata;
  wire [8:0]    scan_out;

  rovereto_ce dut (
    .clk_core     (clk_core),
    .clk_reg      (clk_reg),
    .rst_core_n   (rst_core_n),
    .rst_reg_n    (rst_reg_n),
    .smp_valid    (smp_valid),
    .smp_i        (smp_i),
    .smp_q        (smp_q),
    .dec_valid    (dec_valid),
    .dec_code0    (dec_code0),
    .dec_code1    (dec_code1),
    .dec_ready    (dec_ready),
    .rsp_valid    (rsp_valid),
    .rsp_index    (rsp_index),
    .rsp_i        (rsp_i),
    .rsp_q        (rsp_q),
    .rsp_ready    (rsp_ready),
    .sb_in_valid  (sb_in_valid),
    .sb_in_data   (sb_in_data),
    .sb_out_valid (sb_out_valid),
    .sb_out_data  (sb_out_data),
    .reg_req      (reg_req),
    .reg_write    (reg_write),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // RESULT COUNTERS
  logic armed = 1'b0;
  int   unknowns = 0;
  int   mismatches = 0;
  int   core_checks = 0;
  int   reg_checks = 0;

  // Each output reports its own first few unknowns, so a late one is not
  // hidden behind an early one.
  string output_name [OUTPUTS] = '{"dec_ready", "rsp_valid", "rsp_index", "rsp_i", "rsp_q",
                                   "sb_out_valid", "reg_ack", "reg_rdata", "scan_out", "scan_out[8]"};
  int    output_unknowns [OUTPUTS];

  task automatic unknown(input int index, input logic [127:0] value);
    unknowns++;
    output_unknowns[index]++;
    if (output_unknowns[index] <= 3) begin
      $display("XCHECK: %0.1f ns: %s is %0h", $realtime, output_name[index], value);
    end
  endtask

  task automatic mismatch(input string what);
    mismatches++;
    if (mismatches <= REPORT_LIMIT) begin
      $display("XCHECK: %0.1f ns: %s", $realtime, what);
    end
  endtask

  // CONTROL OUTPUTS
  // Outputs come straight from registers, so one look in the middle of every
  // cycle of their own clock sees every value they take. The scan outputs
  // carry the last flop of each chain, which may be an unreset data flop, so
  // they are defined only in shift mode and are checked by the scan check.
  always @(negedge clk_core) begin
    if (armed) begin
      core_checks++;
      if ((^dec_ready) === 1'bx) unknown(0, dec_ready);
      if ((^rsp_valid) === 1'bx) unknown(1, rsp_valid);
      if ((^sb_out_valid) === 1'bx) unknown(5, sb_out_valid);
      if (rsp_valid === 1'b1) begin
        if ((^rsp_index) === 1'bx) unknown(2, rsp_index);
        if ((^rsp_i) === 1'bx) unknown(3, rsp_i);
        if ((^rsp_q) === 1'bx) unknown(4, rsp_q);
      end
    end
  end

  always @(negedge clk_reg) begin
    if (armed) begin
      reg_checks++;
      if ((^reg_ack) === 1'bx) unknown(6, reg_ack);
      if (reg_ack === 1'b1 && (^reg_rdata) === 1'bx) unknown(7, reg_rdata);
    end
  end

  // RESETS
  // Both resets are asserted apart and held for exactly the minimum length,
  // so the register reset ends last and the core reset ends alone before it.
  real reset_end;

  initial begin
    #3.1;
    rst_core_n = 1'b0;
    #11.0;
    rst_reg_n = 1'b0;
    #(RESET_MIN_NS - 11.0);
    rst_core_n = 1'b1;
    #11.0;
    rst_reg_n = 1'b1;
    reset_end = $realtime;
    armed = 1'b1;
  end

  // REGISTER PORT
  int reg_accesses = 0;

  task automatic reg_access(input logic write, input logic [7:0] address,
                            input logic [15:0] data, output logic [15:0] value);
    int waited;
    reg_write = write;
    reg_addr = address;
    reg_wdata = write ? data : 16'hxxxx;
    reg_req = 1'b1;
    waited = 0;
    do begin
      @(posedge clk_reg);
      #1.0;
      waited++;
    end while (reg_ack !== 1'b1 && waited < REG_TIMEOUT);
    if (reg_ack !== 1'b1) mismatch($sformatf("no reg_ack for address %h", address));
    value = reg_rdata;
    reg_req = 1'b0;
    reg_write = 1'bx;
    reg_addr = 'x;
    reg_wdata = 'x;
    waited = 0;
    do begin
      @(posedge clk_reg);
      #1.0;
      waited++;
    end while (reg_ack !== 1'b0 && waited < REG_TIMEOUT);
    if (reg_ack !== 1'b0) mismatch($sformatf("reg_ack stays high for address %h", address));
    reg_accesses++;
  endtask

  task automatic reg_expect(input logic [7:0] address, input logic [15:0] mask,
                            input logic [15:0] expected);
    logic [15:0] value;
    reg_access(1'b0, address, 16'h0000, value);
    if ((value & mask) !== expected) begin
      mismatch($sformatf("register %h reads %h, expected %h under mask %h", address, value, expected, mask));
    end
  endtask

  task automatic reg_set(input logic [7:0] address, input logic [15:0] data);
    logic [15:0] value;
    reg_access(1'b1, address, data, value);
  endtask

  // CORE TRAFFIC
  logic run_started = 1'b0;
  logic traffic_done = 1'b0;
  logic traffic = 1'b0;                        // valids driven with real values
  int   samples_sent = 0;
  int   beats_offered = 0;
  int   beats_taken = 0;
  int   beats_early = 0;
  int   sb_words = 0;

  // Valids are unknown while the logic behind them is in reset, and later
  // inputs change shortly after the rising edge.
  initial begin
    @(posedge rst_core_n);
    smp_valid = 1'b0;
    dec_valid = 1'b0;
    rsp_ready = 1'b0;
    sb_in_valid = 1'b0;
    traffic = 1'b1;
  end

  initial begin
    @(posedge rst_reg_n);
    reg_req = 1'b0;
  end

  always @(posedge clk_core) begin
    if (traffic) begin
      if (dec_valid === 1'b1 && dec_ready === 1'b1) begin
        beats_taken++;
        if (samples_sent < HEADER_SAMPLES) beats_early++;
      end
    end
  end

  // Samples come one every 16 cycles from the write of RUN on. The short run
  // ends soon after the first header, and the frame run goes on through the
  // body of frame 0 until its response has been delivered.
  logic frame_run;

  initial begin
    frame_run = $test$plusargs("frame");
    wait (run_started);
    while (!traffic_done && samples_sent < (frame_run ? FRAME_SAMPLES : SHORT_SAMPLES)) begin
      @(posedge clk_core);
      #1.0;
      smp_valid = 1'b1;
      smp_i = $urandom;
      smp_q = $urandom;
      samples_sent++;
      @(posedge clk_core);
      #1.0;
      smp_valid = 1'b0;
      smp_i = 'x;
      smp_q = 'x;
      repeat (SAMPLE_SPACING - 2) @(posedge clk_core);
    end
    if (!frame_run) begin
      repeat (SHORT_AFTER) @(posedge clk_core);
      traffic_done = 1'b1;
    end
  end

  // A decision beat stays on the port until it is taken. Group 0 may enter
  // only after the header of frame 0, and group 1 only after that of frame 1,
  // which this run never reaches.
  initial begin
    wait (run_started);
    while (!traffic_done) begin
      @(posedge clk_core);
      if (dec_valid === 1'b1 && dec_ready === 1'b1) begin
        #1.0;
        dec_valid = 1'b0;
        dec_code0 = 'x;
        dec_code1 = 'x;
      end else begin
        #1.0;
      end
      if (dec_valid !== 1'b1 && ($urandom % 4) != 0) begin
        dec_valid = 1'b1;
        dec_code0 = $urandom;
        dec_code1 = $urandom;
        beats_offered++;
      end
    end
  end

  // RESPONSE
  // Taps come in index order and stay still until they are taken.
  int          taps_taken = 0;
  logic        rsp_waiting = 1'b0;
  logic [41:0] rsp_offered;

  always @(posedge clk_core) begin
    if (traffic) begin
      if (rsp_waiting && (rsp_valid !== 1'b1 || {rsp_index, rsp_i, rsp_q} !== rsp_offered)) begin
        mismatch("a response tap changed before it was taken");
      end
      rsp_waiting = rsp_valid === 1'b1 && rsp_ready !== 1'b1;
      rsp_offered = {rsp_index, rsp_i, rsp_q};
      if (rsp_valid === 1'b1 && rsp_ready === 1'b1) begin
        if (rsp_index !== 10'(taps_taken)) mismatch($sformatf("tap %0d has index %0d", taps_taken, rsp_index));
        taps_taken++;
      end
    end
  end

  always @(posedge clk_core) begin
    if (traffic) begin
      #1.0;
      rsp_ready = $urandom;
    end
  end

  initial begin
    wait (taps_taken == TAPS);
    repeat (AFTER_DELIVERY) @(posedge clk_core);
    traffic_done = 1'b1;
  end

  // SOFT-BIT BUS
  // Output cycle t repeats input cycle t - 3.
  logic         sb_valid_sent [0:3];
  logic [127:0] sb_data_sent [0:3];

  always @(posedge clk_core) begin
    if (traffic) begin
      #1.0;
      sb_in_valid = $urandom;
      sb_in_data = sb_in_valid ? {$urandom, $urandom, $urandom, $urandom} : 'x;
    end
  end

  always @(posedge clk_core) begin
    sb_valid_sent[3] <= sb_valid_sent[2];
    sb_valid_sent[2] <= sb_valid_sent[1];
    sb_valid_sent[1] <= sb_valid_sent[0];
    sb_valid_sent[0] <= sb_in_valid;
    sb_data_sent[3] <= sb_data_sent[2];
    sb_data_sent[2] <= sb_data_sent[1];
    sb_data_sent[1] <= sb_data_sent[0];
    sb_data_sent[0] <= sb_in_data;
  end

  always @(negedge clk_core) begin
    if (traffic && sb_valid_sent[3] !== 1'bx) begin
      if (sb_out_valid !== sb_valid_sent[2]) begin
        mismatch($sformatf("sb_out_valid is %b, three cycles after sb_in_valid %b", sb_out_valid, sb_valid_sent[2]));
      end else if (sb_out_valid === 1'b1) begin
        sb_words++;
        if (sb_out_data !== sb_data_sent[2]) mismatch("sb_out_data differs from the word sent three cycles earlier");
      end
    end
  end

  // REGISTER SEQUENCE
  // The first request goes out in the first clk_reg cycle after the release.
  initial begin
    logic [15:0] value;
    wait (armed);
    reg_expect(8'h01, 16'hFFFF, 16'h00B8);
    reg_expect(8'h00, 16'hFFFF, 16'h0000);
    reg_expect(8'h02, 16'hFFFF, 16'h0001);
    reg_set(8'h04, 16'h0300);
    reg_expect(8'h04, 16'hFFFF, 16'h0300);
    reg_expect(8'h10, 16'hFFFB, 16'h0000);
    reg_set(8'h10, 16'h0007);
    reg_expect(8'h10, 16'hFFFF, 16'h0000);
    reg_expect(8'h7F, 16'hFFFF, 16'h0000);
    reg_expect(8'h12, 16'hFFFF, 16'h0000);
    reg_set(8'h00, 16'h0001);
    repeat (CONFIG_LATENCY) @(posedge clk_reg);
    #1.0;
    run_started = 1'b1;

    // Frame count during the header, then after its end.
    reg_expect(8'h12, 16'hFFFF, 16'h0000);
    wait (samples_sent == HEADER_SAMPLES);
    repeat (STATUS_LATENCY + 2) @(posedge clk_reg);
    #1.0;
    reg_expect(8'h12, 16'hFFFF, 16'h0001);
    reg_expect(8'h11, 16'hFFFF, 16'h0000);
    reg_access(1'b0, 8'h10, 16'h0000, value);
    if ((value & 16'h0003) !== 16'h0000) mismatch($sformatf("STATUS reads %h during a normal first frame", value));
    wait (traffic_done || samples_sent == FRAME_SAMPLES);
    repeat (2) @(posedge clk_core);

    // RESULT
    if (core_checks == 0 || reg_checks == 0) mismatch("the output monitors never ran");
    if (frame_run && taps_taken != TAPS) mismatch($sformatf("%0d taps delivered within frame 0, %0d expected", taps_taken, TAPS));
    if (beats_early != 0) mismatch($sformatf("%0d decision beats taken before the first header ended", beats_early));
    if (beats_offered <= GROUP_BEATS) mismatch($sformatf("only %0d decision beats offered", beats_offered));
    if (beats_taken != GROUP_BEATS) mismatch($sformatf("%0d decision beats taken, %0d expected", beats_taken, GROUP_BEATS));
    if (sb_words == 0) mismatch("no soft-bit word came out");
    $display("XCHECK: %0d core and %0d register cycles checked from %0.1f ns to %0.1f ns", core_checks, reg_checks, reset_end, $realtime);
    $display("XCHECK: %0d register accesses, %0d samples, %0d decision beats taken, %0d taps, %0d soft-bit words",
             reg_accesses, samples_sent, beats_taken, taps_taken, sb_words);
    for (int index = 0; index < OUTPUTS; index++) begin
      if (output_unknowns[index] != 0) begin
        $display("XCHECK: %s unknown in %0d cycles", output_name[index], output_unknowns[index]);
      end
    end
    if (unknowns == 0 && mismatches == 0) begin
      $display("XCHECK PASS");
      $finish;
    end else begin
      $display("XCHECK FAIL: %0d unknown output samples, %0d other mismatches", unknowns, mismatches);
      $fatal(1);
    end
  end

  // WATCHDOG
  initial begin
    #800000;
    $display("XCHECK FAIL: the run did not end");
    $fatal(1);
  end

endmodule
