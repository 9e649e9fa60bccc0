# ==============================================================================
# dnm_bank.toml : sign-off configuration of the bank partition
# ==============================================================================

include = "signoff/dnm_bank.limits.toml"
design  = "designs/dnm_bank.json"

[files]
synth = "build/dnm_bank/synth.v"
def   = "build/dnm_bank/final.def"
gds   = "build/dnm_bank/final.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["sdc/dnm_bank_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["sdc/dnm_bank_shift.sdc"]

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------
[[macro]]
name  = "fakeram_256x128"
model = ["macros/fakeram_256x128.sv"]

# ------------------------------------------------------------------------------
# Scan, added in layout
# ------------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"
