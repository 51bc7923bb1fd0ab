# ============================================================================
# seeder.toml  Sign-off configuration of the seeder block
# ============================================================================

include = ["signoff/seeder.limits.toml", "signoff/seeder.power.toml"]
design  = "design.json"

[files]
synth = "build/seeder/1_synth.v"
odb   = "build/seeder/final/seeder.odb"
gds   = "build/seeder/final/seeder.gds"

# ---- Modes ---------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ---- Macros --------------------------------------------------------------------
[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

[[macro]]
name  = "RM_IHPSG13_2P_256x32_c2_bm_bist"
# A read of the address written in the same cycle returns inverted data, since the
# macro gives undefined data there and the kit model hides a design that uses it.
model = ["tb/models/RM_IHPSG13_2P_256x32_c2_bm_bist.v"]

# ---- Scan ----------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops and chains are inserted by the layout flow after synthesis"
