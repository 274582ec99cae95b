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
  logic signed [WIDE-1:0] floor_value;
  logic [WIDE-1:0]        dropped_mask;
  logic [WIDE-1:0]        half_mask;
  logic                   half;
  logic                   sticky;
  logic signed [WIDE-1:0] rounded;
  logic                   fits;

  // Shifts past the width give zero
  assign limited = (8'(shift) > 8'(LIMIT)) ? 8'(LIMIT) : 8'(shift);
  assign wide = WIDE'(value);
  assign floor_value = wide >>> limited;

  // Half bit and the bits below it
  assign dropped_mask = (WIDE'(1) << limited) - WIDE'(1);
  assign half_mask = dropped_mask ^ (dropped_mask >> 1);
  assign half = |(wide & half_mask);
  assign sticky = |(wide & (dropped_mask >> 1));

  // Round half away from zero
  assign rounded = floor_value + WIDE'(half && (sticky || !value[IN_BITS-1]));

  // Saturate when the bits above the result are not all copies of its sign
  assign fits = (rounded[WIDE-1:OUT_BITS-1] == '0) || (rounded[WIDE-1:OUT_BITS-1] == '1);
  assign result = fits ? rounded[OUT_BITS-1:0] : {rounded[WIDE-1], {(OUT_BITS-1){!rounded[WIDE-1]}}};
endmodule
