# Tolosar-TRF

Tolosar-TRF is the trace trigger and compression filter of the emulator's trace-capture chip. It takes four streams
of 64-bit bus transactions from the probe receiver, keeps those that match programmed comparators as compressed
records in one circular buffer per port, freezes every buffer a programmed time after a trigger, and drains the
buffers to the host bridge. It is built in IHP SG13G2 at 155 MHz (slow corner, 1.08 V, 125 C) as one hardened port
partition (`trf_port`, placed four times) under a top level (`tolosar_trf`).

![Routed top level](doc/images/tolosar_trf_routed.png)

**Status: not signed off.** Both levels are routed to GDS and have been through whole sign-off runs; what is still
open is listed in `signoff/pending` and under "Open" below.

## Targets and results

Layout figures are from commit bf793ff (route-2 partition, top with the joined supply grid); the runs are recorded
in `runs/`. Sign-off figures come from the sign-off command, the others from the project's checks (`make checks`)
unless the row says otherwise.

| target | limit | measured | from |
|---|---|---|---|
| port throughput (`bench_port_rate_permille`) | >= 1000 | 1000 | sign-off bench, workload run |
| readout rate (`bench_readout_rate_permille`) | >= 1000 | 1000 | sign-off bench, workload run |
| freeze latency (`bench_freeze_latency_cycles`) | <= 12 cycles | 9 | sign-off bench, workload run |
| setup, slow corner, `trf_port` | >= 0 | +0.323 ns | sign-off, signoff-1 |
| hold, fast corner, `trf_port` | >= 0 | +0.076 ns | sign-off, signoff-1 |
| setup / hold, top timed flat with its partitions, func, slow | >= 0 | +0.330 / +0.289 ns | checks |
| setup / hold, flat, func, fast | >= 0 | +2.363 / +0.038 ns | checks |
| setup / hold, flat, shift, slow and fast | >= 0 | +1.755 / +0.038 ns worst | checks |
| insertion delay clk_src / clk_div2 / clk_div4, slow | <= 5.1 ns | 3.35 / 3.27 / 3.17 ns | checks |
| insertion split, top / partition, slow | 2.0 / 2.8 ns | 1.02 / 2.29 ns | checks |
| skew per domain in each partition, slow | <= 0.6 ns | 0.20 ns worst | checks |
| skew across levels, clk_src / clk_div2 / clk_div4, slow | <= 0.8 ns | 0.27 / 0.11 / 0.03 ns | checks |
| related-clock skew at crossing flops inside u_port0..3, slow | <= 0.6 ns | 0.120 / 0.142 / 0.127 / 0.124 ns | checks |
| the same, fast | <= 0.6 ns | 0.042 / 0.050 / 0.045 / 0.043 ns | checks |
| crossings between u_port0..3 and the top, slow | <= 0.8 ns | 0.248 / 0.259 / 0.251 / 0.251 ns | checks |
| the same, fast | <= 0.8 ns | 0.128 / 0.131 / 0.120 / 0.121 ns | checks |
| channel-table SRAM clock lead over its read registers | about 0.4 ns | 0.43 to 0.44 ns | flow report |
| utilization of the partitions | 62% | 63.0% | checks |
| channels between partitions | <= 40 um | 20 um | checks |
| keep-out 200 x 200 um | nothing inside | 5.1 um clear at both levels | checks |
| static IR drop, partition / top | <= 1.5% each | 0.088% / 0.109% | sign-off (estimates: partition power in the top from Liberty) |
| DRC and LVS, partition | clean | clean (main and extra rules) | sign-off, signoff-1 |
| mutants, top bench | 85% / 70% | 90% / 85% | sign-off, CI |
| cells, four partitions and the top | about 133,000 | 120,597 at 18 comparators | synth-2 |
| outline | 3:2 | 3832.20 x 2554.80 um | flow |

The RTL commit proposed for freeze is the one this README stands at. The outline that the plan's derivation gives
at 62% partition utilization is 3832.20 x 2554.80 um.

## Closed and open

Closed: the specification, the reference model and its cross-check against the RTL, the RTL at full size, the
testbench with the review's cases, the constraints by mode, the flow from synthesis to GDS at both levels, the scan
chains with their shift simulation, equivalence of the final netlists, the four-state reset check and the project's
sign-off checks, which all meet their limits.

Open:

- No whole sign-off run has yet passed at either level. The partition's last whole run passed every check but the
  bench-based ones, which could not build a bench that was being edited; those passed when run again, except the
  mutants of the partition's own draw (see `signoff/pending`). The top's whole run is recorded in `runs/`.
- The flat hold margin at the fast corner is small (+0.038 ns).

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
