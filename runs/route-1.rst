route-1: both levels routed to GDS
==================================

The flow ran both levels from the synthesized netlists through the clock trees, global and detailed routing,
antenna repair, fill and the GDS merge, and wrote the partition's abstract and its slow, typical and fast timing
views for the top.

Three faults of the first attempts were fixed before this run:

- The router's own sign-off estimate, which the placement stages had used, reads the channel-table SRAM's
  clock-to-output as 6.61 ns where its Liberty gives 5.58 ns with the late derate. The table read could never close
  under it, and its repair detoured a scan net round the keep-out to -5.6 ns at global route. The flow now times by
  the Liberty views, as sign-off does, and keeps the estimate as a diagnosis.
- Wires crowded round the keep-out's west corners (about 390 congested gcell edges, and a 20-minute detailed route).
  The SRAM rows now end 200 um short of the blockage, which left 8 to 35 congested edges and no overflow.
- Sign-off failed the top on 524 probe ports without a buffer. A 45.6 um west strip now holds one buffer per probe
  port, in front of the partition pin that it feeds.

The divider enable stages of the partitions' gate groups were clocked from the group's output, ahead of the
partition's tree, which gave a clk_src skew of 2.24 ns across the levels. They now run on the top's own tree.

Sign-off (``--only slack,electrical,routing,antenna``), after these fixes:

.. list-table::
   :header-rows: 1

   * - level
     - setup, slow (ns)
     - hold, fast (ns)
     - electrical
     - routing
     - antenna
   * - ``trf_port``
     - +0.633
     - +0.075
     - 19 of 19
     - 0 violations, 0 opens
     - pass
   * - ``tolosar_trf``
     - +0.390
     - +0.053
     - 19 of 19
     - 0 violations, 0 opens
     - pass

The project's checks (``make checks``) on the same layouts, top and partitions flat:

.. list-table::
   :header-rows: 1

   * - figure
     - slow
     - fast
     - limit
   * - flat setup, shift mode
     - +2.244
     - +4.949
     - >= 0
   * - flat hold, shift mode
     - +0.234
     - +0.018
     - >= 0
   * - skew clk_src across levels
     - see checks table
     - 0.144
     - <= 0.8
   * - skew per domain in each partition (clk_src / clk_div2)
     - see checks table
     - 0.069 / 0.045
     - <= 0.6
   * - related-clock crossings across the hierarchy, per instance
     - see checks table
     - 0.130 to 0.133
     - <= 0.8
   * - insertion delay clk_src / clk_div2 / clk_div4
     - see checks table
     - 1.412 / 1.400 / 1.373
     - <= 5.1
   * - utilization of the partition
     - 58.2%
     -
     - 62%
   * - widest channel
     - 20.05 um
     -
     - <= 40 um

The utilization missed: the tree and repair grew the cell area by 12% from the scan netlist, not the 20% that the
plan allowed for. The floorplan now sizes the band with the measured 12% (route-2).

A whole sign-off run of the partition on this layout passed lock, design, size, placement, grid, antenna,
crossings, macros, equiv, rtl, parasitics, electrical, corners, slack, clocks, constrained, sdc, exceptions,
routing, LVS and DRC (main and extra rules, 1,256 s). It could not build the bench, because the partition's
configuration lacked the merge buffer SRAM that the top's bench instantiates, so bench, coverage, mutants, gatesim,
power and IR did not run. It failed structure on the configuration bus's byte-address bits 1:0, which the
specification ignores, and record, which needs a recorded run. The configuration now lists the SRAM and allows the
two inputs with their reason.
