#!/usr/bin/env bash
# ============================================================================
# write_netlist.sh  Verilog netlist of a seeder database
# ============================================================================

set -u

[ $# -eq 2 ] || { echo "write_netlist: usage: scripts/write_netlist.sh DATABASE NETLIST"; exit 1; }
database=$1
netlist=$2
threads=${NUM_THREADS:-3}

kit=${PDK_ROOT:-}/ihp-sg13g2/libs.ref
macros="RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist"
script="${netlist%.v}.tcl"
log="${netlist%.v}.log"

[ -f "$database" ] || { echo "write_netlist: no file $database"; exit 1; }
command -v openroad >/dev/null || { echo "write_netlist: openroad is not on PATH"; exit 1; }
mkdir -p "$(dirname "$netlist")"

# ---- Views and database ----------------------------------------------------------
# The database holds its own LEF views, so only Liberty is read ahead of it,
# at the flow's slow corner.
{
  echo "read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"
  for macro in $macros; do
    echo "read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib"
  done
  echo "read_db $database"
  echo "write_verilog $netlist"
} > "$script"

rm -f "$netlist"
openroad -no_init -no_splash -threads "$threads" -exit "$script" > "$log" 2>&1 \
  || { echo "write_netlist: openroad stopped, see $log"; exit 1; }
[ -s "$netlist" ] || { echo "write_netlist: no netlist written, see $log"; exit 1; }
echo "write_netlist: $netlist from $database"
