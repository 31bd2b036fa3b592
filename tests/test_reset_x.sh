#!/usr/bin/env bash
# Damaged-RTL test of the four-state reset run (make sim-reset-x)

set -u
work=${1:-build/test_own_checks/reset_x}
mkdir -p "$work"

# Copy the plot output with the reset of m_plot_tvalid taken out
damaged=$work/plx_plot_out.sv
grep -v "^      m_plot_tvalid <= 1'b0;$" rtl/plx_plot_out.sv > "$damaged"
removed=$(( $(wc -l < rtl/plx_plot_out.sv) - $(wc -l < "$damaged") ))
echo "damage: $removed reset line(s) of m_plot_tvalid removed in $damaged"
if [ "$removed" -ne 1 ]; then
    echo "test: the reset of m_plot_tvalid was not found once in rtl/plx_plot_out.sv"
    echo "0 passed, 1 failed"
    exit 1
fi

# Run the reset check on the RTL with the damaged copy in place
files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
files=${files/rtl\/plx_plot_out.sv/$damaged}
make -s sim-reset-x RESET_X_DIR="$work/sim" RESET_X_RTL="$files" > "$work/run.log" 2>&1
status=$?
sed 's/^/  /' "$work/run.log" | head -12

# Pass only if the run failed on m_plot_tvalid
if [ $status -ne 0 ] && grep -q 'RESET-X FAIL m_plot_tvalid' "$work/run.log"; then
    echo "1 passed, 0 failed"
    exit 0
fi
echo "test: the missing reset was not caught (exit $status)"
echo "0 passed, 1 failed"
exit 1
