#!/usr/bin/env bash
# ============================================================================
# reset_xcheck.sh  Four-state reset simulation of a seeder netlist
# ============================================================================

set -u

fail() {
  echo "reset_xcheck: FAIL  $*"
  exit 1
}

[ $# -ge 1 ] || fail "usage: scripts/reset_xcheck.sh NETLIST [MORE_VERILOG...]"

root=$(cd "$(dirname "$0")/.." && pwd)
sim_dir=${SIM_DIR:-build/seeder/reset_xcheck}
limit=${SIM_TIMEOUT:-1200}

# ---- Inputs ------------------------------------------------------------------
stdcell=${PDK_ROOT:-}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
sram=${PDK_ROOT:-}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
sources=("$@")
models=(
  "$stdcell/sg13g2_udp.v"
  "$stdcell/sg13g2_stdcell.v"
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v"
  "$sram/RM_IHPSG13_1P_256x16_c2_bm_bist.v"
  "$root/tb/models/RM_IHPSG13_2P_256x32_c2_bm_bist.v"
  "$root/tb/reset_xcheck_tb.v"
)
for file in "${sources[@]}" "${models[@]}"; do
  [ -f "$file" ] || fail "no file $file"
done
command -v iverilog >/dev/null || fail "iverilog is not on PATH"
command -v vvp >/dev/null || fail "vvp is not on PATH"
mkdir -p "$sim_dir" || fail "can't make $sim_dir"

# ---- Netlist from a database ---------------------------------------------------
if [ "${1##*.}" = odb ]; then
  written="$sim_dir/$(basename "$1" .odb).v"
  "$root/scripts/write_netlist.sh" "$1" "$written" || fail "no netlist from $1"
  sources[0]=$written
fi

# ---- Cell models with a flop delay ---------------------------------------------
# The kit's flops and latches switch Q with zero delay, so behind clock
# buffers or a clock gate a flop can take its neighbor's new Q at the same
# edge. Q and Q_N get 100 ps here, in a run-time copy of the kit's file.
cells="$sim_dir/sg13g2_stdcell_qdelay.v"
sed -E 's/^(\s*)buf \((Q|Q_N), (int_fwire_IQN?)\);/\1buf #(0.1) (\2, \3);/' \
  "$stdcell/sg13g2_stdcell.v" > "$cells" || fail "can't write $cells"
delayed=$(grep -c 'buf #(0.1)' "$cells")
[ "$delayed" -eq 21 ] || fail "$delayed flop and latch outputs delayed in the kit's models, 21 expected"
models[1]=$cells

# ---- Compile -----------------------------------------------------------------
# FUNCTIONAL selects the SRAM models' view without timing checks.
start=$(date +%s)
iverilog -g2012 -DFUNCTIONAL -s reset_xcheck_tb -o "$sim_dir/reset_xcheck.vvp" \
  "${models[@]}" "${sources[@]}" > "$sim_dir/compile.log" 2>&1
status=$?
grep -v 'sorry: ifnone with an edge-sensitive path' "$sim_dir/compile.log" | head -20
[ $status -eq 0 ] || fail "iverilog stopped with status $status, see $sim_dir/compile.log"
compiled=$(date +%s)

# ---- Simulate ----------------------------------------------------------------
(cd "$sim_dir" && timeout "$limit" vvp -n reset_xcheck.vvp) > "$sim_dir/sim.log" 2>&1
status=$?
finished=$(date +%s)
grep -E '^reset_xcheck: ' "$sim_dir/sim.log" | grep -vE 'reset_xcheck: (PASS|FAIL)'
echo "reset_xcheck: compile $((compiled - start)) s, simulation $((finished - compiled)) s"
[ $status -eq 124 ] && fail "simulation stopped after $limit s"
[ $status -eq 0 ] || fail "vvp stopped with status $status, see $sim_dir/sim.log"
verdict=$(grep -E '^reset_xcheck: (PASS|FAIL)' "$sim_dir/sim.log")
[ -n "$verdict" ] || fail "no verdict in $sim_dir/sim.log"
label=$1
[ $# -gt 1 ] && label="$1 and $(($# - 1)) more files"
[ "${sources[0]}" != "$1" ] && label="${sources[0]}"
echo "$verdict ($label)"
case $verdict in
  "reset_xcheck: PASS"*) exit 0 ;;
  *) exit 1 ;;
esac
