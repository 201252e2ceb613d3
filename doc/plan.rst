Tolosar-TRF implementation plan
===============================

Tolosar-TRF is the trace trigger and compression filter of the emulator's trace-capture chip. It takes four streams
of 64-bit bus transactions from the probe receiver on its west side, keeps those that match programmed comparators as
compressed records in one circular buffer per port, freezes every buffer a programmed time after a trigger, and hands
the buffers to the host bridge on its east side. It is built in IHP SG13G2 and signed off at 155 MHz at the slow corner
(1.08 V, 125 C), with hold also at the fast corner. What is seen at the ports and registers is specified in the
interface note (Tolosar-TRF interface); this note covers how it is built.

Levels and units
----------------

The design is one hardened port partition, placed four times, under a top level.

.. list-table::
   :header-rows: 1

   * - level
     - module
     - instances
     - memories
   * - port partition
     - ``trf_port``
     - ``u_port0`` to ``u_port3``
     - 2 x RM_IHPSG13_2P_256x32_c2_bm_bist (channel table), 2 x RM_IHPSG13_1P_512x64_c2_bm_bist (trace buffer)
   * - top
     - ``tolosar_trf``
     - 1
     - 2 x RM_IHPSG13_2P_512x32_c2_bm_bist (merge buffer)

The partition's units, in data-flow order:

- ``port_ingress`` registers each 128-bit beat on ``clk_div2`` and splits it into one transaction per core cycle.
- ``comparator_bank`` holds ``COMPARATORS`` comparators (16), each a masked 64-bit compare and a 24-bit address range.
  It gives the match vector to the trigger sequencer and the rank to the ranker.
- ``ranker`` drops records by rank as the word queue fills, and counts what it drops.
- ``compressor`` encodes each record against the channel table (256 x 64 bits in the two 2P SRAMs) and keeps the
  segment bit count and the channel-valid flags.
- ``packer`` packs records into 128-bit words.
- ``trace_buffer`` holds the word queue, writes the buffer on ``clk_div2``, runs the stop sequence after a freeze and
  drains the buffer.
- ``port_config`` decodes the configuration bus into the port's registers.

The top holds ``clock_unit`` (clock root, divider phase counter, gate groups, reset synchronizers), ``apb_slave``,
``top_registers``, ``trigger_sequencer``, ``timestamp`` and ``merge_buffer``. Every SRAM, clock gate and synchronizer
is instantiated through a wrapper (``sram_*``, ``clock_gate``, ``sync_cell``, ``reset_sync``).

Throughput
----------

Each port takes one 128-bit beat per half-rate cycle, which is one transaction per core cycle, and never stalls. The
buffer writes one 128-bit word per half-rate cycle, so it can take 64 record bits per core cycle. A record is a
13-bit header and 0 to 8 payload bytes, so random differences take 77 bits and repeated values 13. Capture is
therefore complete while records average at most 64 bits per core cycle. Above that the word queue fills and the
ranker drops the lowest ranks first, at the levels of the interface note (Capture).

The queue is 16 words. Between the ranker's view of the fill level and the queue there are at most about six records
in flight (ranker, four compressor stages and the packer), which is at most 462 bits plus the 127 bits of a partial
accumulator, or five words. The last level drops every rank from a fill of 10 words, which leaves six words of room
and so the queue cannot overflow. An assertion in the queue checks it in every simulation.

Readout drains one 64-bit word per quarter-rate cycle. The merge buffer is written at one word per half-rate cycle,
twice the readout rate, so it stays ahead of the host once a drain has started.

Pipeline and loops
------------------

Two loops must close in one core cycle (6.4516 ns):

- The compressor's read-modify-write of the channel table. The read data is registered straight off the macro pins,
  because the SRAM's clock-to-output is 5.3 to 5.4 ns at the slow corner. The write-back is the transaction itself,
  issued on the other port one cycle after its read, so the only transaction in flight is the previous one, and it
  is forwarded. A read of the entry that is being written on the same edge is suppressed.
- The packer's fill-level update. A record is at most 77 bits, so one word at most leaves the packer per cycle.

The segment bit count and its early close form a third loop in the compressor. The full-value and difference lengths
are computed from registers, so the loop holds only a compare, a mux and a 14-bit add.

The channel-table read leaves about 0.35 ns at the slow corner:

.. list-table::
   :header-rows: 1

   * - item
     - ns
   * - period
     - 6.452
   * - SRAM clock-to-output, with 5% late derate
     - -5.58
   * - scan flop setup
     - -0.32
   * - setup uncertainty
     - -0.20
   * - margin
     - 0.35

A SRAM clock that arrives later than its capture flops' clock takes directly from this margin. Each channel-table SRAM
is therefore clocked about 0.4 ns ahead of its capture flops on the same last-level branch. Its inputs have 0.7 ns of
negative setup, so they can afford the early clock.

Trigger latency
---------------

