#!/bin/sh
# Run one protocol model

set -u

# Take the arguments
name=$1
source=$2
build=$3
threads=$4
seconds=$5
expect=$6
shift 6

# Check for the model checker
if ! command -v rumur >/dev/null 2>&1; then
  echo "model $name: FAIL, rumur is not installed (Debian package rumur)" >&2
  exit 1
fi

mkdir -p "$build"
model="$build/$name.m"
verifier="$build/$name"
log="$build/$name.log"

# Set the model constants for this run
cp "$source" "$model"
for setting in "$@"; do
  constant=${setting%%=*}
  value=${setting#*=}
  if ! grep -q "^  $constant: " "$model"; then
    echo "model $name: FAIL, no constant $constant in $source" >&2
    exit 1
  fi
  sed -i "s/^  $constant: .*;/  $constant: $value;/" "$model"
done

# Generate and compile the verifier
echo "model $name: generating and compiling"
rumur --threads "$threads" --deadlock-detection stuck --output "$verifier.c" "$model" || {
  echo "model $name: FAIL, rumur could not generate the verifier" >&2
  exit 1
}
cc -std=c11 -O2 -mcx16 -o "$verifier" "$verifier.c" -lpthread || {
  echo "model $name: FAIL, the verifier did not compile" >&2
  exit 1
}

# Run it under a time limit
echo "model $name: checking, limit $seconds s"
start=$(date +%s)
timeout "$seconds" stdbuf -oL "$verifier" > "$log" 2>&1
status=$?
elapsed=$(( $(date +%s) - start ))
explored=$(grep -E '^[[:space:]]*[0-9]+ states, [0-9]+ rules fired' "$log" | sed 's/^[[:space:]]*//')

if [ "$status" -eq 124 ]; then
  echo "model $name: FAIL, incomplete after $seconds s (see $log)" >&2
  exit 1
fi

if [ "$expect" = pass ]; then
  if [ "$status" -eq 0 ] && grep -q 'No error found' "$log" && [ -n "$explored" ]; then
    echo "model $name: PASS, $explored ($elapsed s wall)"
    exit 0
  fi
  echo "model $name: FAIL, exit $status" >&2
  grep -E 'Assertion failed|invariant .* failed|liveness|deadlock|rror' "$log" | grep -v 'further liveness' | head -5 >&2
  exit 1
fi

if [ "$status" -ne 0 ] && grep -qF "$expect" "$log"; then
  echo "model $name: PASS, seeded fault found: $expect ($elapsed s wall)"
  exit 0
fi
echo "model $name: FAIL, seeded fault not reported as \"$expect\" (exit $status, see $log)" >&2
exit 1
