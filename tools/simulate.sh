#!/usr/bin/env bash
# ============================================================================
# simulate.sh : four-state netlist simulation run
# ============================================================================
set -euo pipefail

if [ $# -lt 3 ]; then
    echo "usage: simulate.sh TOP FILE_LIST LOG [PLUSARG...]"
    exit 5
fi
top=$1
list=$2
log=$3
shift 3
limit=${SIM_TIMEOUT:-900}

# The netlists run without delays, so specify blocks and timing checks stay
# off. Flip-flops start unknown and the SRAM models draw their contents from
# the seed.
poppy --version > "$log" 2>&1 || { echo "simulate: no simulator"; exit 5; }
status=0
timeout --kill-after=30 "$limit" \
    poppy sim -f "$list" --top "$top" -nospecify --threads "${NUM_THREADS:-4}" \
    --build-threads "${NUM_THREADS:-4}" --seed "${SIM_SEED:-1}" "$@" >> "$log" 2>&1 || status=$?
if [ $status -eq 124 ] || [ $status -eq 137 ]; then
    echo "simulate: $top stopped after $limit s" | tee -a "$log"
fi
echo "simulate: $top, exit $status after $SECONDS s, log $log"
exit $status
