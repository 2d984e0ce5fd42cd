#!/usr/bin/env bash
# the guard of the ECO's routing passes (top-eco-route-passes in flow/xhd_top.mk, run here
# by top-eco-repair-route) on a results folder that holds no database of the pass before
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
failures=0

expect() {
  local label=$1 want=$2 got=$3
  if [ "$want" = "$got" ]; then
    echo "pass  $label"
  else
    echo "FAIL  $label: expected $want, got $got"
    failures=$((failures + 1))
  fi
}

# stand-ins for the flow's Makefile and openroad, which only record that they started
mkdir -p "$work/results" "$work/build" "$work/flow" "$work/bin"
printf '.DEFAULT:\n\techo flow >> %s/started; exit 1\n' "$work" > "$work/flow/Makefile"
printf '#!/bin/sh\necho openroad >> %s/started\nexit 1\n' "$work" > "$work/bin/openroad"
chmod +x "$work/bin/openroad"

# the files that the target removes or writes at its default places
base=$root/build/xhd_top
defaults() {
  ls -l --full-time "$base/repaired.odb" "$base"/results/asap7/xhd_top/base/5_route.odb \
    "$base"/results/asap7/xhd_top/base/5_4_eco_pass*.odb 2> /dev/null
}
before=$(defaults)
touch "$work/marker"

output=$(cd "$work" && env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL PATH="$work/bin:$PATH" \
  make --no-print-directory -f "$root/flow/xhd_top.mk" top-eco-repair-route \
  TOP_RESULTS="$work/results" TOP_BUILD="$work/build" FLOW_HOME="$work/flow" \
  OPENROAD_EXE="$work/bin/openroad" 2>&1)
status=$?
expect "no database of pass 1 stops the target" yes "$([ "$status" -ne 0 ] && echo yes || echo no)"
expect "no database of pass 1: message" yes \
  "$(grep -q '^top-eco-route-passes: no database of pass 1$' <<< "$output" && echo yes || echo no)"
expect "flow and openroad not started" no "$([ -e "$work/started" ] && echo yes || echo no)"
expect "results and build folders left empty" "" "$(find "$work/results" "$work/build" -mindepth 1 -print -quit)"

# The checkout's build folder is left out of the search, because the flow branch of
# make test writes there meanwhile; the target's own files there are compared instead.
expect "default results untouched" yes "$([ "$before" = "$(defaults)" ] && echo yes || echo no)"
expect "nothing written in the checkout" "" \
  "$(find "$root" -newer "$work/marker" -not -path "$root/.git/*" -not -path "$root/build/*" -print -quit)"

if [ "$failures" -ne 0 ]; then
  echo "eco_route_make_test: $failures failed"
  exit 1
fi
echo "eco_route_make_test: all passed"
