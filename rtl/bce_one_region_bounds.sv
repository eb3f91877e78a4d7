module bce_one_region_bounds (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         update,
  input  logic         first,
  input  logic [101:0] pair,
  output logic [50:0]  low,
  output logic [50:0]  high
);

  logic bounds_clk;

  bce_clock_gate u_gate (
    .clk(clk),
    .enable(update),
    .test_enable(scan_en),
    .gated_clk(bounds_clk)
  );

  for (genvar c = 0; c < 3; c++) begin : g_channel
    logic signed [16:0] even;
    logic signed [16:0] odd;
    logic signed [16:0] low_value;
    logic signed [16:0] high_value;
    logic               odd_greater;
    logic               even_below;
    logic               odd_below;
    logic               even_above;
    logic               odd_above;

    assign even = pair[17*c +: 17];
    assign odd = pair[51 + 17*c +: 17];

    // all five comparisons run in parallel
    assign odd_greater = odd > even;
    assign even_below = even < low_value;
    assign odd_below = odd < low_value;
    assign even_above = even > high_value;
    assign odd_above = odd > high_value;

    always_ff @(posedge bounds_clk) begin
      if (first) begin
        low_value <= odd_greater ? even : odd;
        high_value <= odd_greater ? odd : even;
      end else begin
        low_value <= odd_greater ? (even_below ? even : low_value) : (odd_below ? odd : low_value);
        high_value <= odd_greater ? (odd_above ? odd : high_value) : (even_above ? even : high_value);
      end
    end

    assign low[17*c +: 17] = low_value;
    assign high[17*c +: 17] = high_value;
  end

endmodule
