#!/bin/bash
# Long-life set-up refuses a loose kit

set -u
root=$(cd "$(dirname "$0")/.." && pwd)
work=$root/build/longlife/test
kit_lib=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
rm -rf "$work"
mkdir -p "$work"

# Make a Liberty copy whose default limit is tighter than the set-up's 1.0 ns
echo "test: writing a Liberty copy with default_max_transition 0.8"
sed 's/default_max_transition : [0-9.]*;/default_max_transition : 0.8;/' "$kit_lib" > "$work/tight.lib"
if ! grep -q 'default_max_transition : 0.8;' "$work/tight.lib"; then
    echo "test: the copy was not changed"
    echo "0 passed, 1 failed"
    exit 1
fi

# Run the set-up on it
echo "test: running the long-life set-up on the copy"
python3 "$root/scripts/longlife.py" --liberty "$work/tight.lib" --out "$work/out" > "$work/run.log" 2>&1
status=$?
sed 's/^/  | /' "$work/run.log"

# Expect a refusal that names the transition and leaves no output
if [ "$status" -ne 0 ] && grep -q 'max transition 1.0 ns is above 0.8 ns' "$work/run.log" && [ ! -e "$work/out" ]; then
    echo "test: refused with exit $status, as expected"
    echo "1 passed, 0 failed"
    exit 0
fi
echo "test: the set-up accepted a limit looser than the kit (exit $status)"
echo "0 passed, 1 failed"
exit 1
