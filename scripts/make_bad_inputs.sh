#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."

FAULT_DIR=${FAULT_DIR:-build/faults}
PNR_DIR=${PNR_DIR:-build/pnr}
VIEWS_DIR=${VIEWS_DIR:-build/views}
PYTHON=${PYTHON:-python3}

# Layout tool as the make include names it
pnr_exe=$(make -s --no-print-directory --eval 'print-pnr-exe: ; @echo $(PNR_EXE)' print-pnr-exe)

# CHAIN ORDER
mkdir -p "$FAULT_DIR/chains"
$PYTHON scripts/scan_chains.py "$PNR_DIR/3_place.def" --out "$FAULT_DIR/chains/scan_chains.svh" \
    --list "$FAULT_DIR/chains/scan_chains.txt" > /dev/null

# LAYOUTS
mkdir -p "$FAULT_DIR/layouts"
for fault in macro_turned pin_edge pin_m8 wire_m8 swire_m8 layers_m8 chain_count chain_domains utilization \
        scan_broken scan_order; do
    BAD_LAYOUT=$fault BAD_SOURCE_DB=$PNR_DIR/3_place.odb BAD_CHAIN_LIST=$FAULT_DIR/chains/scan_chains.txt \
        BAD_DIR=$FAULT_DIR/layouts "$pnr_exe" -exit scripts/make_bad_layout.tcl > "$FAULT_DIR/layouts/$fault.log" 2>&1 \
        || { tail -n 20 "$FAULT_DIR/layouts/$fault.log"; exit 1; }
    grep -E '^(bad layout|SI )' "$FAULT_DIR/layouts/$fault.log"
done

# VIEWS
copy_views() {
    rm -rf "$FAULT_DIR/views_$1"
    cp -a "$VIEWS_DIR" "$FAULT_DIR/views_$1"
}

# Setup and hold arcs of the sample inputs taken out of one Liberty model
strip_sample_arcs() {
    $PYTHON - "$1" <<'PYTHON'
import re
import sys

path = sys.argv[1]
kept = []
group = []
depth = 0
pin = ""
removed = 0
for line in open(path).read().split("\n"):
    match = re.match(r'\s*pin\("([^"]+)"\)', line)
    if match:
        pin = match.group(1)
    if not group and pin.startswith("smp_in_") and re.match(r"\s*timing\(\)\s*\{", line):
        group = [line]
        depth = line.count("{") - line.count("}")
        continue
    if group:
        group.append(line)
        depth += line.count("{") - line.count("}")
        if depth == 0:
            if re.search(r"timing_type\s*:\s*(setup|hold)_rising", "\n".join(group)):
                removed += 1
            else:
                kept.extend(group)
            group = []
        continue
    kept.append(line)
open(path, "w").write("\n".join(kept))
print(f"{path}: {removed} sample input arcs removed")
PYTHON
}

copy_views good

copy_views no_ff
rm "$FAULT_DIR/views_no_ff/myna_gbf_ff.lib"

copy_views no_sample_arcs_ss
strip_sample_arcs "$FAULT_DIR/views_no_sample_arcs_ss/myna_gbf_ss.lib"

copy_views no_sample_arcs
for corner in ss ff tt; do
    strip_sample_arcs "$FAULT_DIR/views_no_sample_arcs/myna_gbf_$corner.lib"
done

copy_views no_lef_pin
sed -i '/^  PIN smp_in_data\[0\]$/,/^  END smp_in_data\[0\]$/d' "$FAULT_DIR/views_no_lef_pin/myna_gbf.lef"
