release-1.1: release 1.1, and the erratum of release 1.0
========================================================

``make signoff SIGNOFF_ARGS=--release`` from a clean clone of commit b346add, with an empty build folder and an empty
home folder. It synthesized both levels, laid them out to GDS, ran sign-off with the release bars on the partition
and then on the top, then the exception check, the project's checks with the reset check, the scan shift, the clock
phase runs and both unit benches, and last the strict antenna deck on the top's GDS. It took 44 minutes and exited 0.

::

  SIGNOFF PASS trf_port: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS tolosar_trf: 31 passed; not applicable: frozen, rebuilt, faults
  exceptions: PASS, 17 exceptions in 4 modes, none among related clocks and each with a written reason
  90 met, 1 for information, 0 pending, 0 missed, 0 could not run
  antenna_strict: PASS: 0 items, metal ratios up to 220 may stand, report build/checks/antenna/antenna_strict.lyrdb, 914 s

Both sign-off runs compared their figures with ``runs/signoff.csv`` (signoff-5) and found them within 2% (``record``,
21 of 21 items at each level), so the file was not renewed. The final DEFs have the hashes of signoff-5 (sha256
``035a187f390a`` for ``trf_port``, ``01afbc731753`` for ``tolosar_trf``): the release commit adds only records to
signoff-5's commit 591cfbf. ``signoff/pending`` is empty.

.. list-table::
   :header-rows: 1

   * - figure
     - release-1 (f41ac79)
     - signoff-5 (591cfbf)
     - release-1.1 (b346add)
   * - setup, slow, ``trf_port`` / ``tolosar_trf``
     - +0.701 / +0.086 ns
     - +0.563 / +0.206 ns
     - +0.563 / +0.206 ns
   * - hold, fast, ``trf_port`` / ``tolosar_trf``
     - +0.069 / +0.155 ns
     - +0.083 / +0.118 ns
     - +0.083 / +0.118 ns
   * - flat setup / hold, func, slow
     - +0.074 / +0.311 ns
     - +0.200 / +0.310 ns
     - +0.200 / +0.310 ns
   * - flat hold, func and shift, fast
     - +0.095 / +0.096 ns
     - +0.068 / +0.068 ns
     - +0.068 / +0.068 ns
   * - die, ``trf_port`` / ``tolosar_trf``
     - 1,992,540 / 9,332,448 um2
     - the same
     - the same
   * - cell area, ``trf_port`` / ``tolosar_trf``
     - 809,090 / 159,836 um2
     - 801,098 / 161,874 um2
     - 801,098 / 161,874 um2
   * - partition utilization
     - 63.0%
     - 62.4%
     - 62.4%
   * - static IR drop, ``trf_port`` / ``tolosar_trf``
     - 0.163 / 0.110%
     - 0.112 / 0.132%
     - 0.112 / 0.132%
   * - power, ``trf_port`` / ``tolosar_trf`` (estimate)
     - 49.3 / 212 mW
     - 48.0 / 207 mW
     - 48.0 / 207 mW
   * - clock-path transition, slow, partition / top
     - 0.168 / 0.184 ns
     - 0.201 / 0.164 ns
     - 0.201 / 0.164 ns
   * - insertion delay ``clk_src`` / ``clk_div2`` / ``clk_div4``, slow
     - 2.99 / 3.28 / 3.17 ns
     - 3.12 / 3.24 / 3.10 ns
     - 3.12 / 3.24 / 3.10 ns
   * - related-clock skew at crossing flops, ``u_port0..3``, slow
     - 0.285 / 0.267 / 0.316 / 0.247 ns
     - 0.127 / 0.154 / 0.133 / 0.139 ns
     - 0.127 / 0.154 / 0.133 / 0.139 ns
   * - coverage, lines / branches, ``trf_port`` / ``tolosar_trf``
     - 99.2 / 96.2%, 99.4 / 98.2%
     - the same
     - the same
   * - mutants, all / control, ``trf_port`` / ``tolosar_trf``
     - 97 / 85%, 90 / 90%
     - 96.7 / 85%, 90 / 95%
     - 93.3 / 85%, 90 / 95%
   * - DRC, LVS, antennas
     - clean
     - clean
     - clean
   * - strict antenna deck, top
     - 0 items
     - 0 items
     - 0 items

Mutants
-------

Sign-off draws its mutants afresh in each run, so the figures move between runs of one commit with the RTL unchanged;
these are the release run's own. At both levels the draw passed its bars (85% of all, 70% of control). The survivors:

