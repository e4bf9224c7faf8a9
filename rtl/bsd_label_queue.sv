// ----------------------------------------------------------------------------
// bsd_label_queue.sv -- label stream queue with registered head
// ----------------------------------------------------------------------------

module bsd_label_queue #(
  parameter int DEPTH = 16,
  parameter int WIDTH = 26
) (
  input  logic             clk,
  input  logic             rst,

  input  logic             push,
  input  logic [WIDTH-1:0] push_word,
  output logic             full,

  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_word
);

  localparam int INDEX_BITS = $clog2(DEPTH);
  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  logic [DEPTH-1:0][WIDTH-1:0] entry;
  logic [INDEX_BITS-1:0]       read_pointer;
  logic [INDEX_BITS-1:0]       write_pointer;
  logic [INDEX_BITS-1:0]       next_read;
  logic [COUNT_BITS-1:0]       count;
  logic [COUNT_BITS-1:0]       next_count;
  logic                        push_accept;
  logic                        pop;

  assign push_accept = push && !full;
  assign pop         = out_valid && out_ready;
  assign next_read   = read_pointer + INDEX_BITS'(1);
  assign next_count  = count + COUNT_BITS'(push_accept) - COUNT_BITS'(pop);
  assign full        = (count == COUNT_BITS'(DEPTH));

  // Storage
  always_ff @(posedge clk) begin
    if (push_accept) begin
      entry[write_pointer] <= push_word;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_pointer  <= '0;
      write_pointer <= '0;
      count         <= '0;
      out_valid     <= 1'b0;
    end else begin
      if (push_accept) begin
        write_pointer <= write_pointer + INDEX_BITS'(1);
      end
      if (pop) begin
        read_pointer <= next_read;
      end
      count     <= next_count;
      out_valid <= (next_count != '0);
    end
  end

  // The head word is a register copy of the oldest entry, so the port sees
  // flops and out_ready steers only this register and the pointers. The next
  // entry is already stored unless it is the one being pushed.
  always_ff @(posedge clk) begin
    if (rst) begin
      out_word <= '0;
    end else if (pop) begin
      if (count >= COUNT_BITS'(2)) begin
        out_word <= entry[next_read];
      end else if (push_accept) begin
        out_word <= push_word;
      end
    end else if ((count == '0) && push_accept) begin
      out_word <= push_word;
    end
  end

endmodule
