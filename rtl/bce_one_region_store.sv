module bce_one_region_store
  import bce_pkg::*;
#(
  parameter int LAG = 7
) (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         shift,
  input  logic         recirculate,
  input  logic [101:0] pair_in,
  output logic [101:0] head,
  output logic [101:0] tail,
  output logic [101:0] revisit
);

  logic              store_clk;
  logic [7:0][101:0] entries;

  bce_clock_gate u_gate (
    .clk(clk),
    .enable(shift),
    .test_enable(scan_en),
    .gated_clk(store_clk)
  );

  // entry 0 holds the oldest pair
  always_ff @(posedge store_clk) begin
    entries[7] <= recirculate ? entries[0] : pair_in;
    for (int i = 0; i < 7; i++)
      entries[i] <= entries[i + 1];
  end

  assign head = entries[0];
  assign tail = entries[7];

  // During the pass the store rotates, so a texel read again LAG cycles after its
  // first read sits at a fixed entry. At one texel a cycle the store moves after
  // every odd item, and the even and odd texels come from neighbouring entries.
  if (TEXELS_PER_CYCLE == 2) begin : g_two
    assign revisit = entries[(8 - LAG % 8) % 8];
  end else begin : g_one
    assign revisit = {entries[(8 - (LAG + 1) / 2 % 8) % 8][101:51], entries[(8 - (LAG - 1) / 2 % 8) % 8][50:0]};
  end

endmodule
