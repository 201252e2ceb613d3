release-1.2: release 1.2, word queue clock gating and placement by unit
=======================================================================

``make signoff SIGNOFF_ARGS=--release`` from a clean clone of commit 25b646f, with an empty build folder and an empty
home folder. It synthesized both levels, laid them out to GDS, ran sign-off with the release bars on the partition
and then on the top, then the exception check, the project's checks with the reset check, the scan shift, the clock
phase runs and both unit benches, and last the strict antenna deck on the top's GDS. It took 41 minutes and exited 0.

::

  SIGNOFF PASS trf_port: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS tolosar_trf: 31 passed; not applicable: frozen, rebuilt, faults
  exceptions: PASS, 17 exceptions in 4 modes, none among related clocks and each with a written reason
  90 met, 1 for information, 0 pending, 0 missed, 0 could not run
  antenna_strict: PASS: 0 items, metal ratios up to 220 may stand, report build/checks/antenna/antenna_strict.lyrdb, 839 s

Before it, a whole ``make signoff SIGNOFF_ARGS=--record`` from a clean clone of b25f40f, whose flow and RTL are those
of 25b646f, gave SIGNOFF PASS at both levels (29 and 30 checks, the record check not applicable), 90 project checks
met and the strict antenna deck at 0 items, and wrote ``runs/signoff.csv``, since power, area and die had moved. The
release run's record check compared against that file. It found every main figure within 2% (``record``, 21 of 21 items at each level), and the
final DEFs of both runs have the same hashes (sha256 ``603a47da4199`` for ``trf_port``, ``4f1bdb513a69`` for
``tolosar_trf``). ``signoff/pending`` is empty.

What changed since release 1.1 (b346add):

- The word queue's 16 words of 128 bits each have a clock gate, opened in the cycle that writes the word, with
  ``scan_en`` on its test pin. The storage flops lost the multiplexer that held their value (commits b57fe73,
  9e0eb7b).
- The floorplan solves the band from the smaller scan netlist at 62% utilization, as before, so the band fell from
  161 to 158 rows and the die from 9.33 to 9.00 mm2.
- Global placement of the partition holds each unit to a guide sized as the band is (commit 563c892), and the flow
  keeps each port net as ``buffer_ports`` left it (commit b25f40f).

Power and wire by unit
----------------------

``make measure-units`` reads a sign-off folder of the partition: sign-off's layout, typical-corner parasitics and the
workload window's pin activity give each cell's power as sign-off computes it (the sum equals sign-off's
``power_mw``), and the routed database gives each net's length (the sum equals sign-off's ``wire_length_um``). A
cell without a unit in its name joins the unit whose registers it feeds, as ``flow/unit_cells.py`` counts area.
Register clock pins are the registers' internal power with every pin but the clock held still. The script fails on a
missing or cut table, an unparsed line or a total off sign-off's by more than 0.1% (its tests).

It ran on three sign-off folders: release 1.1's release run; a power and timing run of the gated netlist placed
without guides, with release 1.1's placement settings (``--only power,parasitics,slack`` on the first gated
netlist, whose cells equal 1.2's); and the release run itself, where the record run of b25f40f, whose final DEFs
have the same hashes, gave identical tables. The middle column therefore gives the share of the gating, and the step to the right that of the placement.

Partition, mW over the workload window:

.. list-table::
   :header-rows: 1

   * - class
     - release 1.1
     - gated, no guides
     - release 1.2
   * - clock tree (buffers and gates, and their nets)
     - 13.320
     - 7.734
     - 7.774
   * - register clock pins
     - 25.056
     - 13.416
     - 13.414
   * - other internal
     - 3.783
     - 6.298
     - 6.341
   * - net switching
     - 5.291
     - 5.055
     - 4.955
   * - SRAMs
     - 0.550
     - 0.549
     - 0.550
   * - leakage
     - 0.010
     - 0.009
     - 0.010
   * - total
     - 48.009
     - 33.063
     - 33.043

