eco-1: the release 1.3 ECO on release 1.2's routed top
=======================================================

Working runs of ``make eco`` in the working copy on 2026-12-25, on release 1.2's final layouts rebuilt by make (DEF
hashes ``603a47da4199`` and ``4f1bdb513a69``, checked by ``eco/base.sha256``). Each run takes about 40 seconds on six
threads. The patched copy synthesizes to 5,115 cells (4,932 in release 1.2), 1,442 registers (1,402), with 0.03 ns to
spare on synthesis's estimate where release 1.2 had 0.16 ns. Its latest path runs from the sequencer's ``level`` to
``trigger_time``, through ``level_hit`` and the trigger enable, which is the path the change lengthens.

Matching the new netlist to the layout
--------------------------------------

The first patch matched nets by their structure (cell, pin and the structure of the inputs, down to registers and
ports). Synthesis of the patched copy restructured logic that did not change, so 943 register inputs in 60 register
families came out different, the read multiplexer of the APB bridge and the merge buffer among them. Matching by shape
cannot find the changed registers here.

Nets are therefore matched by function: each net's values over random patterns at the registers, macro pins and ports,
which match by name in both netlists. With unbiased patterns only ``bus_rdata[7:0]`` came out changed. The sequencer's
``level_hit`` ORs 64 mask and match products, which is 1 on nearly every unbiased pattern, so a new term never showed.
Patterns in segments of differing bias, where most leaves of a segment sit near 0 or near 1, and 2^18 of them, found
the 60 registers that the RTL change reaches: ``bus_rdata[7:0]``, ``level[1:0]``, ``triggered``, ``cross_trigger_out``
and ``trigger_time[47:0]``.

That patch failed the equivalence check at ``apb_rdata[2]``. A net of the new read multiplexer was matched to a layout
net that agreed on all 2^18 patterns but did not read ``level_mask[162]``: the two differ only on a full address decode
with that bit set. The key now holds the set of leaves as well as the values, which removes that match. The patch is
then proved equal to the patched RTL. One more register, ``u_merge_buffer.input_final``, is copied since its layout cone
reads a leaf that has no effect, which costs a few gates and changes no function.

The patch was first matched against release 1.2's synthesized netlist and mapped to the layout by gate name. The router
rebuilds logic in repair and keeps some gate names, so a name no longer proves a function; the match is now made
against the layout's own netlist, read from its DEF, so the same false match failed there as well.

::

  changed registers 61
  new registers 40
  new gates 374
  diodes 8
  scan after u_top_registers.level_mask[8]$_DFFE_PP0P_: 32 registers, then u_top_registers.level_mask[4]$_DFFE_PP0P_
  scan after u_trigger_sequencer.match_stage[69]$_DFF_PP0_: 8 registers, then u_apb_slave.cfg_wdata[114]$_DFFE_PP0P_
  swept 234 gates

Timing of the patch
-------------------

The copied cones are synthesis's small cells spread between the places that they connect. Setup at the slow corner and
hold at the fast one, in ns, on the flow's extraction of the routed ECO, in the order of the runs:

.. list-table::
   :header-rows: 1

   * - run
     - change
     - setup
     - hold
     - worst path
   * - 1
     - repair on the placement only, every layout net kept
     - -3.000
     - -0.252
     - a repair that closed setup was taken back, because hold at the ``match[16..17]`` pins could not be repaired on nets that were kept; the reset tap of the new registers took 44 loads
   * - 2
     - nets that had no load are free; a tap's new loads count against the fanout limit of 8
     - -0.890
     - -0.001
     - ``bus_rdata[4]``: new loads on kept nets, whose drivers could not be sized
   * - 3
     - nets that gained loads are free; a second repair round on global routes
     - +0.002
     - +0.166
     - trigger enable
   * - 4
     - clock clusters within 100 um
     - +0.024
     - +0.168
     - trigger enable
   * - 5
     - the router's logic rebuilding and cell moves off in repair
     - -0.042
     - +0.168
     - trigger enable
   * - 6
     - matching on the layout's netlist with the leaves in the key; the patch is proved equal
     - -0.736
     - +0.166
     - trigger enable; a larger cone is copied
   * - 7
     - a repair round on extracted wires, then routing of what it changed
     - +0.267
     - +0.166
     - ``bus_rdata``
   * - 8
     - release 1.2's cells locked through every repair and antenna repair
     - -0.022
     - +0.168
     - trigger enable
   * - 9
     - up to three rounds on extracted wires
     - +0.058
     - +0.168
     - trigger enable
   * - 10
     - clock leaves only under parents with room for one more leaf
     - +0.125
     - +0.168
     - ``bus_rdata[6]``

