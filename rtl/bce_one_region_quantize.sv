module bce_one_region_quantize (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        measure,
  input  logic        check,
  input  logic        choose,
  input  logic        is_signed,
  input  logic [2:0]  enables,
  input  logic [50:0] low,
  input  logic [50:0] high,
  input  logic [50:0] anchor,
  input  logic [35:0] swap_sum,
  output logic [53:0] spread,
  output logic [53:0] width,
  output logic [3:0]  mode,
  output logic [50:0] endpoint0,
  output logic [50:0] endpoint1
);

  function automatic logic signed [16:0] quantize(
    input logic signed [16:0] value,
    input int                 shift,
    input logic               signed_format
  );
    logic signed [16:0] bias;
    bias = 17'sd0;
    // signed values round toward zero
    if (signed_format && value < 0)
      bias = 17'((1 << shift) - 1);
    quantize = (value + bias) >>> shift;
  endfunction

  logic       measure_clk;
  logic       check_clk;
  logic       choose_clk;
  logic [2:0] narrow14_kept;
  logic [2:0] narrow14_swapped;
  logic [2:0] narrow13_kept;
  logic [2:0] narrow13_swapped;
  logic [2:0] narrow12_kept;
  logic [2:0] narrow12_swapped;
  logic       fit14_kept;
  logic       fit14_swapped;
  logic       fit13_kept;
  logic       fit13_swapped;
  logic       fit12_kept;
  logic       fit12_swapped;
  logic       swapped;
  logic       fit14;
  logic       fit13;
  logic       fit12;
  logic [3:0] mode_next;

  bce_clock_gate u_gate_measure (
    .clk(clk),
    .enable(measure),
    .test_enable(scan_en),
    .gated_clk(measure_clk)
  );

  bce_clock_gate u_gate_check (
    .clk(clk),
    .enable(check),
    .test_enable(scan_en),
    .gated_clk(check_clk)
  );

  bce_clock_gate u_gate_choose (
    .clk(clk),
    .enable(choose),
    .test_enable(scan_en),
    .gated_clk(choose_clk)
  );

  // mode choice
  assign swapped = !swap_sum[35] && (|swap_sum);
  assign fit14 = swapped ? fit14_swapped : fit14_kept;
  assign fit13 = swapped ? fit13_swapped : fit13_kept;
  assign fit12 = swapped ? fit12_swapped : fit12_kept;

  always_comb begin
    if (enables[2] && fit14)
      mode_next = 4'd14;
    else if (enables[1] && fit13)
      mode_next = 4'd13;
    else if (enables[0] && fit12)
      mode_next = 4'd12;
    else
      mode_next = 4'd11;
  end

  always_ff @(posedge choose_clk)
    mode <= mode_next;

  for (genvar c = 0; c < 3; c++) begin : g_channel
    logic signed [16:0] low_value;
    logic signed [16:0] high_value;
    logic signed [16:0] anchor_value;
    logic signed [17:0] spread_value;
    logic        [16:0] span;
    logic signed [10:0] low10;
    logic signed [10:0] high10;
    logic signed [11:0] low11;
    logic signed [11:0] high11;
    logic signed [12:0] low12;
    logic signed [12:0] high12;
    logic signed [12:0] gap11;
    logic signed [13:0] gap12;
    logic signed [16:0] chosen_low;
    logic signed [16:0] chosen_high;

    assign low_value = low[17*c +: 17];
    assign high_value = high[17*c +: 17];
    assign anchor_value = anchor[17*c +: 17];

    // swap test operands, multiplied in lane 0
    assign spread_value = signed'({anchor_value, 1'b0}) - low_value - high_value;
    assign span = 17'(high_value - low_value);
    assign spread[18*c +: 18] = spread_value;
    assign width[18*c +: 18] = {1'b0, span};

    assign narrow14_kept[c] = span <= 17'd7;
    assign narrow14_swapped[c] = span <= 17'd8;

    always_ff @(posedge measure_clk) begin
      low10 <= 11'(quantize(low_value, 6, is_signed));
      high10 <= 11'(quantize(high_value, 6, is_signed));
      low11 <= 12'(quantize(low_value, 5, is_signed));
      high11 <= 12'(quantize(high_value, 5, is_signed));
      low12 <= 13'(quantize(low_value, 4, is_signed));
      high12 <= 13'(quantize(high_value, 4, is_signed));
    end

    // delta fit; a swap negates the delta
    assign gap11 = high11 - low11;
    assign gap12 = high12 - low12;
    assign narrow12_kept[c] = gap11 <= 13'sd255;
    assign narrow12_swapped[c] = gap11 <= 13'sd256;
    assign narrow13_kept[c] = gap12 <= 14'sd127;
    assign narrow13_swapped[c] = gap12 <= 14'sd128;

    // endpoints at the chosen precision
    always_comb begin
      case (mode_next)
        4'd14: begin
          chosen_low = low_value;
          chosen_high = high_value;
        end
        4'd13: begin
          chosen_low = 17'(low12);
          chosen_high = 17'(high12);
        end
        4'd12: begin
          chosen_low = 17'(low11);
          chosen_high = 17'(high11);
        end
        default: begin
          chosen_low = 17'(low10);
          chosen_high = 17'(high10);
        end
      endcase
    end

    always_ff @(posedge choose_clk) begin
      endpoint0[17*c +: 17] <= swapped ? chosen_high : chosen_low;
      endpoint1[17*c +: 17] <= swapped ? chosen_low : chosen_high;
    end
  end

  always_ff @(posedge measure_clk) begin
    fit14_kept <= &narrow14_kept;
    fit14_swapped <= &narrow14_swapped;
  end

  always_ff @(posedge check_clk) begin
    fit13_kept <= &narrow13_kept;
    fit13_swapped <= &narrow13_swapped;
    fit12_kept <= &narrow12_kept;
    fit12_swapped <= &narrow12_swapped;
  end

endmodule
