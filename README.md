# Tolosar-TRF

Tolosar-TRF is the trace trigger and compression filter of the emulator's trace-capture chip. It takes four streams
of 64-bit bus transactions from the probe receiver, keeps those that match programmed comparators as compressed
records in one circular buffer per port, freezes every buffer a programmed time after a trigger, and drains the
buffers to the host bridge. It is built in IHP SG13G2 at 155 MHz (slow corner, 1.08 V, 125 C) as one hardened port
partition (`trf_port`, placed four times) under a top level (`tolosar_trf`), on a die of 3741.48 x 2494.32 um.

<img src="doc/images/tolosar_trf_routed.png" alt="Routed top level of release 1.1" width="480">

**Release 1.1** is commit b346add. Its release run (`make signoff SIGNOFF_ARGS=--release`, from a clean checkout with
an empty build folder) gave SIGNOFF PASS under the release bars for `trf_port` and then for `tolosar_trf`, and the
exception check, the project's 90 checks (the four-state reset check, the scan shift, the clock phase runs and both
unit benches among them) and the strict antenna deck all passed. `make handoff handoff-compare` in the same checkout
built the hand-off views, and their stand-alone timing lay within 2% of sign-off's. `signoff/pending` is empty. The
record is `runs/release-1.1.rst`; the picture above is the routed top of that run.

**Release 1.0** is commit f41ac79 (`runs/release-1.rst`). Erratum: its partition timing views, and with them the top's
sign-off and the block's timing views, were written with nominal wire capacitance at every corner and a tenth of the
kit's via resistance. Timed again with each corner's wires, 1.0 still meets every timing target, and a chip that keeps it
replaces its six timing views (`doc/integration.rst`, Changes since release 1.0; `runs/release-1.1.rst`).

Sign-off draws its mutants afresh in every run, so the mutant figures move between runs of one commit; those below are
the release run's own draw. Density was not checked: the block carries no fill, and the kit's density rules judge a
layout after fill, which the chip adds over the whole die.

## Targets and results

All figures are from the release run of commit b346add (`runs/release-1.1.rst`): sign-off figures from its two
sign-off runs, the others from the project's checks in the same run.

| target | limit | release 1.1, b346add | from |
|---|---|---|---|
| port throughput (`bench_port_rate_permille`) | >= 1000 | 1000 | sign-off bench, workload run |
| readout rate (`bench_readout_rate_permille`) | >= 1000 | 1000 | sign-off bench, workload run |
| freeze latency (`bench_freeze_latency_cycles`) | <= 12 cycles | 9 | sign-off bench, workload run |
| die area, `tolosar_trf` / `trf_port` | <= 9,450,000 / 2,030,000 um2 | 9,332,448 / 1,992,540 um2 | sign-off |
| setup, slow / hold, fast, `trf_port` | >= 0 | +0.563 / +0.083 ns | sign-off |
| setup, slow / hold, fast, `tolosar_trf` (partitions by their views) | >= 0 | +0.206 / +0.118 ns | sign-off |
| setup / hold, top timed flat with its partitions, func, slow | >= 0 | +0.200 / +0.310 ns | checks |
| setup / hold, flat, func, fast | >= 0 | +2.333 / +0.068 ns | checks |
| setup / hold, flat, shift, worst of both corners | >= 0 | +2.172 / +0.068 ns | checks |
| clock-path transition at every tree pin, slow, partition / top | <= 0.25 ns | 0.201 / 0.164 ns | checks |
| insertion delay clk_src / clk_div2 / clk_div4, slow | <= 5.1 ns | 3.12 / 3.24 / 3.10 ns | checks |
| insertion split, top / partition, slow | 2.0 / 2.8 ns | 1.09 / 1.95 ns | checks |
| skew per domain in each partition, slow | <= 0.6 ns | 0.14 ns worst | checks |
| skew across levels, clk_src / clk_div2 / clk_div4, slow | <= 0.8 ns | 0.24 / 0.25 / 0.02 ns | checks |
| related-clock skew at crossing flops in u_port0..3, slow | <= 0.6 ns | 0.127 / 0.154 / 0.133 / 0.139 ns | checks |
| the same, fast | <= 0.6 ns | 0.067 / 0.075 / 0.069 / 0.070 ns | checks |
| crossings between u_port0..3 and the top, slow | <= 0.8 ns | 0.231 / 0.212 / 0.222 / 0.233 ns | checks |
| exceptions among clk_src, clk_div2, clk_div4 | none | none of 17 in 4 modes | exception check |
| divider phase after every rst_n release | held | held, RTL and final netlists | clock phase runs |
| utilization of the partitions | 62% | 62.4% | checks |
| channels between partitions | <= 40 um | 20 um | checks |
| keep-out 200 x 200 um | nothing inside | 5.0 um clear at both levels | checks |
| static IR drop, partition / top | <= 1.5% each | 0.112% / 0.132% | sign-off (estimates: SRAM and partition power from Liberty) |
| DRC, LVS and antennas | clean | clean at both levels; the partition without the kit's extra rules, the top with them and its partitions as black boxes | sign-off |
| strict antenna deck on the top's GDS | ratio <= 220 | no item | checks |
| coverage, lines / branches, top | 90% | 99.4% / 98.2% | sign-off |
| mutants, all / control draw | 85% / 70% | top 90% / 95%, partition 93.3% / 85% | sign-off |
| hand-off timed alone against sign-off | within 2% | 12 figures, 1.62% at most | hand-off comparison |
| cells, four partitions and the top | about 133,000 | 123,914 synthesized at 18 comparators | synthesis |

