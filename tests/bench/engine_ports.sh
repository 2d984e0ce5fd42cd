#!/usr/bin/env bash
# The top's testbench runs with the engine port check bound into every engine.
# usage: engine_ports.sh [--rtl DIR | --patch FILE] [--out DIR] [--extra FILE] [RUN...]
# --patch applies a unified diff against rtl/ to a copy of it in the output folder.
set -euo pipefail
cd "$(dirname "$0")/../.."

rtl=rtl
out=build/engine_ports
extra=()
patch=
while [ $# -gt 0 ]; do
  case $1 in
    --rtl) rtl=$2; shift 2 ;;
    --out) out=$2; shift 2 ;;
    --extra) extra+=("$2"); shift 2 ;;
    --patch) patch=$2; shift 2 ;;
    *) break ;;
  esac
done

period=$(python3 -c "import json; print(json.load(open('designs/xhd_top.json'))['clocks'][0]['period_ns'])")
if [ $# -gt 0 ]; then
  runs=("$@")
else
  mapfile -t runs < <(python3 -c "import json; print('\n'.join(json.load(open('designs/xhd_top.json'))['bench']['plusargs']))")
fi

rm -rf "$out"
mkdir -p "$out"
if [ -n "$patch" ]; then
  cp -r rtl "$out/rtl"
  patch -s -p1 -d "$out" < "$patch"
  rtl=$out/rtl
fi
files=$(python3 -c "import json, sys; print(' '.join(f.replace('rtl/', sys.argv[1] + '/', 1) for f in json.load(open('designs/xhd_top.json'))['files']))" "$rtl")
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  -Wno-MODDUP -Wno-TIMESCALEMOD --top-module xhd_top_tb -o bench --Mdir "$out/obj" -j 8 \
  tb/models/*.v $files tb/xhd_top_tb.v tb/xhd_engine_ports.v "${extra[@]}" > "$out/build.log" 2>&1 || {
  tail -20 "$out/build.log"
  echo "ENGINE PORTS FAIL: the bench does not build"
  exit 1
}

# runs side by side; each must end on BENCH PASS with no failure before it
status=0
pids=()
for run in "${runs[@]}"; do
  name=$(echo "$run" | tr -d '+' | tr ' ' ',')
  timeout 300 "$out/obj/bench" $run +period_ns="$period" > "$out/$name.log" 2>&1 &
  pids+=($!)
done
for index in "${!runs[@]}"; do
  wait "${pids[$index]}" || true
  name=$(echo "${runs[$index]}" | tr -d '+' | tr ' ' ',')
  log="$out/$name.log"
  last=$(grep -v '^- \|^$' "$log" | tail -1)
  if [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL\|%Error" "$log"; then
    echo "pass  $name"
  else
    echo "FAIL  $name: $(grep -m1 'u_port_check\|BENCH FAIL' "$log" || tail -1 "$log")"
    status=1
  fi
done
[ $status -eq 0 ] && echo "ENGINE PORTS PASS" || echo "ENGINE PORTS FAIL"
exit $status
