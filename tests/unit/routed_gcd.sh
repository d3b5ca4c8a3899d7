#!/bin/sh
# Routed test block for the unit tests: the kit's gcd through the stock flow, with a workload for two modes.
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
work="$root/build/tests/gcd"
results="$work/results/asap7/gcd/base"
mkdir -p "$work/sim"

# stock flow
make -C "$FLOW_HOME" \
    DESIGN_CONFIG="$FLOW_HOME/designs/asap7/gcd/config.mk" \
    WORK_HOME="$work" NUM_CORES=${GCD_CORES:-$(nproc)} SKIP_REPORT_METRICS=1 \
    finish > "$work/flow.log" 2>&1

# cell models from the typical Liberty
cd "$work/sim"
: > cells.ys
for lib in "$FLOW_HOME"/platforms/asap7/lib/NLDM/asap7sc7p5t_*_RVT_TT_nldm_2*.lib*; do
    echo "read_liberty -ignore_miss_func -ignore_miss_data_latch $lib" >> cells.ys
done
echo "write_verilog -noattr cells.v" >> cells.ys
yosys -q -s cells.ys > yosys.log 2>&1

# workload of each mode on the final netlist
iverilog -g2012 -o gcd_sim "$root/tests/unit/gcd_tb.v" cells.v "$results/6_final.v"
vvp -n gcd_sim +seed=1 +count=30 > func.log
mv gcd.vcd "$work/func.vcd"
vvp -n gcd_sim +seed=7 +count=20 +period=500 > aux.log
mv gcd.vcd "$work/aux.vcd"

# the same block on a technology that is not the kit's
cd "$work"
openroad -python -no_init -no_splash -exit "$root/tests/unit/foreign_tech.py" "$results/6_final.def" "$work" > foreign.log 2>&1

ls "$results/6_final.odb" "$results/6_final.spef" "$results/3_place.odb" "$work/func.vcd" "$work/aux.vcd" "$work/foreign.odb"
