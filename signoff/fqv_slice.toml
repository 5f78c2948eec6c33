include = "signoff/fqv_slice.limits.toml"
design = "design.json"

[files]
synth = "build/front/synth/fqv_slice.v"
def = "build/layout/9_final/fqv_slice.def"
gds = "build/layout/9_final/fqv_slice.gds"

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
