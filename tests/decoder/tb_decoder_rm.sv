// ============================================================================
// tb_decoder_rm.sv : Reed-Muller decoder alone, vectors from a file
// ============================================================================

`timescale 1ns / 1ps

module tb_decoder_rm;

  logic              clk = 1'b0;
  logic              rst_n = 1'b0;
  logic              start = 1'b0;
  logic [3:0]        payload_bits = '0;
  logic [31:0][11:0] sums = '0;
  logic [31:0][10:0] basis = '0;
  logic              done;
  logic [10:0]       message;
  logic [31:0][11:0] held;

  decoder_rm dut (.*);

  always #5 clk = !clk;

  // ==========================================================================
  // Vector loop
  // ==========================================================================

  // Each line holds A, a gap before start, 32 sums and 32 basis rows. The
  // result line gives the message and the cycles from the last start to done.
  string  vector_path;
  string  result_path;
  integer vectors;
  integer results;
  integer fields;
  integer gap;
  integer value;
  integer cycles;

  initial begin
    if (!$value$plusargs("vectors=%s", vector_path) || !$value$plusargs("results=%s", result_path))
      $fatal(1, "tb_decoder_rm: +vectors= and +results= are required");
    vectors = $fopen(vector_path, "r");
    results = $fopen(result_path, "w");
    if (vectors == 0 || results == 0)
      $fatal(1, "tb_decoder_rm: cannot open the vector or result file");

    // inputs change on the falling edge, clear of the sampling edge
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);

    while (!$feof(vectors)) begin
      fields = $fscanf(vectors, "%d %d", value, gap);
      if (fields != 2)
        break;
      payload_bits = 4'(value);
      for (int i = 0; i < 32; i++) begin
        fields = $fscanf(vectors, "%d", value);
        if (fields != 1)
          $fatal(1, "tb_decoder_rm: short vector line");
        sums[i] = 12'(value);
      end
      for (int i = 0; i < 32; i++) begin
        fields = $fscanf(vectors, "%d", value);
        if (fields != 1)
          $fatal(1, "tb_decoder_rm: short vector line");
        basis[i] = 11'(value);
      end
      // A negative gap first starts the vector with its sums rotated by one bin,
      // then starts it again as read -gap cycles later.
      if (gap < 0) begin
        held  = sums;
        sums  = {held[0], held[31:1]};
        start = 1'b1;
        @(negedge clk);
        start = 1'b0;
        repeat (-gap - 1) @(negedge clk);
        sums = held;
      end else begin
        repeat (gap) @(negedge clk);
      end

      start = 1'b1;
      @(negedge clk);
      start  = 1'b0;
      cycles = 1;
      while (!done) begin
        @(negedge clk);
        cycles++;
        if (cycles > 5000)
          $fatal(1, "tb_decoder_rm: no done after 5000 cycles");
      end
      $fdisplay(results, "%0d %0d", message, cycles);
    end

    $fclose(results);
    $finish;
  end

endmodule
