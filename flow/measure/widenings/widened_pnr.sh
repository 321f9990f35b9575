#!/bin/sh
# The router command that the measurements call as MEASURE_PNR, with the
# script as its last word: runs it under widened.tcl (WIDENINGS_FILE) in the
# router of WIDENED_ROUTER ($(PNR) of tools/tools.mk, given by study.py).
set -e
[ $# -eq 1 ] || { echo "widened_pnr.sh: one script expected" >&2; exit 2; }
[ -n "${WIDENED_ROUTER:-}" ] || { echo "widened_pnr.sh: WIDENED_ROUTER is not set" >&2; exit 2; }
WIDENED_SCRIPT=$(readlink -f "$1") exec $WIDENED_ROUTER "$(dirname "$(readlink -f "$0")")/widened.tcl"
