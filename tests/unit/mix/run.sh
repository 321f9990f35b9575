#!/bin/sh
# Builds and runs the u_mix unit test at N_COMP 2, 3 and 4 in Verilator.
# Call from the repository root; build output goes to build/rtl-mix/unit.
set -e
root=$(pwd)
out=$root/build/rtl-mix/unit
status=0
for n in 2 3 4; do
  mkdir -p "$out/n$n"
  verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style \
    -Mdir "$out/n$n" --top-module mix_tb -GN_COMP=$n -Irtl \
    rtl/etamine_pkg.sv rtl/mix_unpack.sv rtl/mix_pack.sv rtl/mix_lane.sv rtl/mix_update.sv \
    rtl/mix_merge.sv rtl/mix_sort.sv rtl/u_mix.sv tests/unit/mix/mix_tb.sv > "$out/n$n/build.log" 2>&1 \
    || { cat "$out/n$n/build.log"; exit 1; }
  echo "N_COMP=$n"
  "$out/n$n/Vmix_tb" +verilator+seed+$n > "$out/n$n/run.log" 2>&1 || status=1
  # the simulator's own closing lines start with "- "
  grep -v '^- ' "$out/n$n/run.log" | tail -n 3
  # a run that stops early has no count line and fails here
  grep -v '^- ' "$out/n$n/run.log" | tail -n 1 | grep -q '^[0-9]* passed, 0 failed$' || status=1
done
exit $status
