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

# ---- Scan ports in the functional mode --------------------------------------------
# The specification budgets no scan port in operation, where scan_en holds
# the chains still. The SDC times each chain's ports against its own clock
# (3.3 ns on clk, 2.5 ns on link_clk, 12.5 ns on sc_clk), and this entry
# holds them to at least the tightest of those.
[[timing.port]]
name      = ["scan_*"]
modes     = ["func"]
input_ns  = [0.0, 2.5]
output_ns = [0.0, 2.5]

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

# ---- Decks -----------------------------------------------------------------------
# The kit's extra rules are left out, as at a release of a block of this size.
[decks]
extra_rules = false
