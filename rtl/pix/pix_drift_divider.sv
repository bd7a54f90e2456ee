// Sequential drift divider, rounding half up and saturating to 16 bits.
module pix_drift_divider import fyne_pkg::*; (
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      start,
  input  logic                      enable,       // with start: divide, otherwise report no drift
  input  logic signed [39:0]        total_o,
  input  logic signed [40:0]        total_x,
  input  logic signed [40:0]        total_y,
  output logic                      busy,         // state is not IDLE, as a register of its own
  output logic                      done,
  output logic signed [DRIFT_W-1:0] drift_x,
  output logic signed [DRIFT_W-1:0] drift_y,
  output logic                      drift_valid
);
  localparam int NUM_W = 50;

  typedef enum logic [2:0] {IDLE, LOAD, DIVIDE, CHECK, ROUND, SATURATE} state_e;

  state_e                    state;
  logic                      second;         // rounding drift_y
  logic                      decide;         // second cycle of a division step
  logic [5:0]                step;
  logic [38:0]               divisor;
  logic                      positive;       // total_o > 0 in the cycle before
  logic [NUM_W-1:0]          numerator_x, numerator_y;   // magnitude after LOAD, shifted out from the top
  logic                      negative_x, negative_y;
  logic [NUM_W-1:0]          quotient_x, quotient_y;
  logic [39:0]               remainder_x, remainder_y;
  logic [40:0]               difference_x, difference_y; // borrow and low 40 bits
  logic                      exact_x, exact_y;
  logic [NUM_W:0]            magnitude;
  logic signed [DRIFT_W-1:0] result_x, saturated;

  // NUMERATORS
  // 256 * S + floor(So / 2), So > 0
  wire signed [NUM_W-1:0] half = $signed(NUM_W'({1'b0, total_o[38:1]}));

  // DIVISION STEP
  // Both ratios are divided side by side at two cycles a step. The difference
  // is registered before its borrow picks the remainder, to keep the carry
  // chain and the 40-bit multiplexer on separate paths, and the division still
  // takes 106 cycles in all.
  wire [40:0] trial_x = {remainder_x, numerator_x[NUM_W-1]};
  wire [40:0] trial_y = {remainder_y, numerator_y[NUM_W-1]};
  /* verilator lint_off UNUSEDSIGNAL */
  wire [41:0] subtract_x = {1'b0, trial_x} - {3'b0, divisor};   // bit 40 is 0 whenever it fits
  wire [41:0] subtract_y = {1'b0, trial_y} - {3'b0, divisor};
  /* verilator lint_on UNUSEDSIGNAL */
  wire        fits_x = !difference_x[40];
  wire        fits_y = !difference_y[40];

  // SATURATION
  // The floor of a negative ratio is minus the magnitude rounded up.
  wire over_positive = |magnitude[NUM_W:15];
  wire over_negative = |magnitude[NUM_W:16] || (magnitude[15] && |magnitude[14:0]);

  always_comb
    if (!negative_x) saturated = over_positive ? 16'sh7FFF : $signed(magnitude[15:0]);
    else             saturated = over_negative ? 16'sh8000 : $signed(-magnitude[15:0]);

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      state        <= IDLE;
      second       <= 1'b0;
      decide       <= 1'b0;
      step         <= '0;
      divisor      <= '0;
      positive     <= 1'b0;
      numerator_x  <= '0;
      numerator_y  <= '0;
      negative_x   <= 1'b0;
      negative_y   <= 1'b0;
      quotient_x   <= '0;
      quotient_y   <= '0;
      remainder_x  <= '0;
      remainder_y  <= '0;
      difference_x <= '0;
      difference_y <= '0;
      exact_x      <= 1'b0;
      exact_y      <= 1'b0;
      magnitude    <= '0;
      result_x     <= '0;
      done         <= 1'b0;
      busy         <= 1'b0;
      drift_x      <= '0;
      drift_y      <= '0;
      drift_valid  <= 1'b0;
    end else begin
      done <= 1'b0;
      case (state)
        IDLE: begin
          // Load the operands in every idle cycle, to keep the start decision off their enables
          divisor     <= total_o[38:0];
          numerator_x <= NUM_W'(($signed(NUM_W'(total_x)) <<< 8) + half);
          numerator_y <= NUM_W'(($signed(NUM_W'(total_y)) <<< 8) + half);
          positive    <= total_o > 0;

          // The sign of the total is decided in LOAD from a register, because
          // the 40-bit compare in front of the result enables missed the pix
          // clock on a routed seed.
          if (start && enable) begin
            state  <= LOAD;
            busy   <= 1'b1;
            second <= 1'b0;
          end else if (start) begin
            done        <= 1'b1;
            drift_x     <= '0;
            drift_y     <= '0;
            drift_valid <= 1'b0;
          end
        end
        LOAD: if (!positive) begin
          done        <= 1'b1;
          busy        <= 1'b0;
          drift_x     <= '0;
          drift_y     <= '0;
          drift_valid <= 1'b0;
          state       <= IDLE;
        end else begin
          state       <= DIVIDE;
          negative_x  <= numerator_x[NUM_W-1];
          negative_y  <= numerator_y[NUM_W-1];
          numerator_x <= numerator_x[NUM_W-1] ? -numerator_x : numerator_x;
          numerator_y <= numerator_y[NUM_W-1] ? -numerator_y : numerator_y;
          quotient_x  <= '0;
          quotient_y  <= '0;
          remainder_x <= '0;
          remainder_y <= '0;
          decide      <= 1'b0;
          step        <= '0;
        end
        DIVIDE:
          if (!decide) begin
            difference_x <= {subtract_x[41], subtract_x[39:0]};
            difference_y <= {subtract_y[41], subtract_y[39:0]};
            decide       <= 1'b1;
          end else begin
            remainder_x <= fits_x ? difference_x[39:0] : trial_x[39:0];
            remainder_y <= fits_y ? difference_y[39:0] : trial_y[39:0];
            quotient_x  <= {quotient_x[NUM_W-2:0], fits_x};
            quotient_y  <= {quotient_y[NUM_W-2:0], fits_y};
            numerator_x <= numerator_x << 1;
            numerator_y <= numerator_y << 1;
            decide      <= 1'b0;
            step        <= step + 6'd1;
            if (step == 6'(NUM_W - 1)) state <= CHECK;
          end
        CHECK: begin
          exact_x <= remainder_x == '0;
          exact_y <= remainder_y == '0;
          state   <= ROUND;
        end
        ROUND: begin
          magnitude <= {1'b0, quotient_x} + {{NUM_W{1'b0}}, negative_x && !exact_x};
          state     <= SATURATE;
        end
        default:
          if (!second) begin
            // drift_y into the x registers
            result_x   <= saturated;
            quotient_x <= quotient_y;
            negative_x <= negative_y;
            exact_x    <= exact_y;
            second     <= 1'b1;
            state      <= ROUND;
          end else begin
            drift_x     <= result_x;
            drift_y     <= saturated;
            drift_valid <= 1'b1;
            done        <= 1'b1;
            busy        <= 1'b0;
            state       <= IDLE;
          end
      endcase
    end
endmodule
