include = "signoff/fqv_slice.limits.toml"
design = "design.json"

[vars]
layout = "build/layout"                 # -D layout=FOLDER judges a layout built elsewhere
front = "build/front"                   # and -D front=FOLDER its synthesis

[files]
synth = "$front/synth/fqv_slice.v"
def = "$layout/9_final/fqv_slice.def"
gds = "$layout/9_final/fqv_slice.gds"

# MACROS
[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fqv_sram_model.v", "tb/macros/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/macros/fqv_sram_model.v", "tb/macros/fakeram7_256x32.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/macros/fqv_sram_model.v", "tb/macros/fakeram7_64x256.v"]

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# SCAN
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched after global placement; the RTL holds scan_out low and leaves scan_in unread"

# POWER
# The chip's redistribution layer feeds the block on the alternating 40 um
# lattice. The sites below are printed by 'make feed-points' (flow/feed_points.tcl)
# from the grid's DEF.
[power]
sources.VDD = [
    ["M7", 20.0, 20.0],
    ["M7", 20.0, 100.0],
    ["M7", 60.0, 60.0],
    ["M7", 100.0, 20.0],
    ["M7", 100.0, 100.0],
    ["M7", 140.0, 60.0],
    ["M7", 180.0, 20.0],
    ["M7", 180.0, 100.0],
    ["M7", 220.0, 60.0],
    ["M7", 260.0, 20.0],
    ["M7", 260.0, 100.0],
    ["M7", 300.0, 60.0],
    ["M7", 340.0, 20.0],
    ["M7", 340.0, 100.0],
    ["M7", 380.0, 60.0],
    ["M7", 420.0, 20.0],
    ["M7", 420.0, 100.0],
    ["M7", 460.0, 60.0],
    ["M7", 500.0, 20.0],
    ["M7", 500.0, 100.0],
    ["M7", 540.0, 60.0]
]
sources.VSS = [
    ["M7", 20.0, 60.0],
    ["M7", 60.0, 20.0],
    ["M7", 60.0, 100.0],
    ["M7", 100.0, 60.0],
    ["M7", 140.0, 20.0],
    ["M7", 140.0, 100.0],
    ["M7", 180.0, 60.0],
    ["M7", 220.0, 20.0],
    ["M7", 220.0, 100.0],
    ["M7", 260.0, 60.0],
    ["M7", 300.0, 20.0],
    ["M7", 300.0, 100.0],
    ["M7", 340.0, 60.0],
    ["M7", 380.0, 20.0],
    ["M7", 380.0, 100.0],
    ["M7", 420.0, 60.0],
    ["M7", 460.0, 20.0],
    ["M7", 460.0, 100.0],
    ["M7", 500.0, 60.0],
    ["M7", 540.0, 20.0],
    ["M7", 540.0, 100.0]
]

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["apb_pwdata[2]", "apb_pwdata[3]", "apb_pwdata[4]", "apb_pwdata[5]", "apb_pwdata[6]", "apb_pwdata[7]", "apb_pwdata[8]", "apb_pwdata[9]", "apb_pwdata[10]", "apb_pwdata[11]", "apb_pwdata[12]", "apb_pwdata[13]", "apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "the writable fields are CONTROL bits 1 and 0 and COUNTER_CLEAR bit 0 (interface specification, section APB registers), so write data bits 31 to 2 are never read; each ends on an input of a spare gate of the APB cluster, whose output is open, for a later metal-only ECO (plan, section Spare cells)"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches of the scan chains (DLLx1, open while its clock is low), one on each link where a chain passes from one clock head to another, on the launching register's clock net; each holds the scan bit for half a cycle so that the link needs no hold buffer, and with scan_en low its output reaches only a scan input (plan, section Power and area (release 1.5))"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_cdc.request_toggle_q", "u_cdc.ack_toggle_q"]
reason = "request and acknowledge toggles of the APB to core handshake, each into a two-stage synchronizer of the other clock"

[[crossing]]
scheme = "reset"
from = ["u_reset_core.reset_q", "u_reset_apb.reset_q", "u_cdc.u_core_reset_sync.sync_q"]
reason = "each domain's synchronized reset is synchronized again into the other domain, so that either reset clears both ends of the handshake"

# The first matching entry takes a crossing, so STOP_ON_REJECT's bit comes ahead of its bus.
[[crossing]]
scheme = "qualified"
from = ["u_apb.core_wdata_q[1]"]
to = ["u_cdc.stop_on_reject_q"]
reason = "STOP_ON_REJECT's write data, held like bit 0 from the request toggle until the acknowledge returns; the core loads it only on the CONTROL write strobe, which follows the synchronized request toggle"

[[crossing]]
scheme = "qualified"
from = ["u_apb.core_address_q", "u_apb.core_wdata_q", "u_apb.core_write_q"]
reason = "the APB side holds address, data and direction from its request toggle until the acknowledge returns; the core takes them on the synchronized toggle"

[[crossing]]
scheme = "qualified"
from = ["u_cdc.rdata_q"]
reason = "the core holds read data from its acknowledge toggle until the next request; the APB side takes it on the synchronized acknowledge"

# SEVEN-LAYER PLATFORM
# The stack script writes these from the installed kit without M8, M9 and their vias.
[platform]
lef = ["build/platform/lef/asap7_tech_1x_201209.lef", "build/platform/lef/asap7sc7p5t_28_L_1x_220121a.lef", "build/platform/lef/asap7sc7p5t_28_R_1x_220121a.lef", "build/platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef"]
gds = ["build/platform/gds/asap7sc7p5t_28_L_220121a.gds", "build/platform/gds/asap7sc7p5t_28_R_220121a.gds", "build/platform/gds/asap7sc7p5t_28_SL_220121a.gds"]

[[corner]]
name = "SS"
role = "slow"
rcx = "build/platform/rcx_patterns.rules"

[[corner]]
name = "TT"
role = "typical"
rcx = "build/platform/rcx_patterns.rules"

[[corner]]
name = "FF"
role = "fast"
rcx = "build/platform/rcx_patterns.rules"

# COVERAGE
[[coverage.exclude]]
module = "fqv_fold_constants"
text = ["default: inverse_root = '0;"]
reason = "bit_index is 19 at the start of the inverse-point build and the build counter otherwise, which stops at 19, so indices 20 to 31 are never read"
