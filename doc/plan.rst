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

Floorplan
---------

The outline is a 3:2 rectangle. The four partitions are horizontal bands stacked along the west edge, ``u_port0``
at the north, with 20 um channels between them. Each band has its probe pins on its west edge and every other port
on its east edge. A west strip, 45.6 um wide, holds one buffer per probe port, since every port of the top needs a
buffer and the top has no free layer over a band. The top's own logic and the merge SRAMs fill a strip along the
east edge, with ``clock_unit`` and ``trigger_sequencer`` at its middle so that the four partitions are at nearly equal
distance.

The floorplan scripts derive every size from one set of numbers (the die height goal, the channel width, the 3:2
ratio, the keep-out and the core margins) and from the netlist:

- The band height is a quarter of the die height less the three channels, rounded down to whole rows.
- The band width follows from the partition's core area, which is the scan netlist's cell area grown by 20% for the
  tree, hold and repair buffers and divided by 62%, plus the two SRAM rows with their halos and the blockage.
- The die width is 1.5 times the die height. What is left east of the bands is the top's strip, which must hold a
  column of merge SRAMs beside the top's logic (at least 400 um).

With the netlists of the run in the README, this gives:

.. list-table::
   :header-rows: 1

   * - item
     - size (um)
   * - die
     - 3832.20 x 2554.80
   * - band (each partition)
     - 3345.12 x 623.70, at x = 45.6
   * - band origins (y)
     - ``u_port0`` 1931.10, ``u_port1`` 1287.40, ``u_port2`` 643.70, ``u_port3`` 0
   * - east strip
     - 421.48 wide
   * - keep-out
     - 2316.1 to 2516.1 (x), 1477.4 to 1677.4 (y), inside ``u_port1``
   * - blockage in every partition
     - 2265.5 to 2475.5 (x), 185.0 to 395.0 (y) in band coordinates

The plan's first estimate of 3.3 x 2.2 mm left no room for the strip, so the die is taller. The process monitor
keep-out falls inside ``u_port1``. A top strip wide enough to hold it would add about 2.5 mm2 of empty die, so every
partition instead carries a full blockage (no cells and no metal on any layer, grown by 5 um) at the position that
the keep-out has in ``u_port1``. The other three copies carry the same unused blockage.

Inside a partition the channel-table SRAMs form a row along the south edge and the trace-buffer SRAMs a row along the
north edge, both facing the compressor and packer logic between them, and both end 200 um short of the blockage,
because a closer row crowded the wires round its corners. The register on each SRAM output is placed at its pin.
The comparator bank and the ingress take the west part of the band, and the drain, trigger and configuration logic
sits near the east edge.

Clock trees
-----------

The top builds one placed and balanced ``clk_src`` trunk from the pin to the five gate groups, so the gates switch
together. Each partition's group stands beside the partition's clock pins, and the top's group at the strip's middle.
Below each gate there is an ordinary tree: the top's own sinks and the two merge SRAMs, or a partition's clock pin.
The top's trees are delayed at their gates to the partitions' internal latency, which the partition's timing views
give. The divider enable stages of every group run on the top's own tree, so they are balanced with the other top
registers.

Inside a partition the trees grow from the east-edge clock pins and run west along the band, around the blockage.
``clk_div2`` is delayed at its pin until its mean latency equals that of ``clk_src``. The two channel-table SRAMs are
hung on their read registers' branch, higher up, so that they lead those registers by 0.40 to 0.45 ns.

Power
-----

VDD and VSS, with each SRAM's VDDARRAY on VDD. The partition grid is Metal1 rails, Metal5 straps across the SRAM supply
pins (Metal4) and TopMetal1 straps as the partition's supply pins. The top uses TopMetal1 straps aligned to the
partitions' straps, and TopMetal2 is left to the chip. The 3% static drop limit is shared as 1.5% in the partition and
1.5% in the top, since the drops of the two levels add.

Layers
------

Partitions route signals on Metal1 to Metal5 and use TopMetal1 for their grid. The top routes up to TopMetal1.
