#!/usr/bin/env bash
# Checks of every landing
set -uo pipefail
cd "$(dirname "$0")/.."

log_dir=build/ci
mkdir -p "$log_dir"
rm -f "$log_dir"/*.status

# Apply the ECO patches to a copy of the RTL, which the benches read
if ! make eco-rtl > "$log_dir/eco_rtl.log" 2>&1; then
    cat "$log_dir/eco_rtl.log"
    echo "ci: fail eco_rtl"
    exit 1
fi

# Run one step in the background, with its log and its exit status
step() {
    local name=$1
    shift
    echo "ci: start $name"
    (
        start=$(date +%s)
        if "$@" > "$log_dir/$name.log" 2>&1; then
            result=pass
        else
            result=fail
        fi
        echo "$result $(( $(date +%s) - start ))" > "$log_dir/$name.status"
        echo "ci: $result $name ($(( $(date +%s) - start )) s)"
    ) &
}

# Reference model and its cases
step model bash -c 'python3 -m pytest -q tests/model && python3 model/make_cases.py --check'

# Function of the top, with the slices where they stand, its mutants and
# its coverage
step top_function signoff run signoff/aau_top.toml --only lock,design,bench,mutants,coverage --out build/ci/top_function

# Mutants and coverage of the slice, drawn from its own RTL
step slice_mutants signoff run signoff/aau_slice.toml --only mutants,coverage --out build/ci/slice_mutants

# The slice through detailed placement, its layout targets and its early sign-off
step slice_flow bash -c '
    make place-slice &&
    LEVEL=aau_slice ODB=build/flow/aau_slice/5_place_detail.odb SELF_TEST=1 \
        openroad -python -exit flow/check_layout.py &&
    signoff run signoff/aau_slice.toml --early build/flow/aau_slice/5_place_detail.odb --out build/ci/slice_early'

# The top's netlist and its early sign-off
step top_early bash -c '
    make synth-top &&
    signoff run signoff/aau_top.toml --early build/flow/aau_top/1_synth.v --out build/ci/top_early'

wait

# Summary, with the tail of each failed step
passed=0
failed=0
for status in "$log_dir"/*.status; do
    name=$(basename "$status" .status)
    read -r result seconds < "$status"
    if [ "$result" = pass ]; then
        passed=$((passed + 1))
    else
        failed=$((failed + 1))
        echo "ci: --- $name failed, last lines of $log_dir/$name.log"
        tail -25 "$log_dir/$name.log"
    fi
done
expected=5
if [ $((passed + failed)) -ne $expected ]; then
    echo "ci: only $((passed + failed)) of $expected steps reported"
    failed=$((failed + expected - passed - failed))
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
