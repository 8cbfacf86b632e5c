module xtc_scheduler
  import xtc_pkg::*;
#(
  parameter int LANES = 5,
  localparam int SLOTS = slots(LANES),
  localparam int SLOT_BITS = slot_bits(LANES)
) (
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic [8:0]           sched_len,
  input  logic [8:0]           walk_lead,
  input  logic [7:0]           walk_step,

  input  logic                 window_start,
  input  logic [15:0]          window_start_tag,
  input  logic [SLOTS*9-1:0]   slot_written,
  input  logic [SLOTS-1:0]     slot_closed,
  input  logic [SLOTS-1:0]     slot_early,
  input  logic [SLOTS-1:0]     slot_closing,
  output logic [SLOTS-1:0]     slot_free,
  output logic                 window_room,

  input  logic [LANES*7-1:0]   fifo_free,

  output logic                 list_read,
  output logic [7:0]           list_row,

  output logic                 s2_valid,
  output logic                 s2_first,
  output logic                 s2_last,
  output logic [2:0]           s2_window,
  output logic [SLOT_BITS-1:0] s2_slot,
  output logic [8:0]           s2_written,
  output logic                 s2_closed,

  output logic                 tag_valid,
  output logic [15:0]          tag_head,
  input  logic                 tag_next,
  input  logic                 window_done,

  output logic [2:0]           walk_done_count,
  output logic                 walk_blocked,
  output logic                 idle
);

  // a row stays counted in flight one cycle past its FIFO write at edge 9, so that
  // the registered free count has caught up before the credit is returned
  localparam int FLIGHT_STAGES = 9;

  // accepted windows
  logic [1:0]           accept_window;
  logic [SLOT_BITS-1:0] accept_slot;
  logic [2:0]           walk_queue;
  logic [SLOTS-1:0]     slot_busy;

  assign accept_slot = accept_window[SLOT_BITS-1:0];

  // walk state
  logic [2:0]           walk_window;
  logic [SLOT_BITS-1:0] walk_slot;
  logic [7:0]           row;
  logic                 first_row;
  logic [7:0]           last_row;
  logic [7:0]           step;
  logic [8:0]           threshold;
  logic [12:0]          step_sum;
  logic [3:0]           in_flight;

  assign walk_slot = walk_window[SLOT_BITS-1:0];

  // issue check
  logic                 walk_active;
  logic [SLOTS-1:0]     slot_ready;
  logic                 row_ready;
  logic                 credits_ok;
  logic                 issue;
  logic                 issue_last;

  assign walk_active = walk_queue != 3'd0;

  // every slot is compared and the walk's slot chosen after, to keep the select off the compare
  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      if (first_row) begin
        slot_ready[s] = slot_closed[s] | slot_closing[s] | (slot_written[s*9 +: 9] >= walk_lead);
      end else begin
        slot_ready[s] = slot_closed[s] | slot_closing[s] | (slot_written[s*9 +: 9] >= threshold);
      end
    end
  end

  assign row_ready = slot_ready[walk_slot];

  always_comb begin
    credits_ok = 1'b1;
    for (int lane = 0; lane < LANES; lane++) begin
      if (fifo_free[lane*7 +: 7] <= {3'b000, in_flight}) begin
        credits_ok = 1'b0;
      end
    end
  end

  assign issue = walk_active & row_ready & credits_ok;
  assign list_read = issue;
  assign list_row = row;

  logic [7:0] row_limit;
  assign row_limit = first_row ? 8'(sched_len - 9'd1) : last_row;
  assign issue_last = row == row_limit;

  // thresholds in 1/16 beat, saturated at 256 beats
  // threshold holds the current row's and step_sum the next row's, so the adder
  // and the row 0 choice stay off the issue path
  function automatic logic [12:0] saturate(input logic [13:0] sum);
    return (sum >= 14'd4096) ? 13'd4096 : sum[12:0];
  endfunction

  logic [13:0] lead_sum;
  logic [8:0]  row1_threshold;
  logic [12:0] row2_sum;
  logic [12:0] step_sum_next;

  assign lead_sum = {1'b0, walk_lead, 4'b0000};
  assign row1_threshold = 9'(saturate(lead_sum + {6'd0, walk_step}) >> 4);
  assign row2_sum = saturate(lead_sum + {5'd0, walk_step, 1'b0});
  assign step_sum_next = saturate({1'b0, step_sum} + {6'd0, step});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      walk_window <= 3'd0;
      row <= 8'd0;
      first_row <= 1'b1;
      last_row <= 8'd0;
      step <= 8'd0;
      threshold <= 9'd0;
      step_sum <= 13'd0;
    end else if (issue) begin
      if (first_row) begin
        last_row <= 8'(sched_len - 9'd1);
        step <= walk_step;
        threshold <= row1_threshold;
        step_sum <= row2_sum;
      end else begin
        threshold <= step_sum[12:4];
        step_sum <= step_sum_next;
      end
      if (issue_last) begin
        walk_window <= walk_window + 3'd1;
        row <= 8'd0;
        first_row <= 1'b1;
      end else begin
        row <= row + 8'd1;
        first_row <= 1'b0;
      end
    end
  end

  // rows in flight and walks leaving S8
  logic [FLIGHT_STAGES-1:0] flight_pipe;
  logic [FLIGHT_STAGES-1:0] done_pipe;
  logic                     row_leaves;

  assign row_leaves = flight_pipe[FLIGHT_STAGES-1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flight_pipe <= '0;
      done_pipe <= '0;
      in_flight <= 4'd0;
      walk_done_count <= 3'd0;
    end else begin
      flight_pipe <= {flight_pipe[FLIGHT_STAGES-2:0], issue};
      done_pipe <= {done_pipe[FLIGHT_STAGES-2:0], issue & issue_last};
      in_flight <= in_flight + {3'd0, issue} - {3'd0, row_leaves};
      walk_done_count <= walk_done_count + {2'd0, done_pipe[FLIGHT_STAGES-1]};
    end
  end

  // row metadata, S1 to S3
  logic                 s1_valid;
  logic                 s1_first;
  logic                 s1_last;
  logic [2:0]           s1_window;
  logic [SLOT_BITS-1:0] s1_slot;
  logic                 s3_release;
  logic [SLOT_BITS-1:0] s3_slot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      s1_first <= 1'b0;
      s1_last <= 1'b0;
      s1_window <= 3'd0;
      s1_slot <= '0;
      s2_valid <= 1'b0;
      s2_first <= 1'b0;
      s2_last <= 1'b0;
      s2_window <= 3'd0;
      s2_slot <= '0;
      s2_written <= 9'd0;
      s2_closed <= 1'b0;
      s3_release <= 1'b0;
      s3_slot <= '0;
    end else begin
      s1_valid <= issue;
      s1_first <= first_row;
      s1_last <= issue_last;
      s1_window <= walk_window;
      s1_slot <= walk_slot;
      s2_valid <= s1_valid;
      s2_first <= s1_first;
      s2_last <= s1_last;
      s2_window <= s1_window;
      s2_slot <= s1_slot;
      s2_written <= slot_written[s1_slot*9 +: 9];
      s2_closed <= slot_early[s1_slot];
      s3_release <= s2_valid & s2_last;
      s3_slot <= s2_slot;
    end
  end

  // slots and windows
  logic [SLOTS-1:0] slot_busy_next;
  logic [2:0]       walk_queue_next;

  always_comb begin
    slot_busy_next = slot_busy;
    if (s3_release) begin
      slot_busy_next[s3_slot] = 1'b0;
    end
    if (window_start) begin
      slot_busy_next[accept_slot] = 1'b1;
    end
  end

  assign walk_queue_next = walk_queue + {2'd0, window_start} - {2'd0, issue & issue_last};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accept_window <= 2'd0;
      walk_queue <= 3'd0;
      slot_busy <= '0;
      slot_free <= '0;
    end else begin
      if (window_start) begin
        accept_window <= accept_window + 2'd1;
      end
      walk_queue <= walk_queue_next;
      slot_busy <= slot_busy_next;
      slot_free <= ~slot_busy_next;
    end
  end

  // tag queue
  logic [15:0]          tag_memory [SLOTS];
  logic [SLOT_BITS-1:0] tag_write_pointer;
  logic [SLOT_BITS-1:0] tag_read_pointer;
  logic [2:0]           tag_count;
  logic [2:0]           tag_count_next;
  logic                 tag_pop;

  assign tag_pop = tag_next & (tag_count != 3'd0);
  assign tag_count_next = tag_count + {2'd0, window_start} - {2'd0, tag_pop};
  assign tag_valid = tag_count != 3'd0;
  assign tag_head = tag_memory[tag_read_pointer];

  always_ff @(posedge clk) begin
    if (window_start) begin
      tag_memory[tag_write_pointer] <= window_start_tag;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_write_pointer <= '0;
      tag_read_pointer <= '0;
      tag_count <= 3'd0;
    end else begin
      if (window_start) begin
        tag_write_pointer <= tag_write_pointer + 1'b1;
      end
      if (tag_pop) begin
        tag_read_pointer <= tag_read_pointer + 1'b1;
      end
      tag_count <= tag_count_next;
    end
  end

  // windows in flight, from the first beat taken to the load of the cor_last beat
  logic [2:0] window_count;
  logic [2:0] window_count_next;

  assign window_count_next = window_count + {2'd0, window_start} - {2'd0, window_done};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_count <= 3'd0;
      window_room <= 1'b0;
    end else begin
      window_count <= window_count_next;
      window_room <= window_count_next < 3'(SLOTS);
    end
  end

  // status
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      walk_blocked <= 1'b0;
      idle <= 1'b0;
    end else begin
      walk_blocked <= walk_active & row_ready & ~credits_ok & (in_flight == 4'd0);
      idle <= (walk_queue == 3'd0) & (in_flight == 4'd0) & (window_count == 3'd0) & (slot_busy == '0);
    end
  end

endmodule
