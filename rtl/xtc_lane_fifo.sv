module xtc_lane_fifo #(
  parameter int WIDTH = 72,
  parameter int DEPTH = xtc_pkg::FIFO_DEPTH,
  localparam int POINTER_BITS = $clog2(DEPTH),
  localparam int COUNT_BITS = $clog2(DEPTH + 1)
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_enable,
  input  logic                  write,
  input  logic [WIDTH-1:0]      write_entry,
  input  logic                  pop,
  output logic [WIDTH-1:0]      head_entry,
  output logic                  head_valid,
  output logic [COUNT_BITS-1:0] free,
  output logic                  empty_next
);

  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [COUNT_BITS-1:0]   count;
  logic [COUNT_BITS-1:0]   count_next;
  logic [WIDTH-1:0]        storage [DEPTH];
  logic [DEPTH-1:0]        entry_clk;

  // storage, one gate per entry
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    xtc_clock_gate u_gate (
      .clk         (clk),
      .enable      (write && write_pointer == POINTER_BITS'(i)),
      .test_enable (test_enable),
      .gated_clk   (entry_clk[i])
    );

    logic [WIDTH-1:0] entry;

    always_ff @(posedge entry_clk[i]) begin
      entry <= write_entry;
    end

    assign storage[i] = entry;
  end

  assign head_entry = storage[read_pointer];
  assign head_valid = count != '0;

  // pointers and counts
  assign count_next = count + COUNT_BITS'(write) - COUNT_BITS'(pop);
  assign empty_next = count_next == '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      free <= COUNT_BITS'(DEPTH);
    end else begin
      if (write) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
      count <= count_next;
      free <= COUNT_BITS'(DEPTH) - count_next;
    end
  end

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(write && !pop && count == COUNT_BITS'(DEPTH)));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(pop && !head_valid));

endmodule
