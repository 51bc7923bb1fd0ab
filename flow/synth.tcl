# ============================================================================
# synth.tcl  Yosys synthesis of the seeder to sg13g2 cells
# ============================================================================

yosys -import

set out      $::env(OUT)
set top      $::env(TOP)
set cell_lib $::env(STDCELL_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib

# ---- Read ----------------------------------------------------------------------
# Kit cells and SRAM macros are black boxes taken from their Liberty.
read_liberty -lib $cell_lib
foreach macro $::env(MACROS) {
  read_liberty -lib $::env(SRAM_DIR)/lib/${macro}_slow_1p08V_125C.lib
}
read_slang -top $top -G SLOTS=$::env(SLOTS) {*}$::env(RTL_FILES)
hierarchy -check -top $top

# ---- Generic synthesis ----------------------------------------------------------
# Adders take a Kogge-Stone carry tree from Yosys's own library, because the
# default ripple carry gave the fitter's 38-bit difference over 40 gates.
synth -top $top -flatten -run :fine
synth -top $top -flatten -run fine: -extra-map +/choices/kogge-stone.v

# Assertions and prints are for simulation only.
chformal -remove
delete {t:$print}
opt -purge

# Registers keep their RTL names, which equivalence and scan reports rely on.
splitnets
yosys rename -wire t:*DFF*

# ---- Mapping ---------------------------------------------------------------------
set dont_use {}
foreach cell $::env(DONT_USE) { lappend dont_use -dont_use $cell }

dfflibmap -liberty $cell_lib {*}$dont_use
opt

set constraints $out/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell $::env(ABC_DRIVER)"
puts $handle "set_load $::env(ABC_LOAD)"
close $handle

setundef -zero
abc -script $::env(FLOW_DIR)/abc.script -liberty $cell_lib {*}$dont_use \
    -constr $constraints -D $::env(ABC_PERIOD_PS)

splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$::env(TIE_HIGH) -locell {*}$::env(TIE_LOW)
check -assert -mapped

# ---- Netlist and counts ------------------------------------------------------------
write_verilog -noattr -noexpr -nohex -nodec $out/1_synth.v
tee -q -o $out/1_synth.stat.txt stat -liberty $cell_lib

proc count {selection} {
  regexp {\d+} [tee -q -s result.string select -count {*}$selection] number
  return $number
}
set total   [count [list t:*]]
set macros  [count [list t:RM_IHPSG13_*]]
set buffers [count [list t:sg13g2_buf_* t:sg13g2_dlygate*]]
set ties    [count [list t:sg13g2_tiehi t:sg13g2_tielo]]
set flops   [count [list t:sg13g2_df* t:sg13g2_sdf*]]
set gates   [count [list t:sg13g2_slgcp_1 t:sg13g2_lgcp_1]]
set logic   [expr {$total - $macros - $buffers - $ties}]

set handle [open $out/1_synth.cells.txt w]
puts $handle [format "%-16s %8s" "design" $top]
puts $handle [format "%-16s %8d" "SLOTS" $::env(SLOTS)]
puts $handle [format "%-16s %8d" "logic_cells" $logic]
puts $handle [format "%-16s %8d" "flip_flops" $flops]
puts $handle [format "%-16s %8d" "clock_gates" $gates]
puts $handle [format "%-16s %8d" "buffers" $buffers]
puts $handle [format "%-16s %8d" "ties" $ties]
puts $handle [format "%-16s %8d" "macros" $macros]
puts $handle [format "%-16s %8d" "all_cells" $total]
close $handle
