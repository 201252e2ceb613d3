signoff-1: first whole sign-off runs
====================================

The partition (route-2 layout) and the top (route-1 top on the route-2 partition views) each went through a whole
run of the sign-off command in both modes.

Partition
---------

Passed: lock, design, size, placement, structure, grid, antenna, crossings, macros, equiv, parasitics, corners,
electrical, slack, rtl, exceptions, constrained, clocks, sdc, routing, LVS and DRC (main and extra rules, 1,351 s).
Setup slack at the slow corner is +0.323 ns and hold at the fast corner +0.076 ns, both recorded in
``runs/signoff.csv``.

::

  PASS  slack        39 of 39 items passed
  PASS  lvs          11 of 11 items passed
  PASS  drc          3 of 3 items passed, 1351 s

Bench, coverage, mutants, gatesim, power and IR could not build the bench. The testbench in the work tree was being
extended at the time and did not compile in the simulator that sign-off builds with. Those checks were run again on
the committed bench (signoff-2).

Top
---

Passed: lock, size, design, structure, crossings, antenna, placement, equiv, parasitics, electrical, corners, slack,
rtl, clocks, constrained, exceptions, sdc, routing, power. It failed:

::

  FAIL  grid    connected/VDD: 2000 pins and shapes are cut off: u_port3/VDD, u_port2/VDD, ...
  FAIL  macros  supply/trf_port: u_port0/VDD does not reach the grid of VDD, ...
  FAIL  lvs     opens: VDD is in 6 pieces, VSS is in 5 pieces
  ERROR ir      VDD is not in one piece; see the check grid

The partitions' TopMetal1 straps were joined to each other and to the top only by the chip's TopMetal2, as the
plan had it. The sign-off limits give the top TopMetal1 as its highest supply layer, so the top must join them itself:
its TopMetal1 straps now run over the partitions' straps at the same positions, with east-west straps in the
channels (signoff-2). The LVS of the top also asked for a passing run of the partition on the same GDS, which had
not finished when the top's run started.
