// Command register with one skid entry, so that cmd_ready comes from a flop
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
  logic out_load;
  command_t skid_command;

  // handshakes
  // The skid entry is full exactly when room is low, so room is the only state flop besides out_valid.
  assign cmd_ready = room & ~command_hold;
  assign accept = cmd_valid & cmd_ready;
  assign out_load = ~out_valid | out_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      room <= 1'b1;
    end else begin
      if (out_load) begin
        out_valid <= accept | ~room;
        room <= 1'b1;
      end else if (accept) begin
        room <= 1'b0;
      end
    end
  end

  // command register
  always_ff @(posedge clk) begin
    if (out_load & ~room) begin
      out_command <= skid_command;
    end else if (out_load & accept) begin
      out_command <= cmd_in;
    end
  end

  // skid entry
  always_ff @(posedge clk) begin
    if (accept) begin
      skid_command <= cmd_in;
    end
  end

endmodule
