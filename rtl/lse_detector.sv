// Highlight detector
module lse_detector #(
  parameter int COLOR = 0
) (
  input  logic         clk,
  input  logic         core_clk,
  input  logic         scan_en,
  input  logic         rst_n,
  output logic         clk_en,

  input  logic [11:0]  cfg_base,
  input  logic [19:0]  cfg_threshold,

  input  logic         pix_valid,
  input  logic         pix_sof,
  input  logic         pix_last,
  input  logic [11:0]  pix_value,
  output logic         pix_space,

  output logic         cl_req,
  output logic         cl_write,
  output logic [7:0]   cl_addr,
  output logic [127:0] cl_wdata,
  input  logic         cl_gnt,
  input  logic [127:0] cl_rdata,

  output logic         done,
  output logic [7:0]   cluster_count,
  output logic [15:0]  replaced,
  output logic [15:0]  dropped,
  output logic         lost
);

  localparam int DEPTH = 8;
  localparam int SPACE_LIMIT = 2;
  localparam logic [7:0] FULL_COUNT = 8'(lse_pkg::MAX_CLUSTERS);
  localparam logic [7:0] LAST_ENTRY = 8'(lse_pkg::MAX_CLUSTERS - 1);

  typedef enum logic [2:0] {
    IDLE,
    READ,
    CAPTURE,
    JUDGE,
    ACT,
    WRITE,
    SCAN
  } state_t;

  // input queue and its head register
  logic [13:0] queue [DEPTH];
  logic [2:0]  write_pointer;
  logic [2:0]  read_pointer;
  logic [3:0]  queue_count;
  logic [3:0]  queue_count_next;
  logic        load;
  logic        head_valid;
  logic        head_sof;
  logic        head_last;
  logic [11:0] head_value;
  logic        take;
  logic        stall;

  // position of the next pixel
  logic [8:0]  next_x;
  logic [7:0]  next_y;
  logic [8:0]  head_x;
  logic [7:0]  head_y;
  logic        row_start;

  // pixel stage
  logic        pixel_valid;
  logic        pixel_sof;
  logic        pixel_last;
  logic [11:0] pixel_value;
  logic [8:0]  pixel_x;
  logic [7:0]  pixel_y;
  logic [12:0] difference;
  logic        restart;

  // excess stage
  logic        excess_valid;
  logic        excess_last;
  logic [11:0] excess;
  logic [8:0]  excess_x;
  logic [7:0]  excess_y;
  logic        cell_start;
  logic        cell_end;

  // cell line sums, the x moment split by the bits of hx
  logic [15:0] line_sum;
  logic [15:0] line_plane [3];

  // row store update
  logic        update_read;
  logic        capture_valid;
  logic        capture_zero;
  logic [63:0] row_old;
  logic        sum_valid;
  logic        moment_valid;
  logic        store_valid;
  logic [4:0]  event_cx;
  logic [2:0]  event_hy;
  logic [3:0]  event_cy;
  logic        event_row_end;
  logic        event_last;
  logic [19:0] store_sum;
  logic [17:0] line_moment_x;
  logic [18:0] line_moment_y;
  logic [21:0] store_moment_x;
  logic [21:0] store_moment_y;

  // row store ports
  logic        row_read_enable;
  logic [6:0]  row_read_addr;
  logic [63:0] row_rdata;

  // finished cell rows
  logic [1:0]  half_busy;
  logic        queued;
  logic [3:0]  queued_cy;
  logic        queued_last;

  // extraction
  state_t      state;
  logic [4:0]  extract_cell;
  logic [3:0]  extract_cy;
  logic        extract_last;
  logic [63:0] extract_word;
  logic        extract_above;
  logic        extract_full;
  logic        extract_larger;
  logic        extract_filling;
  logic        extract_replace;
  logic        extract_rescan;
  logic        act_append;
  logic        act_replace;
  logic        act_drop;
  logic        engine_read;
  logic        advance;
  logic        row_finished;
  logic        finish;
  logic [7:0]  count;
  logic [19:0] min_demand;
  logic [7:0]  min_index;
  logic        read_valid;
  logic        read_final;
  logic [7:0]  read_index;
  logic        scan_valid;
  logic        scan_final;
  logic [7:0]  scan_index;
  logic [19:0] scan_demand;

  // queue every arriving pixel
  always_ff @(posedge clk) begin
    if (pix_valid) begin
      queue[write_pointer] <= {pix_sof, pix_last, pix_value};
    end
  end

  assign load = (queue_count != 4'd0) & (~head_valid | take);
  assign queue_count_next = queue_count + 4'(pix_valid) - 4'(load);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 3'd0;
      read_pointer <= 3'd0;
      queue_count <= 4'd0;
      pix_space <= 1'b0;
    end else begin
      if (pix_valid) begin
        write_pointer <= write_pointer + 3'd1;
      end
      if (load) begin
        read_pointer <= read_pointer + 3'd1;
      end
      queue_count <= queue_count_next;
      pix_space <= (queue_count_next <= 4'(SPACE_LIMIT));
    end
  end

  // keep the oldest pixel in a register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
    end else if (load) begin
      head_valid <= 1'b1;
    end else if (take) begin
      head_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      {head_sof, head_last, head_value} <= queue[read_pointer];
    end
  end

  // hold the first pixel of a cell row until its half is extracted
  assign row_start = (next_x == 9'd0) & (next_y[3:0] == 4'd0);
  assign stall = row_start & half_busy[next_y[4]] & ~head_sof;
  assign take = head_valid & ~stall;

  // count pixel positions, restarting at each sof
  assign head_x = head_sof ? 9'd0 : next_x;
  assign head_y = head_sof ? 8'd0 : next_y;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_x <= 9'd0;
      next_y <= 8'd0;
    end else if (take && head_sof) begin
      next_x <= 9'd1;
      next_y <= 8'd0;
    end else if (take) begin
      next_x <= next_x + 9'd1;
      next_y <= next_y + 8'(next_x == 9'd511);
    end
  end

  // pixel stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pixel_valid <= 1'b0;
    end else begin
      pixel_valid <= take;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      pixel_sof <= head_sof;
      pixel_last <= head_last;
      pixel_value <= head_value;
      pixel_x <= head_x;
      pixel_y <= head_y;
    end
  end

  // A sof drops the frame in progress, including the older pixels still in
  // the stages behind it and any row update in flight.
  assign restart = pixel_valid & pixel_sof;

  // clip the component at the base level
  assign difference = {1'b0, pixel_value} - {1'b0, cfg_base};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      excess_valid <= 1'b0;
    end else begin
      excess_valid <= pixel_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (pixel_valid) begin
      excess <= difference[12] ? 12'd0 : difference[11:0];
      excess_last <= pixel_last;
      excess_x <= pixel_x;
      excess_y <= pixel_y;
    end
  end

  // Sum the sixteen pixels of a cell line. The x moment is kept as one sum
  // per bit of hx, so that no stage holds a multiplier and an adder.
  assign cell_start = excess_x[3:0] == 4'd0;
  assign cell_end = excess_x[3:0] == 4'd15;

  always_ff @(posedge clk) begin
    if (excess_valid) begin
      if (cell_start) begin
        line_sum <= 16'(excess);
      end else begin
        line_sum <= line_sum + 16'(excess);
      end
    end
  end

  for (genvar b = 0; b < 3; b++) begin : g_plane
    always_ff @(posedge clk) begin
      if (excess_valid) begin
        if (cell_start) begin
          line_plane[b] <= 16'(excess & {12{excess_x[b + 1]}});
        end else begin
          line_plane[b] <= line_plane[b] + 16'(excess & {12{excess_x[b + 1]}});
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (excess_valid && cell_end) begin
      event_cx <= excess_x[8:4];
      event_hy <= excess_y[3:1];
      event_cy <= excess_y[7:4];
      event_row_end <= (excess_x[8:4] == 5'd31) & (excess_y[3:0] == 4'd15);
      event_last <= excess_last;
    end
  end

  // Read each cell's stored sums at its ninth pixel. The value then stays
  // put until that cell's sums are added, and the previous cell's update
  // has finished with the same register.
  assign update_read = pixel_valid & (pixel_x[3:0] == 4'd8) & (pixel_y[3:0] != 4'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture_valid <= 1'b0;
    end else begin
      capture_valid <= pixel_valid & (pixel_x[3:0] == 4'd8);
    end
  end

  always_ff @(posedge clk) begin
    if (pixel_valid) begin
      capture_zero <= pixel_y[3:0] == 4'd0;
    end
  end

  // start the first line of a cell row from zero
  always_ff @(posedge clk) begin
    if (capture_valid) begin
      row_old <= capture_zero ? 64'd0 : row_rdata;
    end
  end

  // add the line sums to the stored ones
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
      moment_valid <= 1'b0;
      store_valid <= 1'b0;
    end else begin
      sum_valid <= excess_valid & cell_end & ~restart;
      moment_valid <= sum_valid & ~restart;
      store_valid <= moment_valid & ~restart;
    end
  end

  always_ff @(posedge clk) begin
    if (sum_valid) begin
      store_sum <= row_old[19:0] + 20'(line_sum);
      line_moment_x <= 18'(line_plane[0]) + {line_plane[1], 1'b0} + {line_plane[2], 2'b00};
      line_moment_y <= 19'(line_sum) * 19'(event_hy);
    end
  end

  always_ff @(posedge clk) begin
    if (moment_valid) begin
      store_moment_x <= row_old[41:20] + 22'(line_moment_x);
      store_moment_y <= row_old[63:42] + 22'(line_moment_y);
    end
  end

  // share the read port, the update first
  assign engine_read = (state == READ) & ~update_read;
  assign row_read_enable = update_read | engine_read;
  assign row_read_addr = update_read ? {pixel_y[4], 1'b0, pixel_x[8:4]} : {extract_cy[0], 1'b0, extract_cell};

  // The row store takes the ungated core clock through gates of its own, so
  // that no clock gate drives another. Its enables imply clk_en, so it is
  // clocked in no cycle in which the unit's gate is closed.
  lse_ram_1r1w_128x64 u_row_store (
    .clk(core_clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .read_enable(row_read_enable),
    .read_addr(row_read_addr),
    .rdata(row_rdata),
    .write_enable(store_valid),
    .write_addr({event_cy[0], 1'b0, event_cx}),
    .wdata({store_moment_y, store_moment_x, store_sum})
  );

  // hand finished cell rows to the extraction
  always_ff @(posedge clk) begin
    if (!rst_n || restart) begin
      half_busy <= 2'b00;
      queued <= 1'b0;
    end else begin
      if (store_valid && event_row_end) begin
        half_busy[event_cy[0]] <= 1'b1;
      end
      if (finish) begin
        half_busy[extract_cy[0]] <= 1'b0;
      end
      if (store_valid && event_row_end) begin
        queued <= 1'b1;
      end else if (state == IDLE) begin
        queued <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (store_valid && event_row_end) begin
      queued_cy <= event_cy;
      queued_last <= event_last;
    end
  end

  // judge the cells of a row in order
  always_ff @(posedge clk) begin
    if (!rst_n || restart) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (queued) begin
            state <= READ;
          end
        end
        READ: begin
          if (engine_read) begin
            state <= CAPTURE;
          end
        end
        CAPTURE: begin
          state <= JUDGE;
        end
        JUDGE: begin
          state <= ACT;
        end
        ACT: begin
          if (advance) begin
            state <= row_finished ? IDLE : READ;
          end else begin
            state <= WRITE;
          end
        end
        WRITE: begin
          if (advance) begin
            state <= row_finished ? IDLE : READ;
          end else if (cl_gnt) begin
            state <= SCAN;
          end
        end
        SCAN: begin
          if (advance) begin
            state <= row_finished ? IDLE : READ;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (state == IDLE && queued) begin
      extract_cy <= queued_cy;
      extract_last <= queued_last;
    end
  end

  always_ff @(posedge clk) begin
    if (state == IDLE) begin
      extract_cell <= 5'd0;
    end else if (advance) begin
      extract_cell <= extract_cell + 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (state == CAPTURE) begin
      extract_word <= row_rdata;
    end
  end

  // compare against the threshold and the smallest listed demand
  always_ff @(posedge clk) begin
    if (state == JUDGE) begin
      extract_above <= extract_word[19:0] > cfg_threshold;
      extract_larger <= extract_word[19:0] > min_demand;
      extract_full <= count == FULL_COUNT;
      extract_filling <= count == LAST_ENTRY;
    end
  end

  // append, replace the smallest, or drop
  assign act_append = extract_above & ~extract_full;
  assign act_replace = extract_above & extract_full & extract_larger;
  assign act_drop = extract_above & extract_full & ~extract_larger;

  // flag every replacement and drop that the counters take
  assign lost = rst_n & ~restart & (state == ACT) & extract_above & extract_full;

  // move to the next cell after a drop, an append or a rescan
  always_comb begin
    case (state)
      ACT: advance = ~act_append & ~act_replace;
      WRITE: advance = cl_gnt & ~extract_rescan;
      SCAN: advance = scan_valid & scan_final;
      default: advance = 1'b0;
    endcase
  end

  assign row_finished = advance & (extract_cell == 5'd31);

  always_ff @(posedge clk) begin
    if (!rst_n || restart) begin
      cl_req <= 1'b0;
      cl_write <= 1'b0;
      cl_addr <= 8'd0;
      extract_replace <= 1'b0;
      extract_rescan <= 1'b0;
      count <= 8'd0;
      replaced <= 16'd0;
      dropped <= 16'd0;
    end else begin
      case (state)
        ACT: begin
          extract_replace <= act_replace;
          extract_rescan <= act_replace | (act_append & extract_filling);
          if (act_append || act_replace) begin
            cl_req <= 1'b1;
            cl_write <= 1'b1;
            cl_addr <= act_replace ? min_index : count;
          end
          if (act_replace) begin
            replaced <= replaced + 16'(replaced != 16'hFFFF);
          end
          if (act_drop) begin
            dropped <= dropped + 16'(dropped != 16'hFFFF);
          end
        end
        WRITE: begin
          if (cl_gnt) begin
            if (!extract_replace) begin
              count <= count + 8'd1;
            end
            if (extract_rescan) begin
              cl_write <= 1'b0;
              cl_addr <= 8'd0;
            end else begin
              cl_req <= 1'b0;
            end
          end
        end
        SCAN: begin
          if (cl_req && cl_gnt) begin
            if (cl_addr == LAST_ENTRY) begin
              cl_req <= 1'b0;
            end else begin
              cl_addr <= cl_addr + 8'd1;
            end
          end
        end
        default: begin
        end
      endcase
    end
  end

  assign cl_wdata = {55'd0, extract_cy, extract_cell, extract_word};

  // rescan the list for the smallest demand, lowest index on a tie
  always_ff @(posedge clk) begin
    if (!rst_n || restart) begin
      read_valid <= 1'b0;
      scan_valid <= 1'b0;
    end else begin
      read_valid <= (state == SCAN) & cl_req & cl_gnt;
      scan_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    if ((state == SCAN) && cl_req && cl_gnt) begin
      read_index <= cl_addr;
      read_final <= cl_addr == LAST_ENTRY;
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid) begin
      scan_demand <= cl_rdata[19:0];
      scan_index <= read_index;
      scan_final <= read_final;
    end
  end

  always_ff @(posedge clk) begin
    if (scan_valid && (scan_index == 8'd0 || scan_demand < min_demand)) begin
      min_demand <= scan_demand;
      min_index <= scan_index;
    end
  end

  // free the half and report the finished frame a cycle later
  always_ff @(posedge clk) begin
    if (!rst_n || restart) begin
      finish <= 1'b0;
      done <= 1'b0;
    end else begin
      finish <= row_finished;
      done <= finish & extract_last;
    end
  end

  assign cluster_count = count;

  // keep the clock while anything is in flight
  assign clk_en = pix_valid
                | (queue_count != 4'd0)
                | ~pix_space
                | pixel_valid
                | excess_valid
                | head_valid
                | sum_valid
                | moment_valid
                | store_valid
                | queued
                | (state != IDLE)
                | finish
                | done;

endmodule
