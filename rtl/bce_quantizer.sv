module bce_quantizer
  import bce_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst,
  input  logic                                scan_en,

  input  logic                                box_done,
  input  logic [1:0]                          box_part,
  input  logic                                box_half,
  input  logic                                box_signed,
  input  logic                                box_epoch,
  input  logic [1:0][2:0][VALUE_W-1:0]        box_low,
  input  logic [1:0][2:0][VALUE_W-1:0]        box_high,
  input  logic [1:0][2:0][VALUE_W-1:0]        anchor_value,
  input  logic [13:0]                         enables0,
  input  logic [13:0]                         enables1,

  output logic [1:0][1:0][2:0][VALUE_W-1:0]   unq_a,
  output logic [1:0][1:0][2:0][VALUE_W-1:0]   delta,
  output logic [1:0][1:0][33:0]               length,
  output logic [1:0][3:0][2:0][11:0]          endpoint_q,
  output logic [1:0][MODE_W-1:0]              cand_mode,
  output logic [1:0]                          cand_valid,

  output logic                                pass_start,
  output logic [1:0]                          pass_part,
  output logic                                pass_half,
  output logic                                pass_signed,
  output logic                                pass_epoch
);

  // sign(x) (|x| >> (16 - p)) is floor(x / 2^(16 - p)) plus one where a negative x drops bits,
  // so a delta is a difference of floors corrected by -1, 0 or +1
  function automatic logic dropped_carry(input logic signed [VALUE_W-1:0] value, input int precision);
    logic [VALUE_W-1:0] dropped;
    dropped = VALUE_W'(value) & ((VALUE_W'(1) << (16 - precision)) - VALUE_W'(1));
    dropped_carry = value[VALUE_W-1] && (dropped != '0);
  endfunction

  function automatic logic fits(input logic signed [12:0] floor_delta, input logic carry_other,
                                input logic carry_base, input int bits);
    logic signed [12:0] low;
    logic signed [12:0] high;
    low = -(13'sd1 <<< (bits - 1));
    high = (13'sd1 <<< (bits - 1)) - 13'sd1;
    if (carry_other && !carry_base) begin
      fits = (floor_delta >= low - 13'sd1) && (floor_delta <= high - 13'sd1);
    end else if (!carry_other && carry_base) begin
      fits = (floor_delta >= low + 13'sd1) && (floor_delta <= high + 13'sd1);
    end else begin
      fits = (floor_delta >= low) && (floor_delta <= high);
    end
  endfunction

  logic [13:0]                        phase;
  logic                               hold_clk;
  logic                               select_clk;
  logic [1:0][2:0][VALUE_W-1:0]       endpoint_a;
  logic [1:0][2:0][VALUE_W-1:0]       endpoint_b;
  logic [3:0][2:0][VALUE_W-1:0]       endpoint;

  logic [1:0]                         first_part;
  logic                               first_half;
  logic                               first_signed;
  logic                               first_epoch;
  logic [1:0]                         late_part;
  logic                               late_half;
  logic                               late_signed;
  logic                               late_epoch;
  logic                               late_buffer;

  logic                               operand_clk;
  logic                               product_clk;
  logic                               sum_clk;
  logic                               operand_region;
  logic [2:0][VALUE_W-1:0]            operand_x;
  logic [2:0][VALUE_W-1:0]            operand_y;
  logic [2:0][26:0]                   product_low;
  logic [2:0][24:0]                   product_high;
  logic signed [35:0]                 product_sum;
  logic signed [35:0]                 swap_sum;
  logic                               swap_sum_positive;
  logic                               swap0;

  logic signed [12:0]                 floor_value [7:11][4][3];
  logic                               carry_bit [7:11][4][3];
  logic signed [12:0]                 floor_delta [7:11][1:3][3];
  logic [9:1]                         fit;
  logic [13:0]                        mode_config;
  logic [3:0]                         part_enable;
  logic [MODE_W-1:0]                  mode_next;
  logic [5:0]                         precision_next;
  logic                               valid_next;
  logic [MODE_W-1:0]                  mode;
  logic [5:0]                         precision;
  logic                               valid;

  logic                               magnitude_clk;
  logic [3:0][2:0][10:0]              magnitude;
  logic [3:0][2:0]                    negative;
  logic                               unq_b_clk;
  logic [1:0][2:0][VALUE_W-1:0]       unq_b;
  logic [10:0]                        largest_code;
  logic [3:0][2:0][VALUE_W-1:0]       unquantized;
  logic [3:0][2:0][11:0]              quantized;
  logic [1:0][2:0][VALUE_W-1:0]       delta_next;

  // phase k is high k cycles after a box is complete
  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= '0;
    end else begin
      phase <= {phase[12:0], box_done};
    end
  end

  // block and partition tags
  always_ff @(posedge hold_clk) begin
    if (box_done) begin
      first_part <= box_part;
      first_half <= box_half;
      first_signed <= box_signed;
      first_epoch <= box_epoch;
    end
  end

  // the magnitudes' gate opens in phase 7 alone
  always_ff @(posedge magnitude_clk) begin
    late_part <= first_part;
    late_half <= first_half;
    late_signed <= first_signed;
    late_epoch <= first_epoch;
  end

  assign late_buffer = late_part[0];

  // box, swapped in place once the swap sums are known
  bce_clock_gate u_hold_gate (
    .clk(clk),
    .enable(box_done || phase[4]),
    .test_enable(scan_en),
    .gated_clk(hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    for (int region = 0; region < 2; region++) begin
      if (box_done) begin
        endpoint_a[region] <= box_low[region];
        endpoint_b[region] <= box_high[region];
      end else if ((region == 0) ? swap0 : swap_sum_positive) begin
        endpoint_a[region] <= endpoint_b[region];
        endpoint_b[region] <= endpoint_a[region];
      end
    end
  end

  assign endpoint[0] = endpoint_a[0];
  assign endpoint[1] = endpoint_b[0];
  assign endpoint[2] = endpoint_a[1];
  assign endpoint[3] = endpoint_b[1];

  // shared multipliers: swap sums in phases 1 and 2, lengths in phases 11 and 12
  bce_clock_gate u_operand_gate (
    .clk(clk),
    .enable(phase[0] || phase[1] || phase[10] || phase[11]),
    .test_enable(scan_en),
    .gated_clk(operand_clk)
  );

  assign operand_region = phase[1] || phase[11];

  always_ff @(posedge operand_clk) begin
    for (int channel = 0; channel < 3; channel++) begin
      if (phase[10] || phase[11]) begin
        operand_x[channel] <= delta[late_buffer][operand_region][channel];
        operand_y[channel] <= delta[late_buffer][operand_region][channel];
      end else begin
        operand_x[channel] <= (anchor_value[operand_region][channel] <<< 1)
                              - endpoint_a[operand_region][channel]
                              - endpoint_b[operand_region][channel];
        operand_y[channel] <= endpoint_b[operand_region][channel] - endpoint_a[operand_region][channel];
      end
    end
  end

  bce_clock_gate u_product_gate (
    .clk(clk),
    .enable(phase[1] || phase[2] || phase[11] || phase[12]),
    .test_enable(scan_en),
    .gated_clk(product_clk)
  );

  // operand_y is split at bit 9 so that each product fits a cycle
  always_ff @(posedge product_clk) begin
    for (int channel = 0; channel < 3; channel++) begin
      product_low[channel] <= 27'($signed(operand_x[channel]))
                              * 27'($signed({1'b0, operand_y[channel][8:0]}));
      product_high[channel] <= 25'($signed(operand_x[channel]))
                               * 25'($signed(operand_y[channel][16:9]));
    end
  end

  always_comb begin
    product_sum = '0;
    for (int channel = 0; channel < 3; channel++) begin
      product_sum = product_sum
                    + (36'($signed(product_high[channel])) <<< 9)
                    + 36'($signed(product_low[channel]));
    end
  end

  bce_clock_gate u_sum_gate (
    .clk(clk),
    .enable(phase[2] || phase[3]),
    .test_enable(scan_en),
    .gated_clk(sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    swap_sum <= product_sum;
  end

  assign swap_sum_positive = !swap_sum[35] && (swap_sum != '0);

  always_ff @(posedge clk) begin
    if (phase[3]) begin
      swap0 <= swap_sum_positive;
    end
  end

  // fit flags and the chosen mode load once a partition
  bce_clock_gate u_select_gate (
    .clk(clk),
    .enable(phase[5] || phase[6]),
    .test_enable(scan_en),
    .gated_clk(select_clk)
  );

  // delta transform and fit of the transformed modes
  for (genvar bits = 7; bits <= 11; bits++) begin : g_bits
    for (genvar index = 0; index < 4; index++) begin : g_endpoint
      for (genvar channel = 0; channel < 3; channel++) begin : g_channel
        assign floor_value[bits][index][channel] = 13'($signed(endpoint[index][channel]) >>> (16 - bits));
        assign carry_bit[bits][index][channel] = dropped_carry(endpoint[index][channel], bits);
      end
    end

    for (genvar other = 1; other <= 3; other++) begin : g_delta
      for (genvar channel = 0; channel < 3; channel++) begin : g_channel
        assign floor_delta[bits][other][channel] = floor_value[bits][other][channel]
                                           - floor_value[bits][0][channel];
      end
    end
  end

  for (genvar mode_index = 1; mode_index <= 9; mode_index++) begin : g_fit
    localparam int PRECISION = mode_precision(mode_index);
    logic [3:1][2:0] in_range;

    for (genvar other = 1; other <= 3; other++) begin : g_endpoint
      for (genvar channel = 0; channel < 3; channel++) begin : g_channel
        assign in_range[other][channel] = fits(floor_delta[PRECISION][other][channel],
                                               carry_bit[PRECISION][other][channel],
                                               carry_bit[PRECISION][0][channel],
                                               mode_delta_bits(mode_index, channel));
      end
    end

    always_ff @(posedge select_clk) begin
      if (phase[5]) begin
        fit[mode_index] <= &in_range;
      end
    end
  end

  // mode choice: most precise enabled mode that fits, lower mode on equal precision
  assign mode_config = first_epoch ? enables1 : enables0;
  assign part_enable = mode_config[3:0];

  always_comb begin
    logic [10:1] usable;
    for (int mode_index = 1; mode_index <= 10; mode_index++) begin
      usable[mode_index] = mode_config[3+mode_index] && ((mode_index == 10) || fit[mode_index]);
    end
    valid_next = part_enable[first_part] && (usable != '0);
    if (usable[3]) begin
      mode_next = 4'd3;
      precision_next = 6'b100000;
    end else if (usable[4]) begin
      mode_next = 4'd4;
      precision_next = 6'b100000;
    end else if (usable[5]) begin
      mode_next = 4'd5;
      precision_next = 6'b100000;
    end else if (usable[1]) begin
      mode_next = 4'd1;
      precision_next = 6'b010000;
    end else if (usable[6]) begin
      mode_next = 4'd6;
      precision_next = 6'b001000;
    end else if (usable[7]) begin
      mode_next = 4'd7;
      precision_next = 6'b000100;
    end else if (usable[8]) begin
      mode_next = 4'd8;
      precision_next = 6'b000100;
    end else if (usable[9]) begin
      mode_next = 4'd9;
      precision_next = 6'b000100;
    end else if (usable[2]) begin
      mode_next = 4'd2;
      precision_next = 6'b000010;
    end else begin
      mode_next = 4'd10;
      precision_next = 6'b000001;
    end
  end

  always_ff @(posedge select_clk) begin
    if (phase[6]) begin
      mode <= mode_next;
      precision <= precision_next;
      valid <= valid_next;
    end
  end

  // magnitudes at the chosen precision
  bce_clock_gate u_magnitude_gate (
    .clk(clk),
    .enable(phase[7]),
    .test_enable(scan_en),
    .gated_clk(magnitude_clk)
  );

  for (genvar index = 0; index < 4; index++) begin : g_magnitude
    for (genvar channel = 0; channel < 3; channel++) begin : g_channel
      logic signed [VALUE_W-1:0] value;
      logic [15:0] absolute;
      logic [10:0] shifted;

      assign value = endpoint[index][channel];
      assign absolute = value[VALUE_W-1] ? 16'(-value) : value[15:0];

      always_comb begin
        shifted = '0;
        for (int k = 0; k < 6; k++) begin
          if (precision[k]) begin
            shifted = 11'(absolute >> (10 - k));
          end
        end
      end

      always_ff @(posedge magnitude_clk) begin
        magnitude[index][channel] <= shifted;
        negative[index][channel] <= value[VALUE_W-1] && (shifted != '0);
      end
    end
  end

  // unquantize as the decoder does; the largest code has all of its p (signed p - 1) bits set
  always_comb begin
    largest_code = '0;
    for (int k = 0; k < 6; k++) begin
      if (precision[k]) begin
        largest_code = late_signed ? 11'((1 << (5 + k)) - 1) : 11'((1 << (6 + k)) - 1);
      end
    end
  end

  for (genvar index = 0; index < 4; index++) begin : g_unquantize
    for (genvar channel = 0; channel < 3; channel++) begin : g_channel
      logic [10:0] size;
      logic negate;
      logic [VALUE_W-1:0] flipped;
      logic [VALUE_W-1:0] placed;

      assign size = magnitude[index][channel];
      assign negate = negative[index][channel];
      assign flipped = negate ? ~VALUE_W'(size) : VALUE_W'(size);

      // a negative result is the complement of the magnitude with the same rounding bit
      always_comb begin
        placed = '0;
        for (int k = 0; k < 6; k++) begin
          if (precision[k]) begin
            placed = (flipped << (10 - k)) | (VALUE_W'(1) << (9 - k));
          end
        end
      end

      always_comb begin
        if (size == '0) begin
          unquantized[index][channel] = '0;
        end else if (&(size | ~largest_code)) begin
          unquantized[index][channel] = !late_signed ? 17'h0ffff : (negate ? 17'h18001 : 17'h07fff);
        end else begin
          unquantized[index][channel] = placed;
        end
      end

      assign quantized[index][channel] = negate ? 12'(-{1'b0, size}) : {1'b0, size};
    end
  end

  bce_clock_gate u_unq_b_gate (
    .clk(clk),
    .enable(phase[8]),
    .test_enable(scan_en),
    .gated_clk(unq_b_clk)
  );

  always_ff @(posedge unq_b_clk) begin
    unq_b[0] <= unquantized[1];
    unq_b[1] <= unquantized[3];
  end

  for (genvar region = 0; region < 2; region++) begin : g_delta_next
    for (genvar channel = 0; channel < 3; channel++) begin : g_channel
      assign delta_next[region][channel] = unq_b[region][channel] - unq_a[late_buffer][region][channel];
    end
  end

  // projection buffers, one a partition parity
  for (genvar buffer = 0; buffer < 2; buffer++) begin : g_buffer
    logic endpoint_clk;
    logic delta_clk;
    logic length0_clk;
    logic length1_clk;
    logic [1:0][2:0][VALUE_W-1:0] buffer_unq_a;
    logic [1:0][2:0][VALUE_W-1:0] buffer_delta;
    logic [33:0] buffer_length0;
    logic [33:0] buffer_length1;
    logic [3:0][2:0][11:0] buffer_endpoint;
    logic [MODE_W-1:0] buffer_mode;
    logic buffer_valid;

    bce_clock_gate u_endpoint_gate (
      .clk(clk),
      .enable(phase[8] && (late_buffer == 1'(buffer))),
      .test_enable(scan_en),
      .gated_clk(endpoint_clk)
    );

    bce_clock_gate u_delta_gate (
      .clk(clk),
      .enable(phase[9] && (late_buffer == 1'(buffer))),
      .test_enable(scan_en),
      .gated_clk(delta_clk)
    );

    bce_clock_gate u_length0_gate (
      .clk(clk),
      .enable(phase[12] && (late_buffer == 1'(buffer))),
      .test_enable(scan_en),
      .gated_clk(length0_clk)
    );

    bce_clock_gate u_length1_gate (
      .clk(clk),
      .enable(phase[13] && (late_buffer == 1'(buffer))),
      .test_enable(scan_en),
      .gated_clk(length1_clk)
    );

    always_ff @(posedge endpoint_clk) begin
      buffer_unq_a[0] <= unquantized[0];
      buffer_unq_a[1] <= unquantized[2];
      buffer_mode <= mode;
      buffer_valid <= valid;
      buffer_endpoint <= quantized;
    end

    always_ff @(posedge delta_clk) begin
      buffer_delta <= delta_next;
    end

    always_ff @(posedge length0_clk) begin
      buffer_length0 <= product_sum[33:0];
    end

    always_ff @(posedge length1_clk) begin
      buffer_length1 <= product_sum[33:0];
    end

    assign unq_a[buffer] = buffer_unq_a;
    assign delta[buffer] = buffer_delta;
    assign length[buffer][0] = buffer_length0;
    assign length[buffer][1] = buffer_length1;
    assign endpoint_q[buffer] = buffer_endpoint;
    assign cand_mode[buffer] = buffer_mode;
    assign cand_valid[buffer] = buffer_valid;
  end

  assign pass_start = phase[8];
  assign pass_part = late_part;
  assign pass_half = late_half;
  assign pass_signed = late_signed;
  assign pass_epoch = late_epoch;

endmodule
