// ------------------------------------------------------------------
// rx_input_miter.sv    rx_input against its reset mutant
// ------------------------------------------------------------------

module rx_input_miter (
  input logic         clk,
  input logic         reset,
  input logic         early_q,
  input logic [639:0] pcs_rx_data,
  input logic         pcs_rx_valid
);

  logic [639:0] design_data;
  logic         design_first;
  logic         design_last;
  logic         design_frame;
  logic [639:0] mutant_data;
  logic         mutant_first;
  logic         mutant_last;
  logic         mutant_frame;

  rx_input u_design (
    .clk          (clk),
    .reset        (reset),
    .check_enable (1'b0),
    .test_enable  (1'b0),
    .early_q      (early_q),
    .pcs_rx_data  (pcs_rx_data),
    .pcs_rx_valid (pcs_rx_valid),
    .beat_data    (design_data),
    .first_beat   (design_first),
    .last_beat    (design_last),
    .frame_ok     (design_frame)
  );

  rx_input_mutant u_mutant (
    .clk          (clk),
    .reset        (reset),
    .check_enable (1'b0),
    .test_enable  (1'b0),
    .early_q      (early_q),
    .pcs_rx_data  (pcs_rx_data),
    .pcs_rx_valid (pcs_rx_valid),
    .beat_data    (mutant_data),
    .first_beat   (mutant_first),
    .last_beat    (mutant_last),
    .frame_ok     (mutant_frame)
  );

  // Environment of the block
  logic reset_1 = 1'b0;
  logic reset_2 = 1'b0;
  logic reset_3 = 1'b0;
  logic started = 1'b0;

  initial assume (reset);

  always_ff @(posedge clk) begin
    reset_1 <= reset;
    reset_2 <= reset_1;
    reset_3 <= reset_2;
    started <= 1'b1;
  end

  always_comb begin
    // early_q is cleared by the same synchronized reset
    if (started && reset_1)
      assume (!early_q);
`ifndef SHORT_RESETS
    // A reset lasts at least three cycles (the specification asks for 16)
    if (started && reset_1 && !(reset_2 && reset_3))
      assume (reset);
`endif
  end

  // Outputs are read only outside reset
  always_comb begin
    if (started && !reset) begin
      assert (design_data  == mutant_data);
      assert (design_first == mutant_first);
      assert (design_last  == mutant_last);
      assert (design_frame == mutant_frame);
    end
  end

endmodule
