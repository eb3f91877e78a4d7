module bce_packer
  import bce_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,
  input  logic                 ret_valid,
  input  logic [MODE_W-1:0]    ret_mode,
  input  logic [PART_W-1:0]    ret_part,
  input  logic [ENDPT_W-1:0]   ret_endpt,
  input  logic [INDEX_W-1:0]   ret_index,
  output logic                 block_valid,
  output logic [127:0]         block_data
);

  logic              link_valid;
  logic [MODE_W-1:0] link_mode;
  logic [PART_W-1:0] link_part;
  logic [ENDPT_W-1:0] link_endpt;
  logic [INDEX_W-1:0] link_index;
  logic              link_clk;
  logic              fields_valid;
  logic [MODE_W-1:0] mode;
  logic [PART_W-1:0] part;
  logic [1:0]        anchor_sel;
  logic [INDEX_W-1:0] index;
  logic [15:0]       r0;
  logic [15:0]       g0;
  logic [15:0]       b0;
  logic [9:0]        r1;
  logic [9:0]        g1;
  logic [9:0]        b1;
  logic [5:0]        r2;
  logic [5:0]        g2;
  logic [5:0]        b2;
  logic [5:0]        r3;
  logic [5:0]        g3;
  logic [5:0]        b3;
  logic [9:0]        field_next [1:3][3];
  logic [1:0]        anchor_next;
  logic              transformed;
  logic              fields_clk;
  logic              block_clk;
  logic [76:0]       two_header;
  logic [64:0]       one_header;
  logic [127:0]      block_next;

  // return link register, so that the hop from tile 0 ends in a flop ahead of the delta transform
  always_ff @(posedge clk) begin
    if (rst) begin
      link_valid <= 1'b0;
    end else begin
      link_valid <= ret_valid;
    end
  end

  bce_clock_gate u_link_gate (
    .clk(clk),
    .enable(ret_valid),
    .test_enable(scan_en),
    .gated_clk(link_clk)
  );

  always_ff @(posedge link_clk) begin
    link_mode <= ret_mode;
    link_part <= ret_part;
    link_endpt <= ret_endpt;
    link_index <= ret_index;
  end

  // deltas against E0
  assign transformed = (link_mode != 4'd10) && (link_mode != 4'd11);

  always_comb begin
    for (int e = 1; e < 4; e++) begin
      for (int c = 0; c < 3; c++) begin
        if (transformed) begin
          field_next[e][c] = link_endpt[(e * 3 + c) * 16 +: 10] - link_endpt[c * 16 +: 10];
        end else begin
          field_next[e][c] = link_endpt[(e * 3 + c) * 16 +: 10];
        end
      end
    end
  end

  always_comb begin
    case (partition_anchor(link_part))
      4'd2: anchor_next = 2'd0;
      4'd8: anchor_next = 2'd1;
      default: anchor_next = 2'd2;
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fields_valid <= 1'b0;
    end else begin
      fields_valid <= link_valid;
    end
  end

  bce_clock_gate u_fields_gate (
    .clk(clk),
    .enable(link_valid),
    .test_enable(scan_en),
    .gated_clk(fields_clk)
  );

  always_ff @(posedge fields_clk) begin
    mode <= link_mode;
    part <= link_part;
    anchor_sel <= anchor_next;
    index <= link_index;
    r0 <= link_endpt[0 +: 16];
    g0 <= link_endpt[16 +: 16];
    b0 <= link_endpt[32 +: 16];
    r1 <= field_next[1][0];
    g1 <= field_next[1][1];
    b1 <= field_next[1][2];
    r2 <= field_next[2][0][5:0];
    g2 <= field_next[2][1][5:0];
    b2 <= field_next[2][2][5:0];
    r3 <= field_next[3][0][5:0];
    g3 <= field_next[3][1][5:0];
    b3 <= field_next[3][2][5:0];
  end

  // index fields, anchor MSBs dropped
  function automatic logic [45:0] two_indices(input logic [INDEX_W-1:0] value, input int anchor);
    int pos;
    two_indices = '0;
    two_indices[1:0] = value[1:0];
    pos = 2;
    for (int i = 1; i < 16; i++) begin
      if (i == anchor) begin
        two_indices[pos +: 2] = value[i * 4 +: 2];
        pos = pos + 2;
      end else begin
        two_indices[pos +: 3] = value[i * 4 +: 3];
        pos = pos + 3;
      end
    end
  endfunction

  function automatic logic [62:0] one_indices(input logic [INDEX_W-1:0] value);
    one_indices[2:0] = value[2:0];
    for (int i = 1; i < 16; i++) begin
      one_indices[i * 4 - 1 +: 4] = value[i * 4 +: 4];
    end
  endfunction

  // header layouts
  always_comb begin
    two_header = '0;
    case (mode)
      4'd1: begin
        two_header = {b3[3], r3[4:0], b3[2], r2[4:0], b2[3:0], b3[1], b1[4:0], g3[3:0], b3[0],
          g1[4:0], g2[3:0], g3[4], r1[4:0], b0[9:0], g0[9:0], r0[9:0], b3[4], b2[4],
          g2[4], 2'b00};
      end
      4'd2: begin
        two_header = {r3[5:0], r2[5:0], b2[3:0], b1[5:0], g3[3:0], g1[5:0], g2[3:0], r1[5:0], b3[4],
          b3[5], b3[3], b0[6:0], g2[4], b3[2], b2[5], g0[6:0], b2[4], b3[1], b3[0],
          r0[6:0], g3[5], g3[4], g2[5], 2'b01};
      end
      4'd3: begin
        two_header = {b3[3], r3[4:0], b3[2], r2[4:0], b2[3:0], b3[1], b0[10], b1[3:0], g3[3:0],
          b3[0], g0[10], g1[3:0], g2[3:0], r0[10], r1[4:0], b0[9:0], g0[9:0], r0[9:0],
          5'h02};
      end
      4'd4: begin
        two_header = {b3[3], g2[4], r3[3:0], b3[2], b3[0], r2[3:0], b2[3:0], b3[1], b0[10], b1[3:0],
          g3[3:0], g0[10], g1[4:0], g2[3:0], g3[4], r0[10], r1[3:0], b0[9:0], g0[9:0],
          r0[9:0], 5'h06};
      end
      4'd5: begin
        two_header = {b3[3], b3[4], r3[3:0], b3[2], b3[1], r2[3:0], b2[3:0], b0[10], b1[4:0],
          g3[3:0], b3[0], g0[10], g1[3:0], g2[3:0], b2[4], r0[10], r1[3:0], b0[9:0],
          g0[9:0], r0[9:0], 5'h0a};
      end
      4'd6: begin
        two_header = {b3[3], r3[4:0], b3[2], r2[4:0], b2[3:0], b3[1], b1[4:0], g3[3:0], b3[0],
          g1[4:0], g2[3:0], g3[4], r1[4:0], b3[4], b0[8:0], g2[4], g0[8:0], b2[4],
          r0[8:0], 5'h0e};
      end
      4'd7: begin
        two_header = {r3[5:0], r2[5:0], b2[3:0], b3[1], b1[4:0], g3[3:0], b3[0], g1[4:0], g2[3:0],
          r1[5:0], b3[4], b3[3], b0[7:0], g2[4], b3[2], g0[7:0], b2[4], g3[4], r0[7:0],
          5'h12};
      end
      4'd8: begin
        two_header = {b3[3], r3[4:0], b3[2], r2[4:0], b2[3:0], b3[1], b1[4:0], g3[3:0], g1[5:0],
          g2[3:0], g3[4], r1[4:0], b3[4], g3[5], b0[7:0], g2[4], g2[5], g0[7:0], b2[4],
          b3[0], r0[7:0], 5'h16};
      end
      4'd9: begin
        two_header = {b3[3], r3[4:0], b3[2], r2[4:0], b2[3:0], b1[5:0], g3[3:0], b3[0], g1[4:0],
          g2[3:0], g3[4], r1[4:0], b3[4], b3[5], b0[7:0], g2[4], b2[5], g0[7:0], b2[4],
          b3[1], r0[7:0], 5'h1a};
      end
      4'd10: begin
        two_header = {r3[5:0], r2[5:0], b2[3:0], b1[5:0], g3[3:0], g1[5:0], g2[3:0], r1[5:0], b3[4],
          b3[5], b3[3], g3[5], b0[5:0], g2[4], b3[2], b2[5], g2[5], g0[5:0], b2[4],
          b3[1], b3[0], g3[4], r0[5:0], 5'h1e};
      end
      default: begin
        two_header = '0;
      end
    endcase
  end

  always_comb begin
    one_header = '0;
    case (mode)
      4'd11: begin
        one_header = {b1[9:0], g1[9:0], r1[9:0], b0[9:0], g0[9:0], r0[9:0], 5'h03};
      end
      4'd12: begin
        one_header = {b0[10], b1[8:0], g0[10], g1[8:0], r0[10], r1[8:0], b0[9:0], g0[9:0], r0[9:0],
          5'h07};
      end
      4'd13: begin
        one_header = {b0[10], b0[11], b1[7:0], g0[10], g0[11], g1[7:0], r0[10], r0[11], r1[7:0],
          b0[9:0], g0[9:0], r0[9:0], 5'h0b};
      end
      4'd14: begin
        one_header = {b0[10], b0[11], b0[12], b0[13], b0[14], b0[15], b1[3:0], g0[10], g0[11],
          g0[12], g0[13], g0[14], g0[15], g1[3:0], r0[10], r0[11], r0[12], r0[13],
          r0[14], r0[15], r1[3:0], b0[9:0], g0[9:0], r0[9:0], 5'h0f};
      end
      default: begin
        one_header = '0;
      end
    endcase
  end

  always_comb begin
    if (mode > 4'd10) begin
      block_next = {one_indices(index), one_header};
    end else begin
      case (anchor_sel)
        2'd0: block_next = {two_indices(index, 2), part, two_header};
        2'd1: block_next = {two_indices(index, 8), part, two_header};
        default: block_next = {two_indices(index, 15), part, two_header};
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      block_valid <= 1'b0;
    end else begin
      block_valid <= fields_valid;
    end
  end

  bce_clock_gate u_block_gate (
    .clk(clk),
    .enable(fields_valid),
    .test_enable(scan_en),
    .gated_clk(block_clk)
  );

  always_ff @(posedge block_clk) begin
    block_data <= block_next;
  end

endmodule
