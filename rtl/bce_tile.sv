module bce_tile
  import bce_pkg::*;
(
  input  logic                  clk,
  input  logic                  ring_clk,
  input  logic [2:0]            tile_id,

  input  logic                  rst_in,
  output logic                  rst_out,
  input  logic                  ring_rst_in,
  output logic                  ring_rst_out,

  input  logic                  tex_in_valid,
  input  logic                  tex_in_first,
  input  logic                  tex_in_epoch,
  input  logic                  tex_in_signed,
  input  logic [BEAT_W-1:0]     tex_in_data,
  output logic                  tex_out_valid,
  output logic                  tex_out_first,
  output logic                  tex_out_epoch,
  output logic                  tex_out_signed,
  output logic [BEAT_W-1:0]     tex_out_data,

  input  logic                  cand_in_valid,
  input  logic [ERR_W-1:0]      cand_in_err,
  input  logic [MODE_W-1:0]     cand_in_mode,
  input  logic [PART_W-1:0]     cand_in_part,
  input  logic [ENDPT_W-1:0]    cand_in_endpt,
  input  logic [INDEX_W-1:0]    cand_in_index,
  output logic                  cand_out_valid,
  output logic [ERR_W-1:0]      cand_out_err,
  output logic [MODE_W-1:0]     cand_out_mode,
  output logic [PART_W-1:0]     cand_out_part,
  output logic [ENDPT_W-1:0]    cand_out_endpt,
  output logic [INDEX_W-1:0]    cand_out_index,

  input  logic                  ret_in_valid,
  input  logic [MODE_W-1:0]     ret_in_mode,
  input  logic [PART_W-1:0]     ret_in_part,
  input  logic [ENDPT_W-1:0]    ret_in_endpt,
  input  logic [INDEX_W-1:0]    ret_in_index,
  output logic                  ret_out_valid,
  output logic [MODE_W-1:0]     ret_out_mode,
  output logic [PART_W-1:0]     ret_out_part,
  output logic [ENDPT_W-1:0]    ret_out_endpt,
  output logic [INDEX_W-1:0]    ret_out_index,

  input  logic                  ring_in_sdi,
  input  logic                  ring_in_shift,
  input  logic                  ring_in_update,
  output logic                  ring_out_sdi,
  output logic                  ring_out_shift,
  output logic                  ring_out_update,
  input  logic                  ring_ret_in_sdi,
  input  logic                  ring_ret_in_update,
  output logic                  ring_ret_out_sdi,
  output logic                  ring_ret_out_update,

  input  logic                  scan_en_in,
  output logic                  scan_en_out,
  // scan chains are stitched in the layout
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SCAN_CHAINS-1:0] scan_east_in,
  input  logic [SCAN_CHAINS-1:0] scan_west_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SCAN_CHAINS-1:0] scan_east_out,
  output logic [SCAN_CHAINS-1:0] scan_west_out
);

  logic                                  rst;
  logic                                  tex_valid;
  logic                                  tex_first;
  logic                                  tex_epoch;
  logic                                  tex_signed;
  logic [BEAT_W-1:0]                     tex_data;
  logic                                  ring_sdi;
  logic                                  ring_shift;
  logic                                  ring_update;
  logic [TILE_CFG_W-1:0]                 shadow;
  logic                                  stable;
  logic [TILE_CFG_W-1:0]                 config0;
  logic [TILE_CFG_W-1:0]                 config1;

  logic [3:0][15:0]                      masks;
  logic [3:0][3:0]                       anchors;

  logic                                  block_half;
  logic [2:0]                            block_beat;
  logic                                  write_half;
  logic [2:0]                            write_beat;
  logic                                  block_start;

  logic                                  box_read_half;
  logic [2:0]                            box_read_beat;
  logic [BEAT_W-1:0]                     box_read_data;
  logic                                  error_read_half;
  logic [3:0]                            error_read_slot;
  logic [TEXELS_PER_CYCLE*TEXEL_W-1:0]   error_read_data;

  logic                                  box_done;
  logic [1:0]                            box_part;
  logic                                  box_half;
  logic                                  box_signed;
  logic                                  box_epoch;
  logic [1:0][2:0][VALUE_W-1:0]          box_low;
  logic [1:0][2:0][VALUE_W-1:0]          box_high;
  logic [1:0][2:0][VALUE_W-1:0]          anchor_value;

  logic [1:0][1:0][2:0][VALUE_W-1:0]     unq_a;
  logic [1:0][1:0][2:0][VALUE_W-1:0]     delta;
  logic [1:0][1:0][33:0]                 length;
  logic [1:0][3:0][2:0][11:0]            endpoint_q;
  logic [1:0][MODE_W-1:0]                cand_mode;
  logic [1:0]                            cand_valid;
  logic                                  pass_start;
  logic [1:0]                            pass_part;
  logic                                  pass_half;
  logic                                  pass_signed;
  logic                                  pass_epoch;

  logic                                  result_valid;
  logic [1:0]                            result_part;
  logic [ERR_W-1:0]                      result_err;
  logic                                  result_cand_valid;
  logic [MODE_W-1:0]                     result_mode;
  logic [3:0][2:0][11:0]                 result_endpoint;
  logic [47:0]                           result_index;

  bce_tile_links u_links (
    .clk(clk),
    .ring_clk(ring_clk),
    .scan_en(scan_en_in),
    .rst_in(rst_in),
    .rst_out(rst_out),
    .rst(rst),
    .ring_rst_in(ring_rst_in),
    .ring_rst_out(ring_rst_out),
    .tex_in_valid(tex_in_valid),
    .tex_in_first(tex_in_first),
    .tex_in_epoch(tex_in_epoch),
    .tex_in_signed(tex_in_signed),
    .tex_in_data(tex_in_data),
    .tex_valid(tex_valid),
    .tex_first(tex_first),
    .tex_epoch(tex_epoch),
    .tex_signed(tex_signed),
    .tex_data(tex_data),
    .tex_out_valid(tex_out_valid),
    .tex_out_first(tex_out_first),
    .tex_out_epoch(tex_out_epoch),
    .tex_out_signed(tex_out_signed),
    .tex_out_data(tex_out_data),
    .ret_in_valid(ret_in_valid),
    .ret_in_mode(ret_in_mode),
    .ret_in_part(ret_in_part),
    .ret_in_endpt(ret_in_endpt),
    .ret_in_index(ret_in_index),
    .ret_out_valid(ret_out_valid),
    .ret_out_mode(ret_out_mode),
    .ret_out_part(ret_out_part),
    .ret_out_endpt(ret_out_endpt),
    .ret_out_index(ret_out_index),
    .ring_in_sdi(ring_in_sdi),
    .ring_in_shift(ring_in_shift),
    .ring_in_update(ring_in_update),
    .ring_sdi(ring_sdi),
    .ring_shift(ring_shift),
    .ring_update(ring_update),
    .ring_ret_in_sdi(ring_ret_in_sdi),
    .ring_ret_in_update(ring_ret_in_update),
    .ring_ret_out_sdi(ring_ret_out_sdi),
    .ring_ret_out_update(ring_ret_out_update)
  );

  assign ring_out_shift = ring_shift;
  assign ring_out_update = ring_update;

  // scan
  assign scan_en_out = scan_en_in;
  assign scan_east_out = '0;
  assign scan_west_out = '0;

  // configuration
  bce_ring_segment #(
    .WIDTH(TILE_CFG_W),
    .DEFAULT(TILE_CFG_DEFAULT)
  ) u_ring_segment (
    .ring_clk(ring_clk),
    .ring_rst(ring_rst_out),
    .shift(ring_shift),
    .update(ring_update),
    .sdi(ring_sdi),
    .sdo(ring_out_sdi),
    .shadow(shadow),
    .stable(stable)
  );

  bce_config_stage #(
    .WIDTH(TILE_CFG_W)
  ) u_config_stage (
    .clk(clk),
    .rst(rst),
    .shadow(shadow),
    .stable(stable),
    .epoch(tex_epoch),
    .active0(config0),
    .active1(config1)
  );

  // partition masks and region 1 anchors of partitions 4k to 4k+3
  for (genvar part = 0; part < 4; part++) begin : g_table
    assign masks[part] = partition_mask({tile_id, 2'(part)});
    assign anchors[part] = partition_anchor({tile_id, 2'(part)});
  end

  // block store write position; a block's half is its parity
  assign block_start = tex_valid && tex_first;
  assign write_half = tex_first ? !block_half : block_half;
  assign write_beat = tex_first ? 3'd0 : block_beat + 3'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      block_half <= 1'b0;
      block_beat <= '0;
    end else if (tex_valid) begin
      block_half <= write_half;
      block_beat <= write_beat;
    end
  end

  bce_block_store u_block_store (
    .clk(clk),
    .scan_en(scan_en_in),
    .write_valid(tex_valid),
    .write_half(write_half),
    .write_beat(write_beat),
    .write_data(tex_data),
    .box_half(box_read_half),
    .box_beat(box_read_beat),
    .box_data(box_read_data),
    .error_half(error_read_half),
    .error_slot(error_read_slot),
    .error_data(error_read_data)
  );

  bce_bounds u_bounds (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en_in),
    .start(block_start),
    .start_half(write_half),
    .start_signed(tex_signed),
    .start_epoch(tex_epoch),
    .masks(masks),
    .anchors(anchors),
    .read_half(box_read_half),
    .read_beat(box_read_beat),
    .read_data(box_read_data),
    .box_done(box_done),
    .box_part(box_part),
    .box_half(box_half),
    .box_signed(box_signed),
    .box_epoch(box_epoch),
    .box_low(box_low),
    .box_high(box_high),
    .anchor_value(anchor_value)
  );

  bce_quantizer u_quantizer (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en_in),
    .box_done(box_done),
    .box_part(box_part),
    .box_half(box_half),
    .box_signed(box_signed),
    .box_epoch(box_epoch),
    .box_low(box_low),
    .box_high(box_high),
    .anchor_value(anchor_value),
    .enables0(config0[13:0]),
    .enables1(config1[13:0]),
    .unq_a(unq_a),
    .delta(delta),
    .length(length),
    .endpoint_q(endpoint_q),
    .cand_mode(cand_mode),
    .cand_valid(cand_valid),
    .pass_start(pass_start),
    .pass_part(pass_part),
    .pass_half(pass_half),
    .pass_signed(pass_signed),
    .pass_epoch(pass_epoch)
  );

  bce_error_path u_error_path (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en_in),
    .pass_start(pass_start),
    .pass_part(pass_part),
    .pass_half(pass_half),
    .pass_signed(pass_signed),
    .pass_epoch(pass_epoch),
    .masks(masks),
    .anchors(anchors),
    .weights0(config0[25:14]),
    .weights1(config1[25:14]),
    .read_half(error_read_half),
    .read_slot(error_read_slot),
    .read_data(error_read_data),
    .unq_a(unq_a),
    .delta(delta),
    .length(length),
    .endpoint_q(endpoint_q),
    .cand_mode(cand_mode),
    .cand_valid(cand_valid),
    .result_valid(result_valid),
    .result_part(result_part),
    .result_err(result_err),
    .result_cand_valid(result_cand_valid),
    .result_mode(result_mode),
    .result_endpoint(result_endpoint),
    .result_index(result_index)
  );

  bce_tile_best u_best (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en_in),
    .tile_id(tile_id),
    .result_valid(result_valid),
    .result_part(result_part),
    .result_err(result_err),
    .result_cand_valid(result_cand_valid),
    .result_mode(result_mode),
    .result_endpoint(result_endpoint),
    .result_index(result_index),
    .cand_in_valid(cand_in_valid),
    .cand_in_err(cand_in_err),
    .cand_in_mode(cand_in_mode),
    .cand_in_part(cand_in_part),
    .cand_in_endpt(cand_in_endpt),
    .cand_in_index(cand_in_index),
    .cand_out_valid(cand_out_valid),
    .cand_out_err(cand_out_err),
    .cand_out_mode(cand_out_mode),
    .cand_out_part(cand_out_part),
    .cand_out_endpt(cand_out_endpt),
    .cand_out_index(cand_out_index)
  );

  // latency check: ages of the blocks whose candidate has not left yet
  logic [3:0]       wait_busy;
  logic [6:0]       wait_age [4];
  logic [1:0]       wait_head;
  logic [1:0]       wait_tail;
  logic [3:0]       wait_scored;
  logic [1:0]       score_tail;
  logic             last_result;

  assign last_result = result_valid && (result_part == 2'd3);

  always_ff @(posedge clk) begin
    if (rst_in) begin
      wait_busy <= '0;
      wait_head <= '0;
      wait_tail <= '0;
      wait_scored <= '0;
      score_tail <= '0;
    end else begin
      if (last_result) begin
        wait_scored[score_tail] <= 1'b1;
        score_tail <= score_tail + 2'd1;
      end
      for (int slot = 0; slot < 4; slot++) begin
        if (wait_busy[slot] && (wait_age[slot] != 7'h7f)) begin
          wait_age[slot] <= wait_age[slot] + 7'd1;
        end
      end
      if (cand_out_valid && wait_busy[wait_head]) begin
        wait_busy[wait_head] <= 1'b0;
        wait_head <= wait_head + 2'd1;
      end
      if (tex_in_valid && tex_in_first) begin
        wait_busy[wait_tail] <= 1'b1;
        wait_scored[wait_tail] <= 1'b0;
        wait_age[wait_tail] <= 7'd1;
        wait_tail <= wait_tail + 2'd1;
      end
    end
  end

  for (genvar slot = 0; slot < 4; slot++) begin : g_latency
    always_ff @(posedge clk) begin
      if (!rst_in) begin
        candidate_latency: assert (!wait_busy[slot] || (wait_age[slot] <= 7'(CAND_OUT_LIMIT)));
      end
    end
  end

  // the tile keeps one best, so the chain must bring each block's candidate on time
  always_ff @(posedge clk) begin
    if (!rst_in) begin
      chain_on_time: assert (!cand_in_valid || !wait_busy[wait_head] || (wait_age[wait_head] == 7'(CAND_IN_CYCLE)));
    end
  end

  // The chain compare reads the tile's best one cycle after the chain input loads, so the block's last
  // partition result must be in by then. The bench sees a late one only as a wrong block.
  always_ff @(posedge clk) begin
    if (!rst_in) begin
      last_result_on_time: assert (!cand_in_valid || !wait_busy[wait_head] || wait_scored[wait_head]
                                   || (last_result && (score_tail == wait_head)))
        else $error("partition 3 of a block reached the tile's best after its chain compare");
    end
  end

endmodule
