# ============================================================================
# seeder-rate5.toml  Finder load rate at 5 slots, run apart
# ============================================================================

# The rate run of seeder-rate.toml on a copy of release 1.2's RTL whose
# SLOTS parameter is 5, since the rate rule holds for every SLOTS from 3
# to 5. make rate-sources writes the copy. Run with --only design,bench.
include = ["signoff/seeder.limits.toml", "signoff/seeder.power.toml"]
design  = "bench/rate_slots5.json"

[files]
synth = "build/seeder-eco1/1_synth.v"
odb   = "build/seeder-eco1/final/seeder-eco1.odb"
gds   = "build/seeder-eco1/final/seeder-eco1.gds"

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
