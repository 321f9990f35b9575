#!/bin/bash
# Unit tests of u_regs and u_geom in Verilator. Each run must print
# "N passed, 0 failed" with N above zero, else this script fails.
set -euo pipefail
cd "$(dirname "$0")/../../.."
out=${BUILD_DIR:-build/unit-ctrl}
mkdir -p "$out"
status=0

run() {
  local top=$1
  shift
  rm -rf "$out/$top"
  # a build that fails says so, instead of ending the script unseen
  if ! verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -j 4 -Irtl \
      --Mdir "$out/$top" --top-module "$top" "$@" > "$out/$top.build.log" 2>&1; then
    tail -20 "$out/$top.build.log"
    echo "$top: BUILD FAILED"
    status=1
    return
  fi
  "$out/$top/V$top" | tee "$out/$top.log" | grep -E "passed|FAIL|Error" || true
  if ! grep -Eq "^[1-9][0-9]* passed, 0 failed$" "$out/$top.log"; then
    echo "$top: FAILED"
    status=1
  fi
}

run u_regs_tb rtl/etamine_pkg.sv rtl/sync_2ff.sv rtl/regs_counter.sv rtl/regs_host.sv rtl/regs_core.sv \
  rtl/u_regs.sv tests/unit/ctrl/u_regs_tb.sv
run u_geom_tb rtl/etamine_pkg.sv rtl/sram_sp_128x64.sv tb/models/fakeram7_128x64.sv rtl/geom_sin_table.sv \
  rtl/u_geom.sv tests/unit/ctrl/u_geom_tb.sv
exit $status
