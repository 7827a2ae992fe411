#!/usr/bin/env bash
# ============================================================================
# idle_ratio.sh
# Idle over sustained standard-cell power on the netlist
# ============================================================================

set -euo pipefail

usage() {
    echo "usage: scripts/idle_ratio.sh [-n NETLIST] [-s SPEF] DATABASE" >&2
    echo "       scripts/idle_ratio.sh --selftest" >&2
    echo "  DATABASE  placed or routed .odb, whose netlist is written when -n is not given" >&2
    echo "  SPEF      typical-corner parasitics, else they are estimated from placement" >&2
    echo "  The self-test plants faults in the results of the last run." >&2
    exit 2
}

selftest=0
netlist=""
spef=""
while [ $# -gt 0 ]; do
    case "$1" in
        --selftest) selftest=1; shift ;;
        -n)         netlist="${2:-}"; shift 2 ;;
        -s)         spef="${2:-}"; shift 2 ;;
        -*)         usage ;;
        *)          break ;;
    esac
done
[ $# -eq $((1 - selftest)) ] || usage
database="${1:-}"

cd "$(dirname "$0")/.."
root="$PWD"
out=build/idle
logs=$out/logs
limit_pct=15
period_ns=8.333
scope=TOP/pescara_fhr_tb/dut
mkdir -p "$logs"

fail() {
    echo "IDLE RATIO FAIL: $*"
    exit 1
}

# each step's wall time goes to times.txt
timed() {
    local name="$1"
    local start=$SECONDS
    local status=0
    shift
    "$@" || status=$?
    echo "$name $((SECONDS - start)) s" >> "$logs/times.txt"
    return $status
}

# ============================================================================
# Checks
# ============================================================================

# the bench's own verdict, as its last line
bench_passed() {
    [ "$(grep -E '^BENCH (PASS|FAIL)' "$1" | tail -1)" = "BENCH PASS" ]
}

figure() {
    awk -v name="$2" '$1 == "FIGURE" && $2 == name { print $3 }' "$1"
}

# the traced run must repeat the window of the run that found it
same_window() {
    [ -n "$(figure "$1" "$3_start_ns")" ] &&
    [ "$(figure "$1" "$3_start_ns") $(figure "$1" "$3_end_ns")" = "$(figure "$2" "$3_start_ns") $(figure "$2" "$3_end_ns")" ]
}

value() {
    awk -v key="$2" '$1 == key { print $2 }' "$1"
}

# one line with the figures, and the verdict as exit status
ratio_verdict() {
    local idle sustained ratio verdict kind
    idle=$(value "$1" std_cell_mw)
    sustained=$(value "$2" std_cell_mw)
    ratio=$(awk -v i="$idle" -v s="$sustained" 'BEGIN { printf "%.1f", (s > 0) ? 100 * i / s : 999 }')
    verdict=$(awk -v r="$ratio" -v l="$limit_pct" 'BEGIN { print (r <= l) ? "PASS" : "FAIL" }')
    kind="extracted parasitics"
    if [ "$(value "$1" parasitics)" = estimated ]; then
        kind="estimate, parasitics from placement"
    fi
    echo "IDLE RATIO $verdict: idle $idle mW, sustained $sustained mW, ratio $ratio% against $limit_pct%," \
         "pins annotated $(value "$1" annotated_pct)% and $(value "$2" annotated_pct)% ($kind)"
    [ "$verdict" = PASS ]
}

# read_vcd warns when a clock's period in the VCD differs from the SDC's,
# which a wrong window or time scale would cause
power() {
    local log="$logs/$1.power.log"
    BLOCK_DIR=flow/pescara_fhr POWER_DB="$database" POWER_SPEF="$spef" POWER_RUN="$1" POWER_VCD="$2" \
        POWER_SCOPE="$3" POWER_DIR="$out" openroad -no_splash -exit scripts/idle_power.tcl > "$log" 2>&1 || return 1
    if grep -q "STA-1452" "$log"; then
        echo "FAIL: $(grep -m1 "STA-1452" "$log")" >> "$log"
        return 1
    fi
}

# ============================================================================
# Tools and inputs
# ============================================================================

for tool in verilator yosys openroad; do
    command -v $tool > /dev/null || fail "$tool is not installed"
done
[ -d "${PDK_ROOT:-}/ihp-sg13g2" ] || fail "PDK_ROOT does not hold ihp-sg13g2"
[ -d "${FLOW_HOME:-}/platforms/ihp-sg13g2" ] || fail "FLOW_HOME does not hold the ihp-sg13g2 platform"
[ $selftest -eq 1 ] || [ -f "$database" ] || fail "database $database not found"
[ -z "$spef" ] || [ -f "$spef" ] || fail "SPEF $spef not found"
[ -z "$netlist" ] || [ -f "$netlist" ] || fail "netlist $netlist not found"

bench="$out/gate/obj/bench"
runs="idle sustained"

# ============================================================================
# Planted faults
# ============================================================================

# Each fault must make its check fail with its own message. The faults are
# planted in the bench, database copy, logs and VCDs of the last run.
if [ $selftest -eq 1 ]; then
    for file in "$bench" $out/input.odb $out/idle.vcd $out/idle.result $out/sustained.result \
                $logs/sustained.plain.log $logs/sustained.vcd.log; do
        [ -f "$file" ] || fail "selftest needs $file: run without --selftest first"
    done
    database=$out/input.odb
    caught=0

    "$bench" +test=planted_fault +period_ns=$period_ns > $logs/selftest.bench.log 2>&1 || true
    if bench_passed $logs/selftest.bench.log || ! grep -q "^BENCH FAIL" $logs/selftest.bench.log; then
        echo "bench_fails: not caught"
    else
        echo "bench_fails: caught, no BENCH PASS from an unknown run"
        caught=$((caught + 1))
    fi

    awk '$2 == "sustained_start_ns" { $3 += 8.3 } 1' $logs/sustained.vcd.log > $logs/window_moved.log
    if same_window $logs/sustained.plain.log $logs/window_moved.log sustained; then
        echo "window_moved: not caught"
    else
        echo "window_moved: caught, a window one cycle later does not match the plain run's"
        caught=$((caught + 1))
    fi

    if power scope_wrong $out/idle.vcd TOP/pescara_fhr_tb || ! grep -q "^FAIL: .* annotates" $logs/scope_wrong.power.log; then
        echo "scope_wrong: not caught"
    else
        echo "scope_wrong: caught, $(grep -m1 '^FAIL' $logs/scope_wrong.power.log)"
        caught=$((caught + 1))
    fi

    sed '1,/\$timescale/ s/\$timescale 1ps/$timescale 1ns/' $out/idle.vcd > $out/time_scale_wrong.vcd
    if power time_scale_wrong $out/time_scale_wrong.vcd $scope || ! grep -q "^FAIL: .*STA-1452" $logs/time_scale_wrong.power.log; then
        echo "time_scale_wrong: not caught"
    else
        echo "time_scale_wrong: caught, $(grep -m1 '^FAIL' $logs/time_scale_wrong.power.log)"
        caught=$((caught + 1))
    fi
    rm -f $out/time_scale_wrong.vcd

    if ratio_verdict $out/sustained.result $out/sustained.result > $logs/selftest.ratio.log ||
       ! grep -q "ratio 100.0%" $logs/selftest.ratio.log; then
        echo "idle_is_sustained: not caught"
    else
        echo "idle_is_sustained: caught, $(cat $logs/selftest.ratio.log)"
        caught=$((caught + 1))
    fi

    if [ $caught -eq 5 ]; then
        echo "IDLE RATIO SELFTEST PASS: 5 of 5 planted faults caught"
        exit 0
    fi
    echo "IDLE RATIO SELFTEST FAIL: $caught of 5 planted faults caught"
    exit 1
fi

rm -f "$logs/times.txt"

# The flow may write its databases again during the run, so the inputs are
# copied first.
name=$(basename "$database" .odb)
cp "$database" $out/input.odb
database=$out/input.odb
if [ -n "$spef" ]; then
    cp "$spef" $out/input.spef
    spef=$out/input.spef
fi

# ============================================================================
# Netlist and cell models
# ============================================================================

if [ -z "$netlist" ]; then
    netlist="$out/$name.v"
    timed netlist env NETLIST_DB="$database" NETLIST_OUT="$netlist" \
        openroad -no_splash -exit tests/idle_ratio/write_netlist.tcl > $logs/netlist.log 2>&1 ||
        fail "netlist not written, see $logs/netlist.log"
fi

# The clock gate and the lockup latch come from tests/idle_ratio, the other
# cells from their Liberty functions.
liberty="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
timed cells yosys -q -l $logs/cells.log \
    -p "read_liberty -ignore_miss_func $liberty; delete sg13g2_dllrq_1; write_verilog -noattr $out/cell_library.v" ||
    fail "cell models not written, see $logs/cells.log"

# ============================================================================
# Gate-level bench
# ============================================================================

# Nets named _N_ are traced only with --trace-underscore.
sram="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
rm -rf $out/gate
mkdir -p $out/gate/obj
timed build verilator --cc --exe --build -j 4 --timing --timescale 1ns/1ps \
    -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -DFUNCTIONAL \
    --trace-vcd --trace-underscore --prefix Vbench --top-module pescara_fhr_tb \
    --Mdir $out/gate/obj -o bench -I"$root/tb" \
    "$root/tests/idle_ratio/trace.vlt" "$root/tests/idle_ratio/main.cpp" \
    "$root/$out/cell_library.v" "$root/tests/idle_ratio/cell_models.sv" \
    "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_512x32_c2_bm_bist.v" \
    "$sram/RM_IHPSG13_1P_64x64_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    "$(realpath "$netlist")" "$root/tb/pescara_fhr_tb.sv" > $logs/build.log 2>&1 ||
    fail "gate-level bench not built, see $logs/build.log"

# ============================================================================
# Runs
# ============================================================================

# A plain run finds the window, and a second one writes the VCD over it.
for run in $runs; do
    timed "$run.plain" "$bench" +test=$run +period_ns=$period_ns > $logs/$run.plain.log 2>&1 ||
        fail "$run run crashed, see $logs/$run.plain.log"
    bench_passed $logs/$run.plain.log || fail "$run run on the netlist did not pass, see $logs/$run.plain.log"
    from=$(figure $logs/$run.plain.log ${run}_start_ns)
    to=$(figure $logs/$run.plain.log ${run}_end_ns)
    [ -n "$from" ] && [ -n "$to" ] || fail "$run run printed no window"

    timed "$run.vcd" "$bench" +test=$run +period_ns=$period_ns \
        +vcd_file=$out/$run.vcd +vcd_from_ns=$from +vcd_to_ns=$to > $logs/$run.vcd.log 2>&1 ||
        fail "$run run with VCD failed, see $logs/$run.vcd.log"
    bench_passed $logs/$run.vcd.log || fail "$run run with VCD did not pass, see $logs/$run.vcd.log"
    same_window $logs/$run.plain.log $logs/$run.vcd.log $run || fail "$run window moved between the two runs"
done

# ============================================================================
# Power
# ============================================================================

for run in $runs; do
    timed "$run.power" power $run $out/$run.vcd $scope ||
        fail "$run power: $(grep -m1 '^FAIL' $logs/$run.power.log || echo "see $logs/$run.power.log")"
done

ratio_verdict $out/idle.result $out/sustained.result
