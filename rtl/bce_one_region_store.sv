module bce_one_region_store (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         shift,
  input  logic         recirculate,
  input  logic [101:0] pair_in,
  output logic [101:0] head,
  output logic [101:0] tail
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

endmodule
