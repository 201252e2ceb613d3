# Tolosar-TRF

Tolosar-TRF is the trace trigger and compression filter of the emulator's trace-capture chip. It takes four streams
of 64-bit bus transactions from the probe receiver, keeps those that match programmed comparators as compressed
records in one circular buffer per port, freezes every buffer a programmed time after a trigger, and drains the
buffers to the host bridge. It is built in IHP SG13G2 at 155 MHz (slow corner, 1.08 V, 125 C) as one hardened port
partition (`trf_port`, placed four times) under a top level (`tolosar_trf`), on a die of 3673.44 x 2448.96 um.

<img src="doc/images/tolosar_trf_eco_routed.png" alt="Routed top level of release 1.3, the ECO's cells marked" width="480">

**Release 1.3** is commit bc22014. It lets comparators 16 and 17 of every port take part in a trigger, through one new
register per trigger level (`LEVEL_MASK_EXT`, `doc/interface.rst`), made as a functional ECO on release 1.2's routed
top: `rtl/`, `tb/`, `model/`, the constraints and the flow stay at release 1.2, the RTL and bench changes are patches
in `eco/`, and `make eco` patches the top's final database (plan, Release 1.3). Its release run (`make signoff
SIGNOFF_ARGS=--release`, from a clean checkout with an empty build folder, 69 minutes) gave SIGNOFF PASS under the
release bars for `trf_port`, `tolosar_trf` (release 1.2's top, rebuilt to the same DEF) and `tolosar_trf_eco` (the
ECO's top), and the exception check, the project's checks on both tops, the reset check, the scan shift with the
ECO's chain report, the clock phase runs, both unit benches and the strict antenna deck on both tops all passed. The
record check compared against `runs/signoff.csv`, renewed by a whole `--record` run. `make handoff handoff-compare`
built the views from the ECO's top, and their stand-alone timing lay within 0.89% of sign-off's.
`signoff/pending` is empty. The record is `runs/release-1.3.rst`; the picture above is the ECO's routed top with the
cells that it added marked.

**Release 1.2** is commit 25b646f (`runs/release-1.2.rst`), **release 1.1** commit b346add (`runs/release-1.1.rst`) and
**release 1.0** commit f41ac79 (`runs/release-1.rst`), each buildable from its own commit; release 1.3's checkout
also rebuilds release 1.2's layouts, whose final DEF hashes the ECO checks before it starts. Erratum for 1.0: its
partition timing views were written with nominal wire capacitance at every corner; timed again with each corner's
wires it still meets every timing target (`doc/integration.rst`, Changes since release 1.0). A chip moving from 1.1 to
1.2 takes a new outline and new pin positions, and from 1.2 to 1.3 new views of the top with the same outline and
pins (Changes since release 1.2).

Sign-off draws its mutants afresh in every run, so the mutant figures move between runs of one commit; those below are
the release run's own. Density was not checked: the block carries no fill, and the kit's density rules judge a
layout after fill, which the chip adds over the whole die.

## Targets and results

All figures are from the release run of commit bc22014 (`runs/release-1.3.rst`): sign-off figures from its sign-off
runs, the others from the project's checks in the same run. The top's figures are the ECO's top's; the partition's
are those of release 1.2's layout, which release 1.3 keeps.

| target | limit | release 1.3, bc22014 | from |
|---|---|---|---|
| port throughput (`bench_port_rate_permille`) | >= 1000 | 1000 | sign-off bench, workload run |
| readout rate (`bench_readout_rate_permille`) | >= 1000 | 1000 | sign-off bench, workload run |
| freeze latency (`bench_freeze_latency_cycles`) | <= 12 cycles | 9 | sign-off bench, workload run |
| die area, `tolosar_trf` / `trf_port` | <= 9,450,000 / 2,030,000 um2 | 8,996,108 / 1,914,130 um2 | sign-off |
| setup, slow / hold, fast, `trf_port` | >= 0 | +0.480 / +0.081 ns | sign-off |
| setup, slow / hold, fast, top (partitions by their views) | >= 0 | +0.072 / +0.123 ns | sign-off |
| setup / hold, top timed flat with its partitions, func, slow | >= 0 | +0.124 / +0.261 ns | checks |
| setup / hold, flat, func, fast | >= 0 | +2.271 / +0.086 ns | checks |
| setup / hold, flat, shift, worst of both corners | >= 0 | +1.860 / +0.056 ns | checks |
| clock-path transition at every tree pin, slow, partition / top | <= 0.25 ns | 0.198 / 0.161 ns | checks |
| insertion delay clk_src / clk_div2 / clk_div4, slow | <= 5.1 ns | 3.82 / 3.67 / 3.58 ns | checks |
| insertion split, top / partition, slow | 2.0 / 2.8 ns | 1.12 / 2.55 ns | checks |
| skew per domain in each partition, slow | <= 0.6 ns | 0.19 ns worst | checks |
| skew across levels, clk_src / clk_div2 / clk_div4, slow | <= 0.8 ns | 0.38 / 0.20 / 0.03 ns | checks |
| related-clock skew at crossing flops in u_port0..3, slow | <= 0.6 ns | 0.130 / 0.152 / 0.130 / 0.150 ns | checks |
| the same, fast | <= 0.6 ns | 0.061 / 0.056 / 0.062 / 0.055 ns | checks |
| crossings between u_port0..3 and the top, slow | <= 0.8 ns | 0.237 / 0.288 / 0.342 / 0.301 ns | checks |
| exceptions among clk_src, clk_div2, clk_div4 | none | none of 30 in 6 modes (both modes of the partition and of each top) | exception check |
| divider phase after every rst_n release | held | held, RTL and final netlists of both tops | clock phase runs |
| utilization of the partitions | 62% | 63.6% | checks |
| channels between partitions | <= 40 um | 20 um | checks |
| keep-out 200 x 200 um | nothing inside | 5.0 um clear in the partition, 5.17 um at the top | checks |
| static IR drop, partition / top | <= 1.5% each | 0.102% / 0.149% | sign-off (estimates: SRAM and partition power from Liberty) |
| DRC, LVS and antennas | clean | clean at every level; the partition without the kit's extra rules, release 1.2's top with them and its partitions as black boxes, the ECO's top with them in the record run | sign-off |
| strict antenna deck on the top's GDS | ratio <= 220 | no item, on both tops | checks |
| ECO: release 1.2's cells moved / resized | 0 / 0 | 0 / 0 (741 cells added, 234 removed, 2,206 nets rerouted) | sign-off `frozen` |
| coverage, lines / branches, top | 90% | 99.4% / 98.2% | sign-off |
| mutants, all / control draw | 85% / 70% | top 93.3% / 95%, the ECO's top alike, partition 93.3% / 85% | sign-off |
| hand-off timed alone against sign-off | within 2% | 12 figures, 0.89% at most | hand-off comparison |
| cells, four partitions and the top | about 133,000 | 103,705 synthesized at 18 comparators | synthesis |

Power is estimated at 148.0 mW for the block (33.0 mW for each partition) over the bench's workload run.
`make measure-units` divides the partition's power by unit and class and its wire by unit (`runs/release-1.2.rst`).

## Closed and open

Closed: the specification, the reference model, the RTL at full size (frozen at commit 9559014, changed since only
for the word queue's clock gates of release 1.2), the testbench with the review's cases, the constraints by mode with
the clock-path limit, the flow from synthesis to GDS at both levels on an outline solved from the partition's core
area, the partition's placement by unit guides, the scan chains, equivalence of the final netlists, the project's
checks, the hand-off views with stand-alone constraints and the integration notes, releases 1.0 (with its erratum),
1.1 and 1.2, each with a passing sign-off of both levels under the release bars, and release 1.3, the ECO for
comparators 16 and 17, with a passing sign-off of the partition, release 1.2's top and the ECO's top.

Open, and written down in the run records:

- The ECO's incremental detailed routing moved the wires of 2,206 nets, where the patch and its repairs changed 847,
  clock nets among them, and the top's wire grew by 84 mm. Routing only the changed nets with every other net held as
  special wiring was tried outside the flow: it routed 538 of 847, because 309 nets have pins under held wires, and
  letting the nets over those pins move routed all 847 and moved 244 others. It is not yet part of the flow
  (`runs/eco-1.rst`).
- The ECO's setup margin at the slow corner is +0.072 ns by the views and +0.124 ns flat (release 1.2: +0.304 and
  +0.482 ns), on the copied cones of the read multiplexer and the trigger enable.
- The ECO matches nets by their values over random patterns and their leaves; a false match is possible in principle
  and is caught only by the equivalence check of the final netlist, which passed.
- The main DRC rules could not run alone on the top's whole die, because sign-off runs the extra rules with them on any top under 10,000 cells (tool). The whole-die run with both killed the main rules' front end for memory (exit -9 at `GFil.d`); the six extra-rule parts and the wells were clean, and the back end listed 8,192 off-grid Metal1 pin markers, all inside the kit's SRAMs, which sign-off's own runs take as black boxes (`runs/release-1.2.rst`). Not repeated for release 1.3.
- The flat fast-corner hold margin is +0.056 ns in shift mode, at the top's `readout_data[30]` output against its
  budget, and +0.086 ns in functional mode, on a scan hop inside a partition.
- Mutants surviving the release run's draws: partition 8, 27, 93, 98 and 99, top 14, 16 and 105, and on the ECO's top the same 14, 16 and 105 (top 13 and 102 set aside by sign-off). They are answered by the project's unit benches of the event
  counter and the timestamp, by the clock phase runs, and by arguments from reading the RTL, not by proof. Sign-off's
  draw put no mutant in the ECO's new lines; the bench's new checks were each seen to fail on a deliberately broken
  copy instead.
- Power and static drop rest on the SRAMs' Liberty and, at the top, on the partition's own run, so they are
  estimates. Density was not checked (above).
- The guided placement saves no power against the placer's own arrangement of the gated netlist (33.04 against 33.06
  mW) and has 1.8% more wire; all of release 1.2's power saving comes from the gating. The flat check and sign-off
  differ by the extraction of the top's wires, and the hand-off's hold figures by the register that each port budget
  counts from (both traced in `runs/release-1.2.rst`).
- The partition's input registers (`freeze_in`, `timestamp_in`) have no guide and sit by their loads, up to 1.86 mm
  from their pins; the freeze input takes 0.78 ns there, inside its cycle.
- The timing views leave out the APB handshake bounds, which lie inside the block (integration notes, What the
  timing views leave out).
- Bench judgement calls: one presetn pass slows clk_src to 30 ns mid-run, the queue-fill checks under overload are
  statistical, and from a random start state the bench gives a first reset pulse before the real one. The core cycle
  in which a mask write completes cannot be seen at the pins, so a match in that very cycle is not tested.

## Building and testing

The test command is `make ci`, which `.ci/run` calls on a clean checkout. It runs the sign-off command's function
checks with coverage and mutants at both levels and on the ECO's configuration, the flow at full size to GDS at both
levels and the ECO through routing, the early and layout sign-off checks (with the ECO's `frozen` check), the layout
and scan targets, the equivalence of the last netlists and of the ECO's netlist with the patched RTL, the ECO's scan
shift and list of swept gates, the project's checks and the Python tests.

`make signoff` rebuilds both levels from their synthesized netlists to GDS and the ECO on the top, runs the sign-off
command on the partition, the top and the ECO's top (`SIGNOFF_ARGS=--release` for the release bars), then the
exception check, the project's checks on both tops with the four-state reset check, the scan shift simulation, the
clock phase runs and the ECO's new paths, the unit benches of the timestamp and the event counter, and the strict
antenna deck on both tops. It runs outside CI. `make eco` builds the ECO alone. `make handoff` writes the views that
chip integration takes, from the ECO's top (`HANDOFF_TOP=build/tolosar_trf` gives release 1.2's), and
`make handoff-compare` times them alone against the sign-off report (`doc/integration.rst`).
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
| `flow/` | the layout flow, one Tcl script per stage, the floorplan numbers, the ECO, the hand-off scripts and layout checks |
| `eco/` | the release 1.3 patches of the RTL, testbench and model, and release 1.2's final DEF hashes |
| `signoff/` | the locked limits, the sign-off configurations, the pending list and the project's own checks |
| `doc/` | the plan, the interface specification, the design review and the integration notes |
| `runs/` | the table of runs and a record of each run that decided something |
| `tests/` | Python tests; inputs the project writes are in `tests/cases/` |
| `tools/` | everything that names the team's tools |
