#!/bin/bash
# Every level of A0 and then B0 from a clean checkout: run by 'make signoff',
# which passes MAKE, BUILD, CI_OUT, SIGNOFF_ARGS and SIDE_CPUS.
#
# The whole sign-off runs go one at a time, in this order: A0 bank, epoch and
# top, then B0 bank, epoch and top. The builds run beside them:
#   1. the two partitions side by side (the epoch's routing stages pinned to
#      SIDE_CPUS, the bank's to the flow's own LAYOUT_CPUS);
#   2. the top's layout and A0's hand-off views, and the partitions' B0 ECO
#      (pinned to SIDE_CPUS), while the partitions are signed off;
#   3. the top's B0 ECO and B0's hand-off views, while the top is signed off
#      and the project's own checks of A0 run.
# Each build writes its log to $BUILD/logs. The thread count of every stage
# is the flow's own, so the layouts equal those of a serial build.
# Every step runs that can; the script fails if any of them failed.
set -u
: "${MAKE:=make}" "${BUILD:=build}" "${CI_OUT:=$BUILD/signoff}" "${SIGNOFF_ARGS:=}" "${SIDE_CPUS:=0-3}"
logs=$BUILD/logs
mkdir -p "$logs"
failed=""

step() {
  local name=$1
  shift
  echo "== $name ($(date -u +%H:%M))"
  "$@" || failed="$failed $name"
}
# A build in the background: its log, then its exit status in $logs/NAME.rc
background() {
  local name=$1
  shift
  echo "== $name started in the background ($(date -u +%H:%M)), log $logs/$name.log"
  ( "$@" > "$logs/$name.log" 2>&1; echo $? > "$logs/$name.rc" ) &
}
# Waits for a background build; fails it and shows its log's end if it failed
settle() {
  local name=$1
  wait "$2"
  local rc
  rc=$(cat "$logs/$name.rc" 2>/dev/null || echo missing)
  echo "== $name ended ($(date -u +%H:%M)): exit $rc"
  if [ "$rc" != 0 ]; then
    tail -20 "$logs/$name.log"
    failed="$failed $name"
    return 1
  fi
}
sign() {
  step "$1" signoff run "signoff/$1.toml" --out "$CI_OUT/$1" $SIGNOFF_ARGS
}
m() {
  $MAKE --no-print-directory "$@"
}

step b0-constraints m b0-constraints

# 1. The partitions, side by side
background build-pwc_epoch m gds-pwc_epoch views-pwc_epoch LAYOUT_CPUS="$SIDE_CPUS"
epoch=$!
step build-pwc_bank m gds-pwc_bank views-pwc_bank
settle build-pwc_epoch $epoch
if [ -n "$failed" ]; then
  echo "failed:$failed"
  exit 1
fi

# 2. The top and the partitions' B0 ECO, while the partitions are signed off
background build-pwc m gds-pwc views-pwc handoff-a0
top=$!
background eco-partitions bash -c "set -e
  for level in pwc_bank pwc_epoch; do
    $MAKE --no-print-directory eco-\$level eco-views-\$level check-eco-cells-\$level ECO_CPUS=$SIDE_CPUS
  done"
eco_partitions=$!
sign pwc_bank
sign pwc_epoch
top_built=1
settle build-pwc $top || top_built=0
eco_partitions_built=1
settle eco-partitions $eco_partitions || eco_partitions_built=0

# 3. The top's B0 ECO, while A0's top is signed off and A0's own checks run
eco_top_built=0
if [ $top_built = 1 ] && [ $eco_partitions_built = 1 ]; then
  background eco-pwc m eco-pwc eco-views-pwc check-eco-cells-pwc handoff-b0
  eco_top=$!
fi
[ $top_built = 1 ] && sign pwc
step own-checks m own-checks
if [ $eco_partitions_built = 1 ]; then
  sign pwc_bank_b0
  sign pwc_epoch_b0
fi
if [ $top_built = 1 ] && [ $eco_partitions_built = 1 ]; then
  settle eco-pwc $eco_top && eco_top_built=1
fi
[ $eco_top_built = 1 ] && sign pwc_b0
[ $eco_top_built = 1 ] && step own-checks-b0 m own-checks-b0

if [ -n "$failed" ]; then
  echo "failed:$failed"
  exit 1
fi
echo "every build, sign-off run and own check passed"
