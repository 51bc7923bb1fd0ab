#!/usr/bin/env bash
# ============================================================================
# check_views.sh  Presence and load-back of the hand-off views
# ============================================================================
# Usage: scripts/check_views.sh VIEWS_DIR VIEW...
set -u
views=${1:?views folder}
shift
openroad_run="openroad -no_init -no_splash -threads ${NUM_THREADS:-2} -exit"
python=${PYTHON:-python3}
here=$(cd "$(dirname "$0")" && pwd)
failures=0

fail() {
    echo "VIEWS FAIL: $*"
    failures=$((failures + 1))
}

# ---- Presence ------------------------------------------------------------------
for view in "$@"; do
    test -s "$views/$view" || fail "$view is missing or empty"
done
if [ "$failures" -gt 0 ]; then
    echo "check_views: FAIL, $failures views missing"
    exit 1
fi
mkdir -p "$views/logs"

# A session passes only with its PASS line and without any warning or error
# in its log, which is how an SDC object that matches nothing shows. One
# that crashes or runs past the time limit fails.
session() {
    local name=$1
    shift
    local log="$views/logs/check_$name.log"
    rm -f "$log"
    if ! env VIEWS_DIR="$views" "$@" timeout "${VIEWS_TIME_LIMIT:-1800}" $openroad_run -log "$log" \
            "$here/check_views.tcl" >"$log.out" 2>&1; then
        fail "$name: the session failed, see $log.out"
    elif ! grep -q '^check_views: PASS' "$log"; then
        fail "$name: the session ended without a verdict"
    fi
    grep -E '^(VIEWS FAIL|\[(WARNING|ERROR)|Error)' "$log" | head -20 | sed "s/^/  $name: /"
    if grep -q -E '^\[(WARNING|ERROR)|^Error' "$log"; then
        fail "$name: warnings or errors in $log"
    fi
    grep -E '^(seeder|worst|check_views: PASS)' "$log" | sed "s/^/  $name: /"
}

# ---- Abstract and timing models --------------------------------------------------
echo "==== abstract and timing models"
"$python" "$here/abstract_lef.py" check "$views/seeder.lef" || fail "seeder.lef breaks the abstract's rules"
session abstract CHECK=abstract

# ---- Netlists, parasitics and constraints ------------------------------------------
echo "==== netlists, SPEF and SDC"
session power CHECK=power FLOW_CORNER=slow
for corner in slow typical fast; do
    for mode in func shift; do
        session "${mode}_$corner" CHECK=netlist FLOW_CORNER=$corner MODE=$mode
    done
done

# ---- Layout ------------------------------------------------------------------------
echo "==== GDS"
"$python" "$here/check_no_topmetal2.py" "$views/seeder.gds" seeder || fail "seeder.gds breaks the TopMetal2 rule"
"$python" "$here/check_gds_view.py" "$views/seeder.gds" seeder || fail "seeder.gds lacks the top cell or an SRAM"

if [ "$failures" -gt 0 ]; then
    echo "check_views: FAIL, $failures failures"
    exit 1
fi
echo "check_views: PASS, $# views present and loaded back"
