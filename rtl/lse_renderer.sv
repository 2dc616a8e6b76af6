// Phase renderer
module lse_renderer #(
  parameter int COLOR = 0,
  parameter int GENERATORS = 2
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    clear_n,
  input  logic                    scan_en,

  input  logic [11:0]             cfg_wave,
  input  logic [9:0]              cfg_fixed_code,
  input  logic                    drive_loaded,

  input  logic                    line_valid,
  output logic                    line_ready,
  input  logic [10:0]             line_index,

  output logic                    phase_valid,
  input  logic                    phase_ready,
  output logic [10*GENERATORS-1:0] phase_data,

  output logic                    tm_req,
  output logic [7:0]              tm_addr,
  input  logic [127:0]            tm_rdata,

  output logic                    ln_req,
  output logic [7:0]              ln_addr,
  input  logic [63:0]             ln_rdata,

  output logic                    front_bank,
  output logic                    front_valid,
  output logic                    line0_req,
  input  logic                    line0_ack,
  input  logic                    line0_swap,

  input  logic                    drv_req,
  input  logic                    drv_write,
  input  logic [GENERATORS-1:0]   drv_select,
  input  logic [7:0]              drv_addr,
  input  logic [63:0]             drv_wdata,
  output logic [63:0]             drv_rdata
);

  import lse_pkg::*;

  localparam int WORD_BITS = 10 * GENERATORS;
  localparam int FIFO_DEPTH = 8;

  // A line of 4096 pixels takes ceil(4096 / GENERATORS) words. Generators
  // from PAD_FIRST on have no pixel in the last word and send code 0.
  localparam int LINE_WORDS = (LINE_PIXELS + GENERATORS - 1) / GENERATORS;
  localparam int PAD_FIRST = LINE_PIXELS - GENERATORS * (LINE_WORDS - 1);

  // clocks
  logic                        front_clk;
  logic                        front_enable;
  logic                        generator_enable;

  // front end to tile setup
  logic                        lens_valid;
  logic [10:0]                 line;
  logic [5:0]                  column;
  logic                        fixed;
  logic                        setup_busy;
  logic                        setup_full;

  // tile setup to generators
  logic [GENERATORS-1:0]       next_valid;
  logic [GENERATORS-1:0][25:0] next_phase;
  logic [GENERATORS-1:0][25:0] next_step;
  logic [25:0]                 next_curve;
  logic                        next_last;
  logic                        next_fixed;

  // generator control
  logic [GENERATORS-1:0]       load;
  logic                        line_start;
  logic                        read;
  logic [GENERATORS-1:0]       tile_end;
  logic [GENERATORS-1:0]       last_tile;
  logic [GENERATORS-1:0][7:0]  table_word;
  logic [GENERATORS-1:0][1:0]  table_slot;
  logic [GENERATORS-1:0][63:0] table_data;

  // code stage and output
  logic                        word_valid;
  logic                        word_fixed;
  logic                        word_last;
  logic [WORD_BITS-1:0]        codes;
  logic                        out_last;
  logic                        word_taken;
  logic                        line_done;

  // register access to the drive tables
  logic                        drv_read;
  logic [GENERATORS-1:0]       drv_chosen;
  logic [63:0]                 drv_selected;
  logic [63:0]                 drv_held;

  // gate the front end clock
  lse_clock_gate u_gate_front (
    .clk(clk),
    .enable(front_enable),
    .rst_n(rst_n),
    .test_enable(scan_en),
    .gclk(front_clk)
  );

  // take line requests, swap banks and fetch tiles
  lse_render_front u_front (
    .clk(clk),
    .gclk(front_clk),
    .rst_n(rst_n),
    .clear_n(clear_n),
    .drive_loaded(drive_loaded),
    .line_valid(line_valid),
    .line_ready(line_ready),
    .line_index(line_index),
    .line_done(line_done),
    .tm_req(tm_req),
    .tm_addr(tm_addr),
    .tm_rdata(tm_rdata),
    .ln_req(ln_req),
    .ln_addr(ln_addr),
    .front_bank(front_bank),
    .front_valid(front_valid),
    .line0_req(line0_req),
    .line0_ack(line0_ack),
    .line0_swap(line0_swap),
    .setup_busy(setup_busy),
    .setup_full(setup_full),
    .enable(front_enable),
    .lens_valid(lens_valid),
    .line(line),
    .column(column),
    .fixed(fixed)
  );

  // set up the forward differences of each tile
  lse_tile_setup #(
    .GENERATORS(GENERATORS)
  ) u_setup (
    .clk(clk),
    .gclk(front_clk),
    .rst_n(rst_n),
    .cfg_wave(cfg_wave),
    .lens_valid(lens_valid),
    .lens(ln_rdata),
    .line(line),
    .column(column),
    .fixed(fixed),
    .busy(setup_busy),
    .full(setup_full),
    .take(load),
    .next_valid(next_valid),
    .next_phase(next_phase),
    .next_step(next_step),
    .next_curve(next_curve),
    .next_last(next_last),
    .next_fixed(next_fixed)
  );

  // sequence words against FIFO credits
  lse_render_control #(
    .GENERATORS(GENERATORS),
    .FIFO_DEPTH(FIFO_DEPTH)
  ) u_control (
    .clk(clk),
    .rst_n(rst_n),
    .drv_req(drv_req),
    .word_taken(word_taken),
    .next_valid(next_valid),
    .next_fixed(next_fixed),
    .tile_end(tile_end),
    .last_tile(last_tile),
    .enable(generator_enable),
    .load(load),
    .line_start(line_start),
    .read(read),
    .word_valid(word_valid),
    .word_fixed(word_fixed),
    .word_last(word_last)
  );

  // build the generators and their drive tables
  for (genvar g = 0; g < GENERATORS; g++) begin : g_gen
    logic       generator_clk;
    logic       table_enable;
    logic [7:0] table_addr;
    logic [9:0] code;

    lse_clock_gate u_gate (
      .clk(clk),
      .enable(generator_enable),
      .rst_n(rst_n),
      .test_enable(scan_en),
      .gclk(generator_clk)
    );

    lse_pixel_gen #(
      .GENERATORS(GENERATORS),
      .INDEX(g)
    ) u_pixel (
      .clk(generator_clk),
      .load(load[g]),
      .line_start(line_start),
      .next_phase(next_phase[g]),
      .next_step(next_step[g]),
      .next_curve(next_curve),
      .next_last(next_last),
      .tile_end(tile_end[g]),
      .last_tile(last_tile[g]),
      .table_word(table_word[g]),
      .table_slot(table_slot[g])
    );

    // register access takes the cycle, the generators skip it
    assign table_enable = drv_req ? drv_select[g] : read;
    assign table_addr = drv_req ? drv_addr : table_word[g];

    lse_ram_256x64 u_drive (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .enable(table_enable),
      .write(drv_req & drv_write),
      .addr(table_addr),
      .wdata(drv_wdata),
      .rdata(table_data[g])
    );

    // pick the entry from the word read
    if (g < PAD_FIRST) begin : g_pixel
      assign code = word_fixed ? cfg_fixed_code : table_data[g][16 * table_slot[g] +: 10];
    end else begin : g_pad
      assign code = word_last ? 10'd0
                  : word_fixed ? cfg_fixed_code
                  : table_data[g][16 * table_slot[g] +: 10];
    end

    assign codes[10 * g +: 10] = code;
  end

  // queue output words, the last of each line marked
  lse_out_fifo #(
    .WIDTH(WORD_BITS + 1),
    .DEPTH(FIFO_DEPTH)
  ) u_fifo (
    .clk(clk),
    .rst_n(rst_n),
    .clear_n(clear_n),
    .push(word_valid),
    .push_data({word_last, codes}),
    .out_valid(phase_valid),
    .out_ready(phase_ready),
    .out_data({out_last, phase_data})
  );

  assign word_taken = phase_valid & phase_ready;
  assign line_done = word_taken & out_last;

  // Read data of a register access comes from the table in the next cycle
  // and is then held, because the generators read the table again.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drv_read <= 1'b0;
    end else begin
      drv_read <= drv_req & ~drv_write;
    end
  end

  always_ff @(posedge clk) begin
    drv_chosen <= drv_select;
  end

  always_comb begin
    drv_selected = '0;
    for (int g = 0; g < GENERATORS; g++) begin
      drv_selected = drv_selected | (table_data[g] & {64{drv_chosen[g]}});
    end
  end

  always_ff @(posedge clk) begin
    if (drv_read) begin
      drv_held <= drv_selected;
    end
  end

  assign drv_rdata = drv_read ? drv_selected : drv_held;

endmodule
