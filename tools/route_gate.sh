#!/usr/bin/env bash
# ===========================================================================
# route_gate.sh : global route result before detailed routing
# ===========================================================================
# Usage: route_gate.sh GRT_LOG METRICS_REPORT WNS_FLOOR_PS
set -euo pipefail
log=$1
metrics=$2
floor=$3

# laypnr counts overflow against the derated capacity and says whether real
# tracks are left on every edge that exceeds it.
last=$(grep -E 'GRT-9010|GRT-9038' "$log" | tail -1 || true)
if [[ -n "$last" && "$last" != *"all have free tracks"* && "$last" != *" 0 tracks"* ]]; then
    echo "FAIL global route: $last"
    exit 1
fi
echo "PASS global route: ${last:-no overflow}"

slack=$(awk '/^worst slack max/ {value = $4} END {print value}' "$metrics")
if [[ -z "$slack" ]]; then
    echo "FAIL global route: no worst slack in $metrics"
    exit 1
fi
if awk -v slack="$slack" -v floor="$floor" 'BEGIN {exit !(slack < -floor)}'; then
    echo "FAIL global route: worst setup slack $slack ps, below -$floor ps"
    exit 1
fi
echo "PASS global route: worst setup slack $slack ps"
