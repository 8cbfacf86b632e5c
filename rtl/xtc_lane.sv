module xtc_lane #(
  parameter int LANES = 5,
  parameter int LANE_INDEX = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        lane_valid,
  input  logic        lane_first,
  input  logic [2:0]  lane_window,
  input  logic [63:0] operand,
  input  logic [9:0]  signal,
  input  logic [9:0]  derivative,
  input  logic        last,
  input  logic        own,
  input  logic [7:0]  row,
  output logic        fifo_write,
  output logic [5:0]  fifo_k,
  output logic [2:0]  fifo_window,
  output logic [63:0] fifo_data,
  output logic        extra_event,
  input  logic        saturated_clear,
  output logic        saturated
);

  localparam int CHANNEL_COUNT = xtc_pkg::lane_channels(LANES, LANE_INDEX);
  localparam int K_BITS = $clog2(CHANNEL_COUNT + 1);
  localparam logic [K_BITS-1:0] K_LIMIT = K_BITS'(CHANNEL_COUNT);

  // control flags run on the free clock
  logic s5_valid;
  logic s5_first;
  logic s5_last;
  logic s5_own;
  logic s6_valid;
  logic s6_first;
  logic s6_last;
  logic s6_own;
  logic close_valid;

  logic s5_clk;
  logic s6_clk;
  logic s7_clk;

  xtc_clock_gate u_s5_gate (
    .clk         (clk),
    .enable      (lane_valid),
    .test_enable (test_enable),
    .gated_clk   (s5_clk)
  );

  xtc_clock_gate u_s6_gate (
    .clk         (clk),
    .enable      (s5_valid),
    .test_enable (test_enable),
    .gated_clk   (s6_clk)
  );

  xtc_clock_gate u_s7_gate (
    .clk         (clk),
    .enable      (s6_valid),
    .test_enable (test_enable),
    .gated_clk   (s7_clk)
  );

  // S5 derivatives and partial products
  // each coefficient is split into a signed upper and an unsigned lower five bits, so S5
  // holds four short products and S6 adds them, to keep the multiply out of one cycle
  logic signed [12:0] difference [4];
  logic signed [16:0] signal_high [4];
  logic signed [17:0] signal_low [4];
  logic signed [17:0] derivative_high [4];
  logic signed [18:0] derivative_low [4];

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      if (j == 0) begin
        difference[j] = signed'({1'b0, operand[11:0]}) - signed'({1'b0, operand[59:48]});
      end else begin
        difference[j] = signed'({1'b0, operand[12*j +: 12]}) - signed'({1'b0, operand[12*(j-1) +: 12]});
      end
      signal_high[j] = signed'({1'b0, operand[12*j +: 12]}) * signed'(signal[9:5]);
      signal_low[j] = signed'({1'b0, operand[12*j +: 12]}) * signed'({1'b0, signal[4:0]});
      derivative_high[j] = difference[j] * signed'(derivative[9:5]);
      derivative_low[j] = difference[j] * signed'({1'b0, derivative[4:0]});
    end
  end

  logic signed [16:0] s5_signal_high [4];
  logic signed [17:0] s5_signal_low [4];
  logic signed [17:0] s5_derivative_high [4];
  logic signed [18:0] s5_derivative_low [4];
  logic [47:0]        s5_sample;
  logic [7:0]         s5_row;
  logic [2:0]         s5_window;

  always_ff @(posedge s5_clk) begin
    s5_signal_high <= signal_high;
    s5_signal_low <= signal_low;
    s5_derivative_high <= derivative_high;
    s5_derivative_low <= derivative_low;
    s5_sample <= operand[47:0];
    s5_row <= row;
    s5_window <= lane_window;
  end

  // S6 product sums
  logic signed [23:0] s6_sum [4];
  logic [47:0]        s6_sample;
  logic [7:0]         s6_row;
  logic [2:0]         s6_window;

  always_ff @(posedge s6_clk) begin
    for (int j = 0; j < 4; j++) begin
      s6_sum[j] <= (24'(s5_signal_high[j]) <<< 5) + 24'(s5_signal_low[j]) + (24'(s5_derivative_high[j]) <<< 5) + 24'(s5_derivative_low[j]);
    end
    s6_sample <= s5_sample;
    s6_row <= s5_row;
    s6_window <= s5_window;
  end

  // S7 accumulation and own capture
  logic signed [31:0] accumulator [4];
  logic [11:0]        own_sample [4];
  logic [K_BITS-1:0]  close_index;
  logic               restart;
  logic [K_BITS-1:0]  current_k;
  logic               own_hit;
  logic               k_in_range;
  logic [K_BITS-1:0]  closed_k;
  logic [2:0]         closed_window;

  // after a close the accumulator and own samples still hold the closed channel for S8
  logic               closed_state;

  assign restart = s6_first || closed_state;
  assign current_k = s6_first ? '0 : close_index;
  assign own_hit = s6_own && (s6_row == 8'(current_k));
  assign k_in_range = current_k < K_LIMIT;

  always_ff @(posedge s7_clk or negedge rst_n) begin
    if (!rst_n) begin
      close_index <= '0;
      closed_state <= 1'b1;
    end else begin
      if (s6_last && k_in_range) begin
        close_index <= current_k + 1'b1;
      end else begin
        close_index <= current_k;
      end
      closed_state <= s6_last;
    end
  end

  always_ff @(posedge s7_clk) begin
    for (int j = 0; j < 4; j++) begin
      accumulator[j] <= (restart ? 32'sd0 : accumulator[j]) + 32'(s6_sum[j]);
      if (own_hit) begin
        own_sample[j] <= s6_sample[12*j +: 12];
      end else if (restart) begin
        own_sample[j] <= 12'd0;
      end
    end
    closed_k <= current_k;
    closed_window <= s6_window;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s5_valid <= 1'b0;
      s5_first <= 1'b0;
      s5_last <= 1'b0;
      s5_own <= 1'b0;
      s6_valid <= 1'b0;
      s6_first <= 1'b0;
      s6_last <= 1'b0;
      s6_own <= 1'b0;
      close_valid <= 1'b0;
      extra_event <= 1'b0;
    end else begin
      s5_valid <= lane_valid;
      s5_first <= lane_valid && lane_first;
      s5_last <= lane_valid && last;
      s5_own <= lane_valid && own;
      s6_valid <= s5_valid;
      s6_first <= s5_first;
      s6_last <= s5_last;
      s6_own <= s5_own;
      close_valid <= s6_last && k_in_range;
      extra_event <= s6_last && !k_in_range;
    end
  end

  // S8 subtraction, rounding and saturation
  // the result goes straight into the fifo entry at edge 9, which is the S8 register
  // own*4096 has zero low bits, so the +512 of the rounding is a constant field of the minuend
  logic signed [33:0] difference_sum [4];
  logic signed [23:0] rounded [4];
  logic               clamp_any;

  always_comb begin
    clamp_any = 1'b0;
    for (int j = 0; j < 4; j++) begin
      difference_sum[j] = signed'({10'd0, own_sample[j], 12'h200}) - 34'(accumulator[j]);
      rounded[j] = difference_sum[j][33:10];
      if (rounded[j] > 24'sd32767) begin
        fifo_data[16*j +: 16] = 16'h7fff;
        clamp_any = 1'b1;
      end else if (rounded[j] < -24'sd32768) begin
        fifo_data[16*j +: 16] = 16'h8000;
        clamp_any = 1'b1;
      end else begin
        fifo_data[16*j +: 16] = rounded[j][15:0];
      end
    end
  end

  // saturation flag, set by a clamped result as it enters the fifo
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      saturated <= 1'b0;
    end else begin
      saturated <= (close_valid & clamp_any) | (saturated & ~saturated_clear);
    end
  end

  assign fifo_write = close_valid;
  assign fifo_k = 6'(closed_k);
  assign fifo_window = closed_window;

endmodule
