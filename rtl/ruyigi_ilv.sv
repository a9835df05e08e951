// ============================================================================
// ruyigi_ilv.sv : spine and four partitions of the interleaver
// ============================================================================

module ruyigi_ilv (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         dm_valid,
  input  logic         dm_cfg,
  input  logic         dm_sof,
  input  logic         dm_phase,
  input  logic [95:0]  dm_noise,
  input  logic [767:0] dm_llr,

  output logic         st_valid,
  output logic [15:0]  st_data,

  output logic         dec0_valid,
  output logic         dec0_sop,
  output logic [127:0] dec0_llr,

  output logic         dec1_valid,
  output logic         dec1_sop,
  output logic [127:0] dec1_llr,

  output logic         dec2_valid,
  output logic         dec2_sop,
  output logic [127:0] dec2_llr,

  output logic         dec3_valid,
  output logic         dec3_sop,
  output logic [127:0] dec3_llr,

  input  logic         scan_en,
  input  logic [19:0]  scan_in,
  output logic [19:0]  scan_out
);

  // ==========================================================================
  // Spine foot
  // ==========================================================================

  logic               rst1_n;
  logic [767:0]       beat_llr;
  logic [15:0][7:0]   beat_index_high;
  logic [15:0][7:0]   beat_index_low;
  logic               beat_config;
  logic               beat_accept;
  logic               beat_sof;
  logic               beat_phase;
  logic [3:0]         beat_rotation;
  logic [3:0]         rotation_next;
  logic               frame_open;
  logic               fault_early;
  logic               fault_outside;
  logic               fault_pattern;
  logic [8:0]         fault_index;

  logic [7:0]         format;
  logic               format_write;
  logic [511:0]       scale_table;
  logic               cfg_valid;
  logic [3:0]         cfg_group;
  logic [63:0]        cfg_entry;

  logic               rst2_n;
  logic               rot_valid;
  logic               rot_sof;
  logic               rot_phase;
  logic [3:0]         rot_rotation;
  logic [767:0]       rot_llr;
  logic [127:0]       rot_scale;

  spn_in u_in (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .dm_valid      (dm_valid),
    .dm_cfg        (dm_cfg),
    .dm_sof        (dm_sof),
    .dm_phase      (dm_phase),
    .dm_noise      (dm_noise),
    .dm_llr        (dm_llr),
    .format        (format),
    .format_write  (format_write),
    .rst1_n        (rst1_n),
    .beat_llr      (beat_llr),
    .beat_index_high (beat_index_high),
    .beat_index_low  (beat_index_low),
    .beat_config   (beat_config),
    .beat_accept   (beat_accept),
    .beat_sof      (beat_sof),
    .beat_phase    (beat_phase),
    .beat_rotation (beat_rotation),
    .rotation_next (rotation_next),
    .frame_open    (frame_open),
    .fault_early   (fault_early),
    .fault_outside (fault_outside),
    .fault_pattern (fault_pattern),
    .fault_index   (fault_index)
  );

  spn_cfg u_cfg (
    .clk           (clk),
    .rst1_n        (rst1_n),
    .scan_en       (scan_en),
    .beat_config   (beat_config),
    .beat_header   (beat_llr[15:0]),
    .beat_payload  (beat_llr[191:64]),
    .frame_open    (frame_open),
    .fault_early   (fault_early),
    .fault_outside (fault_outside),
    .fault_pattern (fault_pattern),
    .fault_index   (fault_index),
    .format        (format),
    .format_write  (format_write),
    .scale_table   (scale_table),
    .cfg_valid     (cfg_valid),
    .cfg_group     (cfg_group),
    .cfg_entry     (cfg_entry),
    .st_valid      (st_valid),
    .st_data       (st_data)
  );

  spn_rot u_rot (
    .clk           (clk),
    .rst1_n        (rst1_n),
    .scan_en       (scan_en),
    .beat_accept   (beat_accept),
    .beat_sof      (beat_sof),
    .beat_phase    (beat_phase),
    .beat_rotation (beat_rotation),
    .rotation_next (rotation_next),
    .beat_llr      (beat_llr),
    .beat_index_high (beat_index_high),
    .beat_index_low  (beat_index_low),
    .scale_table   (scale_table),
    .rst2_n        (rst2_n),
    .rot_valid     (rot_valid),
    .rot_sof       (rot_sof),
    .rot_phase     (rot_phase),
    .rot_rotation  (rot_rotation),
    .rot_llr       (rot_llr),
    .rot_scale     (rot_scale)
  );

  // ==========================================================================
  // Relays
  // ==========================================================================

  logic               south_rst_n;
  logic [127:0]       south_scale;
  logic               south_cfg_valid;
  logic [3:0]         south_cfg_addr;
  logic [63:0]        south_cfg_data;

  logic               north_rst_n;
  logic [127:0]       north_scale;
  logic               north_cfg_valid;
  logic [3:0]         north_cfg_addr;
  logic [63:0]        north_cfg_data;

  logic               part0_valid;
  logic               part0_sof;
  logic               part0_phase;
  logic [3:0]         part0_grp;
  logic [191:0]       part0_llr;

  logic               part1_valid;
  logic               part1_sof;
  logic               part1_phase;
  logic [3:0]         part1_grp;
  logic [191:0]       part1_llr;

  logic               part2_valid;
  logic               part2_sof;
  logic               part2_phase;
  logic [3:0]         part2_grp;
  logic [191:0]       part2_llr;

  logic               part3_valid;
  logic               part3_sof;
  logic               part3_phase;
  logic [3:0]         part3_grp;
  logic [191:0]       part3_llr;

  spn_relay #(
    .PAIR (0)
  ) u_relay_south (
    .clk          (clk),
    .rst2_n       (rst2_n),
    .scan_en      (scan_en),
    .rot_valid    (rot_valid),
    .rot_sof      (rot_sof),
    .rot_phase    (rot_phase),
    .rot_rotation (rot_rotation),
    .rot_llr      (rot_llr[383:0]),
    .rot_scale    (rot_scale),
    .cfg_valid    (cfg_valid),
    .cfg_group    (cfg_group),
    .cfg_entry    (cfg_entry),
    .part_rst_n   (south_rst_n),
    .sp_scale     (south_scale),
    .sp_cfg_valid (south_cfg_valid),
    .sp_cfg_addr  (south_cfg_addr),
    .sp_cfg_data  (south_cfg_data),
    .west_valid   (part0_valid),
    .west_sof     (part0_sof),
    .west_phase   (part0_phase),
    .west_grp     (part0_grp),
    .west_llr     (part0_llr),
    .east_valid   (part1_valid),
    .east_sof     (part1_sof),
    .east_phase   (part1_phase),
    .east_grp     (part1_grp),
    .east_llr     (part1_llr)
  );

  spn_relay #(
    .PAIR (1)
  ) u_relay_north (
    .clk          (clk),
    .rst2_n       (rst2_n),
    .scan_en      (scan_en),
    .rot_valid    (rot_valid),
    .rot_sof      (rot_sof),
    .rot_phase    (rot_phase),
    .rot_rotation (rot_rotation),
    .rot_llr      (rot_llr[767:384]),
    .rot_scale    (rot_scale),
    .cfg_valid    (cfg_valid),
    .cfg_group    (cfg_group),
    .cfg_entry    (cfg_entry),
    .part_rst_n   (north_rst_n),
    .sp_scale     (north_scale),
    .sp_cfg_valid (north_cfg_valid),
    .sp_cfg_addr  (north_cfg_addr),
    .sp_cfg_data  (north_cfg_data),
    .west_valid   (part2_valid),
    .west_sof     (part2_sof),
    .west_phase   (part2_phase),
    .west_grp     (part2_grp),
    .west_llr     (part2_llr),
    .east_valid   (part3_valid),
    .east_sof     (part3_sof),
    .east_phase   (part3_phase),
    .east_grp     (part3_grp),
    .east_llr     (part3_llr)
  );

  // ==========================================================================
  // Partitions
  // ==========================================================================

  ilv_part u_part0 (
    .clk          (clk),
    .rst_n        (south_rst_n),
    .sp_valid     (part0_valid),
    .sp_sof       (part0_sof),
    .sp_phase     (part0_phase),
    .sp_grp       (part0_grp),
    .sp_llr       (part0_llr),
    .sp_scale     (south_scale),
    .sp_cfg_valid (south_cfg_valid),
    .sp_cfg_addr  (south_cfg_addr),
    .sp_cfg_data  (south_cfg_data),
    .dec_valid    (dec0_valid),
    .dec_sop      (dec0_sop),
    .dec_llr      (dec0_llr),
    .scan_en      (scan_en),
    .scan_in      (scan_in[3:0]),
    .scan_out     (scan_out[3:0])
  );

  ilv_part u_part1 (
    .clk          (clk),
    .rst_n        (south_rst_n),
    .sp_valid     (part1_valid),
    .sp_sof       (part1_sof),
    .sp_phase     (part1_phase),
    .sp_grp       (part1_grp),
    .sp_llr       (part1_llr),
    .sp_scale     (south_scale),
    .sp_cfg_valid (south_cfg_valid),
    .sp_cfg_addr  (south_cfg_addr),
    .sp_cfg_data  (south_cfg_data),
    .dec_valid    (dec1_valid),
    .dec_sop      (dec1_sop),
    .dec_llr      (dec1_llr),
    .scan_en      (scan_en),
    .scan_in      (scan_in[7:4]),
    .scan_out     (scan_out[7:4])
  );

  ilv_part u_part2 (
    .clk          (clk),
    .rst_n        (north_rst_n),
    .sp_valid     (part2_valid),
    .sp_sof       (part2_sof),
    .sp_phase     (part2_phase),
    .sp_grp       (part2_grp),
    .sp_llr       (part2_llr),
    .sp_scale     (north_scale),
    .sp_cfg_valid (north_cfg_valid),
    .sp_cfg_addr  (north_cfg_addr),
    .sp_cfg_data  (north_cfg_data),
    .dec_valid    (dec2_valid),
    .dec_sop      (dec2_sop),
    .dec_llr      (dec2_llr),
    .scan_en      (scan_en),
    .scan_in      (scan_in[11:8]),
    .scan_out     (scan_out[11:8])
  );

  ilv_part u_part3 (
    .clk          (clk),
    .rst_n        (north_rst_n),
    .sp_valid     (part3_valid),
    .sp_sof       (part3_sof),
    .sp_phase     (part3_phase),
    .sp_grp       (part3_grp),
    .sp_llr       (part3_llr),
    .sp_scale     (north_scale),
    .sp_cfg_valid (north_cfg_valid),
    .sp_cfg_addr  (north_cfg_addr),
    .sp_cfg_data  (north_cfg_data),
    .dec_valid    (dec3_valid),
    .dec_sop      (dec3_sop),
    .dec_llr      (dec3_llr),
    .scan_en      (scan_en),
    .scan_in      (scan_in[15:12]),
    .scan_out     (scan_out[15:12])
  );

  // ==========================================================================
  // Scan
  // ==========================================================================

  // The spine's own chains 16 to 19 are stitched by the flow, so scan_in[19:16]
  // has no load and scan_out[19:16] is tied low in RTL.
  assign scan_out[19:16] = 4'd0;

endmodule
