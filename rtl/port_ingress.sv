// Probe input registers, startup window and split of each beat into two transactions.
module port_ingress
  import trf_pkg::*;
(
  input  logic                                    clk_src,
  input  logic                                    clk_div2,
  input  logic                                    rst_n,

  input  logic                                    probe_valid,
  input  logic [127:0]                            probe_data,
  output logic                                    probe_ready,
  output logic                                    probe_phase,

  output logic                                    txn_valid,
  output logic [TXN_BITS-1:0]                     txn,
  output logic [COMPARE_GROUPS-1:0][TXN_BITS-1:0] split_txn     // what the splitter loads next
);

  // HALF-RATE SIDE
  logic                             beat_offered;   // probe_valid as registered
  logic                             window_open;    // probe_ready as the neighbour saw it
  logic [COMPARE_GROUPS-1:0][127:0] beat_data;      // one copy for each comparator group
  logic [2:0]                       phase_changes;

  // The valid pin goes straight into a register to keep the input path short.
  // The transfer condition is formed after it, with the ready value of that edge.
  always_ff @(posedge clk_div2 or negedge rst_n) begin
    if (!rst_n) begin
      probe_phase <= 1'b0;
      probe_ready <= 1'b0;
      phase_changes <= '0;
      beat_offered <= 1'b0;
      window_open <= 1'b0;
    end else begin
      probe_phase <= !probe_phase;

      if (!probe_ready) begin
        phase_changes <= phase_changes + 3'd1;
      end

      if (phase_changes == 3'(STARTUP_PHASE_CHANGES - 1)) begin
        probe_ready <= 1'b1;
      end

      beat_offered <= probe_valid;
      window_open <= probe_ready;
    end
  end

  // The comparators start their compare on the splitter edge, far from the probe pins, so each group
  // of them reads its own copy of the beat from beside it. The probe pins' budget pays for the wire.
  always_ff @(posedge clk_div2) begin
    beat_data <= {COMPARE_GROUPS{probe_data}};
  end

  // CORE-RATE SIDE
  logic                      phase_seen;
  logic [COMPARE_GROUPS-1:0] first_half;           // one for each copy of the beat

  // The core copy lags the phase register by one core cycle, so the two are
  // equal just before a half-rate edge and first_half is set for the core cycle
  // after it. This follows the divider after every reset without a count.
  always_ff @(posedge clk_src or negedge rst_n) begin
    if (!rst_n) begin
      phase_seen <= 1'b0;
      first_half <= '0;
      txn_valid <= 1'b0;
    end else begin
      phase_seen <= probe_phase;
      first_half <= {COMPARE_GROUPS{phase_seen == probe_phase}};
      txn_valid <= beat_offered && window_open;
    end
  end

  // SPLITTER
  for (genvar g = 0; g < COMPARE_GROUPS; g++) begin : g_split
    assign split_txn[g] = first_half[g] ? beat_data[g][63:0] : beat_data[g][127:64];
  end

  always_ff @(posedge clk_src) begin
    txn <= split_txn[0];
  end

endmodule
