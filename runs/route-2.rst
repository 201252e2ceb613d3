route-2: partition at 62%, top hold margin
==========================================

Two changes since route-1:

- The partition's band is sized with the 12% growth measured in route-1 in place of the 20% the plan allowed. The
  band became 140 um narrower and the routed partition 63.0% full.
- The top's hold repair works to 0.2 ns of margin at the fast corner, up from 0.1. Timed flat with its partitions,
  the top read ``u_trigger_sequencer.cross_stage`` 0.011 ns short of hold, because the input port's budget counts
  from a mean clock arrival that also takes in the partitions' registers.

Both levels rebuilt to GDS in 78 s. The flow's own reports after routing:

.. list-table::
   :header-rows: 1

   * - level
     - setup, slow (ns)
     - hold, fast (ns)
     - router violations
     - antenna violations
     - utilization
   * - ``trf_port``
     - +0.533
     - +0.075
     - 0
     - 0
     - 63.0%
   * - ``tolosar_trf``
     - +0.748
     - +0.145
     - 0
     - 0
     - 21.4% (not judged)

The project's checks then met all 71 figures, flat timing of the top with its four partitions in both modes and at
both corners among them. Worst figures at the fast corner: clk_src skew across levels 0.144 ns (limit 0.8),
per-domain skew in a partition 0.069 ns (0.6), related-clock crossings across the hierarchy 0.133 ns (0.8),
insertion delay 1.41 ns (5.1).
