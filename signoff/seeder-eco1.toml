# ============================================================================
# seeder-eco1.toml  Sign-off of release 1.2, the drop flag ECO
# ============================================================================

include = ["signoff/seeder.limits.toml", "signoff/seeder.power.toml"]
design  = "eco/eco1/design.json"

[files]
synth = "build/seeder-eco1/1_synth.v"
odb   = "build/seeder-eco1/final/seeder-eco1.odb"
gds   = "build/seeder-eco1/final/seeder-eco1.gds"

# ---- Release 1.1 held -----------------------------------------------------------
# The ECO starts from release 1.1's final database and keeps its ports,
# pins, outline, placement and clock tree.
[frozen]
start  = "build/seeder/final/seeder.odb"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
  # Gates of the old read-data cones of bits 0 and 2 (ID and STATUS), 24 of
  # the cones' 94 cells, swept because the new cones leave them without a load
  "_73604_", "_73607_", "_73608_", "_73609_", "_73612_", "_73615_", "_73619_", "_73620_",
  "_73621_", "_73622_", "_73623_", "_73656_", "_73657_", "_73660_", "_73662_", "_73663_",
  "_73664_", "_73666_", "_73669_", "_73672_", "_73673_", "_73674_", "_73675_", "place22583",
  # The three flag registers, new sinks on ungated clk leaves
  "u_reg_file.drop_fitting$_DFFE_PN0P_", "u_reg_file.drop_loading$_DFFE_PN0P_",
  "u_reg_file.drop_shown$_DFFE_PN0P_",
]
reason = "the read-data gates that the ECO sweeps after the new cones replace them, and the clock connections of the three new flag registers (Seeder specification, section 15)"

# ---- Goals of the ECO -------------------------------------------------------------
[[goal]]
figure = "cells_moved"
max    = 0

# No more than the 94 cells of the old cones of the two changed read-data bits
[[goal]]
figure = "cells_removed"
max    = 94

# 1% of release 1.1's 62,030 signal nets
[[goal]]
figure = "nets_rerouted"
max    = 620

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

# ---- Structure -------------------------------------------------------------------
[[allow]]
what   = "unread_input"
names  = ["hit_data[0]", "hit_data[1]", "hit_data[2]", "hit_data[3]", "hit_data[4]", "hit_data[5]", "hit_data[6]", "hit_data[7]", "hit_data[12]", "hit_data[13]", "hit_data[14]", "hit_data[15]", "hit_data[16]", "hit_data[17]", "hit_data[18]", "hit_data[19]"]
reason = "the hit word's reserved bits 7:0 and low charge bits 19:12 are not stored, since the stored hit keeps the charge class of bits 23:20 (Seeder specification, section 2)"

# ---- Crossings -------------------------------------------------------------------
[[crossing]]
scheme = "synchroniser"
from   = ["u_reg_port.request", "u_reg_port.ack_clk"]
reason = "register-port request into clk and acknowledge into sc_clk, each through a two-flop synchronizer (Seeder interface, section 5)"

[[crossing]]
scheme = "qualified"
from   = ["access_addr", "access_write", "access_wdata"]
reason = "request fields held in sc_clk registers while the request is high, used by clk only after the synchronized request rises"

[[crossing]]
scheme = "qualified"
from   = ["u_reg_port.rdata_hold"]
reason = "read data held in clk registers until sc_clk captures them on the synchronized acknowledge"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_core_reset.stage1", "u_core_reset.stage2"]
modes  = ["func"]
reason = "core reset, released through its two-flop reset synchronizer"

[[crossing]]
scheme = "reset"
from   = ["link_rst_n"]
to     = ["u_link_reset.stage1", "u_link_reset.stage2"]
modes  = ["func"]
reason = "pass-through reset, released through its two-flop reset synchronizer"

[[crossing]]
scheme = "reset"
from   = ["u_core_reset.stage2", "u_sc_reset.stage2"]
modes  = ["func"]
reason = "each side of the register port is also cleared by the other domain's synchronized reset, asserted at once and released through a synchronizer of its own"

# ---- Decks -----------------------------------------------------------------------
# The kit's extra rules are left out, as at a release of a block of this size.
[decks]
extra_rules = false
