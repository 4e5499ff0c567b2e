// Tail convolver: rebuilds the previous body's tail and writes the cleaned header.
module ce_tail_conv (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        start,
  input  logic        stop,
  input  logic        tail_half,
  input  logic [5:0]  tail_count,
  input  logic [9:0]  dec_count,
  output logic        done,
  output logic        table_en,
  output logic [5:0]  table_addr,
  input  logic [41:0] table_rdata,
  output logic [1:0]  bank_en,            // the group's two decision banks
  output logic [8:0]  bank_addr [2],
  input  logic [15:0] bank_rdata [2],
  output logic        header_en,
  output logic [8:0]  header_addr,
  input  logic [23:0] header_rdata,      // {I, Q} of a header sample
  input  logic        clean_read_en,      // correlation phase reads
  input  logic [8:0]  clean_read_addr,
  output logic        clean_en,
  output logic        clean_we,
  output logic [8:0]  clean_addr,
  output logic [31:0] clean_wdata
);

  // Entry e of block b is issued at position 32 b + e, after a prologue of
  // four cycles that fetches the header samples of block 0. An entry reaches
  // the accumulators eight cycles after it is issued.
  localparam int PROLOGUE = 4;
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

  // TABLE AND HEADER REQUESTS
  logic       header_request;
  logic [8:0] header_request_addr;

  assign header_request = running & (in_prologue | ((entry[4:2] == 3'd7) & (block != 7'(LAST_BLOCK))));

  always_comb begin
    if (in_prologue) begin
      header_request_addr = 9'(3'(PROLOGUE) - prologue_count);
    end else begin
      header_request_addr = {block + 7'd1, entry[1:0]};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_en <= 1'b0;
      header_en <= 1'b0;
    end else begin
      table_en <= issue & (6'(entry) < tail_count) & ~stop;
      header_en <= header_request & ~stop;
    end
  end

  always_ff @(posedge clk) begin
    table_addr <= {tail_half, entry};
    header_addr <= header_request_addr;
  end

  // ENTRY PIPELINE TAGS
  localparam int TAGS = 8;

  logic [TAGS-1:0] tag_valid;
  logic [2:0]      tag_live;
  logic [TAGS-1:0] tag_first;
  logic [TAGS-1:0] tag_last;
  logic [6:0]      tag_block [3];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_valid <= '0;
    end else if (stop) begin
      tag_valid <= '0;
    end else begin
      tag_valid <= {tag_valid[TAGS-2:0], issue};
    end
  end

  always_ff @(posedge clk) begin
    tag_live <= {tag_live[1:0], 6'(entry) < tail_count};
    tag_first <= {tag_first[TAGS-2:0], entry == 5'd0};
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
  // Bank words arrive with tag 5.
  logic [15:0] word [2];
  logic [7:0]  code_d [4];
  logic [7:0]  code [4];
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

  // PRODUCTS
  logic signed [15:0] tap_i;
  logic signed [15:0] tap_q;
  logic signed [20:0] product_i [4];
  logic signed [20:0] product_q [4];

  assign tap_i = tap_6[15:0];
  assign tap_q = tap_6[31:16];

  for (genvar k = 0; k < 4; k++) begin : g_product
    logic signed [3:0] level_i;
    logic signed [3:0] level_q;

    assign level_i = code[k][7:4];
    assign level_q = code[k][3:0];

    always_ff @(posedge clk) begin
      product_i[k] <= tap_i * level_i - tap_q * level_q;
      product_q[k] <= tap_i * level_q + tap_q * level_i;
    end
  end

  // ACCUMULATE
  // The accumulator starts at 64 y + 1 and takes off the tail, so that
  // sat16(16 y - rnd(T, 2)) is just sat16(U >> 2).
  logic [23:0]        header_sample [4];
  logic [1:0]         header_flight;
  logic [1:0]         header_slot;
  logic signed [25:0] accum_i [4];
  logic signed [25:0] accum_q [4];
  logic signed [25:0] start_i [4];
  logic signed [25:0] start_q [4];
  logic signed [25:0] next_i [4];
  logic signed [25:0] next_q [4];
  logic signed [15:0] clean_i [4];
  logic signed [15:0] clean_q [4];
  logic               hold_clk;
  logic               hold_load;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      header_flight <= '0;
    end else begin
      header_flight <= {header_flight[0], header_en};
    end
  end

  always_ff @(posedge clk) begin
    if (header_en) begin
      header_slot <= header_addr[1:0];
    end
  end

  logic [1:0] header_slot_1;

  always_ff @(posedge clk) begin
    header_slot_1 <= header_slot;
  end

  always_ff @(posedge clk) begin
    if (header_flight[1]) begin
      header_sample[header_slot_1] <= header_rdata;
    end
  end

  for (genvar k = 0; k < 4; k++) begin : g_accum
    logic signed [11:0] sample_i;
    logic signed [11:0] sample_q;

    assign sample_i = header_sample[k][23:12];
    assign sample_q = header_sample[k][11:0];
    assign start_i[k] = (26'(sample_i) <<< 6) + 26'sd1;
    assign start_q[k] = (26'(sample_q) <<< 6) + 26'sd1;
    assign next_i[k] = (tag_first[7] ? start_i[k] : accum_i[k]) - 26'(product_i[k]);
    assign next_q[k] = (tag_first[7] ? start_q[k] : accum_q[k]) - 26'(product_q[k]);

    always_ff @(posedge clk) begin
      if (tag_valid[7]) begin
        accum_i[k] <= next_i[k];
        accum_q[k] <= next_q[k];
      end
    end

    always_ff @(posedge hold_clk) begin
      clean_i[k] <= saturate(next_i[k]);
      clean_q[k] <= saturate(next_q[k]);
    end
  end

  function automatic logic signed [15:0] saturate(logic signed [25:0] value);
    logic signed [23:0] quarter;
    quarter = 24'(value >>> 2);
    if (quarter > 24'sd32767) begin
      return 16'sd32767;
    end else if (quarter < -24'sd32767) begin
      return -16'sd32767;
    end else begin
      return 16'(quarter);
    end
  endfunction

  assign hold_load = tag_valid[7] & tag_last[7];

  ce_clock_gate u_hold_gate (
    .clk     (clk),
    .en      (hold_load),
    .test_en (scan_en),
    .gclk    (hold_clk)
  );

  // CLEANED WRITES
  logic       writing;
  logic [1:0] write_slot;
  logic [6:0] write_block;
  logic       write_en;
  logic [8:0] write_addr;
  logic [31:0] write_data;
  logic       final_block;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      writing <= 1'b0;
      write_slot <= '0;
    end else if (stop) begin
      writing <= 1'b0;
      write_slot <= '0;
    end else if (hold_load) begin
      writing <= 1'b1;
      write_slot <= '0;
    end else if (writing) begin
      writing <= (write_slot != 2'd3);
      write_slot <= write_slot + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      write_block <= '0;
    end else if (writing && write_slot == 2'd3) begin
      write_block <= write_block + 7'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_en <= 1'b0;
      done <= 1'b0;
    end else begin
      write_en <= writing & ~stop;
      done <= writing & (write_slot == 2'd3) & final_block & ~stop;
    end
  end

  assign final_block = (write_block == 7'(LAST_BLOCK));

  always_ff @(posedge clk) begin
    write_addr <= {write_block, write_slot};
    write_data <= {clean_i[write_slot], clean_q[write_slot]};
  end

  // CLEANED BUFFER PORT
  assign clean_en = write_en | clean_read_en;
  assign clean_we = write_en;
  assign clean_addr = write_en ? write_addr : clean_read_addr;
  assign clean_wdata = write_data;

endmodule
