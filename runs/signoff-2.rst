signoff-2: both levels signed off
=================================

Both levels were run through the whole sign-off command from a clean checkout of commit 9559014, the partition first
and then the top, which needs the partition's passing run on the same GDS and RTL.

::

  SIGNOFF PASS trf_port: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record
  SIGNOFF PASS tolosar_trf: 30 passed; not applicable: frozen, rebuilt, faults, record

Changes since signoff-1:

- The top's grid joins the partitions at TopMetal1 and Metal5 (the grid, macros, LVS and IR failures).
- The top gives an input a port buffer again when the load repair hangs a sink beside it. The first whole run of
  the top on the new grid failed electrical on ``presetn``: ``1 ports meet logic with no buffer or pad between``.
- The bench checks every port register, three captures across arms and the segment state across a core reset in
  the workload run, which the partition's mutant draw needed (19 of 30 caught before, 28 after). Power is taken over
  the run's sustained window.

.. list-table::
   :header-rows: 1

   * - figure
     - ``trf_port``
     - ``tolosar_trf``
   * - setup slack, slow (ns)
     - +0.323
     - +0.412
   * - hold slack, fast (ns)
     - +0.076
     - +0.106
   * - static IR drop
     - 0.095%
     - 0.112%
   * - power of the workload window (mW)
     - 46.8
     - 202.2 (four partitions included)
   * - coverage, lines / branches
     - 99.2% / 96.2%
     - 99.4% / 98.2%
   * - mutants, all / control
     - 93% / 80%
     - 90% / 85%
   * - DRC
     - main and extra rules, 1,386 s
     - main rules only (``extra_rules = false``, as at a release)

The project's checks on the same layouts met all 71 figures (``make checks``), and the four-state reset check and
the scan shift through all 19 chains passed. A clean clone ran ``.ci/run`` in 14 min 56 s with every step passing.

Not run or not judged: the kit's extra DRC rules on the top's whole die, the stricter antenna deck of the closing
notes on the top's GDS, and metal density. Power and IR take the SRAMs' and, at the top, the partition's power from
Liberty, so they are estimates.
