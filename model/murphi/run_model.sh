#!/bin/sh
set -u

mode=$1            # build NAME SOURCE [CONSTANT=VALUE ...], or check NAME EXPECT
name=$2
build=${BUILD:?BUILD is not set}
limit=${MODEL_TIME_LIMIT:-300}
model="$build/$name.m"

for tool in rumur cc timeout; do
  if ! command -v "$tool" >/dev/null 2>&1; then
    echo "FAIL $name: $tool is not installed (rumur is the Debian package rumur)" >&2
    exit 1
  fi
done

# BUILD
if [ "$mode" = build ]; then
  source=$3
  shift 3
  mkdir -p "$build"
  cp "$source" "$model" || exit 1
  for override in "$@"; do
    constant=${override%%=*}
    value=${override#*=}
    count=$(grep -c "^  $constant: [^;]*;" "$model")
    if [ "$count" != 1 ]; then
      echo "FAIL $name: constant $constant found $count times in $source" >&2
      exit 1
    fi
    sed -i "s/^  $constant: [^;]*;/  $constant: $value;/" "$model"
  done
  rumur --threads 2 --output "$build/$name.c" "$model" || { echo "FAIL $name: rumur" >&2; exit 1; }
  cc -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread || { echo "FAIL $name: cc" >&2; exit 1; }
  exit 0
fi

# CHECK
expect=$3          # pass, or the error message that the run must report
rm -f "$build/$name.log"
start=$(date +%s)
timeout "$limit" "$build/$name" > "$build/$name.log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
states=$(grep -A2 'State Space Explored' "$build/$name.log" | tail -1 | sed 's/^[[:space:]]*//')

if [ "$status" = 124 ]; then
  echo "FAIL $name: no result within $limit s" >&2
  exit 1
fi

if [ "$expect" = pass ]; then
  if [ "$status" = 0 ] && grep -q 'No error found' "$build/$name.log"; then
    echo "PASS $name: $states"
    exit 0
  fi
  echo "FAIL $name: exit $status, see $build/$name.log" >&2
  grep -A2 'error trace for\|not hit\|violated' "$build/$name.log" | head -20 >&2
  exit 1
fi

if [ "$status" != 0 ] && grep -A2 'error trace for\|violated' "$build/$name.log" | grep -qF "$expect"; then
  echo "PASS $name: counterexample \"$expect\" found, $states"
  exit 0
fi
echo "FAIL $name: expected the error \"$expect\", exit $status, see $build/$name.log" >&2
exit 1
