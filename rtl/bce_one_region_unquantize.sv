module bce_one_region_unquantize (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        rebuild,
  input  logic        subtract,
  input  logic        size,
  input  logic        is_signed,
  input  logic [3:0]  mode,
  input  logic [50:0] endpoint0,
  input  logic [50:0] endpoint1,
  input  logic [35:0] length_sum,
  output logic [53:0] difference,
  output logic [50:0] unquantized0,
  output logic [53:0] direction,
  output logic [33:0] length,
  output logic [35:0] length3,
  output logic        length_zero
);

  logic         rebuild_clk;
  logic         direction_clk;
  logic         size_clk;
  logic [101:0] endpoints;
  logic [101:0] unquantized;

  bce_clock_gate u_gate_rebuild (
    .clk(clk),
    .enable(rebuild),
    .test_enable(scan_en),
    .gated_clk(rebuild_clk)
  );

  bce_clock_gate u_gate_direction (
    .clk(clk),
    .enable(subtract),
    .test_enable(scan_en),
    .gated_clk(direction_clk)
  );

  bce_clock_gate u_gate_size (
    .clk(clk),
    .enable(size),
    .test_enable(scan_en),
    .gated_clk(size_clk)
  );

  assign endpoints = {endpoint1, endpoint0};

  // For q < 0 the decoder's -(((|q| << s) + 2^(s-1))) equals ((q - 1) << s) | 2^(s-1),
  // so both signs take one decrement and no negation.
  for (genvar i = 0; i < 6; i++) begin : g_value
    logic signed [16:0] quantized;
    logic signed [12:0] adjusted;
    logic               saturated;
    logic signed [16:0] rebuilt;

    assign quantized = endpoints[17*i +: 17];
    assign adjusted = 13'(quantized) - 13'(quantized[16]);

    always_comb begin
      case (mode)
        4'd11: saturated = is_signed ? (quantized == 17'sd511 || quantized == -17'sd511) : (quantized == 17'sd1023);
        4'd12: saturated = is_signed ? (quantized == 17'sd1023 || quantized == -17'sd1023) : (quantized == 17'sd2047);
        4'd13: saturated = is_signed ? (quantized == 17'sd2047 || quantized == -17'sd2047) : (quantized == 17'sd4095);
        default: saturated = 1'b0;
      endcase
    end

    always_comb begin
      if (mode == 4'd14)
        rebuilt = quantized;
      else if (quantized == 17'sd0)
        rebuilt = 17'sd0;
      else if (saturated && !is_signed)
        rebuilt = 17'sh0ffff;
      else if (saturated)
        rebuilt = quantized[16] ? -17'sh07fff : 17'sh07fff;
      else if (mode == 4'd13)
        rebuilt = {adjusted[12:0], 4'b1000};
      else if (mode == 4'd12)
        rebuilt = {adjusted[11:0], 5'b10000};
      else
        rebuilt = {adjusted[10:0], 6'b100000};
    end

    always_ff @(posedge rebuild_clk)
      unquantized[17*i +: 17] <= rebuilt;
  end

  assign unquantized0 = unquantized[50:0];

  for (genvar c = 0; c < 3; c++) begin : g_channel
    logic signed [16:0] start;
    logic signed [16:0] finish;
    logic signed [17:0] step;

    assign start = unquantized[17*c +: 17];
    assign finish = unquantized[51 + 17*c +: 17];
    assign step = finish - start;
    assign difference[18*c +: 18] = step;

    always_ff @(posedge direction_clk)
      direction[18*c +: 18] <= step;
  end

  always_ff @(posedge size_clk) begin
    length <= 34'(length_sum);
    length3 <= length_sum * 36'd3;
    length_zero <= length_sum == 36'd0;
  end

endmodule
