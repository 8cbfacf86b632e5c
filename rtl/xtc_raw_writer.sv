module xtc_raw_writer
  import xtc_pkg::*;
#(
  parameter int LANES = 5,
  localparam int SLOTS = slots(LANES),
  localparam int SLOT_ROWS = slot_rows(LANES),
  localparam int SLOT_BITS = slot_bits(LANES)
) (
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic                 raw_valid,
  input  logic [63:0]          raw_data,
  input  logic                 raw_last,
  input  logic [15:0]          raw_tag,
  output logic                 raw_ready,

  input  logic                 run,
  input  logic [SLOTS-1:0]     slot_free,
  input  logic                 window_room,

  output logic [LANES-1:0]     bank_write,
  output logic [7:0]           write_row,
  output logic [63:0]          write_data,

  output logic [SLOTS*9-1:0]   slot_written,
  output logic [SLOTS-1:0]     slot_closed,
  output logic [SLOTS-1:0]     slot_early,
  output logic [SLOTS-1:0]     slot_closing,

  output logic                 window_start,
  output logic [15:0]          window_start_tag,
  output logic                 early_event,
  output logic                 late_event,
  output logic                 busy
);

  // pin registers
  logic        pin_valid;
  logic        pin_last;
  logic [63:0] pin_data;
  logic [15:0] pin_tag;
  logic        ready_shown;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pin_valid <= 1'b0;
      pin_last <= 1'b0;
      ready_shown <= 1'b0;
    end else begin
      pin_valid <= raw_valid;
      pin_last <= raw_last;
      ready_shown <= raw_ready;
    end
  end

  always_ff @(posedge clk) begin
    pin_data <= raw_data;
    pin_tag <= raw_tag;
  end

  logic pin_take;
  assign pin_take = pin_valid & ready_shown;

  // skid buffer
  // A beat moves only at an edge with raw_valid and raw_ready both high. The ready
  // decided from the count at one edge is shown at the next, so two beats can still
  // arrive after the count it was decided on: the one in the pin register and the one
  // moving at that next edge. The buffer holds four, so ready stays high up to two.
  localparam int SKID_DEPTH = 4;

  logic [2:0]  skid_count;
  logic [1:0]  skid_read;
  logic [1:0]  skid_write;
  logic [63:0] skid_data [SKID_DEPTH];
  logic        skid_last [SKID_DEPTH];
  logic [15:0] skid_tag [SKID_DEPTH];

  logic        head_valid;
  logic [63:0] head_data;
  logic        head_last;
  logic [15:0] head_tag;
  logic        head_accept;
  logic        take;
  logic        skid_pop;
  logic        skid_push;
  logic [2:0]  skid_count_next;

  assign head_valid = (skid_count != 3'd0) | pin_take;
  assign head_data = (skid_count != 3'd0) ? skid_data[skid_read] : pin_data;
  assign head_last = (skid_count != 3'd0) ? skid_last[skid_read] : pin_last;
  assign head_tag = (skid_count != 3'd0) ? skid_tag[skid_read] : pin_tag;
  assign take = head_valid & head_accept;
  assign skid_pop = take & (skid_count != 3'd0);
  assign skid_push = pin_take & ~(take & (skid_count == 3'd0));
  assign skid_count_next = skid_count - {2'b00, skid_pop} + {2'b00, skid_push};

  always_ff @(posedge clk) begin
    if (skid_push) begin
      skid_data[skid_write] <= pin_data;
      skid_last[skid_write] <= pin_last;
      skid_tag[skid_write] <= pin_tag;
    end
  end

  logic raw_ready_next;
  assign raw_ready_next = skid_count_next <= 3'(SKID_DEPTH - 2);

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) skid_count <= 3'(SKID_DEPTH));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_count <= 3'd0;
      skid_read <= 2'd0;
      skid_write <= 2'd0;
      raw_ready <= 1'b0;
    end else begin
      skid_count <= skid_count_next;
      if (skid_pop) begin
        skid_read <= skid_read + 2'd1;
      end
      if (skid_push) begin
        skid_write <= skid_write + 2'd1;
      end
      raw_ready <= raw_ready_next;
    end
  end

  // framing
  logic                 in_window;
  logic                 dropping;
  logic [7:0]           beat_count;
  logic [2:0]           bank_index;
  logic [7:0]           row_index;
  logic [SLOT_BITS-1:0] window_slot;
  logic [SLOT_BITS-1:0] next_slot;

  logic                 first_beat;
  logic                 final_beat;
  logic                 start_allowed;
  logic                 write_beat;
  logic                 close_beat;
  logic [SLOT_BITS-1:0] beat_slot;

  assign first_beat = ~in_window & ~dropping;
  assign final_beat = beat_count == 8'd255;
  assign start_allowed = run & slot_free[next_slot] & window_room & ~window_start;
  assign head_accept = ~first_beat | start_allowed;
  assign write_beat = take & ~dropping;
  assign close_beat = write_beat & (head_last | final_beat);
  assign beat_slot = first_beat ? next_slot : window_slot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_window <= 1'b0;
      dropping <= 1'b0;
      beat_count <= 8'd0;
      bank_index <= 3'd0;
      row_index <= 8'd0;
      window_slot <= '0;
      next_slot <= '0;
    end else begin
      if (take & dropping & head_last) begin
        dropping <= 1'b0;
      end

      if (write_beat & first_beat) begin
        window_slot <= next_slot;
        next_slot <= next_slot + 1'b1;
      end

      if (close_beat) begin
        in_window <= 1'b0;
        dropping <= ~head_last;
        beat_count <= 8'd0;
        bank_index <= 3'd0;
        row_index <= 8'd0;
      end else if (write_beat) begin
        in_window <= 1'b1;
        beat_count <= beat_count + 8'd1;
        if (bank_index == 3'(LANES - 1)) begin
          bank_index <= 3'd0;
          row_index <= row_index + 8'd1;
        end else begin
          bank_index <= bank_index + 3'd1;
        end
      end
    end
  end

  // bank port A
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_write <= '0;
      write_row <= 8'd0;
    end else begin
      for (int bank = 0; bank < LANES; bank++) begin
        bank_write[bank] <= write_beat & (bank_index == 3'(bank));
      end
      if (write_beat) begin
        write_row <= 8'(beat_slot * SLOT_ROWS) + row_index;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (write_beat) begin
      write_data <= head_data;
    end
  end

  // per-slot window state
  // a beat counts as written when its write registers load, because a read issued
  // on that count samples the bank two edges after the write
  logic [8:0] written_count [SLOTS];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        written_count[slot] <= 9'd0;
      end
      slot_closed <= '0;
      slot_early <= '0;
    end else begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (write_beat & (beat_slot == SLOT_BITS'(slot))) begin
          written_count[slot] <= first_beat ? 9'd1 : written_count[slot] + 9'd1;
          slot_closed[slot] <= (slot_closed[slot] & ~first_beat) | head_last | final_beat;
          slot_early[slot] <= (slot_early[slot] & ~first_beat) | (head_last & ~final_beat);
        end
      end
    end
  end

  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      slot_written[slot*9 +: 9] = written_count[slot];
    end
  end

  // close announced one edge early
  // a closing beat that goes from the pin register straight to the write registers
  // is flagged as the pin register takes it, so the walk can issue in the cycle the
  // beat is written; its bank read still samples the bank one edge after the write
  logic                 in_window_next;
  logic                 final_next;
  logic                 straight_next;
  logic                 closing_next;
  logic [SLOT_BITS-1:0] slot_next;

  assign in_window_next = (in_window | write_beat) & ~close_beat;
  assign final_next = write_beat ? beat_count == 8'd254 : beat_count == 8'd255;
  assign straight_next = (skid_count_next == 3'd0) & raw_ready;
  assign closing_next = raw_valid & straight_next & in_window_next & (raw_last | final_next);
  assign slot_next = write_beat ? beat_slot : window_slot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_closing <= '0;
    end else begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        slot_closing[slot] <= closing_next & (slot_next == SLOT_BITS'(slot));
      end
    end
  end

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) (|slot_closing) |-> close_beat && !first_beat && slot_closing[beat_slot]);

  // events
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_start <= 1'b0;
      window_start_tag <= 16'd0;
      early_event <= 1'b0;
      late_event <= 1'b0;
      busy <= 1'b0;
    end else begin
      window_start <= write_beat & first_beat;
      if (write_beat & first_beat) begin
        window_start_tag <= head_tag;
      end
      early_event <= write_beat & head_last & ~final_beat;
      late_event <= write_beat & ~head_last & final_beat;
      busy <= in_window | write_beat;
    end
  end

endmodule
