#!/bin/sh
# ============================================================================
# run.sh    Failing cases of the clock check
# ============================================================================

# Each broken copy of the function mode constraints must fail the check at
# the slow corner for its own reason. A copy that the edit left unchanged, a
# case that passes or one that fails for another reason fails the run.
# Arguments: the constraints, a work folder and the low case's limit in ns.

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
