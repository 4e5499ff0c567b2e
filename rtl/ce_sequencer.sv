// Frame, iteration, phase and pass control, with run, settings and bank roles.
module ce_sequencer #(
  parameter int LANES = 16
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [48:0] core_image,
  input  logic        core_image_load,
  output logic        run,
  output logic        run_next,
  input  logic        header_end,
  input  logic [9:0]  handover_count,
  output logic [7:0]  pn_poly,
  output logic [7:0]  pn_init,
  output logic [2:0]  pn_amp,
  output logic [15:0] tap_floor,
  output logic [7:0]  rsp_gain,
  output logic [4:0]  rsp_shift,
  output logic [9:0]  dec_count,
  output logic        frame_start,
  output logic        stop,
  output logic        window_stop,
  output logic        tail_start,
  input  logic        tail_done,
  output logic        read_half,
  output logic [5:0]  tail_count,
  input  logic [5:0]  table_count,
  output logic        tail_mode,
  output logic        corr_start,
  output logic        array_active,
  output logic        pass_mark,
  output logic        token,
  output logic        clean_read_en,
  output logic [8:0]  clean_read_addr,
  output logic        pass_ready,
  input  logic        readout_busy,
  input  logic        threshold_busy,
  output logic        finish,
  output logic        working_pair,
  output logic        deliver,
  input  logic        response_idle,
  output logic [1:0]  events            // {late, overrun}
);

  localparam int PASSES = (840 + LANES - 1) / LANES;
  localparam int PASS_LAST = 419;
  localparam int PROLOGUE = LANES + 4;  // fills the shadow of pass 0
  localparam int READOUT_AT = 14;        // every group has captured the last pass

  localparam logic [2:0] IDLE = 3'd0;
  localparam logic [2:0] TAIL = 3'd1;
  localparam logic [2:0] CORR = 3'd2;
  localparam logic [2:0] DRAIN = 3'd3;
  localparam logic [2:0] SORT = 3'd4;

  // RUN
  // After a core reset, run takes effect only once the core has seen it clear.
  logic armed;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      armed <= 1'b0;
    end else if (core_image_load && !core_image[0]) begin
      armed <= 1'b1;
    end
  end

  assign run_next = armed & core_image[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run <= 1'b0;
    end else begin
      run <= run_next;
    end
  end

  // FRAME START
  logic [2:0] state;
  logic       frame_header;
  logic       late;
  logic       first;          // next frame is the first of a run
  logic       launch;
  logic       launch_first;
  logic       abort;

  assign frame_header = header_end & run;
  assign late = frame_header & (state != IDLE);
  assign abort = late | (run & ~run_next);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first <= 1'b1;
      launch <= 1'b0;
      launch_first <= 1'b0;
    end else begin
      launch <= frame_header;
      if (frame_header) begin
        launch_first <= first | late;
        first <= 1'b0;
      end else if (!run) begin
        first <= 1'b1;
      end
    end
  end

  // SETTINGS COPY
  always_ff @(posedge clk) begin
    if (frame_header) begin
      pn_poly <= core_image[8:1];
      pn_init <= core_image[16:9];
      pn_amp <= core_image[19:17];
      tap_floor <= core_image[35:20];
      rsp_gain <= core_image[43:36];
      rsp_shift <= core_image[48:44];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dec_count <= '0;
    end else if (launch) begin
      dec_count <= launch_first ? 10'd0 : handover_count;
    end
  end

  // ITERATIONS AND PHASES
  logic       second;         // second iteration of the frame
  logic       empty;          // iteration 1 of a first frame subtracts nothing
  logic       in_passes;
  logic [5:0] prologue_left;
  logic [5:0] pass;
  logic [8:0] step;           // cycle within a pass
  logic       pass_end;
  logic       drain_start;
  logic       iteration_end;

  assign pass_end = in_passes & (step == 9'(PASS_LAST));
  assign drain_start = in_passes & (pass == 6'(PASSES)) & (step == 9'(READOUT_AT + 4));
  assign iteration_end = (state == SORT) & ~finish & ~threshold_busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      second <= 1'b0;
      empty <= 1'b1;
      read_half <= 1'b0;
      working_pair <= 1'b0;
      in_passes <= 1'b0;
      prologue_left <= '0;
      pass <= '0;
      step <= '0;
    end else if (abort) begin
      state <= IDLE;
      in_passes <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (launch) begin
            state <= TAIL;
            second <= 1'b0;
            empty <= launch_first;
          end
        end
        TAIL: begin
          if (tail_done) begin
            state <= CORR;
            prologue_left <= 6'(PROLOGUE);
          end
        end
        CORR: begin
          if (prologue_left != 6'd0) begin
            prologue_left <= prologue_left - 6'd1;
            if (prologue_left == 6'd1) begin
              in_passes <= 1'b1;
              pass <= '0;
              step <= '0;
            end
          end else if (drain_start) begin
            state <= DRAIN;
            in_passes <= 1'b0;
          end else if (pass_end) begin
            pass <= pass + 6'd1;
            step <= '0;
          end else begin
            step <= step + 9'd1;
          end
        end
        DRAIN: begin
          if (!readout_busy && !threshold_busy) begin
            state <= SORT;
          end
        end
        SORT: begin
          if (iteration_end) begin
            read_half <= ~read_half;
            empty <= 1'b0;
            if (second) begin
              state <= IDLE;
              if (response_idle) begin
                working_pair <= ~working_pair;
              end
            end else begin
              state <= TAIL;
              second <= 1'b1;
            end
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  assign tail_count = empty ? 6'd0 : table_count;
  assign tail_mode = (state == TAIL);

  // The lane pipelines run in the tail phase too, where the first four lanes
  // are the tail convolver's multiply-accumulates.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      array_active <= 1'b0;
    end else begin
      array_active <= ~abort & ((state == TAIL) | (state == CORR) | (state == DRAIN));
    end
  end

  // PULSES
  logic clean_read_d;
  logic [8:0] clean_addr_d;

  assign clean_read_d = in_passes & (((step >= 9'd4) & (pass != 6'(PASSES))) | ((step < 9'd4) & (pass != 6'd0)));
  assign clean_addr_d = (step >= 9'd4) ? step - 9'd4 : step + 9'd416;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_start <= 1'b0;
      stop <= 1'b0;
      window_stop <= 1'b0;
      tail_start <= 1'b0;
      corr_start <= 1'b0;
      pass_mark <= 1'b0;
      token <= 1'b0;
      clean_read_en <= 1'b0;
      pass_ready <= 1'b0;
      finish <= 1'b0;
      deliver <= 1'b0;
      events <= '0;
    end else begin
      frame_start <= launch;
      stop <= abort;
      window_stop <= abort | ((state == DRAIN) & ~readout_busy & ~threshold_busy);
      tail_start <= (launch & ~abort) | (iteration_end & ~second & ~abort);
      corr_start <= (state == TAIL) & tail_done & ~abort;
      pass_mark <= in_passes & (step == 9'd0) & (pass != 6'(PASSES)) & ~abort;
      token <= in_passes & (step == 9'd5) & ~abort;
      clean_read_en <= clean_read_d & ~abort;
      pass_ready <= in_passes & (step == 9'(READOUT_AT)) & (pass != 6'd0) & ~abort;
      finish <= (state == DRAIN) & ~readout_busy & ~threshold_busy & ~abort;
      deliver <= iteration_end & second & response_idle & ~abort;
      events[0] <= iteration_end & second & ~response_idle & ~abort;
      events[1] <= late;
    end
  end

  always_ff @(posedge clk) begin
    clean_read_addr <= clean_addr_d;
  end

endmodule
