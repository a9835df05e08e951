// ============================================================================
// spn_in.sv : spine input register and beat decode
// ============================================================================

module spn_in (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         dm_valid,
  input  logic         dm_cfg,
  input  logic         dm_sof,
  input  logic         dm_phase,
  input  logic [95:0]  dm_noise,
  input  logic [767:0] dm_llr,

  input  logic [7:0]   format,
  input  logic         format_write,

  output logic         rst1_n,
  output logic [767:0] beat_llr,
  output logic [15:0][7:0] beat_index_high,
  output logic [15:0][7:0] beat_index_low,
  output logic         beat_config,
  output logic         beat_accept,
  output logic         beat_sof,
  output logic         beat_phase,
  output logic [3:0]   beat_rotation,
  output logic [3:0]   rotation_next,
  output logic         frame_open,
  output logic         fault_early,
  output logic         fault_outside,
  output logic         fault_pattern,
  output logic [8:0]   fault_index
);

  // ==========================================================================
  // Input registers
  // ==========================================================================

  logic in_valid;
  logic in_cfg;
  logic in_sof;
  logic llr_clk;
  logic noise_clk;

  always_ff @(posedge clk) begin
    rst1_n <= rst_n;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid   <= 1'b0;
      in_cfg     <= 1'b0;
      in_sof     <= 1'b0;
      beat_phase <= 1'b0;
    end else begin
      in_valid   <= dm_valid;
      in_cfg     <= dm_cfg;
      in_sof     <= dm_sof;
      beat_phase <= dm_phase;
    end
  end

  // beat payload
  ilv_clkgate u_gate_llr (
    .clk     (clk),
    .enable  (dm_valid),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .gclk    (llr_clk)
  );

  always_ff @(posedge llr_clk) begin
    beat_llr <= dm_llr;
  end

  // frame header
  // Each class's noise index is held decoded, as one-hot high and low
  // halves, so that the header lookup behind it starts from registers.
  logic [15:0][7:0] noise_high;
  logic [15:0][7:0] noise_low;

  for (genvar class_index = 0; class_index < 16; class_index++) begin : g_noise_decode
    for (genvar value = 0; value < 8; value++) begin : g_value
      assign noise_high[class_index][value] = dm_noise[6*class_index+3 +: 3] == 3'(value);
      assign noise_low[class_index][value]  = dm_noise[6*class_index +: 3] == 3'(value);
    end
  end

  ilv_clkgate u_gate_noise (
    .clk     (clk),
    .enable  (dm_valid & ~dm_cfg & dm_sof),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .gclk    (noise_clk)
  );

  always_ff @(posedge noise_clk) begin
    beat_index_high <= noise_high;
    beat_index_low  <= noise_low;
  end

  // ==========================================================================
  // Beat decode
  // ==========================================================================

  logic       beat_data;
  logic [8:0] beat_index;
  logic [8:0] position;

  assign beat_data     = in_valid & ~in_cfg;
  assign beat_config   = in_valid & in_cfg;
  assign beat_sof      = beat_data & in_sof;
  assign beat_accept   = beat_data & (in_sof | frame_open);
  assign fault_early   = beat_sof & frame_open;
  assign fault_outside = beat_data & ~in_sof & ~frame_open;

  // beat_index rests at zero while no frame is open, which is also the index
  // that an outside-frame fault reports
  assign position    = in_sof ? 9'd0 : beat_index;
  assign fault_index = position;

  // ==========================================================================
  // Frame counter
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst1_n) begin
      frame_open <= 1'b0;
      beat_index <= 9'd0;
    end else if (beat_accept) begin
      frame_open <= ~&position;
      beat_index <= position + 9'd1;
    end
  end

  // ==========================================================================
  // Rotation counters
  // ==========================================================================

  // beat_rotation is a register: rotation_next is the value that the former
  // decode (zero on a frame's first beat, else the count of the beat's slot
  // type) takes one cycle later, computed from the next values of in_sof,
  // beat_phase and the counters. The rotator keeps copies of it, so that its
  // multiplexer selects come straight from registers.
  logic [3:0] count_16qam;
  logic [3:0] count_64qam;
  logic [3:0] count_16qam_next;
  logic [3:0] count_64qam_next;
  logic       sof_next;
  logic       phase_next;

  always_comb begin
    count_16qam_next = count_16qam;
    count_64qam_next = count_64qam;
    if (!rst1_n) begin
      count_16qam_next = 4'd0;
      count_64qam_next = 4'd0;
    end else if (beat_accept) begin
      if (beat_phase) begin
        count_64qam_next = beat_rotation + 4'd1;
        count_16qam_next = in_sof ? 4'd0 : count_16qam;
      end else begin
        count_16qam_next = beat_rotation + 4'd1;
        count_64qam_next = in_sof ? 4'd0 : count_64qam;
      end
    end
  end

  always_ff @(posedge clk) begin
    count_16qam <= count_16qam_next;
    count_64qam <= count_64qam_next;
  end

  // the values that in_sof and beat_phase take at the next edge
  assign sof_next      = rst_n & dm_sof;
  assign phase_next    = rst_n & dm_phase;
  assign rotation_next = sof_next ? 4'd0 : (phase_next ? count_64qam_next : count_16qam_next);

  always_ff @(posedge clk) begin
    beat_rotation <= rotation_next;
  end

  // ==========================================================================
  // Slot pattern check
  // ==========================================================================

  logic       anchored;
  logic       run_phase;
  logic [3:0] run_count;
  logic [3:0] run_limit;
  logic       run_full;
  logic       run_extend;

  // run_count and the format fields hold the run length minus one
  assign run_limit     = run_phase ? format[7:4] : format[3:0];
  assign run_full      = run_count == run_limit;
  assign fault_pattern = beat_data & anchored & (beat_phase != (run_phase ^ run_full));
  assign run_extend    = anchored & ~run_full & (beat_phase == run_phase);

  always_ff @(posedge clk) begin
    if (!rst1_n) begin
      anchored  <= 1'b0;
      run_phase <= 1'b0;
      run_count <= 4'd0;
    end else if (format_write) begin
      anchored  <= 1'b0;
    end else if (beat_data) begin
      anchored  <= 1'b1;
      run_phase <= beat_phase;
      run_count <= run_extend ? run_count + 4'd1 : 4'd0;
    end
  end

endmodule
