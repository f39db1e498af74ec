#!/usr/bin/env bash
# Four-state reset check of the netlists
set -uo pipefail
cd "$(dirname "$0")/../.."

top_netlist=${TOP_NETLIST:-build/flow/aau_top/1_synth.v}
slice_netlist=${SLICE_NETLIST:-build/flow/aau_slice/1_synth.v}
out=${OUT:-build/verif/xcheck}
mkdir -p "$out"

for file in "$top_netlist" "$slice_netlist"; do
    [ -f "$file" ] || { echo "xcheck: missing $file"; echo "XCHECK FAIL"; exit 1; }
done

# Check that the kit's models cover every cell, and delay flop outputs by
# 10 ps, the models' time precision, so that a clock tree of zero-delay
# buffers cannot race the data
if ! python3 sim/cells.py --out "$out/cells.v" --netlist "$top_netlist" --netlist "$slice_netlist" \
    --model rtl/fakeregfile_128x64.sv --model rtl/fakeregfile_64x64.sv --delay 0.01 --label xcheck; then
    echo "XCHECK FAIL"
    exit 1
fi

# Compile
echo "xcheck: compiling $top_netlist and $slice_netlist"
start=$(date +%s)
if ! iverilog -g2012 -o "$out/xcheck.vvp" -s aau_xcheck_tb \
    sim/xcheck/aau_xcheck_tb.sv "$top_netlist" "$slice_netlist" \
    rtl/fakeregfile_128x64.sv rtl/fakeregfile_64x64.sv "$out/cells.v" \
    > "$out/compile.log" 2>&1; then
    tail -20 "$out/compile.log"
    echo "XCHECK FAIL"
    exit 1
fi
echo "xcheck: compiled in $(( $(date +%s) - start )) s"

# Release both resets after the specification's four cycles, the core reset
# first, and then hold the core reset until the fabric side has settled
failed=0
for core_cycles in 4 24; do
    log="$out/core_reset_$core_cycles.log"
    echo "xcheck: core reset held for $core_cycles core cycles, fabric reset for 4 fabric cycles"
    start=$(date +%s)
    stdbuf -oL vvp -n "$out/xcheck.vvp" +core_reset_cycles=$core_cycles "$@" | tee "$log"
    echo "xcheck: simulated in $(( $(date +%s) - start )) s"
    grep -q "^XCHECK PASS" "$log" || failed=$((failed + 1))
done

if [ "$failed" -ne 0 ]; then
    echo "xcheck: $failed of 2 reset cases failed"
    exit 1
fi
echo "xcheck: both reset cases pass"
