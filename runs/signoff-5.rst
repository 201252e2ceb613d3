signoff-5: whole runs on the flow that reads each corner's wires
================================================================

``make signoff SIGNOFF_ARGS=--record`` on commit 591cfbf, in the working folder with its build folder: both levels
laid out again from their synthesized netlists (route-4's changes), then whole sign-off runs of the partition and the
top, each with ``--record``, whose figures are in ``runs/signoff.csv`` from the commit that adds this record, and the
project's steps. It took 49 minutes and exited 0. These are not release-bar runs, and no release was cut from them:
release 1.0 stays at f41ac79 (release-1).

::

  SIGNOFF PASS trf_port: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  SIGNOFF PASS tolosar_trf: 30 passed; not applicable: frozen, rebuilt, faults, record
  exceptions: PASS, 17 exceptions in 4 modes, none among related clocks and each with a written reason
  90 met, 1 for information, 0 pending, 0 missed, 0 could not run
  antenna_strict: PASS: 0 items, metal ratios up to 220 may stand, report build/checks/antenna/antenna_strict.lyrdb, 850 s

The reset check, the scan shift, the clock phase runs and both unit benches are among the 90 checks met. The final
DEFs have sha256 ``035a187f390a`` (``trf_port``) and ``01afbc731753`` (``tolosar_trf``); route-4's layouts of the
same commit gave the same figures.

.. list-table::
   :header-rows: 1

   * - figure
     - release-1 (f41ac79)
     - signoff-5 (591cfbf)
   * - setup, slow, ``trf_port`` / ``tolosar_trf``
     - +0.701 / +0.086 ns
     - +0.563 / +0.206 ns
   * - hold, fast, ``trf_port`` / ``tolosar_trf``
     - +0.069 / +0.155 ns
     - +0.083 / +0.118 ns
   * - flat setup / hold, func, slow
     - +0.074 / +0.311 ns
     - +0.200 / +0.310 ns
   * - flat hold, func and shift, fast
     - +0.095 / +0.096 ns
     - +0.068 / +0.068 ns
   * - die, ``trf_port`` / ``tolosar_trf``
     - 1,992,540 / 9,332,448 um2
     - the same
   * - cell area, ``trf_port`` / ``tolosar_trf``
     - 809,090 / 159,836 um2
     - 801,098 / 161,874 um2
   * - partition utilization
     - 63.0%
     - 62.4%
   * - static IR drop, ``trf_port`` / ``tolosar_trf``
     - 0.163 / 0.110%
     - 0.112 / 0.132%
   * - power, ``trf_port`` / ``tolosar_trf``
     - 49.3 / 212 mW
     - 48.0 / 207 mW
   * - clock-path transition, slow, partition / top
     - 0.168 / 0.184 ns
     - 0.201 / 0.164 ns
   * - insertion delay ``clk_src`` / ``clk_div2`` / ``clk_div4``, slow
     - 2.99 / 3.28 / 3.17 ns
     - 3.12 / 3.24 / 3.10 ns
   * - skew across levels ``clk_src`` / ``clk_div2`` / ``clk_div4``, slow
     - 0.18 / 0.21 / 0.03 ns
     - 0.24 / 0.25 / 0.02 ns
   * - related-clock skew at crossing flops, ``u_port0..3``, slow
     - 0.285 / 0.267 / 0.316 / 0.247 ns
     - 0.127 / 0.154 / 0.133 / 0.139 ns
   * - coverage, lines / branches, ``trf_port`` / ``tolosar_trf``
     - 99.2 / 96.2%, 99.4 / 98.2%
     - the same
   * - mutants, all / control, ``trf_port`` / ``tolosar_trf``
     - 97 / 85%, 90 / 90%
     - 96.7 / 85%, 90 / 95%

Mutants
-------

The survivors are partition 27, 93, 98 and 99 and top 13, 14, 16 and 104, all of them survivors of signoff-3 or
signoff-4 with the tests and arguments given there. Partition mutant 7 of signoff-4 was not drawn this time. Top
control mutant 101 was set aside by sign-off.

Not run
-------

The release bars (``--release``), the hand-off views and their comparison, the kit's extra DRC rules on the top's
whole die (as at a release; the partition's runs include them), and density. The pictures in ``doc/images`` are
still those of release-1's layouts.
