#!/bin/bash
# Mapping of a small module onto allowed cells ($(SYNTH_MAP) of tools/tools.mk): gatesyn by flags,
# each cell of BARRED (one name a line) as --dont-use, so the netlist holds the other cells alone.
# Call: synth_map.sh TOP OUT.v SOURCE.v BARRED.txt LIBERTY...
# The command line goes first to standard output, for the caller's log.
set -euo pipefail
[ $# -ge 5 ] || { echo "synth_map.sh: TOP OUT.v SOURCE.v BARRED.txt LIBERTY... expected" >&2; exit 2; }
top=$1 out=$2 source=$3 barred=$4
shift 4
command=(gatesyn --top "$top")
for lib in "$@"; do command+=(--lib "$lib"); done
while read -r cell; do
  [ -n "$cell" ] && command+=(--dont-use "$cell")
done < "$barred"
command+=(-o "$out" "$source")
echo "${command[*]}"
exec "${command[@]}"