By unit, release 1.1 / release 1.2, mW: ingress 2.384 / 2.187, comparators 5.124 / 5.010, configuration 2.491 /
1.874, ranker 2.477 / 2.601, compressor 7.545 / 7.881, channel-table SRAMs 0.540 / 0.556, packer 3.244 / 3.363,
word queue 17.354 / 3.651, trace-buffer SRAMs 0.218 / 0.230, drain 1.816 / 1.594, the partition's own cells (the
shared clock tree above the leaves among them) 4.816 / 4.096.

The gating took 14.95 mW of the partition's 48.01 (31%): the word queue's clock pins fell from 12.09 to 0.45 mW and
its share of the clock tree from 4.71 to 0.34 mW. Its other internal power rose from 0.10 to 2.59 mW, because the
write data now reach the storage flops' D pins in every cycle, where the multiplexer used to hold them. The guided
placement moved power by 0.02 mW, within the run-to-run scatter of a layout. The block falls from 207.0 to 147.5 mW
(sign-off's estimate, with each partition's power from its own run).

Routed wire, mm:

.. list-table::
   :header-rows: 1

   * - nets
     - release 1.1
     - gated, no guides
     - release 1.2
   * - probe pins to ``port_ingress``
     - 102.6
     - 131.7
     - 126.1
   * - ``port_config`` to the comparators
     - 197.7
     - 178.7
     - 165.6
   * - ``port_ingress`` to the comparators
     - 47.7
     - 79.9
     - 35.7
   * - comparators to ranker
     - 8.2
     - 4.9
     - 20.8
   * - compressor to the channel-table SRAMs
     - 17.9
     - 17.2
     - 19.2
   * - packer to word queue
     - 66.8
     - 62.4
     - 64.2
   * - word queue to the trace-buffer SRAMs
     - 49.3
     - 49.6
     - 41.1
   * - trace-buffer SRAMs to drain
     - 11.0
     - 8.2
     - 10.6
   * - drain to the east pins
     - 1.1
     - 1.5
     - 1.0
   * - within units
     - 2143.0
     - 1865.9
     - 1953.9
   * - between units
     - 773.9
     - 768.7
     - 729.8
   * - clock nets
     - 250.6
     - 305.7
     - 308.6
   * - all
     - 3167.5
     - 2940.2
     - 2992.3

Within the word queue the wire fell from 526.5 to 307.4 mm with the multiplexers. The guides shortened the wires
between units by 39 mm (the configuration to the comparators by 13 mm, the ingress to the comparators by 44 mm) and
lengthened those inside units by 88 mm, most of it in the partition's own input registers (14.5 to 84.8 mm), which
have no guide and were pulled towards their loads, away from the east pins. The clock wire grew by 55 mm with the
16 gated branches. In all the guided placement has 1.8% more wire than the placer's own arrangement of the same
netlist and 5.5% less than release 1.1.

Clock gating
------------

The 16 gates are ``sg13g2_slgcp_1`` cells through the clock-gate wrapper, as in ``port_config``. Their enable is the
write strobe of their word, from the write pointer and ``write_valid``, both registers. The storage is read on
``clk_div2``, so every path from a storage flop to ``read_data`` crosses from a gated ``clk_src`` branch to the
half-rate tree. The project's checks on the release layout (related-clock skew at crossing flops, per partition
instance):

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - release 1.2
   * - related-clock skew at crossing flops, ``u_port0..3``, slow
     - 0.127 / 0.154 / 0.133 / 0.139 ns
     - 0.130 / 0.152 / 0.130 / 0.150 ns
   * - the same, fast
     - 0.067 / 0.075 / 0.069 / 0.070 ns
     - 0.061 / 0.056 / 0.062 / 0.055 ns
   * - ``clk_src`` skew in each partition, slow / fast
     - 0.14 ns worst
     - 0.193 / 0.096 ns
   * - ``clk_src`` insertion, slow, block
     - 3.12 ns
     - 3.73 ns

