// Tap threshold: kept set of the strongest taps and its sorted table write.
module ce_threshold (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [15:0] tap_floor,
  input  logic        iteration_start,
  input  logic        candidate,
  input  logic [9:0]  candidate_lag,
  input  logic [15:0] candidate_magnitude,
  input  logic        finish,            // every lag of the iteration is in
  input  logic        stop,
  input  logic        read_half,         // the other half is written
  output logic [5:0]  read_count,        // entries of the table half in use
  output logic        busy,
  output logic [15:0] strongest,         // of the last completed iteration
  output logic [5:0]  kept,
  output logic [1:0]  bank_en,           // response read-back, tap l in bank l mod 2
  output logic [8:0]  bank_addr,
  input  logic [31:0] bank_rdata [2],
  input  logic        tail_table_en,
  input  logic [5:0]  tail_table_addr,
  input  logic        readout_table_en,
  input  logic [5:0]  readout_table_addr,
  output logic        table_en,
  output logic        table_we,
  output logic [5:0]  table_addr,
  output logic [63:0] table_wdata
);

  localparam int SLOTS = 32;

  logic [9:0]  slot_lag [SLOTS];
  logic [15:0] slot_magnitude [SLOTS];
  logic [SLOTS-1:0] slot_write;
  logic [SLOTS-1:0] slot_clk;
  logic [5:0]  count;
  logic        full;
  logic [15:0] iteration_strongest;
  logic [4:0]  weakest;
  logic [15:0] weakest_magnitude;
  logic        above_floor;
  logic        take_free;
  logic        take_weakest;
  logic [4:0]  target;
  logic        scan_trigger;

  assign full = count[5];
  assign above_floor = candidate & (candidate_magnitude > tap_floor);
  assign take_free = above_floor & ~full;
  assign take_weakest = above_floor & full & (candidate_magnitude > weakest_magnitude);
  assign target = full ? weakest : count[4:0];
  assign scan_trigger = (take_free & (count == 6'd31)) | take_weakest;

  // KEPT SET
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
    end else if (iteration_start) begin
      count <= '0;
    end else if (take_free) begin
      count <= count + 6'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (iteration_start) begin
      iteration_strongest <= '0;
    end else if (candidate && candidate_magnitude > iteration_strongest) begin
      iteration_strongest <= candidate_magnitude;
    end
  end

  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    assign slot_write[s] = (take_free | take_weakest) & (target == 5'(s));

    ce_clock_gate u_slot_gate (
      .clk     (clk),
      .en      (slot_write[s]),
      .test_en (scan_en),
      .gclk    (slot_clk[s])
    );

    logic [9:0]  lag;
    logic [15:0] magnitude;

    always_ff @(posedge slot_clk[s]) begin
      lag <= candidate_lag;
      magnitude <= candidate_magnitude;
    end

    assign slot_lag[s] = lag;
    assign slot_magnitude[s] = magnitude;
  end

  // WEAKEST SCAN
  // After the set fills and after each replacement, the weakest entry is
  // found again four slots per cycle. It is done well before the next lag.
  logic        scan_run;
  logic [2:0]  scan_group;
  logic        group_valid;
  logic        group_first;
  logic [15:0] quad_magnitude [4];
  logic [1:0]  pair_low;
  logic [1:0]  pair_high;
  logic [1:0]  quad_best;
  logic [15:0] group_magnitude;
  logic [4:0]  group_slot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scan_run <= 1'b0;
      scan_group <= '0;
    end else if (iteration_start || stop) begin
      scan_run <= 1'b0;
      scan_group <= '0;
    end else if (scan_trigger) begin
      scan_run <= 1'b1;
      scan_group <= '0;
    end else if (scan_run) begin
      scan_run <= (scan_group != 3'd7);
      scan_group <= scan_group + 3'd1;
    end
  end

  for (genvar k = 0; k < 4; k++) begin : g_quad
    assign quad_magnitude[k] = slot_magnitude[{scan_group, 2'(k)}];
  end

  assign pair_low = (quad_magnitude[1] < quad_magnitude[0]) ? 2'd1 : 2'd0;
  assign pair_high = (quad_magnitude[3] < quad_magnitude[2]) ? 2'd3 : 2'd2;
  assign quad_best = (quad_magnitude[pair_high] < quad_magnitude[pair_low]) ? pair_high : pair_low;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      group_valid <= 1'b0;
    end else begin
      group_valid <= scan_run;
    end
  end

  always_ff @(posedge clk) begin
    group_first <= (scan_group == 3'd0);
    group_magnitude <= quad_magnitude[quad_best];
    group_slot <= {scan_group, quad_best};
  end

  always_ff @(posedge clk) begin
    if (group_valid && (group_first || group_magnitude < weakest_magnitude)) begin
      weakest <= group_slot;
      weakest_magnitude <= group_magnitude;
    end
  end

  // SORTED TABLE WRITE
  // Each kept entry's place in the sorted table is the number of kept lags
  // below its own, so entries are written in slot order, one per cycle.
  logic        sort_run;
  logic [5:0]  sort_slot;
  logic [5:0]  sort_count;
  logic        sort_valid;
  logic [9:0]  sort_lag;
  logic [SLOTS-1:0] below;
  logic [5:0]  rank_d;
  logic [4:0]  rank;
  logic [4:0]  rank_1;
  logic [4:0]  rank_2;
  logic [9:0]  lag_1;
  logic [9:0]  lag_2;
  logic [9:0]  lag_3;
  logic [2:0]  sort_flight;
  logic        read_bank;
  logic        read_bank_1;
  logic        read_bank_2;
  logic [5:0]  table_count [2];
  logic        write_table;
  logic [5:0]  write_addr;
  logic [63:0] write_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sort_run <= 1'b0;
      sort_slot <= '0;
    end else if (stop) begin
      sort_run <= 1'b0;
      sort_slot <= '0;
    end else if (finish) begin
      sort_run <= (count != 6'd0);
      sort_slot <= '0;
    end else if (sort_run) begin
      sort_run <= (sort_slot != sort_count - 6'd1);
      sort_slot <= sort_slot + 6'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (finish) begin
      sort_count <= count;
    end
  end

  always_ff @(posedge clk) begin
    sort_lag <= slot_lag[sort_slot[4:0]];
  end

  for (genvar s = 0; s < SLOTS; s++) begin : g_rank
    assign below[s] = (6'(s) < sort_count) & (slot_lag[s] < sort_lag);
  end

  always_comb begin
    rank_d = '0;
    for (int s = 0; s < SLOTS; s++) begin
      rank_d = rank_d + 6'(below[s]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sort_valid <= 1'b0;
      sort_flight <= '0;
      bank_en <= '0;
      write_table <= 1'b0;
    end else begin
      sort_valid <= sort_run & ~stop;
      sort_flight <= {sort_flight[1:0], sort_valid & ~stop};
      bank_en <= {sort_valid & sort_lag[0], sort_valid & ~sort_lag[0]};
      write_table <= sort_flight[2] & ~stop;
    end
  end

  always_ff @(posedge clk) begin
    rank <= 5'(rank_d);
    bank_addr <= sort_lag[9:1];
    read_bank <= sort_lag[0];
    lag_1 <= sort_lag;
    rank_1 <= rank;
    lag_2 <= lag_1;
    read_bank_1 <= read_bank;
    rank_2 <= rank_1;
    lag_3 <= lag_2;
    read_bank_2 <= read_bank_1;
  end

  always_ff @(posedge clk) begin
    write_addr <= {~read_half, rank_2};
    write_data <= {22'd0, bank_rdata[read_bank_2][15:0], bank_rdata[read_bank_2][31:16], lag_3};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_count[0] <= '0;
      table_count[1] <= '0;
    end else if (finish) begin
      table_count[~read_half] <= count;
    end
  end

  assign read_count = table_count[read_half];
  assign busy = scan_run | group_valid | sort_run | sort_valid | (sort_flight != '0) | write_table;

  // STATUS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      strongest <= '0;
      kept <= '0;
    end else if (finish) begin
      strongest <= iteration_strongest;
      kept <= count;
    end
  end

  // TABLE PORT
  // The table is written only between phases, and each phase has one reader.
  assign table_en = write_table | tail_table_en | readout_table_en;
  assign table_we = write_table;
  assign table_addr = write_table ? write_addr : (tail_table_en ? tail_table_addr : readout_table_addr);
  assign table_wdata = write_data;

endmodule
