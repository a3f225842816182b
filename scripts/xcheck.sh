#!/bin/sh
# Four-state reset run of cbc_top: scripts/xcheck.sh NAME LOG SOURCES...
# SIM_FOUR_STATE holds the simulator's command line, which takes TOP FILES...
set -u

name=$1
log=$2
shift 2

if [ -z "${SIM_FOUR_STATE:-}" ]; then
    echo "FAIL xcheck $name: no simulator command in SIM_FOUR_STATE"
    exit 1
fi
for file in "$@"; do
    if [ ! -f "$file" ]; then
        echo "FAIL xcheck $name: missing $file"
        exit 1
    fi
done

mkdir -p "$(dirname "$log")"
timeout "${XCHECK_TIMEOUT:-1200}" $SIM_FOUR_STATE xcheck_tb "$@" tests/xcheck_tb.sv > "$log" 2>&1
status=$?
result=$(grep -E '^XCHECK cycles' "$log" | tail -n 1)

if [ "$status" -eq 0 ] && grep -qx 'XCHECK PASS' "$log"; then
    echo "PASS xcheck $name: ${result#XCHECK }"
    exit 0
fi
echo "FAIL xcheck $name: simulator exit $status, ${result:-no result line}"
grep -E '^X on' "$log"
exit 1
