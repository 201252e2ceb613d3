include = ["signoff/tolosar_trf_eco.limits.toml", "signoff/tolosar_trf_eco.frozen.toml"]
patience = 3

# The patched copy of the RTL, bench and model that make writes from eco/
design = "build/eco/design.json"

# Where the partition's views are read; an early run may point this at an empty folder
[vars]
port_views = "build/trf_port"

[files]
synth = "build/eco/synth/tolosar_trf.v"
def = "build/eco/final.def"
gds = "build/eco/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func_mode.sdc", "constraints/tolosar_trf.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tolosar_trf_shift.sdc"]

# MEMORIES AND PARTITIONS
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "trf_port"
lef = "$port_views/trf_port.lef"
gds = "$port_views/final.gds"
lib = { slow = "$port_views/trf_port_slow.lib", typical = "$port_views/trf_port_typical.lib", fast = "$port_views/trf_port_fast.lib" }

# PORT BUDGETS
# Clock, reset and test pins, which the specification gives no budget in operation. The test
# pins carry 30% of their clock's period in the flow's constraints.
[[timing.port]]
name = "*"
modes = ["func"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]
driver = "sg13g2_buf_2"
load_ff = 15

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_slave.request"]
reason = "APB request into the core, through the request synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_slave.acknowledge", "u_apb_slave.busy", "u_clock_unit.core_reset_stage"]
reason = "acknowledge, busy and the core reset state into pclk, each through its synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_apb_slave.held_target", "u_apb_slave.held_index", "u_apb_slave.held_write", "u_apb_slave.held_wdata"]
reason = "address and data are held from the start of the access and read only after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_apb_slave.response_data"]
reason = "the response is held from the acknowledge and read only after the synchronized acknowledge"

[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "each reset is released through its own reset synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n", "presetn"]
modes = ["shift"]
reason = "test mode drives every reset from its pin through the bypass mux, and the tester holds it inactive while shifting"

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout flow stitches the chains, and the RTL declares the scan ports with the outputs tied low"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["apb_addr[0]", "apb_addr[1]"]
reason = "APB carries byte addresses of 32-bit registers, and the specification ignores bits 1:0"

# POWER
# The workload run goes on with register sweeps and further captures after its sustained window; power
# is taken over that window alone.
[power]
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"

# ECO TARGETS
# No cell of release 1.2 moves or changes size. The router's incremental routing also moves wires
# of nets that the ECO did not change, so the rerouted nets are bounded rather than held to the
# 847 that the patch and the repairs changed.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 2500
