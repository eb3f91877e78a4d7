`timescale 1ns / 1ps

module bce_port_checker #(
  parameter int RESET_ENTRY_CYCLES = 3
) (
  input logic clk,
  input logic rst_n,
  input logic pix_ready,
  input logic blk_valid,
  input logic blk_ready,
  input logic [127:0] blk_data,
  input logic [39:0] blk_addr
);

  int failures = 0;
  int reset_age = 0;
  bit reset_acted = 1'b0;
  int blocks_since_reset = 0;
  logic [39:0] last_address = '0;

  function automatic void report(string message);
    failures++;
    if (failures <= 10) begin
      $display("BENCH FAIL %s (%0.3f ns)", message, $realtime);
    end
  endfunction

  // rst_n passes a two-flop synchronizer before the flops that drive pix_ready and blk_valid,
  // so the ports are judged closed from the fourth rising edge of clk after rst_n falls.
  always @(posedge clk) begin
    reset_age <= rst_n ? 0 : reset_age + 1;
    if (!rst_n && reset_age >= RESET_ENTRY_CYCLES) begin
      reset_acted <= 1'b1;
    end
  end

  // ports closed in reset
  pixel_port_closed: assert property (@(posedge clk)
    !rst_n && reset_age >= RESET_ENTRY_CYCLES |-> pix_ready === 1'b0)
    else report("pix_ready high during clk reset");

  block_port_closed: assert property (@(posedge clk)
    !rst_n && reset_age >= RESET_ENTRY_CYCLES |-> blk_valid === 1'b0)
    else report("blk_valid high during clk reset");

  // known outputs
  handshake_known: assert property (@(posedge clk)
    reset_acted |-> !$isunknown({pix_ready, blk_valid}))
    else report("pix_ready or blk_valid unknown after reset");

  block_known: assert property (@(posedge clk)
    reset_acted && blk_valid === 1'b1 |-> !$isunknown({blk_data, blk_addr}))
    else report("blk_data or blk_addr unknown while blk_valid");

  // block held until taken
  block_held: assert property (@(posedge clk) disable iff (!rst_n)
    reset_acted && blk_valid && !blk_ready |=> blk_valid && $stable(blk_data) && $stable(blk_addr))
    else report("blk_valid dropped or blk_data/blk_addr changed while blk_ready was low");

  // addresses in order inside a tile
  always @(posedge clk) begin
    if (!rst_n && reset_age >= RESET_ENTRY_CYCLES) begin
      blocks_since_reset <= 0;
    end else if (reset_acted && blk_valid === 1'b1 && blk_ready === 1'b1) begin
      blocks_since_reset <= blocks_since_reset + 1;
      last_address <= blk_addr;
    end
  end

  block_address_order: assert property (@(posedge clk)
    reset_acted && blk_valid === 1'b1 && blk_ready === 1'b1 && blocks_since_reset % 16 != 0
    |-> blk_addr === last_address + 40'd16)
    else report("blk_addr is not 16 above the previous block of the tile");

endmodule
