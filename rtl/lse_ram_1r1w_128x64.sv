// Two-port register file, 128 words of 64 bits, one clock, a clock gate on
// each port
module lse_ram_1r1w_128x64 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        read_enable,
  input  logic [6:0]  read_addr,
  output logic [63:0] rdata,
  input  logic        write_enable,
  input  logic [6:0]  write_addr,
  input  logic [63:0] wdata
);

  logic read_clk;
  logic write_clk;

  // Each port's clock edge comes only in the cycles in which that port is
  // enabled (and in reset and shift, as for every gate)
  lse_clock_gate u_gate_read (
    .clk(clk),
    .enable(read_enable),
    .rst_n(rst_n),
    .test_enable(scan_en),
    .gclk(read_clk)
  );

  lse_clock_gate u_gate_write (
    .clk(clk),
    .enable(write_enable),
    .rst_n(rst_n),
    .test_enable(scan_en),
    .gclk(write_clk)
  );

  fakeregfile_128x64 u_ram (
    .rclk(read_clk),
    .wclk(write_clk),
    .ren_in(read_enable),
    .raddr_in(read_addr),
    .rdata_out(rdata),
    .wen_in(write_enable),
    .waddr_in(write_addr),
    .wdata_in(wdata),
    .wmask_in({64{1'b1}})
  );

endmodule
