// Decision port, pair writes into the decision banks, and the count per group.
module ce_decision_in (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        run,
  input  logic        run_next,
  input  logic        dec_valid,
  input  logic [7:0]  dec_code0,
  input  logic [7:0]  dec_code1,
  output logic        dec_ready,
  input  logic        header_end,
  output logic [9:0]  handover_count,   // decisions of the group handed over last
  input  logic [1:0]  tail_en,          // reads of the group in processing
  input  logic [8:0]  tail_addr [2],
  input  logic [1:0]  window_en,
  input  logic [8:0]  window_addr [2],
  output logic [15:0] read_data [2],
  output logic [3:0]  bank_en,
  output logic [3:0]  bank_we,
  output logic [8:0]  bank_addr [4],
  output logic [15:0] bank_wdata [4],
  input  logic [15:0] bank_rdata [4]
);

  localparam int GROUP_LAST = 419;
  localparam int FULL_COUNT = 840;

  // GROUP STATE
  // Lead is the number of headers ended minus the number of complete groups.
  // At 0 the group waits for its frame's header, at 1 it is written, and from
  // 2 up it has been handed over and its late beats are discarded.
  logic       transfer;
  logic [2:0] lead;
  logic [2:0] lead_next;
  logic [8:0] beat;
  logic       group_done;
  logic       group_pair;     // bank pair of the group being received
  logic       header_parity;  // parity of the headers ended since run
  logic       read_pair;      // bank pair of the group in processing

  assign transfer = dec_valid & dec_ready;
  assign group_done = transfer & (beat == 9'(GROUP_LAST));

  always_comb begin
    lead_next = lead;
    if (header_end && !group_done && lead != 3'd7) begin
      lead_next = lead + 3'd1;
    end else if (group_done && !header_end) begin
      lead_next = lead - 3'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lead <= '0;
      beat <= '0;
      group_pair <= 1'b0;
      header_parity <= 1'b0;
      dec_ready <= 1'b0;
    end else if (!run) begin
      lead <= '0;
      beat <= '0;
      group_pair <= 1'b0;
      header_parity <= 1'b0;
      dec_ready <= 1'b0;
    end else begin
      lead <= lead_next;
      dec_ready <= run_next & (lead_next != 3'd0);
      if (group_done) begin
        beat <= '0;
        group_pair <= ~group_pair;
      end else if (transfer) begin
        beat <= beat + 9'd1;
      end
      if (header_end) begin
        header_parity <= ~header_parity;
      end
    end
  end

  // HANDOVER
  // The frame whose header ends takes the group before the one it belongs to.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      handover_count <= '0;
      read_pair <= 1'b0;
    end else if (header_end) begin
      read_pair <= ~header_parity;
      if (lead == 3'd1) begin
        handover_count <= {beat, 1'b0};
      end else if (lead == 3'd0) begin
        handover_count <= 10'(FULL_COUNT);
      end else begin
        handover_count <= '0;
      end
    end
  end

  // BEAT CAPTURE
  logic       beat_write;
  logic [7:0] code0_q;
  logic [7:0] code1_q;
  logic [7:0] held;          // second decision of the previous beat
  logic [8:0] beat_q;
  logic       pair_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_write <= 1'b0;
    end else begin
      beat_write <= transfer & (lead == 3'd1);
    end
  end

  always_ff @(posedge clk) begin
    if (transfer) begin
      code0_q <= dec_code0;
      code1_q <= dec_code1;
      beat_q <= beat;
      pair_q <= group_pair;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_write) begin
      held <= code1_q;
    end
  end

  // PAIR WRITES
  // Beat b writes pair 2b into bank b mod 2 and pair 2b - 1 into the other
  // bank, both at the address of their pair. Beat 0 writes pair 0 only.
  logic [1:0] write_en;
  logic       write_pair;
  logic [8:0] write_addr [2];
  logic [15:0] write_data [2];
  logic [7:0] word_before;     // pair 2b - 1 of an even beat lies one word pair lower

  assign word_before = beat_q[8:1] - 8'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_en <= '0;
    end else begin
      write_en[0] <= beat_write & (~beat_q[0] | (beat_q != 9'd0));
      write_en[1] <= beat_write & (beat_q[0] | (beat_q != 9'd0));
    end
  end

  always_ff @(posedge clk) begin
    write_pair <= pair_q;
    if (beat_q[0]) begin
      write_addr[1] <= {beat_q[8:1], 1'b0};
      write_data[1] <= {code1_q, code0_q};
      write_addr[0] <= {beat_q[8:1], 1'b1};
      write_data[0] <= {code0_q, held};
    end else begin
      write_addr[0] <= {beat_q[8:1], 1'b0};
      write_data[0] <= {code1_q, code0_q};
      write_addr[1] <= {word_before, 1'b1};
      write_data[1] <= {code0_q, held};
    end
  end

  // BANK PORTS
  // Writes go to the group being received, reads to the group in processing,
  // and the two never share a bank pair.
  logic [1:0] read_en;
  logic [8:0] read_addr [2];

  for (genvar j = 0; j < 2; j++) begin : g_read
    assign read_en[j] = tail_en[j] | window_en[j];
    assign read_addr[j] = tail_en[j] ? tail_addr[j] : window_addr[j];
  end

  for (genvar b = 0; b < 4; b++) begin : g_bank
    assign bank_we[b] = write_en[b%2] & (write_pair == 1'(b/2));
    assign bank_en[b] = bank_we[b] | (read_en[b%2] & (read_pair == 1'(b/2)));
    assign bank_addr[b] = bank_we[b] ? write_addr[b%2] : read_addr[b%2];
    assign bank_wdata[b] = write_data[b%2];
  end

  assign read_data[0] = read_pair ? bank_rdata[2] : bank_rdata[0];
  assign read_data[1] = read_pair ? bank_rdata[3] : bank_rdata[1];

endmodule