.. list-table::
   :header-rows: 1

   * - mutant
     - what it changes
     - how it is answered
   * - ``trf_port`` 7 (all)
     - ``!saturated`` stuck at 1 in the high half of the ranker's record counter
     - caught by the event counter's unit bench, which starts the count just short of its half carry and of
       saturation (signoff-4); sign-off does not count that bench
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
   * - ``tolosar_trf`` 13 (all)
     - the ranker's ``match_event`` in ``u_port3`` never reset
     - equivalent at the ports, by argument from the RTL (signoff-3)
   * - ``tolosar_trf`` 14 (all)
     - the half-rate enable stage of the top's clock gate group inverted
     - caught by the clock phase runs, which sign-off does not count
   * - ``tolosar_trf`` 16 (all)
     - one bit of the timestamp's middle-part carry compare inverted
     - caught by the timestamp's unit bench, which sign-off does not count; the top-level bench would need 2^32 cycles
   * - ``tolosar_trf`` 104 (control)
     - the second stage of the core reset synchronizer never reset
     - equivalent at the ports, by argument from the RTL (signoff-3)

Sign-off set aside top control mutant 101 by its own rule. The arguments are from reading the RTL, not from a proof.

Hand-off views timed alone
--------------------------

``make handoff handoff-compare`` in the same checkout after the release run built every view of both levels, and
timed the top in a plain OpenSTA session that read only the kit's Liberty and ``build/handoff``. The manifest names
commit b346add and the two final DEFs above. Worst slack against the release run's sign-off report of the top:

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup, sign-off / hand-off (ns)
     - hold, sign-off / hand-off (ns)
     - largest difference
   * - func, slow
     - +0.2059 / +0.2059
     - +0.4939 / +0.4939
     - 0.00%
   * - func, typical
     - +2.1338 / +2.1325
     - +0.2491 / +0.2504
     - 0.49%
   * - func, fast
     - +2.4807 / +2.4841
     - +0.1185 / +0.1197
     - 1.02%
   * - shift, slow
     - +2.1655 / +2.1655
     - +0.4178 / +0.4144
     - 0.83%
   * - shift, typical
     - +3.8651 / +3.8651
     - +0.2536 / +0.2508
     - 1.09%
   * - shift, fast
     - +4.8216 / +4.8216
     - +0.1195 / +0.1175
     - 1.62%

::

  HANDOFF COMPARE PASS: 12 figures within 2% of sign-off's

The hold differences are larger than release 1.0's (0.59% at most). Release 1.0's came from the reference register
of the port budgets, which the hand-off constraints fix for all corners where sign-off picks one for each corner; we
take that to be the cause here too, but did not trace these paths. The first run of the hand-off happened while the pictures of ``doc/images`` were redrawn in the same
checkout, so its manifest named ``b346add-dirty``. The manifest was then written again with the pictures restored;
no view was rebuilt and the comparison gave the same table.

Against release 1.0's hand-off, every file has a new hash. The abstract differs only in the pins' antenna areas, and
the constraints only in the reference registers; outline, pins, straps and keep-out are unchanged
(``doc/integration.rst``, Changes since release 1.0).

DRC of the top with the kit's extra rules
-----------------------------------------

The top has 9,869 cells beside its black boxes, under the 10,000 above which sign-off leaves the extra rules out of a
release, so the release run's own DRC of the top ran the kit's main and extra rules, with the partitions as black
boxes, and passed (``drc``, 3 of 3 items, 663 s). Its raw KLayout report of one extra-rule part held two ``M4.d``
markers (Metal4 area under 0.144 um2), both 0.104 um2, 0.4 and 1.3 um inside ``u_port0``'s west edge, which sign-off
did not count. Release 1.0's and signoff-5's top runs held one and two such markers.

