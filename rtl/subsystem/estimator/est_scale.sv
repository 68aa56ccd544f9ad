// ============================================================================
// est_scale.sv : user soft-bit scale and per-slot gain
// ============================================================================

module est_scale (
  input  logic               clk,
  input  logic               rst_n,

  // Request: the user scale is found from the sums when first is set,
  // otherwise taken from the scale inputs
  input  logic               start,
  input  logic               first,
  input  logic signed [55:0] energy,
  input  logic        [55:0] bins_power,
  input  logic        [1:0]  count_log2,
  input  logic        [4:0]  prbs,
  input  logic               format4,
  input  logic        [1:0]  reps_log2,
  input  logic        [1:0]  group_slot,

  input  logic        [4:0]  kept_shift,
  input  logic        [15:0] kept_gain,
  input  logic signed [6:0]  kept_gain_shift,
  input  logic        [15:0] kept_rho,
  input  logic        [16:0] kept_last_weight,

  // Result
  output logic               done,
  output logic        [4:0]  shift,
  output logic        [15:0] gain,
  output logic signed [6:0]  gain_shift,
  output logic        [15:0] rho,
  output logic        [16:0] last_weight,
  output logic        [15:0] llr_gain
);

  // ==========================================================================
  // Constants by PRB count
  // ==========================================================================

  // round(65,536 / sqrt(6 M)) and the transform shift of the combiner
  function automatic logic [14:0] inverse_root(input logic [4:0] m);
    case (m)
      5'd1:    return 15'd26755;
      5'd2:    return 15'd18919;
      5'd3:    return 15'd15447;
      5'd4:    return 15'd13377;
      5'd5:    return 15'd11965;
      5'd6:    return 15'd10923;
      5'd8:    return 15'd9459;
      5'd9:    return 15'd8918;
      5'd10:   return 15'd8461;
      5'd12:   return 15'd7723;
      5'd15:   return 15'd6908;
      5'd16:   return 15'd6689;
      default: return 15'd0;
    endcase
  endfunction

  function automatic logic [3:0] transform_shift(input logic [4:0] m);
    case (m)
      5'd1:                      return 4'd4;
      5'd2:                      return 4'd5;
      5'd3, 5'd4:                return 4'd6;
      5'd5, 5'd6, 5'd8:          return 4'd7;
      5'd9, 5'd10, 5'd12, 5'd16: return 4'd8;
      5'd15:                     return 4'd9;
      default:                   return 4'd0;
    endcase
  endfunction

  // ==========================================================================
  // Sequencing
  // ==========================================================================

  typedef enum logic [3:0] {
    S_IDLE, S_DIVIDE, S_PRODUCT, S_LEVEL, S_NORMALIZE_E, S_NUMERATOR, S_QUOTIENT,
    S_NORMALIZE_U, S_SIGNAL, S_RHO, S_WEIGHT_PRODUCT, S_WEIGHT, S_RELATIVE, S_GAIN, S_DONE
  } state_e;

  state_e      state;
  logic [6:0]  step;

  // Sizes of the user, held from the request
  logic [4:0]  held_prbs;
  logic        held_format4;
  logic [1:0]  held_count_log2;
  logic [1:0]  held_reps_log2;
  logic [1:0]  held_group_slot;
  logic [15:0] noise_divisor;
  logic [13:0] channel_divisor;

  // Working registers
  logic [55:0]        clamped;
  logic [55:0]        kept_energy;
  logic [55:0]        power;
  logic [55:0]        channel_quotient, noise_quotient;
  logic [16:0]        channel_remainder, noise_remainder;
  logic [95:0]        product;
  logic [47:0]        multiplicand;
  logic [6:0]         level;
  logic [6:0]         energy_bits, quotient_bits;
  logic [15:0]        mantissa;
  logic [60:0]        signal;
  logic [60:0]        rho_divisor;
  logic [60:0]        rho_remainder;
  logic [15:0]        rho_quotient;
  logic [25:0]        weight_divisor;
  logic [40:0]        weight_dividend;
  logic [26:0]        weight_remainder;
  logic [15:0]        weight;
  logic               last_pass;
  logic [16:0]        relative;
  logic [16:0]        relative_remainder;
  logic [32:0]        gain_product;

  // Restoring division step: remainder and the next dividend bit against a divisor
  function automatic logic [17:0] divide_step(input logic [16:0] remainder, input logic next,
                                              input logic [15:0] divisor);
    logic [17:0] trial;
    trial = {remainder, next} - {2'b0, divisor};
    if (trial[17])
      return {1'b0, remainder[15:0], next};
    return {1'b1, trial[16:0]};
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= S_IDLE;
      step  <= '0;
      done  <= 1'b0;
    end else begin
      done <= 1'b0;
      case (state)
        S_IDLE: if (start) begin
          step  <= '0;
          state <= first ? S_DIVIDE : S_WEIGHT_PRODUCT;
        end

        S_DIVIDE: begin
          step <= step + 7'd1;
          if (step == 7'd55) begin
            step  <= '0;
            state <= S_PRODUCT;
          end
        end

        S_PRODUCT: begin
          step <= step + 7'd1;
          if (step == 7'd47) begin
            step  <= '0;
            state <= S_LEVEL;
          end
        end

        S_LEVEL: if (product == '0 || product[95]) begin
          step  <= '0;
          state <= S_NORMALIZE_E;
        end

        S_NORMALIZE_E: if (clamped[55]) begin
          step  <= '0;
          state <= S_NUMERATOR;
        end

        S_NUMERATOR: begin
          step <= step + 7'd1;
          if (step == 7'd15) begin
            step  <= '0;
            state <= S_QUOTIENT;
          end
        end

        S_QUOTIENT: begin
          step <= step + 7'd1;
          if (step == 7'd55) begin
            step  <= '0;
            state <= S_NORMALIZE_U;
          end
        end

        S_NORMALIZE_U: if (channel_quotient[55]) begin
          step  <= '0;
          state <= S_SIGNAL;
        end

        S_SIGNAL: begin
          step  <= '0;
          state <= S_RHO;
        end

        S_RHO: begin
          step <= step + 7'd1;
          if (step == 7'd17) begin
            step  <= '0;
            state <= S_WEIGHT_PRODUCT;
          end
        end

        S_WEIGHT_PRODUCT: begin
          step  <= '0;
          state <= S_WEIGHT;
        end

        // The first pass of a new scale weighs the user's last slot
        S_WEIGHT: begin
          step <= step + 7'd1;
          if (step == 7'd17) begin
            step  <= '0;
            state <= last_pass ? S_WEIGHT_PRODUCT : S_RELATIVE;
          end
        end

        S_RELATIVE: begin
          step <= step + 7'd1;
          if (step == 7'd16) begin
            step  <= '0;
            state <= S_GAIN;
          end
        end

        S_GAIN: begin
          step <= step + 7'd1;
          if (step == 7'd17) begin
            step  <= '0;
            state <= S_DONE;
          end
        end

        S_DONE: begin
          done  <= 1'b1;
          state <= S_IDLE;
        end

        default: state <= S_IDLE;
      endcase
    end
  end

  // ==========================================================================
  // Datapath
  // ==========================================================================

  // Datapath registers carry no reset: each is loaded before it is read
  always_ff @(posedge clk) begin
    case (state)

      // Clamp, divisors and the count of averaged elements
      S_IDLE: if (start) begin
        logic [15:0] scaled_prbs;
        logic [55:0] positive;
        scaled_prbs       = 16'(prbs) << count_log2;
        positive          = (energy <= 56'sd0) ? 56'd1 : 56'(energy);
        held_prbs         <= prbs;
        held_format4      <= format4;
        held_count_log2   <= count_log2;
        held_reps_log2    <= reps_log2;
        held_group_slot   <= group_slot;
        clamped           <= positive;
        kept_energy       <= positive;
        power             <= bins_power;
        channel_quotient  <= bins_power;
        noise_quotient    <= positive;
        channel_remainder <= '0;
        noise_remainder   <= '0;

        // 144 D M, and 48 D M (12 - w) as 528 D M or 432 D M
        channel_divisor <= 14'((scaled_prbs << 7) + (scaled_prbs << 4));
        noise_divisor   <= format4 ? (scaled_prbs << 8) + (scaled_prbs << 7) + (scaled_prbs << 5)
                                     + (scaled_prbs << 4)
                                   : (scaled_prbs << 9) + (scaled_prbs << 4);
        last_pass <= first;
        if (!first) begin
          last_weight <= kept_last_weight;
          shift      <= kept_shift;
          gain       <= kept_gain;
          gain_shift <= kept_gain_shift;
          rho        <= kept_rho;
        end
      end

      // G = B / (144 D M) and Q = E / (48 D M (12 - w)), one bit a clock
      S_DIVIDE: begin
        logic [17:0] channel_next, noise_next;
        channel_next = divide_step(channel_remainder, channel_quotient[55], 16'(channel_divisor));
        noise_next   = divide_step(noise_remainder, noise_quotient[55], noise_divisor);
        channel_remainder <= channel_next[16:0];
        noise_remainder   <= noise_next[16:0];
        channel_quotient  <= {channel_quotient[54:0], channel_next[17]};
        noise_quotient    <= {noise_quotient[54:0], noise_next[17]};
        if (step == 7'd55) begin
          product      <= '0;
          multiplicand <= 48'({channel_quotient[54:0], channel_next[17]})
                        + 48'({noise_quotient[54:0], noise_next[17]});
        end
      end

      // G (G + Q) by shift and add, lowest bit of G first
      S_PRODUCT: begin
        logic [48:0] upper;
        upper = {1'b0, product[95:48]} + (channel_quotient[0] ? {1'b0, multiplicand} : 49'd0);
        product          <= {upper, product[47:1]};
        channel_quotient <= channel_quotient >> 1;
        if (step == 7'd0)
          level <= 7'd96;
      end

      // Bit length of the product, by bytes and then by bits
      S_LEVEL: begin
        if (product == '0)
          level <= '0;
        else if (!product[95]) begin
          if (product[95:88] == '0) begin
            product <= product << 8;
            level   <= level - 7'd8;
          end else begin
            product <= product << 1;
            level   <= level - 7'd1;
          end
        end
        if (product == '0 || product[95]) begin
          logic [6:0] half;
          half  = (((product == '0) ? 7'd0 : level) + 7'd1) >> 1;
          shift <= (half > 7'd14) ? 5'(half - 7'd14) : 5'd0;
          energy_bits <= 7'd56;
        end
      end

      // Bit length and 16-bit mantissa of E
      S_NORMALIZE_E: if (!clamped[55]) begin
        if (clamped[55:48] == '0) begin
          clamped     <= clamped << 8;
          energy_bits <= energy_bits - 7'd8;
        end else begin
          clamped     <= clamped << 1;
          energy_bits <= energy_bits - 7'd1;
        end
      end else begin
        mantissa <= clamped[55:40];
        product  <= '0;
      end

      // 48 D M (12 - w) V_M, top bit of the divisor first
      S_NUMERATOR: begin
        logic [30:0] sum;
        sum = (product[30:0] << 1)
            + (noise_divisor[4'(15 - step)] ? 31'(inverse_root(held_prbs)) : 31'd0);
        product[30:0] <= sum;
        if (step == 7'd15) begin
          channel_quotient  <= 56'(sum) << 16;
          channel_remainder <= '0;
        end
      end

      // u = numerator x 2^16 / e, numerator below 2^40
      S_QUOTIENT: begin
        logic [17:0] next;
        next = divide_step(channel_remainder, channel_quotient[55], mantissa);
        channel_remainder <= next[16:0];
        channel_quotient  <= {channel_quotient[54:0], next[17]};
        if (step == 7'd55)
          quotient_bits <= 7'd56;
      end

      S_NORMALIZE_U: if (!channel_quotient[55]) begin
        if (channel_quotient[55:48] == '0) begin
          channel_quotient <= channel_quotient << 8;
          quotient_bits    <= quotient_bits - 7'd8;
        end else begin
          channel_quotient <= channel_quotient << 1;
          quotient_bits    <= quotient_bits - 7'd1;
        end
      end else begin
        gain       <= channel_quotient[55:40];
        gain_shift <= $signed(7'(energy_bits)) + 7'sd28 - $signed(7'(quotient_bits))
                    - $signed(7'(held_reps_log2)) - $signed(7'(transform_shift(held_prbs)))
                    - $signed(7'(shift));
      end

      // v = (12 - w) B - w E and the divisor 12 E
      S_SIGNAL: begin
        logic [60:0] energy_value, bins_value;
        energy_value = 61'(kept_energy);
        bins_value   = 61'(power);
        signal       <= held_format4
                      ? (bins_value << 3) + bins_value - (energy_value << 1) - energy_value
                      : (bins_value << 3) + (bins_value << 1) + bins_value - energy_value;
        rho_divisor  <= (energy_value << 3) + (energy_value << 2);
      end

      // rho = 256 v / (12 E), 16 bits, saturated, at least 1. The remainder
      // starts from v / 256, below the divisor unless the quotient saturates.
      S_RHO: begin
        if (step == 7'd0) begin
          rho_remainder <= 61'(signal[60:8]);
          rho_quotient  <= '0;
        end else if (step != 7'd17) begin
          logic [61:0] trial;
          logic        bit_in;
          bit_in = (step <= 7'd8) ? signal[6'(8 - step)] : 1'b0;
          trial  = {rho_remainder, bit_in} - {1'b0, rho_divisor};
          if (!trial[61]) begin
            rho_remainder <= trial[60:0];
            rho_quotient  <= {rho_quotient[14:0], 1'b1};
          end else begin
            rho_remainder <= {rho_remainder[59:0], bit_in};
            rho_quotient  <= {rho_quotient[14:0], 1'b0};
          end
        end else begin
          if ($signed(signal) <= 61'sd0)
            rho <= 16'd1;
          else if (signal[60:8] >= 53'(rho_divisor))
            rho <= 16'hffff;
          else if (rho_quotient == '0)
            rho <= 16'd1;
          else
            rho <= rho_quotient;
        end
      end

      // q = rho (N + 1) + 256 and the dividend 2^17 rho N + q
      S_WEIGHT_PRODUCT: begin
        logic [23:0] product_n;
        logic [24:0] divisor_half;
        logic [1:0]  slot;
        slot             = last_pass ? 2'(((3'd1 << held_reps_log2) - 3'd1) >> 1) : held_group_slot;
        product_n        = times_averaged(rho, slot, held_format4, held_count_log2);
        divisor_half     = 25'(product_n) + 25'(rho) + 25'd256;
        weight_divisor   <= {divisor_half, 1'b0};
        weight_dividend  <= (41'(product_n) << 17) + 41'(divisor_half);
        weight_remainder <= 27'(((41'(product_n) << 17) + 41'(divisor_half)) >> 16);
      end

      // f = dividend / 2q, 16 bits
      S_WEIGHT: begin
        if (step == 7'd0)
          weight <= '0;
        else if (step != 7'd17) begin
          logic [27:0] trial;
          logic        bit_in;
          bit_in = weight_dividend[6'(16 - step)];
          trial  = {weight_remainder, bit_in} - {2'b0, weight_divisor};
          if (!trial[27]) begin
            weight_remainder <= trial[26:0];
            weight           <= {weight[14:0], 1'b1};
          end else begin
            weight_remainder <= {weight_remainder[25:0], bit_in};
            weight           <= {weight[14:0], 1'b0};
          end
        end else if (last_pass) begin
          last_weight <= {1'b0, weight};
          last_pass   <= 1'b0;
        end else begin
          relative_remainder <= {1'b0, weight};
          relative           <= '0;
        end
      end

      // min(65,536, f 2^16 / f_last). The remainder starts from f, and the
      // quotient saturates when f reaches f_last.
      S_RELATIVE: begin
        if (step != 7'd16) begin
          logic [17:0] trial;
          trial = {relative_remainder, 1'b0} - {1'b0, last_weight};
          if (!trial[17]) begin
            relative_remainder <= trial[16:0];
            relative           <= {relative[15:0], 1'b1};
          end else begin
            relative_remainder <= {relative_remainder[15:0], 1'b0};
            relative           <= {relative[15:0], 1'b0};
          end
        end else begin
          if ({1'b0, weight} >= last_weight)
            relative <= 17'h10000;
          gain_product <= '0;
        end
      end

      // g = round_shift(K relative, 16), top bit of relative first
      S_GAIN: begin
        if (step != 7'd17)
          gain_product <= (gain_product << 1) + (relative[5'(16 - step)] ? 33'(gain) : 33'd0);
        else
          llr_gain <= 16'((gain_product + 33'h8000) >> 16);
      end

      default: ;
    endcase
  end

  // rho N with N = (n + 1) D 12 / w, by shifts and adds
  function automatic logic [23:0] times_averaged(input logic [15:0] value, input logic [1:0] slot,
                                                 input logic narrow, input logic [1:0] count_shift);
    logic [17:0] slots;
    logic [21:0] per_slot;
    case (slot)
      2'd0:    slots = 18'(value);
      2'd1:    slots = 18'(value) << 1;
      2'd2:    slots = (18'(value) << 1) + 18'(value);
      default: slots = 18'(value) << 2;
    endcase
    per_slot = narrow ? 22'(slots) << 2 : (22'(slots) << 3) + (22'(slots) << 2);
    return 24'(per_slot) << count_shift;
  endfunction

endmodule
