route-4: each corner's wires as sign-off reads them
===================================================

Layouts of both levels after two flow changes since release 1.0 (commit f41ac79). The RTL, the constraints and both
synthesized netlists are unchanged.

Why the flow and sign-off disagreed
-----------------------------------

Route-3 found the top's flow reading its worst path at +0.369 ns where sign-off read +0.086 ns, on the same layout,
and left it. We traced the gap on that path's worst net, the output of the 2-input NAND ``_05703_`` in the trigger
sequencer, and read two causes:

- Capacitance. The flow's extraction gave the net 0.1485 pF; sign-off's gave 0.1481 pF at its typical corner and the
  same numbers at the slow corner under a capacitance unit of 1.12 pF, so 0.166 pF. Sign-off reads the kit's nominal
  rules with 12% more wire capacitance at the slow corner and 12% less at the fast one (its timing help, and its note
  in every run). The flow estimated and extracted both corners at nominal.
- Via resistance. The platform's RC script sets via values that a database keeps. Read back from the release's top
  database: Via1 2.0, Via2 2.0, TopVia1 0.4 and TopVia2 0.22 ohms per cut, where the technology LEF gives 20, 20, 4.0 and
  2.2. Sign-off sets the kit's values before it extracts; the flow's last reports, the partition's timing views and
  the project's flat-timing extraction did not. The net's resistors summed to 409 ohms in the flow and 591 in
  sign-off.

The partition's timing views, which the top's sign-off times the partitions by, were thus written with the fast
wires of the nominal corner at the slow corner. The hand-off views were not affected: their extraction reads the LEF
afresh and scales each corner.

Change 1: wires by corner (ef09476)
-----------------------------------

Every stage now sets the platform's layer and wire values once per corner, with the capacitance scaled by 1.12 (slow),
1.0 (typical) or 0.88 (fast), and leaves the via values out, so the database keeps the LEF's. The finish stage and the
partition's views read the extracted wires with each corner's capacitance unit. The project's flat-timing extraction
no longer sources the platform's RC script.

With this alone the partition closed as before, and the top did not: its global-route repair stopped at -0.016 ns and
the routed top read -0.196 ns, on a register-read path (``u_apb_slave.top_addr[9]`` to ``u_top_registers.bus_rdata[19]``,
an x2 inverter driving 172 fF) and on trigger-sequencer paths. The repair's log said that room was not short (the
strip's rows are three quarters empty) and that it stopped where further steps gained less than they cost in area.

Change 2: the top's price of speed (591cfbf)
--------------------------------------------

The top's configuration lets the repairs pay 20% of cell area for 1% of the period, in place of the router's default
of 1.2. The top's cell area rose by 1.3%.

Results
-------

The flow's reports after routing (``11_finish``), and sign-off's figures from ``signoff run ... --only slack,electrical,
corners`` on the same layouts:

.. list-table::
   :header-rows: 1

   * - figure
     - route-3 / release-1
     - change 1 alone
     - changes 1 and 2
   * - ``trf_port`` setup, slow, flow / sign-off
     - +0.766 / +0.701 ns
     - +0.565 ns / -
     - +0.565 / +0.563 ns
   * - ``trf_port`` hold, fast, flow / sign-off
     - +0.066 / +0.069 ns
     - +0.082 ns / -
     - +0.082 / +0.083 ns
   * - ``trf_port`` cell area, utilization
     - 809,090 um2, 63.0%
     - 801,098 um2, 62.4%
     - 801,098 um2, 62.4%
   * - ``tolosar_trf`` setup, slow, flow / sign-off
     - +0.369 / +0.086 ns
     - -0.196 ns / -
     - +0.200 / +0.206 ns
   * - ``tolosar_trf`` hold, fast, flow / sign-off
     - +0.185 / +0.155 ns
     - +0.084 ns / -
     - +0.132 / +0.119 ns
   * - ``tolosar_trf`` cell area
     - 159,836 um2
     - 162,588 um2
     - 161,874 um2
   * - router and antenna violations, both levels
     - 0
     - 0
     - 0

The flow now foretells sign-off's setup to 0.006 ns at both levels, against 0.065 and 0.283 ns before. The partition's
setup margin fell because the flow had been timing it on wires that were too fast; its hold margin rose.

The project's checks on the layouts of 591cfbf (``make gds checks``): 85 met, 1 for information, 0 missed. Against
release-1:

.. list-table::
   :header-rows: 1

   * - check
     - release-1
     - route-4
   * - flat setup / hold, func, slow
     - +0.074 / +0.311 ns
     - +0.200 / +0.310 ns
   * - flat setup / hold, func, fast
     - +2.337 / +0.095 ns
     - +2.333 / +0.068 ns
   * - related-clock skew at crossing flops, ``u_port0..3``, slow
     - 0.285 / 0.267 / 0.316 / 0.247 ns
     - 0.127 / 0.154 / 0.133 / 0.139 ns
   * - clock-path transition, slow, partition / top
     - 0.168 / 0.184 ns
     - 0.201 / 0.164 ns
   * - skew across levels, ``clk_src`` / ``clk_div2`` / ``clk_div4``, slow
     - 0.18 / 0.21 / 0.03 ns
     - 0.24 / 0.25 / 0.02 ns

The flat fast-corner hold figure, now +0.068 ns, is set inside partition ``u_port1`` on a scan hop with no logic:
``timestamp_in[13]`` (on ``clk_src``, clock at 1.133 ns) drives the scan input of ``u_trace_buffer.drain_data[23]``
(on ``clk_div2``, clock at 1.318 ns), so the capture's later clock takes most of the hop's 0.17 ns. It stays above the
+0.053 ns that the closure work held as its floor (``func_fast.rpt`` of the checks).

Not run here: the whole sign-off runs (signoff-5), the strict antenna deck, the reset check, the scan shift and the
clock phase runs, which run in ``make signoff``.
