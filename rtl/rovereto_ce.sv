// Rovereto-CE channel estimator top level.
module rovereto_ce #(
  parameter int LANES = 15
) (
  input  logic         clk_core,
  input  logic         clk_reg,
  input  logic         rst_core_n,
  input  logic         rst_reg_n,
  input  logic         smp_valid,
  input  logic [11:0]  smp_i,
  input  logic [11:0]  smp_q,
  input  logic         dec_valid,
  input  logic [7:0]   dec_code0,
  input  logic [7:0]   dec_code1,
  output logic         dec_ready,
  output logic         rsp_valid,
  output logic [9:0]   rsp_index,
  output logic [15:0]  rsp_i,
  output logic [15:0]  rsp_q,
  input  logic         rsp_ready,
  input  logic         sb_in_valid,
  input  logic [127:0] sb_in_data,
  output logic         sb_out_valid,
  output logic [127:0] sb_out_data,
  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [7:0]   reg_addr,
  input  logic [15:0]  reg_wdata,
  output logic         reg_ack,
  output logic [15:0]  reg_rdata,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [8:0]   scan_in,
  output logic [8:0]   scan_out
);

  // RESETS
  logic core_rst_n;
  logic reg_rst_n;
  logic crossing_rst_n;
  logic crossing_core_rst_n;
  logic crossing_reg_rst_n;
  logic core_seen_n;
  logic core_reset_seen;

  ce_reset_merge u_reset_merge (
    .rst_core_n      (rst_core_n),
    .rst_reg_n       (rst_reg_n),
    .core_seen_n     (core_seen_n),
    .crossing_rst_n  (crossing_rst_n),
    .core_reset_seen (core_reset_seen)
  );

  ce_reset_sync u_rst_core (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_n)
  );

  ce_reset_sync u_rst_reg (
    .clk       (clk_reg),
    .rst_in_n  (rst_reg_n),
    .test_mode (test_mode),
    .rst_out_n (reg_rst_n)
  );

  ce_reset_sync u_rst_hs_core (
    .clk       (clk_core),
    .rst_in_n  (crossing_rst_n),
    .test_mode (test_mode),
    .rst_out_n (crossing_core_rst_n)
  );

  ce_reset_sync u_rst_hs_reg (
    .clk       (clk_reg),
    .rst_in_n  (crossing_rst_n),
    .test_mode (test_mode),
    .rst_out_n (crossing_reg_rst_n)
  );

  ce_reset_sync u_rst_core_seen (
    .clk       (clk_reg),
    .rst_in_n  (rst_core_n),
    .test_mode (test_mode),
    .rst_out_n (core_seen_n)
  );

  // SCAN
  // The chains are stitched by the flow after placement.
  assign scan_out = '0;

  // REGISTER SIDE AND CROSSINGS
  logic [48:0] cfg_image;
  logic        cfg_write;
  logic [47:0] status_image;
  logic [1:0]  status_events;
  logic        status_load;
  logic [48:0] core_image;
  logic        core_image_load;
  logic [47:0] core_status;
  logic [1:0]  core_events;

  ce_regs u_regs (
    .clk             (clk_reg),
    .rst_n           (reg_rst_n),
    .reg_req         (reg_req),
    .reg_write       (reg_write),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_ack         (reg_ack),
    .reg_rdata       (reg_rdata),
    .cfg_image       (cfg_image),
    .cfg_write       (cfg_write),
    .status_image    (status_image),
    .status_events   (status_events),
    .status_load     (status_load),
    .core_reset_seen (core_reset_seen)
  );

  ce_cdc_config u_cdc_config (
    .clk_reg         (clk_reg),
    .rst_reg_side_n  (crossing_reg_rst_n),
    .clk_core        (clk_core),
    .rst_core_side_n (crossing_core_rst_n),
    .scan_en         (scan_en),
    .cfg_image       (cfg_image),
    .cfg_write       (cfg_write),
    .core_image      (core_image),
    .core_image_load (core_image_load)
  );

  ce_cdc_status u_cdc_status (
    .clk_core        (clk_core),
    .rst_core_side_n (crossing_core_rst_n),
    .clk_reg         (clk_reg),
    .rst_reg_side_n  (crossing_reg_rst_n),
    .scan_en         (scan_en),
    .core_status     (core_status),
    .core_events     (core_events),
    .status_image    (status_image),
    .status_events   (status_events),
    .status_load     (status_load)
  );

  // SOFT-BIT BUS
  ce_softbit_pipe u_softbit (
    .clk       (clk_core),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .in_valid  (sb_in_valid),
    .in_data   (sb_in_data),
    .out_valid (sb_out_valid),
    .out_data  (sb_out_data)
  );

  // SEQUENCER
  logic        run;
  logic        run_next;
  logic        header_end;
  logic [9:0]  handover_count;
  logic [7:0]  pn_poly;
  logic [7:0]  pn_init;
  logic [2:0]  pn_amp;
  logic [15:0] tap_floor;
  logic [7:0]  rsp_gain;
  logic [4:0]  rsp_shift;
  logic [9:0]  dec_count;
  logic        frame_start;
  logic        stop;
  logic        window_stop;
  logic        tail_start;
  logic        tail_done;
  logic        read_half;
  logic [5:0]  tail_count;
  logic [5:0]  table_count;
  logic        tail_mode;
  logic        corr_start;
  logic        array_active;
  logic        pass_mark;
  logic        token;
  logic        clean_read_en;
  logic [8:0]  clean_read_addr;
  logic        pass_ready;
  logic        readout_busy;
  logic        threshold_busy;
  logic        finish;
  logic        working_pair;
  logic        deliver;
  logic        response_idle;

  ce_sequencer #(
    .LANES (LANES)
  ) u_sequencer (
    .clk             (clk_core),
    .rst_n           (core_rst_n),
    .core_image      (core_image),
    .core_image_load (core_image_load),
    .run             (run),
    .run_next        (run_next),
    .header_end      (header_end),
    .handover_count  (handover_count),
    .pn_poly         (pn_poly),
    .pn_init         (pn_init),
    .pn_amp          (pn_amp),
    .tap_floor       (tap_floor),
    .rsp_gain        (rsp_gain),
    .rsp_shift       (rsp_shift),
    .dec_count       (dec_count),
    .frame_start     (frame_start),
    .stop            (stop),
    .window_stop     (window_stop),
    .tail_start      (tail_start),
    .tail_done       (tail_done),
    .read_half       (read_half),
    .tail_count      (tail_count),
    .table_count     (table_count),
    .tail_mode       (tail_mode),
    .corr_start      (corr_start),
    .array_active    (array_active),
    .pass_mark       (pass_mark),
    .token           (token),
    .clean_read_en   (clean_read_en),
    .clean_read_addr (clean_read_addr),
    .pass_ready      (pass_ready),
    .readout_busy    (readout_busy),
    .threshold_busy  (threshold_busy),
    .finish          (finish),
    .working_pair    (working_pair),
    .deliver         (deliver),
    .response_idle   (response_idle),
    .events          (core_events)
  );

  // SAMPLE INPUT AND HEADER BUFFERS
  logic [15:0] frame_count;
  logic        header_en;
  logic [8:0]  header_addr;
  logic [23:0] header_rdata;
  logic [1:0]  header_buffer_en;
  logic [1:0]  header_buffer_we;
  logic [8:0]  header_buffer_addr [2];
  logic [31:0] header_buffer_wdata;
  logic [31:0] header_buffer_rdata [2];

  ce_sample_in u_sample_in (
    .clk          (clk_core),
    .rst_n        (core_rst_n),
    .run          (run),
    .smp_valid    (smp_valid),
    .smp_i        (smp_i),
    .smp_q        (smp_q),
    .header_end   (header_end),
    .frame_count  (frame_count),
    .read_en      (header_en),
    .read_addr    (header_addr),
    .read_data    (header_rdata),
    .buffer_en    (header_buffer_en),
    .buffer_we    (header_buffer_we),
    .buffer_addr  (header_buffer_addr),
    .buffer_wdata (header_buffer_wdata),
    .buffer_rdata (header_buffer_rdata)
  );

  ce_sram_512x32 u_hdr_buf0 (
    .clk     (clk_core),
    .scan_en (scan_en),
    .en      (header_buffer_en[0]),
    .we      (header_buffer_we[0]),
    .addr    (header_buffer_addr[0]),
    .wdata   (header_buffer_wdata),
    .rdata   (header_buffer_rdata[0])
  );

  ce_sram_512x32 u_hdr_buf1 (
    .clk     (clk_core),
    .scan_en (scan_en),
    .en      (header_buffer_en[1]),
    .we      (header_buffer_we[1]),
    .addr    (header_buffer_addr[1]),
    .wdata   (header_buffer_wdata),
    .rdata   (header_buffer_rdata[1])
  );

  // DECISION INPUT AND BANKS
  logic [1:0]  tail_bank_en;
  logic [8:0]  tail_bank_addr [2];
  logic [1:0]  window_bank_en;
  logic [8:0]  window_bank_addr [2];
  logic [15:0] decision_rdata [2];
  logic [3:0]  dec_bank_en;
  logic [3:0]  dec_bank_we;
  logic [8:0]  dec_bank_addr [4];
  logic [15:0] dec_bank_wdata [4];
  logic [15:0] dec_bank_rdata [4];

  ce_decision_in u_decision_in (
    .clk            (clk_core),
    .rst_n          (core_rst_n),
    .run            (run),
    .run_next       (run_next),
    .dec_valid      (dec_valid),
    .dec_code0      (dec_code0),
    .dec_code1      (dec_code1),
    .dec_ready      (dec_ready),
    .header_end     (header_end),
    .handover_count (handover_count),
    .tail_en        (tail_bank_en),
    .tail_addr      (tail_bank_addr),
    .window_en      (window_bank_en),
    .window_addr    (window_bank_addr),
    .read_data      (decision_rdata),
    .bank_en        (dec_bank_en),
    .bank_we        (dec_bank_we),
    .bank_addr      (dec_bank_addr),
    .bank_wdata     (dec_bank_wdata),
    .bank_rdata     (dec_bank_rdata)
  );

  ce_sram_512x16 u_dec_bank0 (
    .clk     (clk_core),
    .scan_en (scan_en),
    .en      (dec_bank_en[0]),
    .we      (dec_bank_we[0]),
    .addr    (dec_bank_addr[0]),
    .wdata   (dec_bank_wdata[0]),
    .rdata   (dec_bank_rdata[0])
  );

  ce_sram_512x16 u_dec_bank1 (
    .clk     (clk_core),
    .scan_en (scan_en),
    .en      (dec_bank_en[1]),
    .we      (dec_bank_we[1]),
    .addr    (dec_bank_addr[1]),
    .wdata   (dec_bank_wdata[1]),
    .rdata   (dec_bank_rdata[1])
  );

  ce_sram_512x16 u_dec_bank2 (
    .clk     (clk_core),
    .scan_en (scan_en),
    .en      (dec_bank_en[2]),
    .we      (dec_bank_we[2]),
    .addr    (dec_bank_addr[2]),
    .wdata   (dec_bank_wdata[2]),
    .rdata   (dec_bank_rdata[2])
  );

  ce_sram_512x16 u_dec_bank3 (
    .clk     (clk_core),
    .scan_en (scan_en),
    .en      (dec_bank_en[3]),
    .we      (dec_bank_we[3]),
    .addr    (dec_bank_addr[3]),
    .wdata   (dec_bank_wdata[3]),
    .rdata   (dec_bank_rdata[3])
  );

  // TAIL CONVOLVER
  logic        tail_table_en;
  logic [5:0]  tail_table_addr;
  logic [63:0] table_rdata;
  logic [31:0] tail_tap;
  logic [7:0]  tail_code [4];
  logic        tail_token;
  logic        block_ready;

  ce_tail_conv u_tail_conv (
    .clk         (clk_core),
    .rst_n       (core_rst_n),
    .start       (tail_start),
    .stop        (stop),
    .tail_half   (read_half),
    .tail_count  (tail_count),
    .dec_count   (dec_count),
    .table_en    (tail_table_en),
    .table_addr  (tail_table_addr),
    .table_rdata (table_rdata[41:0]),
    .bank_en     (tail_bank_en),
    .bank_addr   (tail_bank_addr),
    .bank_rdata  (decision_rdata),
    .tap         (tail_tap),
    .code        (tail_code),
    .token       (tail_token),
    .block_ready (block_ready)
  );

  // KNOWN SEQUENCE AND LANE ARRAY
  logic [8:0]  feed;
  logic [8:0]  shadow_symbol;
  logic        shadow_shift;
  logic        readout_shift;
  logic [29:0] head_accum_i;
  logic [29:0] head_accum_q;
  logic [15:0] head_energy;

  ce_known_seq #(
    .LANES (LANES)
  ) u_known_seq (
    .clk           (clk_core),
    .rst_n         (core_rst_n),
    .pn_poly       (pn_poly),
    .pn_init       (pn_init),
    .pn_amp        (pn_amp),
    .dec_count     (dec_count),
    .frame_start   (frame_start),
    .prologue      (corr_start),
    .pass_mark     (pass_mark),
    .stop          (window_stop),
    .bank_en       (window_bank_en),
    .bank_addr     (window_bank_addr),
    .bank_rdata    (decision_rdata),
    .feed          (feed),
    .shadow_symbol (shadow_symbol),
    .shadow_shift  (shadow_shift)
  );

  logic [31:0] clean_rdata;

  ce_corr_array #(
    .LANES (LANES)
  ) u_corr_array (
    .clk           (clk_core),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .active        (array_active),
    .sample        (clean_rdata),
    .token         (token),
    .tail_mode     (tail_mode),
    .tail_token    (tail_token),
    .tail_tap      (tail_tap),
    .tail_code     (tail_code),
    .feed          (feed),
    .shadow_symbol (shadow_symbol),
    .shadow_shift  (shadow_shift),
    .readout_shift (readout_shift),
    .head_accum_i  (head_accum_i),
    .head_accum_q  (head_accum_q),
    .head_energy   (head_energy)
  );

  // READOUT AND THRESHOLD
  logic        clean_en;
  logic        clean_we;
  logic [8:0]  clean_addr;
  logic [31:0] clean_wdata;
  logic        readout_table_en;
  logic [5:0]  readout_table_addr;
  logic [1:0]  readout_bank_we;
  logic [8:0]  readout_bank_addr;
  logic [31:0] readout_bank_wdata;
  logic        candidate;
  logic [9:0]  candidate_lag;
  logic [15:0] candidate_magnitude;
  logic [15:0] strongest;
  logic [5:0]  kept;
  logic [1:0]  readback_en;
  logic [8:0]  readback_addr;
  logic [31:0] working_rdata [2];
  logic        table_en;
  logic        table_we;
  logic [5:0]  table_addr;
  logic [63:0] table_wdata;

  ce_readout #(
    .LANES (LANES)
  ) u_readout (
    .clk                 (clk_core),
    .rst_n               (core_rst_n),
    .rsp_gain            (rsp_gain),
    .rsp_shift           (rsp_shift),
    .stop                (stop),
    .tail_start          (tail_start),
    .block_ready         (block_ready),
    .tail_done           (tail_done),
    .start               (corr_start),
    .tail_half           (read_half),
    .tail_count          (tail_count),
    .pass_ready          (pass_ready),
    .head_accum_i        (head_accum_i),
    .head_accum_q        (head_accum_q),
    .head_energy         (head_energy),
    .readout_shift       (readout_shift),
    .table_en            (readout_table_en),
    .table_addr          (readout_table_addr),
    .table_rdata         (table_rdata[41:0]),
    .bank_we             (readout_bank_we),
    .bank_addr           (readout_bank_addr),
    .bank_wdata          (readout_bank_wdata),
    .candidate           (candidate),
    .candidate_lag       (candidate_lag),
    .candidate_magnitude (candidate_magnitude),
    .header_en           (header_en),
    .header_addr         (header_addr),
    .header_rdata        (header_rdata),
    .clean_read_en       (clean_read_en),
    .clean_read_addr     (clean_read_addr),
    .clean_en            (clean_en),
    .clean_we            (clean_we),
    .clean_addr          (clean_addr),
    .clean_wdata         (clean_wdata),
    .busy                (readout_busy)
  );

  ce_sram_512x32 u_clean_buf (
    .clk     (clk_core),
    .scan_en (scan_en),
    .en      (clean_en),
    .we      (clean_we),
    .addr    (clean_addr),
    .wdata   (clean_wdata),
    .rdata   (clean_rdata)
  );

  ce_threshold u_threshold (
    .clk                 (clk_core),
    .rst_n               (core_rst_n),
    .scan_en             (scan_en),
    .tap_floor           (tap_floor),
    .iteration_start     (corr_start),
    .candidate           (candidate),
    .candidate_lag       (candidate_lag),
    .candidate_magnitude (candidate_magnitude),
    .finish              (finish),
    .stop                (stop),
    .read_half           (read_half),
    .read_count          (table_count),
    .busy                (threshold_busy),
    .strongest           (strongest),
    .kept                (kept),
    .bank_en             (readback_en),
    .bank_addr           (readback_addr),
    .bank_rdata          (working_rdata),
    .tail_table_en       (tail_table_en),
    .tail_table_addr     (tail_table_addr),
    .readout_table_en    (readout_table_en),
    .readout_table_addr  (readout_table_addr),
    .table_en            (table_en),
    .table_we            (table_we),
    .table_addr          (table_addr),
    .table_wdata         (table_wdata)
  );

  ce_sram_64x64 u_tap_table (
    .clk     (clk_core),
    .scan_en (scan_en),
    .en      (table_en),
    .we      (table_we),
    .addr    (table_addr),
    .wdata   (table_wdata),
    .rdata   (table_rdata)
  );

  // RESPONSE OUTPUT AND BANKS
  logic [3:0]  rsp_bank_en;
  logic [3:0]  rsp_bank_we;
  logic [8:0]  rsp_bank_addr [4];
  logic [31:0] rsp_bank_wdata [4];
  logic [31:0] rsp_bank_rdata [4];

  ce_response_out u_response_out (
    .clk            (clk_core),
    .rst_n          (core_rst_n),
    .rsp_ready      (rsp_ready),
    .rsp_valid      (rsp_valid),
    .rsp_index      (rsp_index),
    .rsp_i          (rsp_i),
    .rsp_q          (rsp_q),
    .working_pair   (working_pair),
    .deliver        (deliver),
    .idle           (response_idle),
    .readout_we     (readout_bank_we),
    .readout_addr   (readout_bank_addr),
    .readout_wdata  (readout_bank_wdata),
    .threshold_en   (readback_en),
    .threshold_addr (readback_addr),
    .working_rdata  (working_rdata),
    .bank_en        (rsp_bank_en),
    .bank_we        (rsp_bank_we),
    .bank_addr      (rsp_bank_addr),
    .bank_wdata     (rsp_bank_wdata),
    .bank_rdata     (rsp_bank_rdata)
  );

  ce_sram_512x32 u_rsp_bank0 (
    .clk     (clk_core),
    .scan_en (scan_en),
    .en      (rsp_bank_en[0]),
    .we      (rsp_bank_we[0]),
    .addr    (rsp_bank_addr[0]),
    .wdata   (rsp_bank_wdata[0]),
    .rdata   (rsp_bank_rdata[0])
  );

  ce_sram_512x32 u_rsp_bank1 (
    .clk     (clk_core),
    .scan_en (scan_en),
    .en      (rsp_bank_en[1]),
    .we      (rsp_bank_we[1]),
    .addr    (rsp_bank_addr[1]),
    .wdata   (rsp_bank_wdata[1]),
    .rdata   (rsp_bank_rdata[1])
  );

  ce_sram_512x32 u_rsp_bank2 (
    .clk     (clk_core),
    .scan_en (scan_en),
    .en      (rsp_bank_en[2]),
    .we      (rsp_bank_we[2]),
    .addr    (rsp_bank_addr[2]),
    .wdata   (rsp_bank_wdata[2]),
    .rdata   (rsp_bank_rdata[2])
  );

  ce_sram_512x32 u_rsp_bank3 (
    .clk     (clk_core),
    .scan_en (scan_en),
    .en      (rsp_bank_en[3]),
    .we      (rsp_bank_we[3]),
    .addr    (rsp_bank_addr[3]),
    .wdata   (rsp_bank_wdata[3]),
    .rdata   (rsp_bank_rdata[3])
  );

  // STATUS
  assign core_status = {kept, strongest, frame_count, dec_count};

endmodule
