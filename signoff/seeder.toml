# ============================================================================
# seeder.toml  Sign-off configuration of the seeder block
# ============================================================================

include = "signoff/seeder.limits.toml"
design  = "design.json"

[files]
synth = "build/seeder/1_synth.v"
odb   = "build/seeder/6_final.odb"
gds   = "build/seeder/6_final.gds"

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
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# ---- Scan ----------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops and chains are inserted by the layout flow after synthesis"
