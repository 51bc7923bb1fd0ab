# ============================================================================
# seeder-eco2.toml  Sign-off of release 1.3, the power and area recovery ECO
# ============================================================================

include = ["signoff/seeder.limits.toml", "signoff/seeder.power.toml"]
design  = "eco/eco1/design.json"

# The function is release 1.2's, so the final netlist is compared with
# release 1.2's synthesized netlist.
[files]
synth = "build/seeder-eco1/1_synth.v"
odb   = "build/seeder-eco2/final/seeder-eco2.odb"
gds   = "build/seeder-eco2/final/seeder-eco2.gds"

# ---- Release 1.2 held -----------------------------------------------------------
# The ECO starts from release 1.2's final database and keeps its ports,
# logic, pins, outline, placement and clock tree. The cells that it
# removes are listed by role.
[frozen]
start  = "build/seeder-eco1/final/seeder-eco1.odb"
keep   = ["ports", "logic", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
  # Tie cells, named after the flip-flop or SRAM pin that each held, whose
  # loads joined a kept tie of the same constant within 40 um
  "*$_*DFF*__*", "u_*.u_macro_*",
  # Data buffers and hold delay cells, named after the repair step that made
  # them: timing-driven placement, wire length, setup repair, load repair,
  # release 1.1's routed ECO round and hold repair, and the buffers that
  # load repair puts on a net over the fanout limit
  "place*", "wire*", "rebuffer*", "load*", "fanout*", "eco*", "hold*",
  # The SRAMs are clock sinks, and their tie-off pins joined shared ties
  "u_bin_index.u_macro", "u_hit_bank_0.u_macro", "u_hit_bank_1.u_macro", "u_hit_bank_2.u_macro",
  "u_hit_bank_3.u_macro", "u_link_bank_0.u_macro", "u_link_bank_1.u_macro", "u_link_bank_2.u_macro",
  "u_link_bank_3.u_macro",
  # Clock-tree leaves resized in place: the tree builder's leaf buffers,
  # the last level of the sc_clk and pass-through trees, the buffers that
  # the flow gave single registers and far registers, and the SRAM clock
  # buffers
  "clkbuf_leaf_*", "clkbuf_*__f_sc_clk", "clkbuf_*__f_u_raw_passthrough.stage*_clk",
  "clkbuf_clknet_*_register_*", "clkbuf_clknet_*_far_*", "clkbuf_sram_*",
]
reason = "tie cells whose loads joined a nearby tie of the same constant, data buffers and hold delay cells of the repair steps whose joined nets keep the margins, the SRAMs, whose tie-off pins joined shared ties while their clock pins stay, and the clock-tree leaf and SRAM clock buffers, which keep their place, input net and sinks and take a smaller buffer (Seeder specification, section 16)"

# ---- Goals of the ECO -------------------------------------------------------------
[[goal]]
figure = "power_mw"
max    = 47.3

[[goal]]
figure = "cell_area_um2"
max    = 960000

[[goal]]
figure = "placed_cells"
max    = 56000

[[goal]]
figure = "setup_slack_func_slow_1p08V_125C_ns"
min    = 0.100

[[goal]]
figure = "hold_slack_ns"
min    = 0.030

[[goal]]
figure = "cells_moved"
max    = 0

# Antenna diodes at release 1.1's rate on every net that the ECO may route
# again, three times over, and no hold delay cell
[[goal]]
figure = "cells_added"
max    = 100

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
