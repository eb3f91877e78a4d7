module bce_one_region_lane #(
  parameter int INDEX_DELAY = 1
) (
  input  logic                    clk,
  input  logic                    scan_en,
  input  logic [INDEX_DELAY+9:1]  valid,
  input  logic                    job_load,
  input  logic                    job_multiply,
  input  logic                    job_add,
  input  logic [53:0]             job_operand,
  input  logic [53:0]             job_factor,
  input  logic                    anchor,
  input  logic [50:0]             texel,
  input  logic [50:0]             unquantized0,
  input  logic [53:0]             direction,
  input  logic [33:0]             length,
  input  logic [35:0]             length3,
  input  logic                    length_zero,
  output logic [35:0]             sum,
  output logic [3:0]              index,
  output logic [95:0]             square
);

  localparam int WEIGHT_STAGE = INDEX_DELAY + 6;
  localparam int PALETTE_STAGE = INDEX_DELAY + 7;
  localparam int ERROR_STAGE = INDEX_DELAY + 8;
  localparam int SQUARE_STAGE = INDEX_DELAY + 9;

  logic                    operand_clk;
  logic                    factor_clk;
  logic                    product_clk;
  logic                    sum_clk;
  logic                    scale_clk;
  logic                    quotient_clk;
  logic                    index_clk;
  logic                    weight_clk;
  logic                    palette_clk;
  logic [2:0][35:0]        product;
  logic signed [35:0]      projection;
  logic        [38:0]      scaled;
  logic                    below;
  logic                    above;
  logic        [39:0]      minus8;
  logic        [39:0]      minus16;
  logic        [39:0]      minus24;
  logic        [38:0]      remainder;
  logic        [1:0]       quotient_high;
  logic        [1:0]       quotient_low;
  logic                    below_held;
  logic                    above_held;
  logic        [3:0]       index_next;
  logic [INDEX_DELAY-1:0][3:0] delayed_index;
  logic        [6:0]       weight;

  bce_clock_gate u_gate_operand (
    .clk(clk),
    .enable(valid[1] || valid[ERROR_STAGE] || job_load),
    .test_enable(scan_en),
    .gated_clk(operand_clk)
  );

  bce_clock_gate u_gate_factor (
    .clk(clk),
    .enable(valid[ERROR_STAGE] || job_load),
    .test_enable(scan_en),
    .gated_clk(factor_clk)
  );

  bce_clock_gate u_gate_product (
    .clk(clk),
    .enable(valid[2] || valid[SQUARE_STAGE] || job_multiply),
    .test_enable(scan_en),
    .gated_clk(product_clk)
  );

  bce_clock_gate u_gate_sum (
    .clk(clk),
    .enable(valid[3] || job_add),
    .test_enable(scan_en),
    .gated_clk(sum_clk)
  );

  bce_clock_gate u_gate_scale (
    .clk(clk),
    .enable(valid[4]),
    .test_enable(scan_en),
    .gated_clk(scale_clk)
  );

  bce_clock_gate u_gate_quotient (
    .clk(clk),
    .enable(valid[5]),
    .test_enable(scan_en),
    .gated_clk(quotient_clk)
  );

  bce_clock_gate u_gate_index (
    .clk(clk),
    .enable(valid[6]),
    .test_enable(scan_en),
    .gated_clk(index_clk)
  );

  bce_clock_gate u_gate_weight (
    .clk(clk),
    .enable(valid[WEIGHT_STAGE]),
    .test_enable(scan_en),
    .gated_clk(weight_clk)
  );

  bce_clock_gate u_gate_palette (
    .clk(clk),
    .enable(valid[PALETTE_STAGE]),
    .test_enable(scan_en),
    .gated_clk(palette_clk)
  );

  // The multipliers take v * d in the first pass and e * e in the second, which
  // comes one full rotation of the store later and never overlaps the first.
  for (genvar c = 0; c < 3; c++) begin : g_channel
    logic signed [16:0] value;
    logic signed [16:0] start;
    logic signed [17:0] step;
    logic signed [17:0] operand;
    logic signed [17:0] factor;
    logic signed [25:0] offset;
    logic signed [16:0] palette;
    logic signed [17:0] error;

    assign value = texel[17*c +: 17];
    assign start = unquantized0[17*c +: 17];
    assign step = direction[18*c +: 18];
    assign error = 18'(17'(value - palette));

    always_ff @(posedge operand_clk) begin
      if (job_load)
        operand <= signed'(job_operand[18*c +: 18]);
      else if (valid[1])
        operand <= value - start;
      else
        operand <= error;
    end

    always_ff @(posedge factor_clk)
      factor <= job_load ? signed'(job_factor[18*c +: 18]) : error;

    always_ff @(posedge product_clk)
      product[c] <= operand * factor;

    // palette entry as (64 * start + 32 + weight * step) >> 6
    assign offset = signed'({1'b0, weight}) * step;

    always_ff @(posedge palette_clk)
      palette <= 17'((offset + 26'(signed'({start, 6'd32}))) >>> 6);

    assign square[32*c +: 32] = product[c][31:0];
  end

  always_ff @(posedge sum_clk)
    sum <= product[0] + product[1] + product[2];

  assign projection = signed'(sum);

  // index = number of k below 15 with 30 * projection >= (2k + 1) * length, found by
  // dividing 30 * projection + length by 2 * length. The quotient is only needed for
  // 0 <= projection < length, where the dividend stays below 2^39.
  always_ff @(posedge scale_clk) begin
    scaled <= 39'(projection[33:0]) * 39'd30 + 39'(length);
    below <= projection[35];
    above <= projection >= signed'({2'b00, length});
  end

  assign minus8 = {1'b0, scaled} - {3'b000, length, 3'b000};
  assign minus16 = {1'b0, scaled} - {2'b00, length, 4'b0000};
  assign minus24 = {1'b0, scaled} - {1'b0, length3, 3'b000};

  always_ff @(posedge quotient_clk) begin
    if (!minus24[39]) begin
      quotient_high <= 2'd3;
      remainder <= minus24[38:0];
    end else if (!minus16[39]) begin
      quotient_high <= 2'd2;
      remainder <= minus16[38:0];
    end else if (!minus8[39]) begin
      quotient_high <= 2'd1;
      remainder <= minus8[38:0];
    end else begin
      quotient_high <= 2'd0;
      remainder <= scaled;
    end
    below_held <= below;
    above_held <= above;
  end

  always_comb begin
    if (remainder >= 39'({length3, 1'b0}))
      quotient_low = 2'd3;
    else if (remainder >= 39'({length, 2'b00}))
      quotient_low = 2'd2;
    else if (remainder >= 39'({length, 1'b0}))
      quotient_low = 2'd1;
    else
      quotient_low = 2'd0;
  end

  // an anchor index in the upper half is pulled down to 7
  always_comb begin
    if (length_zero || below_held)
      index_next = 4'd0;
    else if (anchor && (above_held || quotient_high[1]))
      index_next = 4'd7;
    else if (above_held)
      index_next = 4'd15;
    else
      index_next = {quotient_high, quotient_low};
  end

  always_ff @(posedge index_clk)
    index <= index_next;

  // the index waits until the multipliers are free for the squares
  assign delayed_index[0] = index;

  for (genvar k = 1; k < INDEX_DELAY; k++) begin : g_delay
    always_ff @(posedge clk)
      delayed_index[k] <= delayed_index[k - 1];
  end

  always_ff @(posedge weight_clk)
    weight <= bce_pkg::weight4(delayed_index[INDEX_DELAY-1]);

endmodule
