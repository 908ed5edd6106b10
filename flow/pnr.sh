#!/bin/sh
# ============================================================================
# pnr.sh - place, route and pack the bitstream of an image
# ============================================================================
set -eu

netlist=$1
out=$2
seed=$3

# outputs of an earlier run must never stand for this one
rm -f "$out/pnr.log" "$out/report.json" "$out/routed.json" "$out/image.config" "$out/image.bit" \
    "$out/timebase_delays.json" "$out/routed.sdf"

# ----------------------------------------------------------------------------
# Place and route
# ----------------------------------------------------------------------------
export TIMEBASE_DELAYS="$out/timebase_delays.json"

# Shell placement lock, SHELL_LOCK= places without it
shell_lock=${SHELL_LOCK-constraints/shell_lock.py}
[ -n "${SHELL_LOCK+set}" ] || [ -f "$shell_lock" ] || shell_lock=
[ -z "$shell_lock" ] || [ -f "$shell_lock" ] || { echo "pnr: shell lock $shell_lock is missing"; exit 1; }
echo "pnr: shell lock ${shell_lock:-none}"

# Reference switch route lock, SHELL_ROUTES= routes without it. The routes
# start on the locked LUT sites, so a run without the shell lock drops them too.
shell_routes=${SHELL_ROUTES-constraints/shell_routes.py}
[ -n "$shell_lock" ] || shell_routes=
[ -z "$shell_routes" ] || [ -f "$shell_routes" ] || { echo "pnr: route lock $shell_routes is missing"; exit 1; }
echo "pnr: route lock ${shell_routes:-none}"

status=0
nextpnr-ecp5 --85k --package CABGA554 --speed 8 \
    --json "$netlist" \
    --lpf constraints/passthrough.lpf \
    ${shell_lock:+--pre-place "$shell_lock"} \
    ${shell_routes:+--pre-route "$shell_routes"} \
    --seed "$seed" \
    --placer static \
    --threads 2 \
    --report "$out/report.json" \
    --detailed-timing-report \
    --post-route flow/timebase_delays.py \
    --write "$out/routed.json" \
    --sdf "$out/routed.sdf" \
    --textcfg "$out/image.config" \
    --log "$out/pnr.log" \
    --quiet || status=$?

# ----------------------------------------------------------------------------
# Bitstream
# ----------------------------------------------------------------------------
# nextpnr exits with 1 on failed timing only after it has written every
# output, so that configuration is still packed and the run keeps its failing
# status. A crash, a fatal error or a missing configuration stops here.
"${PYTHON:-python3}" scripts/flow_report.py pnr-outcome --status "$status" \
    --log "$out/pnr.log" --config "$out/image.config" || exit $((status ? status : 1))

ecppack --compress --input "$out/image.config" --bit "$out/image.bit"
exit "$status"
