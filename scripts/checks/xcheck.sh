#!/usr/bin/env bash
# ============================================================================
# xcheck.sh : four-state simulation from an unknown start
# ============================================================================
#
# scripts/checks/xcheck.sh, from the project's root. Prints one line
# "CHECK xcheck PASS|FAIL ..." and exits 1 on a fail. XCHECK_DESIGN names
# the design file (design.json), XCHECK_SRC the folder that holds the cell
# models in tb/cells (the checkout, or a patched copy), and XCHECK_OUT the
# build folder.

set -uo pipefail

name=xcheck
design=${XCHECK_DESIGN:-design.json}
src=${XCHECK_SRC:-.}
out=${XCHECK_OUT:-build/checks/$name}
mkdir -p "$out"

fail() {
  echo "CHECK $name FAIL $*"
  exit 1
}

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------
# The RTL in the order of the design file, then the project's own cell models.
listed=$(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$design" 2>/dev/null) ||
  fail "$design is missing or unreadable"
[[ -n $listed ]] || fail "$design lists no RTL"
mapfile -t rtl <<< "$listed"
cells=("$src"/tb/cells/*.sv)
[[ -f ${cells[0]} ]] || fail "no cell models in $src/tb/cells"
sources=("${rtl[@]}" "${cells[@]}" scripts/checks/xcheck_tb.sv)
for file in "${sources[@]}"; do
  [[ -f $file ]] || fail "missing $file"
done

# ----------------------------------------------------------------------------
# Build and run
# ----------------------------------------------------------------------------
iverilog -g2012 -s xcheck_tb -o "$out/xcheck_tb.vvp" "${sources[@]}" > "$out/compile.log" 2>&1 ||
  fail "iverilog failed ($out/compile.log)"
vvp -n "$out/xcheck_tb.vvp" > "$out/sim.log" 2>&1 ||
  fail "simulation failed ($out/sim.log)"

grep -q '^DONE$' "$out/sim.log" || fail "simulation did not finish ($out/sim.log)"
result=$(grep -E '^RESULT ' "$out/sim.log" | tail -n 1)
read -r _ _ judged _ unknown _ first _ beats _ words <<< "$result"
for value in "$judged" "$unknown" "$first" "$beats" "$words"; do
  [[ $value =~ ^-?[0-9]+$ ]] || fail "unparsed result line '$result' ($out/sim.log)"
done
errors=$(grep -c -E '^(ERROR|FATAL)' "$out/sim.log")

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
grep -E '^UNKNOWN ' "$out/sim.log" | head -n 5
figure="unknown_samples=$unknown judged_cycles=$judged decoder_beats=$beats status_words=$words assertion_errors=$errors"
if (( unknown > 0 )); then
  fail "$figure, first at edge $first"
fi
if (( errors > 0 )); then
  grep -E '^(ERROR|FATAL)' "$out/sim.log" | sort | uniq -c | head -n 5
  fail "$figure"
fi
if (( judged == 0 || beats == 0 || words == 0 )); then
  fail "$figure: the run reached no decoder or status output"
fi
echo "CHECK $name PASS $figure ($design)"
