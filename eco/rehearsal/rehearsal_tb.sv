`timescale 1ns / 1ps

module bce_rehearsal_tb;

  localparam int CONFIGS = 2;
  localparam int TILES_PER_CONFIG = 2;
  localparam int TILES = CONFIGS * TILES_PER_CONFIG;
  localparam int BLOCKS = 16;
  localparam int PIXELS = 256;
  localparam int RING_BITS = 224;

  // ring timing, in ring_clk cycles
  localparam int RING_RESET_CYCLES = 16;
  localparam int UPDATE_SPACING = 64;
  localparam real RING_PERIOD = 5.0;
  localparam real RING_PHASE = 1.37;

  localparam int RESET_ENTRY_CYCLES = 3;
  localparam int STUCK_CYCLES = 3000;
  localparam real WATCHDOG_NS = 30000.0;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic pix_valid = 1'b0;
  logic pix_ready;
  logic [63:0] pix_data = '0;
  logic [39:0] pix_addr = '0;
  logic pix_signed = 1'b0;
  logic blk_valid;
  logic blk_ready = 1'b0;
  logic [127:0] blk_data;
  logic [39:0] blk_addr;
  logic ring_sdi = 1'b0;
  logic ring_shift = 1'b0;
  logic ring_update = 1'b0;
  logic ring_sdo;
  logic scan_en = 1'b0;
  logic [8:0] scan_in = '0;
  logic [8:0] scan_out;

  bce_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .pix_valid(pix_valid),
    .pix_ready(pix_ready),
    .pix_data(pix_data),
    .pix_addr(pix_addr),
    .pix_signed(pix_signed),
    .blk_valid(blk_valid),
    .blk_ready(blk_ready),
    .blk_data(blk_data),
    .blk_addr(blk_addr),
    .ring_sdi(ring_sdi),
    .ring_shift(ring_shift),
    .ring_update(ring_update),
    .ring_sdo(ring_sdo),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  bce_port_checker #(
    .RESET_ENTRY_CYCLES(RESET_ENTRY_CYCLES)
  ) port_checker (
    .clk(clk),
    .rst_n(rst_n),
    .pix_ready(pix_ready),
    .blk_valid(blk_valid),
    .blk_ready(blk_ready),
    .blk_data(blk_data),
    .blk_addr(blk_addr)
  );

  // directed case
  logic [63:0] pixels [TILES * PIXELS];
  logic [40:0] tile_info [TILES];
  logic [RING_BITS-1:0] configs [CONFIGS];
  logic [127:0] expected [TILES * BLOCKS];

  int failures = 0;
  bit finished = 1'b0;
  bit stuck = 1'b0;
  int tiles_released = 0;
  int tiles_sent = 0;
  int pixel_index = 0;
  int blocks_checked = 0;
  int idle_cycles = 0;
  real period_ns = 0.833;

  function automatic void fail(string message);
    failures++;
    if (failures <= 10) begin
      $display("BENCH FAIL %s (%0.3f ns)", message, $realtime);
    end
  endfunction

  function automatic int count_data_lines(string path);
    int file;
    int count;
    string line;
    file = $fopen(path, "r");
    if (file == 0) begin
      return -1;
    end
    count = 0;
    while ($fgets(line, file) != 0) begin
      if (line.len() > 0 && line.getc(0) != "/" && line.getc(0) != "\n") begin
        count++;
      end
    end
    $fclose(file);
    return count;
  endfunction

  function automatic bit case_file_ok(string path, int lines);
    int count;
    count = count_data_lines(path);
    if (count != lines) begin
      fail($sformatf("%s has %0d data lines, %0d expected", path, count, lines));
      return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic bit load_case();
    bit ok;
    ok = case_file_ok("eco/rehearsal/case/pixels.hex", TILES * PIXELS);
    ok &= case_file_ok("eco/rehearsal/case/tiles.hex", TILES);
    ok &= case_file_ok("eco/rehearsal/case/configs.hex", CONFIGS);
    ok &= case_file_ok("eco/rehearsal/case/expected.hex", TILES * BLOCKS);
    if (ok) begin
      $readmemh("eco/rehearsal/case/pixels.hex", pixels);
      $readmemh("eco/rehearsal/case/tiles.hex", tile_info);
      $readmemh("eco/rehearsal/case/configs.hex", configs);
      $readmemh("eco/rehearsal/case/expected.hex", expected);
    end
    return ok;
  endfunction

  // clocks

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    #(RING_PHASE);
    forever begin
      #(RING_PERIOD / 2.0);
      ring_clk = ~ring_clk;
    end
  end

  // the design's assertions judge state that is random until the compute reset has reached tile 7
  initial begin
    $assertoff;
    repeat (40) begin
      @(posedge clk);
    end
    $asserton;
  end

  // Both ports are driven and sampled on the falling edge of clk, where a handshake seen is the one
  // that the next rising edge takes, since every output of bce_top comes from a flop.
  always @(negedge clk) begin
    bit present;
    present = rst_n && tiles_sent < tiles_released;
    pix_valid = present;
    {pix_signed, pix_addr} = 41'({$urandom, $urandom});
    pix_data = {$urandom, $urandom};
    if (present) begin
      pix_data = pixels[tiles_sent * PIXELS + pixel_index];
      if (pixel_index == 0) begin
        {pix_signed, pix_addr} = tile_info[tiles_sent];
      end
      if (pix_ready === 1'b1) begin
        pixel_index++;
        if (pixel_index == PIXELS) begin
          pixel_index = 0;
          tiles_sent++;
        end
      end
    end

    blk_ready = 1'b1;
    if (rst_n && blk_valid === 1'b1) begin
      check_block(blk_data, blk_addr);
      idle_cycles = 0;
    end else if (blocks_checked < tiles_sent * BLOCKS) begin
      idle_cycles++;
      if (idle_cycles == STUCK_CYCLES) begin
        fail($sformatf("no block for %0d cycles with %0d outstanding", STUCK_CYCLES,
                       tiles_sent * BLOCKS - blocks_checked));
        stuck = 1'b1;
      end
    end
  end

  function automatic void check_block(logic [127:0] data, logic [39:0] address);
    int tile;
    int block;
    logic [39:0] expected_address;
    if (blocks_checked >= tiles_sent * BLOCKS) begin
      fail($sformatf("block %h at address %h with none outstanding", data, address));
      return;
    end
    tile = blocks_checked / BLOCKS;
    block = blocks_checked % BLOCKS;
    expected_address = tile_info[tile][39:0] + 40'(16 * block);
    if (address !== expected_address) begin
      fail($sformatf("tile %0d block %0d: address expected %h got %h", tile, block, expected_address, address));
    end
    if (data !== expected[blocks_checked]) begin
      fail($sformatf("tile %0d block %0d (block %0d from reset): expected %h got %h", tile, block,
                     blocks_checked, expected[blocks_checked], data));
    end
    blocks_checked++;
  endfunction

  // ring port

  task automatic ring_drive(bit shift, bit data, bit update);
    @(negedge ring_clk);
    ring_shift = shift;
    ring_sdi = data;
    ring_update = update;
  endtask

  task automatic ring_idle(int cycles);
    repeat (cycles) begin
      ring_drive(1'b0, 1'($urandom), 1'b0);
    end
  endtask

  task automatic load_config(logic [RING_BITS-1:0] vector);
    for (int i = RING_BITS - 1; i >= 0; i--) begin
      ring_drive(1'b1, vector[i], 1'b0);
    end
    ring_idle(1);
    ring_drive(1'b0, 1'b0, 1'b1);
    ring_idle(UPDATE_SPACING);
  endtask

  // the ring leaves reset first, and rst_n follows once the automatic update is back
  task automatic start_up();
    repeat (RING_RESET_CYCLES) begin
      @(posedge ring_clk);
    end
    #0.1;
    ring_rst_n = 1'b1;
    repeat (UPDATE_SPACING) begin
      @(posedge ring_clk);
    end
    @(posedge clk);
    #0.1;
    rst_n = 1'b1;
  endtask

  // Each configuration is loaded with the block port drained, so every block has one configuration.
  // Blocks count from the compute reset, and odd ones lose the candidates of the tiles whose
  // partition 4k is disabled.
  task automatic run();
    start_up();
    for (int k = 0; k < CONFIGS; k++) begin
      load_config(configs[k]);
      tiles_released += TILES_PER_CONFIG;
      while (blocks_checked < tiles_released * BLOCKS) begin
        @(negedge clk);
      end
    end
  endtask

  initial begin
    if (load_case()) begin
      fork
        begin
          run();
          finished = 1'b1;
        end
        begin
          #(WATCHDOG_NS);
        end
        begin
          wait (stuck);
        end
        begin
          wait (failures + port_checker.failures > 0);
          repeat (200) begin
            @(negedge clk);
          end
        end
      join_any
      if (!finished && failures + port_checker.failures == 0) begin
        fail($sformatf("run did not finish: %0d tiles sent, %0d blocks checked", tiles_sent, blocks_checked));
      end
    end
    $display("rehearsal: %0d blocks checked from %0d tiles", blocks_checked, tiles_sent);
    if (failures + port_checker.failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("rehearsal: %0d failures", failures + port_checker.failures);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
