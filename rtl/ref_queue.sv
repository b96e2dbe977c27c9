// In-order descriptor queue whose head entry is held in its own register.
// The other DEPTH - 1 entries form a circular buffer. An entry pushed into an empty queue goes
// straight to the head register, so it can be examined from flops in the next cycle.
module ref_queue #(
  parameter int WIDTH = 48,
  parameter int DEPTH = 32
) (
  input  logic clk,
  input  logic rst_n,
  input  logic push,
  input  logic [WIDTH-1:0] push_data,
  output logic full,
  output logic head_valid,
  output logic [WIDTH-1:0] head_data,
  input  logic pop
);

  function automatic int bits_for(input int count);
    bits_for = 1;
    while ((1 << bits_for) < count) begin
      bits_for = bits_for + 1;
    end
  endfunction

  localparam int STORED = DEPTH - 1;
  localparam int POINTER_BITS = bits_for(STORED);
  localparam int COUNT_BITS = bits_for(STORED + 1);

  logic [WIDTH-1:0] storage [STORED];
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [COUNT_BITS-1:0] stored;
  logic head_load;
  logic take_stored;
  logic bypass;
  logic store;

  function automatic logic [POINTER_BITS-1:0] advance(input logic [POINTER_BITS-1:0] pointer);
    if (pointer == POINTER_BITS'(STORED - 1)) begin
      advance = '0;
    end else begin
      advance = pointer + 1'b1;
    end
  endfunction

  // head refill
  assign head_load = !head_valid || pop;
  assign take_stored = head_load && (stored != '0);
  assign bypass = head_load && (stored == '0) && push;
  assign store = push && !bypass;
  assign full = head_valid && (stored == COUNT_BITS'(STORED));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
    end else if (head_load) begin
      head_valid <= take_stored || bypass;
    end
  end

  always_ff @(posedge clk) begin
    if (take_stored) begin
      head_data <= storage[read_pointer];
    end else if (bypass) begin
      head_data <= push_data;
    end
  end

  // circular buffer
  always_ff @(posedge clk) begin
    if (store) begin
      storage[write_pointer] <= push_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pointer <= '0;
      write_pointer <= '0;
      stored <= '0;
    end else begin
      if (take_stored) begin
        read_pointer <= advance(read_pointer);
      end
      if (store) begin
        write_pointer <= advance(write_pointer);
      end
      stored <= stored + COUNT_BITS'(store) - COUNT_BITS'(take_stored);
    end
  end

endmodule
