// ------------------------------------------------------------------
// link_gate_ctrl_tb.sv    unit testbench of the regional gate control
// ------------------------------------------------------------------

`timescale 1ns/1ps

module link_gate_ctrl_tb;

  localparam logic [15:0] TIMER = 16'd8;

  logic        clk;
  logic        reset;
  logic        pcs_rx_early;
  logic        tl_tx_valid;
  logic        wake_request;
  logic [15:0] idle_timer;
  logic        rx_busy;
  logic        replay_busy;
  logic        tx_busy;
  logic        early_q;
  logic        rx_enable;
  logic        transmit_enable;
  logic        closing;
  logic        core_idle;
  logic        wake_held;
  logic        clk_rx;
  logic        clk_replay;

  initial clk = 1'b0;
  always #0.5 clk = !clk;

  gate_ctrl dut (
    .clk             (clk),
    .reset           (reset),
    .check_enable    (1'b1),
    .pcs_rx_early    (pcs_rx_early),
    .tl_tx_valid     (tl_tx_valid),
    .wake_request    (wake_request),
    .idle_timer      (idle_timer),
    .rx_busy         (rx_busy),
    .replay_busy     (replay_busy),
    .tx_busy         (tx_busy),
    .early_q         (early_q),
    .rx_enable       (rx_enable),
    .transmit_enable (transmit_enable),
    .closing         (closing),
    .core_idle       (core_idle),
    .wake_held       (wake_held)
  );

  clock_gate u_rx_gate (
    .clk         (clk),
    .enable      (rx_enable),
    .test_enable (1'b0),
    .gated_clk   (clk_rx)
  );

  clock_gate u_replay_gate (
    .clk         (clk),
    .enable      (transmit_enable),
    .test_enable (1'b0),
    .gated_clk   (clk_replay)
  );

  // ----------------------------------------------------------------
  // Edge bookkeeping
  // ----------------------------------------------------------------
  // edge counts the clk_core edges. The gated clocks record the edge
  // number at which they last ticked.

  int edge_number;
  int rx_edge;
  int replay_edge;
  int errors;
  logic rx_enable_sampled;
  logic transmit_enable_sampled;

  always @(posedge clk) begin
    edge_number <= edge_number + 1;
    rx_enable_sampled       <= rx_enable;
    transmit_enable_sampled <= transmit_enable;
  end

  always @(posedge clk_rx)
    rx_edge <= edge_number + 1;

  always @(posedge clk_replay)
    replay_edge <= edge_number + 1;

  // The gated clock ticks exactly at the edges whose preceding cycle had
  // the enable high.
  always @(negedge clk) begin
    if (edge_number > 2) begin
      if (rx_enable_sampled !== (rx_edge == edge_number)) begin
        errors++;
        $display("ERROR rx gate edge %0d: enable %b, ticked %b", edge_number, rx_enable_sampled, rx_edge == edge_number);
      end
      if (transmit_enable_sampled !== (replay_edge == edge_number)) begin
        errors++;
        $display("ERROR replay gate edge %0d: enable %b, ticked %b", edge_number, transmit_enable_sampled, replay_edge == edge_number);
      end
    end
  end

  // ----------------------------------------------------------------
  // Helpers
  // ----------------------------------------------------------------

  task automatic check(logic condition, string message);
    if (!condition) begin
      errors++;
      $display("ERROR cycle %0d: %s", edge_number, message);
    end
  endtask

  task automatic cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  // Cycles from now until closing is seen, then the gates must be shut
  // in the next cycle. With the timer at T, closing comes in the cycle
  // after T idle cycles.
  task automatic expect_close(int expected, string name);
    int waited;
    waited = 0;
    while (!closing && waited < 1000) begin
      cycles(1);
      waited++;
    end
    check(waited == expected, $sformatf("%s: closing after %0d cycles, expected %0d", name, waited, expected));
    cycles(1);
    check(!closing, $sformatf("%s: closing longer than one cycle", name));
    check(!rx_enable && !transmit_enable, $sformatf("%s: gates open after closing", name));
    cycles(1);
    check(core_idle, $sformatf("%s: core_idle low with the gates closed", name));
  endtask

  task automatic pulse_early();
    pcs_rx_early = 1'b1;
    cycles(1);
    pcs_rx_early = 1'b0;
  endtask

  task automatic pulse_valid();
    tl_tx_valid = 1'b1;
    cycles(1);
    tl_tx_valid = 1'b0;
  endtask

  // ----------------------------------------------------------------
  // Tests
  // ----------------------------------------------------------------

  initial begin
    errors       = 0;
    edge_number  = 0;
    rx_edge      = -1;
    replay_edge  = -1;
    pcs_rx_early = 1'b0;
    tl_tx_valid  = 1'b0;
    wake_request = 1'b0;
    rx_busy      = 1'b0;
    replay_busy  = 1'b0;
    tx_busy      = 1'b0;
    idle_timer   = TIMER;
    reset        = 1'b1;

    // reset holds every gate open
    cycles(6);
    check(rx_enable && transmit_enable, "gates closed during reset");
    check(!core_idle && !wake_held, "status high during reset");
    reset = 1'b0;

    // idle close: the reset cycle counts as the first idle one
    expect_close(int'(TIMER), "after reset");
    cycles(10);
    check(!rx_enable && !transmit_enable, "gates reopened without a request");

    // registered early-valid opens rx for the edge after the early cycle
    cycles(1);
    pulse_early();
    check(early_q && rx_enable, "rx gate not opened by early");
    check(!transmit_enable, "transmit gate opened by early");
    cycles(1);
    check(rx_edge == edge_number, "no rx edge for beat 0");
    check(!core_idle || !rx_enable, "core_idle with rx open");
    expect_close(int'(TIMER), "after early");

    // registered tl_tx_valid opens replay and tx
    cycles(3);
    pulse_valid();
    check(transmit_enable && !rx_enable, "transmit gate not opened by valid");
    cycles(1);
    check(replay_edge == edge_number, "no replay edge after valid");
    expect_close(int'(TIMER), "after valid");

    // busy regions keep the gates open
    cycles(2);
    pulse_valid();
    pulse_early();
    replay_busy = 1'b1;
    rx_busy     = 1'b1;
    cycles(50);
    check(rx_enable && transmit_enable && !closing, "gates closed while busy");
    rx_busy = 1'b0;
    cycles(20);
    tx_busy     = 1'b1;
    replay_busy = 1'b0;
    cycles(20);
    tx_busy = 1'b0;
    expect_close(int'(TIMER), "after busy");

    // work in the drain cycle cancels the close
    cycles(2);
    pulse_valid();
    cycles(int'(TIMER));
    tl_tx_valid = 1'b1;
    cycles(1);
    tl_tx_valid = 1'b0;
    check(dut.drain_q && !closing, "drain not cancelled by work");
    cycles(1);
    check(transmit_enable, "transmit gate closed in spite of work");
    expect_close(int'(TIMER), "after cancel");

    // an early-valid in the closing cycle still gets its edge
    cycles(2);
    pulse_valid();
    cycles(int'(TIMER) + 1);
    check(closing, "no closing for the race test");
    pulse_early();
    check(rx_enable, "rx gate shut in spite of early");
    cycles(1);
    check(rx_edge == edge_number, "no rx edge for beat 0 after a close");
    expect_close(int'(TIMER), "after race");

    // wake request holds every gate open
    cycles(2);
    wake_request = 1'b1;
    cycles(4);
    check(rx_enable && transmit_enable, "gates not held by wake");
    check(wake_held, "wake_held low");
    cycles(100);
    check(rx_enable && transmit_enable && !closing, "gates closed while wake held");
    wake_request = 1'b0;
    cycles(3);
    check(!wake_held, "wake_held high after the request fell");
    expect_close(int'(TIMER) - 1, "after wake");

    // a new idle timer takes effect at once
    idle_timer = 16'd1;
    cycles(2);
    pulse_valid();
    expect_close(2, "short timer");

    // reset with the gates closed opens them
    cycles(5);
    reset      = 1'b1;
    idle_timer = TIMER;
    cycles(2);
    check(rx_enable && transmit_enable, "reset did not open the gates");
    reset = 1'b0;
    expect_close(int'(TIMER), "after second reset");

    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

endmodule
