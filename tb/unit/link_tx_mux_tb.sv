// ------------------------------------------------------------------
// link_tx_mux_tb.sv    unit testbench of the transmit queue
// ------------------------------------------------------------------

`timescale 1ns/1ps

module link_tx_mux_tb;

  localparam int CREDITS = 5;

  logic         clk;
  logic         reset;
  logic         send_valid;
  logic         send_first;
  logic [639:0] send_data;
  logic         pcs_tx_ready;
  logic         pcs_tx_valid;
  logic         pcs_tx_first;
  logic [639:0] pcs_tx_data;
  logic         taken;
  logic         busy;

  initial clk = 1'b0;
  always #0.5 clk = !clk;

  tx_mux dut (
    .clk          (clk),
    .reset        (reset),
    .check_enable (1'b1),
    .send_valid   (send_valid),
    .send_first   (send_first),
    .send_data    (send_data),
    .pcs_tx_ready (pcs_tx_ready),
    .pcs_tx_valid (pcs_tx_valid),
    .pcs_tx_first (pcs_tx_first),
    .pcs_tx_data  (pcs_tx_data),
    .taken        (taken),
    .busy         (busy)
  );

  // ----------------------------------------------------------------
  // Source with the credit loop of the replay controller
  // ----------------------------------------------------------------
  // The source offers two-beat codewords. Its ready is registered and
  // counts the beats in flight against the queue credits, as the
  // replay controller does.

  logic         offer;
  logic         ready_q;
  logic         second_q;
  int           pending;
  int           beat_number;
  logic [639:0] in_data_q;
  logic         in_valid_q;
  logic         in_first_q;

  function automatic logic [639:0] beat_pattern(int number);
    logic [639:0] value;
    for (int i = 0; i < 20; i++)
      value[i*32 +: 32] = 32'(number * 32'h9E37_79B9) ^ 32'(i * 32'h0101_0101);
    return value;
  endfunction

  logic accept;
  int   pending_next;

  assign accept       = ready_q && (offer || second_q);
  assign pending_next = pending + int'(accept) - int'(taken);

  always_ff @(posedge clk) begin
    if (reset) begin
      ready_q     <= 1'b0;
      second_q    <= 1'b0;
      pending     <= 0;
      beat_number <= 0;
      in_valid_q  <= 1'b0;
      in_first_q  <= 1'b0;
    end
    else begin
      pending     <= pending_next;
      in_valid_q  <= accept;
      in_first_q  <= accept && !second_q;
      in_data_q   <= beat_pattern(beat_number);
      if (accept) begin
        beat_number <= beat_number + 1;
        second_q    <= !second_q;
      end
      ready_q <= (accept && !second_q) || (pending_next + 2 <= CREDITS);
    end
  end

  assign send_valid = in_valid_q;
  assign send_first = in_first_q;
  assign send_data  = in_data_q;

  // ----------------------------------------------------------------
  // Checks
  // ----------------------------------------------------------------

  int errors;
  int received;
  int bubbles;
  logic         held_valid;
  logic [639:0] held_data;
  logic         held_first;
  logic         count_bubbles;

  always @(posedge clk) begin
    if (!reset) begin
      if (pcs_tx_valid && pcs_tx_ready) begin
        if (pcs_tx_data !== beat_pattern(received)) begin
          errors++;
          $display("ERROR beat %0d data mismatch", received);
        end
        if (pcs_tx_first !== (received % 2 == 0)) begin
          errors++;
          $display("ERROR beat %0d first flag %b", received, pcs_tx_first);
        end
        received++;
      end
      if (held_valid && !(pcs_tx_valid && pcs_tx_data === held_data && pcs_tx_first === held_first)) begin
        errors++;
        $display("ERROR beat changed while pcs_tx_ready was low");
      end
      if (count_bubbles && pcs_tx_ready && !pcs_tx_valid)
        bubbles++;
      held_valid <= pcs_tx_valid && !pcs_tx_ready;
      held_data  <= pcs_tx_data;
      held_first <= pcs_tx_first;
    end
    else begin
      held_valid <= 1'b0;
    end
  end

  // ----------------------------------------------------------------
  // Ready patterns
  // ----------------------------------------------------------------

  logic [7:0] pattern;
  int         mode;
  int         step;

  always @(negedge clk) begin
    step <= step + 1;
    case (mode)
      0: pcs_tx_ready <= 1'b0;
      1: pcs_tx_ready <= 1'($urandom_range(1));
      2: pcs_tx_ready <= pattern[step % 8];
      default: pcs_tx_ready <= 1'b1;
    endcase
  end

  initial begin
    errors        = 0;
    received      = 0;
    bubbles       = 0;
    count_bubbles = 1'b0;
    mode          = 0;
    step          = 0;
    offer         = 1'b0;
    reset         = 1'b1;
    repeat (4) @(posedge clk);
    reset = 1'b0;

    // random ready, random offers
    mode = 1;
    repeat (2000) begin
      @(negedge clk);
      offer = 1'($urandom_range(1));
    end

    // every five-of-eight pattern with a busy source
    offer = 1'b1;
    for (int value = 0; value < 256; value++) begin
      if ($countones(value) == 5) begin
        pattern = 8'(value);
        mode    = 2;
        repeat (40) @(negedge clk);
        count_bubbles = 1'b1;
        repeat (200) @(negedge clk);
        count_bubbles = 1'b0;
      end
    end

    // full rate
    mode = 3;
    repeat (40) @(negedge clk);
    count_bubbles = 1'b1;
    repeat (200) @(negedge clk);
    count_bubbles = 1'b0;

    // drain
    offer = 1'b0;
    repeat (40) @(negedge clk);
    if (received != beat_number) begin
      errors++;
      $display("ERROR sent %0d beats, received %0d", beat_number, received);
    end
    if (busy) begin
      errors++;
      $display("ERROR busy after drain");
    end
    if (bubbles != 0) begin
      errors++;
      $display("ERROR %0d cycles with pcs_tx_ready high and no beat", bubbles);
    end

    $display("beats %0d", received);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

endmodule