A match must reach every buffer's freeze control within 12 core cycles of its ingress beat. The path crosses into the
top and back, and every crossing is registered on both sides. For the second transaction of a beat:

.. list-table::
   :header-rows: 1

   * - step
     - core cycles after the beat
   * - second transaction leaves the splitter
     - 2
   * - compare
     - 3
   * - match output register
     - 4
   * - top input register
     - 5
   * - sequencer evaluate
     - 6
   * - freeze broadcast register
     - 7
   * - partition freeze input register
     - 8
   * - freeze control register in ``trace_buffer`` (``clk_div2``, every second edge)
     - 9 or 10

Two cycles are left for wire stages that the floorplan may need. No stage is added without this table being updated.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - period (ns)
     - used for
   * - ``clk_src``
     - input port
     - 6.4516
     - core pipeline, configuration, trigger
   * - ``clk_div2``
     - clock gates in the gate groups
     - 12.9032
     - probe ingress, buffer writes, drain, merge writes
   * - ``clk_div4``
     - clock gate in the top's gate group
     - 25.8064
     - merge reads, readout
   * - ``pclk``
     - input port
     - 20.0
     - APB, asynchronous to the others

The divided clocks come from identical integrated clock gates (``sg13g2_slgcp_1``) in five gate groups, all fed from
one ``clk_src`` trunk. There is a group beside each partition's clock pins (a ``clk_src`` gate held enabled and a
``clk_div2`` gate) and one for the top's own sinks (``clk_src``, ``clk_div2`` and ``clk_div4``). The phase counter
enables the divided gates in one ``clk_src`` cycle of two and of four, through equal register stages to every group.
Every divided edge is therefore a ``clk_src`` edge, all divided edges fall on the same ``clk_src`` edges across the
die, and every related clock leaves the trunk through the same gate delay. The clock path that two related clocks do
not share at a crossing flop is only the tree below the gates.

The constraints define the divided clocks as generated clocks of ``clk_src`` on the gate outputs, with
``-edges {1 2 5}`` and ``-edges {1 2 9}``. Every path among the three related clocks is timed at its real edges, since
data crosses between them on every edge. There is no false path or clock group among them. A multicycle path is
allowed only where an RTL enable makes it true, with a testbench assertion for each; the design has none.

Insertion delay is limited to 5.1 ns from the ``clk_src`` port on all three related clocks, divider included. We
split it as 2.0 ns in the top (trunk and gate) and 2.8 ns in the partition, which leaves 0.3 ns. Skew is limited to
0.6 ns per domain inside a partition and 0.8 ns across the hierarchy, and the same limits apply between related clocks
at crossing flops.

Modes
-----

.. list-table::
   :header-rows: 1

   * - mode
     - ``test_mode``
     - ``scan_en``
     - clocks
   * - ``func``
     - 0
     - 0
     - as above
   * - ``shift``
     - 1
     - 1
     - ``clk_src`` and ``pclk`` at 40 ns; the divider gates are held open, so ``clk_div2`` and ``clk_div4`` are
       ``clk_src``

In ``shift`` mode ``scan_en`` also opens every other clock gate through its test enable. With ``test_mode`` = 1 every
reset net is driven from its pin through a mux after the last reset stage, so a shifted value never resets a chain.
Related-clock flops and ``pclk`` flops are on separate chains, and no chain ends on the first stage of a synchronizer.
Each partition has 4 chains. The top has 19 scan ports: chains 0 to 15 run through the partitions (chain 4 p + c is
chain c of port p), 16 and 17 hold the top's related-clock flops and 18 its ``pclk`` flops.

Resets
------

``rst_n`` resets the related-clock logic and ``presetn`` the ``pclk`` logic. Each asserts asynchronously and releases
through a synchronizer in ``clock_unit``. The synchronized core reset reaches each partition and the top's own logic
through the same number of register stages, and each partition passes it through one more synchronizer of its own.
The phase counter is held at zero in reset, so the divided clocks stop in reset and start a fixed number of cycles
after the release. The release itself can fall on either of two ``clk_src`` edges, which is why the neighbours learn
the phase from the phase outputs.

The APB handshake is a four-phase request and acknowledge between ``pclk`` and ``clk_src``. The address, write flag and
write data are held in registers that ``presetn`` does not reset and that load only while the handshake is idle. The
``pclk`` side ends a pending access with ``apb_slverr`` when its synchronized copy of the core reset is asserted, and
the core side acts only on a request edge that it sees after its own reset.

Power
-----

VDD and VSS, with each SRAM's VDDARRAY on VDD. The partition grid is Metal1 rails, Metal5 straps across the SRAM supply
pins (Metal4) and TopMetal1 straps as the partition's supply pins. The top uses TopMetal1 straps aligned to the
partitions' straps, and TopMetal2 is left to the chip. The 3% static drop limit is shared as 1.5% in the partition and
1.5% in the top, since the drops of the two levels add.

Layers
------

Partitions route signals on Metal1 to Metal5 and use TopMetal1 for their grid. The top routes up to TopMetal1.
