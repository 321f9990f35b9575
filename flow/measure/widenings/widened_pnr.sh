#!/bin/sh
# The router command that the measurements call as MEASURE_PNR, with the
# script as its last word: runs it under widened.tcl (WIDENINGS_FILE).
set -e
[ $# -eq 1 ] || { echo "widened_pnr.sh: one script expected" >&2; exit 2; }
WIDENED_SCRIPT=$(readlink -f "$1") exec laypnr -exit -no_init -threads "${LAYOUT_THREADS:-4}" \
  "$(dirname "$(readlink -f "$0")")/widened.tcl"
