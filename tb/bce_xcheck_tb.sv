`timescale 1ns / 1ps

module bce_xcheck_tb;

  localparam real CLK_PERIOD = 0.909;
  localparam real RING_PERIOD = 5.0;
  localparam real RING_PHASE = 1.37;
  localparam int CLK_RESET_CYCLES = 64;
  localparam int RING_RESET_CYCLES = 16;
  localparam int RESET_ENTRY_CYCLES = 3;
  localparam int QUIET_RING_CYCLES = 120;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  // the reset pins are unknown until the first step drives them
  logic rst_n = 1'bx;
  logic ring_rst_n = 1'bx;
  logic pix_ready;
  logic blk_valid;
  logic [127:0] blk_data;
  logic [39:0] blk_addr;
  logic ring_sdo;
  logic [8:0] scan_out;

  bce_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .pix_valid(1'b0),
    .pix_ready(pix_ready),
    .pix_data(64'd0),
    .pix_addr(40'd0),
    .pix_signed(1'b0),
    .blk_valid(blk_valid),
    .blk_ready(1'b0),
    .blk_data(blk_data),
    .blk_addr(blk_addr),
    .ring_sdi(1'b0),
    .ring_shift(1'b0),
    .ring_update(1'b0),
    .ring_sdo(ring_sdo),
    .scan_en(1'b0),
    .scan_in(9'd0),
    .scan_out(scan_out)
  );

  // clocks
  always #(CLK_PERIOD / 2.0) clk = ~clk;

  initial begin
    #(RING_PHASE);
    forever #(RING_PERIOD / 2.0) ring_clk = ~ring_clk;
  end

  // checker state
  bit clk_armed = 1'b0;
  bit ring_armed = 1'b0;
  int failures = 0;
  int reset_age = 0;
  int step = 0;
  string step_name = "start";

  realtime last_seen [string];

  function automatic string where();
    return $sformatf("step %0d %s, rst_n %b, ring_rst_n %b", step, step_name, rst_n, ring_rst_n);
  endfunction

  function automatic void report(string signal, string what);
    failures++;
    last_seen[signal] = $realtime;
    if (failures == 1) begin
      $display("XCHECK FIRST %s %s at %0.3f ns (%s)", signal, what, $realtime, where());
    end
    if (failures <= 10) begin
      $error("%s %s at %0.3f ns (%s)", signal, what, $realtime, where());
    end
  endfunction

  // every output of a domain must be known once that domain has left its first reset
  task automatic check_known();
    if (clk_armed && $isunknown(pix_ready)) report("pix_ready", "unknown");
    if (clk_armed && $isunknown(blk_valid)) report("blk_valid", "unknown");
    if (ring_armed && $isunknown(ring_sdo)) report("ring_sdo", "unknown");
    if (clk_armed && ring_armed && $isunknown(scan_out)) report("scan_out", "unknown");
  endtask

  always @(pix_ready or blk_valid or ring_sdo or scan_out) begin
    check_known();
  end

  always @(negedge clk) begin
    check_known();
  end

  always @(negedge ring_clk) begin
    check_known();
  end

  // closed ports during clk reset, once the reset synchronizer has passed it on
  always @(posedge clk) begin
    reset_age <= rst_n ? 0 : reset_age + 1;
  end

  always @(negedge clk) begin
    if (rst_n === 1'b0 && reset_age >= RESET_ENTRY_CYCLES) begin
      if (pix_ready !== 1'b0) report("pix_ready", $sformatf("is %b during clk reset", pix_ready));
      if (blk_valid !== 1'b0) report("blk_valid", $sformatf("is %b during clk reset", blk_valid));
    end
  end

  // resets at their minimum lengths, each domain checked from its first release on
  task automatic clk_reset();
    rst_n = 1'b0;
    repeat (CLK_RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    clk_armed = 1'b1;
  endtask

  task automatic ring_reset();
    ring_rst_n = 1'b0;
    repeat (RING_RESET_CYCLES) @(posedge ring_clk);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    ring_armed = 1'b1;
  endtask

  task automatic run_step(string name);
    step++;
    step_name = name;
    @(negedge ring_clk);
    $display("XCHECK STEP %0d %s from %0.3f ns", step, name, $realtime);
    case (name)
      "clk": clk_reset();
      "ring": ring_reset();
      "both": fork
        clk_reset();
        ring_reset();
      join
      default: $fatal(1, "unknown reset step %s", name);
    endcase
    repeat (QUIET_RING_CYCLES) @(posedge ring_clk);
  endtask

  string order;

  initial begin
    if (!$value$plusargs("order=%s", order)) order = "both,clk,ring,both";

    repeat (4) @(posedge ring_clk);

    for (int start = 0, stop = 0; start <= order.len(); start = stop + 1) begin
      stop = start;
      while (stop < order.len() && order[stop] != ",") stop++;
      run_step(order.substr(start, stop - 1));
    end

    if (!clk_armed || !ring_armed) begin
      $fatal(1, "XCHECK FAIL the sequence %s never released both resets", order);
    end
    foreach (last_seen[signal]) begin
      $display("XCHECK LAST %s at %0.3f ns", signal, last_seen[signal]);
    end
    if (failures != 0) begin
      $fatal(1, "XCHECK FAIL %0d findings, order %s", failures, order);
    end
    $display("XCHECK PASS order %s, %0.3f ns", order, $realtime);
    $finish;
  end

endmodule
