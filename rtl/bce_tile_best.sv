module bce_tile_best
  import bce_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,
  input  logic [2:0]             tile_id,

  input  logic                   result_valid,
  input  logic [1:0]             result_part,
  input  logic [ERR_W-1:0]       result_err,
  input  logic                   result_cand_valid,
  input  logic [MODE_W-1:0]      result_mode,
  input  logic [3:0][2:0][11:0]  result_endpoint,
  input  logic [47:0]            result_index,

  input  logic                   cand_in_valid,
  input  logic [ERR_W-1:0]       cand_in_err,
  input  logic [MODE_W-1:0]      cand_in_mode,
  input  logic [PART_W-1:0]      cand_in_part,
  input  logic [ENDPT_W-1:0]     cand_in_endpt,
  input  logic [INDEX_W-1:0]     cand_in_index,
  output logic                   cand_out_valid,
  output logic [ERR_W-1:0]       cand_out_err,
  output logic [MODE_W-1:0]      cand_out_mode,
  output logic [PART_W-1:0]      cand_out_part,
  output logic [ENDPT_W-1:0]     cand_out_endpt,
  output logic [INDEX_W-1:0]     cand_out_index
);

  logic                   take;
  logic                   best_clk;
  logic                   best_valid;
  logic [ERR_W-1:0]       best_err;
  logic [MODE_W-1:0]      best_mode;
  logic [1:0]             best_part;
  logic [3:0][2:0][11:0]  best_endpoint;
  logic [47:0]            best_index;

  logic [LINK_GATES-1:0]  chain_clk;
  logic [LINK_GATES-1:0]  out_clk;
  logic                   chain_valid;
  logic [ERR_W-1:0]       chain_err;
  logic [MODE_W-1:0]      chain_mode;
  logic [PART_W-1:0]      chain_part;
  logic [ENDPT_W-1:0]     chain_endpt;
  logic [INDEX_W-1:0]     chain_index;

  logic [PART_W-1:0]      own_part;
  logic [ENDPT_W-1:0]     own_endpt;
  logic [INDEX_W-1:0]     own_index;
  logic                   own_wins;

  // best partition of the tile; partitions arrive in increasing order, so ties keep the earlier one
  assign take = result_valid
                && ((result_part == 2'd0)
                    || (result_cand_valid
                        && (!best_valid
                            || (result_err < best_err)
                            || ((result_err == best_err) && (result_mode < best_mode)))));

  bce_clock_gate u_best_gate (
    .clk(clk),
    .enable(take),
    .test_enable(scan_en),
    .gated_clk(best_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      best_valid <= 1'b0;
    end else if (take) begin
      best_valid <= result_cand_valid;
    end
  end

  always_ff @(posedge best_clk) begin
    best_err <= result_err;
    best_mode <= result_mode;
    best_part <= result_part;
    best_endpoint <= result_endpoint;
    best_index <= result_index;
  end

  // candidate chain; the data stages load only with a candidate, four gates a stage as on the return path
  for (genvar slice = 0; slice < LINK_GATES; slice++) begin : g_chain_gate
    bce_clock_gate u_chain_gate (
      .clk(clk),
      .enable(cand_in_valid),
      .test_enable(scan_en),
      .gated_clk(chain_clk[slice])
    );

    bce_clock_gate u_out_gate (
      .clk(clk),
      .enable(chain_valid),
      .test_enable(scan_en),
      .gated_clk(out_clk[slice])
    );
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      chain_valid <= 1'b0;
    end else begin
      chain_valid <= cand_in_valid;
    end
  end

  for (genvar slice = 0; slice < LINK_GATES - 1; slice++) begin : g_chain_endpt
    always_ff @(posedge chain_clk[slice]) begin
      chain_endpt[slice*ENDPT_SLICE_W +: ENDPT_SLICE_W] <= cand_in_endpt[slice*ENDPT_SLICE_W +: ENDPT_SLICE_W];
    end
  end

  always_ff @(posedge chain_clk[LINK_GATES-1]) begin
    chain_err <= cand_in_err;
    chain_mode <= cand_in_mode;
    chain_part <= cand_in_part;
    chain_index <= cand_in_index;
  end

  assign own_part = {tile_id, best_part};

  for (genvar index = 0; index < 4; index++) begin : g_endpoint
    for (genvar channel = 0; channel < 3; channel++) begin : g_channel
      assign own_endpt[(index*3+channel)*16 +: 16] = 16'($signed(best_endpoint[index][channel]));
    end
  end

  for (genvar texel = 0; texel < 16; texel++) begin : g_index
    assign own_index[texel*4 +: 4] = {1'b0, best_index[texel*3 +: 3]};
  end

  assign own_wins = best_valid
                    && ((best_err < chain_err)
                        || ((best_err == chain_err) && (best_mode < chain_mode))
                        || ((best_err == chain_err) && (best_mode == chain_mode) && (own_part < chain_part)));

  always_ff @(posedge clk) begin
    if (rst) begin
      cand_out_valid <= 1'b0;
    end else begin
      cand_out_valid <= chain_valid;
    end
  end

  for (genvar slice = 0; slice < LINK_GATES - 1; slice++) begin : g_out_endpt
    always_ff @(posedge out_clk[slice]) begin
      if (own_wins) begin
        cand_out_endpt[slice*ENDPT_SLICE_W +: ENDPT_SLICE_W] <= own_endpt[slice*ENDPT_SLICE_W +: ENDPT_SLICE_W];
      end else begin
        cand_out_endpt[slice*ENDPT_SLICE_W +: ENDPT_SLICE_W] <= chain_endpt[slice*ENDPT_SLICE_W +: ENDPT_SLICE_W];
      end
    end
  end

  always_ff @(posedge out_clk[LINK_GATES-1]) begin
    if (own_wins) begin
      cand_out_err <= best_err;
      cand_out_mode <= best_mode;
      cand_out_part <= own_part;
      cand_out_index <= own_index;
    end else begin
      cand_out_err <= chain_err;
      cand_out_mode <= chain_mode;
      cand_out_part <= chain_part;
      cand_out_index <= chain_index;
    end
  end

  // the chain output holds outside its valid
  cand_out_hold: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    !cand_out_valid |-> $stable({cand_out_err, cand_out_mode, cand_out_part, cand_out_endpt, cand_out_index}));

endmodule
