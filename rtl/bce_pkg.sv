package bce_pkg;

  // the tile and the top each read only part of the package
  /* verilator lint_off UNUSEDPARAM */

  // sizing parameter: texels a cycle in each tile's error path (2 or 1)
  parameter int TEXELS_PER_CYCLE = 2;

  // block timing
  localparam int BLOCK_INTERVAL = 64 / TEXELS_PER_CYCLE;
  localparam int CAND_IN_CYCLE = (TEXELS_PER_CYCLE == 2) ? 70 : 102;
  localparam int CAND_OUT_LIMIT = (TEXELS_PER_CYCLE == 2) ? 80 : 112;
  localparam int BLOCK_LATENCY_LIMIT = 160;

  // widths
  localparam int HALF_W = 16;
  localparam int VALUE_W = 17;
  localparam int TEXEL_W = 48;
  localparam int BEAT_W = 96;
  localparam int ERR_W = 42;
  localparam int MODE_W = 4;
  localparam int PART_W = 5;
  localparam int ENDPT_W = 192;
  localparam int INDEX_W = 64;
  localparam int LINK_GATES = 4;
  localparam int ENDPT_SLICE_W = ENDPT_W / (LINK_GATES - 1);
  localparam int TILE_CFG_W = 26;
  localparam int TOP_CFG_W = 16;
  localparam int SCAN_CHAINS = 9;

  // default configuration after a ring reset
  localparam logic [TILE_CFG_W-1:0] TILE_CFG_DEFAULT = 26'b0001_0001_0001_1111111111_1111;
  localparam logic [TOP_CFG_W-1:0] TOP_CFG_DEFAULT = 16'b0001_0001_0001_1111;

  // half to integer domain, with clamping
  function automatic logic signed [VALUE_W-1:0] map_half(input logic [HALF_W-1:0] h, input logic is_signed);
    logic sign;
    logic [14:0] mag;
    logic [16:0] scaled;
    sign = h[15];
    mag = h[14:0];
    if (h[14:10] == 5'h1f && h[9:0] != 10'd0) begin
      sign = 1'b0;
      mag = 15'd0;
    end else if (h[14:10] == 5'h1f) begin
      mag = 15'h7bff;
    end
    if (!is_signed) begin
      scaled = {1'b0, mag, 1'b0} + {6'd0, mag[14:4]} + {11'd0, mag[14:9]};
      if (sign) begin
        scaled = 17'd0;
      end
      map_half = $signed(scaled);
    end else begin
      scaled = {2'b00, mag} + {7'd0, mag[14:5]} + {12'd0, mag[14:10]};
      map_half = sign ? -$signed(scaled) : $signed(scaled);
    end
  endfunction

  // two-region partition masks, bit i = region of texel i
  function automatic logic [15:0] partition_mask(input logic [4:0] part);
    case (part)
      5'd0: partition_mask = 16'hcccc;
      5'd1: partition_mask = 16'h8888;
      5'd2: partition_mask = 16'heeee;
      5'd3: partition_mask = 16'hecc8;
      5'd4: partition_mask = 16'hc880;
      5'd5: partition_mask = 16'hfeec;
      5'd6: partition_mask = 16'hfec8;
      5'd7: partition_mask = 16'hec80;
      5'd8: partition_mask = 16'hc800;
      5'd9: partition_mask = 16'hffec;
      5'd10: partition_mask = 16'hfe80;
      5'd11: partition_mask = 16'he800;
      5'd12: partition_mask = 16'hffe8;
      5'd13: partition_mask = 16'hff00;
      5'd14: partition_mask = 16'hfff0;
      5'd15: partition_mask = 16'hf000;
      5'd16: partition_mask = 16'hf710;
      5'd17: partition_mask = 16'h008e;
      5'd18: partition_mask = 16'h7100;
      5'd19: partition_mask = 16'h08ce;
      5'd20: partition_mask = 16'h008c;
      5'd21: partition_mask = 16'h7310;
      5'd22: partition_mask = 16'h3100;
      5'd23: partition_mask = 16'h8cce;
      5'd24: partition_mask = 16'h088c;
      5'd25: partition_mask = 16'h3110;
      5'd26: partition_mask = 16'h6666;
      5'd27: partition_mask = 16'h366c;
      5'd28: partition_mask = 16'h17e8;
      5'd29: partition_mask = 16'h0ff0;
      5'd30: partition_mask = 16'h718e;
      default: partition_mask = 16'h399c;
    endcase
  endfunction

  // anchor texel of region 1
  function automatic logic [3:0] partition_anchor(input logic [4:0] part);
    case (part)
      5'd17: partition_anchor = 4'd2;
      5'd18: partition_anchor = 4'd8;
      5'd19: partition_anchor = 4'd2;
      5'd20: partition_anchor = 4'd2;
      5'd21: partition_anchor = 4'd8;
      5'd22: partition_anchor = 4'd8;
      5'd24: partition_anchor = 4'd2;
      5'd25: partition_anchor = 4'd8;
      5'd26: partition_anchor = 4'd2;
      5'd27: partition_anchor = 4'd2;
      5'd28: partition_anchor = 4'd8;
      5'd29: partition_anchor = 4'd8;
      5'd30: partition_anchor = 4'd2;
      5'd31: partition_anchor = 4'd2;
      default: partition_anchor = 4'd15;
    endcase
  endfunction

  // endpoint precision of each mode
  function automatic int mode_precision(input int mode);
    case (mode)
      1: mode_precision = 10;
      2: mode_precision = 7;
      3: mode_precision = 11;
      4: mode_precision = 11;
      5: mode_precision = 11;
      6: mode_precision = 9;
      7: mode_precision = 8;
      8: mode_precision = 8;
      9: mode_precision = 8;
      10: mode_precision = 6;
      11: mode_precision = 10;
      12: mode_precision = 11;
      13: mode_precision = 12;
      default: mode_precision = 16;
    endcase
  endfunction

  // delta bits of each mode and channel (0 = R, 1 = G, 2 = B)
  function automatic int mode_delta_bits(input int mode, input int channel);
    case (mode)
      1: mode_delta_bits = 5;
      2: mode_delta_bits = 6;
      3: mode_delta_bits = (channel == 0) ? 5 : 4;
      4: mode_delta_bits = (channel == 1) ? 5 : 4;
      5: mode_delta_bits = (channel == 2) ? 5 : 4;
      6: mode_delta_bits = 5;
      7: mode_delta_bits = (channel == 0) ? 6 : 5;
      8: mode_delta_bits = (channel == 1) ? 6 : 5;
      9: mode_delta_bits = (channel == 2) ? 6 : 5;
      10: mode_delta_bits = 6;
      11: mode_delta_bits = 10;
      12: mode_delta_bits = 9;
      13: mode_delta_bits = 8;
      default: mode_delta_bits = 4;
    endcase
  endfunction

  function automatic logic mode_transformed(input int mode);
    mode_transformed = (mode != 10) && (mode != 11);
  endfunction

  // interpolation weights
  function automatic logic [6:0] weight3(input logic [2:0] index);
    case (index)
      3'd0: weight3 = 7'd0;
      3'd1: weight3 = 7'd9;
      3'd2: weight3 = 7'd18;
      3'd3: weight3 = 7'd27;
      3'd4: weight3 = 7'd37;
      3'd5: weight3 = 7'd46;
      3'd6: weight3 = 7'd55;
      default: weight3 = 7'd64;
    endcase
  endfunction

  function automatic logic [6:0] weight4(input logic [3:0] index);
    case (index)
      4'd0: weight4 = 7'd0;
      4'd1: weight4 = 7'd4;
      4'd2: weight4 = 7'd9;
      4'd3: weight4 = 7'd13;
      4'd4: weight4 = 7'd17;
      4'd5: weight4 = 7'd21;
      4'd6: weight4 = 7'd26;
      4'd7: weight4 = 7'd30;
      4'd8: weight4 = 7'd34;
      4'd9: weight4 = 7'd38;
      4'd10: weight4 = 7'd43;
      4'd11: weight4 = 7'd47;
      4'd12: weight4 = 7'd51;
      4'd13: weight4 = 7'd55;
      4'd14: weight4 = 7'd60;
      default: weight4 = 7'd64;
    endcase
  endfunction

  /* verilator lint_on UNUSEDPARAM */

endpackage
