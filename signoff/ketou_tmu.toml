# ============================================================================
# ketou_tmu.toml
# Sign-off configuration of the Ketou-TMU top level
# ============================================================================

include  = ["signoff/ketou_tmu.limits.toml", "signoff/ketou_tmu.bumps.toml"]
design   = "design.json"
patience = 4

[files]
synth = "build/ketou_tmu/synth.v"
odb   = "build/ketou_tmu/final.odb"
gds   = "build/ketou_tmu/final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/ketou_tmu.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/ketou_tmu.shift.sdc"]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# The scan ports are idle in functional mode and keep half a period of their
# own clock, rounded down to the picosecond that the SDC writes.
[[timing.port]]
name       = "scan_*"
modes      = ["func"]
input_pct  = [0.0, 49.9]
output_pct = [0.0, 49.9]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeram7_256x32"
lef   = "$FLOW_HOME/platforms/asap7/lef/fakeram7_256x32.lef"
lib   = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_256x32.lib" }
model = ["views/fakeram7_256x32_model.sv"]

[[macro]]
name  = "fakeregfile_64x64"
lef   = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
lib   = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib" }
model = ["views/fakeregfile_64x64_model.sv"]

# The sensor is a black box with no layout of its own.
[[macro]]
name  = "thermal_sensor"
lef   = "views/thermal_sensor.lef"
lib   = { SS = "views/thermal_sensor_ss.lib", TT = "views/thermal_sensor_tt.lib", FF = "views/thermal_sensor_ff.lib" }
model = ["views/thermal_sensor_model.sv"]

[[macro]]
name = "tmu_slice"
lef  = "build/tmu_slice/views/tmu_slice.lef"
gds  = "build/tmu_slice/final.gds"
lib  = { SS = "build/tmu_slice/views/tmu_slice_SS.lib", TT = "build/tmu_slice/views/tmu_slice_TT.lib", FF = "build/tmu_slice/views/tmu_slice_FF.lib" }

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0, "u_slice0/scan_in*" = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flip-flops are swapped to scan cells and stitched into chains after placement, so that slice 0's scan inputs move from the scan_in ports to the end of the top's own part of each chain; in functional mode they reach only the scan inputs of the slice's first scan flip-flops, which scan_en = 0 leaves unread, so the comparison holds them at 0 in both netlists"

# ----------------------------------------------------------------------------
# Netlist structure
# ----------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["apb_pwdata[8]", "apb_pwdata[9]", "apb_pwdata[10]", "apb_pwdata[11]", "apb_pwdata[12]", "apb_pwdata[13]", "apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "every register field lies in bits 7 to 0; writes to the other bits are ignored (Ketou-TMU Interface Specification, section 5)"

[[allow]]
what   = "constant_output"
names  = ["l2_req_addr[0]", "l2_req_addr[1]", "l2_req_addr[2]", "l2_req_addr[3]", "l2_req_addr[4]"]
reason = "l2_req_addr is the byte address of a 32-byte line, so its five low bits are zero"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

# Shift and capture run with test_mode high, which takes both resets straight
# from their ports past the synchronizers.
[[crossing]]
scheme = "other"
from   = ["rst_n", "presetn"]
modes  = ["shift"]
reason = "test_mode bypasses the reset synchronizers, so the raw resets reach the registers in test"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func"]
reason = "asserted asynchronously and released through a two-stage synchronizer in clk"

[[crossing]]
scheme = "reset"
from   = ["presetn"]
modes  = ["func"]
reason = "asserted asynchronously and released through a two-stage synchronizer in pclk"

# Each side samples the other side's toggle one stage deeper than its reset
# status, so a reset is never read as a request or an acknowledge.
[[crossing]]
scheme = "synchroniser"
from   = ["u_apb_bridge_pclk.request_toggle", "u_apb_bridge_clk.ack_toggle"]
stages = 3
reason = "APB toggle handshake between pclk and clk"

[[crossing]]
scheme = "synchroniser"
from   = ["u_apb_reset.port_rst_n", "u_core_reset.port_rst_n"]
reason = "each side of the bridge clears its handshake while the other domain is in reset"

[[crossing]]
scheme = "qualified"
from   = ["u_apb_bridge_pclk.request_addr", "u_apb_bridge_pclk.request_write", "u_apb_bridge_pclk.request_wdata"]
reason = "address, direction and write data are held in pclk from the request toggle until the acknowledge returns"

[[crossing]]
scheme = "qualified"
from   = ["u_apb_bridge_clk.core_rdata", "u_apb_bridge_clk.core_error"]
reason = "read data and error are held in clk from the acknowledge toggle until the next request"

[[crossing]]
scheme = "synchroniser"
from   = ["u_sensor.ALARM"]
reason = "the sensor alarm is asynchronous and enters clk through tmu_sync"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

[power]
workload = "test=workload,seed=1"
