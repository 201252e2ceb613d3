// Merge buffer that drains the four ports in order to the readout port.
module merge_buffer
  import trf_pkg::*;
(
  input  logic                        clk_src,
  input  logic                        clk_div2,
  input  logic                        clk_div4,
  input  logic                        rst_n,

  // TRIGGER
  input  logic                        freeze,        // clk_src
  input  logic [PORTS-1:0]            frozen,
  output logic                        draining,      // clk_src
  output logic                        drained,       // clk_src

  // DRAIN
  output logic [PORTS-1:0]            drain_start,
  input  logic [PORTS-1:0]            drain_valid,
  input  logic [PORTS-1:0][63:0]      drain_data,
  input  logic [PORTS-1:0]            drain_last,
  output logic [PORTS-1:0]            drain_ready,

  // READOUT
  output logic                        readout_valid,
  output logic [63:0]                 readout_data,
  input  logic                        readout_ready,
  output logic                        readout_phase
);

  localparam int ADDRESS_BITS = 9;                // MERGE_WORDS entries
  localparam int POINTER_BITS = ADDRESS_BITS + 1;
  localparam int READY_ROOM = 8;

  // Readout holds back until this many words wait, so the gaps between two port drains
  // never starve it. A drain shorter than this is sent once it is complete.
  localparam int READOUT_START_WORDS = 64;

  // ============================== DRAIN SIDE (CLK_DIV2) ==============================

  logic                     freeze_seen;
  logic [PORTS-1:0]         frozen_seen;
  logic                     drain_active;
  logic                     drain_complete;
  logic [1:0]               drain_port;
  logic                     header_next;      // next word is header word 0
  logic                     arriving;
  logic                     arriving_last;
  logic [63:0]              arriving_data;
  logic                     input_valid;
  logic                     input_final;      // last word of the last port
  logic [63:0]              input_data;
  logic [POINTER_BITS-1:0]  write_pointer;
  logic [POINTER_BITS-1:0]  read_pointer_seen;
  logic [POINTER_BITS-1:0]  stored_words;
  logic [POINTER_BITS-1:0]  room;

  // INPUT STAGE
  always_ff @(posedge clk_div2 or negedge rst_n) begin
    if (!rst_n) begin
      freeze_seen <= 1'b0;
      frozen_seen <= '0;
    end else begin
      freeze_seen <= freeze;
      frozen_seen <= frozen;
    end
  end

  assign arriving = drain_active && drain_valid[drain_port];
  assign arriving_last = drain_last[drain_port];

  // Header word 0 carries the port number
  always_comb begin
    arriving_data = drain_data[drain_port];
    if (header_next) begin
      arriving_data[41:40] = drain_port;
    end
  end

  always_ff @(posedge clk_div2 or negedge rst_n) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
      input_final <= 1'b0;
      input_data <= 64'd0;
    end else begin
      input_valid <= arriving;
      input_final <= arriving && arriving_last && (drain_port == 2'(PORTS - 1));

      if (arriving) begin
        input_data <= arriving_data;
      end
    end
  end

  // PORT ORDER
  always_ff @(posedge clk_div2 or negedge rst_n) begin
    if (!rst_n) begin
      drain_active <= 1'b0;
      drain_complete <= 1'b0;
      drain_port <= 2'd0;
      drain_start <= '0;
      header_next <= 1'b0;
    end else begin
      drain_start <= '0;

      if (arriving) begin
        header_next <= 1'b0;
      end

      if (!drain_active && !drain_complete) begin
        if (freeze_seen && (frozen_seen == '1)) begin
          drain_active <= 1'b1;
          drain_port <= 2'd0;
          drain_start[0] <= 1'b1;
          header_next <= 1'b1;
        end
      end else if (drain_active) begin
        if (input_final) begin
          drain_active <= 1'b0;
          drain_complete <= 1'b1;
        end else if (arriving && arriving_last && (drain_port != 2'(PORTS - 1))) begin
          drain_port <= drain_port + 2'd1;
          drain_start[drain_port + 2'd1] <= 1'b1;
          header_next <= 1'b1;
        end
      end else if (!freeze_seen) begin
        drain_complete <= 1'b0;
      end
    end
  end

  // SPACE
  // Room counts the word in the input stage as written. The read pointer is seen one
  // edge late, which only understates the room.
  assign stored_words = write_pointer - read_pointer_seen;
  assign room = POINTER_BITS'(MERGE_WORDS) - stored_words - POINTER_BITS'(input_valid);

  always_ff @(posedge clk_div2 or negedge rst_n) begin
    if (!rst_n) begin
      drain_ready <= '0;
    end else begin
      drain_ready <= {PORTS{room >= POINTER_BITS'(READY_ROOM)}};
    end
  end

  // WRITE
  always_ff @(posedge clk_div2 or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
    end else if (input_valid) begin
      write_pointer <= write_pointer + 1'b1;
    end
  end

  // ============================== STATUS (CLK_SRC) ==============================

  always_ff @(posedge clk_src or negedge rst_n) begin
    if (!rst_n) begin
      draining <= 1'b0;
      drained <= 1'b0;
    end else begin
      draining <= drain_active;
      drained <= drain_complete;
    end
  end

  // ============================== STORE ==============================

  logic                     read_now;
  logic [POINTER_BITS-1:0]  read_pointer;
  logic [63:0]              stored_data;

  sram_2p_512x32 u_sram_low (
    .a_clk    (clk_div2),
    .a_enable (input_valid),
    .a_write  (1'b1),
    .a_addr   (write_pointer[ADDRESS_BITS-1:0]),
    .a_wdata  (input_data[31:0]),
    .a_rdata  (),
    .b_clk    (clk_div4),
    .b_enable (read_now),
    .b_write  (1'b0),
    .b_addr   (read_pointer[ADDRESS_BITS-1:0]),
    .b_wdata  (32'd0),
    .b_rdata  (stored_data[31:0])
  );

  sram_2p_512x32 u_sram_high (
    .a_clk    (clk_div2),
    .a_enable (input_valid),
    .a_write  (1'b1),
    .a_addr   (write_pointer[ADDRESS_BITS-1:0]),
    .a_wdata  (input_data[63:32]),
    .a_rdata  (),
    .b_clk    (clk_div4),
    .b_enable (read_now),
    .b_write  (1'b0),
    .b_addr   (read_pointer[ADDRESS_BITS-1:0]),
    .b_wdata  (32'd0),
    .b_rdata  (stored_data[63:32])
  );

  // ============================== READOUT SIDE (CLK_DIV4) ==============================

  logic [2:0]               startup_count;
  logic                     startup_done;
  logic [POINTER_BITS-1:0]  write_pointer_seen;
  logic                     drain_active_seen;
  logic                     drain_complete_seen;
  logic [POINTER_BITS-1:0]  waiting_words;
  logic                     streaming;
  logic                     read_pending;     // read data on the macro pins
  logic                     spare_valid;
  logic [63:0]              spare_data;
  logic                     taken;
  logic [1:0]               held_after;

  // PHASE AND STARTUP
  always_ff @(posedge clk_div4 or negedge rst_n) begin
    if (!rst_n) begin
      readout_phase <= 1'b0;
      startup_count <= 3'd0;
    end else begin
      readout_phase <= !readout_phase;

      if (!startup_done) begin
        startup_count <= startup_count + 3'd1;
      end
    end
  end

  assign startup_done = (startup_count == 3'(STARTUP_PHASE_CHANGES));

  // CROSSING FROM CLK_DIV2
  // Both pointers are registered in the other domain, so an entry is read only on a
  // later edge than the one that wrote it, and no crossing path has logic in it.
  always_ff @(posedge clk_div4 or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer_seen <= '0;
      drain_active_seen <= 1'b0;
      drain_complete_seen <= 1'b0;
    end else begin
      write_pointer_seen <= write_pointer;
      drain_active_seen <= drain_active;
      drain_complete_seen <= drain_complete;
    end
  end

  always_ff @(posedge clk_div2 or negedge rst_n) begin
    if (!rst_n) begin
      read_pointer_seen <= '0;
    end else begin
      read_pointer_seen <= read_pointer;
    end
  end

  // READ START
  assign waiting_words = write_pointer_seen - read_pointer;

  always_ff @(posedge clk_div4 or negedge rst_n) begin
    if (!rst_n) begin
      streaming <= 1'b0;
    end else if (streaming) begin
      streaming <= drain_active_seen || (waiting_words != '0);
    end else begin
      streaming <= (drain_complete_seen && (waiting_words != '0))
                   || (waiting_words >= POINTER_BITS'(READOUT_START_WORDS));
    end
  end

  // PREFETCH
  // A read is issued while the output and spare registers can take every word already
  // on its way, so the host gets a word on each edge while it keeps readout_ready high.
  assign taken = readout_valid && readout_ready;
  assign held_after = 2'(readout_valid) + 2'(spare_valid) + 2'(read_pending) - 2'(taken);
  assign read_now = startup_done && streaming && (waiting_words != '0) && (held_after <= 2'd1);

  always_ff @(posedge clk_div4 or negedge rst_n) begin
    if (!rst_n) begin
      read_pointer <= '0;
      read_pending <= 1'b0;
    end else begin
      read_pending <= read_now;

      if (read_now) begin
        read_pointer <= read_pointer + 1'b1;
      end
    end
  end

  // OUTPUT
  always_ff @(posedge clk_div4 or negedge rst_n) begin
    if (!rst_n) begin
      readout_valid <= 1'b0;
      readout_data <= 64'd0;
      spare_valid <= 1'b0;
      spare_data <= 64'd0;
    end else if (!readout_valid || readout_ready) begin
      if (spare_valid) begin
        readout_valid <= 1'b1;
        readout_data <= spare_data;
        spare_valid <= read_pending;
        if (read_pending) begin
          spare_data <= stored_data;
        end
      end else if (read_pending) begin
        readout_valid <= 1'b1;
        readout_data <= stored_data;
      end else begin
        readout_valid <= 1'b0;
      end
    end else if (read_pending) begin
      spare_valid <= 1'b1;
      spare_data <= stored_data;
    end
  end

endmodule
