module xtc_lane_fifo #(
  parameter int WIDTH = 73,
  parameter int TAG_BITS = 9,
  parameter int DEPTH = xtc_pkg::FIFO_DEPTH,
  localparam int POINTER_BITS = $clog2(DEPTH),
  localparam int COUNT_BITS = $clog2(DEPTH + 1),
  localparam int DATA_BITS = WIDTH - TAG_BITS,
  localparam int BYTES = (DATA_BITS + 7) / 8
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_enable,
  input  logic                  write,
  input  logic                  write_taken,
  input  logic [WIDTH-1:0]      write_entry,
  input  logic                  pop,
  output logic [WIDTH-1:0]      head_entry,
  output logic                  head_valid,
  output logic [COUNT_BITS-1:0] free,
  output logic                  empty_next
);

  // pointers carry a wrap bit, so a full and an empty fifo differ
  logic [POINTER_BITS:0]   write_pointer;
  logic [POINTER_BITS:0]   read_pointer;
  logic [POINTER_BITS:0]   write_next;
  logic [POINTER_BITS:0]   read_next;
  logic [COUNT_BITS-1:0]   count;
  logic [COUNT_BITS-1:0]   count_kept;
  logic                    popped;
  logic [COUNT_BITS-1:0]   free_kept;
  logic [COUNT_BITS-1:0]   free_popped;
  logic [WIDTH-1:0]        storage [DEPTH];
  logic                    write_clk;
  logic [DEPTH-1:0]        entry_clk;

  // write clock, running only in the cycles in which the lane writes
  // The entry gates hang below it, so the free-running tree stops at one gate a
  // lane instead of reaching every entry gate across the fifo.
  xtc_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (write),
    .test_enable (test_enable),
    .gated_clk   (write_clk)
  );

  // storage, one gate per entry
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    xtc_clock_gate u_gate (
      .clk         (write_clk),
      .enable      (write_pointer[POINTER_BITS-1:0] == POINTER_BITS'(i)),
      .test_enable (test_enable),
      .gated_clk   (entry_clk[i])
    );

    logic [WIDTH-1:0] entry;

    always_ff @(posedge entry_clk[i]) begin
      entry <= write_entry;
    end

    assign storage[i] = entry;
  end

  // read multiplexer of the data, a copy of the read pointer per byte
  // Each copy selects the 64 entries of one byte only, so its select trees stay
  // short and local instead of spanning the whole data word on the path into
  // cor_data. Synthesis keeps registers as written, so the copies are not merged.
  for (genvar b = 0; b < BYTES; b++) begin : g_byte
    localparam int LOW = 8 * b;
    localparam int BITS = (DATA_BITS - LOW < 8) ? DATA_BITS - LOW : 8;

    logic [POINTER_BITS-1:0] read_select;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        read_select <= '0;
      end else if (pop) begin
        read_select <= read_next[POINTER_BITS-1:0];
      end
    end

    assign head_entry[LOW +: BITS] = storage[read_select][LOW +: BITS];

    assert property (@(posedge clk) disable iff (rst_n !== 1'b1) read_select == read_pointer[POINTER_BITS-1:0]);
  end

  // head tag, held in a register
  // The sequencer's head checks start from this register rather than from the
  // read multiplexer, which would put two multiplexers and the checks in series
  // on the path into cor_data. The register follows every write into the head
  // entry, with the test enable's writes included, and at a pop it takes the
  // next entry's tag, selected ahead of the pop, or the tag written into that
  // entry in the same cycle.
  logic [POINTER_BITS-1:0] tag_select;
  logic [TAG_BITS-1:0]     head_tag;
  logic [TAG_BITS-1:0]     tag_next;
  logic                    write_at_head;
  logic                    write_at_next;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_select <= POINTER_BITS'(1);
    end else if (pop) begin
      tag_select <= tag_select + 1'b1;
    end
  end

  assign write_at_head = test_enable | (write & (write_pointer[POINTER_BITS-1:0] == read_pointer[POINTER_BITS-1:0]));
  assign write_at_next = test_enable | (write & (write_pointer[POINTER_BITS-1:0] == tag_select));
  assign tag_next = write_at_next ? write_entry[DATA_BITS +: TAG_BITS] : storage[tag_select][DATA_BITS +: TAG_BITS];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_tag <= '0;
    end else if (pop) begin
      head_tag <= tag_next;
    end else if (write_at_head) begin
      head_tag <= write_entry[DATA_BITS +: TAG_BITS];
    end
  end

  assign head_entry[DATA_BITS +: TAG_BITS] = head_tag;

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) tag_select == read_next[POINTER_BITS-1:0]);
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
                   head_valid |-> head_tag == storage[read_pointer[POINTER_BITS-1:0]][DATA_BITS +: TAG_BITS]);

  assign head_valid = write_pointer != read_pointer;
  assign count = COUNT_BITS'(write_pointer - read_pointer);

  // pointers and counts
  // pop and write_taken come late from the head checks, so they only select between
  // values made without them, and the free count is held both with and without the last pop
  // a write taken by the output register goes into the empty fifo's free entry but leaves
  // the write pointer, so the entry stays unused and the clock gates stay off the late path
  assign write_next = write_pointer + (POINTER_BITS+1)'(write);
  assign read_next = read_pointer + 1'b1;
  assign empty_next = write_taken | (pop ? write_next == read_next : write_next == read_pointer);
  assign count_kept = COUNT_BITS'(write_next - read_pointer);
  assign free = popped ? free_popped : free_kept;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      popped <= 1'b0;
      free_kept <= COUNT_BITS'(DEPTH);
      free_popped <= COUNT_BITS'(DEPTH);
    end else begin
      if (!write_taken) begin
        write_pointer <= write_next;
      end
      if (pop) begin
        read_pointer <= read_next;
      end
      popped <= pop;
      free_kept <= write_taken ? COUNT_BITS'(DEPTH) : COUNT_BITS'(DEPTH) - count_kept;
      free_popped <= write_taken ? COUNT_BITS'(DEPTH + 1) : COUNT_BITS'(DEPTH + 1) - count_kept;
    end
  end

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(write && !pop && count == COUNT_BITS'(DEPTH)));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(pop && !head_valid));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(write_taken && (!write || head_valid || pop)));

endmodule
