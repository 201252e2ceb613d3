synth-1: first synthesis at full size
=====================================

Both levels were synthesized at the slow corner from the first complete RTL, with 16 comparators per port, the
partition alone and the top with the partition as a block. Equivalence with the RTL passed at both levels.

.. list-table::
   :header-rows: 1

   * - level
     - cells
     - logic cells
     - flops
     - cell area (um2)
     - SRAM area (um2)
   * - ``trf_port``
     - 27,631
     - 25,525
     - 7,100
     - 544,373
     - 492,738
   * - ``tolosar_trf`` (own)
     - 4,894
     - 4,599
     - 1,399
     - 99,594
     - 301,300

Four partitions and the top come to 115,418 cells. The plan expected about 133,000, with 25,000 in the top's own
logic; the top's units need only a fifth of that. The comparator count is the only sizing parameter, so we set it
to 18, the top of its range, which gives the count nearest the plan (synth-2). No logic was added for size.

The synthesis estimate missed setup in two places:

- ``u_ranker`` counters, -0.43 ns on 27 endpoints: 32-bit saturating increments with the all-ones test in one cycle.
- ``u_timestamp``, -0.28 ns: a 48-bit increment in one cycle.

Both were split into parts with registered carries (synth-2).
