`timescale 1ns/1ps

module ce_reset_cross_tb;

  // SPECIFICATION FIGURES
  localparam int FRAME_SAMPLES = 4200;
  localparam int HEADER_SAMPLES = 420;
  localparam int SAMPLE_SPACING = 16;
  localparam int FAST_SPACING = 8;             // body spacing at which the next header ends during processing
  localparam int CONFIG_LATENCY = 12;          // clk_reg cycles from the rise of reg_ack, idle handshake
  localparam int STATUS_LATENCY = 24;          // clk_reg cycles from the event in the core
  localparam int RESET_IMAGE_LATENCY = 16;     // clk_reg cycles from the rise of rst_reg_n to run clear
  localparam int FIRST_STATUS = 8;             // clk_reg cycles from a release to the first status transfer
  localparam int RESET_CYCLES = 2;             // minimum reset length in clk_reg cycles
  localparam real REG_PERIOD = 33.333;
  localparam real CORE_PERIOD = 8.2672;
  localparam real RESET_LENGTH = RESET_CYCLES * REG_PERIOD;
  localparam real DRIVE_NS = 1.0;
  localparam int OFFSETS = 20;                 // core reset offsets within a clk_reg cycle
  localparam int LAUNCH_OFFSETS = 10;          // register reset offsets within the clk_core cycle before a take
  localparam int TAKE_OFFSETS = 20;            // the same over the take cycle and the next
  localparam int ACK_TIMEOUT = 64;             // clk_reg cycles
  localparam real RUN_LIMIT_NS = 12.0e6;
  localparam int REPORT_LIMIT = 40;            // FAIL lines printed per watched signal

  // REGISTER MAP
  localparam logic [7:0] CTRL = 8'h00;
  localparam logic [7:0] TAP_FLOOR = 8'h04;
  localparam logic [7:0] STATUS = 8'h10;
  localparam logic [7:0] FRAME_COUNT = 8'h12;

  localparam logic [15:0] LATE_BIT = 16'h0002;
  localparam logic [15:0] CORE_RESET_BIT = 16'h0004;
  localparam logic [15:0] ALL_BITS = 16'h000F;
  localparam logic [15:0] TAP_FLOOR_RESET = 16'h0400;

  // PORTS
  logic clk_core = 1'b0;
  logic clk_reg = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_reg_n = 1'b0;
  logic smp_valid = 1'b0;
  logic [11:0] smp_i = '0;
  logic [11:0] smp_q = '0;
  logic dec_ready;
  logic rsp_valid;
  logic [9:0] rsp_index;
  logic [15:0] rsp_i;
  logic [15:0] rsp_q;
  logic sb_out_valid;
  logic [127:0] sb_out_data;
  logic reg_req = 1'b0;
  logic reg_write = 1'b0;
  logic [7:0] reg_addr = '0;
  logic [15:0] reg_wdata = '0;
  logic reg_ack;
  logic [15:0] reg_rdata;
  logic [8:0] scan_out;

  rovereto_ce dut (
    .clk_core(clk_core),
    .clk_reg(clk_reg),
    .rst_core_n(rst_core_n),
    .rst_reg_n(rst_reg_n),
    .smp_valid(smp_valid),
    .smp_i(smp_i),
    .smp_q(smp_q),
    .dec_valid(1'b0),
    .dec_code0(8'h00),
    .dec_code1(8'h00),
    .dec_ready(dec_ready),
    .rsp_valid(rsp_valid),
    .rsp_index(rsp_index),
    .rsp_i(rsp_i),
    .rsp_q(rsp_q),
    .rsp_ready(1'b1),
    .sb_in_valid(1'b0),
    .sb_in_data(128'd0),
    .sb_out_valid(sb_out_valid),
    .sb_out_data(sb_out_data),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(9'd0),
    .scan_out(scan_out)
  );

  // BENCH STATE
  string test_name = "core_reset_during_read";
  int seed = 1;
  int pass_count = 0;
  int fail_count = 0;
  string step_name = "power-on";       // the reset case under way, for FAIL lines
  longint core_edge = 0;               // rising clk_core edges so far
  longint reg_edge = 0;
  realtime core_edge_time = 0;
  realtime reg_edge_time = 0;

  int stream_next = 0;
  int stream_end = 0;
  int stream_phase = 0;
  bit stream_on = 1'b0;
  bit fast_body = 1'b0;                // frame 0's body runs at FAST_SPACING
  int headers = 0;                     // headers completed since the core reset
  bit header_done = 1'b0;              // frame 0's header of the current play
  bit next_header_done = 1'b0;         // frame 1's header

  longint ack_edge = 0;                // clk_reg edge count at the rise of the last reg_ack
  real core_period = CORE_PERIOD;      // slowed by write_in_flight
  bit write_in_flight = 1'b0;          // a configuration transfer was in flight at the last reg_ack

  // RESULTS
  function automatic void check(bit good, string what);
    if (good) begin
      pass_count++;
      $display("PASS %s: %s", test_name, what);
    end else begin
      fail_count++;
      $display("FAIL %s: %s (time %0.3f ns, %s)", test_name, what, $realtime, step_name);
    end
  endfunction

  function automatic void check_value(string what, logic [15:0] value, logic [15:0] want);
    check(value === want, $sformatf("%s reads %h, expected %h", what, value, want));
  endfunction

  // CLOCKS
  // Each generator stores the edge time before it raises the clock, so that a watched signal
  // that changes in the time step of the edge always finds that time already stored.
  initial begin
    #(DRIVE_NS);
    forever begin
      #(core_period / 2.0);
      if (!clk_core) begin
        core_edge_time = $realtime;
        core_edge = core_edge + 1;
      end
      clk_core = ~clk_core;
    end
  end

  initial begin
    #(7.777);
    forever begin
      #(REG_PERIOD / 2.0);
      if (!clk_reg) begin
        reg_edge_time = $realtime;
        reg_edge = reg_edge + 1;
      end
      clk_reg = ~clk_reg;
    end
  end

  task automatic core_cycles(int count);
    repeat (count) @(posedge clk_core);
    #(DRIVE_NS);
  endtask

  task automatic reg_cycles(int count);
    repeat (count) @(posedge clk_reg);
    #(DRIVE_NS);
  endtask

  initial begin
    #(RUN_LIMIT_NS);
    check(1'b0, "test ends within the run limit");
    $display("RESET CROSS FAIL %s", test_name);
    $fatal(1, "run limit reached");
  end

  // WATCHED SIGNALS
  // Register side first, then core side.
  localparam int WATCHED = 9;
  localparam int STATUS_IMAGE = 0;
  localparam int STATUS_EVENTS = 1;
  localparam int STATUS_LOAD = 2;
  localparam int STATUS_TAKE = 3;
  localparam int CONFIG_LAUNCH = 4;
  localparam int CORE_RESET = 5;
  localparam int IMAGE_LOAD = 6;
  localparam int CONFIG_TAKE = 7;
  localparam int STATUS_LAUNCH = 8;

  string watch_name [WATCHED] = '{
    "u_cdc_status.status_image",
    "u_cdc_status.status_events",
    "u_cdc_status.status_load",
    "u_cdc_status.u_image_gate.en",
    "u_cdc_config.u_hold_gate.en",
    "u_regs.core_reset",
    "u_cdc_config.core_image_load",
    "u_cdc_config.u_image_gate.en",
    "u_cdc_status.u_hold_gate.en"
  };
  bit watch_on [WATCHED];
  int watch_changes [WATCHED];         // changes with the own reset released
  int watch_armed [WATCHED];           // of those, with the other reset alone asserted
  int watch_faults [WATCHED];

  function automatic bit register_side(int signal);
    return signal <= CORE_RESET;
  endfunction

  // A change is legal in the time step of an own clock edge, or while the own reset is asserted.
  function automatic void watch(int signal);
    logic own_n;
    logic other_n;
    realtime last_edge;
    string clock_name;
    string other_name;
    string condition;
    if (!watch_on[signal])
      return;
    if (register_side(signal)) begin
      own_n = rst_reg_n;
      other_n = rst_core_n;
      last_edge = reg_edge_time;
      clock_name = "clk_reg";
      other_name = "rst_core_n";
    end else begin
      own_n = rst_core_n;
      other_n = rst_reg_n;
      last_edge = core_edge_time;
      clock_name = "clk_core";
      other_name = "rst_reg_n";
    end
    if (own_n !== 1'b1)
      return;
    watch_changes[signal]++;
    if (other_n !== 1'b1)
      watch_armed[signal]++;
    if ($realtime == last_edge)
      return;
    watch_faults[signal]++;
    fail_count++;
    condition = other_n !== 1'b1 ? {other_name, " alone asserted"} : "no reset asserted";
    if (watch_faults[signal] <= REPORT_LIMIT)
      $display("FAIL %s: %s changed at %0.3f ns, %0.3f ns after the last %s edge, %s, %s", test_name,
               watch_name[signal], $realtime, $realtime - last_edge, clock_name, condition, step_name);
  endfunction

  always @(dut.u_cdc_status.status_image) watch(STATUS_IMAGE);
  always @(dut.u_cdc_status.status_events) watch(STATUS_EVENTS);
  always @(dut.u_cdc_status.status_load) watch(STATUS_LOAD);
  always @(dut.u_cdc_status.u_image_gate.en) watch(STATUS_TAKE);
  always @(dut.u_cdc_config.u_hold_gate.en) watch(CONFIG_LAUNCH);
  always @(dut.u_regs.core_reset) watch(CORE_RESET);
  always @(dut.u_cdc_config.core_image_load) watch(IMAGE_LOAD);
  always @(dut.u_cdc_config.u_image_gate.en) watch(CONFIG_TAKE);
  always @(dut.u_cdc_status.u_hold_gate.en) watch(STATUS_LAUNCH);

  task automatic watch_sides(bit register, bit core);
    for (int signal = 0; signal < WATCHED; signal++)
      watch_on[signal] = register_side(signal) ? register : core;
  endtask

  // A watched signal that never changed with its own reset released could not have failed.
  task automatic watch_summary();
    for (int signal = 0; signal < WATCHED; signal++) begin
      if (!watch_on[signal])
        continue;
      $display("watched %s: %0d changes, %0d with the other reset alone asserted, %0d off the clock edge",
               watch_name[signal], watch_changes[signal], watch_armed[signal], watch_faults[signal]);
      check(watch_changes[signal] > 0, {watch_name[signal], " changes during the run"});
    end
  endtask

  // SYNCHRONIZER EDGES
  // The reset of each domain and of each side of the crossings follows the edges that the
  // interface note gives (ECO 4, resets of the crossings): its own reset at once, the other
  // domain's reset at the second rising edge of its clock after it falls, and the release at the
  // second edge after both are high. STATUS.CORE_RESET's input follows the core reset the same
  // way on clk_reg. Each is compared at the falling edge, half a cycle after it may change.
  localparam int SYNCS = 5;
  string sync_name [SYNCS] = '{"core_rst_n", "crossing_core_rst_n", "reg_rst_n", "crossing_reg_rst_n",
                               "core_seen_n"};
  logic [1:0] core_sync = '0;
  logic [1:0] core_side_sync = '0;
  logic [1:0] reg_sync = '0;
  logic [1:0] reg_side_sync = '0;
  logic [1:0] core_seen_sync = '0;     // high while the core reset is seen
  bit sync_on = 1'b0;
  int sync_checks = 0;
  int sync_faults [SYNCS];

  always @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      core_sync <= '0;
      core_side_sync <= '0;
    end else begin
      core_sync <= {core_sync[0], 1'b1};
      core_side_sync <= {core_side_sync[0], rst_reg_n};
    end
  end

  always @(posedge clk_reg or negedge rst_reg_n) begin
    if (!rst_reg_n) begin
      reg_sync <= '0;
      reg_side_sync <= '0;
      core_seen_sync <= '0;
    end else begin
      reg_sync <= {reg_sync[0], 1'b1};
      reg_side_sync <= {reg_side_sync[0], rst_core_n};
      core_seen_sync <= {core_seen_sync[0], ~rst_core_n};
    end
  end

  function automatic void sync_compare(int index, logic value, logic want);
    sync_checks++;
    if (value === want)
      return;
    sync_faults[index]++;
    fail_count++;
    if (sync_faults[index] <= REPORT_LIMIT)
      $display("FAIL %s: %s is %b at %0.3f ns, expected %b (rst_core_n %b, rst_reg_n %b), %s", test_name,
               sync_name[index], value, $realtime, want, rst_core_n, rst_reg_n, step_name);
  endfunction

  always @(negedge clk_core) begin
    if (sync_on) begin
      sync_compare(0, dut.core_rst_n, core_sync[1]);
      sync_compare(1, dut.crossing_core_rst_n, core_side_sync[1]);
    end
  end

  always @(negedge clk_reg) begin
    if (sync_on) begin
      sync_compare(2, dut.reg_rst_n, reg_sync[1]);
      sync_compare(3, dut.crossing_reg_rst_n, reg_side_sync[1]);
      sync_compare(4, dut.core_seen_n, ~core_seen_sync[1]);
    end
  end

  // HOLD REGISTERS
  // Each side's hold register must keep its value from the fall of that side's own reset until
  // the other side of its crossing is in reset, because the other side may still take it.
  bit status_hold_armed = 1'b0;
  bit config_hold_armed = 1'b0;
  int status_hold_windows = 0;
  int config_hold_windows = 0;
  int hold_faults = 0;

  always @(negedge rst_core_n) begin
    if (dut.crossing_reg_rst_n === 1'b1) begin
      status_hold_armed = 1'b1;
      status_hold_windows++;
    end
  end

  always @(negedge dut.crossing_reg_rst_n) status_hold_armed = 1'b0;

  always @(negedge rst_reg_n) begin
    if (dut.crossing_core_rst_n === 1'b1) begin
      config_hold_armed = 1'b1;
      config_hold_windows++;
    end
  end

  always @(negedge dut.crossing_core_rst_n) config_hold_armed = 1'b0;

  function automatic void hold_fault(string what);
    hold_faults++;
    fail_count++;
    if (hold_faults <= REPORT_LIMIT)
      $display("FAIL %s: %s changed at %0.3f ns, after the fall of its own reset and before the other side is in reset, %s",
               test_name, what, $realtime, step_name);
  endfunction

  always @(dut.u_cdc_status.hold_status) if (status_hold_armed) hold_fault("u_cdc_status.hold_status");
  always @(dut.u_cdc_status.hold_events) if (status_hold_armed) hold_fault("u_cdc_status.hold_events");
  always @(dut.u_cdc_config.hold_image) if (config_hold_armed) hold_fault("u_cdc_config.hold_image");

  // HELD DATA
  // A hold register may load only with its handshake idle, the request equal to the synchronized
  // acknowledge, because the other side may take it at any time while a transfer is in flight.
  // The state before each load edge is sampled at the falling edge before it.
  bit config_idle = 1'b1;
  bit status_idle = 1'b1;
  int config_loads = 0;
  int status_loads = 0;
  int held_faults = 0;

  always @(negedge clk_reg) config_idle = dut.u_cdc_config.req_toggle == dut.u_cdc_config.ack_synced;
  always @(negedge clk_core) status_idle = dut.u_cdc_status.req_toggle == dut.u_cdc_status.ack_synced;

  function automatic void held_load(string what, bit idle);
    if (idle)
      return;
    held_faults++;
    fail_count++;
    if (held_faults <= REPORT_LIMIT)
      $display("FAIL %s: %s loaded at %0.3f ns with a transfer in flight, %s", test_name, what, $realtime, step_name);
  endfunction

  always @(posedge dut.u_cdc_config.hold_clk) begin
    config_loads++;
    held_load("u_cdc_config.hold_image", config_idle);
  end

  always @(posedge dut.u_cdc_status.hold_clk) begin
    status_loads++;
    held_load("u_cdc_status.hold_status", status_idle);
  end

  // SAMPLE STREAM
  task automatic stream_start(int frames, bit fast);
    header_done = 1'b0;
    next_header_done = 1'b0;
    fast_body = fast;
    stream_next = 0;
    stream_end = frames * FRAME_SAMPLES;
    stream_phase = 0;
    stream_on = 1'b1;
  endtask

  function automatic int spacing_after(int sample_index);
    if (fast_body && sample_index >= HEADER_SAMPLES && sample_index < FRAME_SAMPLES)
      return FAST_SPACING;
    return SAMPLE_SPACING;
  endfunction

  always @(negedge clk_core) begin
    smp_valid = 1'b0;
    {smp_i, smp_q} = 24'($urandom);
    if (stream_on) begin
      if (stream_phase == 0) begin
        smp_valid = 1'b1;
        if (stream_next % FRAME_SAMPLES == HEADER_SAMPLES - 1) begin
          headers++;
          if (stream_next < FRAME_SAMPLES)
            header_done = 1'b1;
          else
            next_header_done = 1'b1;
        end
        stream_next++;
        if (stream_next == stream_end)
          stream_on = 1'b0;
      end
      stream_phase++;
      if (stream_phase >= spacing_after(stream_next - 1))
        stream_phase = 0;
    end
  end

  // REGISTER HOST
  // A request is raised DRIVE_NS after a clk_reg edge. reg_ack is sampled DRIVE_NS after each edge.
  task automatic reg_align();
    if ($realtime - reg_edge_time > DRIVE_NS + 0.01 || $realtime - reg_edge_time < DRIVE_NS - 0.01) begin
      @(posedge clk_reg);
      #(DRIVE_NS);
    end
  endtask

  task automatic reg_finish(logic [7:0] address, output logic [15:0] value);
    int waited;
    ack_edge = reg_edge;
    write_in_flight = dut.u_cdc_config.req_toggle != dut.u_cdc_config.ack_synced;
    if (reg_ack !== 1'b1)
      check(1'b0, $sformatf("no reg_ack for the access to %h", address));
    value = reg_rdata;
    reg_req = 1'b0;
    waited = 0;
    do begin
      @(posedge clk_reg);
      #(DRIVE_NS);
      waited++;
    end while (reg_ack !== 1'b0 && waited < ACK_TIMEOUT);
  endtask

  task automatic reg_access(bit write, logic [7:0] address, logic [15:0] data, output logic [15:0] value);
    int waited;
    reg_align();
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;
    waited = 0;
    do begin
      @(posedge clk_reg);
      #(DRIVE_NS);
      waited++;
    end while (reg_ack !== 1'b1 && waited < ACK_TIMEOUT);
    reg_finish(address, value);
  endtask

  task automatic reg_write_to(logic [7:0] address, logic [15:0] data);
    logic [15:0] value;
    reg_access(1'b1, address, data, value);
  endtask

  task automatic reg_expect(logic [7:0] address, logic [15:0] want, string what);
    logic [15:0] value;
    reg_access(1'b0, address, 16'h0000, value);
    check_value(what, value, want);
  endtask

  task automatic crossing_wait();
    #(CONFIG_LATENCY * REG_PERIOD + 4 * CORE_PERIOD);
  endtask

  task automatic status_wait();
    #((STATUS_LATENCY + 1) * REG_PERIOD + 8 * CORE_PERIOD);
  endtask

  // The core image is compared with the register image, whatever its bit order.
  task automatic expect_core_image(string what);
    check(dut.u_cdc_config.core_image === dut.u_regs.cfg_image,
          $sformatf("core image %h equals the register image %h %s", dut.u_cdc_config.core_image,
                    dut.u_regs.cfg_image, what));
  endtask

  // RESETS AND RUN
  task automatic power_on();
    step_name = "power-on";
    rst_core_n = 1'b0;
    rst_reg_n = 1'b0;
    #(30 * REG_PERIOD);
    rst_reg_n = 1'b1;
    #(4 * REG_PERIOD);
    rst_core_n = 1'b1;
    headers = 0;
    #(FIRST_STATUS * REG_PERIOD + 8 * CORE_PERIOD);
    sync_on = 1'b1;
    reg_write_to(STATUS, ALL_BITS);
  endtask

  // Run acts in the core only after it has seen RUN = 0, so every start writes 0 first.
  task automatic start_run(bit fast, int frames);
    stream_on = 1'b0;
    reg_write_to(CTRL, 16'h0000);
    crossing_wait();
    reg_write_to(CTRL, 16'h0001);
    crossing_wait();
    stream_start(frames, fast);
  endtask

  task automatic wait_header();
    while (!header_done)
      core_cycles(1);
    core_cycles(8);
  endtask

  // After frame 0's header, dec_ready is high for as long as run is in effect, because no beat is sent.
  task automatic start_frame(string what);
    start_run(1'b0, 1);
    wait_header();
    check(dec_ready === 1'b1, {"dec_ready high after the header ", what});
    status_wait();
    reg_expect(FRAME_COUNT, 16'(headers), {"FRAME_COUNT after the header ", what});
  endtask

  // CASE A, CORE RESET DURING A READ
  // The read request is placed against the status handshake, whose round trip takes three clk_reg
  // cycles: phase 0 puts the reset into the cycle with status_load high, phase 1 into a quiet cycle
  // and phase 2 into the cycle with the image gate enable high. The read is captured at the first,
  // second or third clk_reg edge after the fall, and the reset lasts 2 to 6 clk_reg cycles.
  task automatic core_reset_read(int step, int capture);
    logic [15:0] old_value;
    logic [15:0] value;
    logic [15:0] want;
    realtime fall;
    realtime length;
    int phase;
    bit acked;

    reg_access(1'b0, FRAME_COUNT, 16'h0000, old_value);
    check(old_value != 16'h0000 && old_value === 16'(headers),
          $sformatf("FRAME_COUNT before the read is %h, expected %h", old_value, 16'(headers)));

    phase = step % 3;
    @(posedge dut.u_cdc_status.u_image_gate.en);
    repeat (phase) @(posedge clk_reg);
    length = REG_PERIOD * $urandom_range(RESET_CYCLES * 10, 60) / 10.0;

    // The reset falls in the cycle after the next clk_reg edge, and the request is raised so that
    // reg_ack rises at the capture edge, counted from the fall.
    fork
      begin
        @(posedge clk_reg);
        fall = reg_edge_time + (step + 0.5) * REG_PERIOD / OFFSETS;
        step_name = $sformatf("case A, offset %0d of %0d (%0.2f ns after the clk_reg edge), phase %0d, capture edge %0d, reset %0.1f ns",
                              step, OFFSETS, fall - reg_edge_time, phase, capture, length);
        #(fall - $realtime);
        rst_core_n = 1'b0;
        stream_on = 1'b0;
        #(length);
        rst_core_n = 1'b1;
        headers = 0;
      end
      begin
        repeat (capture - 1) @(posedge clk_reg);
        #(DRIVE_NS);
        reg_write = 1'b0;
        reg_addr = FRAME_COUNT;
        reg_req = 1'b1;
        repeat (2) @(posedge clk_reg);
        #(DRIVE_NS);
        acked = reg_ack === 1'b1;
        reg_finish(FRAME_COUNT, value);
      end
    join

    check(acked, $sformatf("reg_ack of the read at clk_reg edge %0d after the fall despite the core reset", capture));
    // The old value up to the second clk_reg edge after the fall, where the register side is
    // cleared, and 0 after it.
    want = capture <= 2 ? old_value : 16'h0000;
    check(value === want,
          $sformatf("read captured at clk_reg edge %0d after the core reset gives %h, expected %h (old value %h)",
                    capture, value, want, old_value));

    // recovery
    #(FIRST_STATUS * REG_PERIOD + 8 * CORE_PERIOD);
    step_name = $sformatf("recovery after case A offset %0d", step);
    reg_expect(FRAME_COUNT, 16'h0000, "FRAME_COUNT after the core reset");
    reg_expect(STATUS, CORE_RESET_BIT, "STATUS after the core reset");
    reg_write_to(STATUS, CORE_RESET_BIT);
    start_frame("after the core reset");
  endtask

  // The late event lives in status_events for one snapshot, so the reset is dropped inside it.
  task automatic core_reset_on_event();
    logic [15:0] value;
    step_name = "case A, late event";
    start_run(1'b1, 2);
    wait (dut.u_cdc_status.status_events != '0);
    #(REG_PERIOD / 2.0);
    step_name = $sformatf("case A, late event, %0.2f ns after the clk_reg edge", $realtime - reg_edge_time);
    rst_core_n = 1'b0;
    stream_on = 1'b0;
    #(RESET_LENGTH);
    rst_core_n = 1'b1;
    headers = 0;
    #(FIRST_STATUS * REG_PERIOD + 8 * CORE_PERIOD);
    step_name = "recovery after the late event";
    reg_access(1'b0, STATUS, 16'h0000, value);
    check(value === CORE_RESET_BIT || value === (CORE_RESET_BIT | LATE_BIT),
          $sformatf("STATUS after the core reset on the late event reads %h, CORE_RESET with or without LATE",
                    value));
    reg_write_to(STATUS, ALL_BITS);
    reg_expect(STATUS, 16'h0000, "STATUS cleared");
  endtask

  task automatic test_core_reset_during_read();
    watch_sides(1'b1, 1'b0);
    power_on();
    start_frame("from power-on");
    for (int step = 0; step < OFFSETS; step++)
      for (int capture = 1; capture <= 3; capture++)
        core_reset_read(step, capture);
    core_reset_on_event();
    start_frame("after the late event");
  endtask

  // CASE B, REGISTER RESET DURING A TRANSFER
  // The reset falls at a swept offset within a clk_core cycle of a TAP_FLOOR transfer: the cycle
  // after the first clk_core edge that follows the launch, then the cycle that starts at the edge
  // where the core side takes the image and the next one, where core_image_load is high.
  task automatic reg_reset_transfer(int step);
    logic [15:0] floor;
    realtime offset;
    realtime release_time;
    bit ran_on;

    floor = 16'($urandom_range(16'h0401, 16'hFFFF));
    ran_on = 1'b0;
    fork
      reg_write_to(TAP_FLOOR, floor);
      begin
        if (step < LAUNCH_OFFSETS) begin
          @(posedge dut.u_cdc_config.u_hold_gate.en);
          @(posedge clk_reg);
          @(posedge clk_core);
          offset = (step + 0.5) * CORE_PERIOD / LAUNCH_OFFSETS;
          step_name = $sformatf("case B, offset %0d of %0d (%0.2f ns after the first clk_core edge after the launch)",
                                step, LAUNCH_OFFSETS + TAKE_OFFSETS, offset);
        end else begin
          @(posedge dut.u_cdc_config.u_image_gate.en);
          offset = (step - LAUNCH_OFFSETS + 0.5) * 2.0 * CORE_PERIOD / TAKE_OFFSETS;
          step_name = $sformatf("case B, offset %0d of %0d (%0.2f ns after the take edge)",
                                step, LAUNCH_OFFSETS + TAKE_OFFSETS, offset);
        end
        #(offset);
        rst_reg_n = 1'b0;
        #(RESET_LENGTH);
        ran_on = dec_ready === 1'b1;
        rst_reg_n = 1'b1;
        release_time = $realtime;
      end
    join
    check(ran_on, "core runs on while the register reset is asserted");

    // run clears through the reset image
    while (dec_ready === 1'b1 && $realtime < release_time + RESET_IMAGE_LATENCY * REG_PERIOD + CORE_PERIOD)
      core_cycles(1);
    stream_on = 1'b0;
    check(dec_ready === 1'b0, $sformatf("run cleared in the core %0.1f ns after the release", $realtime - release_time));
    step_name = $sformatf("recovery after case B offset %0d", step);
    crossing_wait();
    expect_core_image("after the register reset");
    reg_expect(CTRL, 16'h0000, "CTRL after the register reset");
    reg_expect(TAP_FLOOR, TAP_FLOOR_RESET, "TAP_FLOOR after the register reset");
    reg_expect(STATUS, 16'h0000, "STATUS after the register reset");
    reg_expect(FRAME_COUNT, 16'(headers), "FRAME_COUNT after the register reset");
    start_frame("after the register reset");
  endtask

  task automatic test_reg_reset_during_transfer();
    watch_sides(1'b0, 1'b1);
    power_on();
    start_frame("from power-on");
    for (int step = 0; step < LAUNCH_OFFSETS + TAKE_OFFSETS; step++)
      reg_reset_transfer(step);
  endtask

  // RECOVERY
  // kind: 0 core alone, 1 register alone, 2 both together. The reset falls at a random point of
  // frame 0's processing, and the first access is raised in the first clk_reg cycle after the release.
  task automatic reset_and_recover(int kind);
    string what;
    logic [15:0] floor;
    logic [15:0] value;
    longint release_edge;
    int expected_ack;

    what = kind == 0 ? "core reset" : kind == 1 ? "register reset" : "both resets";
    floor = 16'($urandom_range(16'h0401, 16'hFFFF));
    reg_write_to(TAP_FLOOR, floor);
    crossing_wait();
    core_cycles($urandom_range(0, 4000));
    #($urandom_range(1, 999) * CORE_PERIOD / 1000.0);

    step_name = {what, " in mid-traffic"};
    if (kind != 1)
      rst_core_n = 1'b0;
    if (kind != 0)
      rst_reg_n = 1'b0;
    stream_on = 1'b0;
    #(RESET_LENGTH);
    rst_core_n = 1'b1;
    rst_reg_n = 1'b1;
    release_edge = reg_edge;
    if (kind != 1)
      headers = 0;

    // first access
    step_name = {"recovery after the ", what};
    reg_access(1'b0, TAP_FLOOR, 16'h0000, value);
    expected_ack = kind == 0 ? 3 : 4;
    check(ack_edge - release_edge == expected_ack,
          $sformatf("first read after the %s acknowledged at clk_reg edge %0d after the release, expected %0d",
                    what, ack_edge - release_edge, expected_ack));
    check_value({"TAP_FLOOR after the ", what}, value, kind == 0 ? floor : TAP_FLOOR_RESET);

    #(FIRST_STATUS * REG_PERIOD);
    reg_access(1'b0, STATUS, 16'h0000, value);
    if (kind == 2)
      check(value === 16'h0000 || value === CORE_RESET_BIT, $sformatf("STATUS after both resets reads %h", value));
    else
      check_value({"STATUS after the ", what}, value, kind == 0 ? CORE_RESET_BIT : 16'h0000);
    reg_expect(FRAME_COUNT, 16'(headers), {"FRAME_COUNT after the ", what});
    reg_write_to(STATUS, ALL_BITS);

    // transfer and status read
    floor = 16'($urandom_range(16'h0401, 16'hFFFF));
    reg_write_to(TAP_FLOOR, floor);
    crossing_wait();
    expect_core_image({"after a TAP_FLOOR write that follows the ", what});
    start_frame({"after the ", what});
    expect_core_image({"after run is set again after the ", what});
  endtask

  task automatic test_reset_recovery();
    watch_sides(1'b1, 1'b1);
    power_on();
    start_frame("from power-on");
    for (int kind = 0; kind < 3; kind++)
      reset_and_recover(kind);

    // status event after the resets
    step_name = "late event after the resets";
    start_run(1'b1, 2);
    while (!next_header_done)
      core_cycles(1);
    status_wait();
    reg_expect(STATUS, LATE_BIT, "STATUS after a header that ends during processing");
    reg_expect(FRAME_COUNT, 16'(headers), "FRAME_COUNT after the late header");
    reg_write_to(STATUS, LATE_BIT);
    reg_expect(STATUS, 16'h0000, "STATUS cleared");
  endtask

  // WRITES IN FLIGHT
  // The register port acknowledges a write at most every four clk_reg cycles, longer than a
  // transfer's round trip at the specified clocks, so clk_core is slowed to 120 ns here, as in the
  // stop cases. TAP_FLOOR is then written twice, 0 to 7 cycles apart, and a second write that is
  // acknowledged while the first one's transfer is in flight must wait for the next transfer.
  // The core must end with the second value.
  localparam real SLOW_CORE_PERIOD = 120.0;

  task automatic test_write_in_flight();
    logic [15:0] first;
    logic [15:0] second;
    int in_flight;
    watch_sides(1'b0, 1'b0);
    core_period = SLOW_CORE_PERIOD;
    power_on();
    in_flight = 0;
    for (int gap = 0; gap < 8; gap++) begin
      step_name = $sformatf("two writes %0d cycles apart", gap);
      first = 16'($urandom_range(16'h0401, 16'hFFFF));
      second = 16'($urandom_range(16'h0401, 16'hFFFF));
      reg_write_to(TAP_FLOOR, first);
      reg_cycles(gap);
      reg_write_to(TAP_FLOOR, second);
      if (write_in_flight)
        in_flight++;
      #(4 * CONFIG_LATENCY * REG_PERIOD);
      expect_core_image($sformatf("after two writes %0d cycles apart", gap));
      reg_expect(TAP_FLOOR, second, "TAP_FLOOR after two writes");
    end
    check(in_flight > 0, $sformatf("%0d of 8 second writes acknowledged with a transfer in flight", in_flight));
  endtask

  // MAIN
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    $display("test %s, seed %0d", test_name, seed);
    case (test_name)
      "core_reset_during_read": test_core_reset_during_read();
      "reg_reset_during_transfer": test_reg_reset_during_transfer();
      "reset_recovery": test_reset_recovery();
      "write_in_flight": test_write_in_flight();
      default: check(1'b0, {"unknown test ", test_name});
    endcase
    watch_summary();
    check(config_loads > 0 && status_loads > 0,
          $sformatf("%0d configuration and %0d status hold loads checked against the handshake", config_loads, status_loads));
    if (test_name == "core_reset_during_read" || test_name == "reset_recovery")
      check(status_hold_windows > 0, $sformatf("hold_status watched from %0d core reset falls", status_hold_windows));
    if (test_name == "reg_reset_during_transfer" || test_name == "reset_recovery")
      check(config_hold_windows > 0, $sformatf("hold_image watched from %0d register reset falls", config_hold_windows));
    check(sync_checks > 0, $sformatf("%0d synchronizer edges compared", sync_checks));
    $display("clk_core edges %0d, checks passed %0d, failed %0d", core_edge, pass_count, fail_count);
    if (fail_count > 0 || pass_count == 0) begin
      $display("RESET CROSS FAIL %s", test_name);
      $fatal(1, "%0d checks failed", fail_count);
    end
    $display("RESET CROSS PASS %s", test_name);
    $finish;
  end

endmodule
