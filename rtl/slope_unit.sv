// =============================================================================
// slope_unit.sv : reference subtraction, saturation and validity
// =============================================================================

module slope_unit (
  input  logic        lookup_valid,
  input  logic        lookup_in_grid,
  input  logic [11:0] lookup_x,
  input  logic [11:0] lookup_y,
  input  logic        lookup_close_before,
  input  logic        lookup_last_after,
  input  logic [15:0] map_word,
  input  logic [31:0] ref_word,
  output logic        push,
  output logic        push_steps,
  output logic        push_close_before,
  output logic        push_last_after,
  output logic [6:0]  push_sub,
  output logic [15:0] push_slope_x,
  output logic [15:0] push_slope_y,
  output logic        resolve_drop
);

  function automatic logic [15:0] slope(input logic [11:0] centroid, input logic [15:0] reference);
    logic [16:0] difference;
    difference = {5'b00000, centroid} - {reference[15], reference};
    if (!difference[16] && difference[15]) begin
      return 16'h7fff;
    end
    return difference[15:0];
  endfunction

  logic valid_sub;
  logic marker;

  assign valid_sub = lookup_in_grid && map_word[15];
  assign marker    = lookup_close_before || lookup_last_after;

  assign push              = lookup_valid && (valid_sub || marker);
  assign resolve_drop      = lookup_valid && !valid_sub && !marker;
  assign push_steps        = valid_sub;
  assign push_close_before = lookup_close_before;
  assign push_last_after   = lookup_last_after;
  assign push_sub          = map_word[6:0];
  assign push_slope_x      = slope(lookup_x, ref_word[15:0]);
  assign push_slope_y      = slope(lookup_y, ref_word[31:16]);

endmodule
