// Light-steering engine
module chiniot_lse #(
  parameter int GENERATORS = 2
) (
  input  logic                     clk,
  input  logic                     rst_n,

  input  logic                     lum_valid,
  output logic                     lum_ready,
  input  logic                     lum_sof,
  input  logic [35:0]              lum_data,

  output logic                     phase_r_valid,
  input  logic                     phase_r_ready,
  output logic [10*GENERATORS-1:0] phase_r_data,
  output logic                     phase_g_valid,
  input  logic                     phase_g_ready,
  output logic [10*GENERATORS-1:0] phase_g_data,
  output logic                     phase_b_valid,
  input  logic                     phase_b_ready,
  output logic [10*GENERATORS-1:0] phase_b_data,

  input  logic                     line_r_valid,
  output logic                     line_r_ready,
  input  logic [10:0]              line_r_index,
  input  logic                     line_g_valid,
  output logic                     line_g_ready,
  input  logic [10:0]              line_g_index,
  input  logic                     line_b_valid,
  output logic                     line_b_ready,
  input  logic [10:0]              line_b_index,

  input  logic                     reg_clk,
  input  logic                     reg_rst_n,
  input  logic                     reg_req,
  input  logic                     reg_write,
  input  logic [9:0]               reg_addr,
  input  logic [31:0]              reg_wdata,
  output logic                     reg_ack,
  output logic [31:0]              reg_rdata,

  input  logic                     scan_en,
  input  logic                     scan_mode,
  input  logic [7:0]               scan_in,
  output logic [7:0]               scan_out
);

  // reset synchronizers
  logic core_rst_n;
  logic port_rst_n;
  logic core_reg_rst_n;

  lse_reset_sync u_rst_core (
    .clk(clk),
    .rst_in_n(rst_n),
    .scan_mode(scan_mode),
    .rst_out_n(core_rst_n)
  );

  lse_reset_sync u_rst_reg (
    .clk(reg_clk),
    .rst_in_n(reg_rst_n),
    .scan_mode(scan_mode),
    .rst_out_n(port_rst_n)
  );

  // The register port sees the core reset at once, so that it never
  // acknowledges an access that the reset may have undone.
  lse_reset_sync u_rst_core_reg (
    .clk(reg_clk),
    .rst_in_n(rst_n),
    .scan_mode(scan_mode),
    .rst_out_n(core_reg_rst_n)
  );

  // reset register of the shared units
  logic top_rst_n;

  always_ff @(posedge clk) begin
    top_rst_n <= core_rst_n;
  end

  // register port crossing
  logic        xreq;
  logic        x_write;
  logic [9:0]  x_addr;
  logic [31:0] x_wdata;
  logic        xack;
  logic [31:0] x_rdata;

  lse_reg_port u_regport (
    .reg_clk(reg_clk),
    .reg_rst_n(port_rst_n),
    .core_rst_n(core_reg_rst_n),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .xreq(xreq),
    .x_write(x_write),
    .x_addr(x_addr),
    .x_wdata(x_wdata),
    .xack(xack),
    .x_rdata(x_rdata)
  );

  // configuration and status
  logic [2:0][11:0]  cfg_base;
  logic [2:0][19:0]  cfg_threshold;
  logic [2:0][27:0]  cfg_budget;
  logic [2:0][15:0]  cfg_focal;
  logic [2:0][11:0]  cfg_wave;
  logic [2:0][9:0]   cfg_fixed_code;
  logic              drive_loaded;
  logic              short_frame;
  logic              discarded;
  logic [15:0]       frames;
  logic [2:0][7:0]   cluster_count;
  logic [2:0][15:0]  replaced;
  logic [2:0][15:0]  dropped;
  logic [2:0]        lost;
  logic [2:0][19:0]  level;
  logic [2:0]        front_bank;
  logic [2:0]        front_valid;
  logic [2:0]        mem_req;
  logic [3:0]        mem_sel;
  logic              mem_write;
  logic [7:0]        mem_addr;
  logic [63:0]       mem_wdata;
  logic [2:0]        mem_gnt;
  logic [2:0][127:0] mem_rdata;

  lse_regbank u_regbank (
    .clk(clk),
    .rst_n(top_rst_n),
    .scan_en(scan_en),
    .xreq(xreq),
    .x_write(x_write),
    .x_addr(x_addr),
    .x_wdata(x_wdata),
    .xack(xack),
    .x_rdata(x_rdata),
    .cfg_base(cfg_base),
    .cfg_threshold(cfg_threshold),
    .cfg_budget(cfg_budget),
    .cfg_focal(cfg_focal),
    .cfg_wave(cfg_wave),
    .cfg_fixed_code(cfg_fixed_code),
    .drive_loaded(drive_loaded),
    .short_frame(short_frame),
    .discarded(discarded),
    .frames(frames),
    .cluster_count(cluster_count),
    .replaced(replaced),
    .dropped(dropped),
    .lost(lost),
    .level(level),
    .front_bank(front_bank),
    .front_valid(front_valid),
    .mem_req(mem_req),
    .mem_sel(mem_sel),
    .mem_write(mem_write),
    .mem_addr(mem_addr),
    .mem_wdata(mem_wdata),
    .mem_gnt(mem_gnt),
    .mem_rdata(mem_rdata)
  );

  // bank commit and swaps
  logic [2:0] frame_done;
  logic       banks_free;
  logic [2:0] line0_req;
  logic [2:0] line0_ack;
  logic [2:0] line0_swap;

  lse_frame_ctrl u_frame (
    .clk(clk),
    .rst_n(top_rst_n),
    .alloc_done(frame_done),
    .banks_free(banks_free),
    .line0_req(line0_req),
    .line0_ack(line0_ack),
    .line0_swap(line0_swap),
    .frames(frames)
  );

  // luminance input
  logic        pix_valid;
  logic        pix_sof;
  logic        pix_last;
  logic [35:0] pix_data;
  logic [2:0]  pix_space;

  lse_lum_in u_lum (
    .clk(clk),
    .rst_n(top_rst_n),
    .clear_n(core_rst_n),
    .lum_valid(lum_valid),
    .lum_ready(lum_ready),
    .lum_sof(lum_sof),
    .lum_data(lum_data),
    .pix_valid(pix_valid),
    .pix_sof(pix_sof),
    .pix_last(pix_last),
    .pix_data(pix_data),
    .pix_space(pix_space),
    .frame_done(frame_done),
    .short_frame(short_frame),
    .discarded(discarded)
  );

  // color slices, red at the west
  logic [2:0]                     line_valid;
  logic [2:0]                     line_ready;
  logic [2:0][10:0]               line_index;
  logic [2:0]                     phase_valid;
  logic [2:0]                     phase_ready;
  logic [2:0][10*GENERATORS-1:0]  phase_data;

  assign line_valid = {line_b_valid, line_g_valid, line_r_valid};
  assign line_index = {line_b_index, line_g_index, line_r_index};
  assign phase_ready = {phase_b_ready, phase_g_ready, phase_r_ready};

  for (genvar c = 0; c < 3; c++) begin : g_color
    lse_color #(
      .COLOR(c),
      .GENERATORS(GENERATORS)
    ) u_slice (
      .clk(clk),
      .rst_in_n(core_rst_n),
      .scan_en(scan_en),
      .cfg_base(cfg_base[c]),
      .cfg_threshold(cfg_threshold[c]),
      .cfg_budget(cfg_budget[c]),
      .cfg_focal(cfg_focal[c]),
      .cfg_wave(cfg_wave[c]),
      .cfg_fixed_code(cfg_fixed_code[c]),
      .drive_loaded(drive_loaded),
      .pix_valid(pix_valid),
      .pix_sof(pix_sof),
      .pix_last(pix_last),
      .pix_value(pix_data[35-12*c -: 12]),
      .pix_space(pix_space[c]),
      .frame_done(frame_done[c]),
      .banks_free(banks_free),
      .line0_req(line0_req[c]),
      .line0_ack(line0_ack[c]),
      .line0_swap(line0_swap[c]),
      .line_valid(line_valid[c]),
      .line_ready(line_ready[c]),
      .line_index(line_index[c]),
      .phase_valid(phase_valid[c]),
      .phase_ready(phase_ready[c]),
      .phase_data(phase_data[c]),
      .mem_req(mem_req[c]),
      .mem_sel(mem_sel),
      .mem_write(mem_write),
      .mem_addr(mem_addr),
      .mem_wdata(mem_wdata),
      .mem_gnt(mem_gnt[c]),
      .mem_rdata(mem_rdata[c]),
      .cluster_count(cluster_count[c]),
      .replaced(replaced[c]),
      .dropped(dropped[c]),
      .lost(lost[c]),
      .level(level[c]),
      .front_bank(front_bank[c]),
      .front_valid(front_valid[c])
    );
  end

  assign {line_b_ready, line_g_ready, line_r_ready} = line_ready;
  assign {phase_b_valid, phase_g_valid, phase_r_valid} = phase_valid;
  assign phase_r_data = phase_data[0];
  assign phase_g_data = phase_data[1];
  assign phase_b_data = phase_data[2];

  // scan chains are stitched in the layout
  assign scan_out = '0;

endmodule
