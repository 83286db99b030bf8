#!/usr/bin/env bash
# no control output of pme_top may be unknown after both resets (Icarus, four states)
# usage: scripts/reset_x_check.sh RTL_FOLDER BUILD_FOLDER
set -euo pipefail

rtl=${1:?rtl folder}
out=${2:?build folder}
mkdir -p "$out"
ls "$rtl"/pme_top.sv >/dev/null

iverilog -g2012 -o "$out/sim" -s pme_reset_x_tb "$rtl"/*.sv sim/*.v tb/pme_reset_x_tb.sv > "$out/compile.log" 2>&1
vvp -n "$out/sim" > "$out/run.log" 2>&1
tail -n 3 "$out/run.log"

# a missing verdict line is a failure too
grep -q "^RESET X PASS" "$out/run.log"
