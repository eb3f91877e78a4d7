module bce_ring_top
  import bce_pkg::*;
(
  input  logic                 ring_clk,
  input  logic                 ring_rst_n,
  input  logic                 ring_sdi,
  input  logic                 ring_shift,
  input  logic                 ring_update,
  output logic                 ring_sdo,
  output logic                 tile_ring_rst,
  output logic                 tile_ring_sdi,
  output logic                 tile_ring_shift,
  output logic                 tile_ring_update,
  input  logic                 tile_ret_sdi,
  input  logic                 tile_ret_update,
  output logic [TOP_CFG_W-1:0] shadow,
  output logic                 stable,
  output logic                 in_reset,
  output logic                 update_toggle,
  output logic                 configured
);

  logic       ring_rst;
  logic       ring_rst_seen;
  logic [1:0] sdi_pipe;
  logic [1:0] shift_pipe;
  logic [1:0] update_pipe;
  logic [2:0] sdi_late;
  logic [2:0] shift_late;
  logic [2:0] update_late;
  logic       auto_update;
  logic       segment_update;
  logic       returned;
  logic       returned_seen;

  bce_sync u_reset_sync (
    .clk(ring_clk),
    .d(~ring_rst_n),
    .q(ring_rst)
  );

  // port stages aligned with the reset synchronizer
  always_ff @(posedge ring_clk) begin
    sdi_pipe <= {sdi_pipe[0], ring_sdi};
    shift_pipe <= {shift_pipe[0], ring_shift};
    update_pipe <= {update_pipe[0], ring_update};
  end

  // three more stages keep the first port shift behind the automatic update
  always_ff @(posedge ring_clk) begin
    sdi_late <= {sdi_late[1:0], sdi_pipe[1]};
    shift_late <= {shift_late[1:0], shift_pipe[1] & ~ring_rst};
    update_late <= {update_late[1:0], update_pipe[1] & ~ring_rst};
  end

  always_ff @(posedge ring_clk) begin
    ring_rst_seen <= ring_rst;
  end

  assign auto_update = ring_rst_seen & ~ring_rst;
  assign segment_update = update_late[2] | auto_update;

  bce_ring_segment #(
    .WIDTH(TOP_CFG_W),
    .DEFAULT(TOP_CFG_DEFAULT)
  ) u_segment (
    .ring_clk(ring_clk),
    .ring_rst(ring_rst),
    .shift(shift_late[2]),
    .update(segment_update),
    .sdi(sdi_late[2]),
    .sdo(tile_ring_sdi),
    .shadow(shadow),
    .stable(stable)
  );

  // the link into tile 0 starts at a register: the host update leaves with the top segment's, and
  // the automatic update one ring cycle after it; an update in the late stages when the reset
  // rises goes out with the reset, which wins at every segment, and the return line is cleared
  assign tile_ring_rst = ring_rst;
  assign tile_ring_shift = shift_late[2];

  always_ff @(posedge ring_clk) begin
    tile_ring_update <= (update_late[1] & ~ring_rst) | auto_update;
  end

  // return from tile 0
  always_ff @(posedge ring_clk) begin
    ring_sdo <= tile_ret_sdi;
  end

  // configured: every level holds the configuration of the last returned update, and no host
  // update is between the port and its return; it falls in the cycle after the port samples an
  // update, and a ring reset keeps it low until the automatic update has returned
  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      returned <= 1'b0;
      returned_seen <= 1'b0;
      configured <= 1'b0;
    end else begin
      returned <= tile_ret_update;
      returned_seen <= returned;
      configured <= (configured | returned_seen) & ~update_pipe[0];
    end
  end

  // the toggle clears one cycle after in_reset rises, so the clock side never takes the clearing for a returned update
  always_ff @(posedge ring_clk) begin
    if (ring_rst && ring_rst_seen) begin
      update_toggle <= 1'b0;
    end else begin
      update_toggle <= update_toggle ^ returned;
    end
  end

  assign in_reset = ring_rst;

endmodule
