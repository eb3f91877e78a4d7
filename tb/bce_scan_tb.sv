`timescale 1ns / 1ps

module bce_scan_tb;

  localparam real PERIOD = 10.0;
  localparam int CHAINS = 9;
`ifdef SCAN_TOP
  localparam int SEGMENTS = CHAINS;
`else
  localparam int SEGMENTS = 2 * CHAINS;
`endif
  localparam int MAX_SHIFTS = 32768;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic [SEGMENTS-1:0] segment_in = '0;
  wire [SEGMENTS-1:0] segment_out;

`ifdef SCAN_TOP
  bce_top dut (
    .clk(clk),
    .rst_n(1'b1),
    .ring_clk(ring_clk),
    .ring_rst_n(1'b1),
    .pix_valid(1'b0),
    .pix_ready(),
    .pix_data(64'd0),
    .pix_addr(40'd0),
    .pix_signed(1'b0),
    .blk_valid(),
    .blk_ready(1'b0),
    .blk_data(),
    .blk_addr(),
    .ring_sdi(1'b0),
    .ring_shift(1'b0),
    .ring_update(1'b0),
    .ring_sdo(),
    .scan_en(1'b1),
    .scan_in(segment_in),
    .scan_out(segment_out)
  );
`else
  bce_tile dut (
    .clk(clk),
    .ring_clk(ring_clk),
    .tile_id(3'd0),
    .rst_in(1'b0),
    .rst_out(),
    .ring_rst_in(1'b0),
    .ring_rst_out(),
    .tex_in_valid(1'b0),
    .tex_in_first(1'b0),
    .tex_in_epoch(1'b0),
    .tex_in_signed(1'b0),
    .tex_in_data('0),
    .tex_out_valid(),
    .tex_out_first(),
    .tex_out_epoch(),
    .tex_out_signed(),
    .tex_out_data(),
    .cand_in_valid(1'b0),
    .cand_in_err('0),
    .cand_in_mode('0),
    .cand_in_part('0),
    .cand_in_endpt('0),
    .cand_in_index('0),
    .cand_out_valid(),
    .cand_out_err(),
    .cand_out_mode(),
    .cand_out_part(),
    .cand_out_endpt(),
    .cand_out_index(),
    .ret_in_valid(1'b0),
    .ret_in_mode('0),
    .ret_in_part('0),
    .ret_in_endpt('0),
    .ret_in_index('0),
    .ret_out_valid(),
    .ret_out_mode(),
    .ret_out_part(),
    .ret_out_endpt(),
    .ret_out_index(),
    .ring_in_sdi(1'b0),
    .ring_in_shift(1'b0),
    .ring_in_update(1'b0),
    .ring_out_sdi(),
    .ring_out_shift(),
    .ring_out_update(),
    .ring_ret_in_sdi(1'b0),
    .ring_ret_in_update(1'b0),
    .ring_ret_out_sdi(),
    .ring_ret_out_update(),
    .scan_en_in(1'b1),
    .scan_en_out(),
    .scan_east_in(segment_in[CHAINS-1:0]),
    .scan_east_out(segment_out[CHAINS-1:0]),
    .scan_west_in(segment_in[SEGMENTS-1:CHAINS]),
    .scan_west_out(segment_out[SEGMENTS-1:CHAINS])
  );
`endif

  // segment table from the netlist
  string source_port [SEGMENTS];
  string sink_port [SEGMENTS];
  string clock_name [SEGMENTS];
  int length [SEGMENTS];
  int polarity [SEGMENTS];

  task automatic read_segments(string path);
    int file;
    int index;
    int fields;
    string source;
    string sink;
    string clock;
    int count;
    int inverting;

    file = $fopen(path, "r");
    if (file == 0) $fatal(1, "SCAN FAIL cannot read %s", path);
    for (int row = 0; row < SEGMENTS; row++) begin
      fields = $fscanf(file, "%d %s %s %s %d %d\n", index, source, sink, clock, count, inverting);
      if (fields != 6 || index != row) $fatal(1, "SCAN FAIL row %0d of %s is not a segment", row, path);
      if (count < 1 || 2 * count + 64 > MAX_SHIFTS) $fatal(1, "SCAN FAIL %s has length %0d", source, count);
      source_port[row] = source;
      sink_port[row] = sink;
      clock_name[row] = clock;
      length[row] = count;
      polarity[row] = inverting;
    end
    $fclose(file);
  endtask

  // a shift is one rising edge of both clocks
  task automatic shift_edge();
    #(PERIOD / 2.0);
    clk = 1'b1;
    ring_clk = 1'b1;
    #(PERIOD / 2.0);
    clk = 1'b0;
    ring_clk = 1'b0;
  endtask

  logic pattern [SEGMENTS][MAX_SHIFTS];
  logic response [SEGMENTS][MAX_SHIFTS];

  function automatic int fitting_length(int segment, int shifts);
    for (int candidate = 1; candidate < shifts - 32; candidate++) begin
      for (int inverted = 0; inverted < 2; inverted++) begin
        bit fits = 1'b1;
        for (int edge_index = candidate - 1; edge_index < shifts && fits; edge_index++) begin
          fits = response[segment][edge_index] === (pattern[segment][edge_index - candidate + 1] ^ inverted[0]);
        end
        if (fits) return candidate;
      end
    end
    return 0;
  endfunction

  string segments_file;
  int seed = 1;
  int shifts = 0;
  int failures = 0;
  longint compared = 0;
  logic [31:0] lfsr [SEGMENTS];

  // bit e leaves a chain of n flops after edge e + n - 1
  task automatic check_segment(int segment);
    int wrong = 0;
    int unknown = 0;
    int measured;

    for (int edge_index = length[segment] - 1; edge_index < shifts; edge_index++) begin
      logic expected = pattern[segment][edge_index - length[segment] + 1] ^ polarity[segment][0];
      logic seen = response[segment][edge_index];
      compared++;
      if ($isunknown(seen)) begin
        if (unknown == 0) $display("SCAN FIRST %s -> %s unknown after shift %0d", source_port[segment],
                                   sink_port[segment], edge_index + 1);
        unknown++;
      end else if (seen !== expected) begin
        if (wrong == 0) $display("SCAN FIRST %s -> %s wrong bit after shift %0d", source_port[segment],
                                 sink_port[segment], edge_index + 1);
        wrong++;
      end
    end

    if (wrong == 0 && unknown == 0) begin
      $display("SCAN PASS %s -> %s (%s) %0d flops", source_port[segment], sink_port[segment],
               clock_name[segment], length[segment]);
    end else begin
      failures++;
      measured = fitting_length(segment, shifts);
      $error("SCAN FAIL %s -> %s (%s): %0d wrong and %0d unknown bits of %0d; netlist length %0d, %s",
             source_port[segment], sink_port[segment], clock_name[segment], wrong, unknown,
             shifts - length[segment] + 1, length[segment],
             measured == 0 ? "no length fits the response" : $sformatf("response fits length %0d", measured));
    end
  endtask

  initial begin
    if (!$value$plusargs("segments=%s", segments_file)) $fatal(1, "SCAN FAIL no +segments=FILE");
    void'($value$plusargs("seed=%d", seed));
    read_segments(segments_file);

    foreach (length[segment]) begin
      if (2 * length[segment] + 64 > shifts) shifts = 2 * length[segment] + 64;
      lfsr[segment] = (32'(seed) * 32'h9e3779b9 + 32'(segment) * 32'h7f4a7c15) | 32'h1;
    end

    // present bit e before rising edge e, read the far end after it
    for (int edge_index = 0; edge_index < shifts; edge_index++) begin
      foreach (lfsr[segment]) begin
        lfsr[segment] = {lfsr[segment][30:0], 1'b0} ^ (lfsr[segment][31] ? 32'h04c11db7 : 32'h0);
        pattern[segment][edge_index] = lfsr[segment][31];
        segment_in[segment] = lfsr[segment][31];
      end
      shift_edge();
      foreach (lfsr[segment]) begin
        response[segment][edge_index] = segment_out[segment];
      end
    end

    foreach (length[segment]) check_segment(segment);

    if (failures != 0) $fatal(1, "SCAN FAIL %0d of %0d segments", failures, SEGMENTS);
    $display("SCAN PASS %0d segments, %0d bits compared, %0d shifts", SEGMENTS, compared, shifts);
    $finish;
  end

endmodule
