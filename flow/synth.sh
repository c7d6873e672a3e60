#!/bin/bash
# whole-design synthesis: flow/synth.sh
set -euo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
out=build/synth
mkdir -p "$out"

# one synthesis at a time; a second caller waits and then finds the netlist current
exec 9> "$out/lock"
flock 9

sources=$(for pattern in $(grep -v -e '^#' -e '^$' flow/top.f); do ls $pattern; done | tr '\n' ' ')
stamp=$(flow/stamp.sh flow/top.f flow/synth.sh flow/synth.py $(find rtl -type f | sort))
if [ -f "$out/stamp" ] && [ "$(cat "$out/stamp")" = "$stamp" ] && [ -f "$out/pna_top.json" ]; then
  echo "synthesis up to date ($stamp)"
  exit 0
fi
rm -f "$out/stamp"

SYNTH_SOURCES="$sources" SYNTH_OUT="$out" yosys -l "$out/synth.log" -q -y flow/synth.py
python3 scripts/cdc_check.py "$out/pna_top.json" --json "$out/crossings.json" --rst "$out/crossings.rst" > "$out/crossings.txt" || {
  tail -30 "$out/crossings.txt"
  echo "unsynchronized clock-domain crossings"
  exit 1
}
echo "$stamp" > "$out/stamp"
grep -A40 "=== design hierarchy ===" "$out/utilization.txt" | grep -E "LUT4|TRELLIS_FF|DP16KD|MULT18X18D|CCU2C|Number of cells" | tail -8 || true
