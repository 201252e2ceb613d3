Integration notes
=================

These notes are for the chip team that places ``tolosar_trf``. The ports and registers are specified in the interface
note (Tolosar-TRF interface); here we cover what the chip must give the block and what it gets back.

Hand-off views
--------------

``make handoff`` builds every view from a clean checkout into ``build/handoff/``:

.. list-table::
   :header-rows: 1

   * - view
     - file
   * - layout
     - ``tolosar_trf.gds`` (partitions, SRAMs and cells merged)
   * - abstract
     - ``tolosar_trf.lef``
   * - timing, one file per corner
     - ``tolosar_trf_slow.lib``, ``tolosar_trf_typical.lib``, ``tolosar_trf_fast.lib``
   * - netlist
     - ``tolosar_trf.v`` and ``trf_port.v``
   * - parasitics
     - ``tolosar_trf_slow.spef``, ``tolosar_trf_fast.spef`` and the same for ``trf_port``
   * - constraints
     - ``tolosar_trf.func.sdc``, ``tolosar_trf.shift.sdc``

The timing views are written with one corner loaded per session, from constraints without a driving cell, so each
view has its own corner's clock-to-output.

Clocks and resets
-----------------

- ``clk_src`` (155 MHz) enters on the east edge and is the only related clock the chip provides. The block makes
  ``clk_div2`` and ``clk_div4`` itself. Insertion from the ``clk_src`` pin to the registers is at most 5.1 ns.
- ``pclk`` (50 MHz) is asynchronous to ``clk_src``.
- ``rst_n`` and ``presetn`` are asynchronous, active low, with the minimum lengths of the interface note. Both
  clocks must run while either reset is low.
- After every ``rst_n``, the probe receiver and the host bridge must find the divided edges from ``probeN_phase`` and
  ``readout_phase``. The block may start on either of two ``clk_src`` phases, and transfers start only after 4
  phase changes.

Port timing
-----------

Every budget counts from the mean clock arrival at the port's registers, as the chip's budgets do.

.. list-table::
   :header-rows: 1

   * - interface
     - clock
     - outside the block
   * - probe ingress (inputs and outputs)
     - ``clk_div2``
     - 5.2 ns
   * - phase outputs, sampled by the neighbours
     - ``clk_src``
     - 3.2 ns
   * - readout
     - ``clk_div4``
     - 12.9 ns
   * - APB
     - ``pclk``
     - 9 ns
   * - cross-trigger
     - ``clk_src``
     - 3.2 ns
   * - test pins in shift mode
     - 40 ns clocks
     - 10 ns

Ports are driven by a cell no stronger than ``sg13g2_buf_2`` and load 15 fF in sign-off.

Floorplan, keep-out and layers
------------------------------

The outline is a 3:2 rectangle. Probe pins are on the west edge, readout, APB, clocks and resets on the east edge,
cross-trigger on the north edge and test pins on the south edge, east of the partition bands. The chip's process
monitor keep-out (200 x 200 um, centred 500 um east and 300 um north of the outline's centre) is free of cells and
metal on every layer up to TopMetal2. The block routes up to TopMetal1. TopMetal2 is the chip's, apart from the
keep-out.

Power
-----

VDD and VSS are on TopMetal1 straps. The chip feeds them from TopMetal2 over the straps. The block's share of the
static drop limit is 1.5% in each partition and 1.5% in the top, so the chip must keep its own drop to the block's
straps within what is left of its budget.

Test
----

Shift mode is ``test_mode`` = 1 and ``scan_en`` = 1 at 40 ns. There are 19 chains: 0 to 15 through the partitions,
16 and 17 on the related clocks of the top, 18 on ``pclk``. ``test_mode`` must be 0 in functional operation. It
selects every reset from its pin.
