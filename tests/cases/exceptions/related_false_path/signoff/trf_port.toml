design = "designs/trf_port.json"

# The top gives both clocks to the partition from gates on one clk_src trunk, with the
# half-rate edges on clk_src edges.
related_clocks = [["clk_src", "clk_div2"]]

[files]
synth = "build/trf_port/synth/trf_port.v"
def = "build/trf_port/final.def"
gds = "build/trf_port/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func_mode.sdc", "constraints/trf_port.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/trf_port_shift.sdc"]

# MEMORIES
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# The top's bench tests the partition where it stands, so its merge buffer SRAMs are built too
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["cfg_addr[0]", "cfg_addr[1]"]
reason = "the configuration bus carries byte addresses of 32-bit registers, and the specification ignores bits 1:0"

# PORT BUDGETS
# The partition's own budgets, derived from the top's in the constraints: the probe pins carry
# the chip's budget and the top's wire, and other pins leave 60% of the period to the top.
[[timing.port]]
name = "probe*"
modes = ["func"]
input_ns = [0.0, 5.5]
output_ns = [0.0, 5.5]
driver = "sg13g2_buf_2"
load_ff = 15

[[timing.port]]
name = "*"
modes = ["func"]
input_pct = [0.0, 60.0]
output_pct = [0.0, 60.0]
driver = "sg13g2_buf_2"
load_ff = 15

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 12.0]
output_ns = [0.0, 12.0]
driver = "sg13g2_buf_2"
load_ff = 15

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "the core reset is released through the partition's own reset synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "test mode drives every reset from the pin through the bypass mux, and the tester holds it inactive while shifting"

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout flow stitches the chains, and the RTL declares the scan ports with the outputs tied low"

# POWER
# The workload run goes on with register sweeps and further captures after its sustained window; power
# is taken over that window alone.
[power]
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"
