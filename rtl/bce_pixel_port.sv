module bce_pixel_port (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        hold,
  input  logic        pix_valid,
  output logic        pix_ready,
  // alpha is dropped
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0] pix_data,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [39:0] pix_addr,
  input  logic        pix_signed,
  output logic        pixel_valid,
  output logic [47:0] pixel_data,
  output logic [39:0] tile_addr,
  output logic        tile_signed,
  input  logic        pixel_taken
);

  logic        accept;
  logic        write_pointer;
  logic        read_pointer;
  logic [1:0]  count;
  logic [1:0]  count_next;
  logic [7:0]  accept_count;
  logic [1:0]  entry_clk;
  logic        descriptor_clk;

  assign accept = pix_valid & pix_ready;

  // two-entry skid buffer
  always_comb begin
    count_next = count;
    if (accept && !pixel_taken) begin
      count_next = count + 2'd1;
    end else if (!accept && pixel_taken) begin
      count_next = count - 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      count <= '0;
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      pix_ready <= 1'b0;
    end else begin
      count <= count_next;
      write_pointer <= write_pointer ^ accept;
      read_pointer <= read_pointer ^ pixel_taken;
      pix_ready <= (count_next != 2'd2) & ~hold;
    end
  end

  for (genvar i = 0; i < 2; i++) begin : g_entry
    bce_clock_gate u_gate (
      .clk(clk),
      .enable(accept && (write_pointer == i[0])),
      .test_enable(scan_en),
      .gated_clk(entry_clk[i])
    );

    logic [47:0] data;

    always_ff @(posedge entry_clk[i]) begin
      data <= pix_data[47:0];
    end
  end

  assign pixel_valid = count != 2'd0;
  assign pixel_data = read_pointer ? g_entry[1].data : g_entry[0].data;

  // tile descriptor, sampled with pixel 0
  always_ff @(posedge clk) begin
    if (rst) begin
      accept_count <= '0;
    end else if (accept) begin
      accept_count <= accept_count + 8'd1;
    end
  end

  bce_clock_gate u_descriptor_gate (
    .clk(clk),
    .enable(accept && (accept_count == 8'd0)),
    .test_enable(scan_en),
    .gated_clk(descriptor_clk)
  );

  always_ff @(posedge descriptor_clk) begin
    tile_addr <= pix_addr;
    tile_signed <= pix_signed;
  end

endmodule
