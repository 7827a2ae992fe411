#!/usr/bin/env bash
# ============================================================================
# run.sh
# Compile and run the APB reset race testbench
# ============================================================================

set -euo pipefail

usage() {
    echo "usage: tests/apb_reset_race/run.sh [APB_SLAVE]" >&2
    echo "  APB_SLAVE  apb_slave source to test, rtl/apb_slave.sv when not given" >&2
    exit 2
}

[ $# -le 1 ] || usage
case "${1:-}" in
    -*) usage ;;
esac

here="$(cd "$(dirname "$0")" && pwd)"
root="$(cd "$here/../.." && pwd)"
slave="${1:-$root/rtl/apb_slave.sv}"

fail() {
    echo "apb_reset_race: FAIL $*"
    exit 1
}

for tool in iverilog vvp; do
    command -v "$tool" > /dev/null || fail "$tool not found"
done
[ -f "$slave" ] || fail "$slave not found"

work="$(mktemp -d "${TMPDIR:-/tmp}/apb_reset_race.XXXXXX")"
trap 'rm -rf "$work"' EXIT

# ============================================================================
# Compile
# ============================================================================

# Icarus warns that the decode in host_access is sensitive to all of
# req_addr. That is harmless here, so the log is shown only on an error.
if ! iverilog -g2012 -s apb_reset_race_tb -o "$work/apb_reset_race.vvp" \
        "$here/apb_reset_race_tb.sv" \
        "$root/rtl/reset_sync.sv" \
        "$root/rtl/sync_bit.sv" \
        "$slave" \
        "$root/rtl/host_access.sv" > "$work/compile.log" 2>&1; then
    cat "$work/compile.log"
    fail "compile error"
fi

# ============================================================================
# Run
# ============================================================================

status=0
vvp -n "$work/apb_reset_race.vvp" 2>&1 | tee "$work/run.log" || status=$?

[ $status -eq 0 ] || fail "simulator exit status $status"
if grep -q "FAIL" "$work/run.log"; then
    fail "failing trials above"
fi
tail -n 1 "$work/run.log" | grep -q '^apb_reset_race: [0-9][0-9]* trials passed$' \
    || fail "no pass line"
