// ------------------------------------------------------------------
// link_replay_store_tb.sv    unit testbench of the replay window store
// ------------------------------------------------------------------

`timescale 1ns/1ps

module link_replay_store_tb;

  logic         clk;
  logic         reset;
  logic [639:0] tl_tx_data;
  logic         write_enable;
  logic         forward_enable;
  logic         beat_first;
  logic [7:0]   write_slot;
  logic         read_enable;
  logic         read_first;
  logic [7:0]   read_slot;
  logic         send_valid;
  logic         send_first;
  logic [639:0] send_data;
  logic         busy;

  initial clk = 1'b0;
  always #0.5 clk = !clk;

  replay_store dut (
    .clk            (clk),
    .reset          (reset),
    .check_enable   (1'b1),
    .tl_tx_data     (tl_tx_data),
    .write_enable   (write_enable),
    .forward_enable (forward_enable),
    .beat_first     (beat_first),
    .write_slot     (write_slot),
    .read_enable    (read_enable),
    .read_first     (read_first),
    .read_slot      (read_slot),
    .send_valid     (send_valid),
    .send_first     (send_first),
    .send_data      (send_data),
    .busy           (busy)
  );

  // ----------------------------------------------------------------
  // Model and scoreboard
  // ----------------------------------------------------------------

  logic [639:0] window [256][2];
  logic [640:0] expected [$];
  int           errors;
  int           checked;

  function automatic logic [639:0] random_beat();
    logic [639:0] value;
    for (int i = 0; i < 20; i++)
      value[i*32 +: 32] = $urandom;
    return value;
  endfunction

  always @(posedge clk) begin
    if (!reset && send_valid) begin
      if (expected.size() == 0) begin
        errors++;
        $display("ERROR unexpected beat");
      end
      else begin
        logic [640:0] head;
        head = expected.pop_front();
        if ({send_first, send_data} !== head) begin
          errors++;
          $display("ERROR beat %0d differs (first %b, expected %b)", checked, send_first, head[640]);
        end
        checked++;
      end
    end
  end

  // ----------------------------------------------------------------
  // Stimulus
  // ----------------------------------------------------------------

  task automatic idle(int cycles);
    repeat (cycles) begin
      @(negedge clk);
      write_enable   = 1'b0;
      forward_enable = 1'b0;
      read_enable    = 1'b0;
      tl_tx_data     = random_beat();
    end
  endtask

  // one accepted beat, stored and sent, or only sent
  task automatic offer_beat(logic store, logic first, logic [7:0] slot);
    logic [639:0] beat;
    @(negedge clk);
    beat           = random_beat();
    tl_tx_data     = beat;
    write_enable   = store;
    forward_enable = 1'b1;
    beat_first     = first;
    write_slot     = slot;
    read_enable    = 1'b0;
    if (store)
      window[slot][first ? 0 : 1] = beat;
    expected.push_back({first, beat});
  endtask

  task automatic read_beat(logic first, logic [7:0] slot);
    @(negedge clk);
    tl_tx_data     = random_beat();
    write_enable   = 1'b0;
    forward_enable = 1'b0;
    read_enable    = 1'b1;
    read_first     = first;
    read_slot      = slot;
    expected.push_back({first, window[slot][first ? 0 : 1]});
  endtask

  task automatic store_codeword(logic [7:0] slot);
    offer_beat(1'b1, 1'b1, slot);
    offer_beat(1'b1, 1'b0, slot);
  endtask

  task automatic replay_codeword(logic [7:0] slot);
    read_beat(1'b1, slot);
    read_beat(1'b0, slot);
  endtask

  initial begin
    errors         = 0;
    checked        = 0;
    write_enable   = 1'b0;
    forward_enable = 1'b0;
    read_enable    = 1'b0;
    beat_first     = 1'b0;
    read_first     = 1'b0;
    write_slot     = '0;
    read_slot      = '0;
    tl_tx_data     = '0;
    reset          = 1'b1;
    repeat (4) @(posedge clk);
    @(negedge clk);
    reset = 1'b0;

    // back-to-back codewords into slots 0 to 255
    for (int slot = 0; slot < 256; slot++)
      store_codeword(8'(slot));
    idle(4);

    // control codewords are sent and not stored
    offer_beat(1'b0, 1'b1, 8'd0);
    offer_beat(1'b0, 1'b0, 8'd0);
    idle(4);

    // replay of a run that wraps the window
    for (int slot = 250; slot < 262; slot++)
      replay_codeword(8'(slot));
    idle(4);

    // rewrite slots 0 to 7, as the window does after a wrap, then replay
    for (int slot = 0; slot < 8; slot++)
      store_codeword(8'(slot));
    idle(2);
    for (int slot = 0; slot < 8; slot++)
      replay_codeword(8'(slot));
    idle(4);

    // spaced reads, so that the SRAM output goes unknown between them
    for (int slot = 0; slot < 16; slot++) begin
      replay_codeword(8'(slot * 13));
      idle(slot % 4);
    end
    idle(4);

    // random mix with the gaps that the controller keeps
    repeat (400) begin
      int choice;
      choice = $urandom_range(2);
      if (choice == 0)
        store_codeword(8'($urandom));
      else if (choice == 1) begin
        idle(1);
        replay_codeword(8'($urandom_range(7)));
        idle(2);
      end
      else
        idle($urandom_range(3));
    end
    idle(6);

    if (expected.size() != 0) begin
      errors++;
      $display("ERROR %0d beats never sent", expected.size());
    end
    if (busy) begin
      errors++;
      $display("ERROR busy after the last beat");
    end
    $display("beats checked %0d", checked);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

endmodule
