module bce_one_region
  import bce_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         tex_valid,
  input  logic         tex_first,
  input  logic         tex_epoch,
  input  logic         tex_signed,
  input  logic [95:0]  tex_data,
  input  logic [15:0]  cfg_active0,
  input  logic [15:0]  cfg_active1,
  output logic         seed_valid,
  output logic [41:0]  seed_err,
  output logic [3:0]   seed_mode,
  output logic [4:0]   seed_part,
  output logic [191:0] seed_endpt,
  output logic [63:0]  seed_index
);

  localparam int ITEMS = 16 / TEXELS_PER_CYCLE;
  localparam int PASS_CYCLES = 2 * ITEMS;
  localparam int INDEX_DELAY = ITEMS - 7;
  localparam int SQUARE_STAGE = INDEX_DELAY + 9;
  localparam int ACCUMULATE_STAGE = SQUARE_STAGE + 1;

  // Beat 0 is in cycle 0 and the bounds are complete in cycle 9. The pass starts
  // in cycle 16 and rotates the store twice, for the indices and then for the
  // squares. Item k is added to the channel sums in cycle 25 + INDEX_DELAY + k and
  // the weights take four more cycles, so the result is captured in cycle
  // CAPTURE_CYCLE, late enough that the next capture comes after CAND_IN_CYCLE.
  localparam int CAPTURE_CYCLE = 23 + 2 * ITEMS;
  localparam int SEED_WAIT = CAND_IN_CYCLE - CAPTURE_CYCLE - 1;

  // front steps, cycle 10 onward
  localparam int MEASURE = 0;
  localparam int CHECK = 1;
  localparam int SWAP_SUM = 2;
  localparam int CHOOSE = 3;
  localparam int REBUILD = 4;
  localparam int SUBTRACT = 5;
  localparam int LENGTH_PRODUCT = 6;
  localparam int LENGTH_SUM = 7;
  localparam int SIZE = 8;

  logic                                beat_first;
  logic                                beat_last;
  logic [2:0]                          beat_count;
  logic                                context_clk;
  logic                                block_signed;
  logic [15:1]                         block_config;
  logic                                unused_mode11_enable;
  logic                                map_valid;
  logic                                map_first;
  logic                                map_last;
  logic                                pair_valid;
  logic                                pair_first;
  logic                                pair_last;
  logic [SIZE:0]                       step;
  logic [50:0]                         mapped_even;
  logic [50:0]                         mapped_odd;
  logic                                pass_running;
  logic [4:0]                          pass_cycle;
  logic                                pass_shift;
  logic                                item_valid;
  logic [ACCUMULATE_STAGE+1:2]         stage_valid;
  logic [SQUARE_STAGE:1]               lane_valid;
  logic                                anchor;
  logic                                accumulate_first;
  logic                                accumulate_done;
  logic [101:0]                        head;
  logic [101:0]                        tail;
  logic [50:0]                         low;
  logic [50:0]                         high;
  logic [53:0]                         spread;
  logic [53:0]                         width;
  logic [3:0]                          mode;
  logic [50:0]                         endpoint0;
  logic [50:0]                         endpoint1;
  logic [53:0]                         difference;
  logic [50:0]                         unquantized0;
  logic [53:0]                         direction;
  logic [33:0]                         length;
  logic [35:0]                         length3;
  logic                                length_zero;
  logic                                job_load;
  logic                                job_multiply;
  logic                                job_add;
  logic [53:0]                         job_operand;
  logic [53:0]                         job_factor;
  logic [35:0]                         job_sum;
  logic [TEXELS_PER_CYCLE*36-1:0]      lane_sums;
  logic                                unused_lane_sums;
  logic [TEXELS_PER_CYCLE-1:0][50:0]   texel;
  logic [TEXELS_PER_CYCLE-1:0][3:0]    lane_index;
  logic [TEXELS_PER_CYCLE-1:0][95:0]   lane_square;
  logic                                weights_clk;
  logic [11:0]                         pass_weights;
  logic                                index_clk;
  logic [63:0]                         index_bits;
  logic [2:0][35:0]                    channel_total;
  logic                                accumulate_clk;
  logic [2:0][35:0]                    channel_error;
  logic [3:0]                          weigh;
  logic                                weigh_clk;
  logic [2:0]                          weight_bit;
  logic [41:0]                         block_error;
  logic                                capture;
  logic                                capture_clk;
  logic [95:0]                         endpoint_bits;
  logic [6:0]                          seed_count;

  // block context, sampled with beat 0
  assign beat_first = tex_valid && tex_first;
  assign beat_last = tex_valid && !tex_first && beat_count == 3'd7;

  bce_clock_gate u_gate_context (
    .clk(clk),
    .enable(beat_first),
    .test_enable(scan_en),
    .gated_clk(context_clk)
  );

  always_ff @(posedge context_clk) begin
    block_signed <= tex_signed;
    block_config <= tex_epoch ? cfg_active1[15:1] : cfg_active0[15:1];
  end

  // mode 11 cannot be disabled
  assign unused_mode11_enable = cfg_active0[0] ^ cfg_active1[0];

  // control
  always_ff @(posedge clk) begin
    if (rst) begin
      beat_count <= 3'd0;
      map_valid <= 1'b0;
      map_first <= 1'b0;
      map_last <= 1'b0;
      pair_valid <= 1'b0;
      pair_first <= 1'b0;
      pair_last <= 1'b0;
      step <= '0;
      pass_running <= 1'b0;
      pass_cycle <= 5'd0;
      stage_valid <= '0;
      weigh <= 4'd0;
      capture <= 1'b0;
      seed_count <= 7'd0;
      seed_valid <= 1'b0;
    end else begin
      if (tex_valid)
        beat_count <= tex_first ? 3'd1 : beat_count + 3'd1;
      map_valid <= tex_valid;
      map_first <= beat_first;
      map_last <= beat_last;
      pair_valid <= map_valid;
      pair_first <= map_first;
      pair_last <= map_last;
      step <= {step[SIZE-1:0], pair_last};

      if (step[SUBTRACT]) begin
        pass_running <= 1'b1;
        pass_cycle <= 5'd0;
      end else if (pass_running) begin
        pass_running <= pass_cycle != 5'(PASS_CYCLES - 1);
        pass_cycle <= pass_cycle + 5'd1;
      end

      stage_valid <= {stage_valid[ACCUMULATE_STAGE:2], item_valid};
      weigh <= {weigh[2:0], accumulate_done};
      capture <= weigh[3];

      if (capture)
        seed_count <= 7'(SEED_WAIT);
      else if (seed_count != 7'd0)
        seed_count <= seed_count - 7'd1;
      seed_valid <= seed_count == 7'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst && beat_first)
      assert (!pass_running && step == '0);
  end

  assign item_valid = pass_running && pass_cycle < 5'(ITEMS);
  assign pass_shift = pass_running && (TEXELS_PER_CYCLE == 2 || pass_cycle[0]);
  assign lane_valid = {stage_valid[SQUARE_STAGE:2], item_valid};
  assign anchor = stage_valid[6] && !stage_valid[7];
  assign accumulate_first = stage_valid[ACCUMULATE_STAGE] && !stage_valid[ACCUMULATE_STAGE+1];
  assign accumulate_done = stage_valid[ACCUMULATE_STAGE+1] && !stage_valid[ACCUMULATE_STAGE];

  // map and hold the block
  bce_one_region_map u_map_even (
    .clk(clk),
    .scan_en(scan_en),
    .enable(tex_valid),
    .is_signed(tex_signed),
    .half(tex_data[47:0]),
    .value(mapped_even)
  );

  bce_one_region_map u_map_odd (
    .clk(clk),
    .scan_en(scan_en),
    .enable(tex_valid),
    .is_signed(tex_signed),
    .half(tex_data[95:48]),
    .value(mapped_odd)
  );

  bce_one_region_store u_store (
    .clk(clk),
    .scan_en(scan_en),
    .shift(map_valid || pass_shift),
    .recirculate(pass_running),
    .pair_in({mapped_odd, mapped_even}),
    .head(head),
    .tail(tail)
  );

  bce_one_region_bounds u_bounds (
    .clk(clk),
    .scan_en(scan_en),
    .update(pair_valid),
    .first(pair_first),
    .pair(tail),
    .low(low),
    .high(high)
  );

  // endpoints and mode
  bce_one_region_quantize u_quantize (
    .clk(clk),
    .scan_en(scan_en),
    .measure(step[MEASURE]),
    .check(step[CHECK]),
    .choose(step[CHOOSE]),
    .is_signed(block_signed),
    .enables(block_config[3:1]),
    .low(low),
    .high(high),
    .anchor(head[50:0]),
    .swap_sum(job_sum),
    .spread(spread),
    .width(width),
    .mode(mode),
    .endpoint0(endpoint0),
    .endpoint1(endpoint1)
  );

  bce_one_region_unquantize u_unquantize (
    .clk(clk),
    .scan_en(scan_en),
    .rebuild(step[REBUILD]),
    .subtract(step[SUBTRACT]),
    .size(step[SIZE]),
    .is_signed(block_signed),
    .mode(mode),
    .endpoint0(endpoint0),
    .endpoint1(endpoint1),
    .length_sum(job_sum),
    .difference(difference),
    .unquantized0(unquantized0),
    .direction(direction),
    .length(length),
    .length3(length3),
    .length_zero(length_zero)
  );

  // The swap test and the line length use lane 0's multipliers and adder before
  // the pass. Their operands are loaded in cycles 10 and 15.
  assign job_load = step[MEASURE] || step[SUBTRACT];
  assign job_operand = step[MEASURE] ? spread : difference;
  assign job_factor = step[MEASURE] ? width : difference;
  assign job_multiply = step[CHECK] || step[LENGTH_PRODUCT];
  assign job_add = step[SWAP_SUM] || step[LENGTH_SUM];
  assign job_sum = lane_sums[35:0];
  assign unused_lane_sums = ^lane_sums;

  // both passes read the head of the store
  if (TEXELS_PER_CYCLE == 2) begin : g_two
    assign texel[0] = head[50:0];
    assign texel[1] = head[101:51];
  end else begin : g_one
    assign texel[0] = pass_cycle[0] ? head[101:51] : head[50:0];
  end

  bce_clock_gate u_gate_weights (
    .clk(clk),
    .enable(step[SUBTRACT]),
    .test_enable(scan_en),
    .gated_clk(weights_clk)
  );

  always_ff @(posedge weights_clk)
    pass_weights <= block_config[15:4];

  for (genvar l = 0; l < TEXELS_PER_CYCLE; l++) begin : g_lane
    bce_one_region_lane #(
      .INDEX_DELAY(INDEX_DELAY)
    ) u_lane (
      .clk(clk),
      .scan_en(scan_en),
      .valid(lane_valid),
      .job_load(job_load),
      .job_multiply(l == 0 && job_multiply),
      .job_add(l == 0 && job_add),
      .job_operand(job_operand),
      .job_factor(job_factor),
      .anchor(l == 0 && anchor),
      .texel(texel[l]),
      .unquantized0(unquantized0),
      .direction(direction),
      .length(length),
      .length3(length3),
      .length_zero(length_zero),
      .sum(lane_sums[36*l +: 36]),
      .index(lane_index[l]),
      .square(lane_square[l])
    );
  end

  // indices, texel 0 ends in the low bits
  bce_clock_gate u_gate_index (
    .clk(clk),
    .enable(stage_valid[7]),
    .test_enable(scan_en),
    .gated_clk(index_clk)
  );

  always_ff @(posedge index_clk)
    index_bits <= {lane_index, index_bits[63:4*TEXELS_PER_CYCLE]};

  // squared error by channel
  always_comb begin
    channel_total = '0;
    for (int c = 0; c < 3; c++)
      for (int l = 0; l < TEXELS_PER_CYCLE; l++)
        channel_total[c] = channel_total[c] + 36'(lane_square[l][32*c +: 32]);
  end

  bce_clock_gate u_gate_accumulate (
    .clk(clk),
    .enable(stage_valid[ACCUMULATE_STAGE]),
    .test_enable(scan_en),
    .gated_clk(accumulate_clk)
  );

  always_ff @(posedge accumulate_clk)
    for (int c = 0; c < 3; c++)
      channel_error[c] <= (accumulate_first ? 36'd0 : channel_error[c]) + channel_total[c];

  // channel weights, one bit a cycle from the top
  bce_clock_gate u_gate_weigh (
    .clk(clk),
    .enable(|weigh),
    .test_enable(scan_en),
    .gated_clk(weigh_clk)
  );

  for (genvar c = 0; c < 3; c++) begin : g_weight
    assign weight_bit[c] = |(weigh & {pass_weights[4*c], pass_weights[4*c+1], pass_weights[4*c+2], pass_weights[4*c+3]});
  end

  always_ff @(posedge weigh_clk)
    block_error <= (weigh[0] ? 42'd0 : {block_error[40:0], 1'b0})
      + (weight_bit[0] ? 42'(channel_error[0]) : 42'd0)
      + (weight_bit[1] ? 42'(channel_error[1]) : 42'd0)
      + (weight_bit[2] ? 42'(channel_error[2]) : 42'd0);

  // seed, held until CAND_IN_CYCLE
  bce_clock_gate u_gate_capture (
    .clk(clk),
    .enable(capture),
    .test_enable(scan_en),
    .gated_clk(capture_clk)
  );

  for (genvar c = 0; c < 3; c++) begin : g_endpoint
    assign endpoint_bits[16*c +: 16] = endpoint0[17*c +: 16];
    assign endpoint_bits[48 + 16*c +: 16] = endpoint1[17*c +: 16];
  end

  always_ff @(posedge capture_clk) begin
    seed_err <= block_error;
    seed_mode <= mode;
    seed_endpt[95:0] <= endpoint_bits;
    seed_index <= index_bits;
  end

  assign seed_endpt[191:96] = '0;
  assign seed_part = 5'd0;

endmodule
