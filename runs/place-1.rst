place-1: both levels placed on the designed floorplan
=====================================================

The flow ran both levels from the synth-2 netlists through scan replacement, floorplan, macro and pin placement, the
power grid, global placement with scan stitching, and detailed placement with a setup repair.

The outline comes from the netlist: the partition's core is sized from the scan netlist's cell area with 20% growth
at 62%, plus the SRAM rows with their halos and the blockage. This gave a die of 3809.52 x 2539.68 um, bands of
3267.84 x 619.92 um, and a strip of 521.7 um. The plan's estimate of 3.3 x 2.2 mm would have left no strip.

.. list-table::
   :header-rows: 1

   * - figure
     - ``trf_port``
     - ``tolosar_trf``
   * - utilization
     - 58.5%
     - 14.1% of the strip
   * - ``clk_src`` setup slack
     - 0.00
     - +0.06
   * - ``clk_div2`` setup slack
     - +0.19
     - +0.16
   * - hold at the fast corner, before repair
     - -0.24 (SRAM data inputs)
     - -0.14
   * - scan chains
     - 4 of 1,877 flops
     - 655, 655, 91
   * - trial global route
     - no edge over capacity
     - no edge over capacity

The slack above uses OpenROAD's placement estimate. Under the router's own sign-off estimate, which models long
wires more closely, the partition read -4.25 ns worst and -2,502 ns total. The worst paths were:

::

  u_config.request_addr[8] -> u_config.cfg_rdata[28]            -4.249  (read mux over ~130 words)
  u_trace_buffer.u_word_queue.write_pointer[0] -> stopping         -1.496  (clk_src to clk_div2)
  test_mode -> u_config.g_comparator[4].mask_lo[26]/RESET_B        -0.580  (recovery, test-mode bypass)

The configuration read mux gathers registers spread over the 3.27 mm band through a single cycle, and weak cells
drive the long wires. The fix is in the RTL: the read is pipelined, since the configuration bus allows eight cycles
for an answer (place-2).
