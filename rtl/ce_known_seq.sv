// Known-sequence source for the lane window: decisions, then PN420 chips.
module ce_known_seq #(
  parameter int LANES = 16
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [7:0]  pn_poly,
  input  logic [7:0]  pn_init,
  input  logic [2:0]  pn_amp,
  input  logic [9:0]  dec_count,
  input  logic        frame_start,     // frame settings copied
  input  logic        prologue,        // correlation phase starts, fill the shadow of pass 0
  input  logic        pass_mark,       // seven cycles before the first window symbol of a pass
  input  logic        stop,
  output logic [1:0]  bank_en,         // reads of the group's two decision banks
  output logic [8:0]  bank_addr [2],
  input  logic [15:0] bank_rdata [2],
  output logic [8:0]  feed,            // {decision, level I, level Q}
  output logic [8:0]  shadow_symbol,
  output logic        shadow_shift
);

  // Symbol j is decision j for j below 840 and PN chip j - 840 above, so the
  // window of lag l at sample n needs symbol 840 + n - l. Each reader fetches
  // even pairs (two decisions per word) every other cycle. The main reader
  // feeds the window one symbol per cycle, and the shadow reader fills the
  // preload of the next pass in the cycles between.
  localparam int PN_START = 840;
  localparam int SHADOW_DELAY = 15;    // pass mark to shadow start, after every group has loaded

  logic signed [11:0] base;            // first main symbol of the next pass
  logic               main_run;
  logic signed [11:0] main_index;      // symbol computed this cycle
  logic signed [11:0] main_fetch;      // pair requested this cycle
  logic [3:0]         mark_delay;
  logic               symbol_jump;
  logic               main_request;
  logic               main_read;
  logic               main_bank;
  logic [8:0]         main_addr;
  logic [1:0]         main_flight;
  logic [1:0]         main_flight_bank;
  logic [15:0]        main_hold;

  logic [4:0]         shadow_delay;
  logic               shadow_start;
  logic               shadow_run;
  logic signed [11:0] shadow_first;
  logic signed [11:0] shadow_index;
  logic signed [6:0]  shadow_count;
  logic signed [11:0] shadow_fetch;
  logic               shadow_request;
  logic               shadow_read;
  logic               shadow_bank;
  logic [8:0]         shadow_addr;
  logic [1:0]         shadow_flight;
  logic [1:0]         shadow_flight_bank;
  logic [15:0]        shadow_hold;
  logic signed [11:0] shadow_offset;

  logic               chip;
  logic               chip_zero;
  logic [3:0]         amp_plus;
  logic [3:0]         amp_minus;
  logic [8:0]         chip_symbol;
  logic [8:0]         chip_zero_symbol;
  logic [7:0]         main_code;
  logic [7:0]         shadow_code;
  logic               main_decision;
  logic               shadow_decision;

  // PN GENERATOR
  ce_pn_gen u_pn (
    .clk       (clk),
    .rst_n     (rst_n),
    .poly      (pn_poly),
    .init      (pn_init),
    .prepare   (frame_start),
    .restart   (symbol_jump),
    .advance   (main_index >= 12'(PN_START)),
    .chip      (chip),
    .chip_zero (chip_zero)
  );

  assign amp_plus = {1'b0, pn_amp};
  assign amp_minus = 4'd0 - amp_plus;
  assign chip_symbol = chip ? {1'b0, amp_minus, amp_minus} : {1'b0, amp_plus, amp_plus};
  assign chip_zero_symbol = chip_zero ? {1'b0, amp_minus, amp_minus} : {1'b0, amp_plus, amp_plus};

  // PASS BASE
  always_ff @(posedge clk) begin
    if (prologue) begin
      base <= 12'(PN_START + 1);
    end else if (pass_mark) begin
      base <= base - 12'(LANES);
    end
  end

  // MAIN READER
  // The fetch index runs four symbols ahead of the symbol index. Both jump
  // to the next pass, the fetch index at the pass mark and the symbol index
  // four cycles later, so the last symbols of a pass still come out whole.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      main_run <= 1'b0;
      mark_delay <= '0;
    end else begin
      mark_delay <= {mark_delay[2:0], pass_mark & ~stop};
      if (stop) begin
        main_run <= 1'b0;
      end else if (pass_mark) begin
        main_run <= 1'b1;
      end
    end
  end

  assign symbol_jump = mark_delay[3];

  // The fetch index runs free, so the shadow reader can always find the
  // cycles that the main reader leaves.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      main_fetch <= '0;
    end else if (pass_mark) begin
      main_fetch <= base - 12'sd1;
    end else begin
      main_fetch <= main_fetch + 12'sd1;
    end
  end

  always_ff @(posedge clk) begin
    if (symbol_jump) begin
      main_index <= main_fetch - 12'sd3;
    end else begin
      main_index <= main_index + 12'sd1;
    end
  end

  assign main_request = main_run & ~main_fetch[0] & (main_fetch >= 0) & (main_fetch < $signed({2'b00, dec_count}));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      main_read <= 1'b0;
      main_flight <= '0;
    end else begin
      main_read <= main_request;
      main_flight <= {main_flight[0], main_read};
    end
  end

  always_ff @(posedge clk) begin
    main_bank <= main_fetch[1];
    main_addr <= {main_fetch[9:2], 1'b0};
    main_flight_bank <= {main_flight_bank[0], main_bank};
  end

  always_ff @(posedge clk) begin
    if (main_flight[1]) begin
      main_hold <= bank_rdata[main_flight_bank[1]];
    end
  end

  // SHADOW READER
  // The shadow reader must use the cycles that the main reader leaves free,
  // so its index starts one cycle early when the parities would collide.
  // Either start fetches the pair of the first symbol.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shadow_delay <= '0;
    end else if (stop) begin
      shadow_delay <= '0;
    end else if (pass_mark) begin
      shadow_delay <= 5'(SHADOW_DELAY);
    end else if (shadow_delay != 5'd0) begin
      shadow_delay <= shadow_delay - 5'd1;
    end
  end

  assign shadow_start = prologue | (shadow_delay == 5'd1);
  assign shadow_first = prologue ? 12'(PN_START + 1 - LANES) : base - 12'(LANES);
  assign shadow_offset = (shadow_first[0] == main_fetch[0]) ? 12'sd6 : 12'sd5;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shadow_run <= 1'b0;
    end else if (stop) begin
      shadow_run <= 1'b0;
    end else if (shadow_start) begin
      shadow_run <= 1'b1;
    end else if (shadow_count == 7'(LANES - 1)) begin
      shadow_run <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (shadow_start) begin
      shadow_index <= shadow_first - shadow_offset;
      shadow_count <= -7'(shadow_offset);
    end else begin
      shadow_index <= shadow_index + 12'sd1;
      shadow_count <= shadow_count + 7'sd1;
    end
  end

  assign shadow_fetch = shadow_index + 12'sd4;
  assign shadow_request = shadow_run & ~shadow_fetch[0] & (shadow_fetch >= 0) & (shadow_fetch < $signed({2'b00, dec_count}));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shadow_read <= 1'b0;
      shadow_flight <= '0;
    end else begin
      shadow_read <= shadow_request;
      shadow_flight <= {shadow_flight[0], shadow_read};
    end
  end

  always_ff @(posedge clk) begin
    shadow_bank <= shadow_fetch[1];
    shadow_addr <= {shadow_fetch[9:2], 1'b0};
    shadow_flight_bank <= {shadow_flight_bank[0], shadow_bank};
  end

  always_ff @(posedge clk) begin
    if (shadow_flight[1]) begin
      shadow_hold <= bank_rdata[shadow_flight_bank[1]];
    end
  end

  // BANK REQUESTS
  assign bank_en[0] = (main_read & ~main_bank) | (shadow_read & ~shadow_bank);
  assign bank_en[1] = (main_read & main_bank) | (shadow_read & shadow_bank);
  assign bank_addr[0] = main_read ? main_addr : shadow_addr;
  assign bank_addr[1] = main_read ? main_addr : shadow_addr;

  // SYMBOLS
  assign main_code = main_index[0] ? main_hold[15:8] : main_hold[7:0];
  assign shadow_code = shadow_index[0] ? shadow_hold[15:8] : shadow_hold[7:0];
  assign main_decision = (main_index >= 0) & (main_index < $signed({2'b00, dec_count}));
  assign shadow_decision = (shadow_index >= 0) & (shadow_index < $signed({2'b00, dec_count}));

  always_ff @(posedge clk) begin
    if (main_index >= 12'(PN_START)) begin
      feed <= chip_symbol;
    end else if (main_decision) begin
      feed <= {1'b1, main_code};
    end else begin
      feed <= 9'h100;
    end
  end

  always_ff @(posedge clk) begin
    if (shadow_index >= 12'(PN_START)) begin
      shadow_symbol <= chip_zero_symbol;
    end else if (shadow_decision) begin
      shadow_symbol <= {1'b1, shadow_code};
    end else begin
      shadow_symbol <= 9'h100;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shadow_shift <= 1'b0;
    end else begin
      shadow_shift <= shadow_run & (shadow_count >= 0);
    end
  end

endmodule
