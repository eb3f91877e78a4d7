module bce_epoch (
  input  logic clk,
  input  logic rst,
  input  logic ring_in_reset,
  input  logic update_toggle,
  input  logic configured,
  input  logic reading,
  output logic epoch,
  output logic hold
);

  logic toggle_sync;
  logic toggle_seen;
  logic configured_sync;
  logic ring_reset_sync;
  logic request;
  logic pending;
  logic flip;

  bce_sync #(
    .WIDTH(3)
  ) u_sync (
    .clk(clk),
    .d({ring_in_reset, configured, update_toggle}),
    .q({ring_reset_sync, configured_sync, toggle_sync})
  );

  always_ff @(posedge clk) begin
    toggle_seen <= toggle_sync;
  end

  // a ring reset clears the toggle, which is no update
  assign request = (toggle_sync != toggle_seen) & ~ring_reset_sync;

  // flip between blocks, or with the next block's first beat
  assign flip = pending & ~reading;

  always_ff @(posedge clk) begin
    if (rst) begin
      pending <= 1'b0;
      epoch <= 1'b0;
    end else begin
      pending <= (pending & ~flip) | request;
      epoch <= epoch ^ flip;
    end
  end

  // the ring raises configured one ring cycle after the toggle, so the flip is already requested
  always_ff @(posedge clk) begin
    if (rst) begin
      hold <= 1'b1;
    end else if (configured_sync && !pending && !request) begin
      hold <= 1'b0;
    end
  end

endmodule
