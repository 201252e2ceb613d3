release-1.3: release 1.3, comparators 16 and 17 trigger, by a functional ECO
=============================================================================

``make signoff SIGNOFF_ARGS=--release`` from a clean clone of commit bc22014, with an empty build folder and an empty
home folder. It synthesized both levels, laid them out to GDS, checked the two final DEF hashes of release 1.2 and ran
the ECO on the top's final database, then ran sign-off with the release bars on the partition, on release 1.2's top
and on the ECO's top, the exception check, the project's checks on release 1.2's top (with the reset check, the scan
shift, the clock phase runs and both unit benches) and on the ECO's top (with the patched copy's reset check, the
ECO's scan shift with its own chain report, its clock phase runs, its list of swept gates and its new paths), and last
the strict antenna deck on both tops' GDS. It took 69 minutes and exited 0.

::

  SIGNOFF PASS trf_port: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS tolosar_trf: 31 passed; not applicable: frozen, rebuilt, faults
  SIGNOFF PASS tolosar_trf_eco: 32 passed; not applicable: rebuilt, faults
  exceptions: PASS, 30 exceptions in 6 modes, none among related clocks and each with a written reason
  90 met, 1 for information, 0 pending, 0 missed, 0 could not run        (release 1.2's top, build/checks)
  90 met, 1 for information, 0 pending, 0 missed, 0 could not run        (the ECO's top, build/checks_eco)
  antenna_strict: PASS: 0 items, metal ratios up to 220 may stand, report build/checks/antenna/antenna_strict.lyrdb, 1161 s
  antenna_strict: PASS: 0 items, metal ratios up to 220 may stand, report build/checks_eco/antenna/antenna_strict.lyrdb, 846 s

The record check found every main figure within 2% of ``runs/signoff.csv`` at each level (``record``, 21 of 21 items
in each of the three runs). The final DEFs have the record run's hashes: ``603a47da4199`` for ``trf_port``,
``4f1bdb513a69`` for release 1.2's top and ``bcd67cd9caba`` for the ECO's top. The 30 path exceptions are 4 in the partition's two
modes and 13 in each top's two modes, the same at both tops (sign-off's own exceptions check, which counts the case
analysis as well, passed with 8 and 17). ``signoff/pending`` is empty.

The ECO configuration's ``frozen`` and ``goals`` items, from the release run's report of ``tolosar_trf_eco``:

::

  frozen  ports 0 changes, pins 0, pin_order 0, outline 0, placement 0, clock_tree 0 (beyond the 234 and 51 that
          frozen.except names), listed: 0 frozen.except names that match no change
  goals   bench_port_rate_permille 1000 (at least 1000), bench_readout_rate_permille 1000 (at least 1000),
          bench_freeze_latency_cycles 9 (at most 12), die_area_um2 8.9961e+06 (at most 9.45e+06),
          cells_moved 0 (at most 0), cells_resized 0 (at most 0), nets_rerouted 2206 (at most 2500)

In the release run the ECO's top had DRC with its partitions and the kit's SRAM as black boxes and without the kit's
extra rules, which sign-off leaves out of a release over 10,000 cells; the record run above it included them.

Commit bc22014 differs from 5b364ce only in the model test of release 1.3 (``tests/test_model_ext.py``), which in the
whole test suite read release 1.2's model from Python's module cache and failed; no input of the build changed. A
release run of 5b364ce before it, also from a clean clone, gave the same lines (67 minutes, exit 0), and ``make ci``
of bc22014 from a clean clone with an empty home folder passed in 32 minutes (219 tests).

Before it, a whole ``make signoff SIGNOFF_ARGS=--record`` from a clean clone of 6755372, whose flow, patches and
configurations are those of the release commit, gave SIGNOFF PASS for ``trf_port`` (29 checks), ``tolosar_trf`` (30)
and ``tolosar_trf_eco`` (31, with the kit's extra DRC rules, which the record run includes: 509 s for the whole DRC
check), and wrote the ECO's 19 figures to ``runs/signoff.csv``. The partition's and the top's rows came out unchanged,
since their layouts are release 1.2's. Its project checks met 90 of 90 on release 1.2's top and 89 of 89 on the ECO's
top, and both strict antenna runs found no item. Its exception check stopped on the ECO configuration's list of
includes; the check now reads lists, and passed on that run's sign-off folder (30 exceptions in 6 modes).

What changed since release 1.2 (25b646f):

- ``LEVEL_MASK_EXT`` (0x080 + 4 L) holds the mask bits of comparators 16 and 17 of each port for level L, and the
  sequencer ORs them into ``level_hit`` with the registered match bits. ``rtl/``, ``tb/``, ``model/``, the constraints
  and the layout stages are release 1.2's; the change is ``eco/rtl.patch`` (20 lines added to ``top_registers``,
  ``trigger_sequencer`` and the top) and ``eco/bench.patch`` (377 lines added and 32 changed in the testbench and the
  model), applied by make to a copy.
