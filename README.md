# Tolosar-TRF

Tolosar-TRF is the trace trigger and compression filter of the emulator's trace-capture chip. It takes four streams
of 64-bit bus transactions from the probe receiver, keeps those that match programmed comparators as compressed
records in one circular buffer per port, freezes every buffer a programmed time after a trigger, and drains the
buffers to the host bridge. It is built in IHP SG13G2 at 155 MHz (slow corner, 1.08 V, 125 C) as one hardened port
partition (`trf_port`, placed four times) under a top level (`tolosar_trf`), on a die of 3741.48 x 2494.32 um.

<img src="doc/images/tolosar_trf_routed.png" alt="Routed top level" width="480">

**Release 1.0.** The release run (`make signoff SIGNOFF_ARGS=--release`, from a clean checkout of commit f41ac79 with
an empty build folder) gave SIGNOFF PASS under the release bars for `trf_port` and then for `tolosar_trf`, and the
exception check, the project's 85 checks, the four-state reset check, the scan shift simulation, the clock phase runs,
the timestamp's unit bench and the strict antenna deck all passed. `signoff/pending` is empty. The record is
`runs/release-1.rst`. The same run on commits 13333a0 and 23d6a6d, after the build folder was lost with the
machine, wrote the same layouts and figures and passed again (`runs/signoff-4.rst`).

**Since the release.** The flow now estimates and extracts each corner's wires as sign-off reads them (12% more wire
capacitance at the slow corner, 12% less at the fast one, and the kit's via resistance), and the top's repairs may
spend its strip's free area on speed (`runs/route-4.rst`). The flow's setup figures now lie within 0.006 ns of
sign-off's, against 0.283 ns at the top before. `make signoff` on commit 591cfbf gave SIGNOFF PASS for both levels in
whole runs, with all 90 project checks and the strict antenna deck passing, and the top's setup margin went from
+0.086 to +0.206 ns (`runs/signoff-5.rst`). These runs did not use the release bars, and no new release was cut: the
hand-off views listed in the integration notes and the pictures are still those of release 1.0.

## Targets and results

The release column is from the release run of commit f41ac79, the main column from the whole runs of commit 591cfbf
(`runs/signoff-5.rst`, not under the release bars): sign-off figures from each run's two sign-off runs, the others
from the project's checks in the same run.

| target | limit | release 1.0, f41ac79 | main, 591cfbf (signoff-5) | from |
|---|---|---|---|---|
| port throughput (`bench_port_rate_permille`) | >= 1000 | 1000 | 1000 | sign-off bench, workload run |
| readout rate (`bench_readout_rate_permille`) | >= 1000 | 1000 | 1000 | sign-off bench, workload run |
| freeze latency (`bench_freeze_latency_cycles`) | <= 12 cycles | 9 | 9 | sign-off bench, workload run |
| die area, `tolosar_trf` / `trf_port` | <= 9,450,000 / 2,030,000 um2 | 9,332,448 / 1,992,540 um2 | the same | sign-off |
| setup, slow / hold, fast, `trf_port` | >= 0 | +0.701 / +0.069 ns | +0.563 / +0.083 ns | sign-off |
| setup, slow / hold, fast, `tolosar_trf` (partitions by their views) | >= 0 | +0.086 / +0.155 ns | +0.206 / +0.118 ns | sign-off |
| setup / hold, top timed flat with its partitions, func, slow | >= 0 | +0.074 / +0.311 ns | +0.200 / +0.310 ns | checks |
| setup / hold, flat, func, fast | >= 0 | +2.337 / +0.095 ns | +2.333 / +0.068 ns | checks |
| setup / hold, flat, shift, worst of both corners | >= 0 | +2.178 / +0.096 ns | +2.172 / +0.068 ns | checks |
| clock-path transition at every tree pin, slow, partition / top | <= 0.25 ns | 0.168 / 0.184 ns | 0.201 / 0.164 ns | checks |
| insertion delay clk_src / clk_div2 / clk_div4, slow | <= 5.1 ns | 2.99 / 3.28 / 3.17 ns | 3.12 / 3.24 / 3.10 ns | checks |
| insertion split, top / partition, slow | 2.0 / 2.8 ns | 1.06 / 1.90 ns | 1.09 / 1.95 ns | checks |
| skew per domain in each partition, slow | <= 0.6 ns | 0.12 ns worst | 0.14 ns worst | checks |
| skew across levels, clk_src / clk_div2 / clk_div4, slow | <= 0.8 ns | 0.18 / 0.21 / 0.03 ns | 0.24 / 0.25 / 0.02 ns | checks |
| related-clock skew at crossing flops in u_port0..3, slow | <= 0.6 ns | 0.285 / 0.267 / 0.316 / 0.247 ns | 0.127 / 0.154 / 0.133 / 0.139 ns | checks |
| the same, fast | <= 0.6 ns | 0.110 / 0.104 / 0.119 / 0.099 ns | 0.067 / 0.075 / 0.069 / 0.070 ns | checks |
| crossings between u_port0..3 and the top, slow | <= 0.8 ns | 0.166 / 0.179 / 0.149 / 0.189 ns | 0.231 / 0.212 / 0.222 / 0.233 ns | checks |
| exceptions among clk_src, clk_div2, clk_div4 | none | none of 17 in 4 modes | none of 17 in 4 modes | exception check |
| divider phase after every rst_n release | held | held, RTL and final netlists | held, RTL and final netlists | clock phase runs |
| utilization of the partitions | 62% | 63.0% | 62.4% | checks |
| channels between partitions | <= 40 um | 20 um | 20 um | checks |
| keep-out 200 x 200 um | nothing inside | 5.0 um clear at both levels | 5.0 um clear at both levels | checks |
| static IR drop, partition / top | <= 1.5% each | 0.163% / 0.110% | 0.112% / 0.132% | sign-off (estimates: SRAM and partition power from Liberty) |
| DRC, LVS and antennas | clean | clean at both levels, with the kit's extra rules | clean at both levels, the top without the extra rules | sign-off |
| strict antenna deck on the top's GDS | ratio <= 220 | no item | no item | checks |
| coverage, lines / branches, top | 90% | 99.4% / 98.2% | 99.4% / 98.2% | sign-off |
| mutants, all / control draw | 85% / 70% | top 90% / 90%, partition 97% / 85% | top 90% / 95%, partition 96.7% / 85% | sign-off |
| cells, four partitions and the top | about 133,000 | 123,914 synthesized at 18 comparators | the same netlists | synthesis |

