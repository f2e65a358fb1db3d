#!/bin/bash
# Every level of A0 and B0 from a clean checkout: run by 'make signoff',
# which passes MAKE, BUILD, CI_OUT, SIGNOFF_ARGS and SIDE_CPUS.
#
# Whole sign-off runs go in two lanes side by side, each one run at a time:
#   lane 1: A0 bank and epoch, then the tops of A0 and B0;
#   lane 2: B0 bank and epoch, then each stepping's hand-off, the read back
#   of its timing and its own checks, as its top's run ends.
# The tops go one at a time because two top runs beside the other work do
# not fit in the machine's memory: with a second top run started by hand
# beside two partition runs and two top builds, the bank's run was killed
# for memory. A top waits for its partitions' runs, whose reports it reads.
# The builds run beside the sign-off runs, each pinned to its own cores:
#   1. A0's partitions, side by side;
#   2. A0's top, and the partitions' B0 ECO;
#   3. the top's B0 ECO.
# Each build and run writes its log to $BUILD/logs. The thread count of
# every stage is the flow's own, so the layouts equal those of a serial
# build. Every step runs that can; the script fails if any of them failed.
set -u
: "${MAKE:=make}" "${BUILD:=build}" "${CI_OUT:=$BUILD/signoff}" "${SIGNOFF_ARGS:=}" "${SIDE_CPUS:=0-3}"
logs=$BUILD/logs
rm -rf "$logs"
mkdir -p "$logs"

# A step in the background: its log, then its exit status in $logs/NAME.rc
start() {
  local name=$1
  shift
  echo "== $name started ($(date -u +%H:%M)), log $logs/$name.log"
  ( "$@" > "$logs/$name.log" 2>&1; echo $? > "$logs/$name.rc"; \
    echo "== $name ended ($(date -u +%H:%M)): exit $(cat "$logs/$name.rc")" ) &
}
# Waits for a step that another lane or a build started; fails if it failed
await() {
  while [ ! -f "$logs/$1.rc" ]; do
    sleep 20
  done
  [ "$(cat "$logs/$1.rc")" = 0 ]
}
# A step of a lane, run only if every step that it needs passed
step() {
  local name=$1 needs=$2
  shift 2
  local need
  for need in $needs; do
    if ! await "$need"; then
      echo "== $name skipped ($(date -u +%H:%M)): $need failed"
      echo skipped > "$logs/$name.rc"
      return
    fi
  done
  echo "== $name ($(date -u +%H:%M))"
  "$@" > "$logs/$name.log" 2>&1
  echo $? > "$logs/$name.rc"
  echo "== $name ended ($(date -u +%H:%M)): exit $(cat "$logs/$name.rc")"
}
m() {
  $MAKE --no-print-directory "$@"
}
sign() {
  signoff run "signoff/$1.toml" --out "$CI_OUT/$1" $SIGNOFF_ARGS
}
# A stepping's hand-off and its timing read back, then its own checks; each
# runs whether or not the other passed.
checks() {
  local make=$1 stepping=$2 own=$3 status=0
  $make --no-print-directory handoff-$stepping handoff-timing-$stepping || status=1
  $make --no-print-directory $own || status=1
  return $status
}

m b0-constraints > "$logs/b0-constraints.log" 2>&1 || { cat "$logs/b0-constraints.log"; exit 1; }

# 1. The partitions of A0
start build-pwc_epoch m gds-pwc_epoch views-pwc_epoch LAYOUT_CPUS="$SIDE_CPUS"
start build-pwc_bank m gds-pwc_bank views-pwc_bank

# 2. The tops and the partitions' B0 ECO, behind their partitions
start build-pwc bash -c "$(declare -f await); logs=$logs; await build-pwc_bank && await build-pwc_epoch \
  && $MAKE --no-print-directory gds-pwc views-pwc"
start eco-partitions bash -c "$(declare -f await); logs=$logs; await build-pwc_bank && await build-pwc_epoch \
  && for level in pwc_bank pwc_epoch; do
    $MAKE --no-print-directory eco-\$level eco-views-\$level check-eco-cells-\$level ECO_CPUS=$SIDE_CPUS || exit 1
  done"

# 3. The top's B0 ECO
start eco-pwc bash -c "$(declare -f await); logs=$logs; await build-pwc && await eco-partitions \
  && $MAKE --no-print-directory eco-pwc eco-views-pwc check-eco-cells-pwc"

# The two lanes of sign-off runs
(
  step pwc_bank build-pwc_bank sign pwc_bank
  step pwc_epoch build-pwc_epoch sign pwc_epoch
  step pwc "build-pwc pwc_bank pwc_epoch" sign pwc
  step pwc_b0 "eco-pwc pwc_bank_b0 pwc_epoch_b0" sign pwc_b0
) &
lane1=$!
(
  step pwc_bank_b0 eco-partitions sign pwc_bank_b0
  step pwc_epoch_b0 eco-partitions sign pwc_epoch_b0
  step own-checks pwc checks "$MAKE" a0 own-checks
  step own-checks-b0 pwc_b0 checks "$MAKE" b0 own-checks-b0
) &
lane2=$!
wait $lane1 $lane2
wait

failed=""
for rc in "$logs"/*.rc; do
  if [ "$(cat "$rc")" != 0 ]; then
    failed="$failed $(basename "$rc" .rc)"
  fi
done
if [ -n "$failed" ]; then
  echo "failed:$failed"
  exit 1
fi
echo "every build, sign-off run and own check passed"
