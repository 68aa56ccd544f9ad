// ============================================================================
// decoder_rm.sv : (32, A) Reed-Muller decoder by fast Hadamard transform
// ============================================================================

module decoder_rm (
    input  logic              clk,
    input  logic              rst_n,
    input  logic              start,
    input  logic [3:0]        payload_bits,
    input  logic [31:0][11:0] sums,
    input  logic [31:0][10:0] basis,
    output logic              done,
    output logic [10:0]       message
);

  localparam int STAGES  = 5;
  localparam int LATENCY = 22;    // first read to first transform output

  // ==========================================================================
  // Record set-up
  // ==========================================================================

  logic       running;
  logic [4:0] coset_last;
  logic [4:0] index_mask;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running    <= 1'b0;
      coset_last <= '0;
      index_mask <= '0;
    end else begin
      if (start) begin
        running    <= 1'b1;
        coset_last <= (payload_bits > 4'd6) ? 5'((6'd1 << (payload_bits - 4'd6)) - 6'd1) : 5'd0;
        if (payload_bits >= 4'd6)
          index_mask <= 5'h1F;
        else if (payload_bits == 4'd0)
          index_mask <= 5'h00;
        else
          index_mask <= 5'((6'd1 << (payload_bits - 4'd1)) - 6'd1);
      end else if (done) begin
        running <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Scatter into bins
  // ==========================================================================

  // Code bit i goes to bin basis[i][5:1] with its coset bits basis[i][10:6].
  // The bins are split into even and odd halves so that one read of each
  // gives the two lanes of the transform.
  logic        scattering;
  logic [4:0]  position;
  logic        write_valid;
  logic        write_last;
  logic [4:0]  write_bin;
  logic [16:0] write_value;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scattering  <= 1'b0;
      position    <= '0;
      write_valid <= 1'b0;
      write_last  <= 1'b0;
    end else begin
      if (start) begin
        scattering <= 1'b1;
        position   <= '0;
      end else if (scattering) begin
        position <= position + 5'd1;
        if (position == 5'd31)
          scattering <= 1'b0;
      end
      write_valid <= scattering && !start;
      write_last  <= scattering && !start && position == 5'd31;
    end
  end

  logic [10:0] row;
  logic [11:0] sum;

  assign row = basis[position];
  assign sum = sums[position];

  always_ff @(posedge clk) begin
    write_bin   <= row[5:1];
    write_value <= {row[10:6], sum};
  end

  // ==========================================================================
  // Bin reads, one coset every 16 cycles
  // ==========================================================================

  logic               reading;
  logic [3:0]         phase;
  logic [4:0]         coset;
  logic [LATENCY-1:0] pending;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reading <= 1'b0;
      phase   <= '0;
      coset   <= '0;
      pending <= '0;
    end else begin
      phase   <= phase + 4'd1;
      pending <= {pending[LATENCY-2:0], reading};
      if (start) begin
        reading <= 1'b0;
        pending <= '0;
      end else if (write_valid && write_last) begin
        reading <= 1'b1;
        phase   <= '0;
        coset   <= '0;
      end else if (reading && phase == 4'd15) begin
        if (coset == coset_last)
          reading <= 1'b0;
        else
          coset <= coset + 5'd1;
      end
    end
  end

  logic [16:0] bin_even;
  logic [16:0] bin_odd;

  sram_sdp #(.DEPTH(16), .WIDTH(17)) u_bins_even (
    .clk     (clk),
    .wr_en   (write_valid && !write_bin[0]),
    .wr_addr (write_bin[4:1]),
    .wr_data (write_value),
    .rd_en   (reading),
    .rd_addr (phase),
    .rd_data (bin_even)
  );

  sram_sdp #(.DEPTH(16), .WIDTH(17)) u_bins_odd (
    .clk     (clk),
    .wr_en   (write_valid && write_bin[0]),
    .wr_addr (write_bin[4:1]),
    .wr_data (write_value),
    .rd_en   (reading),
    .rd_addr (phase),
    .rd_data (bin_odd)
  );

  // ==========================================================================
  // Coset signs
  // ==========================================================================

  logic [4:0]         read_coset;
  logic signed [11:0] signed_even;
  logic signed [11:0] signed_odd;

  // Sums are held in -2047 .. 2047 by the loader, so a negation never wraps.
  always_ff @(posedge clk) begin
    if (running) begin
      read_coset  <= coset;
      signed_even <= (^(bin_even[16:12] & read_coset)) ? -signed'(bin_even[11:0])
                                                        :  signed'(bin_even[11:0]);
      signed_odd  <= (^(bin_odd[16:12] & read_coset))  ? -signed'(bin_odd[11:0])
                                                        :  signed'(bin_odd[11:0]);
    end
  end

  // ==========================================================================
  // Transform, five butterflies with four commutators
  // ==========================================================================

  // Stage s holds butterfly s on lanes 0 and 1, 13 + s bits wide. Commutator
  // k swaps the lane bit with bit k of the stream time through a delay of
  // 2^k on each lane, so that the output of a coset leaves in 16 cycles with
  // lane 0 on w = tau and lane 1 on w = 16 + tau.
  logic signed [16:0] lane_sum  [STAGES];
  logic signed [16:0] lane_diff [STAGES];

  always_ff @(posedge clk) begin
    if (running) begin
      lane_sum[0]  <= 17'(signed'(13'(signed_even) + 13'(signed_odd)));
      lane_diff[0] <= 17'(signed'(13'(signed_even) - 13'(signed_odd)));
    end
  end

  for (genvar k = 0; k < STAGES - 1; k++) begin : g_stage
    localparam int WIDTH = 13 + k;
    localparam int DELAY = 1 << k;

    // OFFSET is the lag of this switch behind the bin read, counting the
    // commutator delays before it, so time_index is the stream time of the
    // pair at the switch.
    localparam logic [3:0] OFFSET = 4'((k == 0) ? 3 : (k == 1) ? 5 : (k == 2) ? 8 : 13);

    logic signed [WIDTH-1:0] early [DELAY];
    logic signed [WIDTH-1:0] late  [DELAY];
    logic signed [WIDTH-1:0] lane_zero;
    logic signed [WIDTH-1:0] lane_one;
    logic signed [WIDTH-1:0] pass_zero;
    logic                    swap;
    logic [3:0]              time_index;

    assign time_index = phase - OFFSET;
    assign swap       = time_index[k];
    assign lane_zero  = WIDTH'(lane_sum[k]);
    assign pass_zero  = swap ? early[DELAY-1] : lane_zero;
    assign lane_one   = swap ? lane_zero : early[DELAY-1];

    always_ff @(posedge clk) begin
      if (running) begin
        early[0] <= WIDTH'(lane_diff[k]);
        late[0]  <= pass_zero;
        for (int d = 1; d < DELAY; d++) begin
          early[d] <= early[d-1];
          late[d]  <= late[d-1];
        end
        lane_sum[k+1]  <= 17'(signed'((WIDTH+1)'(late[DELAY-1]) + (WIDTH+1)'(lane_one)));
        lane_diff[k+1] <= 17'(signed'((WIDTH+1)'(late[DELAY-1]) - (WIDTH+1)'(lane_one)));
      end
    end
  end

  // ==========================================================================
  // Maximum search
  // ==========================================================================

  logic       out_valid;
  logic [3:0] out_tau;
  logic [4:0] out_coset;
  logic       out_last;

  assign out_valid = pending[LATENCY-1];
  assign out_tau   = phase - 4'(LATENCY);
  assign out_last  = out_valid && out_tau == 4'd15 && out_coset == coset_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      out_coset <= '0;
    else if (start)
      out_coset <= '0;
    else if (out_valid && out_tau == 4'd15)
      out_coset <= out_coset + 5'd1;
  end

  // magnitudes, a_0 = 1 for a negative output
  logic        mag_valid_zero, mag_valid_one, mag_last;
  logic [15:0] mag_zero, mag_one;
  logic        mag_negative_zero, mag_negative_one;
  logic [3:0]  mag_tau;
  logic [4:0]  mag_coset;

  // lane choice, lane 1 only on a strictly larger magnitude
  logic        pick_valid, pick_last;
  logic [15:0] pick_mag;
  logic [10:0] pick_message;
  logic [26:0] pick_key;
  logic [26:0] best_key;

  // A larger key wins: the larger magnitude, then the smaller message.
  assign pick_key = {pick_mag, ~pick_message};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mag_valid_zero <= 1'b0;
      mag_valid_one  <= 1'b0;
      mag_last       <= 1'b0;
      pick_valid     <= 1'b0;
      pick_last      <= 1'b0;
      best_key       <= '0;
      message        <= '0;
      done           <= 1'b0;
    end else if (start) begin
      mag_valid_zero <= 1'b0;
      mag_valid_one  <= 1'b0;
      mag_last       <= 1'b0;
      pick_valid     <= 1'b0;
      pick_last      <= 1'b0;
      best_key       <= '0;
      message        <= '0;
      done           <= 1'b0;
    end else begin
      mag_valid_zero <= out_valid && ((5'(out_tau) & ~index_mask) == 5'd0);
      mag_valid_one  <= out_valid && ((5'(out_tau) | 5'h10) & ~index_mask) == 5'd0;
      mag_last       <= out_last;

      pick_valid <= mag_valid_zero;
      pick_last  <= mag_last;

      if (pick_valid && pick_key > best_key) begin
        best_key <= pick_key;
        message  <= pick_message;
      end
      done <= pick_last;
    end
  end

  always_ff @(posedge clk) begin
    mag_negative_zero <= lane_sum[STAGES-1] < 0;
    mag_negative_one  <= lane_diff[STAGES-1] < 0;
    mag_zero  <= 16'((lane_sum[STAGES-1] < 0) ? -lane_sum[STAGES-1] : lane_sum[STAGES-1]);
    mag_one   <= 16'((lane_diff[STAGES-1] < 0) ? -lane_diff[STAGES-1] : lane_diff[STAGES-1]);
    mag_tau   <= out_tau;
    mag_coset <= out_coset;

    if (mag_valid_one && mag_one > mag_zero) begin
      pick_mag     <= mag_one;
      pick_message <= {mag_coset, 1'b1, mag_tau, mag_negative_one};
    end else begin
      pick_mag     <= mag_zero;
      pick_message <= {mag_coset, 1'b0, mag_tau, mag_negative_zero};
    end
  end

endmodule
