module bce_config_stage #(
  parameter int WIDTH = 16
) (
  input  logic             clk,
  input  logic             rst,
  input  logic [WIDTH-1:0] shadow,
  input  logic             stable,
  input  logic             epoch,
  output logic [WIDTH-1:0] active0,
  output logic [WIDTH-1:0] active1
);

  logic             stable_sync;
  logic             epoch_seen;
  logic             load0;
  logic             load1;
  logic [WIDTH-1:0] staged;

  bce_sync u_stable_sync (
    .clk(clk),
    .d(stable),
    .q(stable_sync)
  );

  // staged copy, never reset
  always_ff @(posedge clk) begin
    if (stable_sync) begin
      staged <= shadow;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      epoch_seen <= 1'b0;
    end else begin
      epoch_seen <= epoch;
    end
  end

  assign load0 = rst | ((epoch != epoch_seen) & ~epoch);
  assign load1 = rst | ((epoch != epoch_seen) & epoch);

  always_ff @(posedge clk) begin
    if (load0) begin
      active0 <= staged;
    end
  end

  always_ff @(posedge clk) begin
    if (load1) begin
      active1 <= staged;
    end
  end

endmodule
