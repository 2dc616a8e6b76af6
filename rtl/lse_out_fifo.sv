// Output word queue
module lse_out_fifo #(
  parameter int WIDTH = 21,
  parameter int DEPTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             clear_n,

  input  logic             push,
  input  logic [WIDTH-1:0] push_data,

  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  // The output register is the head entry, so the store holds one word less.
  localparam int STORE = DEPTH - 1;
  localparam int POINTER_BITS = $clog2(STORE);
  localparam logic [POINTER_BITS-1:0] LAST_ENTRY = POINTER_BITS'(STORE - 1);

  logic [WIDTH-1:0]        store [STORE];
  logic [WIDTH-1:0]        store_head;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS:0]   count;
  logic                    pop;
  logic                    store_empty;
  logic                    direct;
  logic                    keep;
  logic                    refill;

  assign pop = out_valid & out_ready;
  assign store_empty = (count == '0);

  // a word goes straight to the head when nothing is ahead of it
  assign direct = push & store_empty & (~out_valid | pop);
  assign keep = push & ~direct;
  assign refill = pop & ~store_empty;

  // Load the head entry. The core reset clears out_valid at once, so that no
  // word is taken at an edge where rst_n is already low.
  always_ff @(posedge clk or negedge clear_n) begin
    if (!clear_n) begin
      out_valid <= 1'b0;
    end else if (!rst_n) begin
      out_valid <= 1'b0;
    end else if (direct || refill) begin
      out_valid <= 1'b1;
    end else if (pop) begin
      out_valid <= 1'b0;
    end
  end

  always_comb begin
    store_head = store[0];
    for (int i = 1; i < STORE; i++) begin
      if (read_pointer == POINTER_BITS'(i)) begin
        store_head = store[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (direct) begin
      out_data <= push_data;
    end else if (refill) begin
      out_data <= store_head;
    end
  end

  // queue words behind the head
  always_ff @(posedge clk) begin
    if (keep) begin
      store[write_pointer] <= push_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (keep) begin
        write_pointer <= (write_pointer == LAST_ENTRY) ? '0 : write_pointer + 1'b1;
      end
      if (refill) begin
        read_pointer <= (read_pointer == LAST_ENTRY) ? '0 : read_pointer + 1'b1;
      end
      count <= count + (POINTER_BITS + 1)'(keep) - (POINTER_BITS + 1)'(refill);
    end
  end

endmodule
