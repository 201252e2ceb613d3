# Tolosar-TRF

Tolosar-TRF is the trace trigger and compression filter of the emulator's trace-capture chip. It takes four streams
of 64-bit bus transactions from the probe receiver, keeps those that match programmed comparators as compressed
records in one circular buffer per port, freezes every buffer a programmed time after a trigger, and drains the
buffers to the host bridge. It is built in IHP SG13G2 at 155 MHz (slow corner, 1.08 V, 125 C) as one hardened port
partition (`trf_port`, placed four times) under a top level (`tolosar_trf`).

![Routed top level](doc/images/tolosar_trf_routed.png)

**Status: signed off at both levels.** A whole run of the sign-off command gave SIGNOFF PASS for `trf_port` and
then for `tolosar_trf` (which requires the partition's passing run), and the project's own checks, the four-state
reset check and the scan shift simulation all passed, on commit 9559014. `signoff/pending` is empty.

## Targets and results

All figures are from commit 9559014: sign-off figures from the whole runs recorded in `runs/signoff-2.rst` and
`runs/signoff.csv`, the others from the project's checks (`make checks`) on the same layouts.

| target | limit | measured | from |
|---|---|---|---|
| port throughput (`bench_port_rate_permille`) | >= 1000 | 1000 | sign-off bench, workload run |
| readout rate (`bench_readout_rate_permille`) | >= 1000 | 1000 | sign-off bench, workload run |
| freeze latency (`bench_freeze_latency_cycles`) | <= 12 cycles | 9 | sign-off bench, workload run |
| setup, slow / hold, fast, `trf_port` | >= 0 | +0.323 / +0.076 ns | sign-off |
| setup, slow / hold, fast, `tolosar_trf` (partition by its views) | >= 0 | +0.412 / +0.106 ns | sign-off |
| setup / hold, top timed flat with its partitions, func, slow | >= 0 | +0.334 / +0.292 ns | checks |
| setup / hold, flat, func, fast | >= 0 | +2.393 / +0.053 ns | checks |
| setup / hold, flat, shift, worst of both corners | >= 0 | +1.764 / +0.053 ns | checks |
| insertion delay clk_src / clk_div2 / clk_div4, slow | <= 5.1 ns | 3.33 / 3.22 / 3.12 ns | checks |
| insertion split, top / partition, slow | 2.0 / 2.8 ns | 0.98 / 2.29 ns | checks |
| skew per domain in each partition, slow | <= 0.6 ns | 0.20 ns worst | checks |
| skew across levels, clk_src / clk_div2 / clk_div4, slow | <= 0.8 ns | 0.26 / 0.07 / 0.02 ns | checks |
| related-clock skew at crossing flops in u_port0..3, slow | <= 0.6 ns | 0.123 / 0.130 / 0.139 / 0.126 ns | checks |
| the same, fast | <= 0.6 ns | 0.043 / 0.045 / 0.049 / 0.044 ns | checks |
| crossings between u_port0..3 and the top, slow | <= 0.8 ns | 0.248 / 0.261 / 0.245 / 0.257 ns | checks |
| the same, fast | <= 0.8 ns | 0.111 / 0.115 / 0.107 / 0.111 ns | checks |
| channel-table SRAM clock lead over its read registers | about 0.4 ns | 0.43 to 0.44 ns | flow report |
| utilization of the partitions | 62% | 63.0% | checks |
| channels between partitions | <= 40 um | 20 um | checks |
| keep-out 200 x 200 um | nothing inside | 5.1 um clear at both levels | checks |
| static IR drop, partition / top | <= 1.5% each | 0.095% / 0.112% | sign-off (estimates: SRAM and partition power from Liberty) |
| DRC and LVS | clean | clean at both levels (partition with the extra rules, top without) | sign-off |
| coverage, lines / branches | 90% | 99.4% / 98.2% | sign-off, top |
| mutants, top / partition draw | 85% / 70% | top 90% / 85%, partition 93% / 80% | sign-off |
| cells, four partitions and the top | about 133,000 | 120,597 synthesized at 18 comparators | synth-2 |
| outline | 3:2 | 3832.20 x 2554.80 um | flow |

The RTL of commit 9559014 is proposed for freeze. The outline that the plan's derivation gives at 62% partition
utilization is 3832.20 x 2554.80 um.

## Closed and open

Closed: the specification, the reference model and its cross-check against the RTL, the RTL at full size, the
testbench with the review's cases, the constraints by mode, the flow from synthesis to GDS at both levels, the scan
chains with their shift simulation, equivalence of the final netlists, the four-state reset check, the project's
sign-off checks and a passing sign-off of both levels.

Open and unchecked, as written in `runs/signoff-2.rst`:

- The top's DRC ran without the kit's extra rules, as at a release (the partition's ran with them). The strict
  antenna deck of the closing notes was not run on the top's GDS.
- The flat hold margin at the fast corner is small (+0.053 ns).
- Power and IR rest on the SRAMs' Liberty and on the partition's Liberty at the top, so they are estimates.
- Six partition mutants and three top mutants survive (listed in the sign-off reports); the bars are met.
- Clock-path slew is not limited in the constraints, so no project check measures it; sign-off's typical-corner
  clock-pin slew check passes.
- The hand-off SDCs source the sign-off command's helper for the port budgets.

## Building and testing

The test command is `make ci`, which `.ci/run` calls on a clean checkout. It runs the sign-off command's function
checks with mutants, the flow at full size to GDS at both levels, the early and layout sign-off checks, the layout
and scan targets, the equivalence of the last netlists, the project's checks and the Python tests.

`make signoff` rebuilds both levels from their synthesized netlists to GDS, runs the sign-off command on the partition
and on the top, then the project's checks, the four-state reset check and the scan shift simulation. It runs outside
CI. `make handoff` writes the views that chip integration takes (`doc/integration.rst`).

The project needs the PDK in `$PDK_ROOT/ihp-sg13g2`, OpenROAD, KLayout, Verilator, Python 3 with pytest, the
sign-off command `signoff`, and the team's synthesis, layout, simulation and equivalence tools. `tools/README.rst`
names those four, with their versions and the step each one runs.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `trf_pkg.sv` holds the sizes |
| `tb/` | the top-level testbench, the reset check bench, the scan shift bench, the clock-gate model for simulation |
| `model/` | the Python reference model, record decoder and readout checker |
| `constraints/` | SDC for each level and mode |
| `flow/` | the layout flow, one Tcl script per stage, the floorplan numbers, and layout checks |
| `signoff/` | the locked limits, the sign-off configurations, the pending list and the project's own checks |
| `doc/` | the plan, the interface specification, the design review and the integration notes |
| `runs/` | the table of runs and a record of each run that decided something |
| `tests/` | Python tests; inputs the project writes are in `tests/cases/` |
| `tools/` | everything that names the team's tools |
