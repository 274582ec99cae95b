// Register file read narrowing
module regfile_narrow (
  input  logic [17:0] value,
  output logic [15:0] narrowed
);
  logic        negative;
  logic [16:0] rounded;

  // Round half away from zero
  // Adding 2 then truncating rounds a positive half up, and adding 1 rounds a negative half down.
  assign negative = value[17];
  assign rounded  = 17'(({value[17], value} + {17'd0, ~negative, negative}) >> 2);

  // Saturate the one overflow case
  // Only 0x1FFFF and 0x1FFFE round up to 32768, so the positive limit is the only one reached.
  assign narrowed = (!rounded[16] && rounded[15]) ? 16'h7FFF : rounded[15:0];
endmodule
