// Response port and the ports of the working and delivered response banks.
module ce_response_out (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rsp_ready,
  output logic        rsp_valid,
  output logic [9:0]  rsp_index,
  output logic [15:0] rsp_i,
  output logic [15:0] rsp_q,
  input  logic        working_pair,      // the other pair is delivered
  input  logic        deliver,           // the delivered pair holds a new response
  output logic        idle,
  input  logic [1:0]  readout_we,
  input  logic [8:0]  readout_addr,
  input  logic [31:0] readout_wdata,
  input  logic [1:0]  threshold_en,
  input  logic [8:0]  threshold_addr,
  output logic [31:0] working_rdata [2],
  output logic [3:0]  bank_en,
  output logic [3:0]  bank_we,
  output logic [8:0]  bank_addr [4],
  output logic [31:0] bank_wdata [4],
  input  logic [31:0] bank_rdata [4]
);

  localparam int WORDS = 420;          // two taps per read, one from each bank
  localparam int TAP_LAST = 839;
  localparam int DEPTH = 3;

  // READS
  // A read fetches taps 2a and 2a + 1 from the two delivered banks. Reads
  // are issued while the words in flight and queued fit the queue.
  logic       active;
  logic [8:0] read_word;
  logic       read_issue;
  logic [8:0] read_addr;
  logic [1:0] read_flight;
  logic [1:0] queued;
  logic [1:0] in_flight;
  logic       room;
  logic       issue;
  logic       delivered_pair;

  assign delivered_pair = ~working_pair;
  assign in_flight = 2'(read_issue) + 2'(read_flight[0]) + 2'(read_flight[1]);
  assign room = (3'(queued) + 3'(in_flight)) < 3'(DEPTH);
  assign issue = active & room & (read_word != 9'(WORDS)) & ~deliver;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_word <= '0;
      read_issue <= 1'b0;
      read_flight <= '0;
    end else begin
      read_flight <= {read_flight[0], read_issue};
      read_issue <= issue;
      if (deliver) begin
        read_word <= '0;
      end else if (issue) begin
        read_word <= read_word + 9'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      read_addr <= read_word;
    end
  end

  // QUEUE
  logic [63:0] queue [DEPTH];
  logic [1:0]  head;
  logic [1:0]  tail;
  logic        half;            // next tap is the odd one of the head word
  logic        push;
  logic        load;
  logic        pop;

  assign push = read_flight[1];
  assign load = (queued != 2'd0) & (~rsp_valid | rsp_ready);
  assign pop = load & half;

  always_ff @(posedge clk) begin
    if (push) begin
      queue[tail] <= {bank_rdata[{delivered_pair, 1'b1}], bank_rdata[{delivered_pair, 1'b0}]};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head <= '0;
      tail <= '0;
      half <= 1'b0;
      queued <= '0;
    end else if (deliver) begin
      head <= '0;
      tail <= '0;
      half <= 1'b0;
      queued <= '0;
    end else begin
      if (push) begin
        tail <= (tail == 2'(DEPTH - 1)) ? 2'd0 : tail + 2'd1;
      end
      if (pop) begin
        head <= (head == 2'(DEPTH - 1)) ? 2'd0 : head + 2'd1;
      end
      if (load) begin
        half <= ~half;
      end
      queued <= queued + 2'(push) - 2'(pop);
    end
  end

  // OUTPUT REGISTERS
  logic [31:0] next_tap;
  logic        taken;
  logic [8:0]  read_tap_word;   // word of the next tap

  assign next_tap = half ? queue[head][63:32] : queue[head][31:0];
  assign taken = rsp_valid & rsp_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rsp_valid <= 1'b0;
      active <= 1'b0;
    end else begin
      if (load) begin
        rsp_valid <= 1'b1;
      end else if (taken) begin
        rsp_valid <= 1'b0;
      end
      if (deliver) begin
        active <= 1'b1;
      end else if (taken && rsp_index == 10'(TAP_LAST)) begin
        active <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rsp_index <= '0;
      rsp_i <= '0;
      rsp_q <= '0;
    end else if (load) begin
      rsp_index <= {read_tap_word, half};
      rsp_i <= next_tap[31:16];
      rsp_q <= next_tap[15:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_tap_word <= '0;
    end else if (deliver) begin
      read_tap_word <= '0;
    end else if (pop) begin
      read_tap_word <= read_tap_word + 9'd1;
    end
  end

  assign idle = ~active;

  // BANK PORTS
  // The working pair takes the readout writes and the threshold's read-back,
  // which never overlap. The delivered pair serves the response reads.
  for (genvar b = 0; b < 4; b++) begin : g_bank
    logic working;

    assign working = (working_pair == 1'(b/2));
    assign bank_we[b] = working & readout_we[b%2];
    assign bank_en[b] = working ? (readout_we[b%2] | threshold_en[b%2]) : read_issue;
    assign bank_addr[b] = working ? (readout_we[b%2] ? readout_addr : threshold_addr) : read_addr;
    assign bank_wdata[b] = readout_wdata;
  end

  assign working_rdata[0] = bank_rdata[{working_pair, 1'b0}];
  assign working_rdata[1] = bank_rdata[{working_pair, 1'b1}];

endmodule
