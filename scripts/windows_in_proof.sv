module windows_counter_rules (
  input logic        clk,
  input logic        rst_n,
  input logic        request_toggle,
  input logic        request_write,
  input logic [13:2] request_address,
  input logic        cfg_reset_active,
  input logic        seen_toggle,
  input logic        list_wait,
  input logic        ack_toggle,
  input logic [31:0] ack_rdata,
  input logic        ack_error,
  input logic        window_start,
  input logic        window_done,
  input logic [31:0] windows_in,
  input logic [31:0] windows_out
);

  // requests taken by the register file
  logic taken;
  logic clear;
  logic read_in;
  logic read_out;

  assign taken = (request_toggle != seen_toggle) & ~cfg_reset_active & ~list_wait;
  assign clear = taken & request_write & (request_address == 12'h008);
  assign read_in = taken & ~request_write & (request_address == 12'h006);
  assign read_out = taken & ~request_write & (request_address == 12'h007);

  // history is the only register with a start value. The design starts in any
  // state, so the rules below cover every counter value without counting up.
  logic [1:0]  history = 2'd0;
  logic        start_registered;
  logic        done_registered;
  logic        previous_start;
  logic        previous_done;
  logic        previous_reset;
  logic        previous_clear;
  logic        previous_read_in;
  logic        previous_read_out;
  logic        previous_toggle;
  logic [31:0] previous_in;
  logic [31:0] previous_out;

  always_ff @(posedge clk) begin
    if (history != 2'd2) begin
      history <= history + 2'd1;
    end
    start_registered <= rst_n & window_start;
    done_registered <= rst_n & window_done;
    previous_start <= start_registered;
    previous_done <= done_registered;
    previous_reset <= ~rst_n;
    previous_clear <= clear;
    previous_read_in <= read_in;
    previous_read_out <= read_out;
    previous_toggle <= request_toggle;
    previous_in <= windows_in;
    previous_out <= windows_out;
  end

  // counter rules
  always_comb begin
    if (!rst_n) begin
      reset_in: assert (windows_in == 32'd0);
      reset_out: assert (windows_out == 32'd0);
    end else if (history == 2'd2) begin
      if (previous_reset || previous_clear) begin
        clear_in: assert (windows_in == 32'd0);
        clear_out: assert (windows_out == 32'd0);
      end else begin
        step_in: assert (windows_in == previous_in + {31'd0, previous_start});
        step_out: assert (windows_out == previous_out + {31'd0, previous_done});
      end
      if (!previous_reset && previous_read_in) begin
        read_in_answer: assert (ack_toggle == previous_toggle && !ack_error && ack_rdata == previous_in);
      end
      if (!previous_reset && previous_read_out) begin
        read_out_answer: assert (ack_toggle == previous_toggle && !ack_error && ack_rdata == previous_out);
      end
    end
  end

endmodule

bind xtc_regs windows_counter_rules rules (.*);
