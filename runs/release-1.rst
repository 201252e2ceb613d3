release-1: release 1.0
======================

``make signoff SIGNOFF_ARGS=--release`` from a clean checkout of commit f41ac79, with an empty build folder. It
synthesized both levels, laid them out to GDS, ran sign-off with the release bars on the partition and then on the
top, then the exception check, the project's checks with the reset check, the scan shift, the clock phase runs and
the timestamp's unit bench, and last the strict antenna deck on the top's GDS. It exited 0.

::

  SIGNOFF PASS trf_port: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS tolosar_trf: 31 passed; not applicable: frozen, rebuilt, faults
  exceptions: PASS, 17 exceptions in 4 modes, none among related clocks and each with a written reason
  89 met, 1 for information, 0 pending, 0 missed, 0 could not run
  antenna_strict: PASS: 0 items, metal ratios up to 220 may stand, report build/checks/antenna/antenna_strict.lyrdb, 746 s

Both sign-off runs compared their figures with ``runs/signoff.csv`` (signoff-3) and found them within 2%. The layouts
came out the same as those of route-3 and signoff-3: every figure below equals the one recorded there.

.. list-table::
   :header-rows: 1

   * - figure
     - ``trf_port``
     - ``tolosar_trf``
   * - die
     - 3274.08 x 608.58 um, 1,992,540 um2 (goal 2,030,000)
     - 3741.48 x 2494.32 um, 9,332,448 um2 (goal 9,450,000)
   * - setup, slow / hold, fast
     - +0.701 / +0.069 ns
     - +0.086 / +0.155 ns
   * - static IR drop
     - 0.163%
     - 0.110%
   * - power over the workload run (estimate)
     - 49.3 mW
     - 212 mW
   * - coverage, lines / branches
     - 99.2 / 96.2%
     - 99.4 / 98.2%
   * - mutants, all / control draw
     - 97 / 85%
     - 90 / 90%
   * - DRC, LVS, antennas
     - clean
     - clean

The project's checks gave flat setup and hold of +0.074 / +0.311 ns (func, slow), +2.337 / +0.095 ns (func, fast)
and +2.178 / +0.096 ns (shift, worst corner), a worst clock-tree transition of 0.168 ns in the partition and 0.184 ns
at the top (limit 0.25), and a ``clk_src`` insertion delay of 2.99 ns at the slow corner.

Hand-off views timed alone
--------------------------

``make handoff handoff-compare`` in the same checkout built the views of both levels and timed the top in a plain
OpenSTA session that read only the kit's Liberty and ``build/handoff`` (the top's netlist, the partition's timing
views, the stand-alone constraints of each mode and the top's parasitics). Its worst slack against the release run's
sign-off report of the top:

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup, sign-off / hand-off (ns)
     - hold, sign-off / hand-off (ns)
     - largest difference
   * - func, slow
     - +0.0857 / +0.0857
     - +0.5403 / +0.5403
     - 0.01%
   * - func, typical
     - +2.0895 / +2.0890
     - +0.3135 / +0.3131
     - 0.12%
   * - func, fast
     - +2.4337 / +2.4374
     - +0.1762 / +0.1752
     - 0.59%
   * - shift, slow
     - +2.1628 / +2.1628
     - +0.5296 / +0.5270
     - 0.50%
   * - shift, typical
     - +3.9249 / +3.9249
     - +0.2829 / +0.2814
     - 0.52%
   * - shift, fast
     - +4.8902 / +4.8902
     - +0.1554 / +0.1561
     - 0.43%

::

  HANDOFF COMPARE PASS: 12 figures within 2% of sign-off's

The small differences come from the budgets' reference pin, which the hand-off constraints fix to one register for
all corners where sign-off picks one for each corner. The same comparison with every setup uncertainty of the
functional constraints raised by 0.1 ns fails (``make handoff-compare-bad``). The manifest of the views names commit
f41ac79 and the hashes of both final DEFs, which equal those of signoff-3.

What the release bars changed
-----------------------------

- The partition's DRC ran without the kit's extra rules, because sign-off leaves them out of a release over 10,000
  cells. They ran clean on the same partition GDS in signoff-3. The top, with 9,740 cells beside its black boxes,
  ran them.
- The top's control draw held one mutant that the earlier runs did not draw, and it survived: 111, ``buffer_write``
  stuck at 1 in the logic of ``u_port1.u_trace_buffer.wrapped``. It sets the wrapped flag one half-rate edge after the
  buffer fills, where the design sets it on the first word written over. The two differ only when a port writes
  exactly as many words as the buffer holds and then stops, which no run of the bench did: across the 188 drains of
  the 12 runs the nearest counts were 494 and 1,005 words. The draw passed its bar (90%, at least 70%). After the
  release, commit 1eb3284 adds captures of exactly 511, 512 and 513 words to the wrap run. A copy of the RTL with the
  mutation made by hand in ``u_port1`` fails it (``port 1: header wrapped 1 with WORDS_WRITTEN 512``), and every run
  passes on the RTL. Sign-off refuses ``--release`` with ``--only``, so the release draw itself was not run again.

Not run
-------

- Density, at both levels.
- Power and static drop rest on the SRAMs' Liberty and, at the top, on each partition's own run, so they are
  estimates.
