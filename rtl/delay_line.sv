// ------------------------------------------------------------------
// delay_line.sv    beat delay while the solver runs
// ------------------------------------------------------------------

module delay_line #(
  parameter int ENTRIES = 9
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         check_enable,
  input  logic         test_enable,
  input  logic         beat_in_valid,
  input  logic [639:0] beat_in,
  output logic [639:0] beat_out
);

  logic [ENTRIES-1:0] slot_q;
  logic [639:0]       entry [ENTRIES];

  // ----------------------------------------------------------------
  // Slot ring
  // ----------------------------------------------------------------

  // One slot is both written and read in each cycle, so an entry is read
  // exactly ENTRIES cycles after it was written and just before it is
  // overwritten. Slot 0 is entered only when no lower slot is set, so a
  // ring left with no bit or several bits by scan shift returns to one
  // bit within ENTRIES cycles, also without a reset.
  always_ff @(posedge clk) begin
    if (reset)
      slot_q <= ENTRIES'(1);
    else
      slot_q <= {slot_q[ENTRIES-2:0], ~|slot_q[ENTRIES-2:0]};
  end

  // ----------------------------------------------------------------
  // Entries
  // ----------------------------------------------------------------

  // Each entry has its own clock gate and takes only framed beats
  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry

    logic         entry_clk;
    logic [639:0] entry_q;

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (beat_in_valid & slot_q[e]),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk)
      entry_q <= beat_in;

    assign entry[e] = entry_q;

  end

  // ----------------------------------------------------------------
  // Read
  // ----------------------------------------------------------------

  always_comb begin
    beat_out = '0;
    for (int e = 0; e < ENTRIES; e++)
      beat_out = beat_out | (entry[e] & {640{slot_q[e]}});
  end

  // ----------------------------------------------------------------
  // Assertions
  // ----------------------------------------------------------------

  always @(posedge clk)
    if (!reset && check_enable)
      slot_one_hot : assert ($onehot(slot_q));

endmodule