Power is estimated at 207 mW for the block (48.0 mW for each partition) over the bench's workload run.

## Closed and open

Closed: the specification, the reference model, the RTL at full size (frozen at commit 9559014, unchanged since),
the testbench with the review's cases, the constraints by mode with the clock-path limit, the flow from synthesis to
GDS at both levels on an outline solved from the partition's core area, with each corner's wires as sign-off reads
them, the scan chains, equivalence of the final netlists, the project's checks, the hand-off views with stand-alone
constraints and the integration notes, release 1.0 and its erratum, and release 1.1 with a passing sign-off of both
levels under the release bars.

Open, and written down in the run records:

- The kit's extra DRC rules ran clean on the top's whole merged GDS of release 1.1, in a run of the DRC alone, and so
  did the main rules' back end and wells; the main rules' front end was killed for memory in that run and did not
  finish on the whole die. It passed on the top with the partitions as black boxes, and on the partition, in the
  release run (`runs/release-1.1.rst`).
- The flat fast-corner hold margin is +0.068 ns, on a scan hop from `clk_src` to `clk_div2` inside a partition with
  no logic between (route-4); it stays above the +0.053 ns floor of the closure work.
- Nine mutants survive the release run's draw: partition 7, 27, 93, 98 and 99 and top 13, 14, 16 and 104 (top 101
  set aside by sign-off). Partition 7 and top 14 and 16 are caught only by the project's unit benches of the event
  counter and the timestamp and by the clock phase runs, which sign-off does not count. Partition 27, 93 and 98 and
  top 13 and 104 are equivalent and partition 99 only moves a write by a cycle that the specification leaves free,
  by arguments from reading the RTL, not by proof (signoff-3, signoff-4).
- Power and static drop rest on the SRAMs' Liberty and, at the top, on the partition's own run, so they are
  estimates. Density was not checked (above).
- The partition places no unit in a region of its own, and the word queue lies at the band's west end, far from the
  drain at the east edge (the placed picture in `doc/images`).
- The timing views leave out the APB handshake bounds, which lie inside the block (integration notes, What the
  timing views leave out).
- Bench judgement calls: one presetn pass slows clk_src to 30 ns mid-run, the queue-fill checks under overload are
  statistical, and from a random start state the bench gives a first reset pulse before the real one.

## Building and testing

The test command is `make ci`, which `.ci/run` calls on a clean checkout. It runs the sign-off command's function
checks with coverage and mutants, the flow at full size to GDS at both levels, the early and layout sign-off checks,
the layout and scan targets, the equivalence of the last netlists, the project's checks and the Python tests.

`make signoff` rebuilds both levels from their synthesized netlists to GDS, runs the sign-off command on the partition
and on the top (`SIGNOFF_ARGS=--release` for the release bars), then the exception check, the project's checks, the
four-state reset check, the scan shift simulation, the clock phase runs, the unit benches of the timestamp and the
event counter, and the strict antenna deck. It runs outside CI. `make handoff` writes the views that chip
integration takes, and `make handoff-compare` times them alone against the sign-off report (`doc/integration.rst`).
`make erratum-1.0` rebuilds release 1.0 from its commit and times it with each corner's wires (`runs/release-1.1.rst`);
it needs the repository's history.

The project needs the PDK in `$PDK_ROOT/ihp-sg13g2`, OpenROAD, OpenSTA, KLayout, Verilator, Python 3 with pytest, the
sign-off command `signoff`, and the team's synthesis, layout, simulation and equivalence tools. `tools/README.rst`
names those four, with their versions and the step each one runs.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `trf_pkg.sv` holds the sizes |
| `tb/` | the top-level testbench with its clock phase check, the reset check, scan shift, timestamp and event counter unit benches, the clock-gate model for simulation |
| `model/` | the Python reference model, record decoder and readout checker |
| `constraints/` | SDC for each level and mode |
| `flow/` | the layout flow, one Tcl script per stage, the floorplan numbers, the hand-off scripts and layout checks |
| `signoff/` | the locked limits, the sign-off configurations, the pending list and the project's own checks |
| `doc/` | the plan, the interface specification, the design review and the integration notes |
| `runs/` | the table of runs and a record of each run that decided something |
| `tests/` | Python tests; inputs the project writes are in `tests/cases/` |
| `tools/` | everything that names the team's tools |
