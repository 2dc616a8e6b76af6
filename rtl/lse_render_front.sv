// Renderer front end
module lse_render_front (
  input  logic         clk,
  input  logic         gclk,
  input  logic         rst_n,
  input  logic         clear_n,

  input  logic         drive_loaded,

  input  logic         line_valid,
  output logic         line_ready,
  input  logic [10:0]  line_index,
  input  logic         line_done,

  output logic         tm_req,
  output logic [7:0]   tm_addr,
  input  logic [127:0] tm_rdata,

  output logic         ln_req,
  output logic [7:0]   ln_addr,

  output logic         front_bank,
  output logic         front_valid,
  output logic         line0_req,
  input  logic         line0_ack,
  input  logic         line0_swap,

  input  logic         setup_busy,
  input  logic         setup_full,
  output logic         enable,

  output logic         lens_valid,
  output logic [10:0]  line,
  output logic [5:0]   column,
  output logic         fixed
);

  localparam logic [5:0] LAST_COLUMN = 6'(lse_pkg::TILE_COLUMNS - 1);

  // request port
  logic        request_valid;
  logic        request_offered;
  logic [10:0] request_index;
  logic        accepted;
  logic [1:0]  lines;
  logic [1:0]  lines_next;

  // line slot
  logic        held_valid;
  logic [10:0] held_index;
  logic        pending;
  logic [10:0] pending_index;
  logic        pending_first;
  logic        in_line;
  logic        swap_wait;
  logic        take;

  // tile launch
  logic        pipe_empty;
  logic        swap;
  logic        fetch_bank;
  logic        fixed_start;
  logic        launch_first;
  logic        launch_next;
  logic        launch;
  logic [5:0]  next_column;
  logic [4:0]  first_row;

  // tile pipeline
  logic        fetch_valid;
  logic        index_valid;
  logic [7:0]  cluster;

  // capture the request port
  always_ff @(posedge clk) begin
    request_valid <= line_valid;
    request_index <= line_index;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_offered <= 1'b0;
    end else begin
      request_offered <= line_ready;
    end
  end

  assign accepted = request_valid & request_offered;

  // Count lines from acceptance to their last word at the port. Ready is
  // offered only with room for a request at this edge and one at the next,
  // because a request becomes visible one cycle after it is taken.
  assign lines_next = lines + 2'(accepted) - 2'(line_done);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lines <= 2'd0;
    end else begin
      lines <= lines_next;
    end
  end

  // The core reset clears line_ready at once, so that no request is taken at
  // an edge where rst_n is already low.
  always_ff @(posedge clk or negedge clear_n) begin
    if (!clear_n) begin
      line_ready <= 1'b0;
    end else if (!rst_n) begin
      line_ready <= 1'b0;
    end else begin
      line_ready <= (lines_next + 2'(line_ready)) <= 2'd1;
    end
  end

  // pick the next line, a held request first
  assign pending = held_valid | accepted;
  assign pending_index = held_valid ? held_index : request_index;
  assign pending_first = (pending_index == 11'd0);

  // start a line once the last tile of the previous one has left
  assign pipe_empty = ~fetch_valid & ~index_valid & ~lens_valid & ~setup_busy & ~setup_full;
  assign take = pending & ~in_line & pipe_empty;

  // Line 0 asks whether to swap before its first tile-map read. The read
  // goes out in the acknowledge cycle, already from the new bank.
  assign line0_req = swap_wait | (take & pending_first);
  assign swap = line0_ack & line0_swap;
  assign fetch_bank = front_bank ^ swap;
  assign fixed_start = ~(front_valid | swap) | ~drive_loaded;

  // launch one tile at a time
  assign launch_first = (take & (~pending_first | line0_ack)) | (swap_wait & line0_ack);
  assign launch_next = in_line & ~swap_wait & pipe_empty;
  assign launch = launch_first | launch_next;
  assign next_column = column + 6'd1;
  assign first_row = swap_wait ? line[10:6] : pending_index[10:6];

  // read the tile-map word of the tile, skipped on a fixed-code line
  assign tm_req = launch_first ? ~fixed_start : (launch_next & ~fixed);
  assign tm_addr = launch_first ? {fetch_bank, first_row, 2'b00}
                                : {front_bank, line[10:6], next_column[5:4]};

  // hold the line slot
  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
      in_line <= 1'b0;
      swap_wait <= 1'b0;
    end else begin
      held_valid <= pending & ~take;
      if (take) begin
        in_line <= 1'b1;
      end else if (launch_next && next_column == LAST_COLUMN) begin
        in_line <= 1'b0;
      end
      if (take && pending_first && !line0_ack) begin
        swap_wait <= 1'b1;
      end else if (line0_ack) begin
        swap_wait <= 1'b0;
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (accepted && !take) begin
      held_index <= request_index;
    end
  end

  // keep the line and column of the tile in flight
  always_ff @(posedge gclk) begin
    if (take) begin
      line <= pending_index;
    end
    if (launch_first) begin
      column <= 6'd0;
      fixed <= fixed_start;
    end else if (launch_next) begin
      column <= next_column;
    end
  end

  // toggle the front bank on a swap
  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      front_bank <= 1'b0;
      front_valid <= 1'b0;
    end else if (swap) begin
      front_bank <= ~front_bank;
      front_valid <= 1'b1;
    end
  end

  // advance the tile marks
  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      fetch_valid <= 1'b0;
      index_valid <= 1'b0;
      lens_valid <= 1'b0;
    end else begin
      fetch_valid <= launch;
      index_valid <= fetch_valid;
      lens_valid <= index_valid;
    end
  end

  // select the tile's cluster index, then read its lens element
  always_ff @(posedge gclk) begin
    cluster <= tm_rdata[8 * column[3:0] +: 8];
  end

  assign ln_req = index_valid & ~fixed;
  assign ln_addr = cluster;

  // open the clock for any change
  assign enable = accepted
                | take
                | launch
                | fetch_valid
                | index_valid
                | lens_valid
                | setup_busy
                | line0_ack;

endmodule
