module counter_rules #(
  parameter int LANES = 5
) (
  input logic             clk,
  input logic             rst_n,
  input logic             request_toggle,
  input logic             request_write,
  input logic [13:2]      request_address,
  input logic             cfg_reset_active,
  input logic             seen_toggle,
  input logic             list_wait,
  input logic             ack_toggle,
  input logic [31:0]      ack_rdata,
  input logic             ack_error,
  input logic             window_start,
  input logic             window_done,
  input logic             early_event,
  input logic             late_event,
  input logic [2:0]       conflict_events,
  input logic [2:0]       bad_events,
  input logic [2:0]       ahead_events,
  input logic [LANES-1:0] extra_event,
  input logic             zero_event,
  input logic [31:0]      windows_in,
  input logic [31:0]      windows_out,
  input logic [15:0]      early_last,
  input logic [15:0]      late_last,
  input logic [15:0]      bank_conflict,
  input logic [15:0]      bad_entry,
  input logic [15:0]      read_ahead,
  input logic [15:0]      extra_close,
  input logic [15:0]      zero_fill
);

  localparam int SATURATING = 7;

  // 16-bit counters in address order, EARLY_LAST at index 0
  logic [15:0] count [SATURATING];
  logic [3:0]  amount [SATURATING];

  assign count = '{early_last, late_last, bank_conflict, bad_entry, read_ahead, extra_close, zero_fill};
  assign amount = '{{3'd0, early_event}, {3'd0, late_event}, {1'd0, conflict_events}, {1'd0, bad_events},
                    {1'd0, ahead_events}, 4'($countones(extra_event)), {3'd0, zero_event}};

  // requests taken by the register file
  logic                  taken;
  logic                  clear;
  logic                  read_in;
  logic                  read_out;
  logic [SATURATING-1:0] read_count;

  assign taken = (request_toggle != seen_toggle) & ~cfg_reset_active & ~list_wait;
  assign clear = taken & request_write & (request_address == 12'h008);
  assign read_in = taken & ~request_write & (request_address == 12'h006);
  assign read_out = taken & ~request_write & (request_address == 12'h007);

  always_comb begin
    for (int index = 0; index < SATURATING; index++) begin
      read_count[index] = taken & ~request_write & (request_address == 12'h009 + 12'(index));
    end
  end

  // history is the only register with a start value. The design starts in any
  // state, so the rules below cover every counter value without counting up.
  logic [1:0]            history = 2'd0;
  logic                  start_registered;
  logic                  done_registered;
  logic                  previous_start;
  logic                  previous_done;
  logic                  previous_reset;
  logic                  previous_clear;
  logic                  previous_read_in;
  logic                  previous_read_out;
  logic                  previous_toggle;
  logic [31:0]           previous_in;
  logic [31:0]           previous_out;
  logic                  clear_registered;
  logic [1:0]            earlier_clear;
  logic [3:0]            amount_registered [SATURATING];
  logic [3:0]            previous_amount [SATURATING];
  logic [15:0]           previous_count [SATURATING];
  logic [SATURATING-1:0] previous_read_count;

  always_ff @(posedge clk) begin
    if (history != 2'd3) begin
      history <= history + 2'd1;
    end
    start_registered <= rst_n & window_start;
    done_registered <= rst_n & window_done;
    previous_start <= start_registered;
    previous_done <= done_registered;
    previous_reset <= ~rst_n;
    previous_clear <= clear;
    clear_registered <= rst_n & clear;
    earlier_clear <= {earlier_clear[0], clear_registered} & {2{rst_n}};
    previous_read_in <= read_in;
    previous_read_out <= read_out;
    previous_toggle <= request_toggle;
    previous_in <= windows_in;
    previous_out <= windows_out;
    for (int index = 0; index < SATURATING; index++) begin
      amount_registered[index] <= rst_n ? amount[index] : 4'd0;
      previous_amount[index] <= amount_registered[index];
      previous_count[index] <= count[index];
    end
    previous_read_count <= read_count;
  end

  // expected values
  logic [15:0]           expected [SATURATING];
  logic [SATURATING-1:0] answered;
  logic [16:0]           sum;

  always_comb begin
    for (int index = 0; index < SATURATING; index++) begin
      sum = {1'b0, previous_count[index]} + {13'd0, previous_amount[index]};
      expected[index] = sum > 17'h0FFFF ? 16'hFFFF : sum[15:0];
      answered[index] = ack_toggle == previous_toggle && !ack_error && ack_rdata == {16'd0, previous_count[index]};
    end
  end

  // counter rules
  always_comb begin
    if (!rst_n) begin
      reset_in: assert (windows_in == 32'd0);
      reset_out: assert (windows_out == 32'd0);
      reset_early_last: assert (early_last == 16'd0);
      reset_late_last: assert (late_last == 16'd0);
      reset_bank_conflict: assert (bank_conflict == 16'd0);
      reset_bad_entry: assert (bad_entry == 16'd0);
      reset_read_ahead: assert (read_ahead == 16'd0);
      reset_extra_close: assert (extra_close == 16'd0);
      reset_zero_fill: assert (zero_fill == 16'd0);
    end else if (history == 2'd3) begin
      if (previous_reset || previous_clear) begin
        clear_in: assert (windows_in == 32'd0);
        clear_out: assert (windows_out == 32'd0);
        clear_early_last: assert (early_last == 16'd0);
        clear_late_last: assert (late_last == 16'd0);
        clear_bank_conflict: assert (bank_conflict == 16'd0);
        clear_bad_entry: assert (bad_entry == 16'd0);
        clear_read_ahead: assert (read_ahead == 16'd0);
        clear_extra_close: assert (extra_close == 16'd0);
        clear_zero_fill: assert (zero_fill == 16'd0);
      end else begin
        step_in: assert (windows_in == previous_in + {31'd0, previous_start});
        step_out: assert (windows_out == previous_out + {31'd0, previous_done & ~|earlier_clear});
        step_early_last: assert (early_last == expected[0]);
        step_late_last: assert (late_last == expected[1]);
        step_bank_conflict: assert (bank_conflict == expected[2]);
        step_bad_entry: assert (bad_entry == expected[3]);
        step_read_ahead: assert (read_ahead == expected[4]);
        step_extra_close: assert (extra_close == expected[5]);
        step_zero_fill: assert (zero_fill == expected[6]);
      end

      // read answers
      if (!previous_reset && previous_read_in) begin
        read_in_answer: assert (ack_toggle == previous_toggle && !ack_error && ack_rdata == previous_in);
      end
      if (!previous_reset && previous_read_out) begin
        read_out_answer: assert (ack_toggle == previous_toggle && !ack_error && ack_rdata == previous_out);
      end
      if (!previous_reset && previous_read_count[0]) begin
        read_early_last_answer: assert (answered[0]);
      end
      if (!previous_reset && previous_read_count[1]) begin
        read_late_last_answer: assert (answered[1]);
      end
      if (!previous_reset && previous_read_count[2]) begin
        read_bank_conflict_answer: assert (answered[2]);
      end
      if (!previous_reset && previous_read_count[3]) begin
        read_bad_entry_answer: assert (answered[3]);
      end
      if (!previous_reset && previous_read_count[4]) begin
        read_read_ahead_answer: assert (answered[4]);
      end
      if (!previous_reset && previous_read_count[5]) begin
        read_extra_close_answer: assert (answered[5]);
      end
      if (!previous_reset && previous_read_count[6]) begin
        read_zero_fill_answer: assert (answered[6]);
      end
    end
  end

endmodule

bind xtc_regs counter_rules #(.LANES(LANES)) rules (
  .*,
  .early_last(counter[EARLY_LAST]),
  .late_last(counter[LATE_LAST]),
  .bank_conflict(counter[BANK_CONFLICT]),
  .bad_entry(counter[BAD_ENTRY]),
  .read_ahead(counter[READ_AHEAD]),
  .extra_close(counter[EXTRA_CLOSE]),
  .zero_fill(counter[ZERO_FILL])
);
