#!/bin/sh
# ============================================================================
# layout_messages.sh    Fail on constraint faults in layout logs
# ============================================================================
# Usage: layout_messages.sh LOG... [CHECK_SETUP_REPORT]
set -u

status=0
for file in "$@"; do
    if [ ! -s "$file" ] && [ "${file##*.}" = log ]; then
        echo "layout log $file: missing or empty"
        status=1
        continue
    fi

    # Objects that an SDC command names but the design lacks, and
    # exceptions left with nothing to act on
    if grep -E "\[WARNING STA-(0349|0363|0366|0471)\]|not found\.$|does nothing" "$file"; then
        echo "$file: a constraint matches nothing"
        status=1
    fi

    # Endpoints with no clock or no delay
    if grep -E "unconstrained endpoint" "$file"; then
        echo "$file: unconstrained endpoints"
        status=1
    fi

    # Supply connections
    if grep -E "PDN-0189|PDN-0243" "$file"; then
        echo "$file: a supply pin or grid part is unconnected"
        status=1
    fi
done
exit $status
