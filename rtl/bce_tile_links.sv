module bce_tile_links
  import bce_pkg::*;
(
  input  logic                 clk,
  input  logic                 ring_clk,
  input  logic                 scan_en,

  input  logic                 rst_in,
  output logic                 rst_out,
  output logic                 rst,
  input  logic                 ring_rst_in,
  output logic                 ring_rst_out,

  input  logic                 tex_in_valid,
  input  logic                 tex_in_first,
  input  logic                 tex_in_epoch,
  input  logic                 tex_in_signed,
  input  logic [BEAT_W-1:0]    tex_in_data,
  output logic                 tex_valid,
  output logic                 tex_first,
  output logic                 tex_epoch,
  output logic                 tex_signed,
  output logic [BEAT_W-1:0]    tex_data,
  output logic                 tex_out_valid,
  output logic                 tex_out_first,
  output logic                 tex_out_epoch,
  output logic                 tex_out_signed,
  output logic [BEAT_W-1:0]    tex_out_data,

  input  logic                 ret_in_valid,
  input  logic [MODE_W-1:0]    ret_in_mode,
  input  logic [PART_W-1:0]    ret_in_part,
  input  logic [ENDPT_W-1:0]   ret_in_endpt,
  input  logic [INDEX_W-1:0]   ret_in_index,
  output logic                 ret_out_valid,
  output logic [MODE_W-1:0]    ret_out_mode,
  output logic [PART_W-1:0]    ret_out_part,
  output logic [ENDPT_W-1:0]   ret_out_endpt,
  output logic [INDEX_W-1:0]   ret_out_index,

  input  logic                 ring_in_sdi,
  input  logic                 ring_in_shift,
  input  logic                 ring_in_update,
  output logic                 ring_sdi,
  output logic                 ring_shift,
  output logic                 ring_update,
  input  logic                 ring_ret_in_sdi,
  input  logic                 ring_ret_in_update,
  output logic                 ring_ret_out_sdi,
  output logic                 ring_ret_out_update
);

  logic                tex_clk;
  logic                tex_out_clk;
  logic [LINK_GATES-1:0] ret_clk;
  logic [LINK_GATES-1:0] ret_out_clk;
  logic                ret_valid;
  logic [MODE_W-1:0]   ret_mode;
  logic [PART_W-1:0]   ret_part;
  logic [ENDPT_W-1:0]  ret_endpt;
  logic [INDEX_W-1:0]  ret_index;

  // reset pipelines
  always_ff @(posedge clk) begin
    rst <= rst_in;
    rst_out <= rst;
  end

  always_ff @(posedge ring_clk) begin
    ring_rst_out <= ring_rst_in;
  end

  // texel stream; the data stages load only on a valid beat, and the epoch follows every cycle
  bce_clock_gate u_tex_gate (
    .clk(clk),
    .enable(tex_in_valid),
    .test_enable(scan_en),
    .gated_clk(tex_clk)
  );

  bce_clock_gate u_tex_out_gate (
    .clk(clk),
    .enable(tex_valid),
    .test_enable(scan_en),
    .gated_clk(tex_out_clk)
  );

  always_ff @(posedge clk) begin
    if (rst_in) begin
      tex_valid <= 1'b0;
    end else begin
      tex_valid <= tex_in_valid;
    end
  end

  always_ff @(posedge clk) begin
    tex_epoch <= tex_in_epoch;
  end

  always_ff @(posedge tex_clk) begin
    tex_first <= tex_in_first;
    tex_signed <= tex_in_signed;
    tex_data <= tex_in_data;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      tex_out_valid <= 1'b0;
    end else begin
      tex_out_valid <= tex_valid;
    end
  end

  always_ff @(posedge clk) begin
    tex_out_epoch <= tex_epoch;
  end

  always_ff @(posedge tex_out_clk) begin
    tex_out_first <= tex_first;
    tex_out_signed <= tex_signed;
    tex_out_data <= tex_data;
  end

  // return path
  always_ff @(posedge clk) begin
    if (rst) begin
      ret_valid <= 1'b0;
      ret_out_valid <= 1'b0;
    end else begin
      ret_valid <= ret_in_valid;
      ret_out_valid <= ret_valid;
    end
  end

  // Each return stage spans the tile's edge, so it has four gates on the same enable, one for
  // each quarter of its pins, to keep the gated leaves as shallow as the rest of the tree.
  for (genvar slice = 0; slice < LINK_GATES; slice++) begin : g_ret_gate
    bce_clock_gate u_ret_gate (
      .clk(clk),
      .enable(ret_in_valid),
      .test_enable(scan_en),
      .gated_clk(ret_clk[slice])
    );

    bce_clock_gate u_ret_out_gate (
      .clk(clk),
      .enable(ret_valid),
      .test_enable(scan_en),
      .gated_clk(ret_out_clk[slice])
    );
  end

  for (genvar slice = 0; slice < LINK_GATES - 1; slice++) begin : g_ret_endpt
    always_ff @(posedge ret_clk[slice]) begin
      ret_endpt[slice*ENDPT_SLICE_W +: ENDPT_SLICE_W] <= ret_in_endpt[slice*ENDPT_SLICE_W +: ENDPT_SLICE_W];
    end

    always_ff @(posedge ret_out_clk[slice]) begin
      ret_out_endpt[slice*ENDPT_SLICE_W +: ENDPT_SLICE_W] <= ret_endpt[slice*ENDPT_SLICE_W +: ENDPT_SLICE_W];
    end
  end

  always_ff @(posedge ret_clk[LINK_GATES-1]) begin
    ret_mode <= ret_in_mode;
    ret_part <= ret_in_part;
    ret_index <= ret_in_index;
  end

  always_ff @(posedge ret_out_clk[LINK_GATES-1]) begin
    ret_out_mode <= ret_mode;
    ret_out_part <= ret_part;
    ret_out_index <= ret_index;
  end

  // gated outputs hold outside their valid
  tex_out_hold: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    !tex_out_valid |-> $stable({tex_out_first, tex_out_signed, tex_out_data}));

  ret_out_hold: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    !ret_out_valid |-> $stable({ret_out_mode, ret_out_part, ret_out_endpt, ret_out_index}));

  // ring forward and return
  always_ff @(posedge ring_clk) begin
    ring_sdi <= ring_in_sdi;
    ring_shift <= ring_in_shift;
    ring_update <= ring_in_update;
  end

  // the return line is cleared through a ring reset so that an update dropped by the
  // segments cannot come back after the reset and flip the epoch early
  always_ff @(posedge ring_clk) begin
    if (ring_rst_in) begin
      ring_ret_out_sdi <= 1'b0;
      ring_ret_out_update <= 1'b0;
    end else begin
      ring_ret_out_sdi <= ring_ret_in_sdi;
      ring_ret_out_update <= ring_ret_in_update;
    end
  end

endmodule
