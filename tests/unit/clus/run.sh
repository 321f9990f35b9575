#!/bin/bash
# Unit tests of u_clus, u_emit and clus_slot in Verilator. Each run must print
# "N passed, 0 failed" with N above zero, else this script fails.
# Call from anywhere; build output goes to build/rtl-clus/unit (or BUILD_DIR).
set -euo pipefail
cd "$(dirname "$0")/../../.."
out=${BUILD_DIR:-build/rtl-clus/unit}
seed=${SEED:-1}
mkdir -p "$out"
status=0

units="rtl/etamine_pkg.sv rtl/sram_1r1w_128x64.sv tb/models/fakeregfile_128x64.sv
  rtl/clus_first_set.sv rtl/clus_union.sv rtl/clus_gap.sv rtl/clus_label.sv rtl/clus_line.sv
  rtl/clus_slot.sv rtl/clus_close.sv rtl/u_clus.sv rtl/stream_fifo.sv rtl/u_emit.sv"

run() {
  local top=$1
  rm -rf "$out/$top"
  # shellcheck disable=SC2086
  if ! verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -j 4 -Irtl \
      --Mdir "$out/$top" --top-module "$top" $units "tests/unit/clus/$top.sv" \
      > "$out/$top.build.log" 2>&1; then
    tail -20 "$out/$top.build.log"
    echo "$top: BUILD FAILED"
    status=1
    return
  fi
  "$out/$top/V$top" +seed="$seed" > "$out/$top.log" 2>&1 || true
  grep -Ev "^    (expected|received)|^- " "$out/$top.log" || true
  if ! grep -Eq "^[1-9][0-9]* passed, 0 failed$" "$out/$top.log"; then
    echo "$top: FAILED"
    status=1
  fi
}

run clus_slot_tb
run clus_tb
exit $status
