#!/usr/bin/env bash
# Bad inputs for release 3.0's own checks: each must fail, with the failure
# that its bad input calls for.
set -uo pipefail
cd "$(dirname "$0")/.."

RUN=${POWER_RUN:-build/signoff/myna_gbf-compact}
LEF=${LEF:-build/compact/views/myna_gbf.lef}
PINS=${PINS:-compact/pins.tcl}
DEF=${DEF:-build/compact/pnr/6_final.def}
BAD_DIR=${BAD_DIR:-build/faults/compact}
PYTHON=${PYTHON:-python3}
failed=0

# expect_fail NAME PATTERN COMMAND...: COMMAND must fail and its output must
# hold PATTERN
expect_fail() {
    local name=$1 pattern=$2
    shift 2
    if "$@" > "$BAD_DIR/$name.log" 2>&1; then
        echo "FAIL: $name passed a bad input"
        failed=$((failed + 1))
    elif ! grep -q -- "$pattern" "$BAD_DIR/$name.log"; then
        echo "FAIL: $name failed, but not with '$pattern' (see $BAD_DIR/$name.log)"
        failed=$((failed + 1))
    else
        echo "$name: fails as it must: $(grep -m 1 -- "$pattern" "$BAD_DIR/$name.log")"
    fi
}

rm -rf "$BAD_DIR"
mkdir -p "$BAD_DIR/run"
for file in "$LEF" "$PINS" "$DEF"; do
    [ -s "$file" ] || { echo "FAIL: $file is missing"; exit 1; }
done

# ABSTRACT AGAINST THE PIN TABLE
# The first pin's shape moved 0.216 um, a pin left out of the table, and
# the abstract checked against a die one row too high
awk '/^  PIN / && !seen { pin = 1 } pin && /^ *RECT / && !seen { $2 = $2 + 0.216; $4 = $4 + 0.216; seen = 1 } { print }' \
    "$LEF" > "$BAD_DIR/pin_moved.lef"
expect_fail abstract_pin_moved "shape holds" $PYTHON scripts/pin_table_check.py "$BAD_DIR/pin_moved.lef" "$PINS" \
    --die 142.344 94.770
awk '/^place_pin/ && !dropped { dropped = 1; next } { print }' "$PINS" > "$BAD_DIR/pin_dropped.tcl"
expect_fail abstract_pin_not_in_table "is not in the table" $PYTHON scripts/pin_table_check.py "$LEF" \
    "$BAD_DIR/pin_dropped.tcl" --die 142.344 94.770
expect_fail abstract_wrong_die "is not 142.344 x 95.04" $PYTHON scripts/pin_table_check.py "$LEF" "$PINS" \
    --die 142.344 95.040

# PIN TABLE
# A pin written from a DEF whose PINS count is off by one
awk '/^PINS [0-9]+ ;/ { print "PINS " $2 + 1 " ;"; next } { print }' "$DEF" > "$BAD_DIR/pins_count.def"
expect_fail pin_table_count "PINS says" $PYTHON scripts/pin_table.py "$BAD_DIR/pins_count.def" "$BAD_DIR/pins.tcl"

# AREA BY KIND
# A DEF with a master that no LEF gives
sed '0,/ DFFHQNx1_ASAP7_75t_R / s// DFFHQNx9_ASAP7_75t_R /' "$DEF" > "$BAD_DIR/unknown_master.def"
expect_fail area_unknown_master "without a LEF size" make --no-print-directory compact-area-of \
    AREA_DEF="$BAD_DIR/unknown_master.def"

# POWER SPLIT
# A copy of the sign-off run with one instance row cut short
for part in report.json power activity layout; do
    [ -e "$RUN/$part" ] || { echo "FAIL: $RUN/$part is missing"; exit 1; }
    cp -r "$RUN/$part" "$BAD_DIR/run/"
done
row=$(grep -n -m 1 $'\tfakeregfile_128x64\t' "$BAD_DIR/run/power/instances.tsv" | cut -d: -f1)
[ -n "$row" ] || { echo "FAIL: no history SRAM row in $RUN/power/instances.tsv"; exit 1; }
sed -i "${row}s/\t[^\t]*\t[^\t]*\$//" "$BAD_DIR/run/power/instances.tsv"
expect_fail power_split_short_row "FAIL" $PYTHON scripts/power_split.py "$BAD_DIR/run"

# FLOORPLAN CHECK
# Release 3.0's floorplan with the averager pair stacked over the shape
# SRAM in one x range, as in the frozen outline: 5.5 um between them
expect_fail floorplan_stacked_macros "less than a 8.0 um channel" make --no-print-directory compact-stacked-floorplan \
    STACKED_DIR="$BAD_DIR/stacked"

exit $failed
