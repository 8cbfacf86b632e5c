module xtc_gather #(
  parameter int LANES = 5,
  localparam int SLOT_BITS = $clog2(xtc_pkg::slots(LANES))
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic [LANES*32-1:0]  entries,
  input  logic                 s2_valid,
  input  logic                 s2_first,
  input  logic                 s2_last,
  input  logic [2:0]           s2_window,
  input  logic [SLOT_BITS-1:0] s2_slot,
  input  logic [8:0]           s2_written,
  input  logic                 s2_closed,
  output logic [LANES-1:0]     bank_read,
  output logic [LANES*8-1:0]   bank_row,
  input  logic [LANES*64-1:0]  bank_data,
  output logic                 lane_valid,
  output logic                 lane_first,
  output logic [2:0]           lane_window,
  output logic [LANES*64-1:0]  lane_operand,
  output logic [LANES*10-1:0]  lane_signal,
  output logic [LANES*10-1:0]  lane_derivative,
  output logic [LANES-1:0]     lane_last,
  output logic [LANES-1:0]     lane_own,
  output logic [LANES*8-1:0]   lane_row,
  output logic [2:0]           conflict_events,
  output logic [2:0]           bad_events,
  output logic [2:0]           ahead_events
);

  import xtc_pkg::*;

  localparam int SLOT_ROWS = slot_rows(LANES);

  // rows that hold a channel, per bank code
  function automatic logic [7:0] bank_rows(input logic [2:0] bank);
    bank_rows = 8'd0;
    for (int b = 0; b < LANES; b++) begin
      if (bank == b[2:0]) begin
        bank_rows = 8'(lane_channels(LANES, b));
      end
    end
  endfunction

  logic [2:0]       entry_bank [LANES];
  logic [7:0]       entry_row [LANES];
  logic [10:0]      entry_channel [LANES];
  logic             entry_idle [LANES];
  logic             entry_bad [LANES];
  logic             entry_candidate [LANES];
  logic             entry_conflict [LANES];
  logic             entry_served [LANES];
  logic             entry_ahead [LANES];
  logic [7:0]       physical_row [LANES];
  logic [LANES-1:0] bank_hit [LANES];
  logic [LANES-1:0] bank_taken [LANES];
  logic [LANES-1:0] bank_served [LANES];

  // classification
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      entry_bank[l] = entries[l*32+BANK_LSB +: 3];
      entry_row[l] = entries[l*32+ROW_LSB +: 8];
      entry_channel[l] = 11'(entry_row[l] * LANES) + 11'(entry_bank[l]);
      entry_idle[l] = entry_bank[l] == IDLE_BANK;
      entry_candidate[l] = s2_valid && !entry_idle[l] && (32'(entry_bank[l]) < LANES) && (entry_row[l] < bank_rows(entry_bank[l]));
      entry_bad[l] = s2_valid && !entry_idle[l] && !entry_candidate[l];
      physical_row[l] = 8'(s2_slot * SLOT_ROWS) + entry_row[l];
      for (int b = 0; b < LANES; b++) begin
        bank_hit[l][b] = entry_candidate[l] && entry_bank[l] == b[2:0];
      end
    end

    // banks already named by a lower lane
    bank_taken[0] = '0;
    for (int l = 1; l < LANES; l++) begin
      bank_taken[l] = bank_taken[l-1] | bank_hit[l-1];
    end

    for (int l = 0; l < LANES; l++) begin
      bank_served[l] = bank_hit[l] & ~bank_taken[l];
      entry_conflict[l] = |(bank_hit[l] & bank_taken[l]);
      entry_served[l] = |bank_served[l];
      entry_ahead[l] = entry_served[l] && (entry_channel[l] >= 11'(s2_written));
    end
  end

  // bank port B
  // a served entry reads its bank even when it reads ahead, so the written count stays
  // off the enable path. the word, undefined when port A writes the same row in that
  // cycle, is dropped in S3 through the crossbar select
  always_comb begin
    bank_read = '0;
    bank_row = '0;
    for (int b = 0; b < LANES; b++) begin
      for (int l = 0; l < LANES; l++) begin
        bank_read[b] = bank_read[b] | bank_hit[l][b];
        if (bank_served[l][b]) begin
          bank_row[b*8 +: 8] = bank_row[b*8 +: 8] | physical_row[l];
        end
      end
    end
  end

  // event counts
  logic [2:0] conflict_count;
  logic [2:0] bad_count;
  logic [2:0] ahead_count;

  always_comb begin
    conflict_count = 3'd0;
    bad_count = 3'd0;
    ahead_count = 3'd0;
    for (int l = 0; l < LANES; l++) begin
      conflict_count = conflict_count + 3'(entry_conflict[l]);
      bad_count = bad_count + 3'(entry_bad[l]);
      ahead_count = ahead_count + 3'(entry_ahead[l] && !s2_closed);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      conflict_events <= 3'd0;
      bad_events <= 3'd0;
      ahead_events <= 3'd0;
    end else begin
      conflict_events <= conflict_count;
      bad_events <= bad_count;
      ahead_events <= ahead_count;
    end
  end

  // row metadata, S2 to S4
  logic                   s3_valid;
  logic                   s3_first;
  logic [2:0]             s3_window;
  logic [LANES*LANES-1:0] s3_select;
  logic [LANES-1:0]       s3_zero;
  logic [LANES-1:0]       s3_last;
  logic [LANES-1:0]       s3_own;
  logic [LANES*10-1:0]    s3_signal;
  logic [LANES*10-1:0]    s3_derivative;
  logic [LANES*8-1:0]     s3_row;

  logic                   s4_valid;
  logic                   s4_first;
  logic [2:0]             s4_window;
  logic [LANES*LANES-1:0] s4_select;
  logic [LANES-1:0]       s4_last;
  logic [LANES-1:0]       s4_own;
  logic [LANES*10-1:0]    s4_signal;
  logic [LANES*10-1:0]    s4_derivative;
  logic [LANES*8-1:0]     s4_row;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s3_valid <= 1'b0;
      s3_first <= 1'b0;
      s3_select <= '0;
      s3_zero <= '0;
      s3_last <= '0;
      s3_own <= '0;
      s4_valid <= 1'b0;
      s4_first <= 1'b0;
      s4_select <= '0;
      s4_last <= '0;
      s4_own <= '0;
    end else begin
      s3_valid <= s2_valid;
      s3_first <= s2_valid && s2_first;
      for (int l = 0; l < LANES; l++) begin
        for (int b = 0; b < LANES; b++) begin
          s3_select[l*LANES+b] <= bank_served[l][b];
        end
        s3_zero[l] <= entry_ahead[l];
        s3_last[l] <= s2_valid && entries[l*32+LAST_BIT];
        s3_own[l] <= entry_served[l] && entry_bank[l] == l[2:0];
      end
      s4_valid <= s3_valid;
      s4_first <= s3_first;
      for (int l = 0; l < LANES; l++) begin
        s4_select[l*LANES +: LANES] <= s3_zero[l] ? '0 : s3_select[l*LANES +: LANES];
      end
      s4_last <= s3_last;
      s4_own <= s3_own;
    end
  end

  // coefficients of entries that add nothing are zeroed, those that read ahead one stage later
  always_ff @(posedge clk) begin
    s3_window <= s2_window;
    for (int l = 0; l < LANES; l++) begin
      s3_signal[l*10 +: 10] <= entry_served[l] ? entries[l*32+SIGNAL_LSB +: 10] : 10'd0;
      s3_derivative[l*10 +: 10] <= entry_served[l] ? entries[l*32+DERIVATIVE_LSB +: 10] : 10'd0;
      s3_row[l*8 +: 8] <= entry_row[l];
    end
    s4_window <= s3_window;
    for (int l = 0; l < LANES; l++) begin
      s4_signal[l*10 +: 10] <= s3_zero[l] ? 10'd0 : s3_signal[l*10 +: 10];
      s4_derivative[l*10 +: 10] <= s3_zero[l] ? 10'd0 : s3_derivative[l*10 +: 10];
    end
    s4_row <= s3_row;
  end

  // crossbar, S4
  logic [LANES*64-1:0] crossbar;

  always_comb begin
    crossbar = '0;
    for (int l = 0; l < LANES; l++) begin
      for (int b = 0; b < LANES; b++) begin
        crossbar[l*64 +: 64] = crossbar[l*64 +: 64] | ({64{s4_select[l*LANES+b]}} & bank_data[b*64 +: 64]);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_valid <= 1'b0;
      lane_first <= 1'b0;
      lane_last <= '0;
      lane_own <= '0;
    end else begin
      lane_valid <= s4_valid;
      lane_first <= s4_first;
      lane_last <= s4_last;
      lane_own <= s4_own;
    end
  end

  always_ff @(posedge clk) begin
    lane_window <= s4_window;
    lane_operand <= crossbar;
    lane_signal <= s4_signal;
    lane_derivative <= s4_derivative;
    lane_row <= s4_row;
  end

  // at most one served entry per bank
  for (genvar b = 0; b < LANES; b++) begin : g_check
    logic [LANES-1:0] bank_users;
    for (genvar l = 0; l < LANES; l++) begin : g_user
      assign bank_users[l] = bank_served[l][b];
    end
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1) $onehot0(bank_users));
  end

endmodule
