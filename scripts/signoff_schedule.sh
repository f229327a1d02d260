#!/usr/bin/env bash
# Runs the sign-off steps of both revisions, side by side where they do not
# depend on each other, and prints the summary line.
set -u

build=${BUILD:-build}
make_command=${MAKE:-make}
steps_dir=$build/signoff_steps
memory_lock=$build/signoff_steps/memory.lock
schedule_log=$steps_dir/schedule.log
step_names=()

# The schedule log is kept from one run to the next, so that a run that was
# stopped and started again shows both.
mkdir -p "$steps_dir"
rm -f "$steps_dir"/*.result
find "$steps_dir" -name '*.log' ! -name schedule.log -delete
: > "$memory_lock"
export FLOW_MEMORY_LOCK=$memory_lock

# STEP RUNNER
# A step runs one make goal and leaves its log and a result file. The
# heaviest recipes take the memory lock named here (FLOW_MEMORY_LOCK in
# flow/flow.mk).
note() {
  echo "$(date +%FT%T) $*" | tee -a "$schedule_log"
}

run_step() {
  local name=$1 started=$SECONDS status=passed
  shift
  note "start $name: make $*"
  "$make_command" --no-print-directory "$@" > "$steps_dir/$name.log" 2>&1 || status=FAILED
  echo "$status $name" > "$steps_dir/$name.result"
  note "$status $name after $((SECONDS - started)) s"
  test $status = passed
}

# A step whose input was not built is not run, and fails.
skip_step() {
  local name=$1 reason=$2
  echo "FAILED $name (not run: $reason)" > "$steps_dir/$name.result"
  echo "not run: $reason" > "$steps_dir/$name.log"
  note "FAILED $name (not run: $reason)"
}

passed() {
  grep -q '^passed' "$steps_dir/$1.result" 2>/dev/null
}

wait_for() {
  while ! test -f "$steps_dir/$1.result"; do
    sleep 20
  done
}

# Counted steps, in the order of the summary. The flow stages that they need
# run as steps of their own, which are not counted.
for revision in base final; do
  for step in signoff-slice signoff-top xcheck scan-slice scan-top flat-timing levels-check; do
    step_names+=("$step.$revision")
  done
done

final="REV=final SCAN_BUILD=$build/scan/final"
note "make signoff started in $(pwd) at commit $(git rev-parse --short HEAD 2>/dev/null || echo unknown)"

# BASE SLICE
# The patched sources are made first, since several later steps read them.
run_step final-sources.final final-sources REV=final

run_step xcheck.base xcheck &
run_step xcheck.final xcheck $final &
run_step slice-flow.base slice-final

# BASE SIGN-OFF AND FINAL SLICE
# The base top's flow and the final slice's flow each need the routed base
# slice. The final slice waits for the base top's routing before its own
# sign-off run, so that the top's route is not held up behind it.
if passed slice-flow.base; then
  {
    run_step signoff-slice.base signoff-slice
    run_step scan-slice.base scan-slice
  } &
  {
    if run_step top-place.base top-global-route && run_step top-flow.base top-final; then
      wait_for signoff-slice.base
      run_step signoff-top.base signoff-top
      run_step scan-top.base scan-top
      run_step flat-timing.base flat-timing
      run_step levels-check.base levels-check
    else
      test -f "$steps_dir/top-flow.base.result" || skip_step top-flow.base "base top placement failed"
      for step in signoff-top scan-top flat-timing levels-check; do
        skip_step $step.base "base top flow failed"
      done
    fi
  } &
  {
    if run_step slice-place.final slice-global-route $final && run_step slice-flow.final slice-final $final; then
      wait_for top-flow.base
      run_step signoff-slice.final signoff-slice $final
      run_step scan-slice.final scan-slice $final
    else
      test -f "$steps_dir/slice-flow.final.result" || skip_step slice-flow.final "final slice placement failed"
      for step in signoff-slice scan-slice; do
        skip_step $step.final "final slice flow failed"
      done
    fi
  } &

  # FINAL TOP
  # The final top is built in the base top's floorplan from the final slice.
  wait_for top-flow.base
  wait_for slice-flow.final
  if passed top-flow.base && passed slice-flow.final; then
    if run_step top-place.final top-global-route $final && run_step top-flow.final top-final $final; then
      wait_for signoff-slice.final
      run_step signoff-top.final signoff-top $final
      run_step scan-top.final scan-top $final
      run_step flat-timing.final flat-timing $final
      run_step levels-check.final levels-check $final
    else
      for step in signoff-top scan-top flat-timing levels-check; do
        skip_step $step.final "final top flow failed"
      done
    fi
  else
    for step in signoff-top scan-top flat-timing levels-check; do
      skip_step $step.final "an input flow failed"
    done
  fi
else
  for step in signoff-slice signoff-top scan-slice scan-top flat-timing levels-check; do
    skip_step $step.base "base slice flow failed"
    skip_step $step.final "base slice flow failed"
  done
fi
wait

# SUMMARY
failed=0
for step in "${step_names[@]}"; do
  echo "=== $step"
  cat "$steps_dir/$step.log" 2>/dev/null
  if passed "$step"; then
    echo "passed $step"
  else
    cat "$steps_dir/$step.result" 2>/dev/null || echo "FAILED $step (no result)"
    failed=$((failed + 1))
  fi
done
echo "signoff: $failed of ${#step_names[@]} steps failed"
test $failed -eq 0
