#!/usr/bin/env bash
# ============================================================================
# sim.sh : build and run one testbench run in Verilator
# ============================================================================
#
# scripts/sim.sh BENCH [+plusargs ...], with BENCH ruyigi_ilv_tb or ilv_part_tb.
# ILV_PKG replaces rtl/ilv_pkg.sv, SIM_SRC the folder that holds rtl/ and tb/
# (a patched copy), and SIM_DIR the build folder.

set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

bench=${1:?usage: scripts/sim.sh BENCH [+plusargs ...]}
shift

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

partition=(ilv_clkgate ilv_sram pt_in pt_cls pt_scl pt_wr pt_rd pt_ct pt_out ilv_part)
spine=(spn_in spn_cfg spn_rot spn_relay ruyigi_ilv)

case $bench in
  ruyigi_ilv_tb) modules=("${partition[@]}" "${spine[@]}") ;;
  ilv_part_tb)   modules=("${partition[@]}") ;;
  *)             echo "sim.sh: unknown bench $bench" >&2; exit 2 ;;
esac

src=${SIM_SRC:-.}
files=("${ILV_PKG:-$src/rtl/ilv_pkg.sv}")
for module in "${modules[@]}"; do
  files+=("$src/rtl/$module.sv")
done
files+=("$src/tb/cells/fakeram_256x64.sv" "$src/tb/cells/ICGx1_ASAP7_75t_L.sv" "$src/tb/ilv_model_pkg.sv" "$src/tb/$bench.sv")

for file in "${files[@]}"; do
  if [[ ! -f $file ]]; then
    echo "sim.sh: missing $file" >&2
    exit 1
  fi
done

# ----------------------------------------------------------------------------
# Build, skipped when the binary is newer than every source
# ----------------------------------------------------------------------------

dir=${SIM_DIR:-build/sim/$bench}
mkdir -p "$dir"
list="$dir/files"
printf '%s\n' "${files[@]}" > "$list.new"
if ! cmp -s "$list.new" "$list"; then
  mv "$list.new" "$list"
else
  rm "$list.new"
fi

binary="$dir/verilator/$bench"
stale=0
if [[ ! -x $binary ]] || [[ -n $(find "${files[@]}" "$list" -newer "$binary" 2>/dev/null) ]]; then
  stale=1
fi

if (( stale )); then
  rm -rf "$dir/verilator"
  verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
    -j 3 --top-module "$bench" -Mdir "$dir/verilator" -o "$bench" "${files[@]}" \
    > "$dir/build.log" 2>&1 || { tail -40 "$dir/build.log" >&2; exit 1; }
fi

# ----------------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------------

plusargs=("$@")
if [[ " ${plusargs[*]} " != *" +period_ns="* ]]; then
  plusargs+=(+period_ns=0.914)
fi
name=$(printf '%s' "${plusargs[*]}" | tr -c 'A-Za-z0-9=._-' '_')
log="$dir/run.$name.log"

status=0
"$binary" "${plusargs[@]}" > "$log" 2>&1 || status=$?

# Simulator trailer lines are not the bench's own
last=$(grep -v -e '^- ' -e '^\S*: Verilog \$finish' "$log" | grep -v '^\s*$' | tail -1 || true)
grep -E '^(FIGURE|RUN) ' "$log" || true
if (( status != 0 )) || [[ $last != "BENCH PASS" ]] ||
   grep -q -E 'BENCH FAIL|%Error|Assertion failed|ERROR:' "$log"; then
  grep -E 'BENCH FAIL|%Error|Assertion|ERROR' "$log" | head -20 >&2 || true
  echo "sim.sh: $bench ${plusargs[*]} FAILED (log $log)" >&2
  exit 1
fi
echo "sim.sh: $bench ${plusargs[*]} passed"
