module bce_block_port (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  output logic         read_request,
  input  logic         read,
  input  logic [127:0] read_data,
  input  logic [39:0]  tile_addr,
  output logic         tile_done,
  output logic         blk_valid,
  input  logic         blk_ready,
  output logic [127:0] blk_data,
  output logic [39:0]  blk_addr
);

  logic         arriving;
  logic [39:0]  arriving_addr;
  logic [3:0]   block;
  logic         pop;
  logic         spare_valid;
  logic [127:0] spare_data;
  logic [39:0]  spare_addr;
  logic         head_load;
  logic         spare_load;
  logic         addr_clk;
  logic         head_clk;
  logic         spare_clk;

  // address rebuild, blocks leave in raster order
  assign tile_done = read && (block == 4'd15);

  always_ff @(posedge clk) begin
    if (rst) begin
      block <= '0;
      arriving <= 1'b0;
    end else begin
      arriving <= read;
      if (read) begin
        block <= block + 4'd1;
      end
    end
  end

  bce_clock_gate u_addr_gate (
    .clk(clk),
    .enable(read),
    .test_enable(scan_en),
    .gated_clk(addr_clk)
  );

  always_ff @(posedge addr_clk) begin
    arriving_addr <= tile_addr + {32'd0, block, 4'd0};
  end

  // two-entry skid buffer, outputs from flops
  assign pop = blk_valid & blk_ready;
  assign read_request = !arriving && !(blk_valid && spare_valid);
  assign head_load = !blk_valid || pop;
  assign spare_load = arriving && blk_valid && !pop && !spare_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      blk_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      if (head_load) begin
        blk_valid <= spare_valid | arriving;
      end
      if (head_load && spare_valid) begin
        spare_valid <= 1'b0;
      end else if (spare_load) begin
        spare_valid <= 1'b1;
      end
    end
  end

  bce_clock_gate u_head_gate (
    .clk(clk),
    .enable(head_load && (spare_valid || arriving)),
    .test_enable(scan_en),
    .gated_clk(head_clk)
  );

  always_ff @(posedge head_clk) begin
    if (spare_valid) begin
      blk_data <= spare_data;
      blk_addr <= spare_addr;
    end else begin
      blk_data <= read_data;
      blk_addr <= arriving_addr;
    end
  end

  bce_clock_gate u_spare_gate (
    .clk(clk),
    .enable(spare_load),
    .test_enable(scan_en),
    .gated_clk(spare_clk)
  );

  always_ff @(posedge spare_clk) begin
    spare_data <= read_data;
    spare_addr <= arriving_addr;
  end

endmodule
