`timescale 1ns/1ps

module ce_stop_cases_tb;

  // SPECIFICATION FIGURES
  localparam int FRAME_SAMPLES = 4200;
  localparam int HEADER_SAMPLES = 420;
  localparam int TAPS = 840;
  localparam int SAMPLE_SPACING = 16;
  localparam int FAST_SPACING = 8;             // body spacing at which the next header ends during processing
  localparam int FIGURE_LIMIT = 54286;         // frame figure of ECO 3
  localparam int RESPONSE_FLOOR = 42000;       // earliest response after the last header sample
  localparam int STARVED_EVENT = 4;            // E + 4
  localparam int CONFIG_LATENCY = 12;          // clk_reg cycles from the rise of reg_ack, idle handshake
  localparam int STATUS_LATENCY = 24;          // clk_reg cycles from the event in the core
  localparam real REG_PERIOD = 33.333;
  localparam real NOMINAL_CORE_PERIOD = 8.2672;
  localparam real SLOW_CORE_PERIOD = 120.0;
  localparam real DRIVE_NS = 1.0;
  localparam int MAX_FRAMES = 4;
  localparam int SHORT_GROUP = 300;            // beats of a short group, which counts 600 decisions
  localparam int STOP_TIMEOUT = 64;            // clk_reg cycles

  // REGISTER MAP
  localparam logic [7:0] CTRL = 8'h00;
  localparam logic [7:0] TAP_FLOOR = 8'h04;
  localparam logic [7:0] STATUS = 8'h10;
  localparam logic [7:0] DEC_COUNT = 8'h11;
  localparam logic [7:0] FRAME_COUNT = 8'h12;

  localparam logic [15:0] LATE_BIT = 16'h0002;
  localparam logic [15:0] STARVED_BIT = 16'h0008;
  localparam logic [15:0] TAP_FLOOR_RESET = 16'h0400;

  // PORTS
  logic clk_core = 1'b0;
  logic clk_reg = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_reg_n = 1'b0;
  logic smp_valid = 1'b0;
  logic [11:0] smp_i = '0;
  logic [11:0] smp_q = '0;
  logic dec_valid = 1'b0;
  logic [7:0] dec_code0 = '0;
  logic [7:0] dec_code1 = '0;
  logic dec_ready;
  logic rsp_valid;
  logic [9:0] rsp_index;
  logic [15:0] rsp_i;
  logic [15:0] rsp_q;
  logic rsp_ready = 1'b1;
  logic sb_in_valid = 1'b0;
  logic [127:0] sb_in_data = '0;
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
    .dec_valid(dec_valid),
    .dec_code0(dec_code0),
    .dec_code1(dec_code1),
    .dec_ready(dec_ready),
    .rsp_valid(rsp_valid),
    .rsp_index(rsp_index),
    .rsp_i(rsp_i),
    .rsp_q(rsp_q),
    .rsp_ready(rsp_ready),
    .sb_in_valid(sb_in_valid),
    .sb_in_data(sb_in_data),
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
  string test_name = "stop_late";
  int seed = 1;
  real core_period = NOMINAL_CORE_PERIOD;
  int pass_count = 0;
  int fail_count = 0;
  longint core_edge = 0;               // rising clk_core edges so far
  realtime reg_edge_time = 0;

  int stream_next = 0;                 // next sample of the play
  int stream_end = 0;
  int stream_phase = 0;
  bit stream_on = 1'b0;
  int fast_frame = -1;                 // frame whose body runs at FAST_SPACING
  int group_beats [MAX_FRAMES];        // beats of each group that the equalizer sends
  bit hdr_done [MAX_FRAMES];
  longint hdr_edge [MAX_FRAMES];       // edge E that took the frame's sample 419
  realtime hdr_time [MAX_FRAMES];
  int hold_sample = -1;                // sample held back until hold_edge
  longint hold_edge = 0;
  int hold_after_ack = -1;             // edges from the next reg_ack to hold_edge

  logic [15:0] beat_queue [$];
  longint ready_edge = -1;             // last edge at which dec_ready was high
  longint ready_low_edge = -1;         // last edge at which dec_ready was low
  int deliveries = 0;                  // responses started
  int play_deliveries = 0;             // responses started before the play began
  longint delivery_edge [$];
  int delivery_taps [$];
  int rsp_next = 0;
  bit rsp_broken = 1'b0;               // the delivery under way has shown a wrong index

  longint ack_edge = 0;                // clk_core edges at the rise of the last reg_ack
  realtime ack_time = 0;
  int frame_count_base = 0;            // FRAME_COUNT when the play starts
  int idle_lead = -1;                  // edges from reg_ack to the stop, idle handshake
  int flight_lead = -1;                // the same for a write that meets a transfer in flight

  // RESULTS
  function automatic void check(bit good, string what);
    if (good) begin
      pass_count++;
      $display("PASS %s: %s", test_name, what);
    end else begin
      fail_count++;
      $display("FAIL %s: %s (time %0.1f ns, clk_core edge %0d)", test_name, what, $realtime, core_edge);
    end
  endfunction

  function automatic void check_value(string what, logic [15:0] value, logic [15:0] want);
    check(value === want, $sformatf("%s reads %h, expected %h", what, value, want));
  endfunction

  function automatic string edge_name(int offset);
    return offset < 0 ? $sformatf("E - %0d", -offset) : $sformatf("E + %0d", offset);
  endfunction

  // CLOCKS
  // The core clock starts after time 0, so that a test can set its period first.
  initial begin
    #(DRIVE_NS);
    forever #(core_period / 2.0) clk_core = ~clk_core;
  end

  initial begin
    #(7.777);
    forever #(REG_PERIOD / 2.0) clk_reg = ~clk_reg;
  end

  always @(posedge clk_core)
    core_edge = core_edge + 1;

  always @(posedge clk_reg)
    reg_edge_time = $realtime;

  task automatic core_cycles(int count);
    repeat (count) @(posedge clk_core);
    #(DRIVE_NS);
  endtask

  task automatic until_core_edge(longint target);
    while (core_edge < target)
      core_cycles(1);
  endtask

  // SAMPLE STREAM
  task automatic stream_start(int frames);
    foreach (hdr_done[f])
      hdr_done[f] = 1'b0;
    beat_queue.delete();
    play_deliveries = deliveries;
    stream_next = 0;
    stream_end = frames * FRAME_SAMPLES;
    stream_phase = 0;
    stream_on = 1'b1;
  endtask

  function automatic int spacing_after(int sample_index);
    if (sample_index / FRAME_SAMPLES == fast_frame && sample_index % FRAME_SAMPLES >= HEADER_SAMPLES)
      return FAST_SPACING;
    return SAMPLE_SPACING;
  endfunction

  // Beat b of group g is sent after frame g's sample 420 + 8b.
  task automatic drive_samples();
    int frame;
    int sample;
    smp_valid = 1'b0;
    {smp_i, smp_q} = 24'($urandom);
    if (!stream_on)
      return;
    if (stream_phase == 0 && stream_next == hold_sample && core_edge + 1 < hold_edge)
      return;
    if (stream_phase == 0) begin
      frame = stream_next / FRAME_SAMPLES;
      sample = stream_next % FRAME_SAMPLES;
      smp_valid = 1'b1;
      if (sample == HEADER_SAMPLES - 1) begin
        hdr_done[frame] = 1'b1;
        hdr_edge[frame] = core_edge + 1;
        hdr_time[frame] = $realtime + core_period / 2.0;
      end
      if (sample >= HEADER_SAMPLES && (sample - HEADER_SAMPLES) % 8 == 0
          && (sample - HEADER_SAMPLES) / 8 < group_beats[frame])
        beat_queue.push_back(16'($urandom));
      stream_next++;
      if (stream_next == stream_end)
        stream_on = 1'b0;
    end
    stream_phase++;
    if (stream_phase >= spacing_after(stream_next - 1))
      stream_phase = 0;
  endtask

  task automatic drive_decisions();
    dec_valid = beat_queue.size() > 0;
    {dec_code0, dec_code1} = dec_valid ? beat_queue[0] : 16'($urandom);
  endtask

  always @(negedge clk_core) begin
    drive_samples();
    drive_decisions();
  end

  // PORT MONITOR
  // Outputs are judged in the middle of the low phase, where they hold the value that the next edge takes.
  always @(negedge clk_core) begin
    #(0.25 * core_period);
    if (rst_core_n === 1'b1) begin
      if (dec_ready === 1'b1)
        ready_edge = core_edge + 1;
      else
        ready_low_edge = core_edge + 1;
      if (dec_valid && dec_ready === 1'b1)
        void'(beat_queue.pop_front());
      if (rsp_valid === 1'b1) begin
        if (rsp_index === 10'd0) begin
          delivery_edge.push_back(core_edge + 1);
          delivery_taps.push_back(0);
          deliveries++;
          rsp_next = 0;
          rsp_broken = 1'b0;
        end
        if (deliveries > 0 && rsp_index === 10'(rsp_next))
          delivery_taps[deliveries - 1]++;
        else if (!rsp_broken) begin
          check(1'b0, $sformatf("rsp_index %0d, expected %0d", rsp_index, rsp_next));
          rsp_broken = 1'b1;
        end
        rsp_next++;
      end
    end
  end

  // REGISTER HOST
  // A request is raised one DRIVE_NS after a clk_reg edge, and the next one as soon as reg_ack has fallen,
  // which is the fastest rate the port allows.
  task automatic reg_access(bit write, logic [7:0] address, logic [15:0] data, output logic [15:0] value);
    int waited;
    if ($realtime - reg_edge_time > DRIVE_NS + 0.01 || $realtime - reg_edge_time < DRIVE_NS - 0.01) begin
      @(posedge clk_reg);
      #(DRIVE_NS);
    end
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;
    waited = 0;
    do begin
      @(posedge clk_reg);
      #(DRIVE_NS);
      waited++;
    end while (reg_ack !== 1'b1 && waited < STOP_TIMEOUT);
    ack_edge = core_edge;
    ack_time = reg_edge_time;
    if (hold_after_ack >= 0) begin
      hold_edge = ack_edge + hold_after_ack;
      hold_after_ack = -1;
    end
    if (reg_ack !== 1'b1)
      check(1'b0, $sformatf("no reg_ack for the access to %h", address));
    value = reg_rdata;
    reg_req = 1'b0;
    waited = 0;
    do begin
      @(posedge clk_reg);
      #(DRIVE_NS);
      waited++;
    end while (reg_ack !== 1'b0 && waited < STOP_TIMEOUT);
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

  // A write is in effect in the core within the crossing latency of an idle handshake. With the slow core
  // clock the core side of the crossing takes longer, so the wait covers its clk_core edges too.
  task automatic crossing_wait();
    #(CONFIG_LATENCY * REG_PERIOD + 4 * core_period);
  endtask

  task automatic status_wait();
    #((STATUS_LATENCY + 1) * REG_PERIOD + 8 * core_period);
  endtask

  // RESETS AND RUN
  task automatic power_on();
    rst_core_n = 1'b0;
    rst_reg_n = 1'b0;
    #(30 * REG_PERIOD);
    rst_reg_n = 1'b1;
    #(4 * REG_PERIOD);
    rst_core_n = 1'b1;
    #(8 * REG_PERIOD + 8 * core_period);
    reg_write_to(STATUS, 16'h000F);
  endtask

  task automatic play(int frames);
    logic [15:0] count;
    stream_on = 1'b0;
    reg_write_to(CTRL, 16'h0000);
    crossing_wait();
    reg_write_to(CTRL, 16'h0001);
    crossing_wait();
    reg_access(1'b0, FRAME_COUNT, 16'h0000, count);
    frame_count_base = count;
    stream_start(frames);
  endtask

  task automatic end_play();
    stream_on = 1'b0;
    hold_sample = -1;
    reg_write_to(CTRL, 16'h0000);
    crossing_wait();
    core_cycles(200);
    beat_queue.delete();
  endtask

  // The stop edge A is the last edge at which dec_ready is high, since every play keeps a group short.
  task automatic wait_stop(output longint stop_edge);
    realtime start;
    start = $realtime;
    while (dec_ready === 1'b1 && $realtime < start + STOP_TIMEOUT * REG_PERIOD)
      core_cycles(1);
    core_cycles(1);
    stop_edge = dec_ready === 1'b0 ? ready_edge : -1;
    check(dec_ready === 1'b0, "dec_ready falls after RUN = 0");
  endtask

  // STOP LATENCY
  // A stop in frame 0's body, with the handshake idle or just after a TAP_FLOOR write.
  task automatic measure_lead(bit in_flight, output int lead);
    longint stop_edge;
    group_beats = '{0, 0, 0, 0};
    fast_frame = -1;
    play(1);
    wait (hdr_done[0]);
    until_core_edge(hdr_edge[0] + 200);
    if (in_flight)
      reg_write_to(TAP_FLOOR, TAP_FLOOR_RESET);
    reg_write_to(CTRL, 16'h0000);
    wait_stop(stop_edge);
    lead = stop_edge < 0 ? -1 : int'(stop_edge - ack_edge);
    $display("RUN = 0 %s stopped run %0d clk_core edges after its reg_ack",
             in_flight ? "after a TAP_FLOOR write" : "with the handshake idle", lead);
    stream_on = 1'b0;
    crossing_wait();
    core_cycles(200);
  endtask

  // STOP AT THE END OF A HEADER
  // Sample 419 of the frame is held until the RUN = 0 write is acknowledged, and then taken so that an idle
  // handshake would stop run at E + target. The edges are counted from that E.
  task automatic stop_header(int frame, int target, bit in_flight, bit restart, output int offset);
    longint stop_edge;
    hold_sample = frame * FRAME_SAMPLES + HEADER_SAMPLES - 1;
    hold_edge = 64'h7FFF_FFFF_FFFF_FFFF;
    wait (stream_next == hold_sample);
    core_cycles(SAMPLE_SPACING + 1);
    if (in_flight)
      reg_write_to(TAP_FLOOR, TAP_FLOOR_RESET);
    hold_after_ack = idle_lead - target > 1 ? idle_lead - target : 1;
    reg_write_to(CTRL, 16'h0000);
    if (restart) begin
      reg_write_to(CTRL, 16'h0001);
      offset = 0;
      return;
    end
    wait_stop(stop_edge);
    wait (hdr_done[frame]);
    hold_sample = -1;
    stream_on = 1'b0;
    offset = stop_edge < 0 ? -FRAME_SAMPLES : int'(stop_edge - hdr_edge[frame]);
    if (!in_flight && stop_edge >= 0)
      idle_lead = int'(stop_edge - ack_edge);
    $display("RUN = 0 acknowledged %0.1f ns after E, run stopped at %s", ack_time - hdr_time[frame], edge_name(offset));
  endtask

  task automatic expect_deliveries(longint last_edge, int count, string what);
    until_core_edge(last_edge);
    check(deliveries - play_deliveries == count,
          $sformatf("%0d responses %s, expected %0d", deliveries - play_deliveries, what, count));
  endtask

  // F1, A RUN = 0 WRITE THAT MEETS A TRANSFER IN FLIGHT
  // At 8.2672 ns the acknowledge of a transfer is back on the register side two clk_reg edges after its
  // launch, before the port can acknowledge the next write, so no write would meet a transfer in flight. The
  // test runs clk_core at 120 ns, where a RUN = 0 write waits for the TAP_FLOOR transfer before it and a
  // RUN = 1 written next is still in time for the same transfer.
  task automatic test_stop_in_flight();
    int offset;
    group_beats = '{0, 0, 0, 0};
    power_on();

    // latency
    measure_lead(1'b0, idle_lead);
    measure_lead(1'b1, flight_lead);
    check(flight_lead > idle_lead,
          $sformatf("RUN = 0 after a TAP_FLOOR write stops run %0d edges after reg_ack, later than the %0d %s",
                    flight_lead, idle_lead, "of an idle handshake"));

    // stop placed at E + 3 by the idle latency
    group_beats = '{SHORT_GROUP, 0, 0, 0};
    play(2);
    stop_header(1, 3, 1'b1, 1'b0, offset);
    check(offset >= STARVED_EVENT, {"RUN = 0 in flight stops run at ", edge_name(offset), ", at E + 4 or later"});
    status_wait();
    if (offset >= STARVED_EVENT)
      reg_expect(STATUS, STARVED_BIT, "STATUS after a stop at E + 4 or later");
    else
      reg_expect(STATUS, 16'h0000, "STATUS after a stop at E + 3 or earlier");
    reg_expect(DEC_COUNT, offset >= 2 ? 16'(2 * SHORT_GROUP) : 16'h0000, "DEC_COUNT after the stop");
    reg_expect(FRAME_COUNT, 16'(frame_count_base + 2), "FRAME_COUNT after the stop");
    expect_deliveries(hdr_edge[1] + FIGURE_LIMIT + 200, 1, "in the play (frame 0 only)");
    if (deliveries > play_deliveries)
      check(delivery_taps[play_deliveries] == TAPS,
            $sformatf("frame 0 delivers %0d taps", delivery_taps[play_deliveries]));
    reg_write_to(STATUS, STARVED_BIT);
    end_play();

    // RUN = 0 and RUN = 1 in one transfer
    group_beats = '{SHORT_GROUP, 0, 0, 0};
    play(2);
    stop_header(1, 3, 1'b1, 1'b1, offset);
    wait (hdr_done[1]);
    hold_sample = -1;
    until_core_edge(hdr_edge[1] + 8 + SAMPLE_SPACING);
    check(ready_low_edge < hdr_edge[0] + 4,
          $sformatf("dec_ready high in every edge from frame 0's header to E + %0d of frame 1",
                    8 + SAMPLE_SPACING));
    reg_expect(CTRL, 16'h0001, "CTRL after RUN = 0 and RUN = 1");
    status_wait();
    reg_expect(STATUS, STARVED_BIT, "STATUS after frame 1 starts with a short group");
    reg_expect(DEC_COUNT, 16'(2 * SHORT_GROUP), "DEC_COUNT of frame 1");
    reg_expect(FRAME_COUNT, 16'(frame_count_base + 2), "FRAME_COUNT after frame 1");
    expect_deliveries(hdr_edge[1] + FIGURE_LIMIT + TAPS + 200, 2, "in the play (frames 0 and 1)");
    if (deliveries > play_deliveries + 1)
      check(delivery_taps[play_deliveries + 1] == TAPS
            && delivery_edge[play_deliveries + 1] >= hdr_edge[1] + RESPONSE_FLOOR,
            $sformatf("frame 1 delivers %0d taps from %0d edges after its E", delivery_taps[play_deliveries + 1],
                      delivery_edge[play_deliveries + 1] - hdr_edge[1]));
    reg_write_to(STATUS, STARVED_BIT);
    end_play();
    reg_expect(STATUS, 16'h0000, "STATUS at the end");
  endtask

  // F4, A STOP WHILE A FRAME IS PROCESSED
  // Frame 0's body runs at FAST_SPACING, so frame 1's header ends while frame 0 is still processed. Group 0
  // is short, so a frame 1 that kept its count would show 600. FRAME_COUNT counts frame 1's header whenever
  // its last sample is taken with run in effect, which is at every stop from E on.
  task automatic late_point(int target, int low, int high);
    int offset;
    logic [15:0] status_want;
    for (int attempt = 0; attempt < 8; attempt++) begin
      group_beats = '{SHORT_GROUP, 0, 0, 0};
      fast_frame = 0;
      play(2);
      stop_header(1, target, 1'b0, 1'b0, offset);
      if (offset >= low && offset <= high)
        break;
      $display("stop at %s, outside %s to %s, taken again", edge_name(offset), edge_name(low), edge_name(high));
      end_play();
      reg_write_to(STATUS, 16'h000F);
    end
    check(offset >= low && offset <= high,
          $sformatf("stop at %s, within %s to %s", edge_name(offset), edge_name(low), edge_name(high)));
    check(hdr_edge[1] - hdr_edge[0] < RESPONSE_FLOOR,
          $sformatf("frame 1's header ends %0d edges after frame 0's, before frame 0 can finish",
                    hdr_edge[1] - hdr_edge[0]));
    status_wait();
    status_want = offset >= 2 ? LATE_BIT : 16'h0000;
    reg_expect(STATUS, status_want, {"STATUS after a stop at ", edge_name(offset)});
    reg_expect(DEC_COUNT, 16'h0000, {"DEC_COUNT after a stop at ", edge_name(offset)});
    reg_expect(FRAME_COUNT, 16'(frame_count_base + (offset >= 0 ? 2 : 1)),
               {"FRAME_COUNT after a stop at ", edge_name(offset)});
    expect_deliveries(hdr_edge[1] + FIGURE_LIMIT + 200, 0, {"after a stop at ", edge_name(offset)});
    if (status_want != 16'h0000)
      reg_write_to(STATUS, status_want);
    end_play();
    fast_frame = -1;
  endtask

  task automatic test_stop_late();
    power_on();
    measure_lead(1'b0, idle_lead);
    late_point(-100, -200, -1);
    late_point(1, 0, 1);
    late_point(2, 2, 2);
    late_point(3, 3, 3);
    reg_expect(STATUS, 16'h0000, "STATUS at the end");
  endtask

  // MAIN
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    if (test_name == "stop_in_flight")
      core_period = SLOW_CORE_PERIOD;
    void'($value$plusargs("period_ns=%f", core_period));
    $display("test %s, seed %0d, clk_core period %0.4f ns", test_name, seed, core_period);
    case (test_name)
      "stop_in_flight": test_stop_in_flight();
      "stop_late": test_stop_late();
      default: check(1'b0, {"unknown test ", test_name});
    endcase
    $display("clk_core edges %0d, checks passed %0d, failed %0d", core_edge, pass_count, fail_count);
    if (fail_count > 0 || pass_count == 0) begin
      $display("STOP CASES FAIL %s", test_name);
      $fatal(1, "%0d checks failed", fail_count);
    end
    $display("STOP CASES PASS %s", test_name);
    $finish;
  end

endmodule
