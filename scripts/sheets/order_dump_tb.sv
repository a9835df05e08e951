// ============================================================================
// order_dump_tb.sv : codeword order of the reference model
// ============================================================================

module order_dump_tb;

  import ilv_pkg::CT_DEPTH;
  import ilv_model_pkg::*;

  localparam int SLOT_LANES = 32;
  localparam int PASSES     = 4;

  part_model    model;
  out_frame     frame;
  int           source [FRAME_BEATS][SLOT_LANES];

  // Each stored LLR carries four bits of the index of its own beat, slot and
  // lane, so four emitted frames spell out where every output LLR came from.
  initial begin
    if (self_check() != 0)
      $fatal(1, "model self-check failed");

    model = new(0, 0);
    foreach (source[b, j])
      source[b][j] = 0;

    for (int pass = 0; pass < PASSES; pass++) begin
      for (int n = 0; n < FRAME_BEATS; n++)
        for (int i = 0; i < SLOT_LANES; i++)
          model.stored[n][4 * i +: 4] = 4'((SLOT_LANES * n + i) >> (4 * pass));

      model.emit(0);
      frame = model.schedule[$];
      for (int b = 0; b < FRAME_BEATS; b++)
        for (int j = 0; j < SLOT_LANES; j++)
          source[b][j] |= int'(frame.beat[b][4 * j +: 4]) << (4 * pass);
    end

    $display("DEPTH %0d", CT_DEPTH);
    for (int b = 0; b < FRAME_BEATS; b++)
      for (int j = 0; j < SLOT_LANES; j++)
        $display("ORDER %0d %0d %0d %0d %0d %0d", b / CODEWORD_BEATS, b % CODEWORD_BEATS, j,
                 source[b][j] / SLOT_LANES, source[b][j] % SLOT_LANES / 8, source[b][j] % 8);
    $display("DUMP COMPLETE");
    $finish;
  end

endmodule
