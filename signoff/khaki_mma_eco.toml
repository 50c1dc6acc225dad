include = ["signoff/khaki_mma.limits.toml", "signoff/khaki_mma.sources.toml"]
patience = 3
design = "designs/khaki_mma_eco.json"

[vars]
layout = "build/eco"
released = "build/top"
tile = "build/tile"

[files]
synth = "$layout/1_synth/khaki_mma.v"
def = "$layout/6_final.def"
gds = "$layout/6_final.gds"

# modes, both from one SDC that reads SIGNOFF_MODE
[[mode]]
name = "func"
sdc = ["constraints/khaki_mma.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/khaki_mma.sdc"]

# The scan ports carry the tile chains from tile row to tile row. They are
# held still in functional mode, but their paths stay timed with a budget.
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 0.50]
output_ns = [0.0, 0.50]

# macros
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_256x256"
model = ["tb/models/fakeram7_256x256.sv"]

[[macro]]
name = "mma_tile"
lef = "$tile/views/mma_tile.lef"
gds = "$tile/6_final.gds"
lib = { slow = "$tile/views/mma_tile_flow_ss.lib", typical = "$tile/views/mma_tile_flow_tt.lib", fast = "$tile/views/mma_tile_flow_ff.lib" }

# resets
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
modes = ["func"]
reason = "core reset port, asserted asynchronously and released through u_core_reset"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
modes = ["func"]
reason = "ring reset port, asserted asynchronously and released through u_ring_reset"

# While shifting the tester holds both resets high, and scan_enable is free
# in that mode, so the reset ports reach their synchronizers there too.
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
modes = ["shift"]
reason = "core reset port, held high while shifting, asserted asynchronously and released through u_core_reset and u_port_reset"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
modes = ["shift"]
reason = "ring reset port, held high while shifting, asserted asynchronously and released through u_ring_reset"

# ring to core handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_ring.ring_req*"]
reason = "ring request, taken through u_config.u_req_sync"

[[crossing]]
scheme = "qualified"
from = ["u_ring.ring_addr*", "u_ring.ring_wdata*", "u_ring.ring_write*"]
reason = "changed only while request and acknowledge are both low, so they are steady whenever the core takes them after the synchronized request rises"

# core to ring handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_config.ring_ack*", "u_config.core_in_reset*"]
reason = "acknowledge and core reset state, taken through u_ring.u_ack_sync and u_ring.u_core_reset_sync"

[[crossing]]
scheme = "qualified"
from = ["u_config.ring_rdata*", "u_config.ring_error*"]
reason = "written no later than the acknowledge rises and held while it is high, through a core reset too since neither has a reset, so they are steady whenever the ring node takes them after the synchronized acknowledge rises"

[[inserted]]
hold = { scan_enable = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps scan flops in and stitches the chains after global placement, and the RTL ties scan_out low"

# structure
[[allow]]
what = "unread_input"
names = ["cmd_data[0]", "cmd_data[1]", "cmd_data[2]", "cmd_data[3]", "cmd_data[4]", "cmd_data[5]", "cmd_data[6]", "cmd_data[7]", "cmd_data[8]", "cmd_data[9]", "cmd_data[10]", "cmd_data[11]", "cmd_data[12]", "cmd_data[13]", "cmd_data[14]", "cmd_data[15]", "cmd_data[16]", "cmd_data[17]", "cmd_data[18]", "cmd_data[19]", "cmd_data[20]", "cmd_data[21]", "cmd_data[22]"]
reason = "bits 22 to 0 of the command word belong to no field of any command, and the interface asks the host to leave them zero"

# The routed 1.0 top is the start. Only new cells may come in, on free
# sites, with the ports, pins, outline and every placed cell of 1.0 kept.
[frozen]
start = "$released/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
except = ["u_config._0968_", "u_config._0969_", "u_config._0970_", "u_config._0971_", "u_config._0972_",
  "u_config._0973_", "u_config._0974_", "u_config._0975_", "u_config._0976_",
  "load_slew11978", "load_slew11979", "load_slew11980",
  "u_config._1091_", "u_config._1092_", "u_config._1093_", "u_config._1094_", "u_config._1095_",
  "u_config._1096_", "u_config._1097_"]
reason = "left without a load once the ECO rewires their flops, and removed: the 1.0 read mux of ERROR_LOG bits 11 to 9 behind three ring_rdata flops (nine gates and three repair buffers), and the 1.0 next-state logic of ring_error with its reset (seven gates)"

# The ECO's own targets: at most twice the 75 cells of the logical change
# (flow/eco/derive.py), and no released cell moved
[[goal]]
figure = "cells_added"
max = 150

[[goal]]
figure = "cells_moved"
max = 0

# released views of 1.2, against those just built
[[rebuilt]]
committed = "views/1.2/khaki_mma.lef"
built = "build/release/1.2/khaki_mma.lef"

[[rebuilt]]
committed = "views/1.2/khaki_mma_*.lib"
built = "build/release/1.2/khaki_mma_*.lib"
