// ============================================================================
// xcheck_tb.sv : control outputs known after reset, from an X start
// ============================================================================

`timescale 1ns / 1ps

module xcheck_tb;

  // ==========================================================================
  // Design
  // ==========================================================================

  reg          clk;
  reg          rst_n;
  reg          dm_valid;
  reg          dm_cfg;
  reg          dm_sof;
  reg          dm_phase;
  reg  [95:0]  dm_noise;
  reg  [767:0] dm_llr;
  reg          scan_en;
  reg  [19:0]  scan_in;

  wire         st_valid;
  wire [15:0]  st_data;
  wire         dec0_valid;
  wire         dec0_sop;
  wire [127:0] dec0_llr;
  wire         dec1_valid;
  wire         dec1_sop;
  wire [127:0] dec1_llr;
  wire         dec2_valid;
  wire         dec2_sop;
  wire [127:0] dec2_llr;
  wire         dec3_valid;
  wire         dec3_sop;
  wire [127:0] dec3_llr;
  wire [19:0]  scan_out;

  ruyigi_ilv dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .dm_valid   (dm_valid),
    .dm_cfg     (dm_cfg),
    .dm_sof     (dm_sof),
    .dm_phase   (dm_phase),
    .dm_noise   (dm_noise),
    .dm_llr     (dm_llr),
    .st_valid   (st_valid),
    .st_data    (st_data),
    .dec0_valid (dec0_valid),
    .dec0_sop   (dec0_sop),
    .dec0_llr   (dec0_llr),
    .dec1_valid (dec1_valid),
    .dec1_sop   (dec1_sop),
    .dec1_llr   (dec1_llr),
    .dec2_valid (dec2_valid),
    .dec2_sop   (dec2_sop),
    .dec2_llr   (dec2_llr),
    .dec3_valid (dec3_valid),
    .dec3_sop   (dec3_sop),
    .dec3_llr   (dec3_llr),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  // ==========================================================================
  // Monitor
  // ==========================================================================

  // A reset cycle e is sampled at edge e, and the values after edge e + 4
  // are those of cycle e + 5, from which the outputs must be known.
  integer edge_count;
  integer judged_from;
  integer judged;
  integer unknown;
  integer first_unknown;
  integer valid_beats;
  integer status_words;

  initial begin
    edge_count    = 0;
    judged_from   = -1;
    judged        = 0;
    unknown       = 0;
    first_unknown = -1;
    valid_beats   = 0;
    status_words  = 0;
  end

  task report_unknown(input [8*12-1:0] name);
    begin
      unknown = unknown + 1;
      if (unknown <= 10) begin
        $display("UNKNOWN edge %0d %0s", edge_count, name);
      end
      if (first_unknown < 0) begin
        first_unknown = edge_count;
      end
    end
  endtask

  always @(posedge clk) begin
    edge_count = edge_count + 1;
    if (rst_n === 1'b0 && judged_from < 0) begin
      judged_from = edge_count + 4;
    end
    #1;
    if (judged_from >= 0 && edge_count >= judged_from) begin
      judged = judged + 1;
      if (^st_valid === 1'bx)   report_unknown("st_valid");
      if (^st_data === 1'bx)    report_unknown("st_data");
      if (^dec0_valid === 1'bx) report_unknown("dec0_valid");
      if (^dec0_sop === 1'bx)   report_unknown("dec0_sop");
      if (^dec0_llr === 1'bx)   report_unknown("dec0_llr");
      if (^dec1_valid === 1'bx) report_unknown("dec1_valid");
      if (^dec1_sop === 1'bx)   report_unknown("dec1_sop");
      if (^dec1_llr === 1'bx)   report_unknown("dec1_llr");
      if (^dec2_valid === 1'bx) report_unknown("dec2_valid");
      if (^dec2_sop === 1'bx)   report_unknown("dec2_sop");
      if (^dec2_llr === 1'bx)   report_unknown("dec2_llr");
      if (^dec3_valid === 1'bx) report_unknown("dec3_valid");
      if (^dec3_sop === 1'bx)   report_unknown("dec3_sop");
      if (^dec3_llr === 1'bx)   report_unknown("dec3_llr");
      if (^scan_out === 1'bx)   report_unknown("scan_out");
      if (dec0_valid === 1'b1 || dec1_valid === 1'b1 || dec2_valid === 1'b1 || dec3_valid === 1'b1) begin
        valid_beats = valid_beats + 1;
      end
      if (st_valid === 1'b1) begin
        status_words = status_words + 1;
      end
    end
  end

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  // Payload and side fields are X whenever dm_valid is low, because a gap
  // has no effect and its fields must not leak into any control output.
  integer seed;
  integer beat;
  integer lane;
  integer group;
  integer entry;
  integer run;

  task gap;
    begin
      dm_valid = 1'b0;
      dm_cfg   = 1'bx;
      dm_sof   = 1'bx;
      dm_phase = 1'bx;
      dm_noise = {96{1'bx}};
      dm_llr   = {768{1'bx}};
      @(negedge clk);
    end
  endtask

  task config_beat(input [3:0] opcode, input [3:0] argument, input [7:0] format);
    begin
      dm_valid = 1'b1;
      dm_cfg   = 1'b1;
      dm_sof   = 1'bx;
      dm_phase = 1'bx;
      dm_noise = {96{1'bx}};
      for (lane = 0; lane < 24; lane = lane + 1) begin
        dm_llr[32*lane +: 32] = $random(seed);
      end
      dm_llr[3:0]  = opcode;
      dm_llr[7:4]  = argument;
      dm_llr[15:8] = format;
      @(negedge clk);
    end
  endtask

  // Every payload bit of a read is X but the opcode, the table index and
  // the argument, which the released RTL echoes for an unknown opcode
  task read_beat(input [3:0] opcode, input [5:0] index);
    begin
      dm_valid     = 1'b1;
      dm_cfg       = 1'b1;
      dm_sof       = 1'bx;
      dm_phase     = 1'bx;
      dm_noise     = {96{1'bx}};
      dm_llr       = {768{1'bx}};
      dm_llr[3:0]  = opcode;
      dm_llr[7:4]  = 4'd0;
      dm_llr[13:8] = index;
      @(negedge clk);
    end
  endtask

  task data_beat(input first, input phase);
    begin
      dm_valid = 1'b1;
      dm_cfg   = 1'b0;
      dm_sof   = first;
      dm_phase = phase;
      for (lane = 0; lane < 3; lane = lane + 1) begin
        dm_noise[32*lane +: 32] = $random(seed);
      end
      for (lane = 0; lane < 24; lane = lane + 1) begin
        dm_llr[32*lane +: 32] = $random(seed);
      end
      @(negedge clk);
    end
  endtask

  // Beats of the reset format, runs of 4 and 6 beats
  task frame_beats(input integer count, input first);
    begin
      for (beat = 0; beat < count; beat = beat + 1) begin
        data_beat(first && beat == 0, run >= 4);
        run = (run + 1) % 10;
      end
    end
  endtask

  initial begin
    seed     = 11;
    run      = 0;
    scan_en  = 1'b0;
    scan_in  = 20'd0;
    rst_n    = 1'b0;
    dm_valid = 1'bx;
    dm_cfg   = 1'bx;
    dm_sof   = 1'bx;
    dm_phase = 1'bx;
    dm_noise = {96{1'bx}};
    dm_llr   = {768{1'bx}};

    // Every register starts unknown, and the first cycle is the only reset
    // cycle, with the demapper ports unknown too
    @(negedge clk);
    rst_n = 1'b1;

    // FORMAT read from the first cycle after reset until its words are judged
    repeat (6) read_beat(4'd4, 6'bx);

    // Configuration, and every table entry read once written
    config_beat(4'd1, 4'd0, 8'h53);
    for (group = 0; group < 16; group = group + 1) begin
      config_beat(4'd2, group[3:0], 8'h00);
    end
    for (group = 0; group < 4; group = group + 1) begin
      config_beat(4'd3, group[3:0], 8'h00);
    end
    config_beat(4'd7, 4'd0, 8'h00);
    for (entry = 0; entry < 64; entry = entry + 1) begin
      read_beat(4'd5, entry[5:0]);
    end
    read_beat(4'd4, 6'bx);
    gap;
    gap;

    // A beat outside a frame, a frame cut short, and a full frame
    data_beat(1'b0, 1'b0);
    run = 0;
    frame_beats(40, 1'b1);
    gap;
    run = 0;
    frame_beats(512, 1'b1);

    // Configuration rejected while a frame is open, then the next frame
    frame_beats(30, 1'b1);
    config_beat(4'd3, 4'd1, 8'h00);
    frame_beats(482, 1'b0);
    repeat (40) gap;

    // A reset in mid-output, traffic in the first cycle after it
    frame_beats(100, 1'b1);
    rst_n = 1'b0;
    data_beat(1'b1, 1'b0);
    rst_n = 1'b1;
    run = 0;
    frame_beats(60, 1'b1);
    read_beat(4'd5, 6'd17);

    // A read in a reset cycle, reads in the first cycles after it
    rst_n = 1'b0;
    read_beat(4'd5, 6'd9);
    rst_n = 1'b1;
    read_beat(4'd4, 6'bx);
    read_beat(4'd5, 6'd63);
    read_beat(4'd5, 6'd0);
    repeat (40) gap;

    $display("RESULT judged %0d unknown %0d first_unknown %0d valid_beats %0d status_words %0d",
             judged, unknown, first_unknown, valid_beats, status_words);
    $display("DONE");
    $finish;
  end

endmodule
