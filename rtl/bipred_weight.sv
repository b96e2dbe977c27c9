// Weighted sum w * q + base of one row of four samples
module bipred_weight
  import affine_mc_pkg::*;
#(
  parameter int SUM_BITS = PROF_BITS + 4
) (
  input  logic signed [PROF_BITS-1:0] sample [4],
  input  logic [4:0] code,
  input  logic signed [SUM_BITS-1:0] base [4],
  output logic signed [SUM_BITS-1:0] sum [4]
);

  logic [2:0] major_code;
  logic [1:0] minor_code;

  // A weight w in {-2, 0, 3, 4, 5, 8, 10} comes split into a major part {0, 2, 4, 8, -2}
  // (codes 0 to 4) and a minor part {0, 1, 2}, two shifted copies of the sample. The
  // weight -2 enters as the one's complement of twice the sample plus one.
  assign {major_code, minor_code} = code;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      logic signed [SUM_BITS-1:0] major;
      logic signed [SUM_BITS-1:0] minor;

      case (major_code)
        3'd1: major = SUM_BITS'(sample[k]) <<< 1;
        3'd2: major = SUM_BITS'(sample[k]) <<< 2;
        3'd3: major = SUM_BITS'(sample[k]) <<< 3;
        3'd4: major = ~(SUM_BITS'(sample[k]) <<< 1);
        default: major = '0;
      endcase

      case (minor_code)
        2'd1: minor = SUM_BITS'(sample[k]);
        2'd2: minor = SUM_BITS'(sample[k]) <<< 1;
        default: minor = '0;
      endcase

      sum[k] = major + minor + base[k] + SUM_BITS'(major_code == 3'd4);
    end
  end

endmodule
