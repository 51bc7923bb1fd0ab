#!/usr/bin/env bash
# ============================================================================
# scan_shift.sh  Shift simulation through every scan chain of the seeder
# ============================================================================

set -u

fail() {
  echo "scan_shift: FAIL  $*"
  exit 1
}

[ $# -eq 2 ] || fail "usage: scripts/scan_shift.sh NETLIST|DATABASE CHAINS"
netlist=$1
chains=$2

root=$(cd "$(dirname "$0")/.." && pwd)
sim_dir=${SIM_DIR:-build/seeder/scan_shift}
limit=${SIM_TIMEOUT:-1200}

# ---- Inputs ------------------------------------------------------------------
kit=${PDK_ROOT:-}/ihp-sg13g2/libs.ref
stdcell=$kit/sg13g2_stdcell
sram=$kit/sg13g2_sram
models=(
  "$stdcell/verilog/sg13g2_udp.v"
  "$stdcell/verilog/sg13g2_stdcell.v"
  "$sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v"
  "$sram/verilog/RM_IHPSG13_1P_256x16_c2_bm_bist.v"
  "$root/tb/models/RM_IHPSG13_2P_256x32_c2_bm_bist.v"
  "$root/tb/scan_shift_tb.v"
)
for file in "$netlist" "$chains" "${models[@]}"; do
  [ -f "$file" ] || fail "no file $file"
done
command -v iverilog >/dev/null || fail "iverilog is not on PATH"
command -v vvp >/dev/null || fail "vvp is not on PATH"
mkdir -p "$sim_dir" || fail "can't make $sim_dir"
start=$(date +%s)

# ---- Netlist from a database ---------------------------------------------------
if [ "${netlist##*.}" = odb ]; then
  written="$sim_dir/$(basename "$netlist" .odb).v"
  "$root/scripts/write_netlist.sh" "$netlist" "$written" || fail "no netlist from $netlist"
  netlist=$written
fi

# ---- Chain lengths -------------------------------------------------------------
# A line is "chain position instance clock", tab-separated. Every chain from
# 0 to 9 must hold the positions 0 to its length less one, each once, on
# one clock.
lengths=$(awk -F'\t' '
  NF != 4 || $1 !~ /^[0-9]+$/ || $2 !~ /^[0-9]+$/ { print "bad line " NR ": " $0; bad = 1; exit }
  seen[$1, $2]++ { print "position " $2 " of chain " $1 " twice"; bad = 1; exit }
  { count[$1]++; if ($2 + 1 > top[$1]) top[$1] = $2 + 1
    if (($1 in clock) && clock[$1] != $4) { print "chain " $1 " on " clock[$1] " and " $4; bad = 1; exit }
    clock[$1] = $4 }
  END {
    if (bad) exit 1
    for (chain = 0; chain < 10; chain++) {
      if (!(chain in count)) { print "no chain " chain; exit 1 }
      if (count[chain] != top[chain]) { print "chain " chain " has gaps"; exit 1 }
    }
    for (chain in count) if (chain + 0 > 9) { print "chain " chain " has no port"; exit 1 }
    for (chain = 0; chain < 10; chain++) print chain, count[chain], clock[chain]
  }' "$chains") || fail "$chains: $lengths"

# Chains 0 to 7 shift on clk, 8 on link_clk and 9 on sc_clk.
plan=(clk clk clk clk clk clk clk clk link_clk sc_clk)
plusargs=()
total=0
while read -r chain length clock; do
  printf 'scan_shift: chain %d  %-8s  %4d flops\n' "$chain" "$clock" "$length"
  [ "$clock" = "${plan[$chain]}" ] || fail "chain $chain is on $clock, not on ${plan[$chain]}"
  case $clock in
    clk) index=0 ;;
    link_clk) index=1 ;;
    sc_clk) index=2 ;;
  esac
  plusargs+=("+length$chain=$length" "+clock$chain=$index")
  total=$((total + length))
done <<< "$lengths"

