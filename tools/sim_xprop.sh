#!/bin/bash
# Four-state reset check in Poppy: the design starts unknown, and no control output
# may be unknown once reset has acted. Run from the project's root; XPROP_RTL names
# another RTL folder (an ECO's patched copy), XPROP_OUT another work folder.
set -u
rtl=${XPROP_RTL:-rtl}
out=${XPROP_OUT:-build/sim_xprop}
mkdir -p "$out"

list="$out/files.f"
{
  echo "$rtl/cpr_pkg.sv"
  echo "$rtl/cpr_constants_pkg.sv"
  ls "$rtl"/*.sv | grep -v -e '/cpr_pkg\.sv$' -e '/cpr_constants_pkg\.sv$'
  ls tb/macros/*.sv
  echo tb/cpr_xprop_tb.sv
} > "$list"

# no --x-initial and no -initreg: registers and memories start unknown
poppy sim -f "$list" --top cpr_xprop_tb --seed 1 > "$out/xprop.log" 2>&1
cat "$out/xprop.log"
[ "$(tail -n 1 "$out/xprop.log")" = "BENCH PASS" ]
