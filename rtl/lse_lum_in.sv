// Luminance input and frame tracking
module lse_lum_in (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear_n,

  input  logic        lum_valid,
  output logic        lum_ready,
  input  logic        lum_sof,
  input  logic [35:0] lum_data,

  output logic        pix_valid,
  output logic        pix_sof,
  output logic        pix_last,
  output logic [35:0] pix_data,
  input  logic [2:0]  pix_space,
  input  logic [2:0]  frame_done,

  output logic        short_frame,
  output logic        discarded
);

  localparam int DEPTH = 4;
  localparam logic [16:0] LAST_COUNT = 17'(lse_pkg::FRAME_PIXELS - 1);

  // port registers
  logic        in_valid;
  logic        in_sof;
  logic [35:0] in_data;
  logic        in_ready;
  logic        ready;

  // frame state
  logic        frame_open;
  logic [16:0] pixel_count;
  logic        waiting;
  logic [2:0]  done_seen;

  // pixel queue
  logic [37:0] queue [DEPTH];
  logic [1:0]  write_pointer;
  logic [1:0]  read_pointer;
  logic [2:0]  queue_count;

  logic        accept;
  logic        start;
  logic        take;
  logic        final_pixel;
  logic        push;
  logic        pop;
  logic [2:0]  done_all;
  logic        release_frame;
  logic        waiting_next;
  logic        closing;
  logic        room;

  // capture the port with no logic in front
  always_ff @(posedge clk) begin
    in_valid <= lum_valid;
    in_sof <= lum_sof;
    in_data <= lum_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_ready <= 1'b0;
    end else begin
      in_ready <= ready;
    end
  end

  // classify each accepted pixel
  assign accept = in_valid & in_ready;
  assign start = accept & in_sof;
  assign take = accept & ~in_sof & frame_open;
  assign final_pixel = take & (pixel_count == LAST_COUNT);
  assign push = start | take;
  assign pop = (queue_count != 3'd0) & (&pix_space);

  // track the open frame
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_open <= 1'b0;
      pixel_count <= 17'd0;
    end else if (start) begin
      frame_open <= 1'b1;
      pixel_count <= 17'd1;
    end else if (take) begin
      frame_open <= ~final_pixel;
      pixel_count <= pixel_count + 17'd1;
    end
  end

  // wait for every color to finish the closed frame
  assign done_all = done_seen | frame_done;
  assign release_frame = waiting & (&done_all);
  assign waiting_next = final_pixel | (waiting & ~release_frame);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      waiting <= 1'b0;
      done_seen <= 3'b000;
    end else begin
      waiting <= waiting_next;
      if (waiting && !release_frame) begin
        done_seen <= done_all;
      end else begin
        done_seen <= 3'b000;
      end
    end
  end

  // Lower ready for a cycle whenever the pixel in flight could be the last
  // one of the frame, because the port registers leave no way to refuse it.
  assign closing = ready & frame_open
                 & ((take & (pixel_count == LAST_COUNT - 17'd1))
                 | (~accept & (pixel_count == LAST_COUNT)));

  // keep room for the pixels already in flight
  assign room = ({1'b0, queue_count} + 4'(push) + 4'(ready)) <= 4'(DEPTH - 1);

  // The core reset clears ready at once, so that no pixel is taken at an edge
  // where rst_n is already low.
  always_ff @(posedge clk or negedge clear_n) begin
    if (!clear_n) begin
      ready <= 1'b0;
    end else if (!rst_n) begin
      ready <= 1'b0;
    end else begin
      ready <= ~waiting_next & ~closing & room;
    end
  end

  assign lum_ready = ready;

  // Write the free entry on every cycle and let push only move the pointer,
  // which keeps the classification out of the enable of 152 registers.
  always_ff @(posedge clk) begin
    if (queue_count != 3'(DEPTH)) begin
      queue[write_pointer] <= {start, final_pixel, in_data};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 2'd0;
      read_pointer <= 2'd0;
      queue_count <= 3'd0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 2'd1;
      end
      queue_count <= queue_count + 3'(push) - 3'(pop);
    end
  end

  // broadcast when every color has space
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pix_valid <= 1'b0;
      pix_sof <= 1'b0;
      pix_last <= 1'b0;
    end else begin
      pix_valid <= pop;
      pix_sof <= pop & queue[read_pointer][37];
      pix_last <= pop & queue[read_pointer][36];
    end
  end

  always_ff @(posedge clk) begin
    pix_data <= queue[read_pointer][35:0];
  end

  // report frame faults
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      short_frame <= 1'b0;
      discarded <= 1'b0;
    end else begin
      short_frame <= start & frame_open;
      discarded <= accept & ~in_sof & ~frame_open;
    end
  end

endmodule
