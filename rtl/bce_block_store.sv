module bce_block_store
  import bce_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 scan_en,

  input  logic                                 write_valid,
  input  logic                                 write_half,
  input  logic [2:0]                           write_beat,
  input  logic [BEAT_W-1:0]                    write_data,

  input  logic                                 box_half,
  input  logic [2:0]                           box_beat,
  output logic [BEAT_W-1:0]                    box_data,

  input  logic                                 error_half,
  input  logic [3:0]                           error_slot,
  output logic [TEXELS_PER_CYCLE*TEXEL_W-1:0]  error_data
);

  logic [BEAT_W-1:0]  beat_store [2][8];
  logic [TEXEL_W-1:0] texel_store [2][16];

  // one clock gate a beat of a half
  for (genvar half = 0; half < 2; half++) begin : g_half
    for (genvar beat = 0; beat < 8; beat++) begin : g_beat
      logic beat_clk;
      logic [BEAT_W-1:0] beat_data;

      bce_clock_gate u_beat_gate (
        .clk(clk),
        .enable(write_valid && (write_half == 1'(half)) && (write_beat == 3'(beat))),
        .test_enable(scan_en),
        .gated_clk(beat_clk)
      );

      always_ff @(posedge beat_clk) begin
        beat_data <= write_data;
      end

      assign beat_store[half][beat] = beat_data;
      assign texel_store[half][2*beat] = beat_data[TEXEL_W-1:0];
      assign texel_store[half][2*beat+1] = beat_data[BEAT_W-1:TEXEL_W];
    end
  end

  assign box_data = beat_store[box_half][box_beat];

  // error path read, TEXELS_PER_CYCLE texels from slot error_slot
  for (genvar lane = 0; lane < TEXELS_PER_CYCLE; lane++) begin : g_lane
    logic [3:0] texel;

    assign texel = 4'(TEXELS_PER_CYCLE * error_slot + lane);
    assign error_data[lane*TEXEL_W +: TEXEL_W] = texel_store[error_half][texel];
  end

endmodule