At the fast corner the worst crossing pair starts at a storage flop on a gated branch (``u_word_queue.g_word[2]``),
and at the slow corner ``g_word[2].word[83]`` is the latest ``clk_src`` register of the partition. Read with
OpenSTA from the record run's sign-off session files (its database, and each corner's parasitics and effective
constraints), the worst hold from a storage flop to ``read_data`` is +0.173 ns at the fast corner and +0.601 ns at
the slow one (``g_word[12].word[55]`` to ``read_data[55]``), where the gated branch reaches the storage flop 0.135 ns
(fast) and 0.248 ns (slow) before ``clk_div2`` reaches ``read_data``. The worst setup on these paths is +3.80 ns
(slow). The worst hold from any storage flop is a scan hop between two words, +0.090 ns (fast).

Equivalence, gate-level simulation, coverage and mutants ran on the changed RTL in the record and release runs
(Figures, below). The first gated RTL kept the storage as one array written from 16 processes; sign-off's RTL
check read it as a memory that it cannot model and ended in an error in the first record run, which was stopped.
Each word is now a register of its own (9e0eb7b), with the same cells.

Placement
---------

The SRAM rows are placed first, where release 1.1 had them: the channel-table row along the south edge and the
trace-buffer row along the north edge, both ending 200 um west of the blockage. They leave a west zone (367 um wide,
full height), a corridor between the rows (206 um high) and an east zone (1,189 um wide, with the blockage). The
guides (``flow/unit_guides.tcl``) are cut from these zones, and sized from each unit's cells in the scan netlist x
1.12 / 0.62. Three arrangements were laid out on the first gated netlist, beside the same netlist without guides,
and judged at global route:

.. list-table::
   :header-rows: 1

   * - arrangement
     - global route, func setup
     - final, func setup / hold (flow)
     - utilization
     - routed wire (router)
   * - no guides
     - +0.096 ns, overflow cleared
     - +0.379 / +0.068 ns
     - 63.1%
     - 2.940 m
   * - strips: compressor, packer and word queue in strips along the corridor
     - congestion (2,148 nets across a 1,484-track edge), then -1.805 ns
     - not routed
     - 66.0%
     - \-
   * - chain: ingress at the probe pins, then comparators, ranker, compressor, packer, word queue, drain
     - -0.414 ns
     - +0.159 / +0.075 ns (routed from -0.5 ns)
     - 65.5%
     - 3.145 m
   * - folded: ingress beside the comparators (kept)
     - +0.326 ns
     - +0.607 / +0.088 ns
     - 64.2%
     - 2.964 m

In a first try the guides held the timed placement too. Its buffers join no guide and were pushed to the core's
edges (9,695 nets over 1 mm at 6_global against 383 without guides), so the guides now hold only the first placement,
and the timed placement starts from its places (``-skip_initial_place``). The strips and the first chain run had
started the timed placement with ``-incremental``, which kept more of the guides' order but read -0.97 ns (chain).

The chain arrangement had about 2,400 more buffers than the unguided layout: the transaction bus from an ingress at
the west edge fans out to 18 comparators over the east zone, 2.1 mm away. The probe nets come from the top's probe
buffers and are kept from repair, so the folded arrangement moves the ingress next to the comparators and lets the
probe nets run the band. The plan's Floorplan names each unit out of the chain's order and why.

With the final netlist (word registers) the folded arrangement read -0.422 ns at global route, on one path from the
ingress's ``first_half`` register to a comparator's ``value_equal`` register, where a ``nand4_1`` drives 45 fF.
Detailed routing may now start at -0.5 ns; the router's repairs took the layout to +0.482 ns, and sign-off read
+0.480 ns.

.. image:: ../doc/images/trf_port_placed.png
   :width: 100%

Freeze path
-----------

