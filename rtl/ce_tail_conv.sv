// Tail convolver front end: tail set walk, decision pairs and the feed of the tail lanes.
module ce_tail_conv (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic        stop,
  input  logic        tail_half,
  input  logic [5:0]  tail_count,
  input  logic [9:0]  dec_count,
  output logic        table_en,
  output logic [5:0]  table_addr,
  input  logic [41:0] table_rdata,
  output logic [1:0]  bank_en,            // the group's two decision banks
  output logic [8:0]  bank_addr [2],
  input  logic [15:0] bank_rdata [2],
  output logic [31:0] tap,                // {I, Q} to the first four lanes
  output logic [7:0]  code [4],           // decisions of samples 4b to 4b + 3
  output logic        token,              // last entry of a block, or the clear before block 0
  output logic        block_ready         // every lane has captured the block
);

  // Entry e of block b is issued at position 32 b + e, after one cycle that
  // sends the token clearing the lane accumulators. An entry reaches the
  // lanes seven cycles after it is issued.
  localparam int PROLOGUE = 1;
  localparam int LAST_BLOCK = 104;
  localparam int PN_START = 840;

  // POSITION
  logic        running;
  logic [2:0]  prologue_count;
  logic        in_prologue;
  logic [6:0]  block;
  logic [4:0]  entry;
  logic        issue;
  logic        last_issue;

  assign in_prologue = (prologue_count != 3'd0);
  assign issue = running & ~in_prologue;
  assign last_issue = issue & (block == 7'(LAST_BLOCK)) & (entry == 5'd31);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      prologue_count <= '0;
      block <= '0;
      entry <= '0;
    end else if (stop) begin
      running <= 1'b0;
      prologue_count <= '0;
    end else if (start) begin
      running <= 1'b1;
      prologue_count <= 3'(PROLOGUE);
      block <= '0;
      entry <= '0;
    end else if (in_prologue) begin
      prologue_count <= prologue_count - 3'd1;
    end else if (running) begin
      running <= ~last_issue;
      entry <= entry + 5'd1;
      if (entry == 5'd31) begin
        block <= block + 7'd1;
      end
    end
  end

  // TABLE REQUESTS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_en <= 1'b0;
    end else begin
      table_en <= issue & (6'(entry) < tail_count) & ~stop;
    end
  end

  always_ff @(posedge clk) begin
    table_addr <= {tail_half, entry};
  end

  // ENTRY PIPELINE TAGS
  localparam int TAGS = 7;

  logic [TAGS-1:0] tag_valid;
  logic [TAGS-1:0] tag_clear;
  logic [2:0]      tag_live;
  logic [TAGS-1:0] tag_last;
  logic [6:0]      tag_block [3];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_valid <= '0;
      tag_clear <= '0;
    end else if (stop) begin
      tag_valid <= '0;
      tag_clear <= '0;
    end else begin
      tag_valid <= {tag_valid[TAGS-2:0], issue};
      tag_clear <= {tag_clear[TAGS-2:0], running & in_prologue};
    end
  end

  always_ff @(posedge clk) begin
    tag_live <= {tag_live[1:0], 6'(entry) < tail_count};
    tag_last <= {tag_last[TAGS-2:0], entry == 5'd31};
    tag_block[0] <= block;
    tag_block[1] <= tag_block[0];
    tag_block[2] <= tag_block[1];
  end

  // DECISION PAIR ADDRESSES
  // The entry's table word arrives with tag 2. Position s = 840 + 4 b - k
  // needs pairs s and s + 2, which always lie in different banks. Pair C - 1
  // is never written, so its first decision is read as the second half of
  // pair C - 2, one address lower in the same bank.
  localparam logic [1:0] PAIR_ZERO = 2'd0;
  localparam logic [1:0] PAIR_FULL = 2'd1;
  localparam logic [1:0] PAIR_LAST = 2'd2;

  logic [9:0]  tap_lag;
  logic [10:0] position;
  logic [10:0] pair [2];
  logic [1:0]  pair_mode_d [2];
  logic [8:0]  pair_addr [2];
  logic [10:0] count_wide;

  assign tap_lag = table_rdata[9:0];
  assign position = 11'(PN_START) + {2'b00, tag_block[2], 2'b00} - {1'b0, tap_lag};
  assign pair[0] = position;
  assign pair[1] = position + 11'd2;
  assign count_wide = {1'b0, dec_count};

  for (genvar k = 0; k < 2; k++) begin : g_pair
    always_comb begin
      if (!tag_live[2]) begin
        pair_mode_d[k] = PAIR_ZERO;
      end else if (pair[k] + 11'd1 < count_wide) begin
        pair_mode_d[k] = PAIR_FULL;
      end else if (pair[k] + 11'd1 == count_wide) begin
        pair_mode_d[k] = PAIR_LAST;
      end else begin
        pair_mode_d[k] = PAIR_ZERO;
      end
    end

    assign pair_addr[k] = {pair[k][9:2], pair[k][0] & (pair_mode_d[k] == PAIR_FULL)};
  end

  logic        first_bank;     // bank of pair s
  logic [1:0]  pair_mode [2];
  logic [1:0]  pair_mode_1 [2];
  logic [1:0]  pair_mode_2 [2];
  logic        first_bank_1;
  logic        first_bank_2;
  logic [31:0] tap_3;
  logic [31:0] tap_4;
  logic [31:0] tap_5;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_en <= '0;
    end else begin
      bank_en[0] <= tag_valid[2] & ~stop & (pair[0][1] ? (pair_mode_d[1] != PAIR_ZERO) : (pair_mode_d[0] != PAIR_ZERO));
      bank_en[1] <= tag_valid[2] & ~stop & (pair[0][1] ? (pair_mode_d[0] != PAIR_ZERO) : (pair_mode_d[1] != PAIR_ZERO));
    end
  end

  always_ff @(posedge clk) begin
    bank_addr[0] <= pair[0][1] ? pair_addr[1] : pair_addr[0];
    bank_addr[1] <= pair[0][1] ? pair_addr[0] : pair_addr[1];
    first_bank <= pair[0][1];
    pair_mode[0] <= pair_mode_d[0];
    pair_mode[1] <= pair_mode_d[1];
    tap_3 <= table_rdata[41:10];
  end

  always_ff @(posedge clk) begin
    first_bank_1 <= first_bank;
    first_bank_2 <= first_bank_1;
    pair_mode_1 <= pair_mode;
    pair_mode_2 <= pair_mode_1;
    tap_4 <= tap_3;
    tap_5 <= tap_4;
  end

  // DECISIONS
  // Bank words arrive with tag 5. An entry beyond the count gets zero
  // decisions, so its products are zero whatever its tap.
  logic [15:0] word [2];
  logic [7:0]  code_d [4];
  logic [31:0] tap_6;

  assign word[0] = bank_rdata[first_bank_2];
  assign word[1] = bank_rdata[~first_bank_2];

  for (genvar k = 0; k < 2; k++) begin : g_decision
    always_comb begin
      case (pair_mode_2[k])
        PAIR_FULL: begin
          code_d[2*k] = word[k][7:0];
          code_d[2*k+1] = word[k][15:8];
        end
        PAIR_LAST: begin
          code_d[2*k] = word[k][15:8];
          code_d[2*k+1] = 8'd0;
        end
        default: begin
          code_d[2*k] = 8'd0;
          code_d[2*k+1] = 8'd0;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    code <= code_d;
    tap_6 <= tap_5;
  end

  // LANE FEED
  // Codes and tap arrive with tag 6.
  logic [3:0] ready_delay;

  assign tap = {tap_6[15:0], tap_6[31:16]};
  assign token = (tag_valid[6] & tag_last[6]) | tag_clear[6];

  // Every lane group has captured a block within eight cycles of its token.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_delay <= '0;
      block_ready <= 1'b0;
    end else if (stop) begin
      ready_delay <= '0;
      block_ready <= 1'b0;
    end else begin
      block_ready <= (ready_delay == 4'd1);
      if (tag_valid[6] && tag_last[6]) begin
        ready_delay <= 4'd8;
      end else if (ready_delay != 4'd0) begin
        ready_delay <= ready_delay - 4'd1;
      end
    end
  end

endmodule