To settle them, sign-off's DRC alone ran on the top's final GDS of the release run with ``extra_rules = true``
(``signoff run`` of a copy of the top's configuration, ``--only drc``, its own output folder). That run did not treat
the partitions as black boxes: it checked the whole merged die, 89 MB of GDS against 38 MB in the release run. Its
results, deck by deck:

.. list-table::
   :header-rows: 1

   * - deck
     - result on the whole die
     - time
   * - extra rules, all six parts
     - 0 markers in each
     - 43 to 156 minutes each, four decks at a time
   * - main rules, back end
     - 0 markers (corrected in release-1.2: the raw report holds 8,192 ``metal1_pin_Offgrid`` markers, all listed
       ones inside the kit's SRAMs, and sign-off judged none, since the run ended in an error)
     - 40 minutes
   * - main rules, wells
     - 0 markers
     - 8 minutes
   * - main rules, front end
     - not run: KLayout was killed for memory (exit -9) at rule ``GFil.d``, 25 minutes in, holding 11.7 GB while two
       extra-rule parts and the back end held most of the rest of the machine's 47 GB
     - \-

::

  ERROR drc          2 of 3 items passed, 9891 s
          error run: klayout exited with -9: ... Executing rule GFil.d; see .../drc/front.log
  SIGNOFF FAIL tolosar_trf (not signed off): 0 passed; failed: drc; not run: ... (the rest, by --only)

The extra rules are therefore clean on the whole die, the ``M4.d`` part among them. The two markers of the release
run are an effect of the black boxes: in the black-boxed copy each flagged polygon is a 0.2 x 0.52 um Metal4 patch of
the partition's via stack from its Metal3 pin up to Metal5, without the stack's via cells, while in the merged GDS the
same polygon, with the vias' Metal4 enclosures, measures 0.1449 um2 (read with KLayout's region merge at both
places). The front end of the main rules did not finish on the whole die; it passed on the top with the partitions as
black boxes in the release run, and on the partition's own GDS in its release run. A second run of the DRC alone
would take about three hours on this machine (the extra rules run again, since the top counts under 10,000 cells),
so it was not started; it stays open, in the README.

Erratum of release 1.0
----------------------

``make erratum-1.0`` on commit 3575e4a (``tools/erratum.sh``) rebuilt f41ac79 from its own files in
``build/erratum/src``. Both final DEFs had the hashes of release-1 (``7959ad86d77d``, ``6a86b278ea49``). The script
then wrote the partition's timing views again from 1.0's partition database with this commit's view script, one
corner a session, ran sign-off's timing checks (``--only slack,corners,electrical``) on 1.0's top with release 1.0's
views and with the rewritten ones, built the hand-off again on the rewritten views, timed each hand-off set alone
against the sign-off report of its own views, and ran this commit's flat-timing check on 1.0's two DEFs. It took
five minutes. Given commit 591cfbf in place of f41ac79 (with the folder set by ``ERRATUM_OUT``, commit e9e990b),
the script built that commit and stopped at the DEF hashes with exit 1.

Top, partitions by their views, worst setup / hold in ns:

.. list-table::
   :header-rows: 1

   * - mode, corner
     - release 1.0's views
     - rewritten views
   * - func, slow
     - +0.0857 / +0.5403
     - +0.0857 / +0.5403
   * - func, typical
     - +2.0895 / +0.3135
     - +2.0895 / +0.3135
   * - func, fast
     - +2.4337 / +0.1762
     - +2.4657 / +0.1762
   * - shift, slow
     - +2.1628 / +0.5296
     - +2.1628 / +0.5343
   * - shift, typical
     - +3.9249 / +0.2829
     - +3.9249 / +0.2829
   * - shift, fast
     - +4.8902 / +0.1554
     - +4.8902 / +0.1510

The left column equals release-1's sign-off figures. The top's worst paths lie in its own logic, which sign-off
extracts itself, so only paths through the partitions' boundary arcs moved.

Flat, with each corner's wires (the project's check, slow and fast corners), worst setup / hold in ns:

.. list-table::
   :header-rows: 1

   * - mode, corner
     - release-1's check
     - with each corner's wires
   * - func, slow
     - +0.074 / +0.311
     - +0.036 / +0.311
   * - func, fast
     - +2.337 / +0.095
     - +2.317 / +0.090
   * - shift, slow
     - \-
     - +2.157 / +0.311
   * - shift, fast
     - \-
     - +4.888 / +0.085

Release-1 gave shift only as its worst over both corners (+2.178 / +0.096). The flat setup figure ends at
``u_trigger_sequencer.trigger_time[31]`` on the path through ``_05703_`` that route-3 and route-4 describe. On that
path the flat check reads the launching clock 0.062 ns later, the capturing clock 0.039 ns later and the data path
0.028 ns longer than the top's sign-off, which gives +0.0857 ns there (the two reports' path listings); we did not
trace those differences further.

So release 1.0 meets every timing target on the corrected wires, flat and by views. The flat func setup margin at the
slow corner was +0.036 ns where release-1 wrote +0.074 ns, and the flat hold margin at the fast corner +0.085 ns
where it wrote +0.095 ns.

Hand-off. The rebuilt hand-off changed exactly the six timing views: the partition's three, which the rule copies,
and the top's three, which are written on them. The constraints were written again and came out with the same
hashes; the GDS, the abstract, the netlists and the parasitics were not touched. Each set, timed alone, passed
against its own sign-off report:

::

  handoff-1.0 against sign-off with release 1.0's views:   HANDOFF COMPARE PASS: 12 figures within 2% (largest 0.59%)
  handoff-corrected against sign-off with rewritten views: HANDOFF COMPARE PASS: 12 figures within 2% (largest 0.59%)

The comparison refuses a hand-off whose partition views differ from those that the sign-off report read, so release
1.0's hand-off was not compared with the corrected report directly; the step between the two reports above is its
error. Route-4 wrote that the hand-off views of 1.0 were not affected; that holds for the parasitics, which extract
afresh, and not for the timing views, which are copied from, or written on, the partition's views. The erratum in
``doc/integration.rst`` says what a chip that took release 1.0 does.

Not run
-------

- The partition's DRC with the kit's extra rules at the release: sign-off leaves them out of a release over 10,000
  cells. The partition's whole runs of signoff-5, on the same GDS, ran them and were clean.
- The front end of the kit's main DRC rules on the top's whole merged GDS (above).
- Density, at both levels: the block carries no fill, and the kit's density rules judge a filled layout; the chip's
  fill covers the block.
- Power and static drop rest on the SRAMs' Liberty and, at the top, on each partition's own run, so they are
  estimates.
- The erratum timed release 1.0 only; its DRC, LVS, function and the rest stand as release-1 wrote them.
