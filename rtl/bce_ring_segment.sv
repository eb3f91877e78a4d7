module bce_ring_segment #(
  parameter int WIDTH = 16,
  parameter logic [WIDTH-1:0] DEFAULT = '0
) (
  input  logic             ring_clk,
  input  logic             ring_rst,
  input  logic             shift,
  input  logic             update,
  input  logic             sdi,
  output logic             sdo,
  output logic [WIDTH-1:0] shadow,
  output logic             stable
);

  logic             ring_rst_seen;
  logic             clear;
  logic [WIDTH-1:0] chain;
  logic [2:0]       update_pipe;

  // the registers reset one cycle after the flag drops, so a staged copy never samples a half-reset value
  always_ff @(posedge ring_clk) begin
    ring_rst_seen <= ring_rst;
  end

  assign clear = ring_rst & ring_rst_seen;

  always_ff @(posedge ring_clk) begin
    if (clear) begin
      chain <= DEFAULT;
    end else if (shift) begin
      chain <= {chain[WIDTH-2:0], sdi};
    end
  end

  assign sdo = chain[WIDTH-1];

  // update sequence
  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      update_pipe <= '0;
    end else begin
      update_pipe <= {update_pipe[1:0], update};
    end
  end

  always_ff @(posedge ring_clk) begin
    if (clear) begin
      shadow <= DEFAULT;
    end else if (update_pipe[0]) begin
      shadow <= chain;
    end
  end

  // the flag stays low after a reset until an update has completed
  always_ff @(posedge ring_clk) begin
    if (ring_rst || update || update_pipe[0] || update_pipe[1]) begin
      stable <= 1'b0;
    end else if (update_pipe[2]) begin
      stable <= 1'b1;
    end
  end

endmodule
