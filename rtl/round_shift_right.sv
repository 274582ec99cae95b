// Rounding right shift with saturation
module round_shift_right #(
  parameter int IN_BITS = 40,
  parameter int OUT_BITS = 20,
  parameter int SHIFT_BITS = 6
) (
  input  logic signed [IN_BITS-1:0]   value,
  input  logic [SHIFT_BITS-1:0]       shift,
  output logic signed [OUT_BITS-1:0]  result
);
  localparam int WIDE = IN_BITS + 2;
  localparam int LIMIT = IN_BITS + 1;

  logic [7:0]             limited;
  logic signed [WIDE-1:0] wide;
  logic                   negative;
  logic [WIDE-1:0]        dropped_mask;
  logic [WIDE-1:0]        kept_mask;
  logic [OUT_BITS-1:0]    floor_low;
  logic                   half;
  logic                   sticky;
  logic                   increment;
  logic                   fits;

  // Shifts past the width give zero
  assign limited = (8'(shift) > 8'(LIMIT)) ? 8'(LIMIT) : 8'(shift);
  assign wide = WIDE'(value);
  assign negative = value[IN_BITS-1];

  // Low bits of the shifted value only, because the rest decide saturation alone
  assign floor_low = OUT_BITS'(wide >>> limited);

  // Half bit and the bits below it
  assign dropped_mask = (WIDE'(1) << limited) - WIDE'(1);
  assign half = |(wide & (dropped_mask ^ (dropped_mask >> 1)));
  assign sticky = |(wide & (dropped_mask >> 1));
  assign increment = half && (sticky || !negative);

  // The shifted value fits when every bit from the result's sign up copies the input's sign
  assign kept_mask = ~((WIDE'(1) << (limited + 8'(OUT_BITS - 1))) - WIDE'(1));
  assign fits = ((wide ^ {WIDE{negative}}) & kept_mask) == '0;

  // Round half away from zero, and saturate; only the largest value can round out of range
  always_comb begin
    if (!fits)
      result = negative ? {1'b1, {(OUT_BITS-1){1'b0}}} : {1'b0, {(OUT_BITS-1){1'b1}}};
    else if (increment && floor_low == {1'b0, {(OUT_BITS-1){1'b1}}})
      result = floor_low;
    else
      result = floor_low + OUT_BITS'(increment);
  end
endmodule
