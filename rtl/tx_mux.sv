// ------------------------------------------------------------------
// tx_mux.sv    transmit queue and pcs_tx output registers
// ------------------------------------------------------------------

module tx_mux (
  input  logic         clk,
  input  logic         reset,
  input  logic         check_enable,
  input  logic         test_enable,
  input  logic         send_valid,
  input  logic         send_first,
  input  logic [639:0] send_data,
  input  logic         pcs_tx_ready,
  output logic         pcs_tx_valid,
  output logic         pcs_tx_first,
  output logic [639:0] pcs_tx_data,
  output logic         taken,
  output logic         busy
);

  // Four entries behind the output register give the five beats that
  // the flow-control loop through replay_ctrl needs to keep pcs_tx fed
  // when pcs_tx_ready is high five cycles of eight.
  localparam int DEPTH = 4;

  logic [639:0] queue_data [DEPTH];
  logic         queue_first [DEPTH];
  logic [2:0]   write_pointer;
  logic [2:0]   read_pointer;
  logic [2:0]   count;
  logic         queued;
  logic         advance;
  logic         pop;
  logic         out_valid_q;
  logic         out_first_q;
  logic [639:0] out_data_q;
  logic         taken_q;
  logic         out_clk;

  assign count   = write_pointer - read_pointer;
  assign queued  = count != 3'd0;
  assign advance = !out_valid_q || pcs_tx_ready;
  assign pop     = advance && (queued || send_valid);

  // Queue
  // Every offered beat is written, also when it goes straight to the
  // output register, so that pcs_tx_ready only moves the pointers.
  for (genvar e = 0; e < DEPTH; e++) begin : g_queue

    logic         queue_clk;
    logic [639:0] data_q;
    logic         first_q;

    clock_gate u_queue_gate (
      .clk         (clk),
      .enable      (send_valid & (write_pointer[1:0] == 2'(e))),
      .test_enable (test_enable),
      .gated_clk   (queue_clk)
    );

    always_ff @(posedge queue_clk) begin
      data_q  <= send_data;
      first_q <= send_first;
    end

    assign queue_data[e]  = data_q;
    assign queue_first[e] = first_q;

  end

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer  <= '0;
    end
    else begin
      if (send_valid)
        write_pointer <= write_pointer + 3'd1;
      if (pop)
        read_pointer <= read_pointer + 3'd1;
    end
  end

  // Output register
  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid_q <= 1'b0;
      out_first_q <= 1'b0;
      taken_q     <= 1'b0;
    end
    else begin
      if (advance)
        out_valid_q <= queued || send_valid;
      if (pop)
        out_first_q <= queued ? queue_first[read_pointer[1:0]] : send_first;
      taken_q <= out_valid_q && pcs_tx_ready;
    end
  end

  clock_gate u_out_gate (
    .clk         (clk),
    .enable      (pop),
    .test_enable (test_enable),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk)
    out_data_q <= queued ? queue_data[read_pointer[1:0]] : send_data;

  assign pcs_tx_valid = out_valid_q;
  assign pcs_tx_first = out_first_q;
  assign pcs_tx_data  = out_data_q;
  assign taken        = taken_q;
  assign busy         = out_valid_q || queued || taken_q;

  // Checks
  assert property (@(posedge clk) disable iff (reset || !check_enable) !(send_valid && count == 3'(DEPTH) && !pop))
    else $error("transmit queue overflow");

endmodule