Power is estimated at 212 mW for the block (49.3 mW for each partition) over the bench's workload run in release 1.0,
and at 207 mW (48.0 mW) on main (signoff-5).

## Closed and open

Closed: the specification, the reference model, the RTL at full size (frozen at commit 9559014, unchanged since),
the testbench with the review's cases, the constraints by mode with the clock-path limit, the flow from synthesis to
GDS at both levels on an outline solved from the partition's core area, the scan chains, equivalence of the final
netlists, the project's checks, the hand-off views with stand-alone constraints and the integration notes,
release 1.0 with a passing sign-off of both levels, and the flow's wires by corner as sign-off reads them.

Open, and written down in the run records:

- Release 1.0's top setup margin is thin (+0.086 ns), because the flow had timed the slow corner on nominal wires
  and a tenth of the kit's via resistance, which also went into the partition's timing views (route-4). Main reads
  +0.206 ns, but is not released: the release bars, the hand-off views and their comparison have not been run on it.
- On main the flat fast-corner hold margin fell from +0.095 to +0.068 ns, on a scan hop from `clk_src` to `clk_div2`
  inside a partition with no logic between (route-4); it stays above the +0.053 ns floor of the closure work.
- Sign-off keeps nine mutants as survivors in the release draw of commit 23d6a6d, and eight in the draw of signoff-5
  (partition 7 was not drawn). The top's half-rate enable stage
  (14), the timestamp's middle carry (16) and the ranker's record counter past saturation (partition 7) are caught
  only by the project's clock phase runs and the unit benches of the timestamp and the event counter, which sign-off
  does not count. Five are equivalent and one (partition 99) only moves a write by a cycle that the specification
  leaves free, by arguments from reading the RTL, not by proof (signoff-3, signoff-4). The draw moved after the
  release with the RTL unchanged. The release's control draw held a survivor (top 111, the wrapped flag of a buffer
  filled exactly) that the captures of exactly 511, 512 and 513 words added in commit 1eb3284 now catch, and that no
  later draw held (release-1).
- Power and static drop rest on the SRAMs' Liberty and, at the top, on the partition's own run, so they are
  estimates. Density was not checked.
- The related-clock skew at crossing flops inside a partition rose to 0.25 to 0.32 ns on the longer band in release
  1.0 (limit 0.6); on main it is 0.13 to 0.15 ns.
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
