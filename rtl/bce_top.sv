module bce_top
  import bce_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         pix_valid,
  output logic         pix_ready,
  input  logic [63:0]  pix_data,
  input  logic [39:0]  pix_addr,
  input  logic         pix_signed,
  output logic         blk_valid,
  input  logic         blk_ready,
  output logic [127:0] blk_data,
  output logic [39:0]  blk_addr,
  input  logic         ring_sdi,
  input  logic         ring_shift,
  input  logic         ring_update,
  output logic         ring_sdo,
  input  logic         scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  logic                 rst;
  logic                 stream_rst;
  logic                 early_rst;
  logic                 hold;
  logic                 pixel_valid;
  logic [47:0]          pixel_data;
  logic [39:0]          tile_addr;
  logic                 tile_signed;
  logic                 pixel_taken;
  logic                 tile_start;
  logic                 addr_full;
  logic [39:0]          head_addr;
  logic                 tile_done;
  logic                 epoch;
  logic                 early_epoch;
  logic                 reading;
  logic                 first_read;
  logic                 block_write;
  logic [127:0]         block_data;
  logic                 read_request;
  logic                 read;
  logic [127:0]         read_data;
  logic [TOP_CFG_W-1:0] shadow;
  logic                 stable;
  logic                 ring_in_reset;
  logic                 update_toggle;
  logic                 configured;
  logic [TOP_CFG_W-1:0] active0;
  logic [TOP_CFG_W-1:0] active1;

  // tile row links, index k enters tile k
  // the east end of each chain is turned or left open
  /* verilator lint_off UNUSEDSIGNAL */
  logic [8:0]           tile_rst;
  logic [8:0]           tile_ring_rst;
  logic [8:0]           tex_valid;
  logic [8:0]           tex_first;
  logic [8:0]           tex_epoch;
  logic [8:0]           tex_signed;
  logic [BEAT_W-1:0]    tex_data [9];
  logic [8:0]           cand_valid;
  logic [ERR_W-1:0]     cand_err [9];
  logic [MODE_W-1:0]    cand_mode [9];
  logic [PART_W-1:0]    cand_part [9];
  logic [ENDPT_W-1:0]   cand_endpt [9];
  logic [INDEX_W-1:0]   cand_index [9];
  logic [8:0]           ret_valid;
  logic [MODE_W-1:0]    ret_mode [9];
  logic [PART_W-1:0]    ret_part [9];
  logic [ENDPT_W-1:0]   ret_endpt [9];
  logic [INDEX_W-1:0]   ret_index [9];
  logic [8:0]           ring_sdi_link;
  logic [8:0]           ring_shift_link;
  logic [8:0]           ring_update_link;
  logic [8:0]           ring_ret_sdi;
  logic [8:0]           ring_ret_update;
  logic [8:0]           tile_scan_en;
  logic [SCAN_CHAINS-1:0] scan_east [9];
  logic [SCAN_CHAINS-1:0] scan_west [9];
  /* verilator lint_on UNUSEDSIGNAL */

  // resets
  bce_sync u_reset_sync (
    .clk(clk),
    .d(~rst_n),
    .q(rst)
  );

  // the compute reset follows the texel stream registers into tile 0
  always_ff @(posedge clk) begin
    early_rst <= rst;
    stream_rst <= early_rst;
  end

  assign tile_rst[0] = stream_rst;

  // pixel port and feeder
  bce_pixel_port u_pixel_port (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .hold(hold),
    .pix_valid(pix_valid),
    .pix_ready(pix_ready),
    .pix_data(pix_data),
    .pix_addr(pix_addr),
    .pix_signed(pix_signed),
    .pixel_valid(pixel_valid),
    .pixel_data(pixel_data),
    .tile_addr(tile_addr),
    .tile_signed(tile_signed),
    .pixel_taken(pixel_taken)
  );

  bce_addr_fifo #(
    .DEPTH(10),
    .WIDTH(40)
  ) u_addr_fifo (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .push(tile_start),
    .push_data(tile_addr),
    .pop(tile_done),
    .head(head_addr),
    .full(addr_full)
  );

  bce_feeder u_feeder (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .pixel_valid(pixel_valid),
    .pixel_data(pixel_data),
    .tile_signed(tile_signed),
    .pixel_taken(pixel_taken),
    .tile_start(tile_start),
    .addr_full(addr_full),
    .credit_return(read),
    .epoch(epoch),
    .reading(reading),
    .first_read(first_read),
    .early_epoch(early_epoch),
    .tex_valid(tex_valid[0]),
    .tex_first(tex_first[0]),
    .tex_epoch(tex_epoch[0]),
    .tex_signed(tex_signed[0]),
    .tex_data(tex_data[0])
  );

  // configuration ring and epochs
  bce_ring_top u_ring (
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_sdi(ring_sdi),
    .ring_shift(ring_shift),
    .ring_update(ring_update),
    .ring_sdo(ring_sdo),
    .tile_ring_rst(tile_ring_rst[0]),
    .tile_ring_sdi(ring_sdi_link[0]),
    .tile_ring_shift(ring_shift_link[0]),
    .tile_ring_update(ring_update_link[0]),
    .tile_ret_sdi(ring_ret_sdi[0]),
    .tile_ret_update(ring_ret_update[0]),
    .shadow(shadow),
    .stable(stable),
    .in_reset(ring_in_reset),
    .update_toggle(update_toggle),
    .configured(configured)
  );

  bce_epoch u_epoch (
    .clk(clk),
    .rst(rst),
    .ring_in_reset(ring_in_reset),
    .update_toggle(update_toggle),
    .configured(configured),
    .reading(reading),
    .epoch(epoch),
    .hold(hold)
  );

  // fed one stage ahead of the stream, so a new active copy is in place at beat 0
  bce_config_stage #(
    .WIDTH(TOP_CFG_W)
  ) u_config (
    .clk(clk),
    .rst(early_rst),
    .shadow(shadow),
    .stable(stable),
    .epoch(early_epoch),
    .active0(active0),
    .active1(active1)
  );

  // one-region search, seeds the candidate chain
  bce_one_region u_one_region (
    .clk(clk),
    .rst(stream_rst),
    .scan_en(scan_en),
    .tex_valid(tex_valid[0]),
    .tex_first(tex_first[0]),
    .tex_epoch(tex_epoch[0]),
    .tex_signed(tex_signed[0]),
    .tex_data(tex_data[0]),
    .cfg_active0(active0),
    .cfg_active1(active1),
    .seed_valid(cand_valid[0]),
    .seed_err(cand_err[0]),
    .seed_mode(cand_mode[0]),
    .seed_part(cand_part[0]),
    .seed_endpt(cand_endpt[0]),
    .seed_index(cand_index[0])
  );

  // tile row
  bce_tile u_tile_0 (
    .clk(clk),
    .ring_clk(ring_clk),
    .tile_id(3'd0),
    .rst_in(tile_rst[0]),
    .rst_out(tile_rst[1]),
    .ring_rst_in(tile_ring_rst[0]),
    .ring_rst_out(tile_ring_rst[1]),
    .tex_in_valid(tex_valid[0]),
    .tex_in_first(tex_first[0]),
    .tex_in_epoch(tex_epoch[0]),
    .tex_in_signed(tex_signed[0]),
    .tex_in_data(tex_data[0]),
    .tex_out_valid(tex_valid[1]),
    .tex_out_first(tex_first[1]),
    .tex_out_epoch(tex_epoch[1]),
    .tex_out_signed(tex_signed[1]),
    .tex_out_data(tex_data[1]),
    .cand_in_valid(cand_valid[0]),
    .cand_in_err(cand_err[0]),
    .cand_in_mode(cand_mode[0]),
    .cand_in_part(cand_part[0]),
    .cand_in_endpt(cand_endpt[0]),
    .cand_in_index(cand_index[0]),
    .cand_out_valid(cand_valid[1]),
    .cand_out_err(cand_err[1]),
    .cand_out_mode(cand_mode[1]),
    .cand_out_part(cand_part[1]),
    .cand_out_endpt(cand_endpt[1]),
    .cand_out_index(cand_index[1]),
    .ret_in_valid(ret_valid[1]),
    .ret_in_mode(ret_mode[1]),
    .ret_in_part(ret_part[1]),
    .ret_in_endpt(ret_endpt[1]),
    .ret_in_index(ret_index[1]),
    .ret_out_valid(ret_valid[0]),
    .ret_out_mode(ret_mode[0]),
    .ret_out_part(ret_part[0]),
    .ret_out_endpt(ret_endpt[0]),
    .ret_out_index(ret_index[0]),
    .ring_in_sdi(ring_sdi_link[0]),
    .ring_in_shift(ring_shift_link[0]),
    .ring_in_update(ring_update_link[0]),
    .ring_out_sdi(ring_sdi_link[1]),
    .ring_out_shift(ring_shift_link[1]),
    .ring_out_update(ring_update_link[1]),
    .ring_ret_in_sdi(ring_ret_sdi[1]),
    .ring_ret_in_update(ring_ret_update[1]),
    .ring_ret_out_sdi(ring_ret_sdi[0]),
    .ring_ret_out_update(ring_ret_update[0]),
    .scan_en_in(tile_scan_en[0]),
    .scan_en_out(tile_scan_en[1]),
    .scan_east_in(scan_east[0]),
    .scan_east_out(scan_east[1]),
    .scan_west_in(scan_west[1]),
    .scan_west_out(scan_west[0])
  );

  bce_tile u_tile_1 (
    .clk(clk),
    .ring_clk(ring_clk),
    .tile_id(3'd1),
    .rst_in(tile_rst[1]),
    .rst_out(tile_rst[2]),
    .ring_rst_in(tile_ring_rst[1]),
    .ring_rst_out(tile_ring_rst[2]),
    .tex_in_valid(tex_valid[1]),
    .tex_in_first(tex_first[1]),
    .tex_in_epoch(tex_epoch[1]),
    .tex_in_signed(tex_signed[1]),
    .tex_in_data(tex_data[1]),
    .tex_out_valid(tex_valid[2]),
    .tex_out_first(tex_first[2]),
    .tex_out_epoch(tex_epoch[2]),
    .tex_out_signed(tex_signed[2]),
    .tex_out_data(tex_data[2]),
    .cand_in_valid(cand_valid[1]),
    .cand_in_err(cand_err[1]),
    .cand_in_mode(cand_mode[1]),
    .cand_in_part(cand_part[1]),
    .cand_in_endpt(cand_endpt[1]),
    .cand_in_index(cand_index[1]),
    .cand_out_valid(cand_valid[2]),
    .cand_out_err(cand_err[2]),
    .cand_out_mode(cand_mode[2]),
    .cand_out_part(cand_part[2]),
    .cand_out_endpt(cand_endpt[2]),
    .cand_out_index(cand_index[2]),
    .ret_in_valid(ret_valid[2]),
    .ret_in_mode(ret_mode[2]),
    .ret_in_part(ret_part[2]),
    .ret_in_endpt(ret_endpt[2]),
    .ret_in_index(ret_index[2]),
    .ret_out_valid(ret_valid[1]),
    .ret_out_mode(ret_mode[1]),
    .ret_out_part(ret_part[1]),
    .ret_out_endpt(ret_endpt[1]),
    .ret_out_index(ret_index[1]),
    .ring_in_sdi(ring_sdi_link[1]),
    .ring_in_shift(ring_shift_link[1]),
    .ring_in_update(ring_update_link[1]),
    .ring_out_sdi(ring_sdi_link[2]),
    .ring_out_shift(ring_shift_link[2]),
    .ring_out_update(ring_update_link[2]),
    .ring_ret_in_sdi(ring_ret_sdi[2]),
    .ring_ret_in_update(ring_ret_update[2]),
    .ring_ret_out_sdi(ring_ret_sdi[1]),
    .ring_ret_out_update(ring_ret_update[1]),
    .scan_en_in(tile_scan_en[1]),
    .scan_en_out(tile_scan_en[2]),
    .scan_east_in(scan_east[1]),
    .scan_east_out(scan_east[2]),
    .scan_west_in(scan_west[2]),
    .scan_west_out(scan_west[1])
  );

  bce_tile u_tile_2 (
    .clk(clk),
    .ring_clk(ring_clk),
    .tile_id(3'd2),
    .rst_in(tile_rst[2]),
    .rst_out(tile_rst[3]),
    .ring_rst_in(tile_ring_rst[2]),
    .ring_rst_out(tile_ring_rst[3]),
    .tex_in_valid(tex_valid[2]),
    .tex_in_first(tex_first[2]),
    .tex_in_epoch(tex_epoch[2]),
    .tex_in_signed(tex_signed[2]),
    .tex_in_data(tex_data[2]),
    .tex_out_valid(tex_valid[3]),
    .tex_out_first(tex_first[3]),
    .tex_out_epoch(tex_epoch[3]),
    .tex_out_signed(tex_signed[3]),
    .tex_out_data(tex_data[3]),
    .cand_in_valid(cand_valid[2]),
    .cand_in_err(cand_err[2]),
    .cand_in_mode(cand_mode[2]),
    .cand_in_part(cand_part[2]),
    .cand_in_endpt(cand_endpt[2]),
    .cand_in_index(cand_index[2]),
    .cand_out_valid(cand_valid[3]),
    .cand_out_err(cand_err[3]),
    .cand_out_mode(cand_mode[3]),
    .cand_out_part(cand_part[3]),
    .cand_out_endpt(cand_endpt[3]),
    .cand_out_index(cand_index[3]),
    .ret_in_valid(ret_valid[3]),
    .ret_in_mode(ret_mode[3]),
    .ret_in_part(ret_part[3]),
    .ret_in_endpt(ret_endpt[3]),
    .ret_in_index(ret_index[3]),
    .ret_out_valid(ret_valid[2]),
    .ret_out_mode(ret_mode[2]),
    .ret_out_part(ret_part[2]),
    .ret_out_endpt(ret_endpt[2]),
    .ret_out_index(ret_index[2]),
    .ring_in_sdi(ring_sdi_link[2]),
    .ring_in_shift(ring_shift_link[2]),
    .ring_in_update(ring_update_link[2]),
    .ring_out_sdi(ring_sdi_link[3]),
    .ring_out_shift(ring_shift_link[3]),
    .ring_out_update(ring_update_link[3]),
    .ring_ret_in_sdi(ring_ret_sdi[3]),
    .ring_ret_in_update(ring_ret_update[3]),
    .ring_ret_out_sdi(ring_ret_sdi[2]),
    .ring_ret_out_update(ring_ret_update[2]),
    .scan_en_in(tile_scan_en[2]),
    .scan_en_out(tile_scan_en[3]),
    .scan_east_in(scan_east[2]),
    .scan_east_out(scan_east[3]),
    .scan_west_in(scan_west[3]),
    .scan_west_out(scan_west[2])
  );

  bce_tile u_tile_3 (
    .clk(clk),
    .ring_clk(ring_clk),
    .tile_id(3'd3),
    .rst_in(tile_rst[3]),
    .rst_out(tile_rst[4]),
    .ring_rst_in(tile_ring_rst[3]),
    .ring_rst_out(tile_ring_rst[4]),
    .tex_in_valid(tex_valid[3]),
    .tex_in_first(tex_first[3]),
    .tex_in_epoch(tex_epoch[3]),
    .tex_in_signed(tex_signed[3]),
    .tex_in_data(tex_data[3]),
    .tex_out_valid(tex_valid[4]),
    .tex_out_first(tex_first[4]),
    .tex_out_epoch(tex_epoch[4]),
    .tex_out_signed(tex_signed[4]),
    .tex_out_data(tex_data[4]),
    .cand_in_valid(cand_valid[3]),
    .cand_in_err(cand_err[3]),
    .cand_in_mode(cand_mode[3]),
    .cand_in_part(cand_part[3]),
    .cand_in_endpt(cand_endpt[3]),
    .cand_in_index(cand_index[3]),
    .cand_out_valid(cand_valid[4]),
    .cand_out_err(cand_err[4]),
    .cand_out_mode(cand_mode[4]),
    .cand_out_part(cand_part[4]),
    .cand_out_endpt(cand_endpt[4]),
    .cand_out_index(cand_index[4]),
    .ret_in_valid(ret_valid[4]),
    .ret_in_mode(ret_mode[4]),
    .ret_in_part(ret_part[4]),
    .ret_in_endpt(ret_endpt[4]),
    .ret_in_index(ret_index[4]),
    .ret_out_valid(ret_valid[3]),
    .ret_out_mode(ret_mode[3]),
    .ret_out_part(ret_part[3]),
    .ret_out_endpt(ret_endpt[3]),
    .ret_out_index(ret_index[3]),
    .ring_in_sdi(ring_sdi_link[3]),
    .ring_in_shift(ring_shift_link[3]),
    .ring_in_update(ring_update_link[3]),
    .ring_out_sdi(ring_sdi_link[4]),
    .ring_out_shift(ring_shift_link[4]),
    .ring_out_update(ring_update_link[4]),
    .ring_ret_in_sdi(ring_ret_sdi[4]),
    .ring_ret_in_update(ring_ret_update[4]),
    .ring_ret_out_sdi(ring_ret_sdi[3]),
    .ring_ret_out_update(ring_ret_update[3]),
    .scan_en_in(tile_scan_en[3]),
    .scan_en_out(tile_scan_en[4]),
    .scan_east_in(scan_east[3]),
    .scan_east_out(scan_east[4]),
    .scan_west_in(scan_west[4]),
    .scan_west_out(scan_west[3])
  );

  bce_tile u_tile_4 (
    .clk(clk),
    .ring_clk(ring_clk),
    .tile_id(3'd4),
    .rst_in(tile_rst[4]),
    .rst_out(tile_rst[5]),
    .ring_rst_in(tile_ring_rst[4]),
    .ring_rst_out(tile_ring_rst[5]),
    .tex_in_valid(tex_valid[4]),
    .tex_in_first(tex_first[4]),
    .tex_in_epoch(tex_epoch[4]),
    .tex_in_signed(tex_signed[4]),
    .tex_in_data(tex_data[4]),
    .tex_out_valid(tex_valid[5]),
    .tex_out_first(tex_first[5]),
    .tex_out_epoch(tex_epoch[5]),
    .tex_out_signed(tex_signed[5]),
    .tex_out_data(tex_data[5]),
    .cand_in_valid(cand_valid[4]),
    .cand_in_err(cand_err[4]),
    .cand_in_mode(cand_mode[4]),
    .cand_in_part(cand_part[4]),
    .cand_in_endpt(cand_endpt[4]),
    .cand_in_index(cand_index[4]),
    .cand_out_valid(cand_valid[5]),
    .cand_out_err(cand_err[5]),
    .cand_out_mode(cand_mode[5]),
    .cand_out_part(cand_part[5]),
    .cand_out_endpt(cand_endpt[5]),
    .cand_out_index(cand_index[5]),
    .ret_in_valid(ret_valid[5]),
    .ret_in_mode(ret_mode[5]),
    .ret_in_part(ret_part[5]),
    .ret_in_endpt(ret_endpt[5]),
    .ret_in_index(ret_index[5]),
    .ret_out_valid(ret_valid[4]),
    .ret_out_mode(ret_mode[4]),
    .ret_out_part(ret_part[4]),
    .ret_out_endpt(ret_endpt[4]),
    .ret_out_index(ret_index[4]),
    .ring_in_sdi(ring_sdi_link[4]),
    .ring_in_shift(ring_shift_link[4]),
    .ring_in_update(ring_update_link[4]),
    .ring_out_sdi(ring_sdi_link[5]),
    .ring_out_shift(ring_shift_link[5]),
    .ring_out_update(ring_update_link[5]),
    .ring_ret_in_sdi(ring_ret_sdi[5]),
    .ring_ret_in_update(ring_ret_update[5]),
    .ring_ret_out_sdi(ring_ret_sdi[4]),
    .ring_ret_out_update(ring_ret_update[4]),
    .scan_en_in(tile_scan_en[4]),
    .scan_en_out(tile_scan_en[5]),
    .scan_east_in(scan_east[4]),
    .scan_east_out(scan_east[5]),
    .scan_west_in(scan_west[5]),
    .scan_west_out(scan_west[4])
  );

  bce_tile u_tile_5 (
    .clk(clk),
    .ring_clk(ring_clk),
    .tile_id(3'd5),
    .rst_in(tile_rst[5]),
    .rst_out(tile_rst[6]),
    .ring_rst_in(tile_ring_rst[5]),
    .ring_rst_out(tile_ring_rst[6]),
    .tex_in_valid(tex_valid[5]),
    .tex_in_first(tex_first[5]),
    .tex_in_epoch(tex_epoch[5]),
    .tex_in_signed(tex_signed[5]),
    .tex_in_data(tex_data[5]),
    .tex_out_valid(tex_valid[6]),
    .tex_out_first(tex_first[6]),
    .tex_out_epoch(tex_epoch[6]),
    .tex_out_signed(tex_signed[6]),
    .tex_out_data(tex_data[6]),
    .cand_in_valid(cand_valid[5]),
    .cand_in_err(cand_err[5]),
    .cand_in_mode(cand_mode[5]),
    .cand_in_part(cand_part[5]),
    .cand_in_endpt(cand_endpt[5]),
    .cand_in_index(cand_index[5]),
    .cand_out_valid(cand_valid[6]),
    .cand_out_err(cand_err[6]),
    .cand_out_mode(cand_mode[6]),
    .cand_out_part(cand_part[6]),
    .cand_out_endpt(cand_endpt[6]),
    .cand_out_index(cand_index[6]),
    .ret_in_valid(ret_valid[6]),
    .ret_in_mode(ret_mode[6]),
    .ret_in_part(ret_part[6]),
    .ret_in_endpt(ret_endpt[6]),
    .ret_in_index(ret_index[6]),
    .ret_out_valid(ret_valid[5]),
    .ret_out_mode(ret_mode[5]),
    .ret_out_part(ret_part[5]),
    .ret_out_endpt(ret_endpt[5]),
    .ret_out_index(ret_index[5]),
    .ring_in_sdi(ring_sdi_link[5]),
    .ring_in_shift(ring_shift_link[5]),
    .ring_in_update(ring_update_link[5]),
    .ring_out_sdi(ring_sdi_link[6]),
    .ring_out_shift(ring_shift_link[6]),
    .ring_out_update(ring_update_link[6]),
    .ring_ret_in_sdi(ring_ret_sdi[6]),
    .ring_ret_in_update(ring_ret_update[6]),
    .ring_ret_out_sdi(ring_ret_sdi[5]),
    .ring_ret_out_update(ring_ret_update[5]),
    .scan_en_in(tile_scan_en[5]),
    .scan_en_out(tile_scan_en[6]),
    .scan_east_in(scan_east[5]),
    .scan_east_out(scan_east[6]),
    .scan_west_in(scan_west[6]),
    .scan_west_out(scan_west[5])
  );

  bce_tile u_tile_6 (
    .clk(clk),
    .ring_clk(ring_clk),
    .tile_id(3'd6),
    .rst_in(tile_rst[6]),
    .rst_out(tile_rst[7]),
    .ring_rst_in(tile_ring_rst[6]),
    .ring_rst_out(tile_ring_rst[7]),
    .tex_in_valid(tex_valid[6]),
    .tex_in_first(tex_first[6]),
    .tex_in_epoch(tex_epoch[6]),
    .tex_in_signed(tex_signed[6]),
    .tex_in_data(tex_data[6]),
    .tex_out_valid(tex_valid[7]),
    .tex_out_first(tex_first[7]),
    .tex_out_epoch(tex_epoch[7]),
    .tex_out_signed(tex_signed[7]),
    .tex_out_data(tex_data[7]),
    .cand_in_valid(cand_valid[6]),
    .cand_in_err(cand_err[6]),
    .cand_in_mode(cand_mode[6]),
    .cand_in_part(cand_part[6]),
    .cand_in_endpt(cand_endpt[6]),
    .cand_in_index(cand_index[6]),
    .cand_out_valid(cand_valid[7]),
    .cand_out_err(cand_err[7]),
    .cand_out_mode(cand_mode[7]),
    .cand_out_part(cand_part[7]),
    .cand_out_endpt(cand_endpt[7]),
    .cand_out_index(cand_index[7]),
    .ret_in_valid(ret_valid[7]),
    .ret_in_mode(ret_mode[7]),
    .ret_in_part(ret_part[7]),
    .ret_in_endpt(ret_endpt[7]),
    .ret_in_index(ret_index[7]),
    .ret_out_valid(ret_valid[6]),
    .ret_out_mode(ret_mode[6]),
    .ret_out_part(ret_part[6]),
    .ret_out_endpt(ret_endpt[6]),
    .ret_out_index(ret_index[6]),
    .ring_in_sdi(ring_sdi_link[6]),
    .ring_in_shift(ring_shift_link[6]),
    .ring_in_update(ring_update_link[6]),
    .ring_out_sdi(ring_sdi_link[7]),
    .ring_out_shift(ring_shift_link[7]),
    .ring_out_update(ring_update_link[7]),
    .ring_ret_in_sdi(ring_ret_sdi[7]),
    .ring_ret_in_update(ring_ret_update[7]),
    .ring_ret_out_sdi(ring_ret_sdi[6]),
    .ring_ret_out_update(ring_ret_update[6]),
    .scan_en_in(tile_scan_en[6]),
    .scan_en_out(tile_scan_en[7]),
    .scan_east_in(scan_east[6]),
    .scan_east_out(scan_east[7]),
    .scan_west_in(scan_west[7]),
    .scan_west_out(scan_west[6])
  );

  bce_tile u_tile_7 (
    .clk(clk),
    .ring_clk(ring_clk),
    .tile_id(3'd7),
    .rst_in(tile_rst[7]),
    .rst_out(tile_rst[8]),
    .ring_rst_in(tile_ring_rst[7]),
    .ring_rst_out(tile_ring_rst[8]),
    .tex_in_valid(tex_valid[7]),
    .tex_in_first(tex_first[7]),
    .tex_in_epoch(tex_epoch[7]),
    .tex_in_signed(tex_signed[7]),
    .tex_in_data(tex_data[7]),
    .tex_out_valid(tex_valid[8]),
    .tex_out_first(tex_first[8]),
    .tex_out_epoch(tex_epoch[8]),
    .tex_out_signed(tex_signed[8]),
    .tex_out_data(tex_data[8]),
    .cand_in_valid(cand_valid[7]),
    .cand_in_err(cand_err[7]),
    .cand_in_mode(cand_mode[7]),
    .cand_in_part(cand_part[7]),
    .cand_in_endpt(cand_endpt[7]),
    .cand_in_index(cand_index[7]),
    .cand_out_valid(cand_valid[8]),
    .cand_out_err(cand_err[8]),
    .cand_out_mode(cand_mode[8]),
    .cand_out_part(cand_part[8]),
    .cand_out_endpt(cand_endpt[8]),
    .cand_out_index(cand_index[8]),
    .ret_in_valid(ret_valid[8]),
    .ret_in_mode(ret_mode[8]),
    .ret_in_part(ret_part[8]),
    .ret_in_endpt(ret_endpt[8]),
    .ret_in_index(ret_index[8]),
    .ret_out_valid(ret_valid[7]),
    .ret_out_mode(ret_mode[7]),
    .ret_out_part(ret_part[7]),
    .ret_out_endpt(ret_endpt[7]),
    .ret_out_index(ret_index[7]),
    .ring_in_sdi(ring_sdi_link[7]),
    .ring_in_shift(ring_shift_link[7]),
    .ring_in_update(ring_update_link[7]),
    .ring_out_sdi(ring_sdi_link[8]),
    .ring_out_shift(ring_shift_link[8]),
    .ring_out_update(ring_update_link[8]),
    .ring_ret_in_sdi(ring_ret_sdi[8]),
    .ring_ret_in_update(ring_ret_update[8]),
    .ring_ret_out_sdi(ring_ret_sdi[7]),
    .ring_ret_out_update(ring_ret_update[7]),
    .scan_en_in(tile_scan_en[7]),
    .scan_en_out(tile_scan_en[8]),
    .scan_east_in(scan_east[7]),
    .scan_east_out(scan_east[8]),
    .scan_west_in(scan_west[8]),
    .scan_west_out(scan_west[7])
  );
  // east end turns
  assign ret_valid[8] = cand_valid[8];
  assign ret_mode[8] = cand_mode[8];
  assign ret_part[8] = cand_part[8];
  assign ret_endpt[8] = cand_endpt[8];
  assign ret_index[8] = cand_index[8];
  assign ring_ret_sdi[8] = ring_sdi_link[8];
  assign ring_ret_update[8] = ring_update_link[8];
  assign scan_west[8] = scan_east[8];

  // scan chains are stitched in layout
  assign tile_scan_en[0] = scan_en;
  assign scan_east[0] = scan_in;
  assign scan_out = '0;

  // packer and output side
  bce_packer u_packer (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .ret_valid(ret_valid[0]),
    .ret_mode(ret_mode[0]),
    .ret_part(ret_part[0]),
    .ret_endpt(ret_endpt[0]),
    .ret_index(ret_index[0]),
    .block_valid(block_write),
    .block_data(block_data)
  );

  bce_output_buffer u_output_buffer (
    .clk(clk),
    .rst(rst),
    .write(block_write),
    .write_data(block_data),
    .read_request(read_request),
    .read(read),
    .read_data(read_data)
  );

  bce_block_port u_block_port (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .read_request(read_request),
    .read(read),
    .read_data(read_data),
    .tile_addr(head_addr),
    .tile_done(tile_done),
    .blk_valid(blk_valid),
    .blk_ready(blk_ready),
    .blk_data(blk_data),
    .blk_addr(blk_addr)
  );

  // block latency, first input read to output buffer write
  logic [7:0] cycle;
  logic [7:0] read_stamp [8];
  logic [2:0] read_index;
  logic [2:0] write_index;

  always_ff @(posedge clk) begin
    if (rst) begin
      cycle <= '0;
      read_index <= '0;
      write_index <= '0;
    end else begin
      cycle <= cycle + 8'd1;
      if (first_read) begin
        read_stamp[read_index] <= cycle;
        read_index <= read_index + 3'd1;
      end
      if (block_write) begin
        write_index <= write_index + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst) begin
      if (read_index != write_index) begin
        assert (8'(cycle - read_stamp[write_index]) <= 8'(BLOCK_LATENCY_LIMIT)) else $error("block latency over %0d cycles", BLOCK_LATENCY_LIMIT);
      end
      assert (!block_write || read_index != write_index) else $error("block written without a read");
    end
  end

  // each tile's epoch is the top's, two register stages later a tile
  for (genvar tile = 1; tile <= 8; tile++) begin : g_epoch_check
    tile_epoch: assert property (@(posedge clk) disable iff (rst !== 1'b0) tex_epoch[tile] == $past(tex_epoch[0], 2 * tile));
  end

endmodule
