module bce_one_region_map (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        enable,
  input  logic        is_signed,
  input  logic [47:0] half,
  output logic [50:0] value
);

  logic map_clk;

  bce_clock_gate u_gate (
    .clk(clk),
    .enable(enable),
    .test_enable(scan_en),
    .gated_clk(map_clk)
  );

  for (genvar c = 0; c < 3; c++) begin : g_channel
    logic [15:0] h;
    logic        special;
    logic        nan;
    logic [14:0] mag;
    logic [15:0] term0;
    logic [15:0] term1;
    logic [15:0] term2;
    logic [15:0] magnitude;
    logic        negate;

    assign h = half[16*c +: 16];
    assign special = &h[14:10];
    assign nan = special && (|h[9:0]);

    // clamp NaN, infinity and unsigned negatives
    always_comb begin
      if (nan || (h[15] && !is_signed))
        mag = 15'd0;
      else if (special)
        mag = 15'h7bff;
      else
        mag = h[14:0];
    end

    assign term0 = is_signed ? {1'b0, mag} : {mag, 1'b0};
    assign term1 = is_signed ? {6'd0, mag[14:5]} : {5'd0, mag[14:4]};
    assign term2 = is_signed ? {11'd0, mag[14:10]} : {10'd0, mag[14:9]};

    // the sign is applied one cycle later to keep the adder alone in its stage
    always_ff @(posedge map_clk) begin
      magnitude <= term0 + term1 + term2;
      negate <= is_signed && h[15] && !nan;
    end

    assign value[17*c +: 17] = negate ? -{1'b0, magnitude} : {1'b0, magnitude};
  end

endmodule
