#!/usr/bin/env bash
set -euo pipefail

cd "$(dirname "$0")/.."
netlists=("$@")
out=${XPROP_OUT:-build/verify/xprop}
mkdir -p "$out"

# SOURCES
# Without arguments the RTL of design.json is run, where XPROP_REPLACE names scratch copies that stand
# in for the RTL files of the same name. Otherwise the arguments are the top's and the partition's netlists.
sources=()
if [ ${#netlists[@]} -eq 0 ]; then
  for file in $(python3 -c 'import json; print(*json.load(open("design.json"))["files"])'); do
    for replacement in ${XPROP_REPLACE:-}; do
      if [ "$(basename "$replacement")" = "$(basename "$file")" ]; then
        echo "replacing $file with $replacement"
        file=$replacement
      fi
    done
    sources+=("$file")
  done
  sources+=(tb/models/*.sv)
  design=("${sources[@]}")
else
  # Only RVT models ship with the platform. The LVT and SLVT copies differ from them in the module
  # names alone, so they are made here at run time.
  cells=$FLOW_HOME/platforms/asap7/verilog/stdcell
  mkdir -p "$out/cells"
  for flavour in L SL; do
    cat "$cells"/asap7sc7p5t_*_RVT_*.v "$cells/empty.v" \
      | sed -E "s/^(module [A-Za-z0-9_]+_ASAP7_75t)_R\b/\1_$flavour/" > "$out/cells/asap7_$flavour.v"
  done
  sources+=("$cells"/asap7sc7p5t_*_RVT_*.v "$cells/empty.v" "$out/cells/asap7_L.v" "$out/cells/asap7_SL.v")
  sources+=(tb/models/fakeram*.sv)
  sources+=("${netlists[@]}")
  design=("${netlists[@]}")
fi

# PARTITION SCOPE
# The bench names the partitions u_fold0 to u_fold3. A generate loop in the RTL names them
# g_fold[i].u_fold, and a netlist keeps that name as an escaped identifier.
scope=$out/scope.svh
: > "$scope"
if grep -qE 'ppm_fold +u_fold0\b' "${design[@]}"; then
  echo "partitions: u_fold0 to u_fold3"
elif grep -qF '\g_fold[0].u_fold ' "${design[@]}"; then
  echo "partitions: \\g_fold[i].u_fold (escaped)"
  for index in 0 1 2 3; do
    echo "\`define FOLD$index dut.\\g_fold[$index].u_fold " >> "$scope"
  done
elif grep -q 'g_fold' "${design[@]}"; then
  echo "partitions: g_fold[i].u_fold"
  for index in 0 1 2 3; do
    echo "\`define FOLD$index dut.g_fold[$index].u_fold" >> "$scope"
  done
else
  echo "XPROP FAIL no partition instances found"
  exit 1
fi

# COMPILE
# Icarus prints a warning for every constant part select in an always_comb, which hides real errors.
start=$EPOCHREALTIME
if ! iverilog -g2012 -o "$out/xprop_tb.vvp" -s xprop_tb "$scope" "${sources[@]}" tb/xprop_tb.sv \
    > "$out/compile.log" 2>&1; then
  grep -v -e 'constant selects in always_' -e 'ifnone with an edge-sensitive' "$out/compile.log" | head -n 20
  echo "XPROP FAIL compile (Icarus), log in $out/compile.log"
  exit 1
fi
printf 'compiled in %.1f s\n' "$(echo "$EPOCHREALTIME - $start" | bc)"

# RUN
cases=${XPROP_CASES:-workload control}
cycles=${XPROP_CYCLES:-4000}
limit=${XPROP_TIMEOUT:-1800}
failed=0
for name in $cases; do
  log=$out/$name.log
  start=$EPOCHREALTIME
  status=0
  # A zero-delay loop in the design hangs Icarus inside one time step, so every run has a time limit.
  timeout "$limit" vvp -n "$out/xprop_tb.vvp" +case="$name" +cycles="$cycles" > "$log" 2>&1 || status=$?
  seconds=$(echo "$EPOCHREALTIME - $start" | bc)
  grep -e '^case ' -e 'XPROP' "$log" | sed 's/^/  /' || true
  if [ $status -eq 124 ]; then
    echo "  XPROP FAIL $name stopped after $limit s"
  fi
  if [ $status -ne 0 ] || ! grep -q '^XPROP PASS' "$log" || grep -q 'XPROP FAIL' "$log"; then
    failed=$((failed + 1))
  fi
  printf '  %s: exit %d, %.1f s\n' "$name" $status "$seconds"
done

if [ $failed -ne 0 ]; then
  echo "XPROP FAIL $failed of $(echo $cases | wc -w) runs"
  exit 1
fi
echo "XPROP PASS"
