# ==============================================================================
# millau_dnm.toml : sign-off configuration of the top
# ==============================================================================

include = "signoff/millau_dnm.limits.toml"
design  = "design.json"

[files]
synth = "build/millau_dnm/synth.v"
def   = "build/millau_dnm/final.def"
gds   = "build/millau_dnm/final.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["sdc/millau_dnm_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["sdc/millau_dnm_shift.sdc"]

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------
[[macro]]
name  = "fakeram7_2048x39"
model = ["macros/fakeram7_2048x39.sv"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.sv"]

[[macro]]
name  = "fakeram_256x128"
model = ["macros/fakeram_256x128.sv"]

[[macro]]
name  = "pll_1g"
lef   = "macros/pll_1g.lef"
lib   = { slow = "macros/pll_1g_ss.lib", typical = "macros/pll_1g_tt.lib", fast = "macros/pll_1g_ff.lib" }
model = ["macros/pll_1g.sv"]

[[macro]]
name = "dnm_bank"
lef  = "build/dnm_bank/dnm_bank.lef"
gds  = "build/dnm_bank/final.gds"
lib  = { slow = "build/dnm_bank/dnm_bank_ss.lib", typical = "build/dnm_bank/dnm_bank_tt.lib", fast = "build/dnm_bank/dnm_bank_ff.lib" }

# ------------------------------------------------------------------------------
# Scan, added in layout
# ------------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# ------------------------------------------------------------------------------
# Clock-domain crossings
# ------------------------------------------------------------------------------
[[crossing]]
scheme = "synchroniser"
from   = ["rst_n", "reg_rst_n"]
reason = "asynchronous reset pins, each taken through its domain's two-flop reset synchronizer"
