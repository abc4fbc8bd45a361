#!/bin/sh
# the kit's antenna deck, made to count a net's diode only where the diode itself is large, so that gates behind a
# partition pin, which only a higher metal joins to their driver, are judged without protection
set -eu
gds=$(realpath -m "$1")
top=$2
out=$(realpath -m "$3")
deck=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks

mkdir -p "$out"
rm -f "$out/antenna.lyrdb" "$out/verdict"
test -s "$gds" || { echo "antenna: no layout $gds"; echo "ANTENNA FAIL" | tee "$out/verdict"; exit 1; }
sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
    -e "s|^ *script_dir = .*|script_dir = '$deck'|" "$deck/antenna.drc" > "$out/strict.drc"
edits=$(diff "$deck/antenna.drc" "$out/strict.drc" | grep -c '^>' || true)
if [ "$edits" -ne 4 ]; then
  echo "antenna: $edits lines of the deck changed, expected 4; the kit's deck is not the one this script knows"
  echo "ANTENNA FAIL" | tee "$out/verdict"
  exit 1
fi

start=$(date +%s)
klayout -b -r "$out/strict.drc" -rd threads="${ANTENNA_THREADS:-8}" -rd input="$gds" -rd topcell="$top" -rd report="$out/antenna.lyrdb" \
  > "$out/klayout.log" 2>&1 || { tail -5 "$out/klayout.log"; echo "ANTENNA FAIL" | tee "$out/verdict"; exit 1; }
echo "antenna: $gds ($top) in $(( $(date +%s) - start )) s"
python3 scripts/antenna_report.py "$out/antenna.lyrdb" | tee "$out/report.txt"
tail -1 "$out/report.txt" > "$out/verdict"
grep -q "ANTENNA PASS" "$out/verdict"
