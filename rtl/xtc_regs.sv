module xtc_regs #(
  parameter int LANES = 5
) (
  input  logic               clk,
  input  logic               rst_n,

  input  logic               request_toggle,
  input  logic               request_write,
  input  logic [13:2]        request_address,
  input  logic [31:0]        request_wdata,
  input  logic [3:0]         request_wstrb,
  output logic               ack_toggle,
  output logic [31:0]        ack_rdata,
  output logic               ack_error,
  input  logic               cfg_reset_active,
  output logic               core_reset_active,

  output logic               run,
  output logic [8:0]         sched_len,
  output logic [8:0]         walk_lead,
  output logic [7:0]         walk_step,

  output logic               access_request,
  output logic               access_write,
  output logic [7:0]         access_row,
  output logic [2:0]         access_lane,
  output logic [31:0]        access_wdata,
  output logic [3:0]         access_wstrb,
  input  logic               access_done,
  input  logic [31:0]        access_rdata,

  input  logic               window_start,
  input  logic               window_done,
  input  logic               early_event,
  input  logic               late_event,
  input  logic [2:0]         conflict_events,
  input  logic [2:0]         bad_events,
  input  logic [2:0]         ahead_events,
  input  logic [LANES-1:0]   extra_event,
  input  logic               zero_event,

  input  logic               writer_busy,
  input  logic               scheduler_idle,
  input  logic               output_empty,

  output logic               saturated_clear,
  input  logic [LANES-1:0]   saturated
);

  localparam logic [31:0] ID_VALUE = 32'h5854_4300 + 32'(LANES);

  localparam logic [11:0] ADDRESS_ID = 12'h000;
  localparam logic [11:0] ADDRESS_CTRL = 12'h001;
  localparam logic [11:0] ADDRESS_SCHED_LEN = 12'h002;
  localparam logic [11:0] ADDRESS_WALK_LEAD = 12'h003;
  localparam logic [11:0] ADDRESS_WALK_STEP = 12'h004;
  localparam logic [11:0] ADDRESS_STATUS = 12'h005;
  localparam logic [11:0] ADDRESS_WINDOWS_IN = 12'h006;
  localparam logic [11:0] ADDRESS_WINDOWS_OUT = 12'h007;
  localparam logic [11:0] ADDRESS_COUNT_CLEAR = 12'h008;
  localparam logic [11:0] ADDRESS_EARLY_LAST = 12'h009;
  localparam logic [11:0] ADDRESS_LATE_LAST = 12'h00A;
  localparam logic [11:0] ADDRESS_BANK_CONFLICT = 12'h00B;
  localparam logic [11:0] ADDRESS_BAD_ENTRY = 12'h00C;
  localparam logic [11:0] ADDRESS_READ_AHEAD = 12'h00D;
  localparam logic [11:0] ADDRESS_EXTRA_CLOSE = 12'h00E;
  localparam logic [11:0] ADDRESS_ZERO_FILL = 12'h00F;
  localparam logic [11:0] ADDRESS_SATURATED = 12'h010;

  localparam int COUNTERS = 7;
  localparam int EARLY_LAST = 0;
  localparam int LATE_LAST = 1;
  localparam int BANK_CONFLICT = 2;
  localparam int BAD_ENTRY = 3;
  localparam int READ_AHEAD = 4;
  localparam int EXTRA_CLOSE = 5;
  localparam int ZERO_FILL = 6;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_reset_active <= 1'b1;
    end else begin
      core_reset_active <= 1'b0;
    end
  end

  // request decode
  logic        seen_toggle;
  logic        list_wait;
  logic        new_request;
  logic [11:0] word;
  logic        list_space;
  logic        list_allowed;
  logic        status_idle;

  assign new_request = (request_toggle != seen_toggle) & ~cfg_reset_active & ~list_wait;
  assign word = request_address;
  assign list_space = word[11];
  assign list_allowed = (word[2:0] < 3'(LANES)) & ~run & status_idle;

  function automatic logic [31:0] merge(input logic [31:0] old_value, input logic [31:0] new_value, input logic [3:0] strobe);
    logic [31:0] merged;
    for (int i = 0; i < 4; i++) begin
      merged[8*i +: 8] = strobe[i] ? new_value[8*i +: 8] : old_value[8*i +: 8];
    end
    return merged;
  endfunction

  logic        merged_run;
  logic [31:0] merged_sched_len;
  logic [31:0] merged_walk_lead;
  logic [7:0]  merged_walk_step;

  // the range checks see all 32 bits, so a set bit above the field fails
  assign merged_run = request_wstrb[0] ? request_wdata[0] : run;
  assign merged_sched_len = merge({23'd0, sched_len}, request_wdata, request_wstrb);
  assign merged_walk_lead = merge({23'd0, walk_lead}, request_wdata, request_wstrb);
  assign merged_walk_step = request_wstrb[0] ? request_wdata[7:0] : walk_step;

  // register writes
  logic write_ctrl;
  logic write_sched_len;
  logic write_walk_lead;
  logic write_walk_step;
  logic write_clear;
  logic sched_len_legal;
  logic walk_lead_legal;

  assign sched_len_legal = (merged_sched_len != 32'd0) & (merged_sched_len <= 32'd256);
  assign walk_lead_legal = merged_walk_lead <= 32'd256;
  assign write_ctrl = new_request & request_write & ~list_space & (word == ADDRESS_CTRL);
  assign write_sched_len = new_request & request_write & ~list_space & (word == ADDRESS_SCHED_LEN) & sched_len_legal;
  assign write_walk_lead = new_request & request_write & ~list_space & (word == ADDRESS_WALK_LEAD) & walk_lead_legal;
  assign write_walk_step = new_request & request_write & ~list_space & (word == ADDRESS_WALK_STEP);
  assign write_clear = new_request & request_write & ~list_space & (word == ADDRESS_COUNT_CLEAR);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run <= 1'b0;
      sched_len <= 9'd256;
      walk_lead <= 9'd256;
      walk_step <= 8'd16;
    end else begin
      if (write_ctrl) begin
        run <= merged_run;
      end
      if (write_sched_len) begin
        sched_len <= merged_sched_len[8:0];
      end
      if (write_walk_lead) begin
        walk_lead <= merged_walk_lead[8:0];
      end
      if (write_walk_step) begin
        walk_step <= merged_walk_step;
      end
    end
  end

  // events, registered before they are added
  logic             window_start_seen;
  logic             window_done_seen;
  logic             early_seen;
  logic             late_seen;
  logic [2:0]       conflict_seen;
  logic [2:0]       bad_seen;
  logic [2:0]       ahead_seen;
  logic [LANES-1:0] extra_seen;
  logic             zero_seen;
  logic [2:0]       extra_total;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_start_seen <= 1'b0;
      window_done_seen <= 1'b0;
      early_seen <= 1'b0;
      late_seen <= 1'b0;
      conflict_seen <= 3'd0;
      bad_seen <= 3'd0;
      ahead_seen <= 3'd0;
      extra_seen <= '0;
      zero_seen <= 1'b0;
    end else begin
      window_start_seen <= window_start;
      window_done_seen <= window_done;
      early_seen <= early_event;
      late_seen <= late_event;
      conflict_seen <= conflict_events;
      bad_seen <= bad_events;
      ahead_seen <= ahead_events;
      extra_seen <= extra_event;
      zero_seen <= zero_event;
    end
  end

  always_comb begin
    extra_total = 3'd0;
    for (int lane = 0; lane < LANES; lane++) begin
      extra_total = extra_total + {2'd0, extra_seen[lane]};
    end
  end

  // counters
  logic [31:0] windows_in;
  logic [31:0] windows_out;
  logic [15:0] counter [COUNTERS];
  logic [2:0]  increment [COUNTERS];

  assign increment[EARLY_LAST] = {2'd0, early_seen};
  assign increment[LATE_LAST] = {2'd0, late_seen};
  assign increment[BANK_CONFLICT] = conflict_seen;
  assign increment[BAD_ENTRY] = bad_seen;
  assign increment[READ_AHEAD] = ahead_seen;
  assign increment[EXTRA_CLOSE] = extra_total;
  assign increment[ZERO_FILL] = {2'd0, zero_seen};

  // a window is counted at the edge that loads its cor_last beat, two edges before it
  // reaches windows_out, so a clear also drops the events still on their way
  logic [1:0] clear_delay;
  logic       window_out_step;

  assign window_out_step = window_done_seen & ~clear_delay[0] & ~clear_delay[1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_delay <= 2'd0;
    end else begin
      clear_delay <= {clear_delay[0], write_clear};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      windows_in <= 32'd0;
      windows_out <= 32'd0;
      for (int index = 0; index < COUNTERS; index++) begin
        counter[index] <= 16'd0;
      end
    end else if (write_clear) begin
      windows_in <= 32'd0;
      windows_out <= 32'd0;
      for (int index = 0; index < COUNTERS; index++) begin
        counter[index] <= 16'd0;
      end
    end else begin
      windows_in <= windows_in + {31'd0, window_start_seen};
      windows_out <= windows_out + {31'd0, window_out_step};
      for (int index = 0; index < COUNTERS; index++) begin
        counter[index] <= saturating_add(counter[index], increment[index]);
      end
    end
  end

  // the lane flags clear one cycle after the counters, from a register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      saturated_clear <= 1'b0;
    end else begin
      saturated_clear <= write_clear;
    end
  end

  function automatic logic [15:0] saturating_add(input logic [15:0] value, input logic [2:0] amount);
    logic [16:0] total;
    total = {1'b0, value} + {14'd0, amount};
    return total[16] ? 16'hFFFF : total[15:0];
  endfunction

  // status
  logic [2:0] windows_in_flight;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      windows_in_flight <= 3'd0;
      status_idle <= 1'b0;
    end else begin
      windows_in_flight <= windows_in_flight + {2'd0, window_start_seen} - {2'd0, window_done_seen};
      status_idle <= ~writer_busy & scheduler_idle & output_empty;
    end
  end

  // read data
  logic [31:0] read_value;
  logic        read_mapped;

  always_comb begin
    read_value = 32'd0;
    read_mapped = 1'b1;
    case (word)
      ADDRESS_ID: read_value = ID_VALUE;
      ADDRESS_CTRL: read_value = {31'd0, run};
      ADDRESS_SCHED_LEN: read_value = {23'd0, sched_len};
      ADDRESS_WALK_LEAD: read_value = {23'd0, walk_lead};
      ADDRESS_WALK_STEP: read_value = {24'd0, walk_step};
      ADDRESS_STATUS: read_value = {27'd0, windows_in_flight, run, status_idle};
      ADDRESS_WINDOWS_IN: read_value = windows_in;
      ADDRESS_WINDOWS_OUT: read_value = windows_out;
      ADDRESS_COUNT_CLEAR: read_value = 32'd0;
      ADDRESS_EARLY_LAST: read_value = {16'd0, counter[EARLY_LAST]};
      ADDRESS_LATE_LAST: read_value = {16'd0, counter[LATE_LAST]};
      ADDRESS_BANK_CONFLICT: read_value = {16'd0, counter[BANK_CONFLICT]};
      ADDRESS_BAD_ENTRY: read_value = {16'd0, counter[BAD_ENTRY]};
      ADDRESS_READ_AHEAD: read_value = {16'd0, counter[READ_AHEAD]};
      ADDRESS_EXTRA_CLOSE: read_value = {16'd0, counter[EXTRA_CLOSE]};
      ADDRESS_ZERO_FILL: read_value = {16'd0, counter[ZERO_FILL]};
      ADDRESS_SATURATED: read_value = 32'(saturated);
      default: read_mapped = 1'b0;
    endcase
  end

  logic write_legal;

  always_comb begin
    case (word)
      ADDRESS_CTRL: write_legal = 1'b1;
      ADDRESS_SCHED_LEN: write_legal = sched_len_legal;
      ADDRESS_WALK_LEAD: write_legal = walk_lead_legal;
      ADDRESS_WALK_STEP: write_legal = 1'b1;
      ADDRESS_COUNT_CLEAR: write_legal = 1'b1;
      default: write_legal = 1'b0;
    endcase
  end

  // list access and answer
  logic list_start;

  assign list_start = new_request & list_space & list_allowed;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_request <= 1'b0;
      access_write <= 1'b0;
      access_row <= 8'd0;
      access_lane <= 3'd0;
      access_wstrb <= 4'd0;
    end else begin
      access_request <= list_start;
      if (list_start) begin
        access_write <= request_write;
        access_row <= word[10:3];
        access_lane <= word[2:0];
        access_wstrb <= request_wstrb;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (list_start) begin
      access_wdata <= request_wdata;
    end
  end

  // a cfg reset clears the core half of the handshake, but a list access
  // already started is let run to completion so that the row stays whole
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seen_toggle <= 1'b0;
      list_wait <= 1'b0;
      ack_toggle <= 1'b0;
      ack_rdata <= 32'd0;
      ack_error <= 1'b0;
    end else begin
      if (access_done) begin
        list_wait <= 1'b0;
      end

      if (cfg_reset_active) begin
        seen_toggle <= 1'b0;
        ack_toggle <= 1'b0;
      end else if (access_done & list_wait) begin
        ack_toggle <= seen_toggle;
        ack_rdata <= access_write ? 32'd0 : access_rdata;
        ack_error <= 1'b0;
      end else if (new_request) begin
        seen_toggle <= request_toggle;
        if (list_start) begin
          list_wait <= 1'b1;
        end else begin
          ack_toggle <= request_toggle;
          if (list_space) begin
            ack_rdata <= 32'd0;
            ack_error <= 1'b1;
          end else if (request_write) begin
            ack_rdata <= 32'd0;
            ack_error <= ~write_legal;
          end else begin
            ack_rdata <= read_mapped ? read_value : 32'd0;
            ack_error <= ~read_mapped;
          end
        end
      end
    end
  end

endmodule
