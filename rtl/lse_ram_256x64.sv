// Single-port SRAM, 256 words of 64 bits, behind its own clock gate
module lse_ram_256x64 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        enable,
  input  logic        write,
  input  logic [7:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);

  logic gclk;

  // The macro's clock edge is needed only where it is accessed: the gate
  // opens in exactly the cycles in which ce_in is high (and in reset and
  // shift, as every gate does). The read data hold between accesses either way.
  lse_clock_gate u_gate (
    .clk(clk),
    .enable(enable),
    .rst_n(rst_n),
    .test_enable(scan_en),
    .gclk(gclk)
  );

  fakeram_256x64 u_ram (
    .clk(gclk),
    .ce_in(enable),
    .we_in(write),
    .addr_in(addr),
    .wd_in(wdata),
    .rd_out(rdata)
  );

endmodule
