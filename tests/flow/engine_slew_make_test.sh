#!/usr/bin/env bash
# the guard of the engine slew stage's routing passes (engine-slew-run in flow/xhd_engine.mk)
# when a pass ends without writing the database that the next pass reads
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

# Stand-ins for the flow's Makefile and openroad. The slew session writes its edited
# database, as it does when a pin is over the limit; the routing pass writes nothing.
results=$work/work/results/asap7/xhd_engine/base
mkdir -p "$results" "$work/work/logs/asap7/xhd_engine/base" "$work/flow" "$work/bin"
touch "$work/work/eco.odb"
cat > "$work/flow/Makefile" <<MAKE
run:
	echo \$(RUN_LOG_NAME_STEM) >> $work/started
	if [ "\$(RUN_LOG_NAME_STEM)" = engine_slew ]; then touch $results/5_4_eco_edit.odb; fi
.DEFAULT:
	echo \$@ >> $work/started; exit 1
MAKE
printf '#!/bin/sh\necho openroad >> %s/started\nexit 0\n' "$work" > "$work/bin/openroad"
chmod +x "$work/bin/openroad"

output=$(cd "$work" && env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL PATH="$work/bin:$PATH" \
  make --no-print-directory -f "$root/flow/xhd_engine.mk" engine-slew-run \
  ENGINE_WORK="$work/work" ENGINE_RESULTS="$results" FLOW_HOME="$work/flow" \
  OPENROAD_EXE="$work/bin/openroad" 2>&1)
status=$?
expect "no database of pass 1 stops the stage" yes "$([ "$status" -ne 0 ] && echo yes || echo no)"
expect "no database of pass 1: message" yes \
  "$(grep -q '^engine-slew: no database of pass 1$' <<< "$output" && echo yes || echo no)"
expect "sessions started" "engine_slew_extract engine_slew openroad engine_slew_route1" \
  "$(tr '\n' ' ' < "$work/started" | sed 's/ $//')"
expect "no final database" no "$([ -e "$work/work/final.odb" ] && echo yes || echo no)"

if [ "$failures" -ne 0 ]; then
  echo "engine_slew_make_test: $failures failed"
  exit 1
fi
echo "engine_slew_make_test: all passed"
