#!/usr/bin/env bash
# ============================================================================
# run.sh    Lane check on a good DEF and on broken copies
# ============================================================================
#
# Usage: tests/lanes/run.sh GOOD_DEF
# TECH_LEF, SC_LEF and MACRO_LEFS name the LEF files, as in the Makefile.

set -euo pipefail

good=${1:?usage: run.sh GOOD_DEF}
here=$(cd "$(dirname "$0")" && pwd)
check="python3 $here/../../scripts/check_lanes.py --require-groups --lef ${TECH_LEF:?} ${SC_LEF:?} ${MACRO_LEFS:?}"
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
failures=0

# expect NAME STATUS PATTERN...: the check's exit status and lines of its output
expect() {
    local name=$1 status=$2 def=$3
    shift 3
    local result=0
    $check --def "$def" > "$work/$name.log" 2>&1 || result=$?
    if [ "$result" -ne "$status" ]; then
        echo "lanes: $name: exit $result, expected $status"
        tail -n 30 "$work/$name.log"
        failures=$((failures + 1))
        return
    fi
    for pattern in "$@"; do
        if ! grep -qF -- "$pattern" "$work/$name.log"; then
            echo "lanes: $name: no line with '$pattern'"
            tail -n 30 "$work/$name.log"
            failures=$((failures + 1))
            return
        fi
    done
    echo "lanes: $name: exit $result as expected"
    grep -A2 "FAIL " "$work/$name.log" | sed "s/^/lanes: $name: /" || true
}

# ----------------------------------------------------------------------------
# Good layout
# ----------------------------------------------------------------------------

expect good 0 "$good" "result         pass"

# ----------------------------------------------------------------------------
# One flop of lane 2's column out of its group
# ----------------------------------------------------------------------------

flop=$(python3 - "$good" "$work/ungrouped.def" <<'PYTHON'
import re, sys
text = open(sys.argv[1]).read()
start = text.index("\nGROUPS ")
entry = re.compile(r"^\s*- lane2_column\b(.*?);", re.M | re.S).search(text, start)
flop = re.search(r"\s(u_feedforward\.g_lane\\\[2\\\]\.u_lane\.\S+\$_DFF\S*)", entry.group(1))
body = entry.group(1)[:flop.start()] + entry.group(1)[flop.end():]
open(sys.argv[2], "w").write(text[:entry.start(1)] + body + text[entry.end(1):])
print(flop.group(1).replace("\\", ""))
PYTHON
)
expect ungrouped 1 "$work/ungrouped.def" "FAIL lane cells in no group: 1" "lane 2: $flop"

# ----------------------------------------------------------------------------
# One multiplier cell of lane 2 moved into the column
# ----------------------------------------------------------------------------

cell=$(python3 - "$good" "$work/moved.def" <<'PYTHON'
import re, sys
text = open(sys.argv[1]).read()
column = re.search(r"^\s*- lane2_column \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
x0, y0, x1, y1 = (int(value) for value in column.groups())
x = (x0 + x1) // 2 // 480 * 480
y = (y0 + y1) // 2 // 3780 * 3780
line = re.compile(r"^(\s*- (u_feedforward\.g_lane\\\[2\\\]\.u_lane\.partial_low\S+) \S+ .*?\+ PLACED \( )"
                  r"-?\d+ -?\d+( \) \S+ ;)", re.M).search(text)
open(sys.argv[2], "w").write(text[:line.start()] + line.group(1) + "%d %d" % (x, y) + line.group(3)
                             + text[line.end():])
print(line.group(2).replace("\\", ""))
PYTHON
)
expect moved 1 "$work/moved.def" "FAIL multiplier and accumulator cells outside their block: 1" "lane 2: $cell"

# ----------------------------------------------------------------------------
# One component line that the reader cannot take
# ----------------------------------------------------------------------------

python3 - "$good" "$work/unread.def" <<'PYTHON'
import sys
text = open(sys.argv[1]).read()
start = text.index("\n    - u_feedforward.g_lane\\[2\\].u_lane.acc")
end = text.index("\n", start + 1)
open(sys.argv[2], "w").write(text[:start] + text[start:end].replace("+ PLACED (", "+ PLACED") + text[end:])
PYTHON
expect unread 1 "$work/unread.def" "FAIL DEF statements not read" "component line" "u_lane.acc"

if [ "$failures" -ne 0 ]; then
    echo "lanes: FAIL, $failures cases"
    exit 1
fi
echo "lanes: pass"
