// ------------------------------------------------------------------
// delay_line_tb.sv    unit testbench of the beat delay line
// ------------------------------------------------------------------

`timescale 1ns/1ps

module delay_line_tb;

  localparam int ENTRIES = 9;

  logic         clk;
  logic         reset;
  logic         check_enable;
  logic         test_enable;
  logic         beat_in_valid;
  logic [639:0] beat_in;
  logic [639:0] beat_out;

  initial clk = 1'b0;
  always #0.5 clk = !clk;

  delay_line #(
    .ENTRIES (ENTRIES)
  ) dut (
    .clk           (clk),
    .reset         (reset),
    .check_enable  (check_enable),
    .test_enable   (test_enable),
    .beat_in_valid (beat_in_valid),
    .beat_in       (beat_in),
    .beat_out      (beat_out)
  );

  logic [639:0] entry_seen [ENTRIES];

  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry_seen
    assign entry_seen[e] = dut.g_entry[e].entry_q;
  end

  // ----------------------------------------------------------------
  // Reference line
  // ----------------------------------------------------------------
  // The model keys its entries by the cycle's position in the ring,
  // counted from the last reset, and never looks at the slot register.
  // A ring that has no slot or several slots set therefore shows up as
  // wrong data on beat_out. A position is compared only once it has been
  // written since the last reset or forced slot value.

  int           cycle;
  int           position;
  int           errors;
  logic [639:0] model      [ENTRIES];
  logic         known      [ENTRIES];
  int           written_at [ENTRIES];
  logic [639:0] scan_beat;
  int           fresh_reads;
  int           kept_reads;
  int           scan_reads;

  function automatic logic [639:0] random_beat();
    logic [639:0] value;
    for (int i = 0; i < 20; i++)
      value[i*32 +: 32] = $urandom;
    return value;
  endfunction

  task automatic check(logic condition, string message);
    if (!condition) begin
      errors++;
      if (errors <= 20)
        $display("ERROR cycle %0d: %s", cycle, message);
    end
  endtask

  task automatic forget();
    for (int p = 0; p < ENTRIES; p++)
      known[p] = 1'b0;
  endtask

  // One cycle: compare beat_out with the model, then drive the inputs of
  // the cycle and enter them into the model. A read counts as fresh when
  // the beat was written nine cycles before, as kept when its slot was
  // skipped since, and as scan when it was loaded by scan shift.
  task automatic step(logic valid, logic hold_reset = 1'b0, logic scan = 1'b0);
    int age;

    @(negedge clk);
    cycle++;

    if (known[position]) begin
      age = cycle - written_at[position];
      check(beat_out === model[position],
            $sformatf("position %0d: beat of cycle %0d missing", position, written_at[position]));
      if (age == ENTRIES)
        fresh_reads++;
      else if (age > ENTRIES)
        kept_reads++;
      else
        scan_reads++;
    end

    if (test_enable)
      for (int e = 0; e < ENTRIES; e++)
        check(entry_seen[e] === scan_beat, $sformatf("entry %0d missed a scan edge", e));

    reset         = hold_reset;
    test_enable   = scan;
    beat_in_valid = valid;
    beat_in       = random_beat();

    if (scan) begin
      scan_beat = beat_in;
      for (int p = 0; p < ENTRIES; p++) begin
        model[p]      = beat_in;
        known[p]      = 1'b1;
        written_at[p] = cycle;
      end
    end
    else if (valid) begin
      model[position]      = beat_in;
      known[position]      = 1'b1;
      written_at[position] = cycle;
    end

    if (hold_reset) begin
      forget();
      position = 0;
    end
    else
      position = (position + 1) % ENTRIES;
  endtask

  task automatic idle(int count);
    repeat (count) step(1'b0);
  endtask

  // ----------------------------------------------------------------
  // Check report
  // ----------------------------------------------------------------

  int errors_before;
  int fresh_before;
  int kept_before;
  int scan_before;

  task automatic begin_check();
    errors_before = errors;
    fresh_before  = fresh_reads;
    kept_before   = kept_reads;
    scan_before   = scan_reads;
  endtask

  task automatic end_check(string name, int minimum_fresh, int minimum_kept = 0, string note = "");
    int fresh;
    int kept;
    fresh = fresh_reads - fresh_before;
    kept  = kept_reads - kept_before;
    check(fresh >= minimum_fresh, $sformatf("%s: %0d beats read, expected %0d or more", name, fresh, minimum_fresh));
    check(kept >= minimum_kept, $sformatf("%s: %0d kept entries read, expected %0d or more", name, kept, minimum_kept));
    $display("CHECK %-26s %-4s  beats %4d  kept %4d  scan %3d  errors %0d%s", name,
             errors == errors_before ? "PASS" : "FAIL", fresh, kept, scan_reads - scan_before,
             errors - errors_before, note);
  endtask

  // ----------------------------------------------------------------
  // Slot recovery
  // ----------------------------------------------------------------
  // The slot register is forced for one cycle and released, and the
  // ring then runs without a reset. Beats are tracked from the ninth
  // cycle on. The one-hot assertion of the DUT is held off until then,
  // and is armed again only if the bench has seen one slot set, so that
  // a broken ring is reported here rather than by a stopped simulation.

  task automatic recover(logic [ENTRIES-1:0] start_value);
    string name;
    int    settled;

    name    = $sformatf("recovery from %b", start_value);
    settled = -1;
    begin_check();

    idle(3);
    check_enable = 1'b0;
    force dut.slot_q = start_value;
    release dut.slot_q;
    forget();

    for (int waited = 1; waited <= ENTRIES; waited++) begin
      step($urandom_range(1) == 1);
      if (waited < ENTRIES)
        forget();
      if (settled >= 0)
        check($onehot(dut.slot_q), $sformatf("%s: slot %b after one slot was set", name, dut.slot_q));
      else if ($onehot(dut.slot_q))
        settled = waited;
    end
    check($onehot(dut.slot_q), $sformatf("%s: slot %b after %0d cycles", name, dut.slot_q, ENTRIES));
    check_enable = $onehot(dut.slot_q);

    for (int i = 0; i < 60; i++) begin
      step($urandom_range(2) != 0);
      check($onehot(dut.slot_q), $sformatf("%s: slot %b", name, dut.slot_q));
    end
    end_check(name, 15, 0, settled < 0 ? "  never one slot" : $sformatf("  one slot after %0d cycles", settled));
  endtask

  // ----------------------------------------------------------------
  // Tests
  // ----------------------------------------------------------------

  initial begin
    errors        = 0;
    cycle         = 0;
    position      = 0;
    fresh_reads   = 0;
    kept_reads    = 0;
    scan_reads    = 0;
    check_enable  = 1'b1;
    test_enable   = 1'b0;
    beat_in_valid = 1'b0;
    beat_in       = '0;
    reset         = 1'b1;
    forget();

    repeat (4) step(1'b0, 1'b1);
    check(dut.slot_q == ENTRIES'(1), "slot not at entry 0 in reset");

    // beats in every cycle
    begin_check();
    repeat (300) step(1'b1);
    end_check("every cycle", 280);

    // beats in every other cycle
    begin_check();
    repeat (150) begin
      step(1'b1);
      step(1'b0);
    end
    end_check("every other cycle", 140, 140);

    // random gaps of 1 to 12 idle cycles
    begin_check();
    repeat (300) begin
      step(1'b1);
      idle($urandom_range(12, 1));
    end
    end_check("gaps of 1 to 12", 250, 300);

    // Nine beats, then eighteen cycles with fresh data on beat_in and
    // valid low, twice over. Every entry must give its old beat again.
    begin_check();
    repeat (2) begin
      repeat (ENTRIES) step(1'b1);
      idle(2 * ENTRIES);
    end
    end_check("unselected entries kept", 2 * ENTRIES, 2 * ENTRIES);

    // reset of 1 to 20 cycles in mid-line
    begin_check();
    for (int length = 1; length <= 20; length++) begin
      repeat ($urandom_range(40, 10))
        step($urandom_range(3) != 0);
      repeat (length)
        step($urandom_range(1) == 1, 1'b1);
      step($urandom_range(1) == 1);
      check(dut.slot_q == ENTRIES'(1), $sformatf("slot %b after a reset of %0d cycles", dut.slot_q, length));
    end
    repeat (40) step($urandom_range(3) != 0);
    end_check("reset in mid-line", 200, 20);

    // Scan shift: with test_enable high every entry takes beat_in at
    // every edge, whatever the slot and valid.
    begin_check();
    idle(2);
    repeat (2 * ENTRIES) step($urandom_range(1) == 1, 1'b0, 1'b1);
    idle(ENTRIES);
    repeat (40) step($urandom_range(1) == 1);
    check(scan_reads - scan_before >= 2 * ENTRIES, "too few reads of scan data");
    end_check("scan shift", 10, 0);

    // slot ring recovery without a reset
    recover(9'b000000000);
    recover(9'b000010001);
    recover(9'b111111111);
    recover(9'b100000001);
    recover(9'b011000000);
    recover(9'b101101110);

    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

endmodule
