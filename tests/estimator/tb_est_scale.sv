// ============================================================================
// tb_est_scale.sv : vector testbench of the soft-bit scale unit
// ============================================================================

module tb_est_scale;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  always #5 clk = ~clk;

  logic               start, first, format4, done;
  logic signed [55:0] energy;
  logic        [55:0] bins_power;
  logic        [1:0]  count_log2, reps_log2, group_slot;
  logic        [4:0]  prbs, kept_shift, shift;
  logic        [15:0] kept_gain, kept_rho, gain, rho, llr_gain;
  logic        [16:0] kept_last_weight, last_weight;
  logic signed [6:0]  kept_gain_shift, gain_shift;

  est_scale dut (.*);

  // Vector lines: first, energy, bins power, log2 D, M, format 4, log2 R,
  // group slot, and the kept shift, gain, gain shift, rho and last weight
  initial begin
    string in_name, out_name;
    int    in_file, out_file, cycles, longest;
    longint e, b;
    int    f, d, m, f4, r, n, ks, kg, kq, kr, kw;
    if (!$value$plusargs("in=%s", in_name)) $fatal(1, "+in=FILE missing");
    if (!$value$plusargs("out=%s", out_name)) $fatal(1, "+out=FILE missing");
    in_file  = $fopen(in_name, "r");
    out_file = $fopen(out_name, "w");
    if (in_file == 0 || out_file == 0) $fatal(1, "vector files");
    start = 1'b0;
    longest = 0;
    repeat (3) @(posedge clk);
    rst_n = 1'b1;
    while ($fscanf(in_file, "%d %d %d %d %d %d %d %d %d %d %d %d %d",
                   f, e, b, d, m, f4, r, n, ks, kg, kq, kr, kw) == 13) begin
      @(negedge clk);
      start           = 1'b1;
      first           = f[0];
      energy          = 56'(e);
      bins_power      = 56'(b);
      count_log2      = 2'(d);
      prbs            = 5'(m);
      format4         = f4[0];
      reps_log2       = 2'(r);
      group_slot      = 2'(n);
      kept_shift      = 5'(ks);
      kept_gain       = 16'(kg);
      kept_gain_shift = 7'(kq);
      kept_rho        = 16'(kr);
      kept_last_weight = 17'(kw);
      @(negedge clk);
      start  = 1'b0;
      energy = 'x;
      bins_power = 'x;
      cycles = 1;
      while (!done) begin
        @(negedge clk);
        cycles++;
      end
      if (cycles > longest)
        longest = cycles;
      $fdisplay(out_file, "%0d %0d %0d %0d %0d %0d", shift, gain, gain_shift, rho, last_weight,
                llr_gain);
    end
    $fdisplay(out_file, "cycles %0d", longest);
    $fclose(out_file);
    $finish;
  end

  initial begin
    #100_000_000;
    $fatal(1, "time-out");
  end

endmodule
