signoff-3: both levels on the derived outline
=============================================

Whole sign-off runs of commit 57395b3 from a clean checkout, the partition first and then the top, each with
``--record``, whose figures are in ``runs/signoff.csv`` since commit f41ac79. The layouts are those of route-3.

::

  SIGNOFF PASS trf_port: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  SIGNOFF PASS tolosar_trf: 30 passed; not applicable: frozen, rebuilt, faults, record

The partition took 25 minutes and the top 11. An earlier pair of whole runs of commit bc6a4d0, with the top before its
partition clock buffers, failed only on the record, whose figures were those of signoff-2, and on the top's check
of the partition's run.

.. list-table::
   :header-rows: 1

   * - figure
     - ``trf_port`` signoff-2
     - ``trf_port`` signoff-3
     - ``tolosar_trf`` signoff-2
     - ``tolosar_trf`` signoff-3
   * - die
     - 3192.00 x 623.70 um
     - 3274.08 x 608.58 um (1.99 mm2, goal 2.03)
     - 3832.20 x 2554.80 um
     - 3741.48 x 2494.32 um (9.33 mm2, goal 9.45)
   * - setup, slow
     - +0.323 ns
     - +0.701 ns
     - +0.412 ns
     - +0.086 ns
   * - hold, fast
     - +0.076 ns
     - +0.069 ns
     - +0.106 ns
     - +0.155 ns
   * - static IR drop
     - 0.095%
     - 0.163%
     - 0.112%
     - 0.110%
   * - power (estimate)
     - 46.8 mW
     - 49.3 mW
     - 202 mW
     - 212 mW
   * - coverage, lines / branches
     - 99.2 / 96.2%
     - 99.2 / 96.2%
     - 99.4 / 98.2%
     - 99.4 / 98.2%
   * - mutants, all / control draw
     - 93 / 80%
     - 97 / 85%
     - 90 / 85%
     - 90 / 95%
   * - DRC, LVS, antennas
     - clean
     - clean
     - clean
     - clean

The top's thin setup figure is the path of route-3 into ``u_trigger_sequencer.trigger_time[31]``. The partition's
hold figure ends at the input port ``cfg_wdata[13]``, timed against a budget with no minimum delay. The top's power
rose with the bench's longer workload run (168,264 cycles from 161,773), whose activity it takes.

DRC with the kit's extra rules
------------------------------

The top's configuration sets ``extra_rules = false``, but sign-off applies it only above 10,000 cells, and the top
holds 9,740 with the partitions as black boxes, so its run here included the extra rules and was clean. A run of the
DRC alone with ``extra_rules = true`` on the same top GDS (sha256 ``93d4dfd1...``) took 7 minutes and was clean too.
The partition's runs always include them. Density was not checked by either level.

Surviving mutants
-----------------

The draws are those of signoff-2. Sign-off's mutant runs use its own bench, which may not reach inside the design,
so two survivors are caught only by the project's own runs.

.. list-table::
   :header-rows: 1

   * - level, number
     - change
     - outcome
   * - ``trf_port`` 22 (all)
     - ``freeze & ~capture_clear`` inverted in ``freeze_control``
     - caught by the workload run: the freeze comes 11 cycles after the beat, where the pipeline gives 9 or 10
   * - ``trf_port`` 92 (control)
     - ``packer_empty`` stuck at 1
     - caught by the workload run: status reads across the stop see ``frozen`` with a word still in the queue
   * - ``trf_port`` 27 (all)
     - ``cfg_rdata`` never reset
     - survives, equivalent at the chip's pins (below)
   * - ``trf_port`` 93 (control)
     - ``segment_full`` never reset
     - survives, equivalent at the partition's pins (below)
   * - ``trf_port`` 98 (control)
     - the capture clear of the drain output stuck at 0
     - survives, equivalent at the chip's pins (below)
   * - ``trf_port`` 99 (control)
     - ``request_valid`` inverted in the write strobe
     - survives, each port write lands one core cycle later (below)
   * - ``tolosar_trf`` 92 (control)
     - ``acknowledge`` never reset
     - caught by the resets run: a core reset cuts a read the core has answered
   * - ``tolosar_trf`` 106 (control)
     - the ``held_target`` load condition stuck at 1
     - caught by the resets run: ``presetn`` cuts a write while the bus moves on to another register
   * - ``tolosar_trf`` 14 (all)
     - the top group's half-rate enable stage inverted
     - survives in sign-off, caught by the project's clock phase runs (clock-results)
   * - ``tolosar_trf`` 16 (all)
     - bit 12 of the timestamp's middle-part compare inverted
     - survives in sign-off, caught by the timestamp's unit bench (``make timestamp-unit``)
   * - ``tolosar_trf`` 13 (all)
     - ``match_event`` never reset
     - survives, equivalent (below)
   * - ``tolosar_trf`` 104 (control)
     - the core reset synchronizer's second stage never reset
     - survives, equivalent for every reset the specification allows (below)

The arguments, each from reading the RTL and not from a proof:

- ``trf_port`` 27: ``cfg_rdata`` takes the read word or 0 on every ``clk_src`` edge, and ``clk_src`` runs through
  ``rst_n``. The two designs differ only from an assertion of the partition's reset to the next edge, while
  ``cfg_ready`` is 0, and the APB slave takes ``cfg_rdata`` masked by ``cfg_ready``.
- ``trf_port`` 93: after a reset ``segment_full`` keeps its old value only until the first record reaches the third
  stage. For that record every other segment register is at its reset value, so a set ``segment_full`` gives the
  same full-value record, and the segment start it raises is ignored because the packer closes a word only when its
  fill is nonzero.
- ``trf_port`` 98: ``capture_clear`` follows a fall of ``freeze``, which comes only on an arm taken after the last
  word of port 3 has drained, or at ``rst_n``. By then every port's drain machine is idle with its registers at the
  values the clear would load. A fall during a drain needs a free ``freeze`` input, which the top never gives.
- ``trf_port`` 99: the mutant rewrites the last written register with the data it already holds, and its first
  write lands one core cycle late and one edge before the port answers. Only a transaction compared in that one
  cycle can see the other word, an order the specification (Comparator match) leaves free.
- ``tolosar_trf`` 13: the flop still loads ``matched && accepting`` on ``clk_src``, which runs through reset, and
  ``matched`` is 0 while the partition's core reset is low. That reset lasts through every ``rst_n`` pulse and two
  edges after, so ``match_event`` is 0 by the time its only reader, the match counter, leaves reset.
- ``tolosar_trf`` 104: while ``rst_n`` is low, the first stage is 0, so the second stage is 0 from the first rising
  edge inside the reset, and before that edge both of its readers are held by the pin itself. Only a pulse shorter
  than one ``clk_src`` cycle, against the specification's 16, tells the designs apart.

Not run or not judged
---------------------

- Power and static drop are estimates: the SRAMs' power comes from their Liberty, and at the top each partition
  counts with its own run's power.
- Density was not checked at either level.
- The strict antenna deck ran on the top's GDS of route-3 before the partition clock buffers (0 items in 31
  categories, 16 minutes); the release run takes it on the final GDS.
