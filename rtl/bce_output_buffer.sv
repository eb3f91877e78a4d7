module bce_output_buffer (
  input  logic         clk,
  input  logic         rst,
  input  logic         write,
  input  logic [127:0] write_data,
  input  logic         read_request,
  output logic         read,
  output logic [127:0] read_data
);

  logic [6:0] write_pointer;
  logic [6:0] read_pointer;
  logic [7:0] count;
  logic [6:0] addr;

  // packer writes have priority because nothing after the feeder can stall
  assign read = read_request && (count != 8'd0) && !write;
  assign addr = write ? write_pointer : read_pointer;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (write) begin
        write_pointer <= write_pointer + 7'd1;
      end
      if (read) begin
        read_pointer <= read_pointer + 7'd1;
      end
      if (write && !read) begin
        count <= count + 8'd1;
      end else if (!write && read) begin
        count <= count - 8'd1;
      end
    end
  end

  for (genvar k = 0; k < 2; k++) begin : g_half
    bce_sram_128x64 u_sram (
      .clk(clk),
      .ce(write | read),
      .we(write),
      .addr(addr),
      .wdata(write_data[k * 64 +: 64]),
      .rdata(read_data[k * 64 +: 64])
    );
  end

  // the credits of the feeder keep the buffer from overflowing
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(write && count == 8'd128)) else $error("output buffer overflow");
    end
  end

endmodule
