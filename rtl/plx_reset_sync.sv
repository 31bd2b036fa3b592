// Reset synchronizer

module plx_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic hold_n,
  input  logic test_mode,
  output logic rst_sync_n
);

  logic [1:0] stages;

  // Clear at once with rst_n, take hold_n on the clock's edges
  // A reset that enters through hold_n asserts on an edge of clk, so the logic it clears changes
  // only on this clock and the logic it keeps never sees it change between edges.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stages <= 2'b00;
    end else begin
      stages <= {stages[0], hold_n};
    end
  end

  // Bypass in test mode so the reset ports control every flop
  assign rst_sync_n = test_mode ? (rst_n & hold_n) : stages[1];

endmodule
