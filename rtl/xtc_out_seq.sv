module xtc_out_seq #(
  parameter int LANES = 5
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                test_enable,
  input  logic [LANES-1:0]    fifo_write,
  input  logic [LANES*6-1:0]  fifo_k,
  input  logic [LANES*3-1:0]  fifo_window,
  input  logic [LANES*64-1:0] fifo_data,
  output logic [LANES*7-1:0]  fifo_free,
  input  logic                tag_valid,
  input  logic [15:0]         tag_head,
  output logic                tag_next,
  output logic                window_done,
  input  logic [2:0]          walk_done_count,
  input  logic                walk_blocked,
  output logic                cor_valid,
  output logic [63:0]         cor_data,
  output logic                cor_last,
  output logic [15:0]         cor_tag,
  input  logic                cor_ready,
  output logic                zero_event,
  output logic                empty
);

  localparam int ENTRY_BITS = 73;

  logic [ENTRY_BITS-1:0] head_entry [LANES];
  logic [LANES-1:0]      head_valid;
  logic [LANES-1:0]      empty_next;
  logic [LANES-1:0]      pop;
  logic [LANES-1:0]      write_taken;

  // lane fifos, entry {window, k, data}
  for (genvar f = 0; f < LANES; f++) begin : g_fifo
    xtc_lane_fifo #(
      .WIDTH (ENTRY_BITS)
    ) u_fifo (
      .clk         (clk),
      .rst_n       (rst_n),
      .test_enable (test_enable),
      .write       (fifo_write[f]),
      .write_taken (write_taken[f]),
      .write_entry ({fifo_window[3*f +: 3], fifo_k[6*f +: 6], fifo_data[64*f +: 64]}),
      .pop         (pop[f]),
      .head_entry  (head_entry[f]),
      .head_valid  (head_valid[f]),
      .free        (fifo_free[7*f +: 7]),
      .empty_next  (empty_next[f])
    );
  end

  // sequencer position
  logic [2:0] window;
  logic [7:0] channel;
  logic [2:0] lane;
  logic [5:0] expected_k [LANES];
  logic [2:0] windows_emitted;

  // the walk's state is seen two cycles late, so that a result leaving S8 is in its fifo first
  logic [2:0] walk_done_delay;
  logic       walk_blocked_delay [2];

  // window w counts as walked only while the delayed walk-done count is 1 to 4 ahead of
  // the windows emitted, since the count can also trail them. Both outcomes of the
  // compare are registered, one for each value of windows_emitted, so only a select
  // stays in front of the zero fill.
  logic [2:0] walk_lead_now;
  logic [2:0] walk_lead_after;
  logic       walked_now;
  logic       walked_after;
  logic       window_stepped;

  assign walk_lead_now = walk_done_delay - windows_emitted;
  assign walk_lead_after = walk_done_delay - windows_emitted - 3'd1;

  // head classification, an offset of 4 to 7 windows is an old window
  // With up to four windows in flight a head can hold w+1 to w+3, or a late result of w-1,
  // while the sequencer waits on w.
  // a result written to an empty fifo can be emitted in the cycle of its write
  logic [LANES-1:0] stale;
  logic [LANES-1:0] match;
  logic [LANES-1:0] incoming_match;

  always_comb begin
    for (int f = 0; f < LANES; f++) begin
      logic [2:0] window_offset;
      window_offset = head_entry[f][72:70] - window;
      stale[f] = head_valid[f] && (window_offset[2] || (window_offset == 3'd0 && head_entry[f][69:64] < expected_k[f]));
      match[f] = head_valid[f] && window_offset == 3'd0 && head_entry[f][69:64] == expected_k[f];
      incoming_match[f] = !head_valid[f] && fifo_write[f] && fifo_window[3*f +: 3] == window && fifo_k[6*f +: 6] == expected_k[f];
    end
  end

  logic        awaited_valid;
  logic        awaited_stale;
  logic        awaited_match;
  logic        awaited_incoming;
  logic        awaited_write;
  logic [63:0] awaited_data;
  logic [63:0] incoming_data;

  always_comb begin
    awaited_valid = 1'b0;
    awaited_stale = 1'b0;
    awaited_match = 1'b0;
    awaited_incoming = 1'b0;
    awaited_write = 1'b0;
    awaited_data = '0;
    incoming_data = '0;
    for (int f = 0; f < LANES; f++) begin
      if (lane == f[2:0]) begin
        awaited_valid = head_valid[f];
        awaited_stale = stale[f];
        awaited_match = match[f] || incoming_match[f];
        awaited_incoming = incoming_match[f];
        awaited_write = fifo_write[f];
        awaited_data = head_entry[f][63:0];
        incoming_data = fifo_data[64*f +: 64];
      end
    end
  end

  // emit or zero fill
  logic tag_ready;
  logic walk_finished;
  logic walk_stuck;
  logic emit_head;
  logic zero_fill;
  logic load;
  logic emit;

  assign tag_ready = tag_valid || channel != 8'd0;
  assign walk_finished = window_stepped ? walked_after : walked_now;
  assign walk_stuck = walk_blocked && walk_blocked_delay[0] && walk_blocked_delay[1] && !awaited_valid && !awaited_write;
  assign emit_head = tag_ready && awaited_match;
  assign zero_fill = tag_ready && !awaited_match && !awaited_stale && (walk_finished || walk_stuck);
  assign load = !cor_valid || cor_ready;
  assign emit = load && (emit_head || zero_fill);

  always_comb begin
    for (int f = 0; f < LANES; f++) begin
      pop[f] = stale[f] || (lane == f[2:0] && emit_head && load && !awaited_incoming);
      write_taken[f] = lane == f[2:0] && emit_head && load && awaited_incoming;
    end
  end

  // position, with the expected k of each fifo counted as its channels are emitted
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window <= 3'd0;
      channel <= 8'd0;
      lane <= 3'd0;
      expected_k <= '{default: 6'd0};
      windows_emitted <= 3'd0;
      walk_done_delay <= 3'd0;
      walked_now <= 1'b0;
      walked_after <= 1'b0;
      window_stepped <= 1'b0;
      walk_blocked_delay[0] <= 1'b0;
      walk_blocked_delay[1] <= 1'b0;
    end else begin
      walk_done_delay <= walk_done_count;
      walked_now <= walk_lead_now != 3'd0 && walk_lead_now <= 3'd4;
      walked_after <= walk_lead_after != 3'd0 && walk_lead_after <= 3'd4;
      window_stepped <= emit && channel == 8'd255;
      walk_blocked_delay[0] <= walk_blocked;
      walk_blocked_delay[1] <= walk_blocked_delay[0];
      if (emit) begin
        channel <= channel + 1'b1;
        if (channel == 8'd255) begin
          window <= window + 1'b1;
          windows_emitted <= windows_emitted + 1'b1;
          lane <= 3'd0;
          expected_k <= '{default: 6'd0};
        end else begin
          lane <= (lane == 3'(LANES - 1)) ? 3'd0 : lane + 1'b1;
          for (int f = 0; f < LANES; f++) begin
            if (lane == f[2:0]) begin
              expected_k[f] <= expected_k[f] + 1'b1;
            end
          end
        end
      end
    end
  end

  // output register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cor_valid <= 1'b0;
      cor_data <= '0;
      cor_last <= 1'b0;
      cor_tag <= '0;
    end else if (load) begin
      cor_valid <= emit_head || zero_fill;
      if (emit_head || zero_fill) begin
        // the fifo head keeps its single gate level in front of the register
        cor_data <= (awaited_data & {64{emit_head && !awaited_incoming}}) | (incoming_data & {64{awaited_incoming}});
        cor_last <= channel == 8'd255;
      end
      if (emit && channel == 8'd0) begin
        cor_tag <= tag_head;
      end
    end
  end

  // the tag queue pops one beat before the window's last, so that the next tag heads the
  // queue in time for channel 0, and the window stays counted until its cor_last beat loads
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_next <= 1'b0;
      window_done <= 1'b0;
      zero_event <= 1'b0;
      empty <= 1'b1;
    end else begin
      tag_next <= emit && channel == 8'd254;
      window_done <= emit && channel == 8'd255;
      zero_event <= emit && zero_fill;
      empty <= (&empty_next) && !(|fifo_write) && !(cor_valid && !cor_ready) && !emit;
    end
  end

endmodule
