// ============================================================================
// est_cordic.sv : phase of a complex sum, 16-step vectoring CORDIC
// ============================================================================

module est_cordic
  import est_pkg::*;
#(
  parameter int WIDTH = CORR_W
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     start,
  input  logic signed [WIDTH-1:0]  in_re,
  input  logic signed [WIDTH-1:0]  in_im,
  output logic                     done,
  output logic signed [15:0]       phase
);

  localparam int LIMIT_BITS = 20;
  localparam int WORK_W     = 23;

  typedef enum logic [1:0] {C_IDLE, C_SCALE, C_ROTATE} state_e;

  state_e                   state;
  logic signed [WIDTH-1:0]  big_re, big_im;
  logic signed [WORK_W-1:0] x, y;
  logic [15:0]              z;
  logic [3:0]               iteration;

  function automatic logic fits(input logic signed [WIDTH-1:0] value);
    return (value[WIDTH-1:LIMIT_BITS-1] == '0) || (value[WIDTH-1:LIMIT_BITS-1] == '1);
  endfunction

  // Control
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state     <= C_IDLE;
      iteration <= '0;
      done      <= 1'b0;
    end else begin
      done <= 1'b0;
      case (state)
        C_IDLE: if (start)
          state <= C_SCALE;

        C_SCALE: if (fits(big_re) && fits(big_im)) begin
          if (big_re[LIMIT_BITS-1:0] == '0 && big_im[LIMIT_BITS-1:0] == '0) begin
            done  <= 1'b1;
            state <= C_IDLE;
          end else begin
            iteration <= '0;
            state     <= C_ROTATE;
          end
        end

        C_ROTATE: begin
          iteration <= iteration + 4'd1;
          if (iteration == 4'd15) begin
            state <= C_IDLE;
            done  <= 1'b1;
          end
        end

        default: state <= C_IDLE;
      endcase
    end
  end

  // Datapath, without a reset: every value is loaded before it is used
  always_ff @(posedge clk) begin
    case (state)
      C_IDLE: if (start) begin
        big_re <= in_re;
        big_im <= in_im;
      end

      // Coarse scaling by 16 until both parts fit 20 bits. A sum that needed
      // scaling cannot reach zero, so zero is tested on the fitted bits only.
      C_SCALE: begin
        if (!fits(big_re) || !fits(big_im)) begin
          big_re <= big_re >>> 4;
          big_im <= big_im >>> 4;
        end else if (big_re[LIMIT_BITS-1:0] == '0 && big_im[LIMIT_BITS-1:0] == '0) begin
          z <= '0;
        end else if (big_re < 0) begin
          x <= -WORK_W'(big_re);
          y <= -WORK_W'(big_im);
          z <= 16'h8000;
        end else begin
          x <= WORK_W'(big_re);
          y <= WORK_W'(big_im);
          z <= 16'h0000;
        end
      end

      C_ROTATE: begin
        logic clockwise;
        logic signed [WORK_W-1:0] x_shifted, y_shifted;
        clockwise = (y >= 0);
        x_shifted = x >>> iteration;
        y_shifted = y >>> iteration;
        x <= x + (y_shifted ^ {WORK_W{!clockwise}}) + WORK_W'(!clockwise);
        y <= y + (x_shifted ^ {WORK_W{clockwise}}) + WORK_W'(clockwise);
        z <= z + (CORDIC_ANGLE[iteration] ^ {16{!clockwise}}) + 16'(!clockwise);
      end

      default: ;
    endcase
  end

  assign phase = $signed(z);

endmodule
