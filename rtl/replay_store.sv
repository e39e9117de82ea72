// ------------------------------------------------------------------
// replay_store.sv    replay window SRAMs, tl_tx input and read registers
// ------------------------------------------------------------------

module replay_store (
  input  logic         clk,
  input  logic         reset,
  input  logic         check_enable,
  input  logic [639:0] tl_tx_data,
  input  logic         write_enable,
  input  logic         forward_enable,
  input  logic         beat_first,
  input  logic [7:0]   write_slot,
  input  logic         read_enable,
  input  logic         read_first,
  input  logic [7:0]   read_slot,
  output logic         send_valid,
  output logic         send_first,
  output logic [639:0] send_data,
  output logic [47:0]  config_fields,
  output logic         busy
);

  localparam int SLICES     = 5;
  localparam int SLICE_BITS = 128;

  // ----------------------------------------------------------------
  // Beat pipeline state
  // ----------------------------------------------------------------

  logic new_valid_q;
  logic new_first_q;
  logic write_q;
  logic read_issue_q;
  logic read_issue_first_q;
  logic sram_read_q;
  logic sram_read_first_q;
  logic read_valid_q;
  logic read_first_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      new_valid_q        <= 1'b0;
      new_first_q        <= 1'b0;
      write_q            <= 1'b0;
      read_issue_q       <= 1'b0;
      read_issue_first_q <= 1'b0;
      sram_read_q        <= 1'b0;
      sram_read_first_q  <= 1'b0;
      read_valid_q       <= 1'b0;
      read_first_q       <= 1'b0;
    end
    else begin
      new_valid_q        <= forward_enable;
      new_first_q        <= beat_first;
      write_q            <= write_enable;
      read_issue_q       <= read_enable;
      read_issue_first_q <= read_first;
      sram_read_q        <= read_issue_q;
      sram_read_first_q  <= read_issue_first_q;
      read_valid_q       <= sram_read_q;
      read_first_q       <= sram_read_first_q;
    end
  end

  assign send_valid = new_valid_q || read_valid_q;
  assign send_first = new_valid_q ? new_first_q : read_first_q;
  assign busy       = new_valid_q || write_q || read_issue_q || sram_read_q || read_valid_q;

  // ----------------------------------------------------------------
  // Slices
  // ----------------------------------------------------------------

  // Every slice registers its own SRAM controls and output select, so
  // each SRAM pin and each read mux is driven from a flop in its channel.
  for (genvar k = 0; k < SLICES; k++) begin : g_slice

    logic [SLICE_BITS-1:0] in_data_q;
    logic [SLICE_BITS-1:0] read_q;
    logic [SLICE_BITS-1:0] bank0_read_data;
    logic [SLICE_BITS-1:0] bank1_read_data;
    logic                  bank0_enable_q;
    logic                  bank0_write_q;
    logic [7:0]            bank0_address_q;
    logic                  bank1_enable_q;
    logic                  bank1_write_q;
    logic [7:0]            bank1_address_q;
    logic                  bank0_read_q;
    logic                  bank1_read_q;
    logic                  new_select_q;
    logic                  bank0_write_next;
    logic                  bank1_write_next;
    logic                  bank0_read_next;
    logic                  bank1_read_next;

    // Input register, also the SRAM write register
    always_ff @(posedge clk)
      in_data_q <= tl_tx_data[k*SLICE_BITS +: SLICE_BITS];

    // SRAM controls
    assign bank0_write_next = write_enable && beat_first;
    assign bank1_write_next = write_enable && !beat_first;
    assign bank0_read_next  = read_enable && read_first;
    assign bank1_read_next  = read_enable && !read_first;

    always_ff @(posedge clk) begin
      if (reset) begin
        bank0_enable_q <= 1'b0;
        bank0_write_q  <= 1'b0;
        bank1_enable_q <= 1'b0;
        bank1_write_q  <= 1'b0;
        bank0_read_q   <= 1'b0;
        bank1_read_q   <= 1'b0;
        new_select_q   <= 1'b0;
      end
      else begin
        bank0_enable_q <= bank0_write_next || bank0_read_next;
        bank0_write_q  <= bank0_write_next;
        bank1_enable_q <= bank1_write_next || bank1_read_next;
        bank1_write_q  <= bank1_write_next;
        bank0_read_q   <= bank0_enable_q && !bank0_write_q;
        bank1_read_q   <= bank1_enable_q && !bank1_write_q;
        new_select_q   <= forward_enable;
      end
    end

    always_ff @(posedge clk) begin
      if (bank0_write_next || bank0_read_next)
        bank0_address_q <= write_enable ? write_slot : read_slot;
      if (bank1_write_next || bank1_read_next)
        bank1_address_q <= write_enable ? write_slot : read_slot;
    end

    // Banks
    sram_256x128 u_bank0 (
      .clk          (clk),
      .chip_enable  (bank0_enable_q),
      .write_enable (bank0_write_q),
      .address      (bank0_address_q),
      .write_data   (in_data_q),
      .read_data    (bank0_read_data)
    );

    sram_256x128 u_bank1 (
      .clk          (clk),
      .chip_enable  (bank1_enable_q),
      .write_enable (bank1_write_q),
      .address      (bank1_address_q),
      .write_data   (in_data_q),
      .read_data    (bank1_read_data)
    );

    // Read register, loaded in the cycle after every read
    always_ff @(posedge clk) begin
      if (bank0_read_q)
        read_q <= bank0_read_data;
      else if (bank1_read_q)
        read_q <= bank1_read_data;
    end

    // Read mux
    assign send_data[k*SLICE_BITS +: SLICE_BITS] = new_select_q ? in_data_q : read_q;

    // Configuration fields of beat 0 for the configuration registers
    if (k == 0) begin : g_config
      assign config_fields = in_data_q[47:0];
    end

  end

  // ----------------------------------------------------------------
  // Checks
  // ----------------------------------------------------------------

  assert property (@(posedge clk) disable iff (reset || !check_enable) !(write_enable && read_enable))
    else $error("SRAM read and write in one cycle");
  assert property (@(posedge clk) disable iff (reset || !check_enable) !(new_valid_q && read_valid_q))
    else $error("new beat and replayed beat in one cycle");
  assert property (@(posedge clk) disable iff (reset || !check_enable) !write_enable || forward_enable)
    else $error("stored beat not forwarded");

endmodule
