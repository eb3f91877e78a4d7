module bce_bounds
  import bce_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst,
  input  logic                             scan_en,

  input  logic                             start,
  input  logic                             start_half,
  input  logic                             start_signed,
  input  logic                             start_epoch,
  input  logic [3:0][15:0]                 masks,
  input  logic [3:0][3:0]                  anchors,

  output logic                             read_half,
  output logic [2:0]                       read_beat,
  input  logic [BEAT_W-1:0]                read_data,

  output logic                             box_done,
  output logic [1:0]                       box_part,
  output logic                             box_half,
  output logic                             box_signed,
  output logic                             box_epoch,
  output logic [1:0][2:0][VALUE_W-1:0]     box_low,
  output logic [1:0][2:0][VALUE_W-1:0]     box_high,
  output logic [1:0][2:0][VALUE_W-1:0]     anchor_value
);

  localparam int PART_CYCLES = BLOCK_INTERVAL / 4;
  localparam int LAST_COUNT = 4 * PART_CYCLES - 1;
  localparam logic signed [VALUE_W-1:0] VALUE_MAX = 17'sh0ffff;
  localparam logic signed [VALUE_W-1:0] VALUE_MIN = -17'sh10000;

  logic                            pass_waiting;
  logic                            pass_active;
  logic [2:0]                      pass_idle;
  logic [2:0]                      idle_next;
  logic                            launch;
  logic [5:0]                      pass_count;
  logic                            next_half;
  logic                            next_signed;
  logic                            next_epoch;
  logic                            pass_half;
  logic                            pass_signed;
  logic                            pass_epoch;
  logic                            read_valid;
  logic [1:0]                      read_part;

  logic                            fetch_valid;
  logic [1:0]                      fetch_part;
  logic [2:0]                      fetch_beat;
  logic                            fetch_half;
  logic                            fetch_signed;
  logic                            fetch_epoch;
  logic [BEAT_W-1:0]               fetch_data;

  logic                            mapped_valid;
  logic [1:0]                      mapped_part;
  logic [2:0]                      mapped_beat;
  logic                            mapped_half;
  logic                            mapped_signed;
  logic                            mapped_epoch;
  logic [1:0][2:0][VALUE_W-1:0]    mapped;

  logic                            first;
  logic [1:0]                      member;
  logic [3:0]                      anchor_texel;
  logic [1:0][2:0][VALUE_W-1:0]    low;
  logic [1:0][2:0][VALUE_W-1:0]    high;
  logic [1:0][2:0][VALUE_W-1:0]    low_next;
  logic [1:0][2:0][VALUE_W-1:0]    high_next;
  logic                            box_clk;
  logic                            anchor0_clk;
  logic                            anchor1_clk;
  logic [2:0][VALUE_W-1:0]         anchor0;
  logic [2:0][VALUE_W-1:0]         anchor1;

  // pass sequencer, one partition every PART_CYCLES cycles
  always_ff @(posedge clk) begin
    if (rst) begin
      pass_waiting <= 1'b0;
      pass_active <= 1'b0;
      pass_count <= '0;
      pass_idle <= 3'd7;
    end else begin
      pass_waiting <= (start || pass_waiting) && !launch;
      pass_idle <= idle_next;
      if (launch) begin
        pass_active <= 1'b1;
        pass_count <= '0;
      end else if (pass_active) begin
        pass_active <= (pass_count != 6'(LAST_COUNT));
        pass_count <= pass_count + 6'd1;
      end
    end
  end

  // A pass starts right behind the last one or at least four cycles later, because a gap of
  // one to three cycles would put the quantizer's swap and length products in the same cycle.
  // The delay is three cycles at most and never grows from block to block.
  assign idle_next = pass_active ? 3'd1 : ((pass_idle == 3'd7) ? 3'd7 : pass_idle + 3'd1);
  assign launch = (start || pass_waiting)
                  && (!pass_active || (pass_count == 6'(LAST_COUNT)))
                  && ((idle_next == 3'd1) || (idle_next >= 3'd5));

  always_ff @(posedge clk) begin
    if (start) begin
      next_half <= start_half;
      next_signed <= start_signed;
      next_epoch <= start_epoch;
    end
  end

  always_ff @(posedge clk) begin
    if (launch) begin
      pass_half <= start ? start_half : next_half;
      pass_signed <= start ? start_signed : next_signed;
      pass_epoch <= start ? start_epoch : next_epoch;
    end
  end

  if (TEXELS_PER_CYCLE == 2) begin : g_fast
    assign read_valid = pass_active;
    assign read_part = pass_count[4:3];
  end else begin : g_slow
    assign read_valid = pass_active && !pass_count[3];
    assign read_part = pass_count[5:4];
  end

  assign read_half = pass_half;
  assign read_beat = pass_count[2:0];

  // fetch
  always_ff @(posedge clk) begin
    if (rst) begin
      fetch_valid <= 1'b0;
    end else begin
      fetch_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    fetch_part <= read_part;
    fetch_beat <= read_beat;
    fetch_half <= pass_half;
    fetch_signed <= pass_signed;
    fetch_epoch <= pass_epoch;
    fetch_data <= read_data;
  end

  // map
  always_ff @(posedge clk) begin
    if (rst) begin
      mapped_valid <= 1'b0;
    end else begin
      mapped_valid <= fetch_valid;
    end
  end

  always_ff @(posedge clk) begin
    mapped_part <= fetch_part;
    mapped_beat <= fetch_beat;
    mapped_half <= fetch_half;
    mapped_signed <= fetch_signed;
    mapped_epoch <= fetch_epoch;
  end

  for (genvar lane = 0; lane < 2; lane++) begin : g_map_lane
    for (genvar channel = 0; channel < 3; channel++) begin : g_map_channel
      always_ff @(posedge clk) begin
        mapped[lane][channel] <= map_half(fetch_data[lane*TEXEL_W+channel*HALF_W +: HALF_W], fetch_signed);
      end
    end
  end

  // accumulate
  assign first = (mapped_beat == 3'd0);
  assign member[0] = masks[mapped_part][{mapped_beat, 1'b0}];
  assign member[1] = masks[mapped_part][{mapped_beat, 1'b1}];

  for (genvar region = 0; region < 2; region++) begin : g_region
    for (genvar channel = 0; channel < 3; channel++) begin : g_channel
      logic signed [VALUE_W-1:0] value0;
      logic signed [VALUE_W-1:0] value1;
      logic signed [VALUE_W-1:0] low_now;
      logic signed [VALUE_W-1:0] high_now;
      logic in0;
      logic in1;
      logic one_below_zero;
      logic zero_below_low;
      logic one_below_low;
      logic high_below_zero;
      logic high_below_one;
      logic take_low0;
      logic take_low1;
      logic take_high0;
      logic take_high1;

      assign value0 = mapped[0][channel];
      assign value1 = mapped[1][channel];
      assign low_now = low[region][channel];
      assign high_now = high[region][channel];
      assign in0 = (member[0] == 1'(region));
      assign in1 = (member[1] == 1'(region));

      // all comparisons in parallel; the first beat of a pass replaces the old box
      assign one_below_zero = value1 < value0;
      assign zero_below_low = first || (value0 < low_now);
      assign one_below_low = first || (value1 < low_now);
      assign high_below_zero = first || (high_now < value0);
      assign high_below_one = first || (high_now < value1);

      assign take_low1 = in1 && one_below_low && (!in0 || one_below_zero);
      assign take_low0 = in0 && zero_below_low && (!in1 || !one_below_zero);
      assign take_high1 = in1 && high_below_one && (!in0 || !one_below_zero);
      assign take_high0 = in0 && high_below_zero && (!in1 || one_below_zero);

      always_comb begin
        if (take_low1) begin
          low_next[region][channel] = value1;
        end else if (take_low0) begin
          low_next[region][channel] = value0;
        end else if (first) begin
          low_next[region][channel] = VALUE_MAX;
        end else begin
          low_next[region][channel] = low_now;
        end
      end

      always_comb begin
        if (take_high1) begin
          high_next[region][channel] = value1;
        end else if (take_high0) begin
          high_next[region][channel] = value0;
        end else if (first) begin
          high_next[region][channel] = VALUE_MIN;
        end else begin
          high_next[region][channel] = high_now;
        end
      end
    end
  end

  bce_clock_gate u_box_gate (
    .clk(clk),
    .enable(mapped_valid),
    .test_enable(scan_en),
    .gated_clk(box_clk)
  );

  always_ff @(posedge box_clk) begin
    low <= low_next;
    high <= high_next;
  end

  // anchor texels: texel 0 for region 0, the table's texel for region 1
  assign anchor_texel = anchors[mapped_part];

  bce_clock_gate u_anchor0_gate (
    .clk(clk),
    .enable(mapped_valid && first),
    .test_enable(scan_en),
    .gated_clk(anchor0_clk)
  );

  bce_clock_gate u_anchor1_gate (
    .clk(clk),
    .enable(mapped_valid && (mapped_beat == anchor_texel[3:1])),
    .test_enable(scan_en),
    .gated_clk(anchor1_clk)
  );

  always_ff @(posedge anchor0_clk) begin
    anchor0 <= mapped[0];
  end

  always_ff @(posedge anchor1_clk) begin
    anchor1 <= mapped[anchor_texel[0]];
  end

  assign anchor_value[0] = anchor0;
  assign anchor_value[1] = anchor1;

  assign box_done = mapped_valid && (mapped_beat == 3'd7);
  assign box_part = mapped_part;
  assign box_half = mapped_half;
  assign box_signed = mapped_signed;
  assign box_epoch = mapped_epoch;
  assign box_low = low_next;
  assign box_high = high_next;

endmodule
