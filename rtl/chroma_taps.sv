// Chroma filter taps of one fraction, in difference form
module chroma_taps (
  input  logic [4:0] frac,
  output logic [2:0] left,
  output logic [5:0] middle,
  output logic [2:0] right
);

  logic [11:0] taps;

  // The filter c0*s0 + c1*s1 + c2*s2 + c3*s3 is computed as 64*s1 + left*(s1 - s0) +
  // middle*(s2 - s1) - right*(s3 - s2), which holds because the taps sum to 64. With
  // left = -c0, middle = c2 + c3 and right = -c3 every factor is small and positive,
  // so an output takes 12 partial-product rows instead of 19.
  always_comb begin
    case (frac)
      5'd0: taps = {3'd0, 6'd0, 3'd0};
      5'd1: taps = {3'd1, 6'd2, 3'd0};
      5'd2: taps = {3'd2, 6'd4, 3'd0};
      5'd3: taps = {3'd2, 6'd6, 3'd1};
      5'd4: taps = {3'd2, 6'd8, 3'd2};
      5'd5: taps = {3'd3, 6'd10, 3'd2};
      5'd6: taps = {3'd4, 6'd12, 3'd2};
      5'd7: taps = {3'd4, 6'd13, 3'd2};
      5'd8: taps = {3'd4, 6'd14, 3'd2};
      5'd9: taps = {3'd5, 6'd16, 3'd2};
      5'd10: taps = {3'd6, 6'd18, 3'd2};
      5'd11: taps = {3'd6, 6'd21, 3'd3};
      5'd12: taps = {3'd6, 6'd24, 3'd4};
      5'd13: taps = {3'd5, 6'd25, 3'd4};
      5'd14: taps = {3'd4, 6'd26, 3'd4};
      5'd15: taps = {3'd4, 6'd29, 3'd4};
      5'd16: taps = {3'd4, 6'd32, 3'd4};
      5'd17: taps = {3'd4, 6'd35, 3'd4};
      5'd18: taps = {3'd4, 6'd38, 3'd4};
      5'd19: taps = {3'd4, 6'd39, 3'd5};
      5'd20: taps = {3'd4, 6'd40, 3'd6};
      5'd21: taps = {3'd3, 6'd43, 3'd6};
      5'd22: taps = {3'd2, 6'd46, 3'd6};
      5'd23: taps = {3'd2, 6'd48, 3'd5};
      5'd24: taps = {3'd2, 6'd50, 3'd4};
      5'd25: taps = {3'd2, 6'd51, 3'd4};
      5'd26: taps = {3'd2, 6'd52, 3'd4};
      5'd27: taps = {3'd2, 6'd54, 3'd3};
      5'd28: taps = {3'd2, 6'd56, 3'd2};
      5'd29: taps = {3'd1, 6'd58, 3'd2};
      5'd30: taps = {3'd0, 6'd60, 3'd2};
      5'd31: taps = {3'd0, 6'd62, 3'd1};
    endcase
  end

  assign left = taps[11:9];
  assign middle = taps[8:3];
  assign right = taps[2:0];

endmodule
