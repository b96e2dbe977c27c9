// Reference row address, base + row * pitch + column, by shift and add over up to 17 cycles
module ref_fill_address (
  input  logic clk,
  input  logic rst_n,
  input  logic start,
  input  logic [33:0] base,
  input  logic [12:0] row,
  input  logic [9:0] column,
  input  logic [19:6] pitch,
  output logic busy,
  output logic done,
  output logic [34:0] address
);

  logic adding_column;
  logic [9:0] column_units;
  logic [12:0] multiplier;
  logic [26:0] step;
  logic [34:0] addend;
  logic [16:0] address_low;
  logic [17:0] address_high;
  logic low_carry;
  logic [17:0] low_sum;

  // addend of this cycle
  always_comb begin
    addend = '0;
    if (adding_column) begin
      addend[9:0] = column_units;
    end else if (multiplier[0]) begin
      addend[26:0] = step;
    end
  end

  // The carry out of the low half enters the high half one cycle later, which keeps each add
  // short. The result is complete once no carry is left.
  assign done = busy && !adding_column && multiplier == '0 && !low_carry;
  assign low_sum = {1'b0, address_low} + {1'b0, addend[16:0]};
  assign address = {address_high, address_low};

  // control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      adding_column <= 1'b0;
    end else if (start) begin
      busy <= 1'b1;
      adding_column <= 1'b1;
    end else begin
      adding_column <= 1'b0;
      if (done) begin
        busy <= 1'b0;
      end
    end
  end

  // Units of 32 bytes throughout, so the pitch enters doubled and the base shifted by one.
  always_ff @(posedge clk) begin
    if (start) begin
      address_low <= {base[15:0], 1'b0};
      address_high <= base[33:16];
      low_carry <= 1'b0;
      column_units <= column;
      multiplier <= row;
      step <= {12'd0, pitch, 1'b0};
    end else if (busy) begin
      address_low <= low_sum[16:0];
      low_carry <= low_sum[17];
      address_high <= address_high + addend[34:17] + {17'd0, low_carry};
      if (!adding_column) begin
        multiplier <= multiplier >> 1;
        step <= step << 1;
      end
    end
  end

endmodule
