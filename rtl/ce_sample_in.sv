// Sample capture, symbol and frame counters, and header buffer writes.
module ce_sample_in (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        run,
  input  logic        smp_valid,
  input  logic [11:0] smp_i,
  input  logic [11:0] smp_q,
  output logic        header_end,
  output logic [15:0] frame_count,     // headers completed since the core reset
  input  logic        read_en,         // header of the frame in processing
  input  logic [8:0]  read_addr,
  output logic [23:0] read_data,       // {I, Q}
  output logic [1:0]  buffer_en,
  output logic [1:0]  buffer_we,
  output logic [8:0]  buffer_addr [2],
  output logic [31:0] buffer_wdata,
  input  logic [31:0] buffer_rdata [2]
);

  localparam int HEADER_LAST = 419;
  localparam int FRAME_LAST = 4199;

  // PORT REGISTERS
  logic        valid_q;
  logic [11:0] sample_i_q;
  logic [11:0] sample_q_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
    end else begin
      valid_q <= smp_valid;
    end
  end

  always_ff @(posedge clk) begin
    sample_i_q <= smp_i;
    sample_q_q <= smp_q;
  end

  // SYMBOL AND FRAME COUNTERS
  logic        take;
  logic [12:0] symbol;
  logic        write_buffer;   // buffer of the frame being received
  logic        read_buffer;    // buffer of the frame in processing

  assign take = valid_q & run;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      symbol <= '0;
      write_buffer <= 1'b0;
    end else if (!run) begin
      symbol <= '0;
      write_buffer <= 1'b0;
    end else if (take) begin
      if (symbol == 13'(FRAME_LAST)) begin
        symbol <= '0;
        write_buffer <= ~write_buffer;
      end else begin
        symbol <= symbol + 13'd1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      header_end <= 1'b0;
    end else begin
      header_end <= take & (symbol == 13'(HEADER_LAST));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_count <= '0;
      read_buffer <= 1'b0;
    end else if (header_end) begin
      frame_count <= frame_count + 16'd1;
      read_buffer <= write_buffer;
    end
  end

  // HEADER WRITES
  logic       write_en;
  logic       write_target;
  logic [8:0] write_addr;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_en <= 1'b0;
    end else begin
      write_en <= take & (symbol <= 13'(HEADER_LAST));
    end
  end

  always_ff @(posedge clk) begin
    write_target <= write_buffer;
    write_addr <= symbol[8:0];
    buffer_wdata <= {{4{sample_i_q[11]}}, sample_i_q, {4{sample_q_q[11]}}, sample_q_q};
  end

  // BUFFER PORTS
  // The buffer being written never holds the frame in processing.
  for (genvar b = 0; b < 2; b++) begin : g_buffer
    assign buffer_we[b] = write_en & (write_target == 1'(b));
    assign buffer_en[b] = buffer_we[b] | (read_en & (read_buffer == 1'(b)));
    assign buffer_addr[b] = buffer_we[b] ? write_addr : read_addr;
  end

  logic [31:0] read_word;

  assign read_word = buffer_rdata[read_buffer];
  assign read_data = {read_word[27:16], read_word[11:0]};

endmodule
