#!/usr/bin/env bash
# ============================================================================
# run.sh : builds the router testbench and runs every run
# ============================================================================
set -u
cd "$(dirname "$0")/.."

BUILD=build/bench
PERIOD_NS=${PERIOD_NS:-7.2727}
RUNS=(workload mapchange stalls core_reset apb_reset both_resets
      reset_in_write reset_in_coef underrun_overrun registers fullscale
      commit_applied)

# Runs named on the command line replace the list
if [ $# -gt 0 ]; then
    RUNS=("$@")
fi

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

# The design's file list comes from design.json where it exists, else from
# rtl/ with packages first.
if [ -f design.json ]; then
    mapfile -t RTL < <(python3 -c 'import json; [print(f) for f in json.load(open("design.json"))["files"]]')
    mapfile -t INCLUDES < <(python3 -c 'import json; [print("-I" + i) for i in json.load(open("design.json")).get("inc") or []]')
else
    mapfile -t RTL < <(ls rtl/*_pkg.sv 2>/dev/null; ls rtl/*.sv | grep -v '_pkg\.sv$')
    INCLUDES=(-Irtl)
fi

# The kit's own models stand in for its SRAM macros and the cells that the
# RTL instantiates; they are read where they are installed.
KIT=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
SRAM=$KIT/sg13g2_sram/verilog
MODELS=(
    "$KIT/sg13g2_stdcell/verilog/sg13g2_udp.v"
    "$KIT/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
    "$SRAM/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
    "$SRAM/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
    "$SRAM/RM_IHPSG13_1P_256x32_c2_bm_bist.v"
    "$SRAM/RM_IHPSG13_1P_256x16_c2_bm_bist.v"
    "$SRAM/RM_IHPSG13_2P_256x32_c2_bm_bist.v"
)
for file in "${RTL[@]}" "${MODELS[@]}"; do
    [ -f "$file" ] || { echo "missing source: $file"; echo "0 passed, ${#RUNS[@]} failed"; exit 1; }
done

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------

mkdir -p "$BUILD"
verilator --binary --timing -j 2 --build-jobs 2 -Wno-fatal -Wno-lint -Wno-style \
    --x-assign unique --x-initial unique -DFUNCTIONAL \
    --top-module carrier_router_tb -Mdir "$BUILD/obj" "${INCLUDES[@]}" \
    "${RTL[@]}" "${MODELS[@]}" tb/apb_master.sv tb/stream_source.sv tb/stream_sink.sv tb/carrier_router_tb.sv \
    > "$BUILD/build.log" 2>&1
if [ $? -ne 0 ] || [ ! -x "$BUILD/obj/Vcarrier_router_tb" ]; then
    grep -m 20 '%Error' "$BUILD/build.log"
    echo "0 passed, ${#RUNS[@]} failed"
    exit 1
fi

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

# A run passes when its last line, past the simulator's own summary lines
# (which start with "- "), is BENCH PASS and no line reports a failure.
passed=0
failed=0
seed=1
for run in "${RUNS[@]}"; do
    log="$BUILD/$run.log"
    begin=$(date +%s.%N)
    timeout 120 "$BUILD/obj/Vcarrier_router_tb" +verilator+rand+reset+2 +verilator+seed+$seed \
        +test=$run +period_ns=$PERIOD_NS > "$log" 2>&1
    status=$?
    end=$(date +%s.%N)
    seconds=$(awk -v b="$begin" -v e="$end" 'BEGIN { printf "%.1f", e - b }')
    last=$(grep -v '^- ' "$log" | tail -n 1)
    if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|%Error\|Assertion failed' "$log"; then
        verdict=PASS
        passed=$((passed + 1))
    else
        verdict=FAIL
        failed=$((failed + 1))
    fi
    printf '%-18s %-4s %6s s  %s\n' "$run" "$verdict" "$seconds" "$(grep '^FIGURE' "$log" | grep -v 'FIGURE cycles' | tr '\n' ' ')"
    [ $verdict = FAIL ] && grep -m 5 'BENCH FAIL\|%Error' "$log" | sed 's/^/    /'
    seed=$((seed + 1))
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
