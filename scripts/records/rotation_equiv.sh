#!/usr/bin/env bash
# ============================================================================
# rotation_equiv.sh : bounded equivalence of the registered rotation change
# ============================================================================
#
# scripts/records/rotation_equiv.sh [BASE] compares spn_in and spn_rot of the
# checkout with those of commit BASE (default b7432aa, the last commit with
# the rotation and noise decode after the input registers), by three bounded
# proofs in Yosys: the input stage's outputs for 20 cycles after reset, and
# the rotator's and the header lookup's outputs for the cycles after their
# registers are loaded. Prints "RESULT <proof> PASS|FAIL" and exits 1 unless
# all three pass. RTL_DIR replaces rtl/ for the new side.

set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
base=${1:-b7432aa}
rtl=${RTL_DIR:-$root/rtl}
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
cd "$work"

# ----------------------------------------------------------------------------
# Sources of both sides
# ----------------------------------------------------------------------------
git -C "$root" show "$base:rtl/spn_in.sv" | sed 's/^module spn_in /module spn_in_old /' > spn_in_old.sv || exit 1
git -C "$root" show "$base:rtl/spn_rot.sv" | sed 's/^module spn_rot /module spn_rot_old /' > spn_rot_old.sv || exit 1

cat > input_old.sv <<'EOF'
module input_old (
  input  logic clk, rst_n, scan_en, dm_valid, dm_cfg, dm_sof, dm_phase,
  input  logic [95:0] dm_noise, input logic [7:0] format, input logic format_write,
  output logic rst1_n, beat_config, beat_accept, beat_sof, beat_phase,
  output logic [3:0] beat_rotation, output logic frame_open, fault_early, fault_outside, fault_pattern,
  output logic [8:0] fault_index, output logic [15:0][7:0] high, low);
  logic [95:0]  beat_noise;
  logic [767:0] beat_llr;
  spn_in_old u_in (.clk, .rst_n, .scan_en, .dm_valid, .dm_cfg, .dm_sof, .dm_phase, .dm_noise,
    .dm_llr(768'd0), .format, .format_write, .rst1_n, .beat_llr, .beat_noise, .beat_config,
    .beat_accept, .beat_sof, .beat_phase, .beat_rotation, .frame_open, .fault_early,
    .fault_outside, .fault_pattern, .fault_index);
  for (genvar c = 0; c < 16; c++) begin : g_class
    for (genvar v = 0; v < 8; v++) begin : g_value
      assign high[c][v] = beat_noise[6*c+3 +: 3] == 3'(v);
      assign low[c][v]  = beat_noise[6*c +: 3] == 3'(v);
    end
  end
endmodule
EOF

cat > input_new.sv <<'EOF'
module input_new (
  input  logic clk, rst_n, scan_en, dm_valid, dm_cfg, dm_sof, dm_phase,
  input  logic [95:0] dm_noise, input logic [7:0] format, input logic format_write,
  output logic rst1_n, beat_config, beat_accept, beat_sof, beat_phase,
  output logic [3:0] beat_rotation, output logic frame_open, fault_early, fault_outside, fault_pattern,
  output logic [8:0] fault_index, output logic [15:0][7:0] high, low);
  logic [767:0] beat_llr;
  logic [3:0]   rotation_next;
  spn_in u_in (.clk, .rst_n, .scan_en, .dm_valid, .dm_cfg, .dm_sof, .dm_phase, .dm_noise,
    .dm_llr(768'd0), .format, .format_write, .rst1_n, .beat_llr, .beat_index_high(high),
    .beat_index_low(low), .beat_config, .beat_accept, .beat_sof, .beat_phase, .beat_rotation,
    .rotation_next, .frame_open, .fault_early, .fault_outside, .fault_pattern, .fault_index);
endmodule
EOF

# The rotator sides see the same rotation and noise registers, loaded from
# free inputs; the new side takes the rotation's next value as spn_in gives it.
for part in llr scale; do
  if [ "$part" = llr ]; then
    outputs="output logic [3:0] rot_rotation, output logic [767:0] rot_llr"
    connect=".rot_rotation, .rot_llr, .rot_scale(), .rst2_n(), .rot_valid(), .rot_sof(), .rot_phase()"
  else
    outputs="output logic [127:0] rot_scale, output logic rst2_n, rot_valid, rot_sof, rot_phase"
    connect=".rot_rotation(), .rot_llr(), .rot_scale, .rst2_n, .rot_valid, .rot_sof, .rot_phase"
  fi
  cat > ${part}_old.sv <<EOF
module ${part}_old (
  input  logic clk, rst1_n, scan_en, beat_accept, beat_sof, beat_phase, input logic [3:0] rotation_next,
  input  logic [95:0] noise_next, input logic noise_load, input logic [767:0] beat_llr,
  input  logic [511:0] scale_table, $outputs);
  logic [3:0]  rotation;
  logic [95:0] noise;
  always_ff @(posedge clk) begin
    rotation <= rotation_next;
    if (noise_load) noise <= noise_next;
  end
  spn_rot_old u_rot (.clk, .rst1_n, .scan_en, .beat_accept, .beat_sof, .beat_phase,
    .beat_rotation(rotation), .beat_llr, .beat_noise(noise), .scale_table, $connect);
endmodule
EOF
  cat > ${part}_new.sv <<EOF
module ${part}_new (
  input  logic clk, rst1_n, scan_en, beat_accept, beat_sof, beat_phase, input logic [3:0] rotation_next,
  input  logic [95:0] noise_next, input logic noise_load, input logic [767:0] beat_llr,
  input  logic [511:0] scale_table, $outputs);
  logic [3:0]       rotation;
  logic [15:0][7:0] high, low, high_next, low_next;
  for (genvar c = 0; c < 16; c++) begin : g_class
    for (genvar v = 0; v < 8; v++) begin : g_value
      assign high_next[c][v] = noise_next[6*c+3 +: 3] == 3'(v);
      assign low_next[c][v]  = noise_next[6*c +: 3] == 3'(v);
    end
  end
  always_ff @(posedge clk) begin
    rotation <= rotation_next;
    if (noise_load) begin
      high <= high_next;
      low  <= low_next;
    end
  end
  spn_rot u_rot (.clk, .rst1_n, .scan_en, .beat_accept, .beat_sof, .beat_phase,
    .beat_rotation(rotation), .rotation_next, .beat_llr, .beat_index_high(high),
    .beat_index_low(low), .scale_table, $connect);
endmodule
EOF
done

# ----------------------------------------------------------------------------
# Proofs
# ----------------------------------------------------------------------------
# Each step of the unrolled model is half a clock period. Registers without
# a reset start at zero on both sides, so each proof starts after the steps
# that load them alike: three cycles of reset for the input stage, and one
# edge with the noise load on and no frame start, reset or scan shift for
# the rotator.
clock_steps() {
  local steps=$1 args=""
  for step in $(seq 1 "$steps"); do args="$args -set-at $step in_clk $(( (step + 1) % 2 ))"; done
  echo "$args"
}

prove() {
  local name=$1 steps=$2 skip=$3 extra=$4
  cat > $name.ys <<EOF
read_slang $rtl/ilv_pkg.sv $rtl/ilv_clkgate.sv $root/tb/cells/ICGx1_ASAP7_75t_L.sv spn_in_old.sv spn_rot_old.sv $rtl/spn_in.sv $rtl/spn_rot.sv ${name}_old.sv ${name}_new.sv --top ${name}_old --top ${name}_new
proc
setattr -mod -unset top ${name}_new
flatten ${name}_old ${name}_new
opt_clean
miter -equiv -flatten -make_outputs ${name}_old ${name}_new miter
hierarchy -top miter
clk2fflogic
opt -fast
sat -verify -prove trigger 0 -set-init-zero -prove-skip $skip -seq $steps $(clock_steps $steps) $extra -timeout 2400 miter
EOF
  yosys -q -l $name.log $name.ys > /dev/null 2>&1
  if grep -q "no model found: SUCCESS" $name.log; then
    echo "RESULT $name PASS ($steps half-cycles, first $skip skipped)"
    return 0
  fi
  echo "RESULT $name FAIL: $(grep -m1 -E 'model found: FAIL|time out|ERROR' $name.log || echo 'no result')"
  return 1
}

reset_steps=""
for step in 1 2 3 4 5 6; do reset_steps="$reset_steps -set-at $step in_rst_n 0"; done
load_steps=""
for step in 1 2; do
  load_steps="$load_steps -set-at $step in_noise_load 1 -set-at $step in_beat_sof 0"
  load_steps="$load_steps -set-at $step in_rst1_n 1 -set-at $step in_scan_en 0"
done

failed=0
prove input 40 8 "$reset_steps" || failed=1
prove llr   8  3 "$load_steps"  || failed=1
prove scale 8  3 "$load_steps"  || failed=1
exit $failed
