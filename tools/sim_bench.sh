#!/bin/bash
# Runs the testbench cases in Poppy (four states), from the project's root.
# Usage: tools/sim_bench.sh [CASE ...]   (default: every folder in tests/cases)
# Cases named tile_* run on the tile testbench, the others on the top-level one.
# SIM_SOURCE names another source folder (an ECO's patched copy, with rtl/ and tb/),
# SIM_OUT another work folder.
set -u
source=${SIM_SOURCE:-.}
out=${SIM_OUT:-build/sim_bench}
mkdir -p "$out"

# packages first, then the rest of the RTL, the macro models and the bench
for bench in cpr_tb cpr_tile_tb; do
  {
    echo "$source/rtl/cpr_pkg.sv"
    echo "$source/rtl/cpr_constants_pkg.sv"
    ls "$source"/rtl/*.sv | grep -v -e '/cpr_pkg\.sv$' -e '/cpr_constants_pkg\.sv$'
    ls tb/macros/*.sv
    echo "$source/tb/$bench.sv"
  } > "$out/$bench.f"
done

cases=${*:-$(ls tests/cases)}
status=0
for name in $cases; do
  bench=cpr_tb
  case $name in
    tile_*) bench=cpr_tile_tb ;;
  esac
  log="$out/$name.log"
  start=$(date +%s.%N)
  poppy sim -f "$out/$bench.f" --top "$bench" --seed 1 --cache "$out/cache_$bench" "+test=$name" +period_ns=0.941 > "$log" 2>&1
  exit_status=$?
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  # the simulator exits 1 on an $error or a failed assertion, which a run that still ends in BENCH PASS can hide
  if [ $exit_status -eq 0 ] && [ "$(tail -n 1 "$log")" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
    printf "%-16s pass  %6.1f s\n" "$name" "$seconds"
  else
    printf "%-16s FAIL  %6.1f s  (%s)\n" "$name" "$seconds" "$log"
    status=1
  fi
done
exit $status