No stage was added (the bench's freeze latency is 9 core cycles, as before). ``make measure-units`` traces each
match output back to its register and the freeze input on to every register that reads it, at the slow corner with
sign-off's parasitics and constraints (late derate included):

.. list-table::
   :header-rows: 1

   * - path
     - release 1.1
     - release 1.2
   * - longest match wire, register to east pin
     - 594.7 um (``match[10]``), 0.817 ns
     - 657.7 um (``match[2]``), 1.059 ns
   * - slowest match
     - 0.817 ns (``match[10]``)
     - 1.157 ns (``match[1]``), 537.1 um
   * - ``freeze`` pin to ``freeze_in``
     - 56.0 um, 0.366 ns
     - 1858.5 um, 0.784 ns
   * - ``freeze_in`` to ``freeze_control``
     - 562.5 um, 0.893 ns
     - 111.4 um, 0.900 ns
   * - slowest reader of ``freeze_in``
     - ``flush_request``, 2.988 ns
     - ``freeze_time[37]``, 2.527 ns

Every one fits in its cycle of 6.45 ns (``freeze_control`` is on ``clk_div2``, 12.9 ns). ``freeze_in`` has no guide
and sits by its readers in the corridor, 1.86 mm from its pin; the wire is buffered once and takes 0.78 ns.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - release-1.1 (b346add)
     - release-1.2 (25b646f)
   * - setup, slow, ``trf_port`` / ``tolosar_trf``
     - +0.563 / +0.206 ns
     - +0.480 / +0.304 ns
   * - hold, fast, ``trf_port`` / ``tolosar_trf``
     - +0.083 / +0.118 ns
     - +0.081 / +0.130 ns
   * - flat setup / hold, func, slow
     - +0.200 / +0.310 ns
     - +0.482 / +0.263 ns
   * - flat setup / hold, func, fast
     - +2.333 / +0.068 ns
     - +2.258 / +0.086 ns
   * - flat setup / hold, shift, slow and fast
     - +2.172 / +0.068 ns
     - +2.161 / +0.060 ns
   * - die, ``trf_port`` / ``tolosar_trf``
     - 1,992,540 / 9,332,448 um2
     - 1,914,130 / 8,996,108 um2
   * - cell area, ``trf_port`` / ``tolosar_trf``
     - 801,098 / 161,874 um2
     - 767,707 / 164,218 um2
   * - partition utilization
     - 62.4%
     - 63.6%
   * - synthesized cells, partition / block
     - 29,747 / 123,914
     - 24,649 / 103,522
   * - static IR drop, ``trf_port`` / ``tolosar_trf``
     - 0.112 / 0.132%
     - 0.102 / 0.149%
   * - power, ``trf_port`` / ``tolosar_trf`` (estimate)
     - 48.0 / 207.0 mW
     - 33.0 / 147.5 mW
   * - routed wire, ``trf_port`` / ``tolosar_trf``
     - 3.167 / 1.105 m
     - 2.992 / 1.086 m
   * - clock-path transition, slow, partition / top
     - 0.201 / 0.164 ns
     - 0.198 / 0.159 ns
   * - insertion delay ``clk_src`` / ``clk_div2`` / ``clk_div4``, slow
     - 3.12 / 3.24 / 3.10 ns
     - 3.73 / 3.64 / 3.56 ns
   * - insertion split, top / partition, slow
     - 1.09 / 1.95 ns
     - 1.12 / 2.55 ns
   * - skew across levels, ``clk_src`` / ``clk_div2`` / ``clk_div4``, slow
     - 0.24 / 0.25 / 0.02 ns
     - 0.32 / 0.19 / 0.03 ns
   * - crossings between ``u_port0..3`` and the top, slow
     - 0.231 / 0.212 / 0.222 / 0.233 ns
     - 0.211 / 0.264 / 0.304 / 0.243 ns
   * - coverage, lines / branches, ``trf_port`` / ``tolosar_trf``
     - 99.2 / 96.2%, 99.4 / 98.2%
     - 99.2 / 96.2%, 99.4 / 98.2%
   * - mutants, all / control, ``trf_port`` / ``tolosar_trf``
     - 93.3 / 85%, 90 / 95%
     - 93.3 / 85%, 93.3 / 95%
   * - DRC, LVS, antennas
     - clean
     - clean
   * - strict antenna deck, top
     - 0 items
     - 0 items

The partition's setup margin fell from +0.563 to +0.480 ns. Its worst path is, as in release 1.1, the read of the
channel-table SRAM into the compressor's stage-2 register (``u_table_high`` to ``stage2_table_value[62]``); we did
not trace the 0.083 ns that it lost. The ``clk_src`` insertion grew by
0.61 ns inside the partition, with the 16 gated branches and the gates' own delay and the longer trunk to the east
zone; it stays under the 2.8 ns share and the 5.1 ns limit. The flat shift hold margin fell from +0.068 to +0.060 ns at
``readout_data[30]``, a top output checked against its budget at the fast corner.


Mutants
-------

Sign-off draws its mutants afresh in each run; these are the release run's own. At both levels the draw passed its
bars (85% of all, 70% of control). The survivors are the sites of release 1.1's, under new numbers where the draw
moved:

.. list-table::
   :header-rows: 1

   * - mutant
     - what it changes
     - how it is answered
   * - ``trf_port`` 8 (all)
     - ``!saturated`` stuck at 1 in the high half of the ranker's record counter
     - caught by the event counter's unit bench (signoff-4); sign-off does not count that bench
   * - ``trf_port`` 27 (all)
     - ``cfg_rdata`` never reset
     - equivalent at the ports, by argument from the RTL (signoff-3)
   * - ``trf_port`` 93 (control)
     - ``segment_full`` never reset
     - equivalent at the ports, by argument from the RTL (signoff-3)
   * - ``trf_port`` 98 (control)
     - ``capture_clear`` stuck at 0 in the logic of ``drain_valid``
     - equivalent at the ports, by argument from the RTL (signoff-3)
   * - ``trf_port`` 99 (control)
     - ``request_valid`` inverted in the write strobe
     - moves a register write by one core cycle, an order that the specification leaves free (signoff-3)
   * - ``tolosar_trf`` 14 (all)
     - the half-rate enable stage of the top's clock gate group inverted
     - caught by the clock phase runs, which sign-off does not count
   * - ``tolosar_trf`` 16 (all)
     - one bit of the timestamp's middle-part carry compare inverted
     - caught by the timestamp's unit bench; the top-level bench would need 2^32 cycles
   * - ``tolosar_trf`` 105 (control)
     - the second stage of the core reset synchronizer never reset
     - equivalent at the ports, by argument from the RTL (signoff-3, as 104 in release 1.1)

Sign-off set aside top mutants 13 and 102 by its own rule. No mutant of the word queue survived. The function run
that preceded the record run drew two more survivors in the trace buffer, which the RTL answers as follows:

- ``trf_port`` 18 (that draw): ``~capture_clear`` stuck at 0 in the logic of ``freeze_control``, so that
  ``freeze_control`` stays 0. ``freeze_taken`` also needs ``stop_state == STOP_CAPTURE``, and the stop sequence leaves
  that state on the edge at which ``freeze_taken`` is first high, so ``freeze_taken`` is high for one half-rate cycle
  with or without ``freeze_control``. The state returns to ``STOP_CAPTURE`` only through ``capture_clear``, which
  also blocks ``freeze_taken`` directly. Equivalent at the ports.
- ``trf_port`` 91 (that draw): the clear of ``header_index`` at ``drain_begin`` removed. ``header_index`` is 0 after
  reset and after ``capture_clear``, and the header state leaves after index 3, where the two-bit index wraps to 0, so
  it is 0 whenever the drain is idle. Equivalent at the ports.

Both arguments are from reading the RTL, not from a proof.


Flat check and hand-off against sign-off
----------------------------------------

``tools/trace/trace.sh`` ran on the release run's build folder and checkout (14 minutes). It reruns each reading from
its own inputs, each within 0.0001 ns of the figure it copies, lines up the worst paths pin by pin, and swaps one
input at a time. Worst func slack in ns:

.. list-table::
   :header-rows: 1

   * - reading
     - setup, slow
     - hold, fast
   * - sign-off, top with the partitions' views
     - +0.3038 (``port_reset_stage[0]`` to ``u_port0/rst_n``)
     - +0.1660
   * - sign-off, top, with the flat check's top parasitics
     - +0.2785
     - +0.1642
   * - sign-off, partition alone
     - +0.4803 (table read into ``stage2_table_value[62]``)
     - +0.0811
   * - flat check
     - +0.4818 (the same table path in ``u_port1``)
     - +0.0856 (a scan hop inside ``u_port2``)
   * - flat check, with sign-off's parasitics at both levels
     - +0.4803
     - +0.0841
   * - flat check, timed in OpenSTA
     - +0.4817
     - +0.0856

- Slow setup. With sign-off's parasitics the flat check gives exactly sign-off's partition figure, and sign-off's top
  session with the flat check's parasitics moves by the same 0.025 ns. The whole gap is the extraction of the wires:
  sign-off extracts with OpenRCX, the check with the router, which reads the clock nets of the top higher (release
  1.1's trace: 13.5% in the median of the clock nets under the tree's rule). The timers agree (OpenSTA within 0.0001
  ns of the router). The 0.062 ns later launch and 0.039 ns later capture of release 1.0's
  ``trigger_time[31]`` path have the same cause: rerun on 1.0's layouts, sign-off's session on the check's parasitics
  gives the check's figure within 0.001 ns. Sign-off's reading is the right one, since the kit's rules file is written for OpenRCX
  and the hand-off parasitics use it as well; which extraction is nearer the silicon was not settled, since no field
  solver was run. The top's worst slow path ends at a partition's ``rst_n`` pin, which the flat netlist does not
  have as an endpoint, so the flat check's worst is the partition's own.
- Fast setup (+2.258 ns flat against +2.417 sign-off) lies at ``probe0_phase``, a port budget. The flat check counts
  the partitions' registers when it picks the register that the budget counts from, and the router takes that
  register's early arrival where OpenSTA takes the late one (+2.391 ns in OpenSTA). Sign-off's figure is the one
  against the budget as the specification gives it.
- Fast hold: the flat check reads +0.0856 ns on a scan hop inside ``u_port2``, where the partition's own sign-off
  reads +0.0840 ns on the same path. On release 1.1 the flat figure was the lower one, because ``clk_div2`` reaches a
  partition later than ``clk_src`` in the assembled top; on 1.2 the worst flat path is a ``clk_src`` path, and the
  partition's sign-off is the tighter reading.

Hand-off. The largest difference is shift, slow, hold: +0.3999 ns against +0.4050 at ``scan_in[17]`` to
``u_merge_buffer.readout_phase``. The hand-off timed with sign-off's constraints gives sign-off's figure in all six
cases, and sign-off timed with the hand-off's constraints gives the hand-off's. The only difference is the register
that each port budget counts from: the hand-off constraints fix one for all corners
(``u_clock_unit.u_group_port0.div2_enable_stage`` for ``scan_in[17]``), while sign-off picks the register nearest
the mean arrival in each corner's session (``u_apb_slave.top_wdata[26]`` at the slow corner, 0.0051 ns later). Both
are right for their own constraints; the 1.62% of release 1.1 had the same cause (traced on 1.1's build folder).


DRC of the whole die
--------------------

The release run's own DRC of the top treated the partitions as black boxes, since their own run had passed on the
same GDS, and passed with the kit's main and extra rules (``drc``, 3 of 3 items, 586 s); the partition's DRC passed
in its own run (524 s). The whole die was checked in a separate ``signoff run signoff/tolosar_trf.toml --only drc``
with its own output folder, on the release layout (a checkout of b25f40f holding copies of the final top and partition
files, whose DEFs have the release run's hashes), without a partition run beside it, so that the merged die (86 MB of
GDS) was checked.

The first of the two runs asked for, the main rules alone, could not be made with sign-off: it runs the extra rules
with the main ones on every block under 10,000 cells, whatever ``extra_rules`` says, and it counts 9,984 cells in the top. This is a
limit of the command, not of the design; the run below is the second one, main and extra rules together, as in
release 1.1.

.. list-table::
   :header-rows: 1

   * - deck
     - result
     - time
     - peak memory
   * - main rules, front end
     - killed for memory (exit -9) at rule ``GFil.d``, holding 11.4 GB by its own log
     - 22 min
     - 14.6 GB
   * - main rules, back end
     - 8,192 ``metal1_pin_Offgrid`` markers (the report's cap), all inside the kit's SRAMs; not judged
     - 34 min
     - 10.6 GB
   * - main rules, wells
     - 0 markers
     - 6 min
     - 1.8 GB
   * - extra rules, part 1
     - 0 markers
     - 138 min
     - 18.4 GB
   * - extra rules, part 2
     - 0 markers
     - 54 min
     - 5.9 GB
   * - extra rules, part 3
     - 0 markers
     - 89 min
     - 11.1 GB
   * - extra rules, part 4
     - 0 markers
     - 91 min
     - 12.9 GB
   * - extra rules, part 5
     - 0 markers
     - 63 min
     - 11.0 GB
   * - extra rules, part 6
     - 0 markers
     - 36 min
     - 9.8 GB

The run ended ``ERROR drc`` after 150 minutes (2 of 3 items passed: the GDS matched the database; the run item
failed), and ``/usr/bin/time`` read 20.5 GB for its largest process::

  ERROR drc          2 of 3 items passed, 8973 s
          error run: klayout exited with -9: 2026-12-25 01:19:11 +0000: Memory Usage (11356560K) : Executing rule GFil.d
  SIGNOFF FAIL tolosar_trf (not signed off): 0 passed; failed: drc; not run: ... (the rest, by --only)

The front end of the main rules was killed at the same rule as in release 1.1, 22 minutes in, while three other decks
of the same run were running (the part 1 and part 4 extra rules and the back end, whose peaks add to 42 GB). It stays
open, with that figure. All six extra-rule parts and the wells finished with no marker. The back end's raw report
holds 8,192 ``metal1_pin_Offgrid`` markers, the most that the report lists. Every listed marker lies inside one of the
kit's SRAM cells, which sign-off takes as black boxes in its own runs, but which the whole-die check reads inside the
partition cell. Since the run ended in an error, sign-off judged none of the reports.

Correction to release 1.1's record: its whole-die run's back end report, read again, holds the same 8,192
``metal1_pin_Offgrid`` markers, where that record said 0.


Peak memory was sampled every 20 seconds from each KLayout process; times run from a deck's start to its report.
The run started at 23:18 beside the release run, and later a check of main's CI ran beside it until about 01:00; it
had a raised OOM score so that those kept their memory.


Hand-off views timed alone
--------------------------

``make handoff handoff-compare`` in the same checkout after the release run built every view of both levels in 40
seconds and timed the top in a plain OpenSTA session that read only the kit's Liberty and ``build/handoff``. The
manifest names commit 25b646f and the two final DEFs above.

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup, sign-off / hand-off (ns)
     - hold, sign-off / hand-off (ns)
     - largest difference
   * - func, slow
     - +0.3038 / +0.3035
     - +0.4270 / +0.4274
     - 0.09%
   * - func, typical
     - +2.0136 / +2.0141
     - +0.2616 / +0.2612
     - 0.15%
   * - func, fast
     - +2.4167 / +2.4175
     - +0.1660 / +0.1652
     - 0.44%
   * - shift, slow
     - +2.1815 / +2.1815
     - +0.4050 / +0.3999
     - 1.26%
   * - shift, typical
     - +3.9151 / +3.9151
     - +0.2449 / +0.2428
     - 0.85%
   * - shift, fast
     - +4.8726 / +4.8726
     - +0.1297 / +0.1297
     - 0.00%

::

  HANDOFF COMPARE PASS: 12 figures within 2% of sign-off's

Every file of the hand-off has a new hash against release 1.1: the outline, the pins' places and the layouts
changed (``doc/integration.rst``, Changes since release 1.1).

Not run
-------

- The partition's DRC with the kit's extra rules at the release: sign-off leaves them out of a release over 10,000
  cells. The record run, on the same layout, ran them and was clean.
- The kit's main DRC rules alone on the top's whole die: sign-off runs the extra rules with them on a top under 10,000
  cells, so this is a limit of the command (tool). The front end of the main rules on the whole die was killed for
  memory (above) and stays open.
- Density, at both levels: the block carries no fill, and the kit's density rules judge a filled layout; the chip's
  fill covers the block.
- Power and static drop rest on the SRAMs' Liberty and, at the top, on each partition's own run, so they are
  estimates. The power by unit is the same estimate, divided.
- The hold margin of the gated storage paths was read from the checks' worst crossing pairs and sign-off's worst
  hold, not path by path.
