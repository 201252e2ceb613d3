// Word queue from the core clock to the half-rate clock.
module word_queue
  import trf_pkg::*;
(
  input  logic                 clk_write,
  input  logic                 clk_read,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 clear,
  input  logic                 write_valid,
  input  logic [WORD_BITS-1:0] write_data,
  output logic [4:0]           fill,
  output logic                 empty,
  output logic                 read_valid,
  output logic [WORD_BITS-1:0] read_data
);

  localparam int INDEX_BITS = 4;

  // Both clocks come from one trunk and every read edge is a write edge, so the pointers
  // are compared directly without synchronizers and the crossing is timed as one core cycle.
  logic [INDEX_BITS:0]  write_pointer;
  logic [INDEX_BITS:0]  read_pointer;
  logic [WORD_BITS-1:0] storage [QUEUE_WORDS];

  // WRITE SIDE
  logic [INDEX_BITS:0]  write_pointer_next;
  logic                 full;

  assign write_pointer_next = write_pointer + (INDEX_BITS + 1)'(write_valid);
  assign full = (write_pointer - read_pointer) == (INDEX_BITS + 1)'(QUEUE_WORDS);

  always_ff @(posedge clk_write or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      fill <= '0;
    end else if (clear) begin
      write_pointer <= '0;
      fill <= '0;
    end else begin
      write_pointer <= write_pointer_next;
      fill <= write_pointer_next - read_pointer;
    end
  end

  // STORAGE
  // Each word has its own clock gate, opened only in the cycle that writes it, so the 2,048 storage
  // flops hold their value without a multiplexer and take no clock edge while they hold. Each word is
  // a register of its own, because one array written on 16 clocks is taken for a memory.
  for (genvar w = 0; w < QUEUE_WORDS; w++) begin : g_word
    logic                 word_clk;
    logic [WORD_BITS-1:0] word;

    clock_gate u_gate (
      .clk         (clk_write),
      .enable      (write_valid && (write_pointer[INDEX_BITS-1:0] == INDEX_BITS'(w))),
      .test_enable (scan_en),
      .gated_clk   (word_clk)
    );

    always_ff @(posedge word_clk) begin
      word <= write_data;
    end

    assign storage[w] = word;
  end

  never_written_full : assert property (@(posedge clk_write) disable iff (!rst_n)
    !(write_valid && full));

  // READ SIDE
  assign empty = write_pointer == read_pointer;

  always_ff @(posedge clk_read or negedge rst_n) begin
    if (!rst_n) begin
      read_pointer <= '0;
      read_valid <= 1'b0;
    end else if (clear) begin
      read_pointer <= '0;
      read_valid <= 1'b0;
    end else begin
      read_pointer <= read_pointer + (INDEX_BITS + 1)'(!empty);
      read_valid <= !empty;
    end
  end

  always_ff @(posedge clk_read) begin
    read_data <= storage[read_pointer[INDEX_BITS-1:0]];
  end

endmodule
