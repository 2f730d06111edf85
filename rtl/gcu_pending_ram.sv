// Pending triangle store: one 64-word by 256-bit single-port macro.
module gcu_pending_ram (
  input  logic         clk,
  input  logic         enable,
  input  logic         write,
  input  logic [5:0]   address,
  input  logic [249:0] write_data,   // two index beats
  output logic [249:0] read_data
);

  // A row holds two 125-bit beats, so the top six bits are written as zero and never read.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [255:0] word;
  /* verilator lint_on UNUSEDSIGNAL */

  fakeram7_64x256 u_macro (
    .rd_out  (word),
    .addr_in (address),
    .we_in   (write),
    .wd_in   ({6'd0, write_data}),
    .clk     (clk),
    .ce_in   (enable)
  );

  assign read_data = word[249:0];

endmodule
