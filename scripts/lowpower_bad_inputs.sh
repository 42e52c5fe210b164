#!/usr/bin/env bash
# Bad inputs for release 1.2's own checks: each must fail.
set -uo pipefail
cd "$(dirname "$0")/.."

RUN=${POWER_RUN:-build/signoff/myna_gbf-lowpower}
LEF=${LEF:-build/lowpower/views/myna_gbf.lef}
BAD_DIR=${BAD_DIR:-build/faults/lowpower}
PYTHON=${PYTHON:-python3}
failed=0

expect_fail() {
    local name=$1
    shift
    if "$@" > "$BAD_DIR/$name.log" 2>&1; then
        echo "FAIL: $name passed a bad input"
        failed=$((failed + 1))
    else
        echo "$name: fails as it must: $(grep -m 1 '^FAIL' "$BAD_DIR/$name.log")"
    fi
}

rm -rf "$BAD_DIR"
mkdir -p "$BAD_DIR/run"

# POWER SPLIT
# A copy of the sign-off run with one instance row cut short
for part in report.json power activity layout; do
    [ -e "$RUN/$part" ] || { echo "FAIL: $RUN/$part is missing"; exit 1; }
    cp -r "$RUN/$part" "$BAD_DIR/run/"
done
row=$(grep -n -m 1 $'\tfakeregfile_128x64\t' "$BAD_DIR/run/power/instances.tsv" | cut -d: -f1)
[ -n "$row" ] || { echo "FAIL: no history SRAM row in $RUN/power/instances.tsv"; exit 1; }
sed -i "${row}s/\t[^\t]*\t[^\t]*\$//" "$BAD_DIR/run/power/instances.tsv"
expect_fail power_split_short_row $PYTHON scripts/power_split.py "$BAD_DIR/run"

# ABSTRACT
# The first pin moved one track, and the size line without its semicolon
[ -s "$LEF" ] || { echo "FAIL: $LEF is missing"; exit 1; }
awk '/^  PIN / && !seen { pin = 1 } pin && /^ *RECT / && !seen { $2 = $2 + 0.216; $4 = $4 + 0.216; seen = 1 } { print }' \
    "$LEF" > "$BAD_DIR/pin_moved.lef"
expect_fail abstract_pin_moved $PYTHON scripts/lef_compare.py "$LEF" "$BAD_DIR/pin_moved.lef"
sed 's/^\(  SIZE .*\) ;$/\1/' "$LEF" > "$BAD_DIR/size_unparsed.lef"
expect_fail abstract_size_unparsed $PYTHON scripts/lef_compare.py "$LEF" "$BAD_DIR/size_unparsed.lef"

exit $failed
