// Reset synchronizer: asserts at once, releases after two clock edges.
// In test mode the pin drives the flip-flop resets directly.
module reset_sync (
  input  logic clk,
  input  logic reset_pin_n,
  input  logic test_mode,
  output logic reset_n
);

  logic stage1;
  logic stage2;

  always_ff @(posedge clk or negedge reset_pin_n) begin
    if (!reset_pin_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  assign reset_n = test_mode ? reset_pin_n : stage2;

endmodule
