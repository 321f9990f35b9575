#!/bin/bash
# Run-time copy of the installed asap7 platform, with the project's changes.
# Every change only tightens or removes; the kit's own files are never committed.
# Usage: make_platform.sh SOURCE_DIR TARGET_DIR
set -euo pipefail

source_dir=$1
target_dir=$2

# patch FILE PATTERN REPLACEMENT: stop if the kit's line has moved
patch_line() {
    local file=$1 pattern=$2 replacement=$3
    if ! grep -q -E "$pattern" "$file"; then
        echo "make_platform: no line matching '$pattern' in $file" >&2
        exit 1
    fi
    sed -i -E "s|$pattern|$replacement|" "$file"
}

rm -rf "$target_dir.tmp"
mkdir -p "$(dirname "$target_dir")"
cp -a "$source_dir" "$target_dir.tmp"
chmod -R u+w "$target_dir.tmp"

# Don't-use: flow/config.mk holds the flow's one list; the copy's own is not read.

# Signal layers: M2 to M7 at most; M8 and M9 carry only the power mesh.
patch_line "$target_dir.tmp/config.mk" \
    '^export MAX_ROUTING_LAYER( *)\?= M7$' \
    'export MAX_ROUTING_LAYER\1= M7'
patch_line "$target_dir.tmp/config.mk" \
    '^export MIN_ROUTING_LAYER( *)\?= M2$' \
    'export MIN_ROUTING_LAYER\1= M2'

# Layer RC: the kit gives M8 and M9 no resistance, which stops power-grid
# analysis (PSM-0021); these are the extraction rules' sheet values.
cat >> "$target_dir.tmp/setRC.tcl" <<'RC'

# M8 and M9: power mesh only, resistance from the extraction rules
set_layer_rc -layer M8 -resistance 8.4E-03
set_layer_rc -layer M9 -resistance 8.9E-03
RC

# Layer RC of the estimates: the table fitted to OpenRCX on this design
# (fit_rc.py) comes after the kit's values and replaces them on M1 to M7 and
# for signal and clock wires. The extraction rules stay the kit's.
rc_table="$(cd "$(dirname "$0")" && pwd)/rc_table.tcl"
if [ ! -s "$rc_table" ]; then
    echo "make_platform: cannot read $rc_table" >&2
    exit 1
fi
{ echo; cat "$rc_table"; } >> "$target_dir.tmp/setRC.tcl"

rm -rf "$target_dir"
mv "$target_dir.tmp" "$target_dir"
echo "platform copy: $target_dir"