Sign-off on run 10, ``--only frozen,slack,electrical,clocks,routing,antenna``: all passed, setup +0.072 ns (slow),
hold +0.123 ns (fast, shift mode), ``cells_moved`` 0, ``cells_resized`` 0, ``nets_rerouted`` 2,206. The project's
checks on the ECO's top (``make eco-checks``): 89 met, 0 missed; flat setup +0.124 ns at the slow corner, flat hold
+0.056 ns in shift mode at the fast corner at ``readout_data[30]`` (+0.060 ns in release 1.2), skew across levels for
``clk_src`` 0.381 ns (0.32 ns in release 1.2), and the scan shift through the ECO's chain report (chain 17 now 695
flops) passed.

Placement and clock
-------------------

In runs 6 and 7, eleven cells of release 1.2 moved by up to 5 um, which ``frozen`` failed. The repairs' own legalization and
the antenna repair moved them. Every cell of release 1.2 is now locked through each repair and antenna repair, and
``frozen`` passes with ``cells_moved`` 0.

The new registers first took one leaf buffer per eight in order of place. The match-stage registers stand beside their
port's siblings, four places far apart, and their shared leaf came out 0.39 ns later than its siblings. Clusters are
now made of registers within 100 um, so the 40 registers take 11 leaves. Sign-off's ``electrical`` then found three
parent nets at 9 leaves against the fanout limit of 8 (run 9). Each leaf now hangs under the parent of the nearest
sibling leaf whose parent has room, and lands within 0.05 ns of its siblings' mean latency at the slow corner:

::

  u_trigger_sequencer.match_stage siblings  64 registers  latency slow 3.565 to 3.610, mean 3.586 ns
  u_top_registers.level_mask_ext siblings  256 registers  latency slow 3.564 to 3.618, mean 3.583 ns
  eco_clock_leaf_0 sg13g2_buf_4  2 registers  latency slow 3.541 to 3.541, mean 3.541 ns
  eco_clock_leaf_8 sg13g2_buf_4  8 registers  latency slow 3.616 to 3.618, mean 3.617 ns

Routing the changed nets alone
------------------------------

The router's incremental detailed routing moved 2,206 nets, far more than the 847 that the patch and the placement
repairs changed, and 27 clock nets among them. We tried the other way on run 10's placed database (the DEF written
just before routing, with the 847 nets unrouted), with scripts in a scratch folder that are not part of the flow: a
scratch session reads the DEF, turns the wiring of every other net into special wiring shape by shape, so that the
router takes it as fixed metal, routes the listed nets (global route, antenna repair by jumpers alone, detailed
route), and the new wiring of the listed nets is spliced into the original DEF's text. A script checked in every run
that every other net's entry stayed byte for byte the same, and the result was read back and checked by the router's
DRC check, its antenna check and a connectivity check of our own.

.. list-table::
   :header-rows: 1

   * - run
     - listed nets routed
     - other nets let move
     - router DRC
     - antenna
     - time
   * - every other net held
     - 538 of 847
     - 0
     - 0
     - 0
     - 108 s
   * - nets over shut-in pins let move, clocks held
     - 837 of 847
     - 236
     - 0
     - 0
     - 111 s
   * - the same, clock nets too
     - 847 of 847
     - 244, 8 of them clock nets
     - 0
     - 0
     - 120 s

With every other net held, 309 nets cannot be routed: the ECO placed their cells under existing wires, and the router
finds no access point (``No access point for u_trigger_sequencer.match_stage\[16\]$_DFF_PP0_/D``, 392 pins in
all). That is also why the incremental route moves neighbours. Letting only the nets over those pins move routes all
847 and moves 244 other nets, 8 of them clock nets, where the incremental route moved 814 and 27. The placed DEF also
held 126 nets that the placement repairs had made and that the list left out. The splice does not follow the repair
rounds on global routes and extracted wires, which route again, and was not timed. It is not part of the release 1.3
flow, which accepts the router's moves and measures every clock figure and the flat timing again.
