// ------------------------------------------------------------------
// reset_sync.sv    asynchronous reset to synchronous active high
// ------------------------------------------------------------------

module reset_sync (
  input  logic clk,
  input  logic reset_n,
  output logic reset
);

  logic stage1;
  logic stage2;

  // Plain flops, because the kit's scan flops have no asynchronous reset.
  // The reset therefore asserts at the second edge as well.
  always_ff @(posedge clk) begin
    stage1 <= !reset_n;
    stage2 <= stage1;
  end

  assign reset = stage2;

endmodule
