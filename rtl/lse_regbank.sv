// Configuration and status registers
module lse_regbank (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  input  logic              xreq,
  input  logic              x_write,
  input  logic [9:0]        x_addr,
  input  logic [31:0]       x_wdata,
  output logic              xack,
  output logic [31:0]       x_rdata,

  output logic [2:0][11:0]  cfg_base,
  output logic [2:0][19:0]  cfg_threshold,
  output logic [2:0][27:0]  cfg_budget,
  output logic [2:0][15:0]  cfg_focal,
  output logic [2:0][11:0]  cfg_wave,
  output logic [2:0][9:0]   cfg_fixed_code,
  output logic              drive_loaded,

  input  logic              short_frame,
  input  logic              discarded,
  input  logic [15:0]       frames,
  input  logic [2:0][7:0]   cluster_count,
  input  logic [2:0][15:0]  replaced,
  input  logic [2:0][15:0]  dropped,
  input  logic [2:0]        lost,
  input  logic [2:0][19:0]  level,
  input  logic [2:0]        front_bank,
  input  logic [2:0]        front_valid,

  output logic [2:0]        mem_req,
  output logic [3:0]        mem_sel,
  output logic              mem_write,
  output logic [7:0]        mem_addr,
  output logic [63:0]       mem_wdata,
  input  logic [2:0]        mem_gnt,
  input  logic [2:0][127:0] mem_rdata
);

  localparam logic [31:0] BLOCK_ID = 32'h4C534531;

  // global register offsets
  localparam logic [3:0] REG_ID = 4'h0;
  localparam logic [3:0] REG_CONTROL = 4'h1;
  localparam logic [3:0] REG_STATUS = 4'h2;
  localparam logic [3:0] REG_FRAMES = 4'h3;
  localparam logic [3:0] REG_DRIVE_INDEX = 4'h4;
  localparam logic [3:0] REG_DRIVE_DATA = 4'h5;
  localparam logic [3:0] REG_MEM_ADDR = 4'h6;
  localparam logic [3:0] REG_MEM_DATA0 = 4'h8;
  localparam logic [3:0] REG_MEM_DATA1 = 4'h9;
  localparam logic [3:0] REG_MEM_DATA2 = 4'hA;
  localparam logic [3:0] REG_MEM_DATA3 = 4'hB;

  // color register offsets
  localparam logic [3:0] REG_BASE = 4'h0;
  localparam logic [3:0] REG_THRESHOLD = 4'h1;
  localparam logic [3:0] REG_BUDGET = 4'h2;
  localparam logic [3:0] REG_FOCAL = 4'h3;
  localparam logic [3:0] REG_WAVE = 4'h4;
  localparam logic [3:0] REG_FIXED_CODE = 4'h5;
  localparam logic [3:0] REG_CLUSTERS = 4'h8;
  localparam logic [3:0] REG_REPLACED = 4'h9;
  localparam logic [3:0] REG_DROPPED = 4'hA;
  localparam logic [3:0] REG_LEVEL = 4'hB;
  localparam logic [3:0] REG_BANKS = 4'hC;

  // drive-table writes go to every table of the requested colors
  localparam logic [3:0] MEM_DRIVE_ALL = 4'hF;
  localparam logic [3:0] MEM_SELECT_LAST = lse_pkg::MEM_DRIVE_0 + 4'd1;

  typedef enum logic [2:0] {
    IDLE,
    DECODE,
    ACCESS,
    MEMORY_WAIT,
    MEMORY_READ
  } state_t;

  state_t       state;
  logic         request_seen;
  logic         abandoned;
  logic         command_write;
  logic [9:0]   command_addr;
  logic [27:0]  command_wdata;

  logic [2:0]   status;
  logic [2:0]   lost_mask;
  logic [8:0]   pair;
  logic [2:0]   colors;
  logic [19:0]  staged;
  logic [13:0]  mem_address;
  logic [127:0] mem_data;

  logic         global_block;
  logic [2:0]   color_block;
  logic         readback_valid;

  logic         start;
  logic         perform;
  logic         write_strobe;
  logic [3:0]   offset;
  logic         global_write;
  logic [2:0]   color_write;
  logic [7:0]   readback_word;
  logic [3:0]   readback_select;
  logic [1:0]   readback_color;
  logic         readback_start;
  logic         readback_skip;
  logic         drive_write;
  logic         drive_start;
  logic         memory_start;
  logic [2:0]   memory_pending;
  logic         memory_done;
  logic         finish;
  logic [2:0]   status_clear;
  logic [31:0]  read_data;
  logic [127:0] readback_data;
  logic         readback_wide;

  // bring the register-port request over
  lse_sync u_sync_req (
    .clk(clk),
    .rst_n(rst_n),
    .d(xreq),
    .q(request_seen)
  );

  // take the held access behind the synchronized request
  assign start = (state == IDLE) & request_seen & ~xack;

  // Clock the command, configuration and read-back registers only during an
  // access, for power. Every one of them loads only on start or in a later
  // state of the access, so they hold while the bank is idle either way.
  logic bank_clk;

  lse_clock_gate u_gate_bank (
    .clk(clk),
    .enable(start | (state != IDLE)),
    .rst_n(rst_n),
    .test_enable(scan_en),
    .gclk(bank_clk)
  );

  always_ff @(posedge bank_clk) begin
    if (start) begin
      command_write <= x_write;
      command_addr <= x_addr;
      command_wdata <= x_wdata[27:0];
    end
  end

  // decode the register block and the readback target
  assign readback_word = command_wdata[7:0];
  assign readback_select = command_wdata[11:8];
  assign readback_color = command_wdata[13:12];

  always_ff @(posedge bank_clk) begin
    if (state == DECODE) begin
      global_block <= (command_addr[9:4] == 6'd0);
      for (int c = 0; c < 3; c++) begin
        color_block[c] <= (command_addr[9:6] == 4'd0) & (command_addr[5:4] == 2'(c + 1));
      end
      readback_valid <= (readback_select <= MEM_SELECT_LAST) & (readback_color != 2'd3);
    end
  end

  // perform the access
  assign perform = (state == ACCESS);
  assign write_strobe = perform & command_write;
  assign offset = command_addr[3:0];
  assign global_write = write_strobe & global_block;
  assign color_write = {3{write_strobe}} & color_block;
  assign readback_start = global_write & (offset == REG_MEM_ADDR) & readback_valid;
  assign readback_skip = global_write & (offset == REG_MEM_ADDR) & ~readback_valid;

  // drive-table word write on an odd pair
  assign drive_write = global_write & (offset == REG_DRIVE_DATA);
  assign drive_start = drive_write & pair[0] & (colors != 3'd0);

  assign memory_start = readback_start | drive_start;
  assign memory_pending = mem_req & ~mem_gnt;
  assign memory_done = (state == MEMORY_WAIT) & (memory_pending == 3'd0);
  assign finish = (perform & ~memory_start) | (memory_done & mem_write) | (state == MEMORY_READ);

  // access sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state <= DECODE;
          end
        end
        DECODE: begin
          state <= ACCESS;
        end
        ACCESS: begin
          if (memory_start) begin
            state <= MEMORY_WAIT;
          end else begin
            state <= IDLE;
          end
        end
        MEMORY_WAIT: begin
          if (memory_done) begin
            state <= mem_write ? IDLE : MEMORY_READ;
          end
        end
        MEMORY_READ: begin
          state <= IDLE;
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // A request that falls during the access was abandoned by a port reset.
  // Its access still completes, but it is not acknowledged, so that a new
  // request raised meanwhile is not answered with the old one's data.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      abandoned <= 1'b0;
    end else if (start) begin
      abandoned <= 1'b0;
    end else if (!request_seen) begin
      abandoned <= 1'b1;
    end
  end

  // acknowledge until the request falls
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      xack <= 1'b0;
    end else if (finish) begin
      xack <= request_seen & ~abandoned;
    end else if (!request_seen) begin
      xack <= 1'b0;
    end
  end

  // return read data, zero for a write
  always_ff @(posedge bank_clk) begin
    if (perform) begin
      x_rdata <= command_write ? 32'd0 : read_data;
    end
  end

  // global registers
  always_ff @(posedge bank_clk) begin
    if (!rst_n) begin
      drive_loaded <= 1'b0;
      lost_mask <= '0;
      pair <= '0;
      colors <= '0;
      staged <= '0;
      mem_address <= '0;
    end else begin
      if (global_write && offset == REG_CONTROL) begin
        drive_loaded <= command_wdata[0];
        lost_mask <= command_wdata[3:1];
      end

      if (global_write && offset == REG_DRIVE_INDEX) begin
        pair <= command_wdata[8:0];
        colors <= command_wdata[18:16];
      end else if (drive_write) begin
        pair <= pair + 9'd1;
      end

      if (drive_write && !pair[0]) begin
        staged <= {command_wdata[25:16], command_wdata[9:0]};
      end

      if (global_write && offset == REG_MEM_ADDR) begin
        mem_address <= command_wdata[13:0];
      end
    end
  end

  // sticky status, a new event wins over a clear
  assign status_clear = (global_write && offset == REG_STATUS) ? command_wdata[2:0] : 3'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status <= '0;
    end else begin
      status <= (status & ~status_clear) | {|(lost & ~lost_mask), discarded, short_frame};
    end
  end

  // color configuration
  always_ff @(posedge bank_clk) begin
    if (!rst_n) begin
      for (int c = 0; c < 3; c++) begin
        cfg_base[c] <= 12'h100;
        cfg_threshold[c] <= 20'h04000;
        cfg_budget[c] <= 28'h0100000;
        cfg_focal[c] <= 16'h0040;
        cfg_wave[c] <= 12'h400;
        cfg_fixed_code[c] <= 10'h200;
      end
    end else begin
      for (int c = 0; c < 3; c++) begin
        if (color_write[c]) begin
          case (offset)
            REG_BASE: cfg_base[c] <= command_wdata[11:0];
            REG_THRESHOLD: cfg_threshold[c] <= command_wdata[19:0];
            REG_BUDGET: cfg_budget[c] <= command_wdata[27:0];
            REG_FOCAL: cfg_focal[c] <= command_wdata[15:0];
            REG_WAVE: cfg_wave[c] <= command_wdata[11:0];
            REG_FIXED_CODE: cfg_fixed_code[c] <= command_wdata[9:0];
            default: ;
          endcase
        end
      end
    end
  end

  // memory requests, held until each color grants
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mem_req <= '0;
      mem_sel <= '0;
      mem_write <= 1'b0;
    end else if (readback_start) begin
      mem_req <= 3'b001 << readback_color;
      mem_sel <= readback_select;
      mem_write <= 1'b0;
    end else if (drive_start) begin
      mem_req <= colors;
      mem_sel <= MEM_DRIVE_ALL;
      mem_write <= 1'b1;
    end else begin
      mem_req <= memory_pending;
    end
  end

  always_ff @(posedge bank_clk) begin
    if (readback_start) begin
      mem_addr <= readback_word;
    end else if (drive_start) begin
      mem_addr <= pair[8:1];
      mem_wdata <= {6'd0, command_wdata[25:16], 6'd0, command_wdata[9:0], 6'd0, staged[19:10], 6'd0, staged[9:0]};
    end
  end

  // capture the word read back, upper half zero for 64-bit memories
  assign readback_wide = (mem_address[11:9] == 3'd0);
  assign readback_data = mem_rdata[mem_address[13:12]];

  always_ff @(posedge bank_clk) begin
    if (!rst_n) begin
      mem_data <= '0;
    end else if (state == MEMORY_READ) begin
      mem_data[63:0] <= readback_data[63:0];
      mem_data[127:64] <= readback_wide ? readback_data[127:64] : 64'd0;
    end else if (readback_skip) begin
      mem_data <= '0;
    end
  end

  // read multiplexer
  always_comb begin
    read_data = '0;
    if (global_block) begin
      case (offset)
        REG_ID: read_data = BLOCK_ID;
        REG_CONTROL: read_data[3:0] = {lost_mask, drive_loaded};
        REG_STATUS: read_data[2:0] = status;
        REG_FRAMES: read_data[15:0] = frames;
        REG_DRIVE_INDEX: read_data = {13'd0, colors, 7'd0, pair};
        REG_MEM_ADDR: read_data[13:0] = mem_address;
        REG_MEM_DATA0: read_data = mem_data[31:0];
        REG_MEM_DATA1: read_data = mem_data[63:32];
        REG_MEM_DATA2: read_data = mem_data[95:64];
        REG_MEM_DATA3: read_data = mem_data[127:96];
        default: ;
      endcase
    end

    for (int c = 0; c < 3; c++) begin
      if (color_block[c]) begin
        case (offset)
          REG_BASE: read_data[11:0] = cfg_base[c];
          REG_THRESHOLD: read_data[19:0] = cfg_threshold[c];
          REG_BUDGET: read_data[27:0] = cfg_budget[c];
          REG_FOCAL: read_data[15:0] = cfg_focal[c];
          REG_WAVE: read_data[11:0] = cfg_wave[c];
          REG_FIXED_CODE: read_data[9:0] = cfg_fixed_code[c];
          REG_CLUSTERS: read_data[7:0] = cluster_count[c];
          REG_REPLACED: read_data[15:0] = replaced[c];
          REG_DROPPED: read_data[15:0] = dropped[c];
          REG_LEVEL: read_data[19:0] = level[c];
          REG_BANKS: read_data[1:0] = {front_valid[c], front_bank[c]};
          default: ;
        endcase
      end
    end
  end

endmodule
