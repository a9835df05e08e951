// ============================================================================
// spn_rot.sv : lane group rotator and frame header lookup
// ============================================================================

module spn_rot (
  input  logic              clk,
  input  logic              rst1_n,
  input  logic              scan_en,

  input  logic              beat_accept,
  input  logic              beat_sof,
  input  logic              beat_phase,
  input  logic [3:0]        beat_rotation,
  input  logic [3:0]        rotation_next,
  input  logic [767:0]      beat_llr,
  input  logic [15:0][7:0]  beat_index_high,
  input  logic [15:0][7:0]  beat_index_low,
  input  logic [511:0]      scale_table,

  output logic              rst2_n,
  output logic              rot_valid,
  output logic              rot_sof,
  output logic              rot_phase,
  output logic [3:0]        rot_rotation,
  output logic [767:0]      rot_llr,
  output logic [127:0]      rot_scale
);

  // ==========================================================================
  // Rotator
  // ==========================================================================

  // Level j turns the beat by 2^j lane groups of 48 bits when rotation bit j
  // is set, so output slot k takes group (k + rotation) mod 16. Each output
  // slot has its own copy of the rotation register (beat_rotation's value),
  // so that a select register drives the 48 multiplexers of one slot at one
  // level and is placed beside them; keep stops synthesis from merging the
  // copies.
  logic [15:0][3:0]  slot_rotation;
  logic [4:0][767:0] stage;

  for (genvar slot = 0; slot < 16; slot++) begin : g_slot_rotation
    logic [3:0] copy;

    (* keep *)
    always_ff @(posedge clk) begin
      copy <= rotation_next;
    end

    assign slot_rotation[slot] = copy;
  end

  assign stage[0] = beat_llr;

  for (genvar level = 0; level < 4; level++) begin : g_level
    for (genvar slot = 0; slot < 16; slot++) begin : g_slot
      localparam int SOURCE = (slot + (1 << level)) % 16;

      assign stage[level+1][48*slot +: 48] = slot_rotation[slot][level]
                                           ? stage[level][48*SOURCE +: 48]
                                           : stage[level][48*slot +: 48];
    end
  end

  // ==========================================================================
  // Header lookup
  // ==========================================================================

  // Each noise index arrives decoded to one-hot (spn_in registers it so) and
  // picks its entry through an AND-OR tree, which is shallower and about half
  // the cells of a mux tree.
  logic [15:0][7:0] class_scale;

  for (genvar class_index = 0; class_index < 16; class_index++) begin : g_class
    logic [63:0] entry_select;
    logic [7:0]  scale;

    for (genvar entry = 0; entry < 64; entry++) begin : g_select
      assign entry_select[entry] = beat_index_high[class_index][entry/8]
                                 & beat_index_low[class_index][entry%8];
    end

    always_comb begin
      scale = 8'd0;
      for (int entry = 0; entry < 64; entry++) begin
        scale = scale | ({8{entry_select[entry]}} & scale_table[8*entry +: 8]);
      end
    end

    assign class_scale[class_index] = scale;
  end

  // ==========================================================================
  // Stage registers
  // ==========================================================================

  logic llr_clk;
  logic scale_clk;

  always_ff @(posedge clk) begin
    rst2_n <= rst1_n;
  end

  always_ff @(posedge clk) begin
    if (!rst1_n) begin
      rot_valid    <= 1'b0;
      rot_sof      <= 1'b0;
      rot_phase    <= 1'b0;
      rot_rotation <= 4'd0;
    end else begin
      rot_valid    <= beat_accept;
      rot_sof      <= beat_sof;
      rot_phase    <= beat_phase;
      rot_rotation <= beat_rotation;
    end
  end

  // rotated beat
  ilv_clkgate u_gate_llr (
    .clk     (clk),
    .enable  (beat_accept),
    .rst_n   (rst1_n),
    .scan_en (scan_en),
    .gclk    (llr_clk)
  );

  always_ff @(posedge llr_clk) begin
    rot_llr <= stage[4];
  end

  // class scales
  ilv_clkgate u_gate_scale (
    .clk     (clk),
    .enable  (beat_sof),
    .rst_n   (rst1_n),
    .scan_en (scan_en),
    .gclk    (scale_clk)
  );

  always_ff @(posedge scale_clk) begin
    rot_scale <= class_scale;
  end

endmodule
