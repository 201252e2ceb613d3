synth-2: counters split, 18 comparators
=======================================

Changes since synth-1:

- ``event_counter`` replaces the ranker's six 32-bit counters. It counts in two 16-bit halves, with the low half's
  all-ones state and the saturation registered one event ahead.
- The timestamp counts in three 16-bit parts. A first try with two 24-bit halves still missed by 0.39 ns, because
  synthesis builds the increment as a ripple chain.
- The compressor's segment close test compares the count against thresholds registered a stage earlier (the close
  level less each candidate record length), beside the add, in place of a compare after the add. At 18 comparators
  the old loop read -0.30 ns.
- ``COMPARATORS`` = 18.

.. list-table::
   :header-rows: 1

   * - level
     - cells
     - flops
     - worst endpoint
     - slack (ns)
   * - ``trf_port``
     - 28,918
     - 7,506
     - ``u_packer.accumulator`` from ``u_packer.fill``
     - +0.27
   * - ``tolosar_trf``
     - 4,925
     - 1,401
     - ``u_trigger_sequencer.trigger_time`` from ``level``
     - +0.13

Four partitions and the top now come to 120,597 cells, against 133,000 planned. These are synthesis estimates with
ideal clocks and wire-load estimates from the LEF, before scan replacement.
