#!/usr/bin/env bash
# ============================================================================
# run_model.sh
# Generates, compiles and runs one Murphi model
# ============================================================================

set -u

if [ $# -lt 5 ] || { [ "$3" != pass ] && [ "$3" != fail ]; }; then
  echo "usage: run_model.sh NAME SOURCE pass|fail THREADS MESSAGE [CONSTANT=VALUE ...]" >&2
  exit 2
fi

name=$1
source=$2
expect=$3
threads=$4
message=$5
shift 5

build=${BUILD:?BUILD is not set}
cc=${CC:-gcc}
limit=${TIME_LIMIT:-300}
max_errors=${MAX_ERRORS:-1}
here=$(cd "$(dirname "$0")" && pwd)

report() {
  printf '%-4s  %-28s %s\n' "$1" "$name" "$2"
  [ "$1" = PASS ]
  exit $?
}

# ---------------------------------------------------------------- tools
command -v rumur >/dev/null || report FAIL "rumur not found"
command -v "$cc" >/dev/null || report FAIL "C compiler $cc not found"
command -v timeout >/dev/null || report FAIL "timeout not found"
[ -f "$here/$source" ] || report FAIL "model $source not found"

# ---------------------------------------------------------------- variant source
mkdir -p "$build" || report FAIL "cannot create $build"
model=$build/$name.m
cp "$here/$source" "$model"

for setting in "$@"; do
  constant=${setting%%=*}
  value=${setting#*=}
  matches=$(grep -cE "^[[:space:]]*$constant[[:space:]]*:" "$model")
  [ "$matches" = 1 ] || report FAIL "constant $constant found $matches times in $source"
  sed -i -E "s/^([[:space:]]*$constant[[:space:]]*:[[:space:]]*)[^;]*;/\1$value;/" "$model"
  grep -qE "^[[:space:]]*$constant[[:space:]]*:[[:space:]]*$value;" "$model" \
    || report FAIL "constant $constant not set to $value"
done

# ---------------------------------------------------------------- build
rumur --threads "$threads" --deadlock-detection off --max-errors "$max_errors" \
  --output "$build/$name.c" "$model" >"$build/$name.build.log" 2>&1 \
  || report FAIL "rumur could not translate the model (see $name.build.log)"

"$cc" -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread \
  >>"$build/$name.build.log" 2>&1 \
  || report FAIL "$cc could not compile the verifier (see $name.build.log)"

# ---------------------------------------------------------------- run
log=$build/$name.log
start=$(date +%s)
timeout "$limit" "$build/$name" >"$log" 2>&1
rc=$?
seconds=$(( $(date +%s) - start ))

[ $rc = 124 ] && report FAIL "stopped after $limit s without a result"

states=$(sed -nE 's/^[[:space:]]*([0-9]+) states, [0-9]+ rules fired.*/\1/p' "$log" | tail -1)
[ -n "$states" ] || report FAIL "no state count in $name.log (exit $rc)"

covers_hit=$(grep -cE '^[[:space:]]*cover ".*" hit [0-9]+ times' "$log")
covers_missed=$(grep -cE '^[[:space:]]*cover ".*" not hit' "$log")
first_error=$(grep -m1 -A2 'error trace for the error' "$log" | sed -n 3p | sed -E 's/^[[:space:]]+//')
[ -n "$first_error" ] || first_error=$(grep -m1 'liveness property .* violated' "$log" | sed -E 's/^[[:space:]]+//')
summary="$states states, $seconds s"

# ---------------------------------------------------------------- verdict
# A missed cover can leave the verifier's exit code at zero, so the log decides.
if [ "$expect" = pass ]; then
  [ "$covers_missed" = 0 ] || report FAIL "$summary, $covers_missed covers not hit"
  [ $rc = 0 ] || report FAIL "$summary, ${first_error:-verifier exit code $rc}"
  grep -q 'No error found' "$log" || report FAIL "$summary, no 'No error found' line"
  report PASS "$summary, no error, $covers_hit covers hit"
else
  [ $rc = 0 ] && report FAIL "$summary, passed but must fail with '$message'"
  case $first_error in
    *"$message"*) report PASS "$summary, fails as required: $message" ;;
    *)            report FAIL "$summary, failed on '$first_error' instead of '$message'" ;;
  esac
fi
