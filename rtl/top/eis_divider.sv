// Projective divider

module eis_divider (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               start,
  input  logic signed [47:0] dividend,
  input  logic [37:0]        divisor,
  output logic               done,
  output logic               negative,
  output logic [30:0]        quotient
);

  typedef enum logic [1:0] {
    IDLE,
    SATURATE,
    ITERATE,
    FINISH
  } state_t;

  state_t      state;
  logic [4:0]  count;
  logic [46:0] magnitude;
  logic [5:0]  magnitude_high;
  logic [37:0] divisor_held;
  logic        saturated;
  logic [37:0] remainder;
  logic [30:0] shift;
  logic [38:0] partial;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [39:0] trial;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [30:0] result_magnitude;

  // Subtract the divisor from the partial remainder
  // Bit 38 of the difference is never set, because the partial remainder is below twice the divisor.
  assign partial = {remainder, shift[30]};
  assign trial = {1'b0, partial} - {2'b00, divisor_held};

  assign result_magnitude = saturated ? 31'h7fff_ffff : shift;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      count <= '0;
      done <= 1'b0;
    end else begin
      done <= 1'b0;
      case (state)
        IDLE: begin
          if (start) begin
            state <= SATURATE;
          end
        end
        SATURATE: begin
          state <= ITERATE;
          count <= 5'd30;
        end
        ITERATE: begin
          count <= count - 1'b1;
          if (count == '0) begin
            state <= FINISH;
          end
        end
        default: begin
          state <= IDLE;
          done <= 1'b1;
        end
      endcase
    end
  end

  // Take the magnitude and the divisor
  // The remainder starts as the magnitude over eight, and its three low bits enter the shift register.
  assign magnitude = dividend[47] ? 47'(-dividend) : dividend[46:0];

  always_ff @(posedge clk) begin
    if ((state == IDLE) && start) begin
      negative <= dividend[47];
      magnitude_high <= magnitude[46:41];
      divisor_held <= divisor;
    end
  end

  // Saturate where the quotient reaches 2^31, that is where the magnitude over eight reaches the divisor
  always_ff @(posedge clk) begin
    if (state == SATURATE) begin
      saturated <= (magnitude_high != '0) || (remainder >= divisor_held);
    end
  end

  always_ff @(posedge clk) begin
    if ((state == IDLE) && start) begin
      remainder <= magnitude[40:3];
      shift <= {magnitude[2:0], 28'd0};
    end else if (state == ITERATE) begin
      if (!trial[39]) begin
        remainder <= trial[37:0];
      end else begin
        remainder <= partial[37:0];
      end
      shift <= {shift[29:0], !trial[39]};
    end
  end

  // Hold the quotient's magnitude, which the caller signs
  always_ff @(posedge clk) begin
    if (state == FINISH) begin
      quotient <= result_magnitude;
    end
  end

endmodule
