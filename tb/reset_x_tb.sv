// ------------------------------------------------------------------
// reset_x_tb.sv    control outputs known after reset from X
// ------------------------------------------------------------------

`timescale 1ns/1ps

module reset_x_tb;

  // ------------------------------------------------------------------
  // Lengths
  // ------------------------------------------------------------------

  parameter  real CORE_PERIOD_NS    = 0.941;
  localparam real AON_PERIOD_NS     = 10.0;
  localparam real SCAN_PERIOD_NS    = 5.0;
  localparam int  CORE_RESET_CYCLES = 16;    // clk_core
  localparam int  AON_RESET_CYCLES  = 4;     // clk_aon
  localparam int  QUIET_CYCLES      = 300;
  localparam int  TRAFFIC_CYCLES    = 200;
  localparam int  SHIFT_CYCLES      = 40;    // clk_scan
  localparam int  ACCEPT_LIMIT      = 64;

  // ------------------------------------------------------------------
  // Clocks and ports
  // ------------------------------------------------------------------

  logic clk_core     = 1'b0;
  logic clk_aon      = 1'b0;
  logic clk_scan     = 1'b0;
  logic scan_running = 1'b0;
  logic rst_core_n   = 1'b0;
  logic rst_aon_n    = 1'b0;

  always #(CORE_PERIOD_NS / 2) clk_core = !clk_core;
  always #(AON_PERIOD_NS / 2)  clk_aon  = !clk_aon;
  always #(SCAN_PERIOD_NS / 2) clk_scan = scan_running ? !clk_scan : 1'b0;

  logic [639:0] pcs_rx_data  = '0;
  logic         pcs_rx_valid = 1'b0;
  logic         pcs_rx_early = 1'b0;
  wire  [639:0] pcs_tx_data;
  wire          pcs_tx_valid;
  wire          pcs_tx_first;
  logic         pcs_tx_ready = 1'b1;
  logic [639:0] tl_tx_data   = '0;
  logic         tl_tx_valid  = 1'b0;
  logic         tl_tx_first  = 1'b0;
  logic [1:0]   tl_tx_kind   = 2'd0;
  wire          tl_tx_ready;
  wire          tl_tx_open;
  wire  [11:0]  tl_tx_seq;
  wire  [639:0] tl_rx_data;
  wire          tl_rx_valid;
  wire          tl_rx_first;
  wire          tl_ack_valid;
  wire  [1:0]   tl_ack_kind;
  wire  [11:0]  tl_ack_seq;
  wire  [11:0]  tl_ack_tag;
  wire          pm_idle;
  logic         pm_wake_req  = 1'b0;
  wire          pm_wake_ack;
  logic         scan_mode    = 1'b0;
  logic         scan_en      = 1'b0;
  logic [31:0]  scan_in      = '0;
  wire  [31:0]  scan_out;

  toliman_fec dut (
    .clk_core     (clk_core),
    .clk_aon      (clk_aon),
    .clk_scan     (clk_scan),
    .rst_core_n   (rst_core_n),
    .rst_aon_n    (rst_aon_n),
    .pcs_rx_data  (pcs_rx_data),
    .pcs_rx_valid (pcs_rx_valid),
    .pcs_rx_early (pcs_rx_early),
    .pcs_tx_data  (pcs_tx_data),
    .pcs_tx_valid (pcs_tx_valid),
    .pcs_tx_first (pcs_tx_first),
    .pcs_tx_ready (pcs_tx_ready),
    .tl_tx_data   (tl_tx_data),
    .tl_tx_valid  (tl_tx_valid),
    .tl_tx_first  (tl_tx_first),
    .tl_tx_kind   (tl_tx_kind),
    .tl_tx_ready  (tl_tx_ready),
    .tl_tx_open   (tl_tx_open),
    .tl_tx_seq    (tl_tx_seq),
    .tl_rx_data   (tl_rx_data),
    .tl_rx_valid  (tl_rx_valid),
    .tl_rx_first  (tl_rx_first),
    .tl_ack_valid (tl_ack_valid),
    .tl_ack_kind  (tl_ack_kind),
    .tl_ack_seq   (tl_ack_seq),
    .tl_ack_tag   (tl_ack_tag),
    .pm_idle      (pm_idle),
    .pm_wake_req  (pm_wake_req),
    .pm_wake_ack  (pm_wake_ack),
    .scan_mode    (scan_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // ------------------------------------------------------------------
  // Checks
  // ------------------------------------------------------------------

  // Every output but pcs_tx_data, tl_rx_data and scan_out is checked on
  // each falling edge of clk_core, from the release of its own reset.
  localparam int OUTPUTS = 13;

  string  names [OUTPUTS] = '{"pcs_tx_valid", "pcs_tx_first", "tl_tx_ready", "tl_tx_open",
                              "tl_tx_seq", "tl_rx_valid", "tl_rx_first", "tl_ack_valid",
                              "tl_ack_kind", "tl_ack_seq", "tl_ack_tag", "pm_idle",
                              "pm_wake_ack"};
  bit     on_aon [OUTPUTS] = '{0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 1, 1};
  int     unknown [OUTPUTS];
  string  first_seen [OUTPUTS];
  bit     core_checked = 1'b0;
  bit     aon_checked  = 1'b0;
  string  phase        = "reset";
  int     checked      = 0;
  int     stalls       = 0;

  function automatic logic [11:0] output_value(int index);
    case (index)
      0:  return pcs_tx_valid;
      1:  return pcs_tx_first;
      2:  return tl_tx_ready;
      3:  return tl_tx_open;
      4:  return tl_tx_seq;
      5:  return tl_rx_valid;
      6:  return tl_rx_first;
      7:  return tl_ack_valid;
      8:  return tl_ack_kind;
      9:  return tl_ack_seq;
      10: return tl_ack_tag;
      11: return pm_idle;
      default: return pm_wake_ack;
    endcase
  endfunction

  always @(negedge clk_core) begin
    if (core_checked || aon_checked)
      checked++;
    for (int index = 0; index < OUTPUTS; index++) begin
      if (!(on_aon[index] ? aon_checked : core_checked))
        continue;
      if ($isunknown(output_value(index))) begin
        if (unknown[index] == 0)
          first_seen[index] = $sformatf("%0.3f ns, %s", $realtime, phase);
        unknown[index]++;
      end
    end
  end

  // ------------------------------------------------------------------
  // Stimulus
  // ------------------------------------------------------------------

  // Both resets start together and each is held for its minimum length.
  // The outputs of a domain are checked from its own release on.
  task automatic reset_both();
    core_checked = 1'b0;
    aon_checked  = 1'b0;
    phase        = "reset";
    @(negedge clk_core);
    rst_core_n = 1'b0;
    rst_aon_n  = 1'b0;
    fork
      begin
        repeat (CORE_RESET_CYCLES) @(posedge clk_core);
        @(negedge clk_core);
        rst_core_n   = 1'b1;
        core_checked = 1'b1;
        phase        = "core released";
      end
      begin
        repeat (AON_RESET_CYCLES) @(posedge clk_aon);
        @(negedge clk_aon);
        rst_aon_n   = 1'b1;
        aon_checked = 1'b1;
      end
    join
  endtask

  task automatic quiet(int cycles);
    repeat (cycles) @(negedge clk_core);
  endtask

  // One codeword announced by pcs_rx_early, with random beats
  task automatic send_codeword();
    @(negedge clk_core);
    pcs_rx_early = 1'b1;
    @(negedge clk_core);
    pcs_rx_early = 1'b0;
    pcs_rx_valid = 1'b1;
    pcs_rx_data  = {20{$urandom()}};
    @(negedge clk_core);
    pcs_rx_data  = {20{$urandom()}};
    @(negedge clk_core);
    pcs_rx_valid = 1'b0;
    pcs_rx_data  = '0;
  endtask

  // One control flit with an ACK of 0, taken on tl_tx as the interface
  // allows: beat 1 follows in the cycle after beat 0 has moved.
  task automatic send_control_flit();
    int waited;
    @(negedge clk_core);
    tl_tx_valid = 1'b1;
    tl_tx_first = 1'b1;
    tl_tx_kind  = 2'd1;
    tl_tx_data  = {{610{1'b0}}, 2'd0, 12'd0, 2'd1, 12'd0, 2'd1};
    waited = 0;
    while (tl_tx_ready !== 1'b1 && waited < ACCEPT_LIMIT) begin
      @(negedge clk_core);
      waited++;
    end
    if (waited == ACCEPT_LIMIT) begin
      stalls++;
    end
    else begin
      @(negedge clk_core);
      tl_tx_first = 1'b0;
      tl_tx_kind  = 2'd0;
      tl_tx_data  = {20{$urandom()}};
      if (tl_tx_ready !== 1'b1)
        stalls++;
    end
    @(negedge clk_core);
    tl_tx_valid = 1'b0;
    tl_tx_first = 1'b0;
    tl_tx_data  = '0;
  endtask

  // scan_mode and scan_en high with clk_scan running, then back
  task automatic shift();
    core_checked = 1'b0;
    aon_checked  = 1'b0;
    phase        = "scan shift";
    @(negedge clk_core);
    scan_mode = 1'b1;
    scan_en   = 1'b1;
    scan_running = 1'b1;
    repeat (SHIFT_CYCLES) begin
      @(negedge clk_scan);
      scan_in = $urandom();
    end
    scan_running = 1'b0;
    #(SCAN_PERIOD_NS);
    scan_en   = 1'b0;
    scan_mode = 1'b0;
    scan_in   = '0;
  endtask

  task automatic after_reset(string name);
    phase = {"quiet after ", name};
    quiet(QUIET_CYCLES);
    phase = {"traffic after ", name};
    send_codeword();
    send_control_flit();
    quiet(TRAFFIC_CYCLES);
  endtask

  // ------------------------------------------------------------------
  // Run
  // ------------------------------------------------------------------

  initial begin
    int total;
    reset_both();
    after_reset("power-up");
    shift();
    reset_both();
    after_reset("scan shift");

    total = 0;
    $display("FIGURE reset_x_checked_cycles %0d", checked);
    $display("FIGURE reset_x_flit_stalls %0d", stalls);
    for (int index = 0; index < OUTPUTS; index++) begin
      $display("FIGURE reset_x_unknown_%s %0d", names[index], unknown[index]);
      if (unknown[index] != 0)
        $display("FAIL %s is X or Z in %0d cycles, first at %s", names[index], unknown[index],
                 first_seen[index]);
      total += unknown[index];
    end
    if (stalls != 0)
      $display("FAIL the control flit was not taken within %0d cycles (%0d times)", ACCEPT_LIMIT, stalls);
    if (total != 0 || stalls != 0) begin
      $display("RESET-X FAIL");
      $error("control outputs unknown after reset");
    end
    else begin
      $display("RESET-X PASS");
    end
    $finish;
  end

  // Watchdog
  initial begin
    #(200_000 * CORE_PERIOD_NS);
    $display("RESET-X FAIL");
    $error("watchdog");
    $finish;
  end

endmodule
