#!/usr/bin/env bash
# Murphi model runner

set -euo pipefail

here=$(cd "$(dirname "${BASH_SOURCE[0]}")" && pwd)
root=$(cd "$here/../.." && pwd)
out=${MODEL_BUILD_DIR:-$root/build/murphi}
limit=${MODEL_TIME_LIMIT:-300}
threads=4

usage() {
  echo "usage: $0 [-D NAME=VALUE]... [MODEL]..." >&2
  echo "models: ordering ordering_two_groups slice_pipeline" >&2
  exit 2
}

# Model table: source file and constants that differ from its defaults
declare -A source=(
  [ordering]=ordering.m
  [ordering_two_groups]=ordering.m
  [slice_pipeline]=slice_pipeline.m
)
declare -A preset=(
  [ordering]=""
  [ordering_two_groups]="GROUP_COUNT=2 MODULUS=4 WINDOW=1 SENDER_WINDOW=2 HISTORY=1 HOLD_SLOTS=1"
  [slice_pipeline]=""
)
all=(ordering ordering_two_groups slice_pipeline)

# Read options
overrides=()
while getopts "D:h" option; do
  case $option in
    D) overrides+=("$OPTARG") ;;
    *) usage ;;
  esac
done
shift $((OPTIND - 1))
models=("$@")
if [ ${#models[@]} -eq 0 ]; then
  models=("${all[@]}")
fi
for name in "${models[@]}"; do
  if [ -z "${source[$name]+set}" ]; then
    echo "run.sh: unknown model $name" >&2
    usage
  fi
done

# Check tools
for tool in rumur gcc timeout; do
  if ! command -v "$tool" > /dev/null; then
    echo "run.sh: $tool not found (install the Debian package rumur and gcc)" >&2
    exit 1
  fi
done
mkdir -p "$out"

# Write a copy of a model with some constants replaced
configure() {
  local input=$1 output=$2
  shift 2
  cp "$input" "$output"
  local setting constant value
  for setting in "$@"; do
    constant=${setting%%=*}
    value=${setting#*=}
    if ! grep -q "^  $constant: .*;" "$output"; then
      echo "run.sh: $(basename "$input") has no constant $constant" >&2
      return 1
    fi
    sed -i "s/^  $constant: .*;/  $constant: $value;/" "$output"
  done
}

# Print the progress of a verifier whenever it changes
watch() {
  local pid=$1 name=$2 log=$3 line shown=""
  while kill -0 "$pid" 2> /dev/null; do
    sleep 5
    line=$(grep -a "states explored" "$log" | tail -n 1 || true)
    if [ -n "$line" ] && [ "$line" != "$shown" ]; then
      echo "model $name: $(echo "$line" | sed -E 's/.*: ([0-9]+) states explored in ([0-9]+)s.*/\1 states after \2 s/')"
      shown=$line
    fi
  done
}

passed=0
failed=0
summary=()
for name in "${models[@]}"; do
  start=$SECONDS
  log=$out/$name.log
  read -r -a settings <<< "${preset[$name]}"
  settings+=("${overrides[@]+"${overrides[@]}"}")
  echo "model $name: ${settings[*]:-default sizes}"

  # Generate and compile the verifier
  echo "model $name: generating"
  rm -f "$out/$name.generate.log" "$out/$name.compile.log" "$log"
  if ! configure "$here/${source[$name]}" "$out/$name.m" "${settings[@]+"${settings[@]}"}" \
     || ! rumur --quiet --threads "$threads" --deadlock-detection stuttering \
          --output "$out/$name.c" "$out/$name.m" > "$out/$name.generate.log" 2>&1; then
    cat "$out/$name.generate.log" 2> /dev/null || true
    summary+=("model $name: FAIL, the verifier could not be generated")
    failed=$((failed + 1))
    continue
  fi
  echo "model $name: compiling"
  if ! gcc -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread > "$out/$name.compile.log" 2>&1; then
    cat "$out/$name.compile.log"
    summary+=("model $name: FAIL, the verifier did not compile")
    failed=$((failed + 1))
    continue
  fi

  # Run the verifier under the time limit
  echo "model $name: checking, log in $log"
  timeout "$limit" "$out/$name" > "$log" 2>&1 &
  pid=$!
  watch "$pid" "$name" "$log" &
  watcher=$!
  status=0
  wait "$pid" || status=$?
  kill "$watcher" 2> /dev/null || true
  wait "$watcher" 2> /dev/null || true

  elapsed=$((SECONDS - start))
  states=$(grep -a -E "^[[:space:]]*[0-9]+ states, " "$log" | tail -n 1 | awk '{print $1}' || true)
  if [ "$status" -eq 0 ] && grep -q "No error found" "$log"; then
    summary+=("model $name: PASS, ${states:-?} states, $elapsed s")
    passed=$((passed + 1))
  elif [ "$status" -eq 124 ]; then
    summary+=("model $name: FAIL, no result within $limit s")
    failed=$((failed + 1))
  else
    reason=$(grep -a -A 2 "error trace for the error" "$log" | sed -n 3p | sed 's/^[[:space:]]*//' || true)
    if [ -z "$reason" ]; then
      reason=$(grep -a -E "not hit|error" "$log" | head -n 1 | sed 's/^[[:space:]]*//' || true)
    fi
    summary+=("model $name: FAIL, ${reason:-verifier exit status $status}, ${states:-?} states, $elapsed s")
    failed=$((failed + 1))
  fi
  echo "${summary[-1]}"
done

# Report every model once more
echo
printf '%s\n' "${summary[@]}"
echo "$passed passed, $failed failed"
if [ "$failed" -ne 0 ]; then
  exit 1
fi
