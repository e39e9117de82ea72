// ------------------------------------------------------------------
// fakeram_256x128.v    simulation model of the 256x128 SRAM macro
// ------------------------------------------------------------------

module fakeram_256x128 (rd_out, addr_in, we_in, wd_in, clk, ce_in);
  output reg [127:0] rd_out;
  input      [7:0]   addr_in;
  input              we_in;
  input      [127:0] wd_in;
  input              clk;
  input              ce_in;

  reg [127:0] mem [0:255];

  integer entry;

  // A write replaces the word. Read data is valid only in the cycle
  // after the read, as on the macro, and is unknown in every other cycle.
  always @(posedge clk) begin
    if (ce_in === 1'b1 && (^{we_in, addr_in} === 1'bx)) begin
      for (entry = 0; entry < 256; entry = entry + 1)
        mem[entry] <= {128{1'bx}};
      rd_out <= {128{1'bx}};
    end
    else if (ce_in === 1'b1 && we_in === 1'b1) begin
      mem[addr_in] <= wd_in;
      rd_out <= {128{1'bx}};
    end
    else if (ce_in === 1'b1) begin
      rd_out <= mem[addr_in];
    end
    else begin
      rd_out <= {128{1'bx}};
    end
  end

endmodule
