#!/bin/bash
# Unit test of u_ingest, u_ring and u_axi in Verilator. The run must print
# "N passed, 0 failed" with N above zero, else this script fails.
# "run.sh sweep" measures input stalls at full rate against DRAM latency.
set -euo pipefail
cd "$(dirname "$0")/../../.."
out=${BUILD_DIR:-build/unit-data}
mkdir -p "$out"

rm -rf "$out/data_tb"
verilator --binary --timing --assert --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j 4 -Irtl \
  --Mdir "$out/data_tb" --top-module data_tb \
  rtl/etamine_pkg.sv rtl/axi_skid_fifo.sv rtl/ring_queue.sv rtl/sram_sp_128x64.sv \
  tb/models/fakeram7_128x64.sv rtl/u_ingest.sv rtl/u_ring.sv rtl/axi_read.sv rtl/axi_write.sv \
  rtl/u_axi.sv tests/unit/data/data_dram.sv tests/unit/data/data_tb.sv > "$out/data_tb.build.log" 2>&1

if [ "${1:-}" = "sweep" ]; then
  "$out/data_tb/Vdata_tb" +sweep | tee "$out/data_sweep.log" | grep -E "FIGURE|FAIL|Error" || true
  grep -Eq "^[1-9][0-9]* passed, 0 failed$" "$out/data_sweep.log"
  exit
fi

"$out/data_tb/Vdata_tb" | tee "$out/data_tb.log" | grep -E "passed|FAIL|Error|first point" || true
if ! grep -Eq "^[1-9][0-9]* passed, 0 failed$" "$out/data_tb.log"; then
  echo "data_tb: FAILED"
  exit 1
fi
