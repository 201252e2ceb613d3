clock-results: related clocks without exceptions, divider phase after reset
============================================================================

Two results that the requirements ask for beyond closure, measured on the layouts of commit 57395b3 (the whole
sign-off runs of signoff-3) and the bench of the same commit.

No exception among the related clocks
-------------------------------------

``clk_src``, ``clk_div2`` and ``clk_div4`` are related: the two divided clocks are generated from ``clk_src`` at the
top, and the partition's configuration names ``clk_src`` and ``clk_div2`` as related. ``pclk`` is asynchronous to
all three. ``signoff/checks/exceptions.py`` reads every exception as sign-off read it (its timing report of each mode
and corner), matches it to the comment that gives its reason, and fails on a false path, multicycle path or clock
group between related clocks, on an exception without a reason and on a line it cannot read. A copy of the report
with one added false path from ``clk_src`` to ``clk_div2`` fails it (``tests/test_exceptions.py``). On signoff-3 it
printed::

  exceptions: PASS, 17 exceptions in 4 modes, none among related clocks and each with a written reason

.. list-table::
   :header-rows: 1

   * - level, mode
     - line
     - exception
     - from, to
     - endpoints
     - reason
   * - ``tolosar_trf``, func
     - ``tolosar_trf.sdc:100``, ``:101``
     - max delay 6.4516 ns, 20 ns
     - ``rst_n``, ``presetn`` to any
     - 15, 3
     - Both resets are asynchronous and released through synchronizers. Assertion is bounded to one period of the
       clock that each resets, which also covers the test-mode bypass.
   * -
     - ``:102``
     - false path, hold only
     - ``presetn``, ``rst_n`` to any
     - 18
     - the same
   * -
     - ``:108``, ``:109``
     - max delay 6.4516 ns, without clock latency
     - ``pclk`` to ``clk_src``, and back
     - 229, 35
     - The APB handshake crosses through synchronizers, and the words it carries are held until the far side has
       seen it. Each crossing is bounded to one ``clk_src`` period.
   * -
     - ``:110``, ``:111``
     - false path, hold only
     - ``pclk`` to ``clk_src``, and back
     - 229, 35
     - the same
   * - ``tolosar_trf``, shift
     - ``tolosar_trf_shift.sdc:61``, ``:62``
     - max delay 40 ns, false path hold only
     - ``presetn``, ``rst_n`` to any
     - 1,369
     - In test mode each reset pin drives its flops through the bypass, and the tester holds it inactive while it
       shifts.
   * -
     - ``:67`` to ``:70``
     - max delay 6.4516 ns and false path hold only, both ways
     - ``pclk`` and ``clk_src``
     - 229, 34
     - The handshake crossings stay asynchronous while shifting and keep their functional bound.
   * - ``trf_port``, func
     - ``trf_port.sdc:70``, ``:71``
     - max delay 6.4516 ns, false path hold only
     - ``rst_n`` to any
     - 3
     - The reset pin is asynchronous and released through the partition's own synchronizer.
   * - ``trf_port``, shift
     - ``trf_port_shift.sdc:46``, ``:47``
     - max delay 40 ns, false path hold only
     - ``rst_n`` to any
     - 4,167
     - In test mode the reset pin drives every flop through the bypass.

Every false path is a hold-only path from an unclocked reset pin or between ``pclk`` and ``clk_src``. No clock group
is declared. The design has no multicycle path: there is no ``set_multicycle_path`` in the constraints of either
level or mode, nor in any exception sign-off read, so there is no enable to match to an assertion. The divided
clocks are real clocks, so paths between them are timed over one period of the faster clock.

Divider phase after reset
-------------------------

``tb/clock_phase_check.sv`` runs in every run of the testbench. From every release of ``rst_n`` to the end of the run
it checks that the divided clocks rise only on ``clk_src`` rising edges, at most once a cycle, that every source of a
group agrees, that nothing rises while ``rst_n`` is low, that the four partitions and the top rise on the same
half-rate edges, that ``clk_div4`` rises only on half-rate edges, that the first rise comes within 16 edges of the
release, and that the cadence (every second edge, every fourth) holds. Sign-off's bench may not reach inside the
design, so there it follows the divided clocks through the phase outputs (``probeN_phase`` for each partition's
``clk_div2``, ``readout_phase`` for the top's ``clk_div4``). The project's clock phase runs (``make clock-phase``) bind
probes to every gate group's clock-gate outputs, the partitions' ``clk_div2`` pins and the merge SRAM clock pins, on
the RTL and on the final netlists, 19 sources in all.

.. list-table::
   :header-rows: 1

   * - run
     - netlist
     - result
   * - sign-off bench, 12 runs (``tolosar_trf``, signoff-3)
     - RTL
     - pass
   * - sign-off gate-level runs (``tolosar_trf``, signoff-3)
     - synthesized and final netlists
     - 24 of 24 pass
   * - clock phase runs, ``phase`` and ``workload``
     - RTL, 19 sources
     - pass
   * - clock phase run, ``phase``
     - final netlists of both levels, 19 sources
     - pass

The ``phase`` run, which releases reset at each of the four phases of the old divider, stays. The check fails on a
divider started on the wrong phase (``tests/test_clock_phase.py``):

- the top group's divider on the other phase: ``clock phase: half-rate edges differ at 158.1 ns: ports 0 to 3 0000,
  top 1``
- port 2's divider on the other phase, seen at the phase outputs alone as in sign-off's runs: ``half-rate edges differ
  at 332.3 ns: ports 0 to 3 0010, top unseen``
- the top's half-rate enable stage inverted, on the RTL and on a final netlist with that gate's enable inverted:
  ``u_group_top clk_div2 rose at 9.7 ns while rst_n was low``

In sign-off's runs the top's own ``clk_div2`` is not checked, because it drives no output. Only the project's clock
phase runs see it, and sign-off's mutant 14 (that stage inverted) survives there for that reason.

Related-clock skew at crossing flops
------------------------------------

From the project's checks on the same layouts, the worst skew between the ``clk_src`` and ``clk_div2`` arrivals at
each pair of registers that trade data, limit 0.6 ns inside a partition and 0.8 ns across the hierarchy:

.. list-table::
   :header-rows: 1

   * - instance
     - inside, slow
     - inside, fast
     - to and from the top, slow
     - to and from the top, fast
   * - ``u_port0``
     - 0.285 ns
     - 0.110 ns
     - 0.166 ns
     - 0.058 ns
   * - ``u_port1``
     - 0.267 ns
     - 0.104 ns
     - 0.179 ns
     - 0.062 ns
   * - ``u_port2``
     - 0.316 ns
     - 0.119 ns
     - 0.149 ns
     - 0.059 ns
   * - ``u_port3``
     - 0.247 ns
     - 0.099 ns
     - 0.189 ns
     - 0.067 ns

The figures inside a partition rose from 0.12 to 0.14 ns in signoff-2. On the longer band, the partition's
``clk_div2`` tree reaches its registers 0.15 ns after ``clk_src`` does at the slow corner (mean latencies 2.08 and
1.95 ns in sign-off's report), and the match at the pin only ever adds delay to ``clk_div2``.
