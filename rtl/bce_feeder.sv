module bce_feeder
  import bce_pkg::*;
(
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,
  input  logic              pixel_valid,
  input  logic [47:0]       pixel_data,
  input  logic              tile_signed,
  output logic              pixel_taken,
  output logic              tile_start,
  input  logic              addr_full,
  input  logic              credit_return,
  input  logic              epoch,
  output logic              reading,
  output logic              first_read,
  output logic              early_epoch,
  output logic              tex_valid,
  output logic              tex_first,
  output logic              tex_epoch,
  output logic              tex_signed,
  output logic [BEAT_W-1:0] tex_data
);

  localparam int GAP_W = $clog2(BLOCK_INTERVAL);

  logic             write_buffer;
  logic [7:0]       write_count;
  logic [1:0]       tile_ready;
  logic [1:0]       buffer_signed;
  logic             read_buffer;
  logic [2:0]       beat;
  logic [3:0]       block;
  logic [GAP_W-1:0] gap;
  logic [7:0]       credits;
  logic             issue;
  logic             last_beat;
  logic [6:0]       write_addr;
  logic [6:0]       read_addr;
  logic [63:0]      rdata [2][2];
  logic             stage_valid;
  logic             stage_first;
  logic             stage_signed;
  logic             stage_buffer;
  logic             tex_clk;

  // write side
  assign pixel_taken = pixel_valid && !tile_ready[write_buffer] && !(write_count == 8'd0 && addr_full);
  assign tile_start = pixel_taken && (write_count == 8'd0);
  assign write_addr = {write_count[7:4], write_count[3:1]};

  always_ff @(posedge clk) begin
    if (rst) begin
      write_buffer <= 1'b0;
      write_count <= '0;
    end else if (pixel_taken) begin
      write_count <= write_count + 8'd1;
      if (write_count == 8'd255) begin
        write_buffer <= ~write_buffer;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (tile_start) begin
      buffer_signed[write_buffer] <= tile_signed;
    end
  end

  // a tile is complete in its buffer until its last beat has been read
  for (genvar b = 0; b < 2; b++) begin : g_ready
    always_ff @(posedge clk) begin
      if (rst) begin
        tile_ready[b] <= 1'b0;
      end else if (pixel_taken && write_count == 8'd255 && write_buffer == b[0]) begin
        tile_ready[b] <= 1'b1;
      end else if (last_beat && block == 4'd15 && read_buffer == b[0]) begin
        tile_ready[b] <= 1'b0;
      end
    end
  end

  // block issue
  assign issue = !reading && tile_ready[read_buffer] && (credits != 8'd0) && (gap == '0);
  assign last_beat = reading && (beat == 3'd7);

  always_ff @(posedge clk) begin
    if (rst) begin
      reading <= 1'b0;
      beat <= '0;
      block <= '0;
      read_buffer <= 1'b0;
      gap <= '0;
    end else begin
      if (issue) begin
        reading <= 1'b1;
        gap <= GAP_W'(BLOCK_INTERVAL - 1);
      end else if (gap != '0) begin
        gap <= gap - 1'b1;
      end
      if (reading) begin
        beat <= beat + 3'd1;
      end
      if (last_beat) begin
        reading <= 1'b0;
        block <= block + 4'd1;
        if (block == 4'd15) begin
          read_buffer <= ~read_buffer;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      credits <= 8'd128;
    end else if (issue && !credit_return) begin
      credits <= credits - 8'd1;
    end else if (!issue && credit_return) begin
      credits <= credits + 8'd1;
    end
  end

  assign first_read = reading && (beat == 3'd0);
  assign read_addr = {block[3:2], beat[2:1], block[1:0], beat[0]};

  // input buffers, bank = column parity
  for (genvar b = 0; b < 2; b++) begin : g_buffer
    for (genvar k = 0; k < 2; k++) begin : g_bank
      logic read_select;
      logic write_select;

      assign read_select = reading && (read_buffer == b[0]);
      assign write_select = pixel_taken && (write_buffer == b[0]) && (write_count[0] == k[0]);

      bce_sram_128x64 u_sram (
        .clk(clk),
        .ce(read_select | write_select),
        .we(write_select),
        .addr(read_select ? read_addr : write_addr),
        .wdata({16'd0, pixel_data}),
        .rdata(rdata[b][k])
      );
    end
  end

  // texel stream
  always_ff @(posedge clk) begin
    stage_valid <= reading;
    stage_first <= first_read;
    early_epoch <= epoch;
    stage_signed <= buffer_signed[read_buffer];
    stage_buffer <= read_buffer;
    tex_valid <= stage_valid;
    tex_first <= stage_first;
    tex_epoch <= early_epoch;
    tex_signed <= stage_signed;
  end

  bce_clock_gate u_tex_gate (
    .clk(clk),
    .enable(stage_valid),
    .test_enable(scan_en),
    .gated_clk(tex_clk)
  );

  always_ff @(posedge tex_clk) begin
    tex_data <= {rdata[stage_buffer][1][47:0], rdata[stage_buffer][0][47:0]};
  end

endmodule
