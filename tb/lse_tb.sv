// Top-level testbench
module lse_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // Frame, line and table sizes
  localparam int PIXELS = 512 * 256;
  localparam int WORDS = 2048;
  localparam int TILES = 2048;
  localparam int CELLS = 512;
  localparam int LIST_SIZE = 255;
  localparam int FLAT = 255;
  localparam int CASE_LINES = 64;
  localparam int FRAME_SLOTS = 12;
  localparam int RECTANGLES = 10;
  localparam int REQUEST_SLOTS = 64;
  localparam int ACCEPT_SLOTS = 8;
  localparam longint NEVER = 64'h3fff_ffff_ffff_ffff;

  // Register map
  localparam logic [9:0] REG_ID = 10'h000;
  localparam logic [9:0] REG_CONTROL = 10'h001;
  localparam logic [9:0] REG_STATUS = 10'h002;
  localparam logic [9:0] REG_FRAMES = 10'h003;
  localparam logic [9:0] REG_DRIVE_INDEX = 10'h004;
  localparam logic [9:0] REG_DRIVE_DATA = 10'h005;
  localparam logic [9:0] REG_MEM_ADDR = 10'h006;
  localparam logic [9:0] REG_MEM_DATA0 = 10'h008;
  localparam int OFFSET_BASE = 0;
  localparam int OFFSET_THRESHOLD = 1;
  localparam int OFFSET_BUDGET = 2;
  localparam int OFFSET_FOCAL = 3;
  localparam int OFFSET_WAVE = 4;
  localparam int OFFSET_FIXED = 5;
  localparam int OFFSET_CLUSTERS = 8;
  localparam int OFFSET_REPLACED = 9;
  localparam int OFFSET_DROPPED = 10;
  localparam int OFFSET_LEVEL = 11;
  localparam int OFFSET_BANKS = 12;
  localparam logic [31:0] ID_VALUE = 32'h4C53_4531;

  // Memory select codes
  localparam int SELECT_CLUSTERS = 0;
  localparam int SELECT_TILE_MAP = 1;
  localparam int SELECT_LENS_A = 2;
  localparam int SELECT_DRIVE_0 = 4;
  localparam int SELECT_DRIVE_1 = 5;

  // Frame sources
  localparam int SOURCE_CASE = 1;
  localparam int SOURCE_SYNTHETIC = 2;

  // Output ready policies
  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;

  // Run settings
  string test_name = "workload";
  int unsigned seed = 1;
  real period_ns = 0.941;
  int period_ps = 941;
  int sample_ps = 235;
  int reg_period_ps = 10000;
  int reg_sample_ps = 2500;
  int reg_monitor_ps = 2000;
  int reg_phase_ps = 0;
  int unsigned random_state = 32'h1234_5678;
  int errors = 0;
  longint watchdog_edges = 6_000_000;

  // Ports
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic lum_valid = 1'b0;
  logic lum_ready;
  logic lum_sof = 1'b0;
  logic [35:0] lum_data = '0;
  logic [2:0] phase_valid;
  logic [2:0] phase_ready = '0;
  logic [2:0][19:0] phase_data;
  logic [2:0] line_valid = '0;
  logic [2:0] line_ready;
  logic [2:0][10:0] line_index = '0;
  logic reg_clk = 1'b0;
  logic reg_rst_n = 1'b0;
  logic reg_req = 1'b0;
  logic reg_write = 1'b0;
  logic [9:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic scan_mode = 1'b0;
  logic [7:0] scan_out;

  chiniot_lse dut (
    .clk(clk),
    .rst_n(rst_n),
    .lum_valid(lum_valid),
    .lum_ready(lum_ready),
    .lum_sof(lum_sof),
    .lum_data(lum_data),
    .phase_r_valid(phase_valid[0]),
    .phase_r_ready(phase_ready[0]),
    .phase_r_data(phase_data[0]),
    .phase_g_valid(phase_valid[1]),
    .phase_g_ready(phase_ready[1]),
    .phase_g_data(phase_data[1]),
    .phase_b_valid(phase_valid[2]),
    .phase_b_ready(phase_ready[2]),
    .phase_b_data(phase_data[2]),
    .line_r_valid(line_valid[0]),
    .line_r_ready(line_ready[0]),
    .line_r_index(line_index[0]),
    .line_g_valid(line_valid[1]),
    .line_g_ready(line_ready[1]),
    .line_g_index(line_index[1]),
    .line_b_valid(line_valid[2]),
    .line_b_ready(line_ready[2]),
    .line_b_index(line_index[2]),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .scan_en(1'b0),
    .scan_mode(scan_mode),
    .scan_in(8'h00),
    .scan_out(scan_out)
  );

  // ---------------------------------------------------------------------------
  // Shared tasks and functions

  function automatic int unsigned random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    return int'(random_word() % limit);
  endfunction

  bit verdict_given = 1'b0;

  function automatic void finish_fail();
    if (!verdict_given) $display("BENCH FAIL: %0d errors in run %s", errors, test_name);
    verdict_given = 1'b1;
    $finish;
  endfunction

  longint edge_count = 0;
  longint reg_edge_count = 0;
  longint last_activity = 0;

  // Loop bounds held in variables, so that the simulator keeps one copy of each loop body
  int color_count = 3;
  int generator_count = 2;
  int register_span = 64;
  int loop_scale = 1;

  function automatic void fail(string message);
    if (verdict_given) return;
    errors++;
    $display("ERROR at cycle %0d: %s", edge_count, message);
    if (errors >= 6) begin
      finish_fail();
    end
  endfunction

  function automatic string color_name(int c);
    return c == 0 ? "red" : (c == 1 ? "green" : "blue");
  endfunction

  function automatic logic [9:0] color_address(int c, int offset);
    return 10'(16 * (c + 1) + offset);
  endfunction

  always @(posedge clk) begin
    edge_count <= edge_count + 1;
  end

  always @(posedge reg_clk) begin
    reg_edge_count <= reg_edge_count + 1;
  end

  // Wait in the core domain, after the bench's own sampling step
  task automatic cycle(int count = 1);
    repeat (count) begin
      @(posedge clk);
      #((sample_ps + 5) * 1ps);
    end
  endtask

  // Wait in the register domain
  task automatic reg_slot();
    @(posedge reg_clk);
    #(reg_sample_ps * 1ps);
  endtask

  // Leave the register port idle for 0 to most cycles, so that accesses start at any core-clock phase
  task automatic reg_idle(int most);
    repeat (random_below(most + 1)) reg_slot();
  endtask

  // ---------------------------------------------------------------------------
  // Configuration shadow

  logic [11:0] cfg_base [3];
  logic [19:0] cfg_threshold [3];
  logic [27:0] cfg_budget [3];
  logic [15:0] cfg_focal [3];
  logic [11:0] cfg_wave [3];
  logic [9:0] cfg_fixed [3];
  bit cfg_drive_loaded = 1'b0;
  logic [2:0] cfg_lost_mask = '0;
  logic [8:0] drive_pair = '0;
  logic [2:0] drive_colors = '0;
  logic [13:0] mem_address = '0;
  logic [9:0] stage_low = '0;
  logic [9:0] stage_high = '0;
  bit stage_known = 1'b0;
  logic [9:0] drive_table [3][1024];
  bit drive_known [3][256];
  bit status_short = 1'b0;
  bit status_discarded = 1'b0;

  // CLUSTERS_LOST, unknown from the end of the first cell row that loses until the bench knows its cells were judged
  bit status_lost = 1'b0;
  bit lost_unknown = 1'b0;
  bit lost_on_ready = 1'b0;
  logic [2:0] lost_colors = '0;

  // Last complete frame's status, per color
  int status_clusters [3];
  int status_replaced [3];
  int status_dropped [3];
  int status_level [3];
  bit counters_known = 1'b1;

  function automatic void reset_configuration();
    for (int c = 0; c < color_count; c++) begin
      cfg_base[c] = 12'h100;
      cfg_threshold[c] = 20'h04000;
      cfg_budget[c] = 28'h0100000;
      cfg_focal[c] = 16'h0040;
      cfg_wave[c] = 12'h400;
      cfg_fixed[c] = 10'h200;
      status_clusters[c] = 0;
      status_replaced[c] = 0;
      status_dropped[c] = 0;
      status_level[c] = 0;
    end
    cfg_drive_loaded = 1'b0;
    cfg_lost_mask = '0;
    drive_pair = '0;
    drive_colors = '0;
    mem_address = '0;
    stage_known = 1'b0;
    status_short = 1'b0;
    status_discarded = 1'b0;
    status_lost = 1'b0;
    lost_unknown = 1'b0;
    lost_on_ready = 1'b0;
    lost_colors = '0;
    counters_known = 1'b1;
  endfunction

  function automatic void forget_drive_tables();
    for (int c = 0; c < color_count; c++) begin
      for (int w = 0; w < 256; w++) begin
        drive_known[c][w] = 1'b0;
      end
    end
  endfunction

  // Apply an acknowledged write to the shadow
  function automatic void shadow_write(logic [9:0] address, logic [31:0] data);
    int c;
    int offset;
    int word;
    if (address == REG_CONTROL) begin
      cfg_drive_loaded = data[0];
      cfg_lost_mask = data[3:1];
    end else if (address == REG_STATUS) begin
      if (data[0]) status_short = 1'b0;
      if (data[1]) status_discarded = 1'b0;
      if (data[2]) status_lost = 1'b0;
    end else if (address == REG_DRIVE_INDEX) begin
      drive_pair = data[8:0];
      drive_colors = data[18:16];
    end else if (address == REG_DRIVE_DATA) begin
      if (!drive_pair[0]) begin
        stage_low = data[9:0];
        stage_high = data[25:16];
        stage_known = 1'b1;
      end else begin
        word = int'(drive_pair >> 1);
        for (int k = 0; k < color_count; k++) begin
          if (drive_colors[k]) begin
            drive_table[k][4 * word] = stage_low;
            drive_table[k][4 * word + 1] = stage_high;
            drive_table[k][4 * word + 2] = data[9:0];
            drive_table[k][4 * word + 3] = data[25:16];
            drive_known[k][word] = stage_known;
          end
        end
      end
      drive_pair = drive_pair + 9'd1;
    end else if (address == REG_MEM_ADDR) begin
      mem_address = data[13:0];
    end else if (address[9:6] == 4'd0 && address[5:4] != 2'd0) begin
      c = int'(address[5:4]) - 1;
      offset = int'(address[3:0]);
      case (offset)
        OFFSET_BASE: cfg_base[c] = data[11:0];
        OFFSET_THRESHOLD: cfg_threshold[c] = data[19:0];
        OFFSET_BUDGET: cfg_budget[c] = data[27:0];
        OFFSET_FOCAL: cfg_focal[c] = data[15:0];
        OFFSET_WAVE: cfg_wave[c] = data[11:0];
        OFFSET_FIXED: cfg_fixed[c] = data[9:0];
        default: ;
      endcase
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Bank and commit model

  typedef struct {
    logic [2:0][7:0] front_frame;
    logic [2:0] swapped;
    logic [2:0] front_bank;
    bit round_open;
    logic [2:0] round_members;
    bit round_swap;
    logic [2:0] owe;
    int commit_frame;
    int committed_frame;
    int frames;
    int pending_frame;
    longint pending_last;
    longint pending_earliest;
    longint pending_latest;
  } bank_state_t;

  bank_state_t banks;
  bit model_quiet = 1'b0;

  function automatic void reset_banks();
    banks.front_frame = '0;
    banks.swapped = '0;
    banks.front_bank = '0;
    banks.round_open = 1'b0;
    banks.round_members = '0;
    banks.round_swap = 1'b0;
    banks.owe = '0;
    banks.commit_frame = 0;
    banks.committed_frame = 0;
    banks.frames = 0;
    banks.pending_frame = 0;
    banks.pending_last = 0;
    banks.pending_earliest = NEVER;
    banks.pending_latest = NEVER;
  endfunction

  function automatic bit banks_free();
    return banks.commit_frame == 0 && banks.owe == 3'b000
      && !(banks.round_open && banks.round_swap && banks.round_members != 3'b111);
  endfunction

  // Take the pending frame as committed
  function automatic void commit_pending();
    banks.commit_frame = banks.pending_frame;
    banks.committed_frame = banks.pending_frame;
    banks.frames = banks.frames + 1;
    banks.pending_frame = 0;
    banks.pending_earliest = NEVER;
    banks.pending_latest = NEVER;
    if (!model_quiet) $display("  model: frame %0d committed (commit %0d)", banks.committed_frame, banks.frames);
  endfunction

  // Commit whatever must have been committed by this edge
  function automatic void settle_commit(longint now);
    if (banks.pending_frame != 0 && banks_free() && banks.pending_latest != NEVER && now > banks.pending_latest) begin
      commit_pending();
    end
  endfunction

  // Whether the pending frame was committed before a line 0 decided: 0 no, 1 yes, 2 either
  function automatic int commit_outcome(int c, longint accepted, longint first_word);
    if (banks.pending_frame == 0 || !banks_free()) return 0;
    if (banks.round_open && !banks.round_members[c]) return 0;
    if (first_word < banks.pending_earliest) return 0;
    if (banks.pending_latest != NEVER && accepted > banks.pending_latest) return 1;
    return 2;
  endfunction

  // Apply a line 0 decision of color c
  function automatic void apply_line0(int c, bit commit_first, longint accepted);
    bit swap;
    string action;
    if (commit_first) begin
      commit_pending();
    end
    swap = banks.owe[c];
    banks.owe[c] = 1'b0;
    if (banks.round_open && !banks.round_members[c]) begin
      banks.round_members[c] = 1'b1;
      swap = swap | banks.round_swap;
      if (banks.round_members == 3'b111) begin
        banks.round_open = 1'b0;
      end
    end else begin
      if (banks.round_open && banks.round_swap) begin
        banks.owe = banks.owe | ~banks.round_members;
      end
      banks.round_open = 1'b1;
      banks.round_members = '0;
      banks.round_members[c] = 1'b1;
      banks.round_swap = banks.commit_frame != 0;
      banks.commit_frame = 0;
      swap = swap | banks.round_swap;
    end
    if (swap) begin
      banks.front_frame[c] = 8'(banks.committed_frame);
      banks.front_bank[c] = ~banks.front_bank[c];
      banks.swapped[c] = 1'b1;
    end
    action = swap ? "swaps" : "keeps its banks";
    if (!model_quiet) $display("  model: %s line 0 %s, shows frame %0d", color_name(c), action,
             banks.swapped[c] ? int'(banks.front_frame[c]) : 0);
    if (banks.pending_frame != 0 && banks.pending_earliest == NEVER && banks_free()) begin
      banks.pending_earliest = (accepted > banks.pending_last ? accepted : banks.pending_last) + 128;
    end
  endfunction

  // A frame's last pixel arrived
  function automatic void frame_complete(int frame, longint last_edge);
    settle_commit(last_edge);
    if (banks.pending_frame != 0) begin
      fail("bench: a frame completed while the previous one was still pending");
    end
    banks.pending_frame = frame;
    banks.pending_last = last_edge;
    banks.pending_earliest = banks_free() ? last_edge + 128 : NEVER;
    banks.pending_latest = NEVER;
  endfunction

  // ---------------------------------------------------------------------------
  // Frames: test cases and synthetic pictures

  int frame_source [FRAME_SLOTS];
  int rectangle_count [FRAME_SLOTS];
  int rectangle_x0 [FRAME_SLOTS][RECTANGLES];
  int rectangle_y0 [FRAME_SLOTS][RECTANGLES];
  int rectangle_x1 [FRAME_SLOTS][RECTANGLES];
  int rectangle_y1 [FRAME_SLOTS][RECTANGLES];
  logic [35:0] rectangle_value [FRAME_SLOTS][RECTANGLES];
  logic [35:0] frame_background [FRAME_SLOTS];
  bit frame_ramp [FRAME_SLOTS];

  // Results of a synthetic frame
  logic [7:0] result_tile [FRAME_SLOTS][3][TILES];
  logic [11:0] result_tx [FRAME_SLOTS][3][256];
  logic [10:0] result_ty [FRAME_SLOTS][3][256];
  logic [15:0] result_focal [FRAME_SLOTS][3][256];
  logic [127:0] result_cluster [FRAME_SLOTS][3][256];
  int result_clusters [FRAME_SLOTS][3];
  int result_replaced [FRAME_SLOTS][3];
  int result_dropped [FRAME_SLOTS][3];
  int result_level [FRAME_SLOTS][3];
  int result_row_replaced [FRAME_SLOTS][3][16];
  int result_row_dropped [FRAME_SLOTS][3][16];
  int result_first_loss_row [FRAME_SLOTS];

  // Test case files
  string case_name = "";
  logic [36:0] case_frame [PIXELS];
  int case_pixel_count = 0;
  int case_first_loss_row = -1;
  logic [2:0] case_loss_colors = '0;
  int case_replaced_total = 0;
  logic [43:0] case_regs [2048];
  int case_reg_count = 0;
  logic [11:0] case_lines [CASE_LINES];
  int case_line_count = 0;
  logic [19:0] case_expect_r [CASE_LINES * WORDS];
  logic [19:0] case_expect_g [CASE_LINES * WORDS];
  logic [19:0] case_expect_b [CASE_LINES * WORDS];
  logic [43:0] case_status [32];
  int case_status_count = 0;
  logic [127:0] case_clusters_r [16];
  logic [127:0] case_clusters_g [16];
  logic [127:0] case_clusters_b [16];
  logic [127:0] case_tilemap_r [128];
  logic [127:0] case_tilemap_g [128];
  logic [127:0] case_tilemap_b [128];
  logic [63:0] case_lens_r [17];
  logic [63:0] case_lens_g [17];
  logic [63:0] case_lens_b [17];

  function automatic logic [19:0] case_expect(int c, int index);
    if (c == 0) return case_expect_r[index];
    if (c == 1) return case_expect_g[index];
    return case_expect_b[index];
  endfunction

  function automatic logic [127:0] case_tilemap(int c, int word);
    if (c == 0) return case_tilemap_r[word];
    if (c == 1) return case_tilemap_g[word];
    return case_tilemap_b[word];
  endfunction

  function automatic logic [63:0] case_lens(int c, int entry);
    if (c == 0) return case_lens_r[entry];
    if (c == 1) return case_lens_g[entry];
    return case_lens_b[entry];
  endfunction

  function automatic logic [127:0] case_cluster(int c, int entry);
    if (c == 0) return case_clusters_r[entry];
    if (c == 1) return case_clusters_g[entry];
    return case_clusters_b[entry];
  endfunction

  // Read a case's register writes, pixels and status values
  task automatic read_case_frame(string name);
    string folder;
    folder = {"tests/cases/", name, "/"};
    case_name = name;
    for (int i = 0; i < 2048; i++) case_regs[i] = '1;
    for (int i = 0; i < 32; i++) case_status[i] = '1;
    for (int i = 0; i < PIXELS; i++) case_frame[i] = '1;
    $readmemh({folder, "regs.hex"}, case_regs);
    $readmemh({folder, "frame.hex"}, case_frame);
    $readmemh({folder, "status.hex"}, case_status);
    case_reg_count = 0;
    while (case_reg_count < 2048 && case_regs[case_reg_count][43:40] == 4'h0) case_reg_count++;
    case_pixel_count = 0;
    while (case_pixel_count < PIXELS && case_frame[case_pixel_count][36] == 1'b0) case_pixel_count++;
    case_status_count = 0;
    while (case_status_count < 32 && case_status[case_status_count][43:40] == 4'h0) case_status_count++;

    // A frame that replaces or drops a cell loses it no earlier than at the end of cell row 7, the 256th cell
    case_first_loss_row = -1;
    case_loss_colors = '0;
    case_replaced_total = 0;
    for (int i = 0; i < case_status_count; i++) begin
      if (case_status[i][41:36] != 6'd0 && case_status[i][35:32] == 4'(OFFSET_REPLACED)) begin
        case_replaced_total += int'(case_status[i][15:0]);
      end
      if (case_status[i][41:36] != 6'd0 && (case_status[i][35:32] == 4'(OFFSET_REPLACED)
          || case_status[i][35:32] == 4'(OFFSET_DROPPED)) && case_status[i][15:0] != 16'd0) begin
        case_first_loss_row = 7;
        case_loss_colors[int'(case_status[i][37:36]) - 1] = 1'b1;
      end
      if (case_status[i][41:32] == REG_STATUS && case_status[i][2]) case_first_loss_row = 7;
    end
  endtask

  // Read one test case folder
  task automatic load_case(string name);
    string folder;
    folder = {"tests/cases/", name, "/"};
    read_case_frame(name);
    for (int i = 0; i < CASE_LINES; i++) case_lines[i] = '1;
    for (int i = 0; i < 16; i++) begin
      case_clusters_r[i] = '1;
      case_clusters_g[i] = '1;
      case_clusters_b[i] = '1;
    end
    $readmemh({folder, "lines.hex"}, case_lines);
    $readmemh({folder, "expect_r.hex"}, case_expect_r);
    $readmemh({folder, "expect_g.hex"}, case_expect_g);
    $readmemh({folder, "expect_b.hex"}, case_expect_b);
    $readmemh({folder, "clusters_r.hex"}, case_clusters_r);
    $readmemh({folder, "clusters_g.hex"}, case_clusters_g);
    $readmemh({folder, "clusters_b.hex"}, case_clusters_b);
    $readmemh({folder, "tilemap_r.hex"}, case_tilemap_r);
    $readmemh({folder, "tilemap_g.hex"}, case_tilemap_g);
    $readmemh({folder, "tilemap_b.hex"}, case_tilemap_b);
    $readmemh({folder, "lens_r.hex"}, case_lens_r);
    $readmemh({folder, "lens_g.hex"}, case_lens_g);
    $readmemh({folder, "lens_b.hex"}, case_lens_b);
    case_line_count = 0;
    while (case_line_count < CASE_LINES && case_lines[case_line_count][11] == 1'b0) case_line_count++;
    $display("case %s: %0d register writes, %0d lines, %0d status values", name, case_reg_count,
             case_line_count, case_status_count);
    if (case_line_count == 0 || case_lines[0] != 12'd0) begin
      fail("bench: the case's first line is not 0");
    end
    if (case_pixel_count != PIXELS) begin
      fail($sformatf("bench: case %s has %0d pixels, not a whole frame", name, case_pixel_count));
    end
  endtask

  // Read a case that holds only the first cell rows of a frame and the counters after them
  task automatic load_partial_case(string name);
    read_case_frame(name);
    case_line_count = 0;
    $display("case %s: %0d register writes, %0d pixels, %0d status values", name, case_reg_count,
             case_pixel_count, case_status_count);
    if (case_pixel_count == 0 || case_pixel_count % 8192 != 0 || case_pixel_count >= PIXELS) begin
      fail($sformatf("bench: case %s has %0d pixels, not whole cell rows of a frame", name, case_pixel_count));
    end
  endtask

  // Cell row in which a frame first replaces or drops a cell, or -1
  function automatic int first_loss_row(int frame);
    if (frame_source[frame] == SOURCE_CASE) return case_first_loss_row;
    return result_first_loss_row[frame];
  endfunction

  // Colors that replace or drop a cell anywhere in a frame
  function automatic logic [2:0] frame_loss_colors(int frame);
    logic [2:0] colors;
    if (frame_source[frame] == SOURCE_CASE) return case_loss_colors;
    for (int c = 0; c < 3; c++) colors[c] = result_replaced[frame][c] + result_dropped[frame][c] > 0;
    return colors;
  endfunction

  // Pixel of a synthetic frame
  function automatic logic [35:0] synthetic_pixel(int frame, int x, int y);
    logic [35:0] value;
    int cell_number;
    value = frame_background[frame];

    // Rising demands in red, equal ones in green and falling ones in blue, cell by cell
    if (frame_ramp[frame]) begin
      cell_number = (y / 16) * 32 + x / 16;
      value = {12'(12'h200 + 6 * cell_number), 12'h600, 12'(12'hDFA - 6 * cell_number)};
    end
    for (int i = 0; i < rectangle_count[frame]; i++) begin
      if (x >= rectangle_x0[frame][i] && x < rectangle_x1[frame][i]
          && y >= rectangle_y0[frame][i] && y < rectangle_y1[frame][i]) begin
        value = rectangle_value[frame][i];
      end
    end
    return value;
  endfunction

  function automatic void clear_frame(int frame, logic [35:0] background);
    frame_source[frame] = SOURCE_SYNTHETIC;
    frame_ramp[frame] = 1'b0;
    rectangle_count[frame] = 0;
    frame_background[frame] = background;
  endfunction

  function automatic void add_rectangle(int frame, int x0, int y0, int x1, int y1, logic [35:0] value);
    int i;
    i = rectangle_count[frame];
    rectangle_x0[frame][i] = x0;
    rectangle_y0[frame][i] = y0;
    rectangle_x1[frame][i] = x1;
    rectangle_y1[frame][i] = y1;
    rectangle_value[frame][i] = value;
    rectangle_count[frame] = i + 1;
  endfunction

  // Cell sums and cluster list of the frame being built
  longint cell_sum [CELLS];
  longint cell_mx [CELLS];
  longint cell_my [CELLS];
  int list_cell [256];
  longint list_demand [256];
  longint list_alloc [256];

  // Compute a synthetic frame's clusters, tiles and lens elements from the configuration
  function automatic void compute_synthetic(int frame);
    logic [35:0] pixel;
    longint component;
    longint excess;
    int cell_number;
    int n;
    int replaced;
    int dropped;
    int smallest;
    longint total;
    longint budget;
    longint level;
    longint trial;
    longint partial;
    longint prefix;
    longint allocated;
    int start;
    int finish;
    longint qx;
    longint qy;
    result_first_loss_row[frame] = -1;
    for (int c = 0; c < color_count; c++) begin
      for (int i = 0; i < CELLS; i++) begin
        cell_sum[i] = 0;
        cell_mx[i] = 0;
        cell_my[i] = 0;
      end
      for (int y = 0; y < 256; y++) begin
        for (int x = 0; x < 512; x++) begin
          pixel = synthetic_pixel(frame, x, y);
          component = longint'(pixel[35 - 12 * c -: 12]);
          excess = component > longint'(cfg_base[c]) ? component - longint'(cfg_base[c]) : 0;
          cell_number = (y / 16) * 32 + x / 16;
          cell_sum[cell_number] += excess;
          cell_mx[cell_number] += excess * ((x % 16) / 2);
          cell_my[cell_number] += excess * ((y % 16) / 2);
        end
      end

      // Cluster list
      n = 0;
      replaced = 0;
      dropped = 0;
      for (int i = 0; i < CELLS; i++) begin
        if (cell_sum[i] > longint'(cfg_threshold[c])) begin
          if (n < LIST_SIZE) begin
            list_cell[n] = i;
            list_demand[n] = cell_sum[i];
            n++;
          end else begin
            smallest = 0;
            for (int k = 1; k < LIST_SIZE; k++) begin
              if (list_demand[k] < list_demand[smallest]) smallest = k;
            end
            if (cell_sum[i] > list_demand[smallest]) begin
              list_cell[smallest] = i;
              list_demand[smallest] = cell_sum[i];
              if (replaced < 16'hFFFF) replaced++;
            end else begin
              if (dropped < 16'hFFFF) dropped++;
            end
          end
        end

        // Keep the counts after each cell row
        if (i % 32 == 31) begin
          result_row_replaced[frame][c][i / 32] = replaced;
          result_row_dropped[frame][c][i / 32] = dropped;
          if (replaced + dropped > 0 && (result_first_loss_row[frame] < 0 || i / 32 < result_first_loss_row[frame])) begin
            result_first_loss_row[frame] = i / 32;
          end
        end
      end

      // Water level
      total = 0;
      for (int i = 0; i < n; i++) total += list_demand[i];
      budget = longint'(cfg_budget[c]);
      if (total <= budget) begin
        level = 64'hFFFFF;
      end else begin
        level = 0;
        for (int b = 19; b >= 0; b--) begin
          trial = level | (64'd1 << b);
          partial = 0;
          for (int i = 0; i < n; i++) partial += list_demand[i] < trial ? list_demand[i] : trial;
          if (partial <= budget) level = trial;
        end
      end
      allocated = 0;
      for (int i = 0; i < n; i++) begin
        list_alloc[i] = list_demand[i] < level ? list_demand[i] : level;
        allocated += list_alloc[i];
      end

      // Tile runs
      for (int t = 0; t < TILES; t++) result_tile[frame][c][t] = 8'(FLAT);
      if (n > 0 && allocated > 0) begin
        prefix = 0;
        start = 0;
        for (int i = 0; i < n; i++) begin
          prefix += list_alloc[i];
          finish = int'((prefix * 2048) / budget);
          for (int t = start; t < finish; t++) result_tile[frame][c][t] = 8'(i);
          start = finish;
        end
      end

      // Lens elements and list words
      for (int i = 0; i < 256; i++) begin
        result_tx[frame][c][i] = '0;
        result_ty[frame][c][i] = '0;
        result_focal[frame][c][i] = '0;
        result_cluster[frame][c][i] = '0;
      end
      for (int i = 0; i < n; i++) begin
        cell_number = list_cell[i];
        qx = (16 * cell_mx[cell_number]) / cell_sum[cell_number];
        qy = (16 * cell_my[cell_number]) / cell_sum[cell_number];
        result_tx[frame][c][i] = 12'(128 * (cell_number % 32) + qx + 4);
        result_ty[frame][c][i] = 11'(128 * (cell_number / 32) + qy + 4);
        result_focal[frame][c][i] = cfg_focal[c];
        result_cluster[frame][c][i][19:0] = 20'(cell_sum[cell_number]);
        result_cluster[frame][c][i][41:20] = 22'(cell_mx[cell_number]);
        result_cluster[frame][c][i][63:42] = 22'(cell_my[cell_number]);
        result_cluster[frame][c][i][68:64] = 5'(cell_number % 32);
        result_cluster[frame][c][i][72:69] = 4'(cell_number / 32);
        result_cluster[frame][c][i][99:80] = 20'(list_alloc[i]);
      end
      result_clusters[frame][c] = n;
      result_replaced[frame][c] = replaced;
      result_dropped[frame][c] = dropped;
      result_level[frame][c] = int'(level);
      $display("  frame %0d %s: %0d clusters, level 0x%05h, tiles of cluster 0 end at %0d", frame, color_name(c), n,
               level, n > 0 ? int'((list_alloc[0] * 2048) / budget) : 0);
    end
  endfunction

  int build_frame = 0;

  task automatic build_service();
    forever begin
      wait (build_frame != 0);
      compute_synthetic(build_frame);
      build_frame = 0;
    end
  endtask

  task automatic build_synthetic(int frame);
    build_frame = frame;
    wait (build_frame == 0);
  endtask

  // ---------------------------------------------------------------------------
  // Expected line content

  logic [19:0] expect_words [3][WORDS];
  logic [19:0] alternate_words [3][WORDS];
  logic [19:0] fill_words [WORDS];
  string fill_source = "";

  // Drive code of a modulator pixel of a synthetic frame
  bit code_unknown = 1'b0;

  function automatic logic [9:0] synthetic_code(int frame, int c, int u, int v);
    int tile;
    int k;
    longint scaled;
    longint dx;
    longint dy;
    longint phase;
    int entry;
    tile = 64 * (v / 64) + u / 64;
    k = int'(result_tile[frame][c][tile]);
    scaled = (longint'(result_focal[frame][c][k]) * longint'(cfg_wave[c])) >> 10;
    dx = longint'(u) - longint'(result_tx[frame][c][k]);
    dy = longint'(v) - longint'(result_ty[frame][c][k]);
    phase = (scaled * (dx * dx + dy * dy)) & 64'h3FF_FFFF;
    entry = int'(phase >> 16);
    if (!drive_known[c][entry / 4]) code_unknown = 1'b1;
    return drive_table[c][entry];
  endfunction

  // Fill fill_words with the words of line v as color c shows it now
  function automatic void fill_line(int c, int v);
    int frame;
    int position;
    code_unknown = 1'b0;
    frame = int'(banks.front_frame[c]);
    if (!banks.swapped[c] || !cfg_drive_loaded) begin
      fill_source = $sformatf("fixed code 0x%03h", cfg_fixed[c]);
      for (int m = 0; m < WORDS; m++) fill_words[m] = {cfg_fixed[c], cfg_fixed[c]};
    end else if (frame_source[frame] == SOURCE_CASE) begin
      position = -1;
      for (int j = 0; j < case_line_count; j++) begin
        if (int'(case_lines[j]) == v && position < 0) position = j;
      end
      if (position < 0) begin
        fail($sformatf("bench: line %0d of case %s has no expected words", v, case_name));
        position = 0;
      end
      fill_source = $sformatf("case %s line %0d", case_name, v);
      for (int m = 0; m < WORDS; m++) fill_words[m] = case_expect(c, position * WORDS + m);
    end else begin
      fill_source = $sformatf("frame %0d line %0d", frame, v);
      for (int m = 0; m < WORDS; m++) begin
        for (int g = 0; g < generator_count; g++) fill_words[m][10 * g +: 10] = synthetic_code(frame, c, 2 * m + g, v);
      end
      if (code_unknown) fail("bench: a drive table entry in use was never loaded");
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Core-domain engine: luminance, line requests and phase streams

  bit core_reset_active = 1'b1;
  longint core_reset_start = 0;

  // The power-up reset starts from an unknown state, so its first four edges are not checked
  longint reset_check_edge = 4;

  // Whether the last engine step decided the transfers at the coming edge
  bit engine_decided = 1'b0;

  // Luminance job
  bit lum_job_active = 1'b0;
  int lum_job_frame = 0;
  int lum_job_first = 0;
  int lum_job_count = 0;
  bit lum_job_sof = 1'b0;
  int lum_job_sent = 0;
  int lum_idle_percent = 0;
  bit lum_holding = 1'b0;
  int lum_stalls = 0;
  longint lum_transfer_edge = 0;

  // Stream model
  bit stream_open = 1'b0;
  int stream_count = 0;
  int open_frame = 0;
  int lum_watch = 0;
  longint lum_complete_edge = 0;
  longint lum_rise_edge = 0;
  int allocation_cycles = 1000;
  longint frame_last_edge = 0;
  int frames_completed = 0;

  // Requests waiting to be presented
  logic [10:0] request_fifo [3][REQUEST_SLOTS];
  int request_head [3];
  int request_tail [3];
  bit request_holding [3];
  int request_gap_percent [3];

  // Requests accepted, first word not yet seen
  logic [10:0] accepted_index [3][ACCEPT_SLOTS];
  longint accepted_edge [3][ACCEPT_SLOTS];
  bit accepted_idle [3][ACCEPT_SLOTS];
  int accepted_head [3];
  int accepted_tail [3];
  int outstanding [3];

  // Output checking
  int ready_mode [3];
  int ready_percent [3];
  int stall_left [3];
  bit hold_valid [3];
  logic [19:0] hold_data [3];
  bit line_active [3];
  int word_index [3];
  int active_line [3];
  int line_mismatches [3];
  string line_source [3];
  bit expect_follow [3];
  bit bubble_check [3];
  int lines_done [3];
  longint line_first_edge [3];
  longint line_last_edge [3];
  int max_latency = 0;
  int latency_samples = 0;
  int latency_limit = 16;

  function automatic int request_count(int c);
    return request_tail[c] - request_head[c];
  endfunction

  function automatic int accepted_count(int c);
    return accepted_tail[c] - accepted_head[c];
  endfunction

  function automatic void request_line(int c, int index);
    if (request_count(c) >= REQUEST_SLOTS) begin
      fail("bench: request queue full");
      return;
    end
    request_fifo[c][request_tail[c] % REQUEST_SLOTS] = 11'(index);
    request_tail[c]++;
  endfunction

  function automatic void request_all(int index);
    for (int c = 0; c < color_count; c++) request_line(c, index);
  endfunction

  // Record a line request taken at the given edge
  function automatic void accept_request(int c, longint accept_edge);
    int slot;
    slot = accepted_tail[c] % ACCEPT_SLOTS;
    accepted_index[c][slot] = line_index[c];
    accepted_edge[c][slot] = accept_edge;
    accepted_idle[c][slot] = outstanding[c] == 0 && ready_mode[c] == READY_ALWAYS;
    accepted_tail[c]++;
    outstanding[c]++;
    request_head[c]++;
    request_holding[c] = 1'b0;
    if (accepted_count(c) > 2) begin
      fail($sformatf("%s accepted a request while another one was already waiting", color_name(c)));
    end
  endfunction

  // Drop every line in flight at a core reset
  function automatic void flush_lines();
    for (int c = 0; c < color_count; c++) begin
      request_head[c] = 0;
      request_tail[c] = 0;
      request_holding[c] = 1'b0;
      accepted_head[c] = 0;
      accepted_tail[c] = 0;
      outstanding[c] = 0;
      hold_valid[c] = 1'b0;
      line_active[c] = 1'b0;
      expect_follow[c] = 1'b0;
      line_valid[c] = 1'b0;
    end
  endfunction

  function automatic void reset_engine();
    for (int c = 0; c < color_count; c++) begin
      request_gap_percent[c] = 0;
      ready_mode[c] = READY_ALWAYS;
      ready_percent[c] = 100;
      stall_left[c] = 0;
      bubble_check[c] = 1'b1;
      lines_done[c] = 0;
      word_index[c] = 0;
      active_line[c] = 0;
      line_mismatches[c] = 0;
      line_first_edge[c] = 0;
      line_last_edge[c] = 0;
    end
    flush_lines();
  endfunction

  // Model one luminance transfer
  function automatic void lum_transfer(bit sof, longint transfer_edge);
    if (sof) begin
      if (stream_open && stream_count < PIXELS) begin
        status_short = 1'b1;
        $display("  model: frame cut short after %0d pixels", stream_count);
      end
      stream_open = 1'b1;
      stream_count = 0;
      open_frame = lum_job_frame;
      counters_known = 1'b0;
    end else if (!stream_open) begin
      status_discarded = 1'b1;
      return;
    end
    stream_count++;

    // Cells of this row and later ones may set CLUSTERS_LOST from now on
    if (first_loss_row(open_frame) >= 0 && stream_count == 8192 * (first_loss_row(open_frame) + 1)) begin
      lost_unknown = 1'b1;
    end
    if (stream_count == PIXELS) begin
      stream_open = 1'b0;
      lost_on_ready = first_loss_row(open_frame) >= 0;
      lost_colors = frame_loss_colors(open_frame);
      frame_last_edge = transfer_edge;
      frames_completed++;
      lum_watch = 1;
      lum_complete_edge = transfer_edge;
      $display("frame %0d complete at cycle %0d", open_frame, transfer_edge);
      frame_complete(open_frame, transfer_edge);
      for (int c = 0; c < color_count; c++) begin
        if (frame_source[open_frame] == SOURCE_SYNTHETIC) begin
          status_clusters[c] = result_clusters[open_frame][c];
          status_replaced[c] = result_replaced[open_frame][c];
          status_dropped[c] = result_dropped[open_frame][c];
          status_level[c] = result_level[open_frame][c];
          counters_known = 1'b1;
        end
      end
    end
  endfunction

  function automatic logic [35:0] job_pixel(int index);
    if (frame_source[lum_job_frame] == SOURCE_CASE) return case_frame[index][35:0];
    return synthetic_pixel(lum_job_frame, index % 512, index / 512);
  endfunction

  // Drive the luminance input for one cycle
  function automatic void lum_step(longint now);
    bit present;
    present = lum_holding;
    if (!lum_holding) begin
      lum_sof = 1'b0;
      if (lum_job_active && lum_job_sent < lum_job_count) begin
        if (lum_idle_percent == 0 || random_below(100) >= lum_idle_percent) begin
          present = 1'b1;
          lum_data = job_pixel(lum_job_first + lum_job_sent);
          lum_sof = lum_job_sof && lum_job_sent == 0;
        end
      end
    end
    lum_valid = present;
    if (present && lum_ready !== 1'b1 && stream_open) lum_stalls++;
    if (present && lum_ready === 1'b1 && !core_reset_active) begin
      last_activity = now;
      lum_transfer_edge = now + 1;
      lum_transfer(lum_sof, now + 1);
      lum_job_sent++;
      lum_holding = 1'b0;
      if (lum_job_sent >= lum_job_count) lum_job_active = 1'b0;
    end else begin
      lum_holding = present;
    end
  endfunction

  // Present line requests for one cycle
  function automatic void request_step(int c, longint now);
    bit present;
    present = request_holding[c];
    if (!present && request_count(c) > 0) begin
      if (request_gap_percent[c] == 0 || random_below(100) >= request_gap_percent[c]) begin
        present = 1'b1;
        line_index[c] = request_fifo[c][request_head[c] % REQUEST_SLOTS];
      end
    end
    line_valid[c] = present;
    if (present && line_ready[c] === 1'b1 && !core_reset_active) begin
      accept_request(c, now + 1);
    end else begin
      request_holding[c] = present;
    end
  endfunction

  // Present the waiting requests and the next pixel at once, between two engine steps
  function automatic void present_now();
    for (int c = 0; c < color_count; c++) begin
      if (!request_holding[c] && request_count(c) > 0) begin
        line_index[c] = request_fifo[c][request_head[c] % REQUEST_SLOTS];
        line_valid[c] = 1'b1;
        request_holding[c] = 1'b1;
      end
    end
    if (!lum_holding && lum_job_active && lum_job_sent < lum_job_count) begin
      lum_data = job_pixel(lum_job_first + lum_job_sent);
      lum_sof = lum_job_sof && lum_job_sent == 0;
      lum_valid = 1'b1;
      lum_holding = 1'b1;
    end
  endfunction

  // Begin checking a line at its first word
  function automatic void start_line(int c, logic [19:0] first, longint first_edge);
    int slot;
    int index;
    longint accepted;
    int outcome;
    int options;
    int latency;
    bank_state_t state_before;
    bank_state_t without_commit;
    string other_source;
    slot = accepted_head[c] % ACCEPT_SLOTS;
    index = int'(accepted_index[c][slot]);
    accepted = accepted_edge[c][slot];
    accepted_head[c]++;
    latency = int'(first_edge - accepted);
    if (accepted_idle[c][slot] && ready_mode[c] == READY_ALWAYS) begin
      latency_samples++;
      if (latency > max_latency) max_latency = latency;
      if (latency > latency_limit) begin
        fail($sformatf("%s line %0d: first word %0d cycles after the request, limit %0d", color_name(c), index,
                       latency, latency_limit));
      end
    end
    // A line 0 decision that the commit timing leaves open is tried both ways
    outcome = index == 0 ? commit_outcome(c, accepted, first_edge) : 0;
    options = outcome == 2 ? 2 : 1;
    state_before = banks;
    model_quiet = options == 2;
    for (int option = 0; option < options; option++) begin
      banks = state_before;
      if (index == 0) apply_line0(c, options == 2 ? option == 1 : outcome == 1, accepted);
      fill_line(c, index);
      if (option == 0) begin
        for (int m = 0; m < WORDS; m++) expect_words[c][m] = fill_words[m];
        line_source[c] = fill_source;
        without_commit = banks;
      end else begin
        for (int m = 0; m < WORDS; m++) alternate_words[c][m] = fill_words[m];
        other_source = fill_source;
      end
    end
    model_quiet = 1'b0;
    if (options == 2) begin
      if (first === expect_words[c][0] && first === alternate_words[c][0]) begin
        fail("bench: both outcomes of a line 0 decision start with the same word");
      end else if (first === expect_words[c][0]) begin
        banks = without_commit;
        $display("  model: %s line 0 decided before the commit, shows frame %0d", color_name(c),
                 banks.swapped[c] ? int'(banks.front_frame[c]) : 0);
      end else begin
        for (int m = 0; m < WORDS; m++) expect_words[c][m] = alternate_words[c][m];
        line_source[c] = other_source;
        $display("  model: %s line 0 decided after the commit, which it takes (commit %0d)", color_name(c),
                 banks.frames);
      end
    end
    active_line[c] = index;
    line_active[c] = 1'b1;
    word_index[c] = 0;
    line_mismatches[c] = 0;
    line_first_edge[c] = first_edge;
  endfunction

  // Check one transferred phase word
  function automatic void take_word(int c, logic [19:0] data, longint transfer_edge);
    int slot;
    if (!line_active[c]) begin
      if (accepted_count(c) == 0) begin
        fail($sformatf("%s sent a phase word 0x%05h with no line requested", color_name(c), data));
        return;
      end
      start_line(c, data, transfer_edge);
    end
    if (data !== expect_words[c][word_index[c]]) begin
      if (line_mismatches[c] == 0) begin
        fail($sformatf("%s line %0d word %0d: got 0x%05h, expected 0x%05h (%s)", color_name(c), active_line[c],
                       word_index[c], data, expect_words[c][word_index[c]], line_source[c]));
      end
      line_mismatches[c]++;
    end
    word_index[c]++;
    if (word_index[c] == WORDS) begin
      if (line_mismatches[c] > 1) begin
        $display("  %s line %0d: %0d words differ in all", color_name(c), active_line[c], line_mismatches[c]);
      end
      line_active[c] = 1'b0;
      outstanding[c]--;
      lines_done[c]++;
      line_last_edge[c] = transfer_edge;
      slot = accepted_head[c] % ACCEPT_SLOTS;
      expect_follow[c] = accepted_count(c) > 0 && accepted_edge[c][slot] + 64 <= transfer_edge;
    end
  endfunction

  function automatic bit choose_ready(int c);
    if (ready_mode[c] == READY_ALWAYS) return 1'b1;
    if (stall_left[c] > 0) begin
      stall_left[c]--;
      return 1'b0;
    end
    if (random_below(200) == 0) begin
      stall_left[c] = 10 + random_below(60);
      return 1'b0;
    end
    return random_below(100) < ready_percent[c];
  endfunction

  // Take and check the phase stream of one color for one cycle
  function automatic void phase_step(int c, longint now);
    logic valid;
    logic [19:0] data;
    bit ready;
    bit follow;
    valid = phase_valid[c];
    data = phase_data[c];
    follow = expect_follow[c];
    expect_follow[c] = 1'b0;
    if (core_reset_active) begin
      phase_ready[c] = choose_ready(c);
      hold_valid[c] = 1'b0;
      return;
    end
    if (hold_valid[c]) begin
      if (valid !== 1'b1) begin
        fail($sformatf("%s phase_valid fell before its word was taken", color_name(c)));
      end else if (data !== hold_data[c]) begin
        fail($sformatf("%s phase data changed before the word was taken", color_name(c)));
      end
    end
    ready = choose_ready(c);
    phase_ready[c] = ready;
    if (valid === 1'b1 && ready) begin
      last_activity = now;
      take_word(c, data, now + 1);
      hold_valid[c] = 1'b0;
    end else begin
      hold_valid[c] = valid === 1'b1;
      hold_data[c] = data;
      if (valid !== 1'b1 && bubble_check[c] && ready_mode[c] == READY_ALWAYS) begin
        if (line_active[c]) begin
          fail($sformatf("%s line %0d: no word at cycle %0d, after word %0d", color_name(c), active_line[c],
                         now + 1, word_index[c]));
        end else if (follow) begin
          fail($sformatf("%s: gap after line %0d although the next request was waiting", color_name(c),
                         active_line[c]));
        end
      end
    end
  endfunction

  // Watch resets, unknown outputs and the luminance handshake after a frame
  function automatic void core_monitor(longint now);
    if (now > watchdog_edges) begin
      fail($sformatf("watchdog: run %s still going after %0d cycles", test_name, now));
      finish_fail();
    end
    if (now > last_activity + 300000) begin
      fail($sformatf("watchdog: nothing moved for 300000 cycles (%0d lines and %0d pixels waiting)", lines_pending(),
                     lum_job_active ? lum_job_count - lum_job_sent : 0));
      finish_fail();
    end
    if (core_reset_active) return;
    if ($isunknown({lum_ready, line_ready, phase_valid})) begin
      fail("a stream handshake output is unknown");
    end
    if (lum_watch == 1 && now >= lum_complete_edge + 1) begin
      if (lum_ready === 1'b1) fail("lum_ready still high a cycle after the frame's last pixel");
      lum_watch = 2;
    end else if (lum_watch == 2 && lum_ready === 1'b1) begin
      lum_watch = 0;
      last_activity = now;
      lum_rise_edge = now;
      allocation_cycles = int'(now - lum_complete_edge);
      $display("lum_ready high again %0d cycles after the frame's last pixel", now - lum_complete_edge);
      if (now < lum_complete_edge + 128) begin
        fail("lum_ready rose before the tile map could have been written");
      end
      if (banks.pending_frame != 0) banks.pending_latest = now + 4;

      // The detector has judged every cell of the frame before its allocation ends, and the bench leaves
      // LOST_MASK unchanged until then
      if (lost_on_ready) begin
        if (|(lost_colors & ~cfg_lost_mask)) status_lost = 1'b1;
        lost_unknown = 1'b0;
        lost_on_ready = 1'b0;
      end
    end
  endfunction

  // Check the stream outputs just before a clk edge. The core reset asserts asynchronously, so rst_n can fall
  // after the engine's sample and the outputs must already be low at the next edge.
  function automatic void clk_edge_step();
    longint next_edge;
    next_edge = edge_count + 1;
    if (rst_n === 1'b0 && scan_mode === 1'b0 && edge_count >= reset_check_edge) begin
      if (lum_ready !== 1'b0 || line_ready !== 3'b000 || phase_valid !== 3'b000) begin
        fail($sformatf("clk edge %0d of the core reset: lum_ready %b, line_*_ready %b, phase_*_valid %b, %s",
                       next_edge - core_reset_start, lum_ready, line_ready, phase_valid, "all must be low"));
      end
    end
    if (engine_decided) return;

    // Take what the engine did not decide on, as a drive block would
    for (int c = 0; c < color_count; c++) begin
      if (line_valid[c] === 1'b1 && line_ready[c] === 1'b1) begin
        $display("  %s took line request %0d at cycle %0d, in the core reset", color_name(c), line_index[c],
                 next_edge);
        accept_request(c, next_edge);
      end
    end
    if (lum_valid === 1'b1 && lum_ready === 1'b1) begin
      $display("  pixel %0d of the job taken at cycle %0d, in the core reset", lum_job_sent, next_edge);
      lum_job_sent++;
      lum_holding = 1'b0;
      if (lum_job_sent >= lum_job_count) lum_job_active = 1'b0;
    end
  endfunction

  function automatic void engine_step();
    longint now;
    now = edge_count;
    engine_decided = !core_reset_active;
    core_monitor(now);
    lum_step(now);
    for (int c = 0; c < color_count; c++) begin
      request_step(c, now);
      phase_step(c, now);
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Register master and monitor

  bit reg_busy = 1'b0;
  bit reg_reset_active = 1'b1;
  longint reg_reset_start = 0;
  bit monitor_ack = 1'b0;
  int monitor_rises = 0;
  bit access_read = 1'b0;
  logic [31:0] monitor_rdata = '0;
  int reg_hold = 0;
  bit reg_hold_random = 1'b0;
  bit reg_quick = 1'b0;
  longint reg_free_edge = -1;
  realtime ack_time = 0;
  bit request_raised = 1'b0;
  longint raise_reg_edge = 0;

  function automatic void reg_monitor_step();
    logic ack;
    ack = reg_ack;
    if (reg_reset_active) begin
      if (reg_edge_count >= reg_reset_start + 3 && ack !== 1'b0) begin
        fail("reg_ack is not low during the register-port reset");
      end
      monitor_ack = 1'b0;
      return;
    end
    if ($isunknown(ack)) begin
      fail("reg_ack is unknown");
      return;
    end
    if (ack && !monitor_ack) begin
      if (!reg_req) fail("reg_ack rose without a request");
      monitor_rises++;
      if (monitor_rises > 1) fail("reg_ack rose twice for one request");
    end
    if (!ack && monitor_ack && reg_req) begin
      fail("reg_ack fell while reg_req was still high");
    end
    if (ack && monitor_ack && access_read && reg_rdata !== monitor_rdata) begin
      fail("reg_rdata changed while reg_ack was high");
    end
    monitor_ack = ack;
    monitor_rdata = reg_rdata;
  endfunction

  // Commands to the register master
  localparam int COMMAND_WRITE = 0;
  localparam int COMMAND_READ = 1;
  localparam int COMMAND_MEMORY = 2;
  bit master_go = 1'b0;
  int master_kind = 0;
  logic [9:0] master_address = '0;
  logic [31:0] master_data = '0;
  bit master_check = 1'b0;
  bit master_must_finish = 1'b1;
  logic [127:0] master_expected = '0;
  string master_what = "";
  logic [31:0] master_rdata = '0;
  logic [127:0] master_memory = '0;
  int master_words = 4;
  bit master_done = 1'b0;

  // Perform the master's commands as four-phase accesses, with master_done 0 when a register-port reset abandoned one
  task automatic register_master();
    int waited;
    int hold;
    int steps;
    bit write;
    logic [9:0] address;
    logic [31:0] data;
    logic [31:0] result;
    forever begin
      wait (master_go);
      master_done = 1'b1;
      master_memory = '0;
      steps = master_kind == COMMAND_MEMORY ? 1 + master_words : 1;
      for (int step = 0; step < steps; step++) begin
        write = master_kind == COMMAND_WRITE || (master_kind == COMMAND_MEMORY && step == 0);
        address = master_kind == COMMAND_MEMORY && step > 0 ? REG_MEM_DATA0 + 10'(step - 1) : master_address;
        data = master_data;
        result = '0;
        if (!(reg_quick && reg_edge_count == reg_free_edge)) reg_slot();
        if (reg_reset_active) begin
          master_done = 1'b0;
        end else begin
          reg_write = write;
          reg_addr = address;
          reg_wdata = write ? data : random_word();
          reg_req = 1'b1;
          monitor_rises = 0;
          access_read = !write;
          request_raised = 1'b1;
          raise_reg_edge = reg_edge_count;
          waited = 0;
          while (!reg_reset_active && reg_ack !== 1'b1 && waited < 4000) begin
            reg_slot();
            waited++;
          end
          if (waited >= 4000) fail($sformatf("no reg_ack for the access to 0x%03h", address));
          if (!reg_reset_active && reg_ack === 1'b1) begin
            ack_time = $realtime - reg_sample_ps * 1ps;
            last_activity = edge_count;
            result = reg_rdata;
            if (write) shadow_write(address, data);
            hold = reg_hold_random ? random_below(4) : reg_hold;
            repeat (hold) begin
              if (!reg_reset_active) reg_slot();
            end
            if (!reg_reset_active) begin
              reg_req = 1'b0;
              waited = 0;
              while (!reg_reset_active && reg_ack !== 1'b0 && waited < 4000) begin
                reg_slot();
                waited++;
              end
              if (waited >= 4000) fail($sformatf("reg_ack stays high after the access to 0x%03h", address));
            end
          end else begin
            master_done = 1'b0;
          end
          request_raised = 1'b0;
        end
        reg_free_edge = reg_edge_count;
        if (step == 0) master_rdata = result;
        else master_memory[32 * (step - 1) +: 32] = result;
      end
      if (!master_done && master_must_finish) begin
        fail($sformatf("access to 0x%03h abandoned", master_address));
      end
      if (master_words < 4) master_expected = master_expected & ~({128{1'b1}} << (32 * master_words));
      if (master_check && master_kind == COMMAND_MEMORY && master_memory !== master_expected) begin
        fail($sformatf("%s (MEM_ADDR 0x%04h): read 0x%032h, expected 0x%032h", master_what, master_data[13:0],
                       master_memory, master_expected));
      end
      if (master_check && master_kind != COMMAND_MEMORY && master_rdata !== master_expected[31:0]) begin
        fail($sformatf("%s (0x%03h): read 0x%08h, expected 0x%08h", master_what, master_address, master_rdata,
                       master_expected[31:0]));
      end
      master_go = 1'b0;
    end
  endtask

  // Hand one command to the master and wait for it
  task automatic master_command(int kind, logic [9:0] address, logic [31:0] data, bit check,
                                logic [127:0] expected, string what);
    while (reg_busy) @(posedge reg_clk);
    reg_busy = 1'b1;
    master_kind = kind;
    master_address = address;
    master_data = data;
    master_check = check;
    master_expected = expected;
    master_what = what;
    master_go = 1'b1;
    wait (!master_go);
    reg_busy = 1'b0;
  endtask

  // One access that a register-port reset may abandon
  task automatic reg_access(input bit write, input logic [9:0] address, input logic [31:0] data,
                            output logic [31:0] rdata, output bit done);
    master_must_finish = 1'b0;
    master_command(write ? COMMAND_WRITE : COMMAND_READ, address, data, 1'b0, '0, "");
    master_must_finish = 1'b1;
    rdata = master_rdata;
    done = master_done;
  endtask

  task automatic write_register(logic [9:0] address, logic [31:0] data);
    master_command(COMMAND_WRITE, address, data, 1'b0, '0, "");
  endtask

  task automatic read_register(logic [9:0] address, output logic [31:0] data);
    master_command(COMMAND_READ, address, '0, 1'b0, '0, "");
    data = master_rdata;
  endtask

  task automatic expect_register(logic [9:0] address, logic [31:0] expected, string what);
    master_command(COMMAND_READ, address, '0, 1'b1, {96'd0, expected}, what);
  endtask

  // Read one memory word through MEM_ADDR
  task automatic read_memory(int select, int c, int word, output logic [127:0] data);
    master_command(COMMAND_MEMORY, REG_MEM_ADDR, {18'd0, 2'(c), 4'(select), 8'(word)}, 1'b0, '0, "");
    data = master_memory;
  endtask

  task automatic expect_memory(int select, int c, int word, logic [127:0] expected, string what);
    master_command(COMMAND_MEMORY, REG_MEM_ADDR, {18'd0, 2'(c), 4'(select), 8'(word)}, 1'b1, expected, what);
  endtask

  // Check only the first MEM_DATA words of a memory word, to keep long checks short
  task automatic expect_memory_words(int select, int c, int word, int words, logic [127:0] expected, string what);
    master_words = words;
    expect_memory(select, c, word, expected, what);
    master_words = 4;
  endtask

  // ---------------------------------------------------------------------------
  // Resets

  task automatic core_reset_assert();
    rst_n = 1'b0;
    core_reset_active = 1'b1;
    core_reset_start = edge_count;
    reset_check_edge = edge_count;
    engine_decided = 1'b0;
    flush_lines();
    reset_banks();
    reset_configuration();
    stream_open = 1'b0;
    lum_watch = 0;
  endtask

  task automatic core_reset_release();
    rst_n = 1'b1;
    core_reset_active = 1'b0;
  endtask

  // Hold the core reset for a number of clk edges
  task automatic core_reset(int length);
    $display("core reset for %0d cycles at cycle %0d", length, edge_count);
    core_reset_assert();
    cycle(length);
    core_reset_release();
  endtask

  task automatic reg_reset_assert();
    reg_rst_n = 1'b0;
    reg_req = 1'b0;
    reg_reset_active = 1'b1;
    reg_reset_start = reg_edge_count;
  endtask

  task automatic reg_reset_release();
    reg_rst_n = 1'b1;
    reg_reset_active = 1'b0;
    monitor_ack = 1'b0;
    monitor_rises = 0;
    reg_free_edge = reg_edge_count;
  endtask

  // Hold the register-port reset for a number of reg_clk edges
  task automatic reg_reset(int length);
    $display("register-port reset for %0d reg_clk cycles", length);
    reg_reset_assert();
    repeat (length) @(posedge reg_clk);
    #(reg_sample_ps * 1ps);
    reg_reset_release();
  endtask

  // ---------------------------------------------------------------------------
  // Sequences shared by the runs

  function automatic void start_lum_job(int frame, int first, int count, bit sof, int idle_percent);
    lum_job_frame = frame;
    lum_job_first = first;
    lum_job_count = count;
    lum_job_sof = sof;
    lum_job_sent = 0;
    lum_idle_percent = idle_percent;
    lum_job_active = 1'b1;
  endfunction

  // Stream pixels of a frame from the given index
  task automatic stream(int frame, int first, int count, bit sof, int idle_percent);
    start_lum_job(frame, first, count, sof, idle_percent);
    while (lum_job_active) cycle();
  endtask

  // Stream a whole frame and wait until the block takes pixels again
  task automatic stream_frame(int frame, int idle_percent);
    $display("streaming frame %0d", frame);
    stream(frame, 0, PIXELS, 1'b1, idle_percent);
  endtask

  // Wait for lum_ready after a frame, and until the commit it marks is certain
  task automatic wait_allocation();
    while (lum_watch != 0) cycle();
    cycle(8);
  endtask

  // Wait until every requested line has been received
  function automatic int lines_pending();
    return request_count(0) + outstanding[0] + request_count(1) + outstanding[1] + request_count(2) + outstanding[2];
  endfunction

  // Requests of every color that have no word yet
  function automatic int lines_unanswered();
    return request_count(0) + accepted_count(0) + request_count(1) + accepted_count(1) + request_count(2) +
           accepted_count(2);
  endfunction

  task automatic wait_lines();
    while (lines_pending() > 0) cycle();
  endtask

  // Request a line on every color and wait for all of it
  task automatic idle_line(int index);
    request_all(index);
    wait_lines();
    cycle(3);
  endtask

  // Apply a case's register writes
  task automatic apply_case_registers();
    $display("writing %0d registers of case %s", case_reg_count, case_name);
    for (int i = 0; i < case_reg_count; i++) begin
      write_register(case_regs[i][41:32], case_regs[i][31:0]);
    end
  endtask

  // Load the whole drive table of all colors with code(i) = (5 i + 3) mod 1024
  task automatic load_drive_tables();
    logic [9:0] low;
    logic [9:0] high;
    $display("loading the drive tables");
    write_register(REG_DRIVE_INDEX, 32'h0007_0000);
    for (int pair = 0; pair < 512; pair++) begin
      low = 10'(5 * (2 * pair) + 3);
      high = 10'(5 * (2 * pair + 1) + 3);
      write_register(REG_DRIVE_DATA, {6'd0, high, 6'd0, low});
    end
    // Give each color its own flat code in entry 0
    for (int c = 0; c < color_count; c++) begin
      write_register(REG_DRIVE_INDEX, {13'd0, 3'(1 << c), 16'd0});
      write_register(REG_DRIVE_DATA, {6'd0, 10'd8, 6'd0, 10'(16'h101 + 16'h40 * c)});
      write_register(REG_DRIVE_DATA, {6'd0, 10'd18, 6'd0, 10'd13});
    end
  endtask

  // Compare the status registers of every color with the model
  task automatic check_color_status();
    for (int c = 0; c < color_count; c++) begin
      expect_register(color_address(c, OFFSET_CLUSTERS), status_clusters[c], {color_name(c), " CLUSTERS"});
      if (counters_known) begin
        expect_register(color_address(c, OFFSET_REPLACED), status_replaced[c], {color_name(c), " REPLACED"});
        expect_register(color_address(c, OFFSET_DROPPED), status_dropped[c], {color_name(c), " DROPPED"});
      end
      expect_register(color_address(c, OFFSET_LEVEL), status_level[c], {color_name(c), " LEVEL"});
    end
  endtask

  task automatic check_banks();
    settle_commit(edge_count);
    expect_register(REG_FRAMES, banks.frames & 32'hFFFF, "FRAMES");
    for (int c = 0; c < color_count; c++) begin
      expect_register(color_address(c, OFFSET_BANKS), {30'd0, banks.swapped[c], banks.front_bank[c]},
                      {color_name(c), " BANKS"});
    end
  endtask

  task automatic check_status_register();
    logic [31:0] value;
    if (!lost_unknown) begin
      expect_register(REG_STATUS, {29'd0, status_lost, status_discarded, status_short}, "STATUS");
    end else begin
      read_register(REG_STATUS, value);
      if ((value & 32'hFFFF_FFFB) !== {30'd0, status_discarded, status_short}) begin
        fail($sformatf("STATUS (0x002): read 0x%08h, expected 0x%08h with CLUSTERS_LOST still open", value,
                       {30'd0, status_discarded, status_short}));
      end
    end
  endtask

  // Set the configuration used by the synthetic frames
  task automatic write_synthetic_configuration();
    for (int c = 0; c < color_count; c++) begin
      write_register(color_address(c, OFFSET_WAVE), 32'h400 - 32'h60 * c);
      write_register(color_address(c, OFFSET_FIXED), 32'h155 + 32'h0AA * c);
      write_register(color_address(c, OFFSET_FOCAL), 32'h40 + 32'h10 * c);
    end
  endtask

  // Tile-map word and lens entry of a synthetic frame
  function automatic logic [127:0] synthetic_tile_word(int frame, int c, int word);
    logic [127:0] value;
    for (int k = 0; k < 16; k++) value[8 * k +: 8] = result_tile[frame][c][16 * word + k];
    return value;
  endfunction

  function automatic logic [127:0] synthetic_lens(int frame, int c, int entry);
    logic [127:0] value;
    value = '0;
    value[11:0] = result_tx[frame][c][entry];
    value[22:12] = result_ty[frame][c][entry];
    value[47:32] = result_focal[frame][c][entry];
    return value;
  endfunction

  // Check a synthetic frame's list, tile map and lens words in the written banks
  task automatic check_synthetic_memories(int frame, int entries);
    int bank;
    int n;
    for (int c = 0; c < color_count; c++) begin
      bank = banks.front_bank[c] ^ 1;
      n = result_clusters[frame][c];
      for (int i = 0; i < n && i < entries; i++) begin
        expect_memory(SELECT_CLUSTERS, c, i, result_cluster[frame][c][i], "cluster list");
      end
      for (int w = 0; w < 128; w += 37) begin
        expect_memory(SELECT_TILE_MAP, c, 128 * bank + w, synthetic_tile_word(frame, c, w), "tile map");
      end
      for (int i = 0; i < n && i < entries; i++) begin
        expect_memory(SELECT_LENS_A + bank, c, i, synthetic_lens(frame, c, i), "lens");
      end
      expect_memory(SELECT_LENS_A + bank, c, 255, '0, "lens");
    end
  endtask

  bit reads_stop = 1'b0;

  // Read color c's back lens bank through MEM_ADDR until reads_stop rises
  task automatic back_lens_reads(int c);
    int count;
    int select;
    count = 0;
    while (!reads_stop) begin
      select = SELECT_LENS_A + (banks.front_bank[c] ^ 1);
      reg_idle(7);
      write_register(REG_MEM_ADDR, {18'd0, 2'(c), 4'(select), 8'(random_below(256))});
      count++;
    end
    $display("%0d reads of the %s back lens bank", count, color_name(c));
  endtask

  // Read back every lens entry that the last allocation of color c wrote
  task automatic check_lens_entries(int frame, int c);
    int bank;
    int n;
    bank = banks.front_bank[c] ^ 1;
    n = result_clusters[frame][c];
    $display("reading back %0d lens entries of %s", n + 1, color_name(c));
    for (int i = 0; i < 256; i++) begin
      if (i < n || i == FLAT) begin
        expect_memory_words(SELECT_LENS_A + bank, c, i, 2, synthetic_lens(frame, c, i), "lens entry after reads");
      end
    end
  endtask

  // Read color c's front tile map and lens table while it streams lines of one tile row back to back. Every
  // read is of a word whose first 32 bits differ from those of each word the row uses, so that a read answered
  // with the renderer's word would show.
  task automatic front_reads_beside_lines(int c, int row, int count);
    int frame;
    int bank;
    int n;
    int word;
    int entry;
    int tries;
    int reads;
    bit clash;
    logic [127:0] value;
    logic [31:0] first;
    logic [31:0] row_words [4];
    bit row_entry [256];
    frame = int'(banks.front_frame[c]);
    bank = int'(banks.front_bank[c]);
    n = result_clusters[frame][c];
    $display("reads of the %s front tile map and lens table beside %0d lines of tile row %0d", color_name(c), count,
             row);

    // Collect the words and entries that the row uses
    for (int k = 0; k < 256; k++) row_entry[k] = 1'b0;
    for (int t = 0; t < 64; t++) row_entry[result_tile[frame][c][64 * row + t]] = 1'b1;
    for (int w = 0; w < 4; w++) begin
      value = synthetic_tile_word(frame, c, 4 * row + w);
      row_words[w] = value[31:0];
    end

    lines_stop = 1'b0;
    reads = 0;
    fork
      begin
        for (int i = 0; i < count; i++) request_line(c, 64 * row + i);
        wait_lines();
        lines_stop = 1'b1;
      end
      begin
        while (!lines_stop) begin
          reg_idle(7);
          if (reads % 2 == 0 || n == 0) begin
            // Pick a tile-map word of another row
            tries = 0;
            do begin
              word = random_below(128);
              clash = word / 4 == row;
              value = synthetic_tile_word(frame, c, word);
              first = value[31:0];
              for (int w = 0; w < 4; w++) clash = clash || first == row_words[w];
              tries++;
            end while (clash && tries < 100);
            if (clash) fail("bench: no tile-map word differs from those of the row");
            expect_memory_words(SELECT_TILE_MAP, c, 128 * bank + word, 1, synthetic_tile_word(frame, c, word),
                                "front tile map beside a line");
          end else begin
            // Pick a lens entry that no tile of the row uses
            tries = 0;
            do begin
              entry = random_below(n);
              clash = row_entry[entry];
              value = synthetic_lens(frame, c, entry);
              first = value[31:0];
              for (int k = 0; k < 256; k++) begin
                value = synthetic_lens(frame, c, k);
                if (row_entry[k]) clash = clash || value[31:0] == first;
              end
              tries++;
            end while (clash && tries < 100);
            if (clash) fail("bench: no lens entry differs from those of the row");
            expect_memory_words(SELECT_LENS_A + bank, c, entry, 1, synthetic_lens(frame, c, entry),
                                "front lens entry beside a line");
          end
          reads++;
        end
      end
    join
    $display("%0d reads beside %0d lines of %s", reads, count, color_name(c));
  endtask

  // ---------------------------------------------------------------------------
  // Runs on the reference model's cases

  // Check the case's status and a few memory words after the allocation
  task automatic check_case_results(int list_words, int tile_words, int lens_words);
    logic [127:0] word;
    int c;
    int offset;
    int n [3];
    int bank;
    for (c = 0; c < 3; c++) n[c] = 0;
    $display("checking status and memories of case %s", case_name);
    for (int i = 0; i < case_status_count; i++) begin
      expect_register(case_status[i][41:32], case_status[i][31:0], "case status");
      if (case_status[i][41:36] != 6'd0 && case_status[i][35:32] == 4'(OFFSET_CLUSTERS)) begin
        n[int'(case_status[i][37:36]) - 1] = int'(case_status[i][7:0]);
      end
    end
    for (c = 0; c < 3; c++) begin
      bank = banks.front_bank[c] ^ 1;
      for (int i = 0; i < n[c] && i < 16 && i < list_words; i++) begin
        expect_memory(SELECT_CLUSTERS, c, i, case_cluster(c, i), "cluster list");
      end
      for (int i = 0; i < tile_words; i++) begin
        offset = i == 0 ? 0 : (i == 1 ? 127 : random_below(128));
        expect_memory(SELECT_TILE_MAP, c, 128 * bank + offset, case_tilemap(c, offset), "tile map");
      end
      // Lens entries from the cluster count on are not written
      for (int i = 0; i < lens_words; i++) begin
        offset = i == 0 || n[c] == 0 ? 16 : (i == 1 ? 0 : random_below(n[c] < 16 ? n[c] : 16));
        expect_memory(SELECT_LENS_A + bank, c, offset == 16 ? 255 : offset, {64'd0, case_lens(c, offset)}, "lens");
      end
    end
  endtask

  // Write one drive-table word of every color again with its own codes, which must change nothing else
  task automatic rewrite_drive_word(int word);
    for (int c = 0; c < color_count; c++) begin
      write_register(REG_DRIVE_INDEX, {13'd0, 3'(1 << c), 7'd0, 9'(2 * word)});
      write_register(REG_DRIVE_DATA, {6'd0, drive_table[c][4 * word + 1], 6'd0, drive_table[c][4 * word]});
      write_register(REG_DRIVE_DATA, {6'd0, drive_table[c][4 * word + 3], 6'd0, drive_table[c][4 * word + 2]});
    end
  endtask

  // Stream a case's frame, check its results and every listed line
  task automatic case_frame_and_lines(int list_words, int tile_words, int lens_words, bit contention);
    bit traffic_done;
    int select;
    frame_source[1] = SOURCE_CASE;
    apply_case_registers();
    check_banks();
    traffic_done = !contention;
    fork
      begin
        stream_frame(1, 0);
        wait_allocation();
        traffic_done = 1'b1;
      end
      begin
        // Lines before the first allocation give the fixed code
        cycle(2000);
        idle_line(case_line_count > 1 ? int'(case_lines[1]) : 1);
      end
      begin
        // Reads of the list, tile map and lens banks while the pipeline uses them, and after the frame
        // only of the lists and back lens banks, which the solver and the allocator are writing
        for (int i = 0; !traffic_done; i++) begin
          select = random_below(4);
          if (frames_completed > 0) select = i % 2 == 0 ? SELECT_CLUSTERS : SELECT_LENS_A + (banks.front_bank[(i / 2) % 3] ^ 1);
          write_register(REG_MEM_ADDR, {18'd0, 2'((i / 2) % 3), 4'(select), 8'(random_below(256))});
        end
      end
    join
    rewrite_drive_word(random_below(8));
    check_case_results(list_words, tile_words, lens_words);
    check_status_register();
    check_banks();
    $display("requesting %0d lines of case %s one at a time", case_line_count, case_name);
    for (int j = 0; j < case_line_count; j++) begin
      idle_line(int'(case_lines[j]));
    end
    check_banks();
  endtask

  task automatic run_workload();
    int count;
    int position;
    longint first [3];
    real pixels_per_cycle;
    load_case("workload");
    case_frame_and_lines(4, 4, 4, 1'b0);

    // Sustained stretch
    count = 0;
    for (int c = 0; c < color_count; c++) first[c] = -1;
    $display("sustained stretch: lines back to back");
    position = 1;
    for (int i = 0; i < 16 * loop_scale; i++) begin
      if (case_line_count > 1) begin
        request_all(int'(case_lines[position]));
        position = position + 1 < case_line_count ? position + 1 : 1;
      end
    end
    for (int c = 0; c < color_count; c++) count = count + request_count(c);
    while (first[0] < 0 || first[1] < 0 || first[2] < 0) begin
      cycle();
      for (int c = 0; c < color_count; c++) begin
        if (first[c] < 0 && line_active[c]) first[c] = line_first_edge[c];
      end
    end
    wait_lines();
    pixels_per_cycle = 0.0;
    for (int c = 0; c < color_count; c++) begin
      pixels_per_cycle += 2.0 * real'(16 * WORDS) / real'(line_last_edge[c] - first[c] + 1);
    end
    $display("sustained: %0d lines per color, %.4f pixels per cycle", count / 3, pixels_per_cycle);
    $display("FIGURE pixel_rate_gpix %.3f", pixels_per_cycle / period_ns);
    $display("worst latency %0d cycles over %0d requests", max_latency, latency_samples);
    $display("FIGURE line_latency_cycles %0d", max_latency);
    check_status_register();
  endtask

  // Compare REPLACED and DROPPED of every color with the case
  task automatic check_case_counters(string what);
    for (int i = 0; i < case_status_count; i++) begin
      if (case_status[i][41:36] != 6'd0 && (case_status[i][35:32] == 4'(OFFSET_REPLACED)
          || case_status[i][35:32] == 4'(OFFSET_DROPPED))) begin
        expect_register(case_status[i][41:32], case_status[i][31:0], {"case counter ", what});
      end
    end
  endtask

  task automatic run_case_only(string name);
    load_case(name);
    case_frame_and_lines(16, 8, 17, 1'b1);

    // Clearing CLUSTERS_LOST leaves the counts of the frame that set it
    if (case_first_loss_row >= 0) begin
      write_register(REG_STATUS, 32'h4);
      check_status_register();
      check_case_counters("after clearing CLUSTERS_LOST");
    end

    // A new frame clears the per-frame counters but keeps CLUSTERS
    frame_source[2] = SOURCE_CASE;
    stream(2, 0, 600, 1'b1, 0);
    for (int c = 0; c < color_count; c++) begin
      expect_register(color_address(c, OFFSET_REPLACED), 0, {color_name(c), " REPLACED after lum_sof"});
      expect_register(color_address(c, OFFSET_DROPPED), 0, {color_name(c), " DROPPED after lum_sof"});
    end
    check_status_register();
  endtask

  // ---------------------------------------------------------------------------
  // Lost clusters

  // Stream a case's first cell rows, in which one color replaces and drops cells
  task automatic lost_case(string name);
    load_partial_case(name);
    frame_source[3] = SOURCE_CASE;
    apply_case_registers();
    $display("streaming the first %0d cell rows of case %s", case_pixel_count / 8192, name);
    stream(3, 0, case_pixel_count, 1'b1, 0);

    // Wait out the last row's rescans, 255 reads for each replacement
    cycle(2000 + 300 * case_replaced_total);
    $display("checking the counters and STATUS of case %s, then clearing CLUSTERS_LOST", name);
    if (case_first_loss_row >= 0) begin
      if (|(case_loss_colors & ~cfg_lost_mask)) status_lost = 1'b1;
      lost_unknown = 1'b0;
    end
    check_case_counters("after the cell rows");
    check_status_register();

    // Clear CLUSTERS_LOST alone, which leaves SHORT_FRAME and the counts until the next lum_sof
    write_register(REG_STATUS, 32'h4);
    check_status_register();
    check_case_counters("after clearing CLUSTERS_LOST");
  endtask

  localparam int SWEEP_COLOR = 1;
  localparam int SWEEP_CELL = 0;
  localparam int SWEEP_LOW = -25;

  // Green fills its list with exactly 255 cells, judges one more below threshold at the end of row 7, then
  // drops one cell in each later row
  function automatic void define_sweep_frame(int frame);
    clear_frame(frame, 36'h0C0_0C0_0C0);
    add_rectangle(frame, 0, 0, 512, 128, 36'h0C0_200_0C0);
    add_rectangle(frame, 496, 112, 512, 128, 36'h0C0_0C0_0C0);
    add_rectangle(frame, 16 * SWEEP_CELL, 128, 16 * SWEEP_CELL + 16, 256, 36'h0C0_180_0C0);
  endfunction

  function automatic int common_divisor(int a, int b);
    int rest;
    while (b != 0) begin
      rest = a % b;
      a = b;
      b = rest;
    end
    return a;
  endfunction

  // Both clocks return to the same phase every sweep_reg_step reg_clk edges, which are sweep_clk_step clk edges
  longint sweep_reg_edge = 0;
  longint sweep_clk_edge = 0;
  int sweep_reg_step = 1;
  int sweep_clk_step = 1;

  // Send the last pixel of a cell row offset clk edges before the reference edge of a phase period, and raise a
  // register access at that period's reg_clk edge. Trials with the same offset therefore place the access at the
  // same distance from the row's drop, whatever the latency of the register port and of the detector.
  task automatic sweep_trial(int frame, int row, int period, int offset, bit write, logic [9:0] address,
                             logic [31:0] value, output logic [31:0] data);
    longint slot;
    longint target;
    slot = sweep_reg_edge + longint'(sweep_reg_step) * period;
    target = sweep_clk_edge + longint'(sweep_clk_step) * period - longint'(offset);
    data = '0;
    fork
      begin
        while (edge_count < target - 2) cycle();
        start_lum_job(frame, 8192 * row + 8191, 1, 1'b0, 0);
        while (lum_job_active) cycle();
      end
      begin
        while (reg_edge_count < slot - 1) reg_slot();
        if (write) write_register(address, value);
        else read_register(address, data);
      end
    join
    if (lum_transfer_edge != target) begin
      fail($sformatf("bench: the last pixel of row %0d went at cycle %0d, not %0d", row, lum_transfer_edge, target));
    end
    if (raise_reg_edge != slot) begin
      fail($sformatf("bench: the access of row %0d was raised at reg_clk edge %0d, not %0d", row, raise_reg_edge, slot));
    end
    cycle(400);
  endtask

  // First phase period whose trial lies at least 64 clk edges and 3 reg_clk edges ahead
  function automatic int sweep_period(int period, int offset);
    while (sweep_clk_edge + longint'(sweep_clk_step) * period - longint'(offset) < edge_count + 64
           || sweep_reg_edge + longint'(sweep_reg_step) * period < reg_edge_count + 3) begin
      period++;
    end
    return period;
  endfunction

  // First offset at which a read sees the drop, as the sweep found it
  int sweep_first_seen = 0;

  // Locate the cycle of a drop by reads of DROPPED, then clear CLUSTERS_LOST in that cycle and in the next
  task automatic lost_sweep(int frame);
    int low;
    int high;
    int offset;
    int period;
    int row;
    int dropped_before;
    int dropped_after;
    bit clear;
    bit expected;
    logic [31:0] data;
    string seen;
    define_sweep_frame(frame);
    for (int c = 0; c < color_count; c++) begin
      write_register(color_address(c, OFFSET_BASE), 32'h100);
      write_register(color_address(c, OFFSET_THRESHOLD), 32'h4000);
    end
    build_synthetic(frame);
    sweep_reg_step = period_ps / common_divisor(period_ps, reg_period_ps);
    sweep_clk_step = reg_period_ps / common_divisor(period_ps, reg_period_ps);

    // Take the reference edges
    @(posedge reg_clk);
    #1ps;
    sweep_reg_edge = reg_edge_count;
    sweep_clk_edge = edge_count;
    cycle();

    // A list filled to 255 without a loss leaves the bit and the counters at 0
    $display("streaming cell rows 0 to 7 of frame %0d, %0d clusters in %s", frame, result_clusters[frame][SWEEP_COLOR],
             color_name(SWEEP_COLOR));
    stream(frame, 0, 8 * 8192, 1'b1, 0);
    fork
      stream(frame, 8 * 8192, 8191, 1'b0, 0);
      begin
        cycle(3000);
        check_status_register();
        for (int c = 0; c < color_count; c++) begin
          expect_register(color_address(c, OFFSET_REPLACED), 0, {color_name(c), " REPLACED with a full list"});
          expect_register(color_address(c, OFFSET_DROPPED), 0, {color_name(c), " DROPPED with a full list"});
        end
      end
    join

    // Five reads halve the window of offsets, then two clears go at the drop's cycle and the one after. Row 15
    // is left out, because lum_ready may fall in any other cycle while the frame's last pixel is awaited.
    low = SWEEP_LOW - 1;
    high = SWEEP_LOW + 31;
    period = 0;
    for (int trial = 0; trial < 7; trial++) begin
      row = 8 + trial;
      if (trial > 0) stream(frame, 8192 * row, 8191, 1'b0, 0);
      clear = trial >= 5;
      offset = trial < 5 ? low + (high - low) / 2 : (trial == 5 ? high - 1 : high);
      period = sweep_period(period, offset);
      dropped_before = result_row_dropped[frame][SWEEP_COLOR][row - 1];
      dropped_after = result_row_dropped[frame][SWEEP_COLOR][row];
      if (dropped_after != dropped_before + 1) begin
        fail($sformatf("bench: row %0d of frame %0d does not drop exactly one cell", row, frame));
      end
      sweep_trial(frame, row, period, offset, clear, clear ? REG_STATUS : color_address(SWEEP_COLOR, OFFSET_DROPPED),
                  32'h4, data);

      if (!clear) begin
        seen = data == dropped_after ? "after" : "before";
        $display("  row %0d, offset %0d: DROPPED reads %0d, %s the drop", row, offset, data, seen);
        if (data == dropped_after) high = offset;
        else if (data == dropped_before) low = offset;
        else fail($sformatf("%s DROPPED read %0d in row %0d, expected %0d or %0d", color_name(SWEEP_COLOR), data, row,
                            dropped_before, dropped_after));
        expected = 1'b1;
      end else begin
        // A clear in the drop's own cycle leaves the bit set, one a cycle later clears it
        expected = offset < high;
        seen = expected ? "in the cycle of the drop" : "a cycle after the drop";
        $display("  row %0d, offset %0d: clear %s", row, offset, seen);
      end
      if (trial == 4) begin
        if (low == SWEEP_LOW - 1 || high == SWEEP_LOW + 31) begin
          fail($sformatf("bench: DROPPED changes at no offset from %0d to %0d", SWEEP_LOW + 1, SWEEP_LOW + 30));
        end
        $display("  the read sees the drop from offset %0d on", high);
        sweep_first_seen = high;
      end
      status_lost = expected;
      lost_unknown = 1'b0;
      lost_on_ready = 1'b0;
      expect_register(REG_STATUS, {29'd0, status_lost, status_discarded, status_short},
                      clear ? {"STATUS after a clear ", seen} : "STATUS after a drop");
    end
  endtask

  task automatic run_clusters_lost();
    $display("CLUSTERS_LOST: frames that lose cells in one color at a time");
    lost_case("lost_red");
    lost_case("lost_green");
    lost_case("lost_blue");
    $display("CLUSTERS_LOST: a full list without loss, then clears swept across single drops");
    lost_sweep(10);
  endtask

  // ---------------------------------------------------------------------------
  // Lost-cluster mask

  // Every list fills with exactly 255 cells in rows 0 to 7. Red then replaces and drops a cell in row 8 and
  // replaces one in row 9, green does the same in rows 10 and 11 and blue in rows 12 and 13, and all three
  // replace and drop in row 14.
  function automatic void define_mask_frame(int frame);
    logic [35:0] replace;
    logic [35:0] drop;
    clear_frame(frame, 36'h0C0_0C0_0C0);
    add_rectangle(frame, 0, 0, 512, 128, 36'h200_200_200);
    add_rectangle(frame, 496, 112, 512, 128, 36'h0C0_0C0_0C0);
    for (int c = 0; c < 3; c++) begin
      replace = 36'h0C0_0C0_0C0;
      drop = 36'h0C0_0C0_0C0;
      replace[35 - 12 * c -: 12] = 12'h300;
      drop[35 - 12 * c -: 12] = 12'h180;
      add_rectangle(frame, 32 * c, 128 + 32 * c, 32 * c + 16, 160 + 32 * c, replace);
      add_rectangle(frame, 32 * c + 16, 128 + 32 * c, 32 * c + 32, 144 + 32 * c, drop);
    end
    add_rectangle(frame, 96, 224, 112, 240, 36'h300_300_300);
    add_rectangle(frame, 112, 224, 128, 240, 36'h180_180_180);
  endfunction

  // Stream the mask frame a cell row at a time, each row under its own LOST_MASK
  task automatic lost_mask_rows(int frame);
    logic [2:0] masks [7];
    logic [2:0] expected_losing [7];
    logic [2:0] losing;
    logic [31:0] control;
    bit loaded;
    int lost_cells;
    int judged;
    masks = '{3'b001, 3'b110, 3'b010, 3'b101, 3'b100, 3'b011, 3'b111};
    expected_losing = '{3'b001, 3'b001, 3'b010, 3'b010, 3'b100, 3'b100, 3'b111};
    loaded = cfg_drive_loaded;
    define_mask_frame(frame);
    build_synthetic(frame);
    $display("streaming cell rows 0 to 7 of frame %0d, %0d, %0d and %0d clusters", frame,
             result_clusters[frame][0], result_clusters[frame][1], result_clusters[frame][2]);
    stream(frame, 0, 8 * 8192, 1'b1, 0);

    for (int row = 8; row < 15; row++) begin
      // Set the row's mask, with a write of all ones in row 14
      control = row == 14 ? 32'hFFFF_FFFF : {28'd0, masks[row - 8], loaded};
      write_register(REG_CONTROL, control);
      expect_register(REG_CONTROL, control & 32'hF, row == 14 ? "CONTROL after a write of all ones" : "CONTROL");

      // Wait until the row is judged, 2,000 cycles and 300 for each replacement
      losing = '0;
      judged = 2000;
      for (int c = 0; c < color_count; c++) begin
        lost_cells = result_row_replaced[frame][c][row] + result_row_dropped[frame][c][row]
                     - result_row_replaced[frame][c][row - 1] - result_row_dropped[frame][c][row - 1];
        losing[c] = lost_cells > 0;
        judged += 300 * (result_row_replaced[frame][c][row] - result_row_replaced[frame][c][row - 1]);
      end
      if (losing != expected_losing[row - 8]) begin
        fail($sformatf("bench: row %0d of frame %0d loses cells in colors %03b, not %03b", row, frame, losing,
                       expected_losing[row - 8]));
      end
      stream(frame, 8192 * row, 8192, 1'b0, 0);
      cycle(judged);
      if (|(losing & ~cfg_lost_mask)) status_lost = 1'b1;
      lost_unknown = 1'b0;
      $display("  row %0d: colors %03b lose cells under LOST_MASK %03b, CLUSTERS_LOST expected %0d", row, losing,
               cfg_lost_mask, status_lost);
      check_status_register();
      for (int c = 0; c < color_count; c++) begin
        expect_register(color_address(c, OFFSET_REPLACED), result_row_replaced[frame][c][row],
                        {color_name(c), " REPLACED under a mask"});
        expect_register(color_address(c, OFFSET_DROPPED), result_row_dropped[frame][c][row],
                        {color_name(c), " DROPPED under a mask"});
      end

      // A set bit stays set when its color is masked, and a clear still clears it
      if (status_lost) begin
        write_register(REG_CONTROL, {28'd0, 3'b111, loaded});
        check_status_register();
        write_register(REG_STATUS, 32'h4);
        check_status_register();
      end
    end
    write_register(REG_CONTROL, {31'd0, loaded});
    expect_register(REG_CONTROL, {31'd0, loaded}, "CONTROL with the mask back at 0");
    write_register(REG_STATUS, 32'h4);
    check_status_register();
  endtask

  // On the sweep's frame, write LOST_MASK one edge before a green drop and at the drop's own edge, each way
  task automatic lost_mask_edges(int frame);
    int offset;
    int period;
    int row;
    int dropped_before;
    int dropped_after;
    bit loaded;
    bit write;
    bit expected;
    logic [2:0] mask;
    logic [31:0] data;
    string what;
    loaded = cfg_drive_loaded;
    $display("streaming cell rows 0 to 8 of frame %0d, the drop seen from offset %0d on", frame, sweep_first_seen);
    stream(frame, 0, 8 * 8192, 1'b1, 0);
    stream(frame, 8 * 8192, 8191, 1'b0, 0);

    // Two reads check that the drop's cycle is where the sweep found it, then four mask writes follow
    period = 0;
    for (int trial = 0; trial < 6; trial++) begin
      row = 8 + trial;
      if (trial > 0) stream(frame, 8192 * row, 8191, 1'b0, 0);
      write = trial >= 2;
      offset = sweep_first_seen - (trial == 1 ? 0 : (trial == 2 || trial == 3 ? 2 : 1));
      mask = trial % 2 == 0 ? 3'(1 << SWEEP_COLOR) : 3'b000;
      period = sweep_period(period, offset);
      dropped_before = result_row_dropped[frame][SWEEP_COLOR][row - 1];
      dropped_after = result_row_dropped[frame][SWEEP_COLOR][row];
      if (dropped_after != dropped_before + 1) begin
        fail($sformatf("bench: row %0d of frame %0d does not drop exactly one cell", row, frame));
      end
      if (write && cfg_lost_mask == mask) fail("bench: the mask write changes nothing");
      sweep_trial(frame, row, period, offset, write, write ? REG_CONTROL : color_address(SWEEP_COLOR, OFFSET_DROPPED),
                  {28'd0, mask, loaded}, data);

      if (!write) begin
        // The drop lands at the same edge as in the sweep
        $display("  row %0d, offset %0d: DROPPED reads %0d", row, offset, data);
        if (data != (trial == 0 ? dropped_before : dropped_after)) begin
          fail($sformatf("%s DROPPED read %0d at offset %0d, expected %0d, so the drop moved since the sweep",
                         color_name(SWEEP_COLOR), data, offset, trial == 0 ? dropped_before : dropped_after));
        end
        expected = 1'b1;
      end else begin
        // A mask written at the drop's edge acts from the next edge on, so the drop sees the old mask
        expected = trial < 4 ? mask == 3'b000 : mask != 3'b000;
        what = trial < 4 ? "an edge before the drop" : "at the drop's edge";
        $display("  row %0d, offset %0d: LOST_MASK %03b written %s", row, offset, mask, what);
      end
      status_lost = expected;
      lost_unknown = 1'b0;
      lost_on_ready = 1'b0;
      expect_register(REG_STATUS, {29'd0, status_lost, status_discarded, status_short},
                      write ? $sformatf("STATUS after LOST_MASK %03b written %s", mask, what) : "STATUS after a drop");
      expect_register(color_address(SWEEP_COLOR, OFFSET_DROPPED), dropped_after, "DROPPED after the trial");
      write_register(REG_STATUS, 32'h4);
      check_status_register();
    end
  endtask

  task automatic run_lost_mask();
    $display("LOST_MASK: each color masked, then unmasked, while it alone loses cells");
    lost_mask_rows(11);
    $display("LOST_MASK: written an edge before a drop and at the drop's edge");
    lost_mask_edges(10);
  endtask

  // Random stalls on both streams, with register traffic beside them
  task automatic run_backpressure();
    int order [CASE_LINES];
    int swap_with;
    int keep;
    logic [127:0] word;
    bit traffic_done;
    load_case("workload");
    frame_source[1] = SOURCE_CASE;
    apply_case_registers();
    traffic_done = 1'b0;
    $display("streaming frame 1 beside memory reads");
    fork
      begin
        // Half the frame at full rate, so that the detector's lost cycles fill the input, then with gaps
        stream(1, 0, PIXELS / 2, 1'b1, 0);
        stream(1, PIXELS / 2, PIXELS / 2, 1'b0, 30);
        wait_allocation();
        traffic_done = 1'b1;
      end
      begin
        // Memory reads through MEM_ADDR during detection, solve and allocation, half of them of the cluster list
        while (!traffic_done) begin
          write_register(REG_MEM_ADDR, {18'd0, 2'(random_below(3)), 4'(random_below(2) == 0 ? 0 : 1 + random_below(5)),
                                        8'(random_below(256))});
        end
      end
    join
    check_case_results(16, 4, 8);

    // Line 0 first, then the listed lines in a shuffled order, twice
    for (int c = 0; c < color_count; c++) begin
      ready_mode[c] = READY_RANDOM;
      ready_percent[c] = 40 + 25 * c;
      request_gap_percent[c] = 50;
      bubble_check[c] = 1'b0;
    end
    request_all(0);
    for (int j = 0; j < case_line_count; j++) order[j] = int'(case_lines[j]);
    for (int j = case_line_count - 1; j > 0; j--) begin
      swap_with = random_below(j + 1);
      keep = order[j];
      order[j] = order[swap_with];
      order[swap_with] = keep;
    end
    $display("requesting %0d lines with random ready", 2 * case_line_count);
    traffic_done = 1'b0;
    fork
      begin
        for (int round = 0; round < 2 * loop_scale; round++) begin
          for (int j = 0; j < case_line_count; j++) begin
            if (order[j] != 0) begin
              for (int c = 0; c < color_count; c++) request_line(c, order[j]);
            end
          end
        end
        wait_lines();
        traffic_done = 1'b1;
      end
      begin
        while (!traffic_done) begin
          read_memory(SELECT_TILE_MAP + random_below(5), random_below(3), random_below(256), word);
        end
      end
    join
    for (int c = 0; c < color_count; c++) begin
      $display("%s: %0d lines checked", color_name(c), lines_done[c]);
    end
  endtask

  // ---------------------------------------------------------------------------
  // Register port run

  function automatic logic [31:0] register_mask(logic [9:0] address);
    if (address == REG_CONTROL) return 32'hF;
    if (address == REG_DRIVE_INDEX) return 32'h0007_01FF;
    if (address == REG_MEM_ADDR) return 32'h3FFF;
    if (address[9:6] == 4'd0 && address[5:4] != 2'd0) begin
      case (int'(address[3:0]))
        OFFSET_BASE: return 32'hFFF;
        OFFSET_THRESHOLD: return 32'hF_FFFF;
        OFFSET_BUDGET: return 32'hFFF_FFFF;
        OFFSET_FOCAL: return 32'hFFFF;
        OFFSET_WAVE: return 32'hFFF;
        OFFSET_FIXED: return 32'h3FF;
        default: return 32'h0;
      endcase
    end
    return 32'h0;
  endfunction

  // Expected value of a register from the model, with known 0 where the model cannot tell
  function automatic logic [31:0] model_register(logic [9:0] address, output bit known);
    int c;
    known = 1'b1;
    if (address == REG_ID) return ID_VALUE;
    if (address == REG_CONTROL) return {28'd0, cfg_lost_mask, cfg_drive_loaded};
    if (address == REG_STATUS) begin
      known = !lost_unknown;
      return {29'd0, status_lost, status_discarded, status_short};
    end
    if (address == REG_FRAMES) return banks.frames & 32'hFFFF;
    if (address == REG_DRIVE_INDEX) return {13'd0, drive_colors, 7'd0, drive_pair};
    if (address == REG_DRIVE_DATA) return 32'h0;
    if (address == REG_MEM_ADDR) return {18'd0, mem_address};
    if (address >= REG_MEM_DATA0 && address <= REG_MEM_DATA0 + 3) begin
      known = 1'b0;
      return 32'h0;
    end
    if (address[9:6] == 4'd0 && address[5:4] != 2'd0) begin
      c = int'(address[5:4]) - 1;
      case (int'(address[3:0]))
        OFFSET_BASE: return cfg_base[c];
        OFFSET_THRESHOLD: return cfg_threshold[c];
        OFFSET_BUDGET: return cfg_budget[c];
        OFFSET_FOCAL: return cfg_focal[c];
        OFFSET_WAVE: return cfg_wave[c];
        OFFSET_FIXED: return cfg_fixed[c];
        OFFSET_CLUSTERS: return status_clusters[c];
        OFFSET_REPLACED: return status_replaced[c];
        OFFSET_DROPPED: return status_dropped[c];
        OFFSET_LEVEL: return status_level[c];
        OFFSET_BANKS: return {30'd0, banks.swapped[c], banks.front_bank[c]};
        default: return 32'h0;
      endcase
    end
    return 32'h0;
  endfunction

  function automatic bit register_mapped(logic [9:0] address);
    if (address <= REG_MEM_ADDR || (address >= REG_MEM_DATA0 && address <= REG_MEM_DATA0 + 3)) return 1'b1;
    if (address[9:6] == 4'd0 && address[5:4] != 2'd0) begin
      return address[3:0] <= 4'd5 || (address[3:0] >= 4'd8 && address[3:0] <= 4'd12);
    end
    return 1'b0;
  endfunction

  // Compare every mapped register below 0x040 with the model
  task automatic check_all_registers(string what);
    logic [31:0] expected;
    bit known;
    for (int a = 0; a < register_span; a++) begin
      expected = model_register(10'(a), known);
      if (known) expect_register(10'(a), expected, what);
    end
  endtask

  // Expected drive-table word from the shadow
  function automatic logic [127:0] drive_word(int c, int word);
    logic [127:0] value;
    value = '0;
    for (int s = 0; s < 4; s++) value[16 * s +: 10] = drive_table[c][4 * word + s];
    return value;
  endfunction

  task automatic check_drive_word(int c, int word);
    expect_memory(SELECT_DRIVE_0, c, word, drive_word(c, word), "drive table 0");
    expect_memory(SELECT_DRIVE_1, c, word, drive_word(c, word), "drive table 1");
  endtask

  task automatic run_registers();
    logic [31:0] value;
    logic [31:0] mask;
    logic [9:0] address;
    logic [9:0] unmapped [$];
    logic [127:0] word;
    bit known;

    $display("reset values");
    for (int a = 0; a < register_span; a++) begin
      value = model_register(10'(a), known);
      expect_register(10'(a), value, "reset value");
    end

    $display("read-write registers");
    reg_hold_random = 1'b1;
    reg_quick = 1'b1;
    write_register(REG_DRIVE_INDEX, 32'h0);
    for (int a = 0; a < register_span; a++) begin
      mask = register_mask(10'(a));
      if (mask != 0) begin
        for (int k = 0; k < color_count; k++) begin
          value = k == 0 ? 32'hFFFF_FFFF : (k == 1 ? 32'h0 : random_word());
          write_register(10'(a), value);
          expect_register(10'(a), value & mask, "read-write");
        end
      end
    end
    write_register(REG_DRIVE_INDEX, 32'h0);
    check_all_registers("after read-write");

    $display("read-only and write-only registers");
    for (int a = 0; a < register_span; a++) begin
      if (register_mapped(10'(a)) && register_mask(10'(a)) == 0 && a != REG_STATUS && a != REG_DRIVE_DATA) begin
        write_register(10'(a), random_word());
      end
    end
    check_all_registers("after writes to read-only registers");
    write_register(REG_DRIVE_DATA, 32'h03FF_03FF);
    expect_register(REG_DRIVE_DATA, 32'h0, "DRIVE_DATA reads 0");
    expect_register(REG_DRIVE_INDEX, 32'h1, "DRIVE_INDEX after one DRIVE_DATA write");

    $display("status bits");
    stream(1, 0, 3, 1'b0, 0);
    cycle(8);
    check_status_register();
    write_register(REG_STATUS, 32'h1);
    check_status_register();
    write_register(REG_STATUS, 32'hFFFF_FFFC);
    check_status_register();
    write_register(REG_STATUS, 32'h2);
    check_status_register();
    stream(1, 0, 10, 1'b1, 0);
    stream(1, 0, 5, 1'b1, 0);
    cycle(8);
    check_status_register();
    write_register(REG_STATUS, 32'h2);
    check_status_register();
    write_register(REG_STATUS, 32'h1);
    check_status_register();

    $display("unmapped addresses");
    for (int a = 0; a < register_span; a++) begin
      if (!register_mapped(10'(a))) unmapped.push_back(10'(a));
    end
    for (int i = unmapped.size() - 1; i >= 0; i--) unmapped.push_back(unmapped[i] | 10'h040);
    for (int a = 0; a < 16; a++) begin
      unmapped.push_back(10'(a) | 10'h040);
      unmapped.push_back(10'(a) | 10'h200);
      unmapped.push_back(10'(16 + a) | 10'h100);
    end
    unmapped.push_back(10'h3FF);
    for (int i = 0; i < 16; i++) unmapped.push_back(10'(64 + random_below(960)));
    foreach (unmapped[i]) begin
      address = unmapped[i];
      if (!register_mapped(address)) begin
        write_register(address, 32'hFFFF_FFFF);
        expect_register(address, 32'h0, "unmapped address");
      end
    end
    check_all_registers("after writes to unmapped addresses");

    $display("drive table staging");
    write_register(REG_DRIVE_INDEX, 32'h0007_0000);
    for (int pair = 0; pair < 12 * loop_scale; pair++) write_register(REG_DRIVE_DATA, random_word());
    expect_register(REG_DRIVE_INDEX, 32'h0007_000C, "DRIVE_INDEX after 12 writes");
    for (int c = 0; c < color_count; c++) begin
      for (int w = 0; w < 6 * loop_scale; w++) check_drive_word(c, w);
    end
    read_memory(SELECT_DRIVE_0, 1, 2, word);
    if (word[127:64] !== 64'd0) fail("MEM_DATA2 and MEM_DATA3 are not 0 for a 64-bit memory");

    // An even pair only stages its codes
    write_register(REG_DRIVE_INDEX, 32'h0007_0002);
    write_register(REG_DRIVE_DATA, random_word());
    for (int c = 0; c < color_count; c++) check_drive_word(c, 1);
    write_register(REG_DRIVE_DATA, random_word());
    for (int c = 0; c < color_count; c++) check_drive_word(c, 1);

    // Only the selected colors are written
    for (int colors = 0; colors < 8 * loop_scale; colors++) begin
      write_register(REG_DRIVE_INDEX, {13'd0, 3'(colors), 7'd0, 9'(2 * (colors % 4) + 4)});
      write_register(REG_DRIVE_DATA, random_word());
      write_register(REG_DRIVE_DATA, random_word());
      for (int c = 0; c < color_count; c++) check_drive_word(c, colors % 4 + 2);
    end

    // The pair wraps from 511 to 0
    write_register(REG_DRIVE_INDEX, 32'h0007_01FE);
    write_register(REG_DRIVE_DATA, random_word());
    write_register(REG_DRIVE_DATA, random_word());
    expect_register(REG_DRIVE_INDEX, 32'h0007_0000, "DRIVE_INDEX after pair 511");
    write_register(REG_DRIVE_DATA, random_word());
    write_register(REG_DRIVE_DATA, random_word());
    for (int c = 0; c < color_count; c++) begin
      check_drive_word(c, 255);
      check_drive_word(c, 0);
    end

    $display("memory select");
    for (int select = 6; select < 16 * loop_scale; select++) begin
      expect_memory(select, random_below(3), random_below(256), '0, "unused select");
    end
    for (int select = 0; select < 6 * loop_scale; select++) begin
      expect_memory(select, 3, random_below(256), '0, "unused color");
    end
    expect_register(REG_MEM_ADDR, {18'd0, mem_address}, "MEM_ADDR");

    $display("handshake: long acknowledge and quick requests");
    reg_hold_random = 1'b0;
    reg_hold = 20;
    expect_register(REG_ID, ID_VALUE, "ID with a long acknowledge");
    write_register(color_address(1, OFFSET_FIXED), 32'h123);
    reg_hold = 0;
    reg_quick = 1'b1;
    for (int i = 0; i < 40 * loop_scale; i++) begin
      address = 10'(random_below(64));
      if (random_below(2) == 0 && register_mask(address) != 0 && address != REG_DRIVE_INDEX) begin
        write_register(address, random_word());
      end else begin
        value = model_register(address, known);
        if (known) expect_register(address, value, "random access");
      end
    end
    check_all_registers("at the end");
  endtask

  // ---------------------------------------------------------------------------
  // Reset runs

  function automatic string acknowledge_phrase(bit acknowledged);
    if (acknowledged) return "acknowledged before the reset";
    return "not acknowledged when the reset asserted";
  endfunction

  // Sweep a reset over the cycles of one register write
  task automatic sweep_reset(int kind, int span);
    logic [31:0] value;
    logic [31:0] ignored;
    logic [31:0] prior;
    logic [9:0] target;
    realtime reset_time;
    bit done;
    bit acknowledged;
    bit pair_write;
    int acknowledged_count;
    string name;
    name = kind == 0 ? "core" : (kind == 1 ? "register-port" : "both");
    acknowledged_count = 0;
    $display("sweeping the %s reset over a register access, %0d offsets", name, span);
    target = color_address(0, OFFSET_THRESHOLD);
    reg_quick = 1'b1;
    for (int k = 0; k < span; k++) begin
      pair_write = k % 2 == 1;
      if (kind != 0) begin
        // Give the target a known value first
        write_register(target, 32'h5_0000 + k);
      end
      prior = pair_write ? int'(drive_pair) : cfg_threshold[0];
      value = 32'hA_0000 + k;
      reset_time = 0;
      fork
        begin
          if (pair_write) reg_access(1'b1, REG_DRIVE_DATA, 32'h0, ignored, done);
          else reg_access(1'b1, target, value, ignored, done);
        end
        begin
          while (!request_raised) @(posedge clk);
          repeat (k) @(posedge clk);
          #((sample_ps + 5) * 1ps);
          reset_time = $realtime;
          if (kind == 0) begin
            core_reset(16);
          end else if (kind == 1) begin
            reg_reset(4);
          end else begin
            fork
              core_reset(16);
              reg_reset(4);
            join
          end
        end
      join
      acknowledged = done && ack_time < reset_time;
      if (acknowledged) acknowledged_count++;

      // An access in the first cycle after the reset
      if (kind != 0) begin
        expect_register(REG_ID, ID_VALUE, "first access after the reset");
      end
      if (pair_write) begin
        read_register(REG_DRIVE_INDEX, ignored);

        // The reset clears PAIR, and a write not yet acknowledged is performed once after it
        if (kind == 0 && ignored[8:0] != (acknowledged ? 9'd0 : 9'd1)) begin
          fail($sformatf("core reset at offset %0d, DRIVE_DATA write %s: PAIR is %0d, expected %0d", k,
                         acknowledge_phrase(acknowledged), ignored[8:0], acknowledged ? 0 : 1));
        end
        if (kind == 1 && acknowledged && ignored[8:0] != 9'(prior + 1)) begin
          fail("register-port reset: a performed DRIVE_DATA write was lost");
        end
        if (kind == 1 && ignored[8:0] != 9'(prior) && ignored[8:0] != 9'(prior + 1)) begin
          fail($sformatf("%s reset at offset %0d: PAIR is %0d after one DRIVE_DATA write", name, k, ignored[8:0]));
        end
        if (kind == 2 && ignored[8:0] > 9'd1) begin
          fail($sformatf("both resets at offset %0d: PAIR is %0d after one DRIVE_DATA write", k, ignored[8:0]));
        end
        drive_pair = ignored[8:0];
      end else begin
        read_register(target, ignored);
        if (kind == 0) begin
          if (ignored != (acknowledged ? 32'h4000 : value)) begin
            fail($sformatf("core reset at offset %0d, THRESHOLD write %s: THRESHOLD is 0x%0h, expected 0x%0h", k,
                           acknowledge_phrase(acknowledged), ignored, acknowledged ? 32'h4000 : value));
          end
        end else if (kind == 1) begin
          if (acknowledged && ignored != value) fail("register-port reset: a performed write was lost");
          if (ignored != prior && ignored != value) fail($sformatf("register-port reset at offset %0d: THRESHOLD is 0x%0h", k, ignored));
        end else begin
          if (ignored != 32'h4000 && ignored != value) fail($sformatf("both resets at offset %0d: THRESHOLD is 0x%0h", k, ignored));
        end
        cfg_threshold[0] = ignored[19:0];
      end
    end
    $display("  %0d of %0d writes acknowledged before the reset", acknowledged_count, span);
  endtask

  // Sweep the core reset over the cycles of one register read. A read acknowledged before the reset returns the
  // value from before it, and any other read the value after it.
  task automatic sweep_core_reset_read(int span);
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] data;
    logic [9:0] address;
    realtime reset_time;
    bit done;
    bit acknowledged;
    int acknowledged_count;
    $display("sweeping the core reset over a register read, %0d offsets", span);
    reg_quick = 1'b1;
    acknowledged_count = 0;
    for (int k = 0; k < span; k++) begin

      // Set DISCARDED with a pixel outside a frame, or give THRESHOLD a value other than its reset value
      if (k % 2 == 0) begin
        address = REG_STATUS;
        stream(1, 0, 1, 1'b0, 0);
        cycle(4);
        old_value = {29'd0, status_lost, status_discarded, status_short};
        new_value = 32'h0;
      end else begin
        address = color_address(0, OFFSET_THRESHOLD);
        write_register(address, 32'h6_0000 + k);
        old_value = 32'h6_0000 + k;
        new_value = 32'h4000;
      end

      reset_time = 0;
      fork
        reg_access(1'b0, address, 32'h0, data, done);
        begin
          while (!request_raised) @(posedge clk);
          repeat (k) @(posedge clk);
          #((sample_ps + 5) * 1ps);
          reset_time = $realtime;
          core_reset(16);
        end
      join
      acknowledged = done && ack_time < reset_time;
      if (acknowledged) acknowledged_count++;
      if (data != (acknowledged ? old_value : new_value)) begin
        fail($sformatf("core reset at offset %0d, read of 0x%03h %s: read 0x%0h, expected 0x%0h", k, address,
                       acknowledge_phrase(acknowledged), data, acknowledged ? old_value : new_value));
      end
    end
    $display("  %0d of %0d reads acknowledged before the reset", acknowledged_count, span);
  endtask

  // Resets at their minimum length with a transfer on every port in the first cycle after
  task automatic first_cycle_transfers(bit core, bit port);
    $display("minimum-length reset of %s with transfers in the first cycle after",
             core && port ? "both domains" : (core ? "the core" : "the register port"));
    cycle();
    if (core) core_reset_assert();
    if (port) reg_reset_assert();
    fork
      begin
        if (core) begin
          cycle(12);
          request_all(7);
          start_lum_job(1, 0, 100, 1'b1, 0);
          cycle(4);
          core_reset_release();
        end
      end
      begin
        if (port) begin
          repeat (4) @(posedge reg_clk);
          #(reg_sample_ps * 1ps);
          reg_reset_release();
          reg_free_edge = reg_edge_count;
          reg_quick = 1'b1;
          write_register(color_address(2, OFFSET_BASE), 32'h0ABC);
          reg_quick = 1'b0;
          expect_register(color_address(2, OFFSET_BASE), 32'h0ABC, "BASE written in the first cycle");
        end
      end
    join
    if (core) begin
      wait_lines();
      while (lum_job_active) cycle();
      stream(1, 0, 10, 1'b1, 0);
      cycle(4);
      // The first-cycle lum_sof opened a frame, so the second one cut it short
      check_status_register();
      write_register(REG_STATUS, 32'h3);
    end
  endtask

  // Raise a line request on every color and a lum_sof pixel in the cycle in which rst_n falls, between two clk
  // edges, and hold them through the reset
  task automatic transfers_across_reset_fall();
    int waited;
    longint release_edge;
    $display("line requests and a lum_sof raised as the core reset asserts");
    cycle();
    core_reset_assert();
    request_all(5);
    start_lum_job(1, 0, 100, 1'b1, 0);
    present_now();
    cycle(16);
    core_reset_release();
    release_edge = edge_count;

    // Wait for the first word of every line
    waited = 0;
    while (lines_unanswered() > 0 && waited < 40) begin
      cycle();
      waited++;
    end
    for (int c = 0; c < color_count; c++) begin
      if (request_count(c) + accepted_count(c) > 0) begin
        fail($sformatf("%s line 5, raised as the core reset asserted, has no word 40 cycles after the reset",
                       color_name(c)));
      end else begin
        $display("  %s line 5: first word %0d cycles after the reset", color_name(c),
                 line_first_edge[c] - release_edge);
      end
    end
    if (lines_unanswered() > 0) flush_lines();
    wait_lines();
    while (lum_job_active) cycle();

    // The held lum_sof opened a frame, so this one cuts it short and no pixel was discarded
    stream(1, 0, 10, 1'b1, 0);
    cycle(4);
    expect_register(REG_STATUS, 32'h1, "STATUS after a lum_sof held across the core reset");
    write_register(REG_STATUS, 32'h3);
  endtask

  // Pulse both resets under scan_mode, which must hold them inactive
  task automatic check_scan_mode();
    $display("both resets pulsed while scan_mode is high");
    write_register(color_address(0, OFFSET_FOCAL), 32'h1234);
    write_register(REG_DRIVE_INDEX, 32'h0005_0033);
    cycle();
    scan_mode = 1'b1;
    cycle(2);

    // Hold reg_ack high across the pulses, so that a reset of the port would lower it
    reg_hold = 30;
    fork
      expect_register(REG_ID, ID_VALUE, "ID read across resets under scan_mode");
      begin
        while (reg_ack !== 1'b1) cycle();
        rst_n = 1'b0;
        reg_rst_n = 1'b0;
        cycle(20);
        repeat (4) @(posedge reg_clk);
        #(reg_sample_ps * 1ps);
        rst_n = 1'b1;
        reg_rst_n = 1'b1;
      end
    join
    reg_hold = 0;
    repeat (4) @(posedge reg_clk);
    #(reg_sample_ps * 1ps);
    scan_mode = 1'b0;
    cycle(4);
    check_all_registers("after resets held off by scan_mode");
    idle_line(11);
  endtask

  task automatic run_reset_sweep();
    logic [31:0] data;
    logic [31:0] ignored;
    bit done;
    clear_frame(1, 36'h0C0_0C0_0C0);

    // Both resets together at the minimum length, and each alone
    first_cycle_transfers(1'b1, 1'b1);
    first_cycle_transfers(1'b1, 1'b0);
    first_cycle_transfers(1'b0, 1'b1);
    check_all_registers("after the resets");
    transfers_across_reset_fall();

    // A request raised during a core reset is served once after it
    $display("register write raised during a core reset");
    write_register(REG_DRIVE_INDEX, 32'h0000_0005);
    fork
      write_register(REG_DRIVE_DATA, 32'h0);
      begin
        while (!request_raised) @(posedge clk);
        #((sample_ps + 5) * 1ps);
        core_reset(16);
      end
    join
    expect_register(REG_DRIVE_INDEX, 32'h1, "DRIVE_INDEX after a write that waited for the core reset");

    // A core reset while reg_ack is high neither lowers it nor repeats the write
    $display("core reset with reg_ack high");
    reg_hold = 60;
    fork
      write_register(REG_DRIVE_DATA, 32'h0);
      begin
        while (reg_ack !== 1'b1) cycle();
        cycle(3);
        core_reset(16);
      end
    join
    reg_hold = 0;
    expect_register(REG_DRIVE_INDEX, 32'h0, "DRIVE_INDEX after a core reset during an acknowledged write");

    check_scan_mode();
    sweep_reset(0, 110);
    sweep_core_reset_read(96);
    sweep_reset(1, 110);
    sweep_reset(2, 110);
    check_all_registers("after the sweeps");
  endtask

  // Core and register-port resets in the middle of traffic
  task automatic run_reset_traffic();
    int half;
    bit stop;
    logic [31:0] data;
    bit done;
    clear_frame(1, 36'h0C0_0C0_0C0);
    add_rectangle(1, 32, 0, 48, 16, 36'hFFF_E00_C00);
    add_rectangle(1, 200, 40, 216, 60, 36'h900_FFF_A00);
    clear_frame(2, 36'h0C0_0C0_0C0);
    add_rectangle(2, 64, 0, 80, 16, 36'hFFF_FFF_FFF);
    add_rectangle(2, 400, 200, 416, 216, 36'hC00_C00_C00);
    clear_frame(3, 36'h0C0_0C0_0C0);
    add_rectangle(3, 96, 0, 104, 16, 36'hFFF_FFF_FFF);
    add_rectangle(3, 300, 100, 316, 110, 36'hE00_F00_D00);
    load_drive_tables();
    write_register(REG_CONTROL, 32'h1);

    // Core reset during a frame, whose rest is discarded
    $display("core reset during a frame");
    build_synthetic(1);
    half = PIXELS / 2 + 1000;
    fork
      stream_frame(1, 0);
      begin
        while (stream_count < half) cycle();
        core_reset(16);
      end
    join
    while (lum_job_active) cycle();
    cycle(4);
    check_status_register();
    write_register(REG_STATUS, 32'h3);
    write_register(REG_CONTROL, 32'h1);

    // Core reset during the allocation, which no commit survives
    $display("core reset during an allocation");
    build_synthetic(1);
    stream_frame(1, 0);
    cycle(60);
    if (lum_ready !== 1'b0) fail("lum_ready high too early for the reset during the allocation");
    build_synthetic(2);
    fork
      core_reset(16);

      // A frame whose lum_sof is presented from within the reset
      begin
        cycle(8);
        stream_frame(2, 0);
      end
    join
    wait_allocation();
    check_banks();
    idle_line(5);
    write_register(REG_CONTROL, 32'h1);
    idle_line(0);
    check_banks();
    idle_line(130);
    idle_line(2047);

    // Core reset during a line, with a line request waiting across it
    $display("core reset during a line");
    request_all(64);
    cycle(700);
    fork
      core_reset(16);
      begin
        cycle(6);
        request_all(9);
      end
    join
    wait_lines();
    cycle(20);
    write_register(REG_CONTROL, 32'h1);
    idle_line(0);
    idle_line(9);
    check_banks();

    // Register-port reset in the middle of an access while both streams run
    $display("register-port reset during traffic");
    build_synthetic(3);
    stop = 1'b0;
    fork
      begin
        stream_frame(3, 10);
        wait_allocation();
        stop = 1'b1;
      end
      begin
        while (!stop) begin
          request_all(1 + random_below(2047));
          wait_lines();
        end
      end
      begin
        for (int i = 0; i < 6 * loop_scale; i++) begin
          fork
            reg_access(1'b0, REG_ID, 32'h0, data, done);
            begin
              repeat (2 + random_below(40)) @(posedge clk);
              reg_reset(4);
            end
          join
          expect_register(REG_ID, ID_VALUE, "ID after a register-port reset");
          cycle(3000);
        end
      end
    join
    check_banks();
    idle_line(0);
    idle_line(1000);
    check_banks();
    check_color_status();
  endtask

  // ---------------------------------------------------------------------------
  // Frame and bank runs

  // Synthetic frames: each has clusters in cell row 0 so that line 0 shows them
  function automatic void define_bank_frames();
    clear_frame(1, 36'h0C0_0C0_0C0);
    add_rectangle(1, 64, 0, 80, 16, 36'hFFF_FFF_FFF);
    add_rectangle(1, 96, 16, 112, 20, 36'hFFF_FFF_FFF);
    clear_frame(2, 36'h0C0_0C0_0C0);
    add_rectangle(2, 96, 16, 112, 32, 36'hC00_FFF_900);
    add_rectangle(2, 16, 0, 32, 16, 36'hFFF_D00_F00);
    add_rectangle(2, 322, 130, 330, 142, 36'hFFF_FFF_FFF);
    add_rectangle(2, 496, 240, 512, 256, 36'h800_A00_C00);
    clear_frame(3, 36'h100_080_0C0);
    add_rectangle(3, 300, 0, 316, 16, 36'hFFF_FFF_FFF);
    add_rectangle(3, 0, 64, 16, 80, 36'hE00_E00_E00);
    add_rectangle(3, 128, 128, 192, 160, 36'h500_500_500);
    clear_frame(4, 36'h0C0_0C0_0C0);
    add_rectangle(4, 200, 0, 208, 16, 36'hFFF_FFF_FFF);
    add_rectangle(4, 208, 0, 216, 8, 36'hA00_B00_C00);
    add_rectangle(4, 400, 50, 420, 70, 36'hFFF_FFF_FFF);
    clear_frame(5, 36'h0C0_0C0_0C0);
    add_rectangle(5, 440, 0, 456, 16, 36'hFFF_FFF_FFF);
    add_rectangle(5, 10, 100, 20, 120, 36'hFFF_FFF_FFF);
    clear_frame(6, 36'h0C0_0C0_0C0);
    add_rectangle(6, 250, 4, 266, 12, 36'hFFF_FFF_FFF);
    add_rectangle(6, 50, 200, 90, 230, 36'hFFF_900_FFF);
    clear_frame(7, 36'h0C0_0C0_0C0);
    add_rectangle(7, 160, 0, 176, 16, 36'hFFF_FFF_FFF);

    // Red has 200 clusters and the others one each, so their allocations end far apart
    clear_frame(8, 36'h0C0_0C0_0C0);
    add_rectangle(8, 0, 0, 320, 160, 36'h900_0C0_0C0);
    add_rectangle(8, 320, 0, 336, 16, 36'hFFF_FFF_FFF);

    // Every cell is a cluster, so the list fills in the eighth cell row
    clear_frame(9, 36'h0);
    frame_ramp[9] = 1'b1;
  endfunction

  bit lines_stop = 1'b0;

  // Request lines on idle colors at even steps through the allocation, to meet the allocator's bursts
  task automatic probe_allocation(logic [2:0] colors, int duration);
    int step;
    int count;
    count = 0;
    for (int c = 0; c < color_count; c++) count += colors[c];
    step = duration / (count + 1);
    for (int c = 0; c < color_count; c++) begin
      if (colors[c]) begin
        while (edge_count < frame_last_edge + step) cycle();
        request_line(c, 1 + random_below(2047));
        step = step + duration / (count + 1);
      end
    end
  endtask

  // Keep lines streaming on some colors until lines_stop rises, back to back and one at a time
  task automatic keep_lines_busy(logic [2:0] colors);
    while (!lines_stop) begin
      for (int c = 0; c < color_count; c++) begin
        if (colors[c]) begin
          request_line(c, 1 + random_below(2047));
          if (random_below(2) == 0) request_line(c, 1 + random_below(2047));
        end
      end
      wait_lines();
      cycle(random_below(8));
    end
  endtask

  task automatic run_banks();
    define_bank_frames();
    write_synthetic_configuration();
    load_drive_tables();
    write_register(REG_CONTROL, 32'h1);

    $display("lines before the first allocation");
    idle_line(0);
    idle_line(1);
    idle_line(2047);
    check_banks();

    $display("short frame, then a full frame");
    build_synthetic(1);
    stream(1, 0, 20 * 512, 1'b1, 0);
    build_synthetic(2);
    fork
      stream_frame(2, 0);
      begin
        // Line 0 before the end of the frame, at its last pixel and just after it
        while (stream_count < PIXELS - 1000 && stream_open) cycle();
        request_line(0, 0);
        while (frames_completed < 1) cycle();
        request_line(1, 0);
        cycle(100);
        request_line(2, 0);
      end
    join
    wait_lines();
    wait_allocation();
    check_status_register();
    check_color_status();
    check_banks();
    check_synthetic_memories(2, 4);
    cycle(16);
    idle_line(0);
    check_banks();
    idle_line(1);
    idle_line(63);
    idle_line(64);
    idle_line(1000);
    idle_line(2047);

    $display("extra pixels after a complete frame");
    stream(2, 0, 50, 1'b0, 0);
    cycle(4);
    check_status_register();
    write_register(REG_STATUS, 32'h3);
    check_status_register();

    $display("commit arriving just after one color's line 0");
    build_synthetic(3);
    lines_stop = 1'b0;
    fork
      begin
        // Red decides at once, before the allocation can have finished
        stream_frame(3, 0);
        request_line(0, 0);
        wait_allocation();
        cycle(16);
        lines_stop = 1'b1;
      end
      keep_lines_busy(3'b110);
    join
    wait_lines();
    check_banks();
    request_line(1, 0);
    request_line(2, 0);
    wait_lines();
    idle_line(100);
    check_banks();
    idle_line(0);
    idle_line(100);
    check_banks();

    $display("a color that starts line 0 twice before the others follow");
    build_synthetic(4);
    stream_frame(4, 0);
    probe_allocation(3'b111, allocation_cycles);
    wait_lines();
    wait_allocation();
    cycle(16);
    request_line(0, 0);
    request_line(0, 0);
    wait_lines();
    check_banks();
    request_line(1, 0);
    wait_lines();
    request_line(2, 0);
    wait_lines();
    idle_line(3);
    check_banks();

    $display("a full list that every new cell replaces, so that the detector falls behind");
    build_synthetic(9);
    lum_stalls = 0;
    reads_stop = 1'b0;
    fork
      begin
        stream_frame(9, 0);
        $display("lum_ready was low for %0d cycles inside the frame", lum_stalls);
        wait_allocation();
        reads_stop = 1'b1;
      end
      begin
        // Reads of green's back lens bank through the solve and the allocator's lens writes
        while (lum_watch == 0) cycle();
        back_lens_reads(1);
      end
    join
    check_color_status();
    check_lens_entries(9, 1);
    check_synthetic_memories(9, 3);
    cycle(16);
    idle_line(0);
    idle_line(1000);
    check_banks();
    front_reads_beside_lines(0, 15, 12);

    $display("paused input over several modulator frames");
    for (int i = 0; i < color_count; i++) begin
      request_all(0);
      request_all(2000);
      wait_lines();
      request_line(i, 0);
      wait_lines();
      request_line((i + 1) % 3, 0);
      request_line((i + 2) % 3, 0);
      wait_lines();
      check_banks();
    end
  endtask

  task automatic run_commits();
    int duration;
    longint last;
    define_bank_frames();
    write_synthetic_configuration();
    load_drive_tables();
    write_register(REG_CONTROL, 32'h1);

    $display("back-to-back frames, and a waiting commit is never withdrawn");
    build_synthetic(5);
    build_synthetic(6);
    stream_frame(5, 0);
    lines_stop = 1'b0;
    fork
      begin
        // The next frame is presented at once and must wait for the allocation
        stream_frame(6, 0);
        last = edge_count;
        while (edge_count < last + 4 * allocation_cycles + 20000) begin
          if (lum_ready !== 1'b0 && edge_count > last + 2) fail("lum_ready rose while a commit waited for its swap");
          cycle();
        end
        lines_stop = 1'b1;
      end
      begin
        wait_allocation();
        duration = allocation_cycles;
        check_banks();
        keep_lines_busy(3'b111);
      end
    join
    check_banks();
    idle_line(0);
    check_banks();
    idle_line(500);
    wait_allocation();
    cycle(16);
    check_banks();
    idle_line(0);
    idle_line(1500);
    check_banks();

    $display("line 0 just after a frame, lines during the allocator's writes");
    build_synthetic(7);
    stream_frame(7, 0);
    request_line(0, 0);
    probe_allocation(3'b110, duration);
    wait_lines();
    wait_allocation();
    cycle(16);
    request_line(1, 0);
    request_line(2, 0);
    wait_lines();
    check_banks();
    idle_line(0);
    check_banks();

    $display("line 0 during an allocation");
    build_synthetic(1);
    stream_frame(1, 0);
    cycle(duration / 2);
    idle_line(0);
    wait_allocation();
    cycle(16);
    idle_line(0);
    idle_line(20);
    check_banks();

    build_synthetic(2);
    stream_frame(2, 0);
    cycle(100);
    request_line(0, 0);
    cycle(duration / 2);
    request_line(1, 0);
    wait_allocation();
    cycle(16);
    request_line(2, 0);
    wait_lines();
    idle_line(700);
    check_banks();
    idle_line(0);
    idle_line(700);
    check_banks();

    $display("line 0 again and again while the colors finish their allocations far apart");
    build_synthetic(8);
    stream_frame(8, 0);
    while (lum_watch != 0) begin
      request_all(0);
      wait_lines();
    end
    cycle(16);
    idle_line(0);
    idle_line(1234);
    check_banks();
  endtask

  // ---------------------------------------------------------------------------
  // Main sequence

  initial begin : main
    int value;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if ($value$plusargs("seed=%d", value)) seed = value;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.941;
    period_ps = int'(period_ns * 1000.0);
    sample_ps = period_ps / 4;
    random_state = 32'h9E37_79B9 ^ (seed * 32'h0101_0101 + 1);
    for (int i = 0; i < 8; i++) void'(random_word());
    reg_phase_ps = 500 + random_below(9000);
    for (int f = 0; f < FRAME_SLOTS; f++) begin
      frame_source[f] = SOURCE_SYNTHETIC;
      frame_ramp[f] = 1'b0;
      rectangle_count[f] = 0;
      frame_background[f] = '0;
    end
    forget_drive_tables();
    reset_configuration();
    reset_banks();
    reset_engine();
    $display("run %s, seed %0d, clk period %0d ps, reg_clk phase %0d ps", test_name, seed, period_ps, reg_phase_ps);

    // Clocks
    fork
      forever begin
        #((period_ps - period_ps / 2) * 1ps);
        clk_edge_step();
        clk = 1'b1;
        #((period_ps / 2) * 1ps);
        clk = 1'b0;
      end
      begin
        #(reg_phase_ps * 1ps);
        forever begin
          reg_clk = 1'b1;
          #((reg_period_ps / 2) * 1ps);
          reg_clk = 1'b0;
          #((reg_period_ps / 2) * 1ps);
        end
      end
      forever begin
        @(posedge clk);
        #(sample_ps * 1ps);
        engine_step();
      end
      forever begin
        @(posedge reg_clk);
        #(reg_monitor_ps * 1ps);
        reg_monitor_step();
      end
      register_master();
      build_service();
    join_none

    // Both resets from time 0 at their minimum length
    core_reset_active = 1'b1;
    core_reset_start = 0;
    reg_reset_active = 1'b1;
    reg_reset_start = 0;
    fork
      begin
        cycle(16);
        core_reset_release();
      end
      begin
        repeat (4) @(posedge reg_clk);
        #(reg_sample_ps * 1ps);
        reg_reset_release();
      end
    join

    case (test_name)
      "workload": run_workload();
      "full_list": begin
        run_case_only("full_list");
        run_clusters_lost();
        run_lost_mask();
      end
      "no_clusters": run_case_only("no_clusters");
      "budget_edges": run_case_only("budget_edges");
      "backpressure": run_backpressure();
      "registers": run_registers();
      "reset_sweep": run_reset_sweep();
      "reset_traffic": run_reset_traffic();
      "banks": run_banks();
      "commits": run_commits();
      default: fail({"unknown run ", test_name});
    endcase
    cycle(20);
    if (errors == 0 && (outstanding[0] + outstanding[1] + outstanding[2]) != 0) begin
      fail("lines still outstanding at the end of the run");
    end
    $display("run %s finished at cycle %0d", test_name, edge_count);
    if (errors != 0 || verdict_given) begin
      finish_fail();
    end else begin
      verdict_given = 1'b1;
      $display("BENCH PASS");
      $finish;
    end
  end

endmodule
