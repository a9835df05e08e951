// ============================================================================
// ruyigi_ilv_tb.sv : self-checking testbench of Ruyigi-ILV
// ============================================================================

interface ruyigi_ilv_ports;
  logic         clk;
  logic         rst_n;
  logic         dm_valid;
  logic         dm_cfg;
  logic         dm_sof;
  logic         dm_phase;
  logic [95:0]  dm_noise;
  logic [767:0] dm_llr;
  logic         st_valid;
  logic [15:0]  st_data;
  logic         dec_valid [4];
  logic         dec_sop   [4];
  logic [127:0] dec_llr   [4];
  logic         scan_en;
  logic [19:0]  scan_in;
  logic [19:0]  scan_out;
endinterface

module ruyigi_ilv_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import ilv_model_pkg::*;

  // ===========================================================================
  // Design under test
  // ===========================================================================

  ruyigi_ilv_ports ports ();
  real             period_ns;

  // The bench drives the interface from a class. The design's inputs are
  // module variables copied from it a picosecond later, in the module's own
  // process: Verilator 5.046 did not re-evaluate combinational logic that
  // reads only interface members written from a class (on the routed
  // netlist, the gate dm_valid & rst_n kept its time-zero value).
  logic         in_rst_n;
  logic         in_dm_valid;
  logic         in_dm_cfg;
  logic         in_dm_sof;
  logic         in_dm_phase;
  logic [95:0]  in_dm_noise;
  logic [767:0] in_dm_llr;
  logic         in_scan_en;
  logic [19:0]  in_scan_in;

  task automatic copy_inputs();
    in_rst_n    = ports.rst_n;
    in_dm_valid = ports.dm_valid;
    in_dm_cfg   = ports.dm_cfg;
    in_dm_sof   = ports.dm_sof;
    in_dm_phase = ports.dm_phase;
    in_dm_noise = ports.dm_noise;
    in_dm_llr   = ports.dm_llr;
    in_scan_en  = ports.scan_en;
    in_scan_in  = ports.scan_in;
  endtask

  // The bench drives at time zero and a quarter period after each rising
  // edge (the first rising edge is at half a period).
  initial begin
    #0.001;
    copy_inputs();
  end

  always @(posedge ports.clk) begin
    #(period_ns / 4.0 + 0.001);
    copy_inputs();
  end

  // The design's assertions hold from the end of the first reset: before it,
  // the registers keep their power-up values, and an all-ones start fails
  // the write stage's bank check at time zero.
  initial begin
    $assertoff;
    wait (in_rst_n === 1'b0);
    wait (in_rst_n === 1'b1);
    $asserton;
  end

  ruyigi_ilv dut (
    .clk        (ports.clk),
    .rst_n      (in_rst_n),
    .dm_valid   (in_dm_valid),
    .dm_cfg     (in_dm_cfg),
    .dm_sof     (in_dm_sof),
    .dm_phase   (in_dm_phase),
    .dm_noise   (in_dm_noise),
    .dm_llr     (in_dm_llr),
    .st_valid   (ports.st_valid),
    .st_data    (ports.st_data),
    .dec0_valid (ports.dec_valid[0]),
    .dec0_sop   (ports.dec_sop[0]),
    .dec0_llr   (ports.dec_llr[0]),
    .dec1_valid (ports.dec_valid[1]),
    .dec1_sop   (ports.dec_sop[1]),
    .dec1_llr   (ports.dec_llr[1]),
    .dec2_valid (ports.dec_valid[2]),
    .dec2_sop   (ports.dec_sop[2]),
    .dec2_llr   (ports.dec_llr[2]),
    .dec3_valid (ports.dec_valid[3]),
    .dec3_sop   (ports.dec_sop[3]),
    .dec3_llr   (ports.dec_llr[3]),
    .scan_en    (in_scan_en),
    .scan_in    (in_scan_in),
    .scan_out   (ports.scan_out)
  );

  // Random stimulus values
  class random_value;

    static function logic [767:0] bits();
      logic [767:0] value;
      for (int i = 0; i < 24; i++)
        value[32 * i +: 32] = $urandom;
      return value;
    endfunction

    static function logic [95:0] noise();
      return {$urandom, $urandom, $urandom};
    endfunction

    static function logic [7:0] scale();
      case ($urandom_range(7))
        0:       return 8'd0;
        1:       return 8'd255;
        2:       return 8'd64;
        default: return 8'($urandom);
      endcase
    endfunction

    static function logic [127:0] block();
      logic [127:0] entries;
      for (int e = 0; e < 16; e++)
        entries[8 * e +: 8] = scale();
      return entries;
    endfunction

    static function logic [63:0] map();
      return {$urandom, $urandom};
    endfunction

    static function logic [767:0] payload(int opcode, int argument);
      logic [767:0] value;
      value      = bits();
      value[3:0] = 4'(opcode);
      value[7:4] = 4'(argument);
      return value;
    endfunction

  endclass

  // ===========================================================================
  // Bench: stimulus, checking and runs, in a class so that each task is
  // compiled once and not at every place that calls it
  // ===========================================================================

  class ruyigi_ilv_bench;

    virtual ruyigi_ilv_ports ports;
    real                     period_ns;

    string        test;
    int           seed;
    int           cycle;
    int           check_cycle;
    int           max_cycles;
    int           failures;
    ilv_model     model;

    // Phase stream of the demapper
    int           gen_len [2];
    bit           gen_phase;
    int           gen_run;
    int           frame_phases [2];

    // Scale table as written
    logic [7:0]   table_copy [64];

    // Status words expected by the test itself
    int           hand_cycle [$];
    logic [15:0]  hand_word  [$];
    int           hand_words;
    int           frames_expected;

    // Output observation
    int           beat511_cycle [$];
    int           frame_start   [$];
    int           out_beats     [4];
    int           sop_count     [4];
    int           first_out;
    int           last_out;
    bit           count_mix;
    int           mix_count [3][4][2][16];

    function new(virtual ruyigi_ilv_ports ports, real period_ns);
      this.ports     = ports;
      this.period_ns = period_ns;
    endfunction

    function void check();
      check_cycle++;
      check_outputs(check_cycle);
      if (check_cycle > max_cycles) begin
        $display("BENCH FAIL cycle limit of %0d reached", max_cycles);
        $finish;
      end
    endfunction

    // =========================================================================
    // Checking
    // =========================================================================

    function void fail(string message);
      failures++;
      $display("BENCH FAIL cycle %0d: %s", check_cycle, message);
      if (failures >= 10) begin
        $display("BENCH FAIL too many mismatches, run stopped");
        $finish;
      end
    endfunction

    function void check_outputs(int at);
      bit           judged;
      bit           valid;
      bit           sop;
      logic [15:0]  word;
      logic [127:0] llr;

      // Status stream
      model.expect_status(at, judged, valid, word);
      if (judged && (ports.st_valid !== valid || ports.st_data !== word))
        fail($sformatf("st_valid/st_data expected %0b/%04h seen %0b/%04h", valid, word, ports.st_valid,
                       ports.st_data));
      while (hand_cycle.size() > 0 && hand_cycle[0] <= at) begin
        if (hand_cycle[0] == at && (ports.st_valid !== 1'b1 || ports.st_data !== hand_word[0]))
          fail($sformatf("st_data expected by the test %04h seen %0b/%04h", hand_word[0], ports.st_valid,
                         ports.st_data));
        void'(hand_cycle.pop_front());
        void'(hand_word.pop_front());
      end

      // Decoder ports
      for (int p = 0; p < 4; p++) begin
        model.expect_dec(at, p, judged, valid, sop, llr);
        if (!judged)
          continue;
        if (ports.dec_valid[p] !== valid || ports.dec_sop[p] !== sop || ports.dec_llr[p] !== llr)
          fail($sformatf("dec%0d valid/sop expected %0b/%0b seen %0b/%0b, llr expected %032h seen %032h",
                         p, valid, sop, ports.dec_valid[p], ports.dec_sop[p], llr, ports.dec_llr[p]));
        if (ports.dec_valid[p] === 1'b1) begin
          if (first_out < 0)
            first_out = at;
          last_out = at;
          if (ports.dec_sop[p] === 1'b1)
            sop_count[p]++;
          if (p == 0 && out_beats[0] % FRAME_BEATS == 0)
            frame_start.push_back(at);
          if (count_mix)
            count_values(p, out_beats[p], ports.dec_llr[p]);
          out_beats[p]++;
        end
      end
    endfunction

    function void count_values(int p, int beat_count, logic [127:0] llr);
      int frame;
      int q;
      frame = beat_count / FRAME_BEATS;
      q     = (beat_count % FRAME_BEATS) / CODEWORD_BEATS;
      if (frame > 2)
        return;
      for (int j = 0; j < 32; j++)
        mix_count[frame][p][q][llr[4 * j +: 4]]++;
    endfunction

    // Status word that the test expects two cycles after the current beat
    function void expect_fault(int index, bit pattern, bit outside, bit early);
      hand_cycle.push_back(cycle + 2);
      hand_word.push_back({2'b10, 1'b0, 9'(index), 1'b0, pattern, outside, early});
      hand_words++;
    endfunction

    function void expect_answer(bit unknown, bit rejected, bit applied, logic [7:0] opcode_field);
      hand_cycle.push_back(cycle + 2);
      hand_word.push_back({2'b01, 3'b000, unknown, rejected, applied, opcode_field});
      hand_words++;
    endfunction

    // One cycle: the model sees the inputs as driven
    task tick();
      if (ports.scan_en)
        model.scramble();
      else
        model.step(cycle, ports.rst_n, ports.dm_valid, ports.dm_cfg, ports.dm_sof, ports.dm_phase,
                   ports.dm_noise, ports.dm_llr);
      @(posedge ports.clk);
      #(period_ns / 4.0);
      cycle++;
    endtask

    task drive_gap();
      ports.rst_n    = 1'b1;
      ports.scan_en  = 1'b0;
      ports.dm_valid = 1'b0;
      ports.dm_cfg   = 1'($urandom);
      ports.dm_sof   = 1'($urandom);
      ports.dm_phase = 1'($urandom);
      ports.dm_noise = random_value::noise();
      ports.dm_llr   = random_value::bits();
    endtask

    task gap(int cycles = 1);
      repeat (cycles) begin
        drive_gap();
        tick();
      end
    endtask

    task send_config(logic [767:0] payload);
      drive_gap();
      ports.dm_valid = 1'b1;
      ports.dm_cfg   = 1'b1;
      ports.dm_llr   = payload;
      tick();
    endtask

    task send_data(bit sof, bit phase, logic [95:0] noise, logic [767:0] llr);
      drive_gap();
      ports.dm_valid = 1'b1;
      ports.dm_cfg   = 1'b0;
      ports.dm_sof   = sof;
      ports.dm_phase = phase;
      if (sof)
        ports.dm_noise = noise;
      ports.dm_llr   = llr;
      tick();
    endtask

    // Reset with random beats, which must have no effect
    task reset_block(int cycles);
      repeat (cycles) begin
        drive_gap();
        ports.rst_n    = 1'b0;
        ports.dm_valid = 1'($urandom);
        tick();
      end
      gen_len[0] = 4;
      gen_len[1] = 6;
      gen_run    = 0;
    endtask

    // =========================================================================
    // Phase stream
    // =========================================================================

    function bit legal_phase();
      if (gen_run >= gen_len[gen_phase])
        return !gen_phase;
      return gen_phase;
    endfunction

    function bit next_phase();
      bit phase;
      phase = legal_phase();
      if (phase != gen_phase)
        gen_run = 0;
      gen_phase = phase;
      gen_run++;
      return phase;
    endfunction

    // The wrong phase, after which the stream goes on from it as the check does
    function bit break_phase();
      gen_phase = !legal_phase();
      gen_run   = 1;
      return gen_phase;
    endfunction

    // =========================================================================
    // Configuration
    // =========================================================================

    task write_format(int len0, int len1);
      logic [767:0] value;
      bit           applied;
      value        = random_value::payload(1, $urandom);
      value[11:8]  = 4'(len0 - 1);
      value[15:12] = 4'(len1 - 1);
      applied      = !model.open;
      send_config(value);
      if (applied) begin
        gen_len[0] = len0;
        gen_len[1] = len1;
        gen_run    = 0;
      end
    endtask

    task write_lanemap(int group, logic [63:0] data);
      logic [767:0] value;
      value          = random_value::payload(2, group);
      value[127:64]  = data;
      send_config(value);
    endtask

    task write_table(int block, logic [127:0] entries);
      logic [767:0] value;
      value          = random_value::payload(3, 4 * $urandom_range(3) + block);
      value[191:64]  = entries;
      if (!model.open)
        for (int e = 0; e < 16; e++)
          table_copy[16 * block + e] = entries[8 * e +: 8];
      send_config(value);
    endtask

    task write_all_config();
      for (int b = 0; b < 4; b++)
        write_table(b, random_value::block());
      for (int g = 0; g < 16; g++)
        write_lanemap(g, random_value::map());
    endtask

    // =========================================================================
    // Frames
    // =========================================================================

    // Sends the first `beats` beats of a frame, with gaps at random
    task send_frame(logic [95:0] noise, int beats = FRAME_BEATS, int gap_percent = 0);
      frame_phases[0] = 0;
      frame_phases[1] = 0;
      for (int n = 0; n < beats; n++) begin
        bit phase;
        while (gap_percent > 0 && $urandom_range(99) < gap_percent)
          gap();
        phase = next_phase();
        frame_phases[phase]++;
        if (n == FRAME_BEATS - 1)
          beat511_cycle.push_back(cycle);
        send_data(n == 0, phase, noise, random_value::bits());
      end
    endtask

    task finish_run();
      int guard;
      guard = 0;
      while (!model.idle() && guard < 4000) begin
        gap();
        guard++;
      end
      gap(12);
      if (model.errors() != 0)
        fail($sformatf("the stimulus broke the model's rules %0d times", model.errors()));
      if (hand_cycle.size() != 0)
        fail("status words expected by the test were never due");
      for (int p = 0; p < 4; p++)
        if (frames_expected >= 0 && sop_count[p] != 2 * frames_expected)
          fail($sformatf("dec%0d gave %0d codewords, %0d frames expected", p, sop_count[p], frames_expected));
      $display("RUN %s: %0d cycles, %0d frames out, %0d abandoned, %0d fault words, %0d answers, %0d by hand",
               test, cycle, model.part[0].frames_out, model.frames_abandoned, model.fault_words,
               model.config_words, hand_words);
      if (failures == 0)
        $display("BENCH PASS");
      else
        $display("BENCH FAIL %0d mismatches", failures);
      $finish;
    endtask

    // =========================================================================
    // Runs
    // =========================================================================

    // Back-to-back frames, each with its own header
    task run_workload();
      int   latency;
      real  rate;
      frames_expected = 7;
      reset_block(8);
      write_all_config();
      for (int f = 0; f < 7; f++)
        send_frame(random_value::noise());
      while (!model.idle())
        gap();
      latency = 0;
      if (frame_start.size() != beat511_cycle.size())
        fail($sformatf("%0d frames sent, %0d seen at the output", beat511_cycle.size(), frame_start.size()));
      foreach (frame_start[f])
        if (f < beat511_cycle.size() && frame_start[f] - beat511_cycle[f] > latency)
          latency = frame_start[f] - beat511_cycle[f];
      rate = 0.0;
      if (first_out >= 0)
        rate = real'(32 * (out_beats[0] + out_beats[1] + out_beats[2] + out_beats[3])) /
               real'(last_out - first_out + 1);
      $display("FIGURE llr_per_cycle %0.2f", rate);
      $display("FIGURE frame_latency_cycles %0d", latency);
      if (rate < 128.0)
        fail($sformatf("throughput %0.2f LLRs per cycle", rate));
      if (latency != TOP_LATENCY)
        fail($sformatf("frame latency %0d cycles, %0d specified", latency, TOP_LATENCY));
    endtask

    // Headers and table contents that change between frames
    task run_headers();
      logic [95:0] noise;
      frames_expected = 6;
      reset_block(8);
      write_all_config();
      send_frame(random_value::noise());

      // New table, next frame in the following cycle
      for (int b = 0; b < 4; b++)
        write_table(b, random_value::block());
      send_frame(random_value::noise());

      // Back to back, with rejected writes inside the frame
      send_frame(random_value::noise(), 200);
      write_table(0, random_value::block());
      write_table(1, random_value::block());
      write_lanemap(5, random_value::map());
      for (int n = 200; n < FRAME_BEATS; n++)
        send_data(0, next_phase(), 0, random_value::bits());

      // One block rewritten, header pointing into it
      gap(3);
      write_table(1, random_value::block());
      for (int c = 0; c < 16; c++)
        noise[6 * c +: 6] = 6'(16 + $urandom_range(15));
      send_frame(noise);

      // Every class on one entry, then on entries just rewritten
      for (int c = 0; c < 16; c++)
        noise[6 * c +: 6] = 6'd47;
      send_frame(noise);
      write_table(2, random_value::block());
      for (int c = 0; c < 16; c++)
        noise[6 * c +: 6] = 6'(32 + c);
      send_frame(noise);
    endtask

    // Whole lane map written between two frames
    task run_lanemap_gap();
      frames_expected = 5;
      reset_block(8);
      write_all_config();
      send_frame(random_value::noise());
      for (int g = 0; g < 16; g++)
        write_lanemap(g, random_value::map());
      send_frame(random_value::noise());
      send_frame(random_value::noise(), 100);
      for (int g = 0; g < 16; g++)
        write_lanemap(15 - g, random_value::map());
      for (int n = 100; n < FRAME_BEATS; n++)
        send_data(0, next_phase(), 0, random_value::bits());
      for (int g = 0; g < 16; g++)
        write_lanemap(g, random_value::map());
      send_frame(random_value::noise());

      // Descending order, so that each write is followed by one to another group
      for (int g = 0; g < 16; g++)
        write_lanemap(15 - g, random_value::map());
      send_frame(random_value::noise());
    endtask

    // Every fault and every configuration outcome
    task run_faults();
      logic [767:0] value;
      int           argument;
      bit           phase;
      frames_expected = 3;
      reset_block(8);
      write_all_config();
      gen_phase = 0;
      gen_run   = 0;

      // Outside a frame, then a pattern break
      expect_fault(0, 0, 1, 0);
      send_data(0, 0, 0, random_value::bits());
      expect_fault(0, 0, 1, 0);
      send_data(0, 0, 0, random_value::bits());
      expect_fault(0, 1, 1, 0);
      send_data(0, 1, 0, random_value::bits());

      // Applied writes and unknown opcodes between frames
      argument = $urandom_range(15);
      expect_answer(0, 0, 1, {4'(argument), 4'd1});
      value        = random_value::payload(1, argument);
      value[15:8]  = 8'h53;
      send_config(value);
      foreach (gen_len[i])
        gen_len[i] = i ? 6 : 4;
      for (int opcode = 0; opcode < 16; opcode++) begin
        if (opcode inside {1, 2, 3})
          continue;
        argument = $urandom_range(15);
        expect_answer(1, 0, 0, {4'(argument), 4'(opcode)});
        send_config(random_value::payload(opcode, argument));
      end
      expect_answer(0, 0, 1, 8'h32);
      write_lanemap(3, random_value::map());
      expect_answer(0, 0, 1, 8'he3);
      value          = random_value::payload(3, 14);
      value[191:64]  = random_value::block();
      for (int e = 0; e < 16; e++)
        table_copy[32 + e] = value[64 + 8 * e +: 8];
      send_config(value);

      // Frame A: rejected writes and pattern breaks inside it
      gen_phase = 1;
      gen_run   = 0;
      for (int n = 0; n < 6; n++)
        send_data(n == 0, next_phase(), random_value::noise(), random_value::bits());
      for (int opcode = 0; opcode < 4; opcode++) begin
        argument = $urandom_range(15);
        expect_answer(opcode == 0, 1, 0, {4'(argument), 4'(opcode)});
        send_config(random_value::payload(opcode, argument));
      end
      expect_answer(1, 1, 0, 8'h9c);
      send_config(random_value::payload(12, 9));
      send_data(0, 0, 0, random_value::bits());
      expect_fault(7, 1, 0, 0);
      send_data(0, 1, 0, random_value::bits());
      for (int n = 8; n < 13; n++)
        send_data(0, 1, 0, random_value::bits());
      expect_fault(13, 1, 0, 0);
      send_data(0, 1, 0, random_value::bits());
      gen_phase = 1;
      gen_run   = 1;
      for (int n = 14; n < 101; n++)
        send_data(0, next_phase(), 0, random_value::bits());

      // Frame B opens early with a pattern break, and is itself cut at its beat 511
      expect_fault(0, 1, 0, 1);
      send_data(1, break_phase(), random_value::noise(), random_value::bits());
      for (int n = 1; n < FRAME_BEATS - 1; n++)
        send_data(0, next_phase(), 0, random_value::bits());
      expect_fault(0, 0, 0, 1);
      send_data(1, next_phase(), random_value::noise(), random_value::bits());

      // Frame C completes with a break at beat 300 and rejected writes
      for (int n = 1; n < FRAME_BEATS; n++) begin
        if (n == 300) begin
          expect_fault(300, 1, 0, 0);
          send_data(0, break_phase(), 0, random_value::bits());
        end else begin
          send_data(0, next_phase(), 0, random_value::bits());
        end
        if (n == 400) begin
          expect_answer(0, 1, 0, 8'h72);
          send_config(random_value::payload(2, 7));
        end
      end

      // Outside with and without a break, right after the frame
      expect_fault(0, 1, 1, 0);
      send_data(0, break_phase(), 0, random_value::bits());
      expect_fault(0, 0, 1, 0);
      send_data(0, next_phase(), 0, random_value::bits());

      // New format, then a frame that opens on a break
      expect_answer(0, 0, 1, {4'd0, 4'd1});
      value        = random_value::payload(1, 0);
      value[15:8]  = 8'h21;
      send_config(value);
      gen_len[0] = 2;
      gen_len[1] = 3;
      expect_answer(1, 0, 0, 8'h5f);
      send_config(random_value::payload(15, 5));
      expect_fault(0, 0, 1, 0);
      send_data(0, 0, 0, random_value::bits());
      gen_phase = 0;
      gen_run   = 1;
      expect_fault(0, 1, 0, 0);
      phase = break_phase();
      send_data(1, phase, random_value::noise(), random_value::bits());
      for (int n = 1; n < FRAME_BEATS; n++)
        send_data(0, next_phase(), 0, random_value::bits());

      // Frame E back to back, cut at beat 255 by frame F
      send_frame(random_value::noise(), 255);
      expect_fault(0, 0, 0, 1);
      send_frame(random_value::noise());
    endtask

    // Run lengths of 1 to 16 and breaks of both kinds
    task run_pattern();
      int pairs [6][2];
      frames_expected = 6;
      reset_block(8);
      write_all_config();

      // Every run length on beats outside a frame
      for (int len0 = 1; len0 <= 16; len0++) begin
        int len1;
        len1 = (len0 % 2 == 0 && len0 <= 10) ? 3 * len0 / 2 : $urandom_range(1, 16);
        write_format(len0, len1);
        if ($urandom_range(1))
          gen_phase = !gen_phase;
        for (int n = 0; n < len0 + len1 + 24; n++) begin
          if ($urandom_range(15) == 0)
            send_data(0, break_phase(), 0, random_value::bits());
          else
            send_data(0, next_phase(), 0, random_value::bits());
        end
      end

      // Frames in other formats, breaks kept
      pairs = '{'{2, 3}, '{1, 16}, '{16, 1}, '{8, 12}, '{1, 1}, '{4, 6}};
      foreach (pairs[i]) begin
        write_format(pairs[i][0], pairs[i][1]);
        if (i == 4)
          gen_phase = !gen_phase;
        for (int n = 0; n < FRAME_BEATS; n++) begin
          if (n == 50 + 70 * i)
            write_format(1 + i, 2 + i);
          if (n % 97 == 13)
            send_data(n == 0, break_phase(), random_value::noise(), random_value::bits());
          else
            send_data(n == 0, next_phase(), random_value::noise(), random_value::bits());
        end
        if (i < 2)
          gap(1);
      end
    endtask

    // Resets alone in mid-traffic, and after a period with ports.scan_en high
    task run_reset();
      int last;
      reset_block(8);
      write_all_config();

      // Frame 1 complete, frame 2 cut by a one-cycle reset while frame 1 is output
      send_frame(random_value::noise());
      send_frame(random_value::noise(), 298);
      send_config(random_value::payload(1, 3));
      send_data(0, break_phase(), 0, random_value::bits());
      drive_gap();
      ports.rst_n    = 1'b0;
      ports.dm_valid = 1'b1;
      ports.dm_cfg   = 1'b1;
      ports.dm_llr   = random_value::payload(2, 4);
      tick();
      gen_len[0] = 4;
      gen_len[1] = 6;
      gen_run    = 0;

      // Beat in the first cycle after reset opens frame 3
      send_frame(random_value::noise());

      // Long reset while frame 3 is output, with beats during it
      gap(TOP_LATENCY + 100);
      reset_block(20);
      write_format(2, 3);
      send_data(0, next_phase(), 0, random_value::bits());
      reset_block(1);
      send_data(0, next_phase(), 0, random_value::bits());
      gap(2);

      // Reset on beat 511 with no beat, then a beat that no frame holds
      send_frame(random_value::noise());
      send_frame(random_value::noise(), FRAME_BEATS - 1);
      drive_gap();
      ports.rst_n = 1'b0;
      tick();
      gen_run = 0;
      expect_fault(0, 0, 1, 0);
      send_data(0, next_phase(), 0, random_value::bits());

      // Reset in the cycle after beat 511
      send_frame(random_value::noise());
      reset_block(1);

      // Reset two cycles before the output starts
      send_frame(random_value::noise());
      last = beat511_cycle[beat511_cycle.size() - 1];
      while (cycle < last + TOP_LATENCY - 2)
        gap();
      reset_block(1);
      gap(8);

      // One-cycle resets 2 + j D/2 cycles after beat 511, where a read in
      // flight meets a tile boundary of the corner turn: first idle before
      // the output, then with the output running and the next frame coming in
      for (int j = 1; j <= 3; j += 2) begin
        send_frame(random_value::noise());
        last = beat511_cycle[beat511_cycle.size() - 1];
        for (int n = 0; cycle < last + 2 + j * ilv_pkg::CT_DEPTH / 2; n++)
          if (j == 1)
            gap();
          else
            send_data(n == 0, next_phase(), random_value::noise(), random_value::bits());
        reset_block(1);
      end

      // Scan shift with random inputs, all enables low, then reset
      repeat (40) begin
        drive_gap();
        ports.scan_en  = 1'b1;
        ports.scan_in  = 20'($urandom);
        ports.dm_valid = 1'($urandom);
        tick();
      end
      ports.scan_in = '0;
      gap(6);
      reset_block(2);
      write_all_config();
      send_frame(random_value::noise());
      gap(TOP_LATENCY + 20);

      // Idle with all enables low, reset, stored configuration used
      gap(30);
      reset_block(1);
      send_frame(random_value::noise());
    endtask

    // Lane groups and slot types spread evenly over the codewords
    task run_mix();
      logic [95:0] noise;
      int          formats [3][2];
      int          phases  [3][2];
      frames_expected = 3;
      reset_block(8);
      write_all_config();

      // Class c has scale 8c, so an LLR of 31 gives c and -32 gives -c
      for (int e = 0; e < 16; e++)
        table_copy[e] = e < 8 ? 8'(8 * e) : 8'd0;
      write_table(0, {table_copy[15], table_copy[14], table_copy[13], table_copy[12],
                      table_copy[11], table_copy[10], table_copy[9],  table_copy[8],
                      table_copy[7],  table_copy[6],  table_copy[5],  table_copy[4],
                      table_copy[3],  table_copy[2],  table_copy[1],  table_copy[0]});
      for (int c = 0; c < 16; c++)
        noise[6 * c +: 6] = 6'(c);

      formats = '{'{4, 6}, '{2, 3}, '{7, 9}};
      count_mix = 1;
      for (int f = 0; f < 3; f++) begin
        write_format(formats[f][0], formats[f][1]);
        for (int g = 0; g < 16; g++) begin
          logic [63:0] map;
          int          tag;
          tag = (g / 7 == f) ? g % 7 + 1 : 0;
          for (int l = 0; l < 8; l++)
            map[8 * l +: 8] = {4'(tag), 4'(tag)};
          write_lanemap(g, map);
        end
        frame_phases[0] = 0;
        frame_phases[1] = 0;
        for (int n = 0; n < FRAME_BEATS; n++) begin
          logic [767:0] value;
          bit           phase;
          phase = next_phase();
          frame_phases[phase]++;
          value = random_value::bits();
          for (int i = 0; i < 128; i++)
            if (i / 8 / 7 == f)
              value[6 * i +: 6] = phase ? 6'h20 : 6'h1f;
          send_data(n == 0, phase, noise, value);
        end
        phases[f] = frame_phases;
      end
      while (!model.idle())
        gap();

      // Count of each group and slot type in each codeword
      for (int f = 0; f < 3; f++)
        for (int g = 7 * f; g < 7 * f + 7 && g < 16; g++)
          for (int phase = 0; phase < 2; phase++) begin
            int value;
            int low;
            int high;
            int total;
            value = phase ? 16 - (g % 7 + 1) : g % 7 + 1;
            low   = 16 * (phases[f][phase] / 16);
            high  = 16 * ((phases[f][phase] + 15) / 16);
            total = 0;
            for (int p = 0; p < 4; p++)
              for (int q = 0; q < 2; q++) begin
                total += mix_count[f][p][q][value];
                if (mix_count[f][p][q][value] < low || mix_count[f][p][q][value] > high)
                  fail($sformatf("frame %0d group %0d phase %0d: dec%0d codeword %0d has %0d LLRs, %0d to %0d expected",
                                 f, g, phase, p, q, mix_count[f][p][q][value], low, high));
              end
            if (total != 8 * phases[f][phase])
              fail($sformatf("frame %0d group %0d phase %0d: %0d LLRs out, %0d in", f, g, phase, total,
                             8 * phases[f][phase]));
          end
    endtask

    // Each class looks up each table entry twice, the second time from the
    // complemented table, so every bit of every lookup is seen at both values.
    // The entries take the only values that, like their complements, change
    // some output for any one-bit change, and the run counts the bits shown.
    // Flat arrays keep Verilator from unrolling the loops over them.
    task run_lookup();
      logic [7:0]   values [8];
      logic [127:0] blocks [4];
      bit           seen   [16 * 64 * 8 * 2];
      int           shown;
      frames_expected = 128;
      max_cycles      = 70000;
      values          = '{8'd20, 8'd24, 8'd71, 8'd89, 8'd166, 8'd184, 8'd231, 8'd235};
      foreach (seen[k])
        seen[k] = 0;
      reset_block(8);
      for (int b = 0; b < 4; b++) begin
        for (int e = 0; e < 16; e++)
          blocks[b][8 * e +: 8] = values[$urandom_range(7)];
        write_table(b, blocks[b]);
      end

      // Class of lane l of group g is 3g + l for 16QAM and 3g + l + 8 for 64QAM
      for (int g = 0; g < 16; g++) begin
        logic [63:0] map;
        for (int l = 0; l < 8; l++)
          map[8 * l +: 8] = {4'(3 * g + l + 8), 4'(3 * g + l)};
        write_lanemap(g, map);
      end

      for (int f = 0; f < 128; f++) begin
        logic [95:0] noise;
        bit          inputs [16 * 64];
        if (f == 64)
          for (int b = 0; b < 4; b++)
            write_table(b, ~blocks[b]);
        for (int c = 0; c < 16; c++)
          noise[6 * c +: 6] = 6'(f + 4 * c);
        foreach (inputs[k])
          inputs[k] = 0;

        // Frame, noting the input values of each class
        for (int n = 0; n < FRAME_BEATS; n++) begin
          logic [767:0] value;
          bit           phase;
          phase = next_phase();
          value = random_value::bits();
          for (int i = 0; i < 128; i++)
            inputs[64 * ((3 * (i / 8) + i % 8 + 8 * phase) % 16) + int'(value[6 * i +: 6])] = 1;
          if (n == FRAME_BEATS - 1)
            beat511_cycle.push_back(cycle);
          send_data(n == 0, phase, noise, value);
        end

        // Bits whose change would have altered an output
        for (int c = 0; c < 16; c++) begin
          int         entry;
          logic [7:0] scale;
          entry = noise[6 * c +: 6];
          scale = table_copy[entry];
          for (int k = 0; k < 8 * 64; k++) begin
            int b;
            int x;
            b = k / 64;
            x = $signed(6'(k % 64));
            if (inputs[64 * c + k % 64] && scale_llr(x, scale) != scale_llr(x, scale ^ (8'd1 << b)))
              seen[2 * (8 * (64 * c + entry) + b) + int'(scale[b])] = 1;
          end
        end
      end

      shown = 0;
      foreach (seen[k])
        shown += seen[k];
      $display("RUN lookup: %0d of %0d table bit values shown", shown, 16 * 64 * 8 * 2);
      if (shown != 16 * 64 * 8 * 2)
        fail("some table bit was not shown at both values");
    endtask

    // Random gaps, abandoned frames and configuration between frames
    task run_gaps();
      int complete;
      int gap_percent;
      reset_block(8);
      write_all_config();
      complete = 0;
      while (complete < 8) begin

        // Between frames
        repeat ($urandom_range(3)) begin
          case ($urandom_range(5))
            0:       write_lanemap($urandom_range(15), random_value::map());
            1:       write_table($urandom_range(3), random_value::block());
            2:       send_config(random_value::payload(4 + $urandom_range(11), $urandom));
            3:       write_format($urandom_range(1, 16), $urandom_range(1, 16));
            4:       send_data(0, next_phase(), 0, random_value::bits());
            default: gap($urandom_range(1, 4));
          endcase
        end
        if ($urandom_range(5) == 0)
          write_format(4, 6);

        // Frame, possibly abandoned
        gap_percent = $urandom_range(3) == 0 ? 0 : $urandom_range(1, 30);
        for (int n = 0; n < FRAME_BEATS; n++) begin
          while ($urandom_range(99) < gap_percent)
            gap();
          if ($urandom_range(99) == 0)
            send_config(random_value::payload($urandom_range(15), $urandom));
          if (n > 0 && $urandom_range(1999) == 0)
            break;
          if ($urandom_range(199) == 0)
            send_data(n == 0, break_phase(), random_value::noise(), random_value::bits());
          else
            send_data(n == 0, next_phase(), random_value::noise(), random_value::bits());
          if (n == FRAME_BEATS - 1)
            complete++;
        end
      end
    endtask


    task run();
      cycle       = 0;
      check_cycle = 0;
      failures   = 0;
      hand_words = 0;
      frames_expected = -1;
      first_out  = -1;
      last_out   = -1;
      count_mix  = 0;
      max_cycles = 50000;
      gen_len[0] = 4;
      gen_len[1] = 6;
      gen_phase  = 0;
      gen_run    = 0;
      foreach (out_beats[p]) begin
        out_beats[p] = 0;
        sop_count[p] = 0;
      end
      foreach (mix_count[f, p, q, v])
        mix_count[f][p][q][v] = 0;
      foreach (table_copy[i])
        table_copy[i] = '0;
      ports.rst_n    = 1'b0;
      ports.scan_en  = 1'b0;
      ports.scan_in  = '0;
      ports.dm_valid = 1'b0;
      ports.dm_cfg   = 1'b0;
      ports.dm_sof   = 1'b0;
      ports.dm_phase = 1'b0;
      ports.dm_noise = '0;
      ports.dm_llr   = '0;

      test = "workload";
      void'($value$plusargs("test=%s", test));
      seed = 1;
      void'($value$plusargs("seed=%d", seed));
      void'($urandom(seed));
      model = new();
      if (self_check() != 0) begin
        $display("BENCH FAIL model self-check");
        $finish;
      end

      case (test)
        "workload":    run_workload();
        "headers":     run_headers();
        "lanemap_gap": run_lanemap_gap();
        "faults":      run_faults();
        "pattern":     run_pattern();
        "reset":       run_reset();
        "mix":         run_mix();
        "gaps":        run_gaps();
        "lookup":      run_lookup();
        default: begin
          $display("BENCH FAIL unknown test %s", test);
          $finish;
        end
      endcase
      finish_run();
    endtask

  endclass

  // ===========================================================================
  // Clock, watchdog and main
  // ===========================================================================

  ruyigi_ilv_bench  bench;

  // Inputs change a quarter period after the rising edge, as from a demapper
  // within its input delay, and outputs are sampled at the falling edge.
  // Inputs that change on the falling edge itself race with the clock gate
  // latches in a simulation without delays. A clock that powers up high
  // falls at time zero, which is no cycle.
  always @(negedge ports.clk)
    if (bench != null && $realtime > 0.0)
      bench.check();

  initial begin
    period_ns = 0.914;
    void'($value$plusargs("period_ns=%f", period_ns));
    ports.clk = 1'b0;
    bench     = new(ports, period_ns);
    fork
      forever #(period_ns / 2.0) ports.clk = ~ports.clk;
      begin
        #(period_ns * 80000.0);
        $display("BENCH FAIL watchdog");
        $finish;
      end
      bench.run();
    join
  end

endmodule