- The ECO (``make eco``, the plan's section Release 1.3) runs on the top's final database that make rebuilds from
  release 1.2's files, after a check of its DEF hashes (``603a47da4199``, ``4f1bdb513a69``, both matched).

The ECO
-------

Synthesis of the patched copy gave 5,109 cells (4,926 for release 1.2). The patch found 61 registers whose next state
changed (``bus_rdata[7:0]``, ``level[1:0]``, ``triggered``, ``cross_trigger_out``, ``trigger_time[47:0]`` and
``u_merge_buffer.input_final``, whose layout cone reads a leaf without effect) and 40 new ones, and copied 374 gates.
In the final DEF the ECO's cells are:

.. list-table::
   :header-rows: 1

   * - cells
     - count
   * - new registers (32 mask bits, 8 match-stage bits)
     - 40
   * - gates of the copied cones
     - 370
   * - clock leaf buffers (``sg13g2_buf_4``, as their siblings)
     - 11
   * - antenna diodes at the new match-stage registers
     - 8
   * - repair buffers: rebuffering 229, hold 45, fanout 35, load and slew 11, antenna 1
     - 321
   * - gates of release 1.2 swept
     - 234 removed

Sign-off's ``frozen`` check against release 1.2's final top DEF (ports, pins, pin order, outline, placement, clock
tree kept; the new and swept cells listed under ``except``) passed, with its figures:

::

  cells_added 741  cells_removed 234  cells_resized 0  cells_moved 0  nets_rerouted 2206

The goals of the ECO's configuration hold: no cell moved or resized, under 2,500 nets rerouted. The router's
incremental detailed routing moved the wiring of far more nets than the 847 that the patch and the repairs changed,
among them clock nets, so every clock figure and the flat timing were measured again, below. Routing the changed nets
with every other net held was tried outside the flow (runs/eco-1.rst) and is not part of this release.

The new registers' clock leaves land within 0.05 ns of their siblings' mean latency (3.586 and 3.583 ns at the slow
corner), the largest 8 registers to a leaf. The equivalence checker proved the ECO's final netlist equal to the
patched RTL, and sign-off's ``equiv``, ``rtl`` and ``gatesim`` passed on it.

Margins, release 1.2 against release 1.3
----------------------------------------

Sign-off, the top timed with the partitions' views (ns):

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup 1.2
     - setup 1.3
     - hold 1.2
     - hold 1.3
   * - func, slow
     - +0.304
     - +0.072
     - +0.427
     - +0.436
   * - func, typical
     - +2.014
     - +2.014
     - +0.262
     - +0.267
   * - func, fast
     - +2.417
     - +2.416
     - +0.166
     - +0.169
   * - shift, slow
     - +2.182
     - +1.838
     - +0.405
     - +0.412
   * - shift, typical
     - +3.915
     - +3.727
     - +0.245
     - +0.240
   * - shift, fast
     - +4.873
     - +4.787
     - +0.130
     - +0.123

The project's checks, both levels flat and the clock trees:

.. list-table::
   :header-rows: 1

   * - check
     - limit
     - release 1.2
     - release 1.3
   * - setup / hold, flat, func, slow
     - >= 0
     - +0.482 / +0.263 ns
     - +0.124 / +0.261 ns
   * - setup / hold, flat, func, fast
     - >= 0
     - +2.258 / +0.086 ns
     - +2.271 / +0.086 ns
   * - setup / hold, flat, shift, slow
     - >= 0
     - +2.161 / +0.261 ns
     - +1.860 / +0.259 ns
   * - setup / hold, flat, shift, fast
     - >= 0
     - +4.867 / +0.060 ns
     - +4.794 / +0.056 ns
   * - skew across levels clk_src / clk_div2 / clk_div4, slow
     - <= 0.8 ns
     - 0.322 / 0.186 / 0.034 ns
     - 0.381 / 0.202 / 0.032 ns
   * - related-clock skew at crossing flops in u_port0..3, slow
     - <= 0.6 ns
     - 0.130 / 0.152 / 0.130 / 0.150 ns
     - 0.130 / 0.152 / 0.130 / 0.150 ns
   * - the same, fast
     - <= 0.6 ns
     - 0.061 / 0.056 / 0.062 / 0.055 ns
     - 0.061 / 0.056 / 0.062 / 0.055 ns
   * - crossings between u_port0..3 and the top, slow
     - <= 0.8 ns
     - 0.211 / 0.264 / 0.304 / 0.243 ns
     - 0.237 / 0.288 / 0.342 / 0.301 ns
   * - crossings inside the top, slow / fast
     - <= 0.8 ns
     - 0.164 / 0.097 ns
     - 0.194 / 0.107 ns
   * - insertion clk_src / clk_div2 / clk_div4, slow
     - <= 5.1 ns
     - 3.734 / 3.640 / 3.563 ns
     - 3.817 / 3.669 / 3.578 ns
   * - insertion in the top, clk_src / clk_div2, slow
     - <= 2.0 ns
     - 1.110 / 1.117 ns
     - 1.122 / 1.129 ns
   * - clock-path transition at every tree pin of the top, slow
     - <= 0.25 ns
     - 0.159 ns
     - 0.161 ns
   * - keep-out
     - nothing inside
     - 5.17 um clear
     - 5.17 um clear

The partition's own figures are release 1.2's, from the same layout. Setup at the slow corner fell from +0.304 to
+0.072 ns by the views and from +0.482 to +0.124 ns flat: the worst paths now run through the copied cones, which end
the read multiplexer (``bus_rdata``) and the trigger enable (``trigger_time``), where release 1.2 had a
synthesized and fully repaired structure. The latest ``clk_src`` register moved from 3.734 to 3.817 ns
(``u_top_registers.level_mask[197]``): the new leaves load their parents, and the rerouted clock nets differ. Every
figure stays inside its limit.

The new paths
-------------

``make eco-paths``, both levels flat from the checks' views (functional mode), worst setup and hold:

.. list-table::
   :header-rows: 1

   * - paths
     - corner
     - check
     - slack
     - worst path
   * - mask registers to the trigger
     - slow
     - setup
     - +1.211 ns
     - ``u_top_registers.level_mask_ext[27]$_DFFE_PP0P_/Q`` to ``u_trigger_sequencer.cross_trigger_out$_DFF_PP0_/D``
   * - mask registers to the trigger
     - slow
     - hold
     - +0.611 ns
     - ``u_top_registers.level_mask_ext[8]$_DFFE_PP0P_/Q`` to ``u_top_registers.level_mask_ext[10]$_DFFE_PP0P_/SCD``
   * - comparators 16 and 17 through the partition pins
     - slow
     - setup
     - +3.496 ns
     - ``u_port1/u_comparators.match[17]$_DFF_PP0_/Q`` to ``u_trigger_sequencer.match_stage[35]$_DFF_PP0_/D``
   * - comparators 16 and 17 through the partition pins
     - slow
     - hold
     - +1.087 ns
     - ``u_port0/u_comparators.match[17]$_DFF_PP0_/Q`` to ``u_trigger_sequencer.match_stage[17]$_DFF_PP0_/D``
   * - new match stage to the trigger
     - slow
     - setup
     - +1.630 ns
     - ``u_trigger_sequencer.match_stage[17]$_DFF_PP0_/Q`` to ``u_trigger_sequencer.trigger_time[32]$_DFFE_PP0P_/D``
   * - new match stage to the trigger
     - slow
     - hold
     - +0.703 ns
     - ``u_trigger_sequencer.match_stage[53]$_DFF_PP0_/Q`` to ``u_trigger_sequencer.match_stage[52]$_DFF_PP0_/SCD``
   * - mask registers to the trigger
     - fast
     - setup
     - +4.344 ns
     - ``u_top_registers.level_mask_ext[27]$_DFFE_PP0P_/Q`` to ``u_trigger_sequencer.cross_trigger_out$_DFF_PP0_/D``
   * - mask registers to the trigger
     - fast
     - hold
     - +0.215 ns
     - ``u_top_registers.level_mask_ext[8]$_DFFE_PP0P_/Q`` to ``u_top_registers.level_mask_ext[10]$_DFFE_PP0P_/SCD``
   * - comparators 16 and 17 through the partition pins
     - fast
     - setup
     - +5.155 ns
     - ``u_port1/u_comparators.match[17]$_DFF_PP0_/Q`` to ``u_trigger_sequencer.match_stage[35]$_DFF_PP0_/D``
   * - comparators 16 and 17 through the partition pins
     - fast
     - hold
     - +0.355 ns
     - ``u_port0/u_comparators.match[17]$_DFF_PP0_/Q`` to ``u_trigger_sequencer.match_stage[17]$_DFF_PP0_/D``
   * - new match stage to the trigger
     - fast
     - setup
     - +4.572 ns
     - ``u_trigger_sequencer.match_stage[17]$_DFF_PP0_/Q`` to ``u_trigger_sequencer.cross_trigger_out$_DFF_PP0_/D``
   * - new match stage to the trigger
     - fast
     - hold
     - +0.229 ns
     - ``u_trigger_sequencer.match_stage[53]$_DFF_PP0_/Q`` to ``u_trigger_sequencer.match_stage[52]$_DFF_PP0_/SCD``

The hold figures from the mask registers and from the new match stage end on scan inputs, where the new registers
follow each other in their chain.

The ``match[16..17]`` pins carry the partition's output budget (60% of the period outside, ``constraints/trf_port.sdc``),
which the partition's sign-off holds as for every other match bit. The flat path from the comparator's register
through the pin into the new match stage has the slack above at each corner.

Cells, area, power, drop
------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2
     - release 1.3
   * - synthesized cells of the top
     - 4,926
     - 5,109
   * - cells on all levels (sign-off)
     - 96,677
     - 96,921
   * - cell area of the top
     - 164,218 um2
     - 171,457 um2
   * - routed wire of the top
     - 1,086.5 mm
     - 1,170.9 mm
   * - power of the block, workload run
     - 147.5 mW
     - 148.0 mW
   * - static drop of the top
     - 0.149%
     - 0.149%

The top's wire grew by 84 mm, most of it in the nets that the router rerouted around the new cells. Power and drop are
sign-off's estimates, on the SRAMs' and the partitions' Liberty power.

Bench
-----

The patched bench passed all twelve runs on the RTL and, in ``gatesim``, on the synthesized and final netlists. Freeze
latency stays 9 core cycles (limit 12), port and readout rates 1000 per mille. The mutants surviving the release run's draw on the ECO's configuration are 14, 16 and 105, as on release 1.2's top (93.3% of the main draw, 95% of the control draw; coverage 99.4% of lines and 98.2% of branches); none lies in the
changed RTL.

Each new check was seen to fail on a deliberately broken copy of the RTL or the model: the sequencer ignoring
``LEVEL_MASK_EXT``, the register reading back 0 or echoing the mask, the register left out of the reset, a write to
an unused address reaching level 0, the port order swapped in the bit index, the new level's mask applied a cycle late,
and the mask latched when a level is entered. The last two are caught only by the sequencer run.

Weaknesses of the bench, as found while writing it:

- The core cycle in which a mask write completes cannot be seen at the pins, so mask writes are tested while traffic
  is quiet, and the case of a match in the very cycle of the write (old or new mask) is not tested.
- After a minimum-length ``rst_n`` the first APB access is always refused because the core is still in reset; the
  bench retries until the core takes one, and the specification gives no bound on when that is.
- The readout checker takes the trigger settings of the last beat for a whole round, so it cannot judge mask writes
  in the middle of a round; those are judged by the bench's own reference sequencer alone.

Hand-off
--------

``make handoff handoff-compare`` in the same checkout after the release run built every view from the ECO's top in
24 seconds and timed it in a plain OpenSTA session that read only the kit's Liberty and ``build/handoff``. The manifest
names commit bc22014 and the final DEFs of the partition (``603a47da4199``) and of the ECO's top (``bcd67cd9caba``).

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup, sign-off / hand-off (ns)
     - hold, sign-off / hand-off (ns)
     - largest difference
   * - func, slow
     - +0.0718 / +0.0718
     - +0.4362 / +0.4355
     - 0.15%
   * - func, typical
     - +2.0139 / +2.0128
     - +0.2671 / +0.2680
     - 0.35%
   * - func, fast
     - +2.4163 / +2.4146
     - +0.1693 / +0.1708
     - 0.89%
   * - shift, slow
     - +1.8376 / +1.8376
     - +0.4118 / +0.4132
     - 0.35%
   * - shift, typical
     - +3.7271 / +3.7271
     - +0.2400 / +0.2387
     - 0.53%
   * - shift, fast
     - +4.7869 / +4.7869
     - +0.1232 / +0.1223
     - 0.75%

::

  HANDOFF COMPARE PASS: 12 figures within 2% of sign-off's

The largest difference was not traced for this release; release 1.2 traced its own to the register that each port
budget counts from (``runs/release-1.2.rst``). The partition's timing views and netlist keep release 1.2's hashes
(``trf_port_slow.lib`` f4f8bcfe4530, ``trf_port_typical.lib`` 6f680288ab6c, ``trf_port_fast.lib`` eb5d8dafc3c8,
``trf_port.v`` 54b91f077a09); every view of the top is new (``doc/integration.rst``, Changes since release 1.2).
``make handoff-figures`` wrote the figures of the integration notes from this build.

Not checked, or left open
-------------------------

- The router's incremental routing moved 2,206 nets; the routing of the changed nets alone, with every other net held,
  was tried outside the flow and is not in it.
- Setup at the slow corner keeps +0.072 ns by the views, against +0.304 ns in release 1.2.
- The mutants that survive (above) are answered as in release 1.2, by unit benches, clock phase runs and RTL
  arguments, not by proof.
- Power and drop are Liberty-based estimates; density was not checked.
