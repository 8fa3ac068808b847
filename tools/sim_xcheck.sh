#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# sim_xcheck.sh  Four-state runs of the top testbench in Poppy
# ----------------------------------------------------------------------------
# Usage: tools/sim_xcheck.sh [DESIGN_LIST] [TEST ...]
# DESIGN_LIST holds one source a line, or "-v FILE" for a cell library, and
# defaults to rtl/smj_top.f. XCHECK_OUT moves the logs from build/tb/xcheck.
# XCHECK_BENCH names another copy of the testbench folder.
# XCHECK_FLOPS=random starts the kit's flip-flops at random values, which a
# stitched netlist needs: its scan outputs come from flops without a reset.

set -u
cd "$(dirname "$0")/.."

design_list=${1:-rtl/smj_top.f}
shift || true
tests=${*:-pairloop resets}
out=${XCHECK_OUT:-build/tb/xcheck}
bench=${XCHECK_BENCH:-tb}
mkdir -p "$out"

if [[ ! -f $design_list ]]; then
    echo "sim_xcheck: no design list $design_list" >&2
    exit 1
fi

# Sources
files=$out/files.f
{
    sed -e 's@//.*@@' -e 's@#.*@@' "$design_list" | grep -v '^[[:space:]]*$'
    ls "$bench"/models/*.v
    echo "$bench"/smj_tb_pkg.sv
    ls "$bench"/smj_*.sv | grep -v smj_tb_pkg.sv
} > "$files"
while read -r source; do
    if [[ ! -f ${source#-v } ]]; then
        echo "sim_xcheck: $source is listed but missing" >&2
        exit 1
    fi
done < "$files"

# Runs
start=()
if [[ ${XCHECK_FLOPS:-} == random ]]; then
    start=(-initreg random:1)
fi
status=0
for test in $tests; do
    log=$out/$test.log
    poppy sim -f "$files" --top smj_tb --seed 1 --timescale 1ns/1ps -nospecify --threads 4 --build-threads 4 \
        "${start[@]}" +test="$test" +period_ns=1.25 > "$log" 2>&1
    code=$?
    unknown=$(sed -n 's/.* \([0-9]*\) edges with unknown control outputs/\1/p' "$log" | tail -1)
    verdict=$(grep -E "^BENCH (PASS|FAIL)" "$log" | tail -1)
    echo "sim_xcheck: $test: exit $code, ${verdict:-no verdict}, ${unknown:-unknown number of} edges with unknown outputs ($log)"
    grep -m 5 "monitor: unknown" "$log"
    if [[ ${unknown:-1} -ne 0 ]]; then
        status=1
    fi
    if [[ $code -ne 0 || $verdict != "BENCH PASS" ]]; then
        grep -E "FAIL: |ERROR" "$log" | grep -v "monitor: unknown" | head -n 3
        grep -m 1 "watchdog" "$log"
        status=1
    fi
done

if [[ $status -eq 0 ]]; then
    echo "sim_xcheck: PASS"
else
    echo "sim_xcheck: FAIL"
fi
exit $status
