signoff-4: the release bars again, after release 1.0
====================================================

The build folder was lost with the machine, so we ran ``make signoff SIGNOFF_ARGS=--release`` twice more, each from a
clean checkout with an empty build folder: on 13333a0, which adds the exact-fill captures to the bench, and on
23d6a6d, which adds the event counter's unit bench. The RTL, constraints and flow are those of the release commit
f41ac79 in both. Both runs exited 0. The lines of 23d6a6d:

::

  SIGNOFF PASS trf_port: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS tolosar_trf: 31 passed; not applicable: frozen, rebuilt, faults
  exceptions: PASS, 17 exceptions in 4 modes, none among related clocks and each with a written reason
  event_counter_unit   exit 0   exit 0   PASS   make event-counter-unit (0 s)
  90 met, 1 for information, 0 pending, 0 missed, 0 could not run
  antenna_strict: PASS: 0 items, metal ratios up to 220 may stand, report build/checks/antenna/antenna_strict.lyrdb, 742 s

The run of 13333a0 gave the same verdicts, with 89 checks met before the event counter's bench was added, and 0 items
from the strict antenna deck (823 s).

The layouts repeat
------------------

Both runs wrote the same final DEFs (sha256 ``7959ad86d77d`` for ``trf_port``, ``6a86b278ea49`` for ``tolosar_trf``),
and every sign-off figure equals release-1's: setup +0.701 / +0.086 ns, hold +0.069 / +0.155 ns, die 1,992,540 and
9,332,448 um2, static drop 0.163% / 0.110%, power 49.3 / 212 mW, coverage 99.2 / 96.2% and 99.4 / 98.2%.
``make handoff`` on 13333a0 gave views whose hashes equal those that the integration notes list from f41ac79, for the
LEF, the Liberty of both levels at three corners, both netlists and both SDCs. The GDS and the SPEF files differ,
because each carries the time it was written.

Mutants
-------

The release draw moved although the RTL did not change since f41ac79. At the top, control mutant 111 is now a bit of
the compressor's ``full_next`` compare (caught by the model check), not the wrapped flag that release-1 found
surviving. That flag has a test since 1eb3284 and has not been drawn again.

.. list-table::
   :header-rows: 1

   * - draw
     - release-1 (f41ac79)
     - 13333a0 and 23d6a6d
   * - ``trf_port``, all / control
     - 97 / 85%
     - 93.3 / 85%
   * - ``tolosar_trf``, all / control
     - 90 / 90%
     - 90 / 95%

The survivors were the same in both runs: in the partition 7, 27, 93, 98 and 99, at the top 13, 14, 16 and 104. All
but 7 are those of signoff-3, with the arguments and tests given there. Mutant 7 is new.

.. list-table::
   :header-rows: 1

   * - level, number
     - change
     - outcome
   * - ``trf_port`` 7 (all)
     - ``!saturated`` stuck at 1 in the logic of ``u_ranker.u_record_counter.high``
     - survives in sign-off, caught by the event counter's unit bench (``make event-counter-unit``)

Mutant 7 is not equivalent. Once the record count is all ones, the next record wraps the high half, so the count
register reads ``0000ffff`` where the design holds ``ffffffff``. The bench would need 2^32 records to get there. The
unit bench deposits counts just short of the half carry and of saturation, runs events past them on every cycle and
at random, and checks clear and reset. On the RTL it passes (213,941 cycles, 165 deposits). On a copy of the RTL with
the mutation made by hand it fails:

::

  count mismatch in saturation from fffffffe, cycle 73410: count is 0000ffff, expected ffffffff
  EVENT COUNTER UNIT FAIL: 10 mismatches in 73419 cycles

Sign-off counts an extra bench only with the design's own top and never at a release, so 7 stays a survivor in its
report. The draws still passed their bars.

Not run or not judged
---------------------

- Density, at both levels.
- The partition's DRC with the kit's extra rules, which the release bars leave out over 10,000 cells. They ran clean
  on the same layout in signoff-3.
- Power and static drop are estimates, as in release-1.
