// Two command registers used in turn, so that cmd_ready comes from a flop
module cmd_if
  import affine_mc_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic cmd_valid,
  output logic cmd_ready,
  input  command_t cmd_in,
  input  logic command_hold,
  output logic out_valid,
  input  logic out_ready,
  output command_t out_command
);

  logic room;
  logic accept;
  logic pop;
  logic [1:0] held;
  logic [1:0] held_next;
  logic write_index;
  logic read_index;
  command_t entry [2];

  assign cmd_ready = room & ~command_hold;
  assign accept = cmd_valid & cmd_ready;
  assign pop = out_valid & out_ready;
  assign held_next = held + 2'(accept) - 2'(pop);

  // occupancy, with room and out_valid kept as flops
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held <= 2'd0;
      room <= 1'b1;
      out_valid <= 1'b0;
      write_index <= 1'b0;
      read_index <= 1'b0;
    end else begin
      held <= held_next;
      room <= held_next != 2'd2;
      out_valid <= held_next != 2'd0;
      if (accept) begin
        write_index <= ~write_index;
      end
      if (pop) begin
        read_index <= ~read_index;
      end
    end
  end

  // command registers
  always_ff @(posedge clk) begin
    for (int i = 0; i < 2; i++) begin
      if (accept && write_index == i[0]) begin
        entry[i] <= cmd_in;
      end
    end
  end

  assign out_command = entry[read_index];

endmodule
