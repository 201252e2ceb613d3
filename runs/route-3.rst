route-3: derived outline, clock-path limit
==========================================

Three changes since signoff-2 (commit 9559014). The RTL and both synthesized netlists are unchanged, byte for byte.

- The band height is solved from the partition's core area in place of the hand-set die height of 2560 um. The
  partition's floorplan takes the fewest rows that leave the top's strip its least width of 400 um: 161 rows, a band
  of 3274.08 x 608.58 um and a die of 3741.48 x 2494.32 um (9.33 mm2, from 9.79). The strip east of the bands went
  from 574.60 um to 401.80 um.
- The constraints limit the transition on every clock path to 0.25 ns, in both modes of both levels.
- The project's new clock-tree check read 0.287 ns at the partitions' ``clk_src`` pins at the top at the slow corner:
  the x1 clock gate (``sg13g2_slgcp_1``) of each partition's group drove the pin's 34 fF alone. Every gate of a
  partition's group now drives its pin through one ``sg13g2_buf_8`` beside it, the same on ``clk_src`` and
  ``clk_div2``, so the two stay balanced.

Both levels rebuilt to GDS in under two minutes. The flow's own reports after routing:

.. list-table::
   :header-rows: 1

   * - level
     - setup, slow (ns)
     - hold, fast (ns)
     - router violations
     - antenna violations
     - utilization
   * - ``trf_port``
     - +0.766
     - +0.066
     - 0
     - 0
     - 63.0%
   * - ``tolosar_trf``
     - +0.369
     - +0.185
     - 0
     - 0
     - 24.5% (not judged)

The clock-tree check before and after the buffers, at the top (2,076 tree pins, 8 of them partition clock pins):

.. list-table::
   :header-rows: 1

   * - corner
     - before
     - after
     - worst pin after
   * - slow
     - 0.287 ns (12 pins over 0.25)
     - 0.184 ns
     - ``clkbuf_0_pclk/A``
   * - typical
     - 0.186 ns
     - 0.113 ns
     - ``clkbuf_0_pclk/A``
   * - fast
     - 0.120 ns
     - 0.070 ns
     - ``clkbuf_0_pclk/A``

The partition's trees were already inside the limit (0.168 ns slow, at ``clkbuf_12_14__f_clk_div2/A``).

The project's checks then met all 85 figures. Against signoff-2:

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-2
     - route-3
   * - flat setup, func, slow
     - +0.334 ns
     - +0.074 ns
   * - flat hold, func, fast
     - +0.053 ns
     - +0.095 ns
   * - insertion delay ``clk_src``, slow
     - 3.33 ns
     - 2.99 ns
   * - skew across levels ``clk_src``, slow
     - 0.26 ns
     - 0.18 ns
   * - related-clock crossings in ``u_port0..3``, slow
     - 0.123 to 0.139 ns
     - 0.247 to 0.316 ns
   * - crossings across the hierarchy, slow
     - 0.245 to 0.261 ns
     - 0.149 to 0.189 ns

The thinner flat setup figure ends at ``u_trigger_sequencer.trigger_time[31]``, in the top's own logic. On its path a
``sg13g2_nand2_1`` drives 169 fF at 1.56 ns of transition, a net that runs some 270 um up the strip between two cells
of the trigger sequencer. The flow's own timing read +0.369 ns there with nominal wire
capacitance, so the setup repair left it alone. Sign-off reads the top at +0.086 ns on the same layout
(``--only slack,electrical,corners``). It is met, so we left it, and noted it as the place to look first if the
top's margin is needed.

The flat hold figure is set inside the partitions: ``u_compressor.stage1_txn[21]`` into the channel-table SRAM's
``B_DIN[21]``, whose clock the tree brings 0.2 ns ahead of its read registers at the fast corner. It differs from the
top's own sign-off hold (+0.155 ns) because sign-off times the top with the partitions by their timing views, which
hold only their boundary arcs, so no path inside a partition is in that figure. It differs from the partition's own
sign-off hold (+0.069 ns) because that one ends at the input port ``cfg_wdata[13]``, timed against a budget with no
minimum delay; flat, the same path starts at a top register, with a real wire and clock arrival.
