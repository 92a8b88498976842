#!/bin/sh
# ============================================================================
# synth_messages.sh    Fail on constraint faults in the synthesis log
# ============================================================================
# Usage: synth_messages.sh LOG
set -u

log=$1
if [ ! -s "$log" ]; then
    echo "synthesis log $log: missing or empty"
    exit 1
fi

# Timing summary
grep -E "\[FLOW-04[0-6]\]" "$log"

# An SDC line that could not run, or that names nothing
if grep -E "\[SDC-002\]" "$log"; then
    echo "$log: a constraint did not apply"
    exit 1
fi
exit 0
