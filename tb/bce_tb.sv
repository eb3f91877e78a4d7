`timescale 1ns / 1ps

module bce_tb;

  localparam int TILES = 24;
  localparam int STEP_TILES = 8;
  localparam int LATE_START_STEPS = 8;
  localparam int CONFIGS = 6;
  localparam int BLOCKS = 16;
  localparam int PIXELS = 256;
  localparam int RING_BITS = 224;
  localparam logic [15:0] TOP_DEFAULT = 16'b0001_0001_0001_1111;
  localparam logic [25:0] TILE_DEFAULT = 26'b0001_0001_0001_1111111111_1111;

  // ring timing, in ring_clk cycles
  localparam int SDO_DELAY = 22;
  localparam int SDO_HISTORY = 32;
  localparam int UPDATE_SPACING = 64;
  localparam int STAGED_DELAY = 20;
  localparam int AUTO_STAGED_DELAY = 24;
  localparam int AUTO_RETURN_MIN = 16;
  localparam int RING_RESET_SWEEP = 27;
  localparam int RACE_STEPS = 21;
  localparam int RACE_RING_RESET_START = 18;
  localparam int RACE_RING_RESET_CYCLES = 48;

  // resets
  localparam int CLK_RESET_CYCLES = 64;
  localparam int RING_RESET_CYCLES = 16;
  localparam int RESET_ENTRY_CYCLES = 3;

  localparam real RING_PERIOD = 5.0;
  localparam real RING_PHASE = 1.37;
  localparam real NEVER = 1.0e30;
  localparam int STUCK_CYCLES = 3000;
  // a block reaches the block port over 90 cycles after it left its input buffer
  localparam int BUFFER_RELEASE_CYCLES = 32;
  localparam int CYCLES_AFTER_FAILURE = 1000;

  typedef int tile_list_t[$];

  typedef struct packed {
    int tile;
    int order;
    int block;
    logic [39:0] address;
    int floor;
  } expected_block_t;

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

  // test cases
  logic [63:0] pixels [(TILES + STEP_TILES) * PIXELS];
  logic [40:0] tile_info [TILES + STEP_TILES];
  logic [RING_BITS-1:0] configs [CONFIGS];
  logic [127:0] expected [(TILES + STEP_TILES) * CONFIGS * BLOCKS];

  // bookkeeping
  string test_name = "workload";
  int failures = 0;
  bit finished = 1'b0;
  bit stuck = 1'b0;
  longint clk_cycle = 0;
  longint ring_cycle = 0;
  int clk_reset_age = 0;
  bit clk_reset_acted = 1'b0;
  int blocks_checked = 0;
  int tiles_accepted = 0;
  int tiles_sent = 0;
  int ring_bits_checked = 0;
  int config_changes = 0;
  int blocks_by_config [CONFIGS];
  longint block_cycles [$];

  // one configuration stage a ring_update or ring reset, in order
  int stage_config [$];
  real stage_settle [$];
  real stage_staged [$];
  int stage_pointer = 0;
  int stage_floor = 0;
  int default_stage = 0;

  expected_block_t scoreboard [$];
  tile_list_t stall_tiles;

  // run-time loop bounds keep the simulator from unrolling the searches over the test cases
  int tile_count = TILES;
  int block_count = BLOCKS;
  int config_count = CONFIGS;

  // pixel and block port agents
  int pixel_queue [$];
  int feed_list [$];
  int feed_position = 0;
  bit feeding = 1'b0;
  int current_tile = -1;
  int pixel_index = 0;
  int pix_valid_percent = 100;
  longint last_pixel_release = 0;
  longint tile_sent_cycle = 0;
  int pix_stall_cycles = 0;
  int pixel_wait_cycles = 0;
  longint closed_since = -1;
  int closed_order = -1;
  longint last_closed = -1;
  longint last_opened = -1;
  int last_closed_order = -1;
  bit blk_ready_hold = 1'b0;
  int blocks_to_release = 0;
  bit blk_ready_random = 1'b0;
  bit ready_state = 1'b1;
  int ready_run = 0;
  int idle_cycles = 0;

  // ring agent
  logic [RING_BITS-1:0] ring_model = '0;
  logic sdo_history [SDO_HISTORY];
  longint history_start = -1;
  longint last_ring_reset = -1000;
  longint last_shift_cycle = -1000;
  bit ring_in_reset = 1'b1;
  longint ring_release_cycle = 0;
  longint last_update_cycle = -1000;
  longint update_cycle = 0;
  real ring_release_time = 0.0;

  function automatic void fail(string message);
    failures++;
    if (failures <= 10) begin
      $display("BENCH FAIL %s (%0.3f ns)", message, $realtime);
    end
  endfunction

  function automatic logic [RING_BITS-1:0] default_ring();
    logic [RING_BITS-1:0] vector;
    vector[15:0] = TOP_DEFAULT;
    for (int k = 0; k < 8; k++) begin
      vector[16 + 26 * k +: 26] = TILE_DEFAULT;
    end
    return vector;
  endfunction

  function automatic logic [127:0] expected_block(int tile, int config_index, int block);
    return expected[(tile * CONFIGS + config_index) * BLOCKS + block];
  endfunction

  // test case files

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
      int position;
      position = 0;
      while (position < line.len() && (line.getc(position) == " " || line.getc(position) == "\t")) begin
        position++;
      end
      if (position < line.len() && line.getc(position) != "/" && line.getc(position) != "\n"
          && line.getc(position) != "\r") begin
        count++;
      end
    end
    $fclose(file);
    return count;
  endfunction

  function automatic bit case_file_ok(string path, int lines);
    int count;
    count = count_data_lines(path);
    if (count < 0) begin
      fail($sformatf("%s cannot be read", path));
      return 1'b0;
    end
    if (count != lines) begin
      fail($sformatf("%s has %0d data lines, %0d expected", path, count, lines));
      return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic bit load_cases();
    bit ok;
    ok = case_file_ok("tests/cases/pixels.hex", TILES * PIXELS);
    ok &= case_file_ok("tests/cases/tiles.hex", TILES);
    ok &= case_file_ok("tests/cases/configs.hex", CONFIGS);
    ok &= case_file_ok("tests/cases/expected.hex", TILES * CONFIGS * BLOCKS);
    ok &= case_file_ok("tests/cases/steps/pixels.hex", STEP_TILES * PIXELS);
    ok &= case_file_ok("tests/cases/steps/tiles.hex", STEP_TILES);
    ok &= case_file_ok("tests/cases/steps/expected.hex", STEP_TILES * CONFIGS * BLOCKS);
    if (!ok) begin
      return 1'b0;
    end
    $readmemh("tests/cases/pixels.hex", pixels, 0, TILES * PIXELS - 1);
    $readmemh("tests/cases/tiles.hex", tile_info, 0, TILES - 1);
    $readmemh("tests/cases/configs.hex", configs);
    $readmemh("tests/cases/expected.hex", expected, 0, TILES * CONFIGS * BLOCKS - 1);

    // the step tiles follow the main ones
    $readmemh("tests/cases/steps/pixels.hex", pixels, TILES * PIXELS);
    $readmemh("tests/cases/steps/tiles.hex", tile_info, TILES);
    $readmemh("tests/cases/steps/expected.hex", expected, TILES * CONFIGS * BLOCKS);
    if (configs[0] !== default_ring()) begin
      fail("configuration 0 of tests/cases/configs.hex is not the default configuration");
      return 1'b0;
    end
    return 1'b1;
  endfunction

  // tile choice

  function automatic int block_differences(int tile, int config_a, int config_b);
    int count;
    count = 0;
    for (int b = 0; b < block_count; b++) begin
      if (expected_block(tile, config_a, b) !== expected_block(tile, config_b, b)) begin
        count++;
      end
    end
    return count;
  endfunction

  // tiles ordered by how many blocks tell the configurations apart, most first
  function automatic tile_list_t rank_tiles(int config_a, int config_b);
    tile_list_t ranked;
    int score [TILES];
    bit taken [TILES];
    for (int n = 0; n < tile_count; n++) begin
      score[n] = config_b < 0 ? 0 : block_differences(n, config_a, config_b);
      if (config_b < 0) begin
        for (int k = 1; k < config_count; k++) begin
          score[n] += block_differences(n, 0, k);
        end
      end
      taken[n] = 1'b0;
    end
    for (int i = 0; i < tile_count; i++) begin
      int best;
      best = -1;
      for (int n = 0; n < tile_count; n++) begin
        if (!taken[n] && (best < 0 || score[n] > score[best])) begin
          best = n;
        end
      end
      taken[best] = 1'b1;
      ranked.push_back(best);
    end
    return ranked;
  endfunction

  function automatic tile_list_t alternate_signed(tile_list_t tiles);
    tile_list_t ordered;
    tile_list_t rest;
    bit last_signed;
    rest = tiles;
    last_signed = 1'b1;
    while (rest.size() > 0) begin
      int pick;
      pick = 0;
      for (int i = 0; i < rest.size(); i++) begin
        if (tile_info[rest[i]][40] != last_signed) begin
          pick = i;
          break;
        end
      end
      ordered.push_back(rest[pick]);
      last_signed = tile_info[rest[pick]][40];
      rest.delete(pick);
    end
    return ordered;
  endfunction

  // configuration stages

  function automatic void add_stage(int config_index);
    stage_config.push_back(config_index);
    stage_settle.push_back($realtime + UPDATE_SPACING * RING_PERIOD);
    stage_staged.push_back($realtime + STAGED_DELAY * RING_PERIOD);
  endfunction

  function automatic int settled_stage();
    int stage;
    stage = stage_floor;
    for (int j = 0; j < stage_settle.size(); j++) begin
      if (stage_settle[j] <= $realtime && j > stage) begin
        stage = j;
      end
    end
    return stage;
  endfunction

  // an update that a ring reset overtakes may never land, so it no longer binds later blocks
  function automatic void ring_reset_entered();
    for (int j = 0; j < stage_config.size(); j++) begin
      if (stage_settle[j] > $realtime) begin
        stage_settle[j] = NEVER;
      end
      if (stage_staged[j] > $realtime) begin
        stage_staged[j] = NEVER;
      end
    end
    stage_config.push_back(0);
    stage_settle.push_back(NEVER);
    stage_staged.push_back(NEVER);
    default_stage = stage_config.size() - 1;
  endfunction

  function automatic void ring_reset_released();
    ring_release_time = $realtime;
    stage_settle[default_stage] = $realtime + UPDATE_SPACING * RING_PERIOD;
    stage_staged[default_stage] = $realtime + AUTO_STAGED_DELAY * RING_PERIOD;
  endfunction

  // the active copies reload from the staged copies as a clk reset ends
  function automatic void clk_reset_released();
    for (int j = 0; j < stage_staged.size(); j++) begin
      if (stage_staged[j] <= $realtime && j > stage_floor) begin
        stage_floor = j;
      end
    end
  endfunction

  // scoreboard

  function automatic void accept_tile(int tile);
    expected_block_t entry;
    int floor;
    floor = settled_stage();
    for (int b = 0; b < block_count; b++) begin
      entry.tile = tile;
      entry.order = tiles_accepted;
      entry.block = b;
      entry.address = tile_info[tile][39:0] + 40'(16 * b);
      entry.floor = floor;
      scoreboard.push_back(entry);
    end
    tiles_accepted++;
  endfunction

  function automatic string allowed_configs(int lowest);
    string text;
    text = "";
    for (int j = lowest; j < stage_config.size(); j++) begin
      text = {text, $sformatf(" %0d", stage_config[j])};
    end
    return text;
  endfunction

  // The last block of tile n left its input buffer long before it reached the block port, and that
  // buffer takes tile n + 2 next, so the pixel port must not have been closed to tile n + 2 lately.
  function automatic void check_buffer_released(int order);
    longint closed;
    longint opened;
    int waiting;
    longint moment;
    if (closed_since >= 0) begin
      closed = closed_since;
      opened = clk_cycle + 1;
      waiting = closed_order;
    end else begin
      closed = last_closed;
      opened = last_opened;
      waiting = last_closed_order;
    end
    moment = clk_cycle - 64'(BUFFER_RELEASE_CYCLES);
    if (waiting == order + 2 && closed >= 0 && closed <= moment && moment < opened) begin
      fail($sformatf("pixel port closed to tile %0d from cycle %0d, still %0d cycles before the last block of tile %0d left",
                     waiting, closed, BUFFER_RELEASE_CYCLES, order));
    end
  endfunction

  function automatic void check_block(logic [127:0] data, logic [39:0] address);
    expected_block_t entry;
    int lowest;
    int found;
    if (scoreboard.size() == 0) begin
      fail($sformatf("block %h at address %h with none outstanding", data, address));
      return;
    end
    entry = scoreboard.pop_front();
    blocks_checked++;
    if (address !== entry.address) begin
      fail($sformatf("tile %0d block %0d: address expected %h got %h", entry.tile, entry.block,
                     entry.address, address));
    end
    lowest = stage_pointer > entry.floor ? stage_pointer : entry.floor;
    found = -1;
    for (int j = lowest; j < stage_config.size() && found < 0; j++) begin
      if (data === expected_block(entry.tile, stage_config[j], entry.block)) begin
        found = j;
      end
    end
    if (found < 0) begin
      fail($sformatf("tile %0d block %0d configuration %0d (allowed:%s): expected %h got %h",
                     entry.tile, entry.block, stage_config[lowest], allowed_configs(lowest),
                     expected_block(entry.tile, stage_config[lowest], entry.block), data));
      return;
    end
    if (entry.block == BLOCKS - 1) begin
      check_buffer_released(entry.order);
    end
    if (stage_config[found] != stage_config[stage_pointer]) begin
      config_changes++;
    end
    stage_pointer = found;
    blocks_by_config[stage_config[found]]++;
  endfunction

  // clocks

  real period_ns = 0.909;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  // the design's assertions judge state that is random until the first compute reset has
  // reached tile 7, so they are switched on once rst_n has been low for 40 cycles
  initial begin
    $assertoff;
    repeat (40) begin
      @(posedge clk);
    end
    $asserton;
  end

  initial begin
    #(RING_PHASE);
    forever begin
      #(RING_PERIOD / 2.0);
      ring_clk = ~ring_clk;
    end
  end

  always @(posedge clk) begin
    clk_cycle++;
    clk_reset_age = rst_n ? 0 : clk_reset_age + 1;
    if (clk_reset_age >= RESET_ENTRY_CYCLES) begin
      clk_reset_acted = 1'b1;
    end
  end

  // pixel port

  function automatic void drive_pixels();
    bit present;
    if (current_tile < 0 && pixel_queue.size() == 0 && feeding && feed_list.size() > 0) begin
      pixel_queue.push_back(feed_list[feed_position % feed_list.size()]);
      feed_position++;
    end
    if (current_tile < 0 && pixel_queue.size() > 0) begin
      current_tile = pixel_queue.pop_front();
      pixel_index = 0;
    end
    if (!rst_n) begin
      pixel_index = 0;
    end

    // pixel 0 stays on the port through a clk reset, so the first cycle after it has an access
    present = current_tile >= 0 && (!rst_n || $urandom_range(99) < pix_valid_percent)
              && !(pixel_index == PIXELS - 1 && clk_cycle < last_pixel_release);
    pix_valid = present;
    {pix_signed, pix_addr} = 41'({$urandom, $urandom});
    if (present) begin
      pix_data = pixels[current_tile * PIXELS + pixel_index];
      if (pixel_index == 0) begin
        {pix_signed, pix_addr} = tile_info[current_tile];
      end
    end else begin
      pix_data = {$urandom, $urandom};
    end

    if (present && rst_n && pix_ready === 1'b0) begin
      pix_stall_cycles++;
    end else begin
      pix_stall_cycles = 0;
    end
    if (current_tile >= 0 && rst_n && pix_ready === 1'b0 && scoreboard.size() == 0 && !blk_ready_hold) begin
      pixel_wait_cycles++;
    end else begin
      pixel_wait_cycles = 0;
    end
    if (current_tile >= 0 && rst_n && pix_ready === 1'b0) begin
      if (closed_since < 0) begin
        closed_since = clk_cycle;
        closed_order = pixel_index == 0 ? tiles_accepted : tiles_accepted - 1;
      end
    end else if (closed_since >= 0) begin
      last_closed = closed_since;
      last_opened = clk_cycle;
      last_closed_order = closed_order;
      closed_since = -1;
    end
    if (pixel_wait_cycles == STUCK_CYCLES) begin
      fail($sformatf("pixel port closed for %0d cycles with no block outstanding", STUCK_CYCLES));
      stuck = 1'b1;
    end
    if (present && rst_n && pix_ready === 1'b1) begin
      if (pixel_index == 0) begin
        accept_tile(current_tile);
      end
      pixel_index++;
      if (pixel_index == PIXELS) begin
        current_tile = -1;
        tiles_sent++;
        tile_sent_cycle = clk_cycle;
      end
    end
  endfunction

  // block port

  function automatic void drive_blocks();
    bit ready;
    bit taken;
    if (!rst_n && clk_reset_age >= RESET_ENTRY_CYCLES) begin
      scoreboard.delete();
    end

    if (blk_ready_hold) begin
      ready = blocks_to_release > 0;
    end else if (blk_ready_random) begin
      if (ready_run == 0) begin
        ready_state = !ready_state;
        if (!ready_state && $urandom_range(7) == 0) begin
          ready_run = $urandom_range(320, 200);
        end else begin
          ready_run = $urandom_range(40, 1);
        end
      end
      ready_run--;
      ready = ready_state;
    end else begin
      ready = 1'b1;
    end
    blk_ready = ready;

    // outputs mean nothing until the first reset has acted
    taken = ready && blk_valid === 1'b1 && clk_reset_acted && (rst_n || clk_reset_age < RESET_ENTRY_CYCLES);
    if (taken) begin
      check_block(blk_data, blk_addr);
      block_cycles.push_back(clk_cycle);
      if (blocks_to_release > 0) begin
        blocks_to_release--;
      end
    end

    if (taken || scoreboard.size() == 0 || blk_ready_hold) begin
      idle_cycles = 0;
    end else begin
      idle_cycles++;
      if (idle_cycles == STUCK_CYCLES) begin
        fail($sformatf("no block for %0d cycles with %0d outstanding", STUCK_CYCLES, scoreboard.size()));
        stuck = 1'b1;
      end
    end
  endfunction

  // Both ports are driven and sampled on the falling edge of clk. This is safe because every output
  // of bce_top comes from a flop, and a handshake seen there is the one the next rising edge takes.
  always @(negedge clk) begin
    drive_pixels();
    drive_blocks();
  end

  // ring port

  always @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_model = default_ring();
      ring_in_reset = 1'b1;
      last_ring_reset = ring_cycle;
      if (history_start < 0) begin
        history_start = ring_cycle;
      end
    end else if (ring_in_reset) begin
      ring_release_cycle = ring_cycle;
      ring_in_reset = 1'b0;
    end
    sdo_history[ring_cycle % SDO_HISTORY] = ring_model[RING_BITS-1];

    if (ring_rst_n) begin
      if (ring_update) begin
        if (ring_shift) begin
          fail("bench drove ring_shift with ring_update");
        end
        if (ring_cycle - last_update_cycle < 64'(UPDATE_SPACING) || ring_cycle - ring_release_cycle < 64'(UPDATE_SPACING)) begin
          fail("bench drove ring_update too soon");
        end
        last_update_cycle = ring_cycle;
      end
      if (ring_shift) begin
        if (ring_cycle - last_update_cycle <= 2) begin
          fail("bench drove ring_shift within two cycles of ring_update");
        end
        ring_model = {ring_model[RING_BITS-2:0], ring_sdi};
        last_shift_cycle = ring_cycle;
      end
    end
    ring_cycle++;
  end

  // ring_sdo shows position 223 as it was SDO_DELAY cycles before, in every cycle. A ring reset
  // clears the return path at once, so for SDO_DELAY cycles after one the default bit may show early.
  always @(negedge ring_clk) begin
    longint source;
    logic expected;
    source = ring_cycle - 64'(SDO_DELAY);
    if (history_start >= 0 && source >= history_start) begin
      expected = sdo_history[source % SDO_HISTORY];
      ring_bits_checked++;
      if (ring_sdo !== expected
          && !(ring_cycle - last_ring_reset <= 64'(SDO_DELAY) && ring_sdo === TILE_DEFAULT[25])) begin
        fail($sformatf("ring_sdo in ring cycle %0d: expected %b got %b", ring_cycle, expected, ring_sdo));
      end
    end
  end

  // protocol actions

  task automatic send_tile(int tile);
    pixel_queue.push_back(tile);
  endtask

  task automatic send_tiles(tile_list_t tiles, int count);
    for (int i = 0; i < count; i++) begin
      send_tile(tiles[i % tiles.size()]);
    end
  endtask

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

  task automatic shift_bits(logic [RING_BITS-1:0] vector, int first, int count);
    for (int i = first; i > first - count; i--) begin
      ring_drive(1'b1, vector[i], 1'b0);
    end
  endtask

  task automatic shift_config(logic [RING_BITS-1:0] vector);
    shift_bits(vector, RING_BITS - 1, RING_BITS);
    ring_idle(1);
  endtask

  // an update presented while ring_rst_n is low is ignored
  task automatic pulse_update(int config_index);
    ring_drive(1'b0, 1'b0, 1'b1);
    update_cycle = ring_cycle;
    if (config_index >= 0 && ring_rst_n) begin
      add_stage(config_index);
    end
    ring_idle(2);
  endtask

  // shifting the model's own contents leaves the ring as it was
  task automatic read_back();
    ring_idle(1);
    shift_config(ring_model);
    while (ring_cycle <= last_shift_cycle + 64'(SDO_DELAY)) begin
      @(negedge ring_clk);
    end
  endtask

  task automatic clk_reset(int cycles);
    @(posedge clk);
    #0.1;
    rst_n = 1'b0;
    repeat (cycles) begin
      @(posedge clk);
    end
    #0.1;
    rst_n = 1'b1;
    clk_reset_released();
  endtask

  task automatic ring_reset_at(longint start_cycle, int cycles);
    wait (ring_cycle >= start_cycle);
    #0.1;
    ring_rst_n = 1'b0;
    ring_reset_entered();
    repeat (cycles) begin
      @(posedge ring_clk);
    end
    #0.1;
    ring_rst_n = 1'b1;
    ring_reset_released();
  endtask

  // pix_ready must wait for the automatic update's flip after a clk reset that ends inside a ring reset
  task automatic watch_pixel_port_opening();
    forever begin
      @(negedge clk);
      if (pix_ready === 1'b1) begin
        if (ring_rst_n !== 1'b1 || $realtime < ring_release_time + AUTO_RETURN_MIN * RING_PERIOD) begin
          fail("pix_ready rose before the automatic update could return");
        end else begin
          $display("pixel port opened %0.1f ns after the ring reset ended", $realtime - ring_release_time);
        end
        break;
      end
      if (ring_rst_n === 1'b1 && $realtime > ring_release_time + UPDATE_SPACING * RING_PERIOD + 16 * period_ns) begin
        fail("pix_ready still low 64 ring cycles after the ring reset ended");
        break;
      end
    end
  endtask

  // both resets fall at once, away from either clock's edges
  task automatic both_resets(int ring_cycles);
    real phase;
    do begin
      @(posedge clk);
      #0.1;
      phase = $realtime - RING_PHASE;
      phase = phase - $floor(phase / (RING_PERIOD / 2.0)) * (RING_PERIOD / 2.0);
    end while (phase < 0.1 || phase > RING_PERIOD / 2.0 - 0.1);
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    ring_reset_entered();
    fork
      begin
        repeat (CLK_RESET_CYCLES) begin
          @(posedge clk);
        end
        #0.1;
        rst_n = 1'b1;
        clk_reset_released();
        stage_floor = default_stage;
        watch_pixel_port_opening();
      end
      begin
        repeat (ring_cycles) begin
          @(posedge ring_clk);
        end
        #0.1;
        ring_rst_n = 1'b1;
        ring_reset_released();
      end
    join
  endtask

  // waits

  task automatic wait_clk(int cycles);
    repeat (cycles) begin
      @(negedge clk);
    end
  endtask

  task automatic wait_tiles_accepted(int count);
    int target;
    target = tiles_accepted + count;
    while (tiles_accepted < target) begin
      @(negedge clk);
    end
  endtask

  task automatic wait_blocks(int count);
    int target;
    target = blocks_checked + count;
    while (blocks_checked < target) begin
      @(negedge clk);
    end
  endtask

  task automatic wait_drained();
    while (pixel_queue.size() > 0 || current_tile >= 0 || scoreboard.size() > 0) begin
      @(negedge clk);
    end
  endtask

  // the ring leaves reset first, and rst_n follows once the automatic update is back
  task automatic start_up();
    stage_config.push_back(0);
    stage_settle.push_back(0.0);
    stage_staged.push_back(0.0);
    repeat (RING_RESET_CYCLES) begin
      @(posedge ring_clk);
    end
    #0.1;
    ring_rst_n = 1'b1;
    ring_release_time = $realtime;
    repeat (UPDATE_SPACING) begin
      @(posedge ring_clk);
    end
    @(posedge clk);
    #0.1;
    rst_n = 1'b1;
  endtask

  // both resets from time 0 at their minimum lengths, so rst_n ends first
  task automatic start_up_together();
    stage_config.push_back(0);
    stage_settle.push_back(NEVER);
    stage_staged.push_back(NEVER);
    fork
      begin
        repeat (CLK_RESET_CYCLES) begin
          @(posedge clk);
        end
        #0.1;
        rst_n = 1'b1;
        watch_pixel_port_opening();
      end
      begin
        repeat (RING_RESET_CYCLES) begin
          @(posedge ring_clk);
        end
        #0.1;
        ring_rst_n = 1'b1;
        ring_reset_released();
      end
    join
  endtask

  // runs

  task automatic run_workload();
    int first;
    real interval;
    for (int n = 0; n < tile_count; n++) begin
      send_tile(n);
    end
    wait_drained();

    // steady state: the first two tiles fill the pipeline
    first = 2 * BLOCKS;
    interval = real'(block_cycles[block_cycles.size() - 1] - block_cycles[first])
               / real'(block_cycles.size() - 1 - first);
    if (interval == $floor(interval)) begin
      $display("FIGURE block_interval_cycles %0d", int'(interval));
    end else begin
      $display("FIGURE block_interval_cycles %0.2f", interval);
    end
    $display("FIGURE texels_per_cycle %0d", bce_pkg::TEXELS_PER_CYCLE);
    if (interval > real'(bce_pkg::BLOCK_INTERVAL) + 0.005) begin
      fail($sformatf("sustained block interval %0.2f cycles, %0d required", interval, bce_pkg::BLOCK_INTERVAL));
    end
  endtask

  // hold blk_ready until the output buffer is full and the pixel port backs up
  task automatic back_up(int count);
    longint hold_cycle;
    pix_valid_percent = 100;
    blk_ready_random = 1'b0;
    blk_ready_hold = 1'b1;
    hold_cycle = clk_cycle;
    send_tiles(stall_tiles, count);
    fork
      begin : fill
        while (pix_stall_cycles < 4 * BLOCKS * bce_pkg::BLOCK_INTERVAL) begin
          @(negedge clk);
        end
      end
      begin : limit
        wait_clk(400 * bce_pkg::BLOCK_INTERVAL);
      end
    join_any
    if (pix_stall_cycles < 4 * BLOCKS * bce_pkg::BLOCK_INTERVAL) begin
      fail("pixel port kept accepting tiles while blk_ready was held low");
    end
    $display("blk_ready held low for %0d cycles", clk_cycle - hold_cycle);
    blk_ready_hold = 1'b0;
  endtask

  task automatic run_stalls();
    int released;
    stall_tiles = rank_tiles(0, -1);

    // random stalls on both ports
    pix_valid_percent = 70;
    blk_ready_random = 1'b1;
    send_tiles(stall_tiles, 4);
    wait_drained();

    back_up(12);
    released = blocks_checked;
    wait_clk(300);
    $display("%0d blocks left in the 300 cycles after blk_ready rose", blocks_checked - released);

    pix_valid_percent = 70;
    blk_ready_random = 1'b1;
    send_tiles(stall_tiles, 4);
    wait_drained();

    // again from empty, released with the pixel port still offered tiles
    back_up(12);
    wait_drained();
  endtask

  task automatic run_configs();
    int previous;
    tile_list_t tiles;
    previous = 0;
    for (int k = 1; k < config_count; k++) begin
      shift_config(configs[k]);
      wait_drained();
      pulse_update(k);
      ring_idle(UPDATE_SPACING);
      tiles = rank_tiles(previous, k);
      send_tiles(tiles, tile_count);
      previous = k;
    end
    read_back();
    wait_drained();
  endtask

  task automatic run_update_traffic();
    int order [3] = '{1, 0, 1};
    feed_list = alternate_signed(rank_tiles(0, 1));
    feeding = 1'b1;
    wait_tiles_accepted(2);
    foreach (order[i]) begin
      ring_idle($urandom_range(40));
      shift_config(configs[order[i]]);
      pulse_update(order[i]);
    end
    ring_idle(UPDATE_SPACING);
    wait_tiles_accepted(2);
    feeding = 1'b0;
    wait_drained();
  endtask

  // The second update comes at the minimum spacing with only 61 bits of the third shifted in, so its
  // contents are unknown and no block may show them. One block is let out while it travels the ring.
  // That block must use the first update in every level, which a flip held back for the next block breaks.
  task automatic run_update_stalled();
    int first;
    int last;
    int partial;
    tile_list_t tiles;
    first = 5;
    last = 2;
    partial = UPDATE_SPACING - 3;
    tiles = rank_tiles(0, first);
    blk_ready_hold = 1'b1;
    send_tiles(tiles, 14);
    shift_config(configs[first]);
    while (pix_stall_cycles < 4 * BLOCKS * bce_pkg::BLOCK_INTERVAL) begin
      @(negedge clk);
    end

    pulse_update(first);
    shift_bits(configs[last], RING_BITS - 1, partial);
    pulse_update(-1);
    ring_idle(8);
    blocks_to_release = 1;
    shift_bits(configs[last], RING_BITS - 1 - partial, RING_BITS - partial);
    ring_idle(1);
    pulse_update(last);

    ring_idle(UPDATE_SPACING);
    blk_ready_hold = 1'b0;
    send_tiles(tiles, 2);
    wait_drained();
  endtask

  task automatic run_clk_reset();
    int sent;
    feed_list = rank_tiles(0, 1);
    feeding = 1'b1;
    shift_config(configs[1]);
    pulse_update(1);
    ring_idle(UPDATE_SPACING);
    wait_tiles_accepted(1);
    wait_blocks(BLOCKS);

    // part of a tile received, blocks in flight
    while (pixel_index < 100) begin
      @(negedge clk);
    end
    clk_reset(CLK_RESET_CYCLES);
    wait_blocks(2 * BLOCKS);

    // output buffer holding blocks
    blk_ready_hold = 1'b1;
    wait_clk(24 * bce_pkg::BLOCK_INTERVAL);
    clk_reset(CLK_RESET_CYCLES);
    blk_ready_hold = 1'b0;
    wait_blocks(2 * BLOCKS);

    // a tile just complete in its input buffer
    sent = tiles_sent;
    while (tiles_sent == sent) begin
      @(negedge clk);
    end
    clk_reset(CLK_RESET_CYCLES);
    wait_blocks(2 * BLOCKS);

    // across the return of an update
    shift_config(configs[2]);
    pulse_update(2);
    wait (ring_cycle >= update_cycle + 16);
    clk_reset(CLK_RESET_CYCLES);
    wait_tiles_accepted(3);
    feeding = 1'b0;
    wait_drained();
  endtask

  task automatic run_ring_reset();
    int target;
    feed_list = rank_tiles(0, -1);
    feeding = 1'b1;
    wait_tiles_accepted(1);
    for (int offset = 0; offset < RING_RESET_SWEEP; offset++) begin
      target = 1 + offset % (CONFIGS - 1);
      shift_bits(configs[target], RING_BITS - 1, RING_BITS);
      fork
        pulse_update(target);
        ring_reset_at(ring_cycle + 64'(1 + offset), RING_RESET_CYCLES);
      join
    end

    // shift from the first cycle after the reset, then use and read back what was loaded
    target = 2;
    shift_config(configs[target]);
    pulse_update(target);
    ring_idle(UPDATE_SPACING);
    wait_tiles_accepted(2);
    read_back();
    feeding = 1'b0;
    wait_drained();
  endtask

  task automatic run_both_resets();
    feed_list = rank_tiles(0, 1);
    feeding = 1'b1;
    shift_config(configs[1]);
    pulse_update(1);
    ring_idle(UPDATE_SPACING);
    wait_tiles_accepted(1);
    wait_blocks(BLOCKS);
    both_resets(200);
    wait_tiles_accepted(2);
    read_back();
    feeding = 1'b0;
    wait_drained();
  endtask

  // Each tile's last pixel is held until 0 to 7 cycles after the previous tile's blocks would have
  // been issued, so its first block starts late by that much, between tiles of different formats.
  task automatic run_late_starts();
    tile_list_t tiles;
    int sent;
    tiles = alternate_signed(rank_tiles(0, -1));
    for (int n = 0; n < 2 * LATE_START_STEPS; n++) begin
      if (n > 0) begin
        last_pixel_release = tile_sent_cycle + 64'(BLOCKS * bce_pkg::BLOCK_INTERVAL + (n - 1) % LATE_START_STEPS);
      end
      sent = tiles_sent;
      send_tile(tiles[n % tiles.size()]);
      while (tiles_sent == sent) begin
        @(negedge clk);
      end
    end
    wait_drained();
  endtask

  // negative endpoints that quantize to a single set bit, in every tile, endpoint and channel
  task automatic run_signed_steps();
    for (int n = 0; n < STEP_TILES; n++) begin
      send_tile(TILES + n);
    end
    wait_drained();
  endtask

  task automatic run_random_start();
    send_tiles(rank_tiles(0, -1), 3);
    read_back();
    wait_drained();
  endtask

  // A compute reset ends while an update crosses the levels, 6 to 16 ring cycles after ring_update in
  // half-cycle steps, and a ring reset from 18 ring cycles after the update cancels the update's
  // return. Every block after the compute reset must use one configuration in all levels: the one
  // before the update, the update's, or the defaults of the automatic update.
  task automatic run_update_reset_race();
    tile_list_t tiles;
    real update_time;
    real release_time;
    longint previous_update;
    tiles = rank_tiles(0, 3);
    for (int step = 0; step < RACE_STEPS; step++) begin
      shift_config(configs[3]);

      // twelve idle cycles, then the update is driven at a falling edge and sampled half a cycle later
      update_time = $realtime + 13.5 * RING_PERIOD;
      release_time = update_time + (6.0 + 0.5 * real'(step)) * RING_PERIOD;
      previous_update = update_cycle;
      fork
        begin
          ring_idle(12);
          pulse_update(3);
        end
        begin
          #(release_time - (real'(CLK_RESET_CYCLES) + 0.5) * period_ns - $realtime);
          fork
            clk_reset(CLK_RESET_CYCLES);
            begin
              wait (rst_n === 1'b0);
              send_tile(tiles[step % 4]);
            end
          join
        end
        begin
          wait (update_cycle != previous_update);
          ring_reset_at(update_cycle + 64'(RACE_RING_RESET_START), RACE_RING_RESET_CYCLES);
        end
      join
      wait_drained();
    end
  endtask

  function automatic real watchdog_ns(string name);
    case (name)
      "workload": return 20000.0;
      "stalls": return 40000.0;
      "configs": return 100000.0;
      "update_traffic": return 20000.0;
      "update_stalled": return 20000.0;
      "clk_reset": return 25000.0;
      "ring_reset": return 60000.0;
      "both_resets": return 15000.0;
      "random_start": return 8000.0;
      "signed_steps": return 8000.0;
      "late_starts": return 12000.0;
      "update_reset_race": return 80000.0;
      default: return 1000.0;
    endcase
  endfunction

  task automatic run_test();
    case (test_name)
      "workload": run_workload();
      "stalls": run_stalls();
      "configs": run_configs();
      "update_traffic": run_update_traffic();
      "update_stalled": run_update_stalled();
      "clk_reset": run_clk_reset();
      "ring_reset": run_ring_reset();
      "both_resets": run_both_resets();
      "random_start": run_random_start();
      "signed_steps": run_signed_steps();
      "late_starts": run_late_starts();
      "update_reset_race": run_update_reset_race();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
  endtask

  initial begin
    int total;
    foreach (blocks_by_config[k]) begin
      blocks_by_config[k] = 0;
    end
    void'($value$plusargs("test=%s", test_name));

    if (load_cases()) begin
      fork
        begin
          if (test_name == "random_start") begin
            start_up_together();
          end else begin
            start_up();
          end
          run_test();
          finished = 1'b1;
        end
        begin
          #(watchdog_ns(test_name));
        end
        begin
          wait (stuck);
        end
        begin
          wait (failures + port_checker.failures > 0);
          wait_clk(CYCLES_AFTER_FAILURE);
        end
      join_any
      if (!finished && failures + port_checker.failures == 0) begin
        fail($sformatf("run did not finish: %0d tiles accepted, %0d blocks checked, %0d outstanding",
                       tiles_accepted, blocks_checked, scoreboard.size()));
      end
      if (!finished) begin
        $display("%s: stopped before the end of the run", test_name);
      end
      if (finished && blocks_checked == 0) begin
        fail("no block was checked");
      end
    end

    $display("FIGURE cycles %0d", clk_cycle);
    $display("%s: %0d blocks checked from %0d tiles, %0d ring_sdo bits checked, %0d clk cycles",
             test_name, blocks_checked, tiles_accepted, ring_bits_checked, clk_cycle);
    $display("%s: blocks by configuration 0..5: %0d %0d %0d %0d %0d %0d, %0d configuration changes seen",
             test_name, blocks_by_config[0], blocks_by_config[1], blocks_by_config[2], blocks_by_config[3],
             blocks_by_config[4], blocks_by_config[5], config_changes);
    total = failures + port_checker.failures;
    if (total == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%s: %0d failures", test_name, total);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
