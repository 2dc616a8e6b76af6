// One color slice
module lse_color #(
  parameter int COLOR = 0,
  parameter int GENERATORS = 2
) (
  input  logic                     clk,
  input  logic                     rst_in_n,
  input  logic                     scan_en,

  input  logic [11:0]              cfg_base,
  input  logic [19:0]              cfg_threshold,
  input  logic [27:0]              cfg_budget,
  input  logic [15:0]              cfg_focal,
  input  logic [11:0]              cfg_wave,
  input  logic [9:0]               cfg_fixed_code,
  input  logic                     drive_loaded,

  input  logic                     pix_valid,
  input  logic                     pix_sof,
  input  logic                     pix_last,
  input  logic [11:0]              pix_value,
  output logic                     pix_space,
  output logic                     frame_done,

  input  logic                     banks_free,
  output logic                     line0_req,
  input  logic                     line0_ack,
  input  logic                     line0_swap,

  input  logic                     line_valid,
  output logic                     line_ready,
  input  logic [10:0]              line_index,
  output logic                     phase_valid,
  input  logic                     phase_ready,
  output logic [10*GENERATORS-1:0] phase_data,

  input  logic                     mem_req,
  input  logic [3:0]               mem_sel,
  input  logic                     mem_write,
  input  logic [7:0]               mem_addr,
  input  logic [63:0]              mem_wdata,
  output logic                     mem_gnt,
  output logic [127:0]             mem_rdata,

  output logic [7:0]               cluster_count,
  output logic [15:0]              replaced,
  output logic [15:0]              dropped,
  output logic                     lost,
  output logic [19:0]              level,
  output logic                     front_bank,
  output logic                     front_valid
);

  import lse_pkg::*;

  // slice reset register
  logic rst_n;

  always_ff @(posedge clk) begin
    rst_n <= rst_in_n;
  end

  // configuration stage across the strip
  logic [11:0] base_q;
  logic [19:0] threshold_q;
  logic [27:0] budget_q;
  logic [15:0] focal_q;
  logic [11:0] wave_q;
  logic [9:0]  fixed_code_q;
  logic        drive_loaded_q;

  always_ff @(posedge clk) begin
    base_q <= cfg_base;
    threshold_q <= cfg_threshold;
    budget_q <= cfg_budget;
    focal_q <= cfg_focal;
    wave_q <= cfg_wave;
    fixed_code_q <= cfg_fixed_code;
    drive_loaded_q <= drive_loaded;
  end

  // pixel broadcast stage
  logic        pix_valid_q;
  logic        pix_sof_q;
  logic        pix_last_q;
  logic [11:0] pix_value_q;
  logic        detector_space;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pix_valid_q <= 1'b0;
      pix_space <= 1'b0;
    end else begin
      pix_valid_q <= pix_valid;
      pix_space <= detector_space;
    end
  end

  always_ff @(posedge clk) begin
    pix_sof_q <= pix_sof;
    pix_last_q <= pix_last;
    pix_value_q <= pix_value;
  end

  // unit clocks
  logic detect_clk;
  logic solve_clk;
  logic alloc_clk;
  logic detect_clk_en;
  logic solve_clk_en;
  logic alloc_clk_en;

  lse_clock_gate u_gate_detect (
    .clk(clk),
    .enable(detect_clk_en),
    .rst_n(rst_n),
    .test_enable(scan_en),
    .gclk(detect_clk)
  );

  lse_clock_gate u_gate_solve (
    .clk(clk),
    .enable(solve_clk_en),
    .rst_n(rst_n),
    .test_enable(scan_en),
    .gclk(solve_clk)
  );

  lse_clock_gate u_gate_alloc (
    .clk(clk),
    .enable(alloc_clk_en),
    .rst_n(rst_n),
    .test_enable(scan_en),
    .gclk(alloc_clk)
  );

  // cluster list clients
  logic         det_cl_req;
  logic         det_cl_write;
  logic [7:0]   det_cl_addr;
  logic [127:0] det_cl_wdata;
  logic         det_cl_gnt;
  logic         sol_cl_req;
  logic         sol_cl_write;
  logic [7:0]   sol_cl_addr;
  logic [127:0] sol_cl_wdata;
  logic         sol_cl_gnt;
  logic         all_cl_req;
  logic         all_cl_write;
  logic [7:0]   all_cl_addr;
  logic [127:0] all_cl_wdata;
  logic         all_cl_gnt;
  logic [127:0] cl_rdata;

  // hand-over between units
  logic         det_done;
  logic [7:0]   det_count;
  logic         sol_done;
  logic [19:0]  sol_level;
  logic [27:0]  sol_total;
  logic         all_done;

  lse_detector #(
    .COLOR(COLOR)
  ) u_detect (
    .clk(detect_clk),
    .core_clk(clk),
    .scan_en(scan_en),
    .rst_n(rst_n),
    .clk_en(detect_clk_en),
    .cfg_base(base_q),
    .cfg_threshold(threshold_q),
    .pix_valid(pix_valid_q),
    .pix_sof(pix_sof_q),
    .pix_last(pix_last_q),
    .pix_value(pix_value_q),
    .pix_space(detector_space),
    .cl_req(det_cl_req),
    .cl_write(det_cl_write),
    .cl_addr(det_cl_addr),
    .cl_wdata(det_cl_wdata),
    .cl_gnt(det_cl_gnt),
    .cl_rdata(cl_rdata),
    .done(det_done),
    .cluster_count(det_count),
    .replaced(replaced),
    .dropped(dropped),
    .lost(lost)
  );

  lse_solver u_solve (
    .clk(solve_clk),
    .rst_n(rst_n),
    .clk_en(solve_clk_en),
    .start(det_done),
    .count(det_count),
    .cfg_budget(budget_q),
    .cl_req(sol_cl_req),
    .cl_write(sol_cl_write),
    .cl_addr(sol_cl_addr),
    .cl_wdata(sol_cl_wdata),
    .cl_gnt(sol_cl_gnt),
    .cl_rdata(cl_rdata),
    .done(sol_done),
    .level(sol_level),
    .total(sol_total)
  );

  // allocator writes
  logic         all_tm_req;
  logic [7:0]   all_tm_addr;
  logic [127:0] all_tm_wdata;
  logic         all_tm_gnt;
  logic         all_ln_req;
  logic         all_ln_bank;
  logic [7:0]   all_ln_addr;
  logic [63:0]  all_ln_wdata;
  logic         all_ln_gnt;

  lse_allocator u_alloc (
    .clk(alloc_clk),
    .rst_n(rst_n),
    .clk_en(alloc_clk_en),
    .start(sol_done),
    .count(det_count),
    .alloc_total(sol_total),
    .cfg_budget(budget_q),
    .cfg_focal(focal_q),
    .banks_free(banks_free),
    .back_bank(~front_bank),
    .cl_req(all_cl_req),
    .cl_write(all_cl_write),
    .cl_addr(all_cl_addr),
    .cl_wdata(all_cl_wdata),
    .cl_gnt(all_cl_gnt),
    .cl_rdata(cl_rdata),
    .tm_req(all_tm_req),
    .tm_addr(all_tm_addr),
    .tm_wdata(all_tm_wdata),
    .tm_gnt(all_tm_gnt),
    .ln_req(all_ln_req),
    .ln_bank(all_ln_bank),
    .ln_addr(all_ln_addr),
    .ln_wdata(all_ln_wdata),
    .ln_gnt(all_ln_gnt),
    .done(all_done)
  );

  // register-side requests by memory
  logic mem_cl;
  logic mem_tm;
  logic mem_lens_a;
  logic mem_lens_b;
  logic mem_drive;
  logic mem_none;

  assign mem_cl = mem_req && mem_sel == MEM_CLUSTER_LIST;
  assign mem_tm = mem_req && mem_sel == MEM_TILE_MAP;
  assign mem_lens_a = mem_req && mem_sel == MEM_LENS_A;
  assign mem_lens_b = mem_req && mem_sel == MEM_LENS_B;
  assign mem_drive = mem_req && (mem_sel == 4'hF || (mem_sel >= MEM_DRIVE_0 && mem_sel < MEM_DRIVE_0 + 4'(GENERATORS)));
  assign mem_none = mem_req && !(mem_cl || mem_tm || mem_lens_a || mem_lens_b || mem_drive);

  // cluster list: register port, then whichever unit owns the list
  logic         cl_enable;
  logic         cl_write;
  logic [7:0]   cl_addr;
  logic [127:0] cl_wdata;

  assign det_cl_gnt = !mem_cl;
  assign sol_cl_gnt = !mem_cl && !det_cl_req;
  assign all_cl_gnt = !mem_cl && !det_cl_req && !sol_cl_req;

  always_comb begin
    cl_enable = 1'b1;
    cl_write = 1'b0;
    cl_addr = mem_addr;
    cl_wdata = det_cl_wdata;
    if (mem_cl) begin
      cl_addr = mem_addr;
    end else if (det_cl_req) begin
      cl_write = det_cl_write;
      cl_addr = det_cl_addr;
      cl_wdata = det_cl_wdata;
    end else if (sol_cl_req) begin
      cl_write = sol_cl_write;
      cl_addr = sol_cl_addr;
      cl_wdata = sol_cl_wdata;
    end else if (all_cl_req) begin
      cl_write = all_cl_write;
      cl_addr = all_cl_addr;
      cl_wdata = all_cl_wdata;
    end else begin
      cl_enable = 1'b0;
    end
  end

  lse_ram_256x128 u_cluster_list (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .enable(cl_enable),
    .write(cl_write),
    .addr(cl_addr),
    .wdata(cl_wdata),
    .rdata(cl_rdata)
  );

  // renderer reads
  logic         ren_tm_req;
  logic [7:0]   ren_tm_addr;
  logic [127:0] tm_rdata;
  logic         ren_ln_req;
  logic [7:0]   ren_ln_addr;
  logic [63:0]  ren_ln_rdata;
  logic [63:0]  drv_rdata;
  logic [63:0]  lens_a_rdata;
  logic [63:0]  lens_b_rdata;

  // tile map: renderer, then register port, then allocator
  logic         tm_enable;
  logic         tm_write;
  logic [7:0]   tm_addr;

  assign all_tm_gnt = !ren_tm_req && !mem_tm;

  always_comb begin
    tm_enable = 1'b1;
    tm_write = 1'b0;
    tm_addr = all_tm_addr;
    if (ren_tm_req) begin
      tm_addr = ren_tm_addr;
    end else if (mem_tm) begin
      tm_addr = mem_addr;
    end else if (all_tm_req) begin
      tm_write = 1'b1;
    end else begin
      tm_enable = 1'b0;
    end
  end

  lse_ram_256x128 u_tile_map (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .enable(tm_enable),
    .write(tm_write),
    .addr(tm_addr),
    .wdata(all_tm_wdata),
    .rdata(tm_rdata)
  );

  // lens banks: renderer on the front bank, register port, allocator on the back bank
  logic        ren_lens_a;
  logic        ren_lens_b;
  logic        all_lens_a;
  logic        all_lens_b;
  logic        lens_a_enable;
  logic        lens_a_write;
  logic [7:0]  lens_a_addr;
  logic        lens_b_enable;
  logic        lens_b_write;
  logic [7:0]  lens_b_addr;
  logic        ren_ln_bank_q;

  assign ren_lens_a = ren_ln_req && !front_bank;
  assign ren_lens_b = ren_ln_req && front_bank;
  assign all_lens_a = all_ln_req && !all_ln_bank;
  assign all_lens_b = all_ln_req && all_ln_bank;
  assign all_ln_gnt = all_ln_bank ? (!ren_lens_b && !mem_lens_b) : (!ren_lens_a && !mem_lens_a);

  always_comb begin
    lens_a_enable = ren_lens_a || mem_lens_a || all_lens_a;
    lens_a_write = !ren_lens_a && !mem_lens_a && all_lens_a;
    lens_a_addr = ren_lens_a ? ren_ln_addr : (mem_lens_a ? mem_addr : all_ln_addr);
    lens_b_enable = ren_lens_b || mem_lens_b || all_lens_b;
    lens_b_write = !ren_lens_b && !mem_lens_b && all_lens_b;
    lens_b_addr = ren_lens_b ? ren_ln_addr : (mem_lens_b ? mem_addr : all_ln_addr);
  end

  lse_ram_256x64 u_lens_a (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .enable(lens_a_enable),
    .write(lens_a_write),
    .addr(lens_a_addr),
    .wdata(all_ln_wdata),
    .rdata(lens_a_rdata)
  );

  lse_ram_256x64 u_lens_b (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .enable(lens_b_enable),
    .write(lens_b_write),
    .addr(lens_b_addr),
    .wdata(all_ln_wdata),
    .rdata(lens_b_rdata)
  );

  // route lens data by the bank of the read, which a swap may change meanwhile
  always_ff @(posedge clk) begin
    if (ren_ln_req) begin
      ren_ln_bank_q <= front_bank;
    end
  end

  assign ren_ln_rdata = ren_ln_bank_q ? lens_b_rdata : lens_a_rdata;

  // drive tables through the renderer
  logic [GENERATORS-1:0] drv_select;

  always_comb begin
    drv_select = '0;
    for (int g = 0; g < GENERATORS; g++) begin
      drv_select[g] = mem_sel == 4'hF || mem_sel == MEM_DRIVE_0 + 4'(g);
    end
  end

  lse_renderer #(
    .COLOR(COLOR),
    .GENERATORS(GENERATORS)
  ) u_render (
    .clk(clk),
    .rst_n(rst_n),
    .clear_n(rst_in_n),
    .scan_en(scan_en),
    .cfg_wave(wave_q),
    .cfg_fixed_code(fixed_code_q),
    .drive_loaded(drive_loaded_q),
    .line_valid(line_valid),
    .line_ready(line_ready),
    .line_index(line_index),
    .phase_valid(phase_valid),
    .phase_ready(phase_ready),
    .phase_data(phase_data),
    .tm_req(ren_tm_req),
    .tm_addr(ren_tm_addr),
    .tm_rdata(tm_rdata),
    .ln_req(ren_ln_req),
    .ln_addr(ren_ln_addr),
    .ln_rdata(ren_ln_rdata),
    .front_bank(front_bank),
    .front_valid(front_valid),
    .line0_req(line0_req),
    .line0_ack(line0_ack),
    .line0_swap(line0_swap),
    .drv_req(mem_drive),
    .drv_write(mem_write),
    .drv_select(drv_select),
    .drv_addr(mem_addr),
    .drv_wdata(mem_wdata),
    .drv_rdata(drv_rdata)
  );

  // register-side grant and read data
  logic [3:0] mem_sel_q;

  assign mem_gnt = mem_cl || mem_drive || mem_none || (mem_tm && !ren_tm_req) || (mem_lens_a && !ren_lens_a) || (mem_lens_b && !ren_lens_b);

  always_ff @(posedge clk) begin
    if (mem_gnt) begin
      mem_sel_q <= mem_none ? 4'hE : mem_sel;
    end
  end

  always_comb begin
    case (mem_sel_q)
      MEM_CLUSTER_LIST: mem_rdata = cl_rdata;
      MEM_TILE_MAP: mem_rdata = tm_rdata;
      MEM_LENS_A: mem_rdata = {64'b0, lens_a_rdata};
      MEM_LENS_B: mem_rdata = {64'b0, lens_b_rdata};
      4'hE: mem_rdata = '0;
      default: mem_rdata = {64'b0, drv_rdata};
    endcase
  end

  // results to the register bank and frame control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cluster_count <= '0;
      level <= '0;
      frame_done <= 1'b0;
    end else begin
      if (det_done) begin
        cluster_count <= det_count;
      end
      if (sol_done) begin
        level <= sol_level;
      end
      frame_done <= all_done;
    end
  end

endmodule
