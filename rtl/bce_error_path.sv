module bce_error_path
  import bce_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst,
  input  logic                                 scan_en,

  input  logic                                 pass_start,
  input  logic [1:0]                           pass_part,
  input  logic                                 pass_half,
  input  logic                                 pass_signed,
  input  logic                                 pass_epoch,
  input  logic [3:0][15:0]                     masks,
  input  logic [3:0][3:0]                      anchors,
  input  logic [11:0]                          weights0,
  input  logic [11:0]                          weights1,

  output logic                                 read_half,
  output logic [3:0]                           read_slot,
  input  logic [TEXELS_PER_CYCLE*TEXEL_W-1:0]  read_data,

  input  logic [1:0][1:0][2:0][VALUE_W-1:0]    unq_a,
  input  logic [1:0][1:0][2:0][VALUE_W-1:0]    delta,
  input  logic [1:0][1:0][33:0]                length,
  input  logic [1:0][3:0][2:0][11:0]           endpoint_q,
  input  logic [1:0][MODE_W-1:0]               cand_mode,
  input  logic [1:0]                           cand_valid,

  output logic                                 result_valid,
  output logic [1:0]                           result_part,
  output logic [ERR_W-1:0]                     result_err,
  output logic                                 result_cand_valid,
  output logic [MODE_W-1:0]                    result_mode,
  output logic [3:0][2:0][11:0]                result_endpoint,
  output logic [47:0]                          result_index
);

  localparam int LANES = TEXELS_PER_CYCLE;
  localparam int PASS_CYCLES = BLOCK_INTERVAL / 4;
  // stage s holds the registers written at the end of step s (read, map, ... accumulate)
  localparam int STAGES = 11;

  logic                        pass_active;
  logic [3:0]                  pass_slot;
  logic [1:0]                  part;
  logic                        half;
  logic                        signed_format;
  logic                        epoch;

  logic [STAGES-1:0]           stage_valid;
  logic [STAGES-1:0]           stage_first;
  logic [STAGES-2:0]           stage_last;
  logic [1:0]                  stage_part [STAGES];
  logic [10:0]                 stage_epoch;
  logic                        fetch_signed;
  logic [LANES-1:0]            stage_region [8];
  logic [LANES-1:0]            stage_anchor [6];
  logic [LANES-1:0][2:0]       stage_index [6:10];
  logic [LANES-1:0]            region_now;
  logic [LANES-1:0]            anchor_now;
  logic [LANES-1:0][2:0]       index_now;

  logic [LANES-1:0][TEXEL_W-1:0]            fetched;
  logic [LANES-1:0][2:0][VALUE_W-1:0]       mapped;
  logic [LANES-1:0][2:0][VALUE_W-1:0]       offset_now;
  logic [LANES-1:0][2:0][VALUE_W-1:0]       offset [2:7];
  logic [LANES-1:0][2:0][26:0]              product_low;
  logic [LANES-1:0][2:0][24:0]              product_high;
  logic [LANES-1:0][35:0]                   projection;
  logic [LANES-1:0][39:0]                   excess;
  logic [LANES-1:0][33:0]                   line_length;
  logic [LANES-1:0][37:0]                   length6;
  logic [LANES-1:0][37:0]                   length10;
  logic [LANES-1:0][37:0]                   length12;
  logic [LANES-1:0]                         length_zero;
  logic [LANES-1:0][2:0][23:0]              palette_step;
  logic [LANES-1:0][2:0][VALUE_W-1:0]       difference;
  logic [LANES-1:0][2:0][31:0]              square;
  logic [11:0]                              weights;

  logic                        accumulate_clk;
  logic                        index_clk;
  logic [2:0][36:0]            channel_sum;
  logic [2:0][36:0]            channel_next;
  logic                        sum_done;
  logic                        pending_clk;
  logic [ERR_W-1:0]            err;
  logic [47:0]                 index_shift;
  logic                        pending_valid;
  logic [MODE_W-1:0]           pending_mode;
  logic [3:0][2:0][11:0]       pending_endpoint;
  logic                        done;
  logic [1:0]                  done_part;

  // pass sequencer
  always_ff @(posedge clk) begin
    if (rst) begin
      pass_active <= 1'b0;
      pass_slot <= '0;
    end else if (pass_start) begin
      pass_active <= 1'b1;
      pass_slot <= '0;
    end else if (pass_active) begin
      pass_active <= (pass_slot != 4'(PASS_CYCLES - 1));
      pass_slot <= pass_slot + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (pass_start) begin
      part <= pass_part;
      half <= pass_half;
      signed_format <= pass_signed;
      epoch <= pass_epoch;
    end
  end

  assign read_half = half;
  assign read_slot = pass_slot;

  // tags
  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[STAGES-2:0], pass_active};
    end
  end

  always_ff @(posedge clk) begin
    stage_first <= {stage_first[STAGES-2:0], pass_slot == 4'd0};
    stage_last <= {stage_last[STAGES-3:0], pass_slot == 4'(PASS_CYCLES - 1)};
    stage_epoch <= {stage_epoch[9:0], epoch};
    fetch_signed <= signed_format;
    stage_part[0] <= part;
    for (int stage = 1; stage < STAGES; stage++) begin
      stage_part[stage] <= stage_part[stage-1];
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_tag
    logic [3:0] texel;

    assign texel = 4'(LANES * pass_slot + lane);

    assign region_now[lane] = masks[part][texel];
    assign anchor_now[lane] = (texel == 4'd0) || (texel == anchors[part]);
  end

  always_ff @(posedge clk) begin
    stage_region[0] <= region_now;
    stage_anchor[0] <= anchor_now;
    stage_index[6] <= index_now;
    for (int stage = 1; stage < 8; stage++) begin
      stage_region[stage] <= stage_region[stage-1];
    end
    for (int stage = 1; stage < 6; stage++) begin
      stage_anchor[stage] <= stage_anchor[stage-1];
    end
    for (int stage = 7; stage < STAGES; stage++) begin
      stage_index[stage] <= stage_index[stage-1];
    end
  end

  // stage 0: fetch
  always_ff @(posedge clk) begin
    fetched <= read_data;
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic region2;
    logic region3;
    logic region5;
    logic region7;
    logic buffer2;
    logic buffer3;
    logic buffer5;
    logic buffer7;
    logic signed [35:0] projection_sum;
    logic [33:0] selected_length;
    logic signed [39:0] threshold [7];
    logic [6:0] above;
    logic [2:0] rounded;

    assign region2 = stage_region[1][lane];
    assign region3 = stage_region[2][lane];
    assign region5 = stage_region[4][lane];
    assign region7 = stage_region[6][lane];
    assign buffer2 = stage_part[1][0];
    assign buffer3 = stage_part[2][0];
    assign buffer5 = stage_part[4][0];
    assign buffer7 = stage_part[6][0];

    for (genvar channel = 0; channel < 3; channel++) begin : g_channel
      // stage 1: map
      always_ff @(posedge clk) begin
        mapped[lane][channel] <= map_half(fetched[lane][channel*HALF_W +: HALF_W], fetch_signed);
      end

      // stage 2: offset from endpoint A
      assign offset_now[lane][channel] = mapped[lane][channel] - unq_a[buffer2][region2][channel];

      // stage 3: partial products of the projection
      always_ff @(posedge clk) begin
        product_low[lane][channel] <= 27'($signed(offset[2][lane][channel]))
                                      * 27'($signed({1'b0, delta[buffer3][region3][channel][8:0]}));
        product_high[lane][channel] <= 25'($signed(offset[2][lane][channel]))
                                       * 25'($signed(delta[buffer3][region3][channel][16:9]));
      end
    end

    // stage 4: projection P
    always_comb begin
      projection_sum = '0;
      for (int channel = 0; channel < 3; channel++) begin
        projection_sum = projection_sum
                         + (36'($signed(product_high[lane][channel])) <<< 9)
                         + 36'($signed(product_low[lane][channel]));
      end
    end

    always_ff @(posedge clk) begin
      projection[lane] <= projection_sum;
    end

    // stage 5: 14 P - L and the multiples of L
    assign selected_length = length[buffer5][region5];

    always_ff @(posedge clk) begin
      line_length[lane] <= selected_length;
      length_zero[lane] <= (selected_length == '0);
      length6[lane] <= (38'(selected_length) << 2) + (38'(selected_length) << 1);
      length10[lane] <= (38'(selected_length) << 3) + (38'(selected_length) << 1);
      length12[lane] <= (38'(selected_length) << 3) + (38'(selected_length) << 2);
      excess[lane] <= (40'($signed(projection[lane])) <<< 4)
                      - (40'($signed(projection[lane])) <<< 1)
                      - 40'(selected_length);
    end

    // stage 6: index, the count of k with 14 P >= (2k + 1) L
    assign threshold[0] = '0;
    assign threshold[1] = $signed(40'(line_length[lane]) << 1);
    assign threshold[2] = $signed(40'(line_length[lane]) << 2);
    assign threshold[3] = $signed(40'(length6[lane]));
    assign threshold[4] = $signed(40'(line_length[lane]) << 3);
    assign threshold[5] = $signed(40'(length10[lane]));
    assign threshold[6] = $signed(40'(length12[lane]));

    for (genvar k = 0; k < 7; k++) begin : g_threshold
      assign above[k] = $signed(excess[lane]) >= threshold[k];
    end

    always_comb begin
      rounded = '0;
      for (int k = 0; k < 7; k++) begin
        rounded = rounded + 3'(above[k]);
      end
      if (length_zero[lane]) begin
        rounded = '0;
      end else if (stage_anchor[5][lane] && rounded[2]) begin
        rounded = 3'd3;
      end
    end

    assign index_now[lane] = rounded;

    for (genvar channel = 0; channel < 3; channel++) begin : g_error
      // stage 7: palette step, P_k - A' = (w_k d + 32) >> 6
      always_ff @(posedge clk) begin
        palette_step[lane][channel] <= 24'($signed(delta[buffer7][region7][channel]))
                                       * $signed(24'(weight3(stage_index[6][lane])))
                                       + 24'sd32;
      end

      // stage 8: t - P_k
      always_ff @(posedge clk) begin
        difference[lane][channel] <= offset[7][lane][channel]
                                     - VALUE_W'($signed(palette_step[lane][channel]) >>> 6);
      end

      // stage 9: square
      always_ff @(posedge clk) begin
        square[lane][channel] <= 32'($signed(difference[lane][channel]))
                                 * 32'($signed(difference[lane][channel]));
      end

    end
  end

  // v travels beside the index to the palette step
  always_ff @(posedge clk) begin
    offset[2] <= offset_now;
    for (int stage = 3; stage <= 7; stage++) begin
      offset[stage] <= offset[stage-1];
    end
  end

  // step 10: squares summed per channel over the partition, weighted once at the end
  bce_clock_gate u_accumulate_gate (
    .clk(clk),
    .enable(stage_valid[9]),
    .test_enable(scan_en),
    .gated_clk(accumulate_clk)
  );

  for (genvar channel = 0; channel < 3; channel++) begin : g_accumulate
    always_comb begin
      channel_next[channel] = stage_first[9] ? '0 : channel_sum[channel];
      for (int lane = 0; lane < LANES; lane++) begin
        channel_next[channel] = channel_next[channel] + 37'(square[lane][channel]);
      end
    end

    always_ff @(posedge accumulate_clk) begin
      channel_sum[channel] <= channel_next[channel];
    end
  end

  assign weights = stage_epoch[10] ? weights1 : weights0;

  always_ff @(posedge clk) begin
    if (sum_done) begin
      err <= (ERR_W'(channel_sum[0]) * ERR_W'(weights[3:0]))
             + (ERR_W'(channel_sum[1]) * ERR_W'(weights[7:4]))
             + (ERR_W'(channel_sum[2]) * ERR_W'(weights[11:8]));
    end
  end

  // Indices and the candidate are taken at step 11, late enough that the previous partition's
  // result has been compared and early enough that the projection buffer still holds them.
  bce_clock_gate u_index_gate (
    .clk(clk),
    .enable(stage_valid[10]),
    .test_enable(scan_en),
    .gated_clk(index_clk)
  );

  always_ff @(posedge index_clk) begin
    index_shift <= {stage_index[10], index_shift[47:3*LANES]};
  end

  bce_clock_gate u_pending_gate (
    .clk(clk),
    .enable(stage_valid[10] && stage_first[10]),
    .test_enable(scan_en),
    .gated_clk(pending_clk)
  );

  always_ff @(posedge pending_clk) begin
    pending_valid <= cand_valid[stage_part[10][0]];
    pending_mode <= cand_mode[stage_part[10][0]];
    pending_endpoint <= endpoint_q[stage_part[10][0]];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      sum_done <= 1'b0;
      done <= 1'b0;
    end else begin
      sum_done <= stage_valid[9] && stage_last[9];
      done <= sum_done;
    end
  end

  always_ff @(posedge clk) begin
    done_part <= stage_part[10];
  end

  assign result_valid = done;
  assign result_part = done_part;
  assign result_err = err;
  assign result_cand_valid = pending_valid;
  assign result_mode = pending_mode;
  assign result_endpoint = pending_endpoint;
  assign result_index = index_shift;

endmodule