# ---- Chain order ---------------------------------------------------------------
# Every scan flop of the netlist stands in the chain file and no other name,
# compared without Verilog escapes. Each gets a check of its Q after the
# last shift edge, by its name in the netlist.
awk -F'\t' '
  FNR == NR {
    line = $0; sub(/^[ \t]+/, "", line); split(line, field, /[ \t]+/)
    if (field[1] !~ /^sg13g2_sdf/) next
    key = field[2]; gsub(/\\/, "", key)
    spelling[key] = field[2]; flops++
    next
  }
  {
    key = $3; gsub(/[\\ ]/, "", key)
    if (!(key in spelling)) { print "chain file names " key ", which is not a scan flop of the netlist or stands twice" > "/dev/stderr"; bad = 1; exit }
    reference = spelling[key]
    if (reference ~ /^\\/) reference = reference " "
    printf "        place(%d, %d, dut.%s.Q, \"%s\");\n", $1, $2, reference, key
    delete spelling[key]
  }
  END {
    if (bad) exit 1
    for (key in spelling) { print "netlist has scan flop " key " outside the chain file" > "/dev/stderr"; exit 1 }
    if (!flops) { print "netlist has no scan flip-flops" > "/dev/stderr"; exit 1 }
  }' "$netlist" "$chains" > "$sim_dir/scan_flops.vh" 2> "$sim_dir/scan_flops.err" \
  || fail "$(head -1 "$sim_dir/scan_flops.err")"
echo "scan_shift: $total scan flops in the netlist and the chain file"

# ---- Cell models with a flop delay ---------------------------------------------
# The kit's flops and latches switch Q with zero delay, so behind clock
# buffers or a clock gate a flop can take its neighbor's new Q at the same
# edge and a chain loses bits. Q and Q_N get 100 ps here, in a run-time copy
# of the kit's file.
cells="$sim_dir/sg13g2_stdcell_qdelay.v"
sed -E 's/^(\s*)buf \((Q|Q_N), (int_fwire_IQN?)\);/\1buf #(0.1) (\2, \3);/' \
  "$stdcell/verilog/sg13g2_stdcell.v" > "$cells" || fail "can't write $cells"
delayed=$(grep -c 'buf #(0.1)' "$cells")
[ "$delayed" -eq 21 ] || fail "$delayed flop and latch outputs delayed in the kit's models, 21 expected"
models[1]=$cells

# ---- Compile -----------------------------------------------------------------
# FUNCTIONAL selects the SRAM models' view without timing checks.
prepared=$(date +%s)
iverilog -g2012 -DFUNCTIONAL -I "$sim_dir" -s scan_shift_tb -o "$sim_dir/scan_shift.vvp" \
  "${models[@]}" "$netlist" > "$sim_dir/compile.log" 2>&1
status=$?
grep -v 'sorry: ifnone with an edge-sensitive path' "$sim_dir/compile.log" | head -20
[ $status -eq 0 ] || fail "iverilog stopped with status $status, see $sim_dir/compile.log"
compiled=$(date +%s)

# ---- Simulate ----------------------------------------------------------------
(cd "$sim_dir" && timeout "$limit" vvp -n scan_shift.vvp "${plusargs[@]}") > "$sim_dir/sim.log" 2>&1
status=$?
finished=$(date +%s)
grep -E '^scan_shift: ' "$sim_dir/sim.log" | grep -vE 'scan_shift: (PASS|FAIL)'
echo "scan_shift: netlist $((prepared - start)) s, compile $((compiled - prepared)) s, simulation $((finished - compiled)) s"
[ $status -eq 124 ] && fail "simulation stopped after $limit s"
[ $status -eq 0 ] || fail "vvp stopped with status $status, see $sim_dir/sim.log"
verdict=$(grep -E '^scan_shift: (PASS|FAIL)' "$sim_dir/sim.log")
[ -n "$verdict" ] || fail "no verdict in $sim_dir/sim.log"
echo "$verdict ($netlist)"
case $verdict in
  "scan_shift: PASS"*) exit 0 ;;
  *) exit 1 ;;
esac
