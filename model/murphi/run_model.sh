#!/bin/sh
# Murphi model runner

set -u
name=$1
source=$2
build=$3
expect=$4
shift 4

limit=${MODEL_TIME_LIMIT:-300}
threads=${MODEL_THREADS:-2}

# Search a planted fault with one thread, because with two the first property to fail depends on
# the threads' timing and the expected one is not always the one reported
[ "$expect" = pass ] || threads=1
mkdir -p "$build"

# Apply the variant's constant changes
cp "$source" "$build/$name.m"
for expression in "$@"; do
  sed -i -e "$expression" "$build/$name.m"
done
if [ $# -gt 0 ] && cmp -s "$source" "$build/$name.m"; then
  echo "model $name: FAIL (variant changed nothing)"
  exit 1
fi

# Tick models repeat their state on every idle clock, so stuttering is no
# deadlock there; their liveness property stands in for it.
deadlock=stuttering
case "$source" in
  *replay.m|*bank_pipeline.m) deadlock=off ;;
esac

# Generate and compile the verifier
echo "model $name: generating"
if ! rumur --threads "$threads" --deadlock-detection "$deadlock" \
    --output "$build/$name.c" "$build/$name.m" > "$build/$name.gen.log" 2>&1; then
  cat "$build/$name.gen.log"
  echo "model $name: FAIL (rumur did not generate the verifier)"
  exit 1
fi
if ! cc -std=gnu11 -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread \
    > "$build/$name.cc.log" 2>&1; then
  grep -i error "$build/$name.cc.log"
  echo "model $name: FAIL (verifier did not compile)"
  exit 1
fi

# Run under the time limit
echo "model $name: running (limit ${limit} s)"
start=$(date +%s)
timeout "$limit" "$build/$name" > "$build/$name.log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
states=$(sed -n 's/^[[:space:]]*\([0-9]*\) states, .*/\1/p' "$build/$name.log" | tail -n 1)
[ -n "$states" ] || states=unknown
summary="$states states, $seconds s"

if [ "$status" -eq 124 ]; then
  echo "model $name: FAIL (time-out after $limit s, undecided)"
  exit 1
fi

# Judge the verdict
if [ "$expect" = pass ]; then
  if [ "$status" -eq 0 ] && grep -q "No error found" "$build/$name.log"; then
    echo "model $name: PASS ($summary)"
    exit 0
  fi
  grep -E "failed|violated|Assertion|error" "$build/$name.log" | head -n 3
  echo "model $name: FAIL ($summary, see $build/$name.log)"
  exit 1
fi

if [ "$status" -ne 0 ] && grep -q -F "$expect" "$build/$name.log"; then
  echo "model $name: CAUGHT \"$expect\" ($summary)"
  exit 0
fi
grep -E "failed|violated|Assertion|error" "$build/$name.log" | head -n 3
echo "model $name: FAIL (expected \"$expect\" to fail, $summary)"
exit 1
