#!/bin/sh
# ============================================================================
# run.sh    Failing cases of the clock check
# ============================================================================
#
# Runs the clock check on the final layout in function mode at the slow
# corner with two broken copies of the function mode constraints, each of
# which must fail for its own reason:
#
#   low     the clock slew limit set below the tree's slowest edge
#   noring  ring_clk's clock slew limit left out
#
# Usage: run.sh FUNC_SDC WORK_DIR LIMIT_NS, with the clock check's
# environment (TECH_LEF, SC_LEF, MACRO_LEFS, DEF_FILE, SPEF_FILE, CORNER,
# CORNER_LIBS) set. LIMIT_NS is the low case's limit. A case that passes, a
# copy that the edit left unchanged, or a report without the expected
# reason fails the run.

set -u
sdc=$1
work=$2
low_limit=$3
status=0

rm -rf "$work" && mkdir -p "$work" || exit 1

sed "s/^set clock_slew_limit .*/set clock_slew_limit $low_limit/" "$sdc" > "$work/low.sdc"
sed '/^set_max_transition -clock_path .*ring_clk/d' "$sdc" > "$work/noring.sdc"

expect() {
    name=$1 reason=$2
    if cmp -s "$sdc" "$work/$name.sdc"; then
        echo "clock check case $name: FAIL the edit left the constraints unchanged"
        status=1
        return
    fi
    MODE=func MODE_SDC_FILE="$work/$name.sdc" REPORT="$work/$name.rpt" \
        openroad -threads "${THREADS:-4}" -no_splash -no_init -exit scripts/clock_tree_check.tcl \
        > "$work/$name.log" 2>&1
    rc=$?
    if [ $rc -eq 0 ]; then
        echo "clock check case $name: FAIL the check passed"
        status=1
    elif ! grep -q "$reason" "$work/$name.rpt" 2>/dev/null; then
        echo "clock check case $name: FAIL the check failed without '$reason' in its report"
        tail -3 "$work/$name.log"
        status=1
    else
        echo "clock check case $name: failed as it should ($(grep -c "$reason" "$work/$name.rpt") report lines with '$reason')"
        grep "tree pins" "$work/$name.rpt"
    fi
}

expect low "over their clock's slew limit"
expect noring "without a clock slew limit"
exit $status
