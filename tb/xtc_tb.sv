`timescale 1ns/1ps

// folder of the case files, from the root of the run
`ifndef XTC_CASES
`define XTC_CASES "tests/cases/"
`endif

module xtc_tb;

  localparam int LANES = 5;
  localparam int ROWS = 256;
  localparam int LIST_WORDS = 2048;
  localparam int BEAT_DEPTH = 32768;
  localparam int WINDOW_DEPTH = 256;
  localparam int RESET_CYCLES = 8;
  localparam int AXI_TIMEOUT = 400;
  localparam int NO_RESPONSE = -1;
  localparam int OKAY = 0;
  localparam int SLVERR = 2;
  localparam int CASE_LEAD = 0;
  localparam int RESET_LEAD = 1;
  localparam logic [31:0] ABSENT = 32'hdead_beef;
  localparam logic [83:0] ABSENT_BEAT = '1;
  localparam int SHIFT_CYCLES = 4000;

  // a result of the first window after idle, with WALK_LEAD at 256, enters its lane
  // FIFO at the edge FIFO_WRITE_CYCLES + row cycles after the window's last raw beat
  localparam int FIFO_WRITE_CYCLES = 9;

  // register map
  localparam logic [13:0] ADDR_ID = 14'h0000;
  localparam logic [13:0] ADDR_CTRL = 14'h0004;
  localparam logic [13:0] ADDR_SCHED_LEN = 14'h0008;
  localparam logic [13:0] ADDR_WALK_LEAD = 14'h000c;
  localparam logic [13:0] ADDR_WALK_STEP = 14'h0010;
  localparam logic [13:0] ADDR_STATUS = 14'h0014;
  localparam logic [13:0] ADDR_WINDOWS_IN = 14'h0018;
  localparam logic [13:0] ADDR_WINDOWS_OUT = 14'h001c;
  localparam logic [13:0] ADDR_COUNT_CLEAR = 14'h0020;
  localparam logic [13:0] ADDR_EARLY_LAST = 14'h0024;
  localparam logic [13:0] ADDR_READ_AHEAD = 14'h0034;
  localparam logic [13:0] ADDR_ZERO_FILL = 14'h003c;
  localparam logic [13:0] ADDR_SATURATED = 14'h0040;
  localparam logic [31:0] ID_VALUE = 32'h5854_4300 + LANES;

  logic clk_core = 1'b0;
  logic clk_cfg = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_cfg_n = 1'b0;

  logic raw_valid = 1'b0;
  logic raw_ready;
  logic [63:0] raw_data = '0;
  logic raw_last = 1'b0;
  logic [15:0] raw_tag = '0;

  logic cor_valid;
  logic cor_ready = 1'b1;
  logic [63:0] cor_data;
  logic cor_last;
  logic [15:0] cor_tag;

  logic cfg_awvalid = 1'b0;
  logic cfg_awready;
  logic [13:0] cfg_awaddr = '0;
  logic cfg_wvalid = 1'b0;
  logic cfg_wready;
  logic [31:0] cfg_wdata = '0;
  logic [3:0] cfg_wstrb = '0;
  logic cfg_bvalid;
  logic cfg_bready = 1'b0;
  logic [1:0] cfg_bresp;
  logic cfg_arvalid = 1'b0;
  logic cfg_arready;
  logic [13:0] cfg_araddr = '0;
  logic cfg_rvalid;
  logic cfg_rready = 1'b0;
  logic [31:0] cfg_rdata;
  logic [1:0] cfg_rresp;

  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  xtc dut (
    .clk_core(clk_core),
    .clk_cfg(clk_cfg),
    .rst_core_n(rst_core_n),
    .rst_cfg_n(rst_cfg_n),
    .raw_valid(raw_valid),
    .raw_ready(raw_ready),
    .raw_data(raw_data),
    .raw_last(raw_last),
    .raw_tag(raw_tag),
    .cor_valid(cor_valid),
    .cor_ready(cor_ready),
    .cor_data(cor_data),
    .cor_last(cor_last),
    .cor_tag(cor_tag),
    .cfg_awvalid(cfg_awvalid),
    .cfg_awready(cfg_awready),
    .cfg_awaddr(cfg_awaddr),
    .cfg_wvalid(cfg_wvalid),
    .cfg_wready(cfg_wready),
    .cfg_wdata(cfg_wdata),
    .cfg_wstrb(cfg_wstrb),
    .cfg_bvalid(cfg_bvalid),
    .cfg_bready(cfg_bready),
    .cfg_bresp(cfg_bresp),
    .cfg_arvalid(cfg_arvalid),
    .cfg_arready(cfg_arready),
    .cfg_araddr(cfg_araddr),
    .cfg_rvalid(cfg_rvalid),
    .cfg_rready(cfg_rready),
    .cfg_rdata(cfg_rdata),
    .cfg_rresp(cfg_rresp),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  real period_ns = 6.25;
  string test_name = "workload";
  int seed = 1;
  int errors = 0;
  int printed = 0;
  int cycle = 0;
  int watchdog_cycles = 400000;
  bit monitor_on = 1'b0;
  bit [31:0] stream_state = 32'h1234_5678;
  bit [31:0] choice_state = 32'h8765_4321;

  // case data
  logic [31:0] list_image [0:LIST_WORDS-1];
  logic [83:0] raw_image [0:BEAT_DEPTH-1];
  logic [83:0] exp_image [0:BEAT_DEPTH-1];
  logic [3:0]  clamp_image [0:BEAT_DEPTH-1];
  logic [31:0] case_config [0:15];
  logic [31:0] list_shadow [0:LIST_WORDS-1];
  bit list_known [0:LIST_WORDS-1];
  string case_name = "";
  int raw_count = 0;
  int exp_count = 0;
  int window_count = 0;
  int sched_len = 256;
  bit compare_data = 1'b1;

  // stream state
  bit raw_run = 1'b0;
  int raw_ptr = 0;
  int exp_ptr = 0;
  int raw_gap_percent = 0;
  int cor_ready_percent = 100;
  bit raw_ready_now = 1'b0;
  bit raw_held = 1'b0;
  int raw_stop_at = -1;
  int skid_beats = 0;
  int case_mismatches = 0;
  int raw_windows = 0;
  int cor_windows = 0;
  int raw_last_cycle [0:WINDOW_DEPTH-1];
  int cor_last_cycle [0:WINDOW_DEPTH-1];
  int case_window_cycles = 0;
  int case_tail_cycles = 0;
  int first_window_cycle [0:255];

  // hub pauses
  int cor_pause_from = -1;
  int cor_pause_left = 0;
  bit cor_pause_raw_low = 1'b0;
  bit raw_hold_closing = 1'b0;

  // reset scheduling
  int core_reset_at = -1;
  int cfg_reset_at = -1;
  int core_reset_low = -1000;
  int cfg_reset_low = -1000;
  bit abort_on_core_reset = 1'b1;
  bit restart_on_release = 1'b0;
  bit cfg_abort = 1'b0;

  // control port state
  int write_outstanding = 0;
  int read_outstanding = 0;
  int write_accept_cycle = -1;
  int read_accept_cycle = -1;
  int response_delay_max = 0;
  int w_lag = 0;

  function automatic bit [31:0] next_stream_random();
    stream_state ^= stream_state << 13;
    stream_state ^= stream_state >> 17;
    stream_state ^= stream_state << 5;
    return stream_state;
  endfunction

  function automatic bit [31:0] next_random();
    choice_state ^= choice_state << 13;
    choice_state ^= choice_state >> 17;
    choice_state ^= choice_state << 5;
    return choice_state;
  endfunction

  function automatic void fail(string reason);
    errors++;
    printed++;
    if (printed <= 60)
      $display("BENCH FAIL %s cycle %0d: %s", test_name, cycle, reason);
    else if (printed == 61)
      $display("BENCH FAIL %s: further failures not printed", test_name);
  endfunction

  function automatic logic [13:0] list_address(int row, int lane);
    return 14'h2000 + 14'(32 * row + 4 * lane);
  endfunction

  // one process makes both clocks so that the rising edges of clk_cfg fall exactly on clk_core edges
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk_core = 1'b1;
      clk_cfg = ~clk_cfg;
      #(period_ns / 2.0);
      clk_core = 1'b0;
    end
  end

  // stream drivers and scheduled resets, on the falling edge of clk_core
  always @(negedge clk_core) begin
    bit present;
    cycle = cycle + 1;
    if (cycle > watchdog_cycles) begin
      fail($sformatf("watchdog: run still busy after %0d clk_core cycles", watchdog_cycles));
      finish_run();
    end

    if (cycle == core_reset_at) begin
      rst_core_n = 1'b0;
      core_reset_low = cycle;
      if (abort_on_core_reset)
        raw_run = 1'b0;
    end
    if (cycle == core_reset_at + RESET_CYCLES) begin
      rst_core_n = 1'b1;
      if (restart_on_release)
        restart_stream();
    end
    if (cycle == cfg_reset_at) begin
      rst_cfg_n = 1'b0;
      cfg_reset_low = cycle;
      cfg_abort = 1'b1;
      write_outstanding = 0;
      read_outstanding = 0;
    end
    if (cycle == cfg_reset_at + RESET_CYCLES) begin
      rst_cfg_n = 1'b1;
      cfg_abort = 1'b0;
    end

    // raw stream: plain valid and ready. A beat moves at an edge at which raw_valid and
    // raw_ready are both high, and an offered beat is held until it moves. skid_beats
    // counts the beats offered at an edge with raw_ready low.
    raw_ready_now = (raw_ready === 1'b1);
    present = 1'b0;
    if (raw_run && raw_ptr < raw_count) begin
      present = raw_held || (raw_gap_percent == 0) || ((next_stream_random() % 100) >= raw_gap_percent);
      if (!raw_held && (closing_beat_held() || raw_ptr == raw_stop_at))
        present = 1'b0;
    end
    if (present) begin
      raw_valid = 1'b1;
      raw_data = raw_image[raw_ptr][63:0];
      raw_tag = raw_image[raw_ptr][79:64];
      raw_last = raw_image[raw_ptr][80];
      if (raw_ready_now) begin
        if (raw_last && raw_windows < WINDOW_DEPTH)
          raw_last_cycle[raw_windows] = cycle;
        if (raw_last)
          raw_windows++;
        raw_ptr++;
        raw_held = 1'b0;
      end else begin
        if (!raw_held)
          skid_beats++;
        raw_held = 1'b1;
      end
    end else begin
      raw_held = 1'b0;
      raw_valid = 1'b0;
      raw_data = {next_stream_random(), next_stream_random()};
      raw_tag = next_stream_random();
      raw_last = next_stream_random() & 1;
    end

    // corrected stream
    if (cor_ready_percent >= 100)
      cor_ready = 1'b1;
    else
      cor_ready = (next_stream_random() % 100) < cor_ready_percent;
    if (cor_paused())
      cor_ready = 1'b0;
    if (monitor_on && cor_valid === 1'b1 && cor_ready)
      take_corrected_beat();
  end

  function automatic void take_corrected_beat();
    logic [63:0] data;
    logic [15:0] tag;
    logic last;
    if (exp_ptr >= exp_count) begin
      fail($sformatf("unexpected corrected beat (case %s, %0d of %0d beats already out): data %h last %b tag %h",
                     case_name, exp_ptr, exp_count, cor_data, cor_last, cor_tag));
      return;
    end
    data = exp_image[exp_ptr][63:0];
    tag = exp_image[exp_ptr][79:64];
    last = exp_image[exp_ptr][80];
    if ((compare_data && cor_data !== data) || cor_last !== last || cor_tag !== tag) begin
      case_mismatches++;
      if (case_mismatches <= 6)
        fail($sformatf("case %s window %0d channel %0d: expected data %h last %b tag %h, got data %h last %b tag %h",
                       case_name, exp_ptr / 256, exp_ptr % 256, data, last, tag, cor_data, cor_last, cor_tag));
      else
        errors++;
    end
    if (exp_ptr < 256)
      first_window_cycle[exp_ptr] = cycle;
    if (cor_last === 1'b1) begin
      if (cor_windows < WINDOW_DEPTH)
        cor_last_cycle[cor_windows] = cycle;
      cor_windows++;
    end
    exp_ptr++;
  endfunction

  // cor_ready low for cor_pause_left cycles once cor_pause_from beats of the case have left
  function automatic bit cor_paused();
    if (!raw_run || cor_pause_from < 0 || exp_ptr < cor_pause_from || cor_pause_left == 0)
      return 1'b0;
    cor_pause_left--;
    if (raw_ready !== 1'b1)
      cor_pause_raw_low = 1'b1;
    return 1'b1;
  endfunction

  // the 256th beat of a window waits until the block has sent the window's channel 254
  function automatic bit closing_beat_held();
    int first;
    if (!raw_hold_closing || !raw_image[raw_ptr][80])
      return 1'b0;
    first = raw_ptr;
    while (first > 0 && !raw_image[first - 1][80])
      first--;
    return raw_ptr - first == 255 && exp_ptr < 256 * raw_windows + 255;
  endfunction

  function automatic void restart_stream();
    raw_held = 1'b0;
    raw_stop_at = -1;
    raw_ptr = 0;
    exp_ptr = 0;
    raw_windows = 0;
    cor_windows = 0;
    case_mismatches = 0;
    raw_run = 1'b1;
  endfunction

  // port checks, three quarters into each clk_core cycle when every input and output is settled
  logic held_pending = 1'b0;
  logic [80:0] held_beat;

  always @(negedge clk_core) begin
    #(period_ns / 4.0);
    if (monitor_on) begin
      if ($isunknown({cor_valid, raw_ready, cfg_awready, cfg_wready, cfg_bvalid, cfg_arready, cfg_rvalid}))
        fail($sformatf("unknown handshake output: cor_valid %b raw_ready %b awready %b wready %b bvalid %b arready %b rvalid %b",
                       cor_valid, raw_ready, cfg_awready, cfg_wready, cfg_bvalid, cfg_arready, cfg_rvalid));
      if (cor_valid === 1'b1 && $isunknown({cor_data, cor_last, cor_tag}))
        fail("unknown corrected beat while cor_valid is high");
      if (cfg_bvalid === 1'b1 && $isunknown(cfg_bresp))
        fail("unknown cfg_bresp while cfg_bvalid is high");
      if (cfg_rvalid === 1'b1 && $isunknown({cfg_rresp, cfg_rdata}))
        fail("unknown read response while cfg_rvalid is high");

      // held corrected beat
      if (held_pending && !(cycle >= core_reset_low && cycle <= core_reset_low + RESET_CYCLES + 2)) begin
        if (cor_valid !== 1'b1)
          fail("cor_valid withdrawn before the beat was taken");
        else if ({cor_last, cor_tag, cor_data} !== held_beat)
          fail($sformatf("corrected beat changed while cor_ready was low: %h became %h", held_beat, {cor_last, cor_tag, cor_data}));
      end
      held_pending = (cor_valid === 1'b1 && cor_ready === 1'b0);
      held_beat = {cor_last, cor_tag, cor_data};

      // core reset, allowing two clk_core cycles for the synchronizer and two more for the clk_cfg view
      if (cycle >= core_reset_low + 3 && cycle <= core_reset_low + RESET_CYCLES + 1) begin
        if (raw_ready !== 1'b0 || cor_valid !== 1'b0)
          fail($sformatf("stream handshake high during core reset: raw_ready %b cor_valid %b", raw_ready, cor_valid));
      end
      if (cycle >= core_reset_low + 5 && cycle <= core_reset_low + RESET_CYCLES + 1) begin
        if (cfg_awready !== 1'b0 || cfg_wready !== 1'b0 || cfg_arready !== 1'b0)
          fail($sformatf("control port ready during core reset: awready %b wready %b arready %b",
                         cfg_awready, cfg_wready, cfg_arready));
      end

      // cfg reset
      if (cycle >= cfg_reset_low + 5 && cycle <= cfg_reset_low + RESET_CYCLES + 2) begin
        if ({cfg_awready, cfg_wready, cfg_bvalid, cfg_arready, cfg_rvalid} !== 5'b0)
          fail($sformatf("control port output high during cfg reset: awready %b wready %b bvalid %b arready %b rvalid %b",
                         cfg_awready, cfg_wready, cfg_bvalid, cfg_arready, cfg_rvalid));
      end

      // a response needs a request
      if (!(cycle >= cfg_reset_low && cycle <= cfg_reset_low + RESET_CYCLES + 4)) begin
        if (cfg_bvalid === 1'b1 && write_outstanding == 0)
          fail("write response with no write outstanding");
        if (cfg_rvalid === 1'b1 && read_outstanding == 0)
          fail("read response with no read outstanding");
      end
    end
  end

  task automatic finish_run();
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %s: %0d failed checks", test_name, errors);
    $finish;
  endtask

  task automatic core_cycles(int count);
    repeat (count) @(negedge clk_core);
  endtask

  // the control port acts an eighth of a clk_core cycle after the falling edge that
  // precedes a rising edge of clk_cfg, after the stream process and any reset change
  task automatic cfg_slot();
    do begin
      @(negedge clk_core);
      #(period_ns / 8.0);
    end while (clk_cfg !== 1'b0);
  endtask

  function automatic int response_delay();
    if (response_delay_max == 0)
      return 0;
    return next_random() % (response_delay_max + 1);
  endfunction

  task automatic drop_write();
    cfg_awvalid = 1'b0;
    cfg_wvalid = 1'b0;
    cfg_bready = 1'b0;
  endtask

  task automatic drop_read();
    cfg_arvalid = 1'b0;
    cfg_rready = 1'b0;
  endtask

  task automatic drive_write(input logic [13:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           output int response);
    int waited;
    int delay;
    bit aw_done;
    bit w_done;
    bit held;
    logic [1:0] held_resp;
    response = NO_RESPONSE;
    cfg_slot();
    if (cfg_abort)
      return;

    // address and data, with W behind or ahead of AW by w_lag slots
    waited = 0;
    aw_done = 1'b0;
    w_done = 1'b0;
    forever begin
      if (cfg_abort) begin
        drop_write();
        return;
      end
      cfg_awvalid = (waited >= -w_lag);
      cfg_awaddr = address;
      cfg_wvalid = (waited >= w_lag);
      cfg_wdata = data;
      cfg_wstrb = strobe;
      if (cfg_awready === 1'b1 || cfg_wready === 1'b1) begin
        if (cfg_awready !== cfg_wready)
          fail($sformatf("awready %b and wready %b differ at write of %h", cfg_awready, cfg_wready, address));
        if (!(cfg_awvalid && cfg_wvalid))
          fail($sformatf("write to %h accepted before both AW and W were valid", address));
        break;
      end
      waited++;
      if (waited > AXI_TIMEOUT) begin
        fail($sformatf("write to %h not accepted", address));
        drop_write();
        return;
      end
      cfg_slot();
    end
    write_outstanding++;
    write_accept_cycle = cycle;

    // response
    delay = response_delay();
    held = 1'b0;
    held_resp = '0;
    cfg_slot();
    cfg_awvalid = 1'b0;
    cfg_wvalid = 1'b0;
    cfg_awaddr = next_random();
    cfg_wdata = next_random();
    cfg_bready = (delay == 0);
    waited = 0;
    forever begin
      if (cfg_abort) begin
        drop_write();
        return;
      end
      if (cfg_bvalid === 1'b1) begin
        if (held && cfg_bresp !== held_resp)
          fail($sformatf("bresp changed from %b to %b while bready was low", held_resp, cfg_bresp));
        if (delay == 0) begin
          cfg_bready = 1'b1;
          break;
        end
        delay--;
        held = 1'b1;
        held_resp = cfg_bresp;
      end else if (held) begin
        fail("bvalid withdrawn before bready");
        held = 1'b0;
      end
      waited++;
      if (waited > AXI_TIMEOUT) begin
        fail($sformatf("no write response for %h", address));
        drop_write();
        return;
      end
      cfg_slot();
    end
    response = cfg_bresp;
    cfg_slot();
    if (!cfg_abort)
      write_outstanding--;
    cfg_bready = 1'b0;
  endtask

  task automatic drive_read(input logic [13:0] address, output logic [31:0] data, output int response);
    int waited;
    int delay;
    bit held;
    logic [33:0] held_value;
    response = NO_RESPONSE;
    data = 'x;
    cfg_slot();
    if (cfg_abort)
      return;
    cfg_arvalid = 1'b1;
    cfg_araddr = address;
    waited = 0;
    forever begin
      if (cfg_abort) begin
        drop_read();
        return;
      end
      if (cfg_arready === 1'b1)
        break;
      waited++;
      if (waited > AXI_TIMEOUT) begin
        fail($sformatf("read of %h not accepted", address));
        drop_read();
        return;
      end
      cfg_slot();
    end
    read_outstanding++;
    read_accept_cycle = cycle;

    delay = response_delay();
    held = 1'b0;
    held_value = '0;
    cfg_slot();
    cfg_arvalid = 1'b0;
    cfg_araddr = next_random();
    cfg_rready = (delay == 0);
    waited = 0;
    forever begin
      if (cfg_abort) begin
        drop_read();
        return;
      end
      if (cfg_rvalid === 1'b1) begin
        if (held && {cfg_rresp, cfg_rdata} !== held_value)
          fail($sformatf("read response changed from %h to %h while rready was low", held_value, {cfg_rresp, cfg_rdata}));
        if (delay == 0) begin
          cfg_rready = 1'b1;
          break;
        end
        delay--;
        held = 1'b1;
        held_value = {cfg_rresp, cfg_rdata};
      end else if (held) begin
        fail("rvalid withdrawn before rready");
        held = 1'b0;
      end
      waited++;
      if (waited > AXI_TIMEOUT) begin
        fail($sformatf("no read response for %h", address));
        drop_read();
        return;
      end
      cfg_slot();
    end
    response = cfg_rresp;
    data = cfg_rdata;
    if (response == SLVERR && data !== 32'h0)
      fail($sformatf("read of %h answered SLVERR with data %h, not 0", address, data));
    cfg_slot();
    if (!cfg_abort)
      read_outstanding--;
    cfg_rready = 1'b0;
  endtask

  // one process per channel group drives the port, so the transfer code stands once
  bit write_request = 1'b0;
  logic [13:0] write_request_address;
  logic [31:0] write_request_data;
  logic [3:0] write_request_strobe;
  int write_result;
  bit read_request = 1'b0;
  logic [13:0] read_request_address;
  logic [31:0] read_result_data;
  int read_result;

  initial forever begin
    wait (write_request);
    drive_write(write_request_address, write_request_data, write_request_strobe, write_result);
    write_request = 1'b0;
  end

  initial forever begin
    wait (read_request);
    drive_read(read_request_address, read_result_data, read_result);
    read_request = 1'b0;
  end

  task automatic axi_write(input logic [13:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           output int response);
    write_request_address = address;
    write_request_data = data;
    write_request_strobe = strobe;
    write_request = 1'b1;
    wait (!write_request);
    response = write_result;
  endtask

  task automatic axi_read(input logic [13:0] address, output logic [31:0] data, output int response);
    read_request_address = address;
    read_request = 1'b1;
    wait (!read_request);
    data = read_result_data;
    response = read_result;
  endtask

  function automatic string response_name(int response);
    case (response)
      OKAY: return "OKAY";
      SLVERR: return "SLVERR";
      NO_RESPONSE: return "no response";
      default: return $sformatf("%b", response[1:0]);
    endcase
  endfunction

  task automatic write_expect(logic [13:0] address, logic [31:0] data, logic [3:0] strobe, int expected);
    int response;
    axi_write(address, data, strobe, response);
    if (response != expected)
      fail($sformatf("write of %h with strobes %b to %h: expected %s, got %s",
                     data, strobe, address, response_name(expected), response_name(response)));
  endtask

  task automatic read_expect(logic [13:0] address, logic [31:0] mask, logic [31:0] expected, int expected_response);
    int response;
    logic [31:0] data;
    axi_read(address, data, response);
    if (response != expected_response)
      fail($sformatf("read of %h: expected %s, got %s", address, response_name(expected_response), response_name(response)));
    else if (response == OKAY && (data & mask) !== (expected & mask))
      fail($sformatf("read of %h: expected %h, got %h (mask %h)", address, expected & mask, data & mask, mask));
  endtask

  task automatic read_register(logic [13:0] address, output logic [31:0] data);
    int response;
    axi_read(address, data, response);
    if (response != OKAY)
      fail($sformatf("read of %h answered %s", address, response_name(response)));
  endtask

  task automatic wait_idle();
    logic [31:0] status;
    int start;
    start = cycle;
    forever begin
      read_register(ADDR_STATUS, status);
      if (status[0] === 1'b1)
        return;
      if (cycle - start > 60000) begin
        fail($sformatf("STATUS.IDLE not set after %0d cycles (STATUS %h)", cycle - start, status));
        return;
      end
    end
  endtask

  task automatic check_reset_values();
    read_expect(ADDR_CTRL, 32'h1, 32'h0, OKAY);
    read_expect(ADDR_SCHED_LEN, 32'h1ff, 32'd256, OKAY);
    read_expect(ADDR_WALK_LEAD, 32'h1ff, 32'd256, OKAY);
    read_expect(ADDR_WALK_STEP, 32'hff, 32'd16, OKAY);
    read_expect(ADDR_STATUS, 32'h1f, 32'h1, OKAY);
    read_expect(ADDR_WINDOWS_IN, 32'hffff_ffff, 32'h0, OKAY);
    read_expect(ADDR_WINDOWS_OUT, 32'hffff_ffff, 32'h0, OKAY);
    for (int i = 0; i < 7; i++)
      read_expect(ADDR_EARLY_LAST + 14'(4 * i), 32'hffff, 32'h0, OKAY);
    read_expect(ADDR_SATURATED, 32'hffff_ffff, 32'h0, OKAY);
  endtask

  // cases

  // clamped bit 81 of the expected beats, from a file of its own where the case clamps
  function automatic void load_clamps(string base);
    int file;
    for (int i = 0; i < exp_count; i++)
      exp_image[i][81] = 1'b0;
    file = $fopen({base, ".clamp.hex"}, "r");
    if (file == 0)
      return;
    $fclose(file);
    clamp_image[exp_count - 1] = 4'hf;
    $readmemh({base, ".clamp.hex"}, clamp_image);
    if (clamp_image[exp_count - 1] > 4'h1) begin
      fail($sformatf("%s: clamp file short", base));
      return;
    end
    for (int i = 0; i < exp_count; i++)
      exp_image[i][81] = clamp_image[i][0];
  endfunction

  function automatic bit load_case(string name);
    string base;
    base = {`XTC_CASES, name};
    case_name = name;
    for (int i = 0; i < 16; i++)
      case_config[i] = ABSENT;
    list_image[LIST_WORDS - 1] = ABSENT;
    $readmemh({base, ".cfg.hex"}, case_config);
    $readmemh({base, ".list.hex"}, list_image);
    if (case_config[15] === ABSENT || list_image[LIST_WORDS - 1] === ABSENT) begin
      fail($sformatf("case %s: cfg or list file missing or short", name));
      return 1'b0;
    end
    raw_count = case_config[3];
    exp_count = case_config[4];
    window_count = case_config[5];
    if (raw_count < 1 || raw_count > BEAT_DEPTH || exp_count < 1 || exp_count > BEAT_DEPTH) begin
      fail($sformatf("case %s: beat counts %0d and %0d out of range", name, raw_count, exp_count));
      return 1'b0;
    end
    raw_image[raw_count - 1] = ABSENT_BEAT;
    exp_image[exp_count - 1] = ABSENT_BEAT;
    $readmemh({base, ".raw.hex"}, raw_image);
    $readmemh({base, ".exp.hex"}, exp_image);
    if (raw_image[raw_count - 1] === ABSENT_BEAT || exp_image[exp_count - 1] === ABSENT_BEAT) begin
      fail($sformatf("case %s: raw or expected beat file missing or short", name));
      return 1'b0;
    end
    load_clamps(base);
    compare_data = !case_config[13][0];
    return 1'b1;
  endfunction

  task automatic load_list();
    int response;
    int index;
    for (int row = 0; row < ROWS; row++)
      for (int lane = 0; lane < LANES; lane++) begin
        index = row * 8 + lane;
        if (!list_known[index] || list_shadow[index] !== list_image[index]) begin
          axi_write(list_address(row, lane), list_image[index], 4'hf, response);
          if (response != OKAY) begin
            fail($sformatf("list write row %0d lane %0d answered %s", row, lane, response_name(response)));
            list_known[index] = 1'b0;
          end else begin
            list_shadow[index] = list_image[index];
            list_known[index] = 1'b1;
          end
        end
      end
  endtask

  task automatic program_case(int lead_mode);
    sched_len = case_config[0];
    write_expect(ADDR_SCHED_LEN, case_config[0], 4'hf, OKAY);
    write_expect(ADDR_WALK_LEAD, lead_mode == RESET_LEAD ? 32'd256 : case_config[1], 4'hf, OKAY);
    write_expect(ADDR_WALK_STEP, lead_mode == RESET_LEAD ? 32'd16 : case_config[2], 4'hf, OKAY);
    write_expect(ADDR_COUNT_CLEAR, 32'h0, 4'hf, OKAY);
    write_expect(ADDR_CTRL, 32'h1, 4'hf, OKAY);
  endtask

  task automatic prepare_case(string name, int lead_mode, output bit ready);
    ready = load_case(name);
    if (!ready)
      return;
    write_expect(ADDR_CTRL, 32'h0, 4'hf, OKAY);
    wait_idle();
    load_list();
    program_case(lead_mode);
  endtask

  task automatic start_stream(int gaps, int ready);
    raw_gap_percent = gaps;
    cor_ready_percent = ready;
    skid_beats = 0;
    restart_stream();
  endtask

  task automatic finish_stream();
    int start;
    int limit;
    start = cycle;
    limit = 6 * (raw_count + exp_count) + 6000;
    while ((exp_ptr < exp_count || raw_ptr < raw_count) && cycle - start < limit)
      @(negedge clk_core);
    if (exp_ptr < exp_count || raw_ptr < raw_count)
      fail($sformatf("case %s: %0d of %0d raw beats taken and %0d of %0d corrected beats out after %0d cycles",
                     case_name, raw_ptr, raw_count, exp_ptr, exp_count, limit));
    raw_run = 1'b0;
    core_cycles(24);
    cor_ready_percent = 100;

    case_window_cycles = 0;
    for (int w = 1; w < cor_windows && w < WINDOW_DEPTH; w++)
      if (cor_last_cycle[w] - cor_last_cycle[w - 1] > case_window_cycles)
        case_window_cycles = cor_last_cycle[w] - cor_last_cycle[w - 1];
    case_tail_cycles = -100000;
    for (int w = 0; w < cor_windows && w < raw_windows && w < WINDOW_DEPTH; w++)
      if (cor_last_cycle[w] - raw_last_cycle[w] - sched_len > case_tail_cycles)
        case_tail_cycles = cor_last_cycle[w] - raw_last_cycle[w] - sched_len;
  endtask

  task automatic check_counters();
    logic [31:0] value;
    wait_idle();
    read_expect(ADDR_WINDOWS_IN, 32'hffff_ffff, case_config[5], OKAY);
    read_expect(ADDR_WINDOWS_OUT, 32'hffff_ffff, case_config[5], OKAY);
    for (int i = 0; i < 7; i++) begin
      read_register(ADDR_EARLY_LAST + 14'(4 * i), value);
      if (i == 4 && case_config[13][0]) begin
        if (value[15:0] == 0)
          fail($sformatf("case %s: READ_AHEAD is 0, expected a count", case_name));
      end else if (value[15:0] !== case_config[6 + i][15:0]) begin
        fail($sformatf("case %s: counter at %h expected %0d, got %0d", case_name, ADDR_EARLY_LAST + 14'(4 * i),
                       case_config[6 + i], value[15:0]));
      end
    end
    if (compare_data)
      read_expect(ADDR_SATURATED, 32'hffff_ffff, clamped_lanes(0, exp_count), OKAY);
  endtask

  // lanes with a clamped result among expected beats first to last - 1
  function automatic logic [31:0] clamped_lanes(int first, int last);
    logic [31:0] lanes;
    lanes = '0;
    for (int i = first; i < last; i++)
      if (exp_image[i][81])
        lanes[(i % 256) % LANES] = 1'b1;
    return lanes;
  endfunction

  task automatic play_case(string name, int lead_mode, int gaps, int ready);
    bit ok;
    int start;
    prepare_case(name, lead_mode, ok);
    if (!ok)
      return;
    start = cycle;
    start_stream(gaps, ready);
    finish_stream();
    check_counters();
    $display("INFO case %s lead %s: %0d windows, %0d beats in %0d cycles, window_cycles %0d, tail_cycles %0d, skid beats %0d",
             name, lead_mode == RESET_LEAD ? "reset" : "case", cor_windows, exp_ptr, cycle - start,
             case_window_cycles, case_tail_cycles, skid_beats);
  endtask

  // whole cases also run from one process, which keeps the compiled bench small
  bit case_request = 1'b0;
  string case_request_name;
  int case_request_lead;
  int case_request_gaps;
  int case_request_ready;

  initial forever begin
    wait (case_request);
    play_case(case_request_name, case_request_lead, case_request_gaps, case_request_ready);
    case_request = 1'b0;
  end

  task automatic run_case(string name, int lead_mode, int gaps, int ready);
    case_request_name = name;
    case_request_lead = lead_mode;
    case_request_gaps = gaps;
    case_request_ready = ready;
    case_request = 1'b1;
    wait (!case_request);
  endtask

  // runs

  task automatic test_workload();
    string names [3] = '{"workload_even", "workload_uneven", "workload_late"};
    int window_cycles;
    int tail_cycles;
    window_cycles = 0;
    tail_cycles = -100000;
    for (int phase = 0; phase < 3; phase++) begin
      run_case(names[phase], phase == 0 ? RESET_LEAD : CASE_LEAD, 0, 100);
      check_window_rate();
      $display("INFO phase %s: %s, largest window interval %0d cycles, largest tail %0d cycles past SCHED_LEN %0d",
               phase == 0 ? "A" : phase == 1 ? "B" : "C", names[phase], case_window_cycles, case_tail_cycles, sched_len);
      if (case_window_cycles > window_cycles)
        window_cycles = case_window_cycles;
      if (case_tail_cycles > tail_cycles)
        tail_cycles = case_tail_cycles;
    end
    $display("FIGURE window_cycles %0d", window_cycles);
    $display("FIGURE tail_cycles %0d", tail_cycles);
  endtask

  task automatic test_tail();
    pace_first_window();
    run_case("tail_short", RESET_LEAD, 0, 100);
    $display("FIGURE tail_short_reset_cycles %0d", case_tail_cycles);
    check_window_rate();
    check_first_window_timing();
    run_case("tail_short", CASE_LEAD, 0, 100);
    $display("FIGURE tail_short_cycles %0d", case_tail_cycles);
    check_window_rate();
    run_case("tail_latest", RESET_LEAD, 0, 100);
    $display("FIGURE tail_latest_reset_cycles %0d", case_tail_cycles);
    check_window_rate();
    check_first_window_timing();
    run_case("tail_latest", CASE_LEAD, 0, 100);
    $display("FIGURE tail_latest_cycles %0d", case_tail_cycles);
    check_window_rate();
    run_case("workload_even", CASE_LEAD, 0, 100);
    $display("FIGURE tail_even_cycles %0d", case_tail_cycles);
    check_window_rate();
    test_window_change();
    test_window_alias();
  endtask

  // channel c closes in row c, so every result of the first window passes the empty FIFO of its
  // lane straight to the output register
  task automatic pace_first_window();
    run_case("tail_paced", RESET_LEAD, 0, 100);
    check_window_rate();
    check_first_window_timing();
  endtask

  // with a valid list at full stream rate, windows leave 256 cycles apart
  task automatic check_window_rate();
    if (cor_windows > 1 && case_window_cycles > 256)
      fail($sformatf("case %s: windows left up to %0d cycles apart, expected 256", case_name, case_window_cycles));
  endtask

  // with WALK_LEAD at 256 the walk of the case's first window starts on its last beat, one row a
  // cycle, and a channel leaves 10 cycles after its closing row or a cycle after the channel before
  task automatic check_first_window_timing();
    int close_row [256];
    int closes;
    int expected;
    if (cor_windows < 1 || raw_windows < 1) begin
      fail($sformatf("case %s: no window left, so its timing went unchecked", case_name));
      return;
    end
    close_row = '{default: -1};
    for (int lane = 0; lane < LANES; lane++) begin
      closes = 0;
      for (int r = 0; r < sched_len; r++)
        if (list_image[r * 8 + lane][0]) begin
          if (closes * LANES + lane < 256)
            close_row[closes * LANES + lane] = r;
          closes++;
        end
    end
    expected = -1000;
    for (int c = 0; c < 256; c++) begin
      if (raw_last_cycle[0] + close_row[c] + 10 > expected + 1)
        expected = raw_last_cycle[0] + close_row[c] + 10;
      else
        expected++;
      if (close_row[c] < 0 || first_window_cycle[c] != expected) begin
        fail($sformatf("case %s: channel %0d closed in row %0d left %0d cycles after the last raw beat, expected %0d",
                       case_name, c, close_row[c], first_window_cycle[c] - raw_last_cycle[0],
                       expected - raw_last_cycle[0]));
        return;
      end
    end
  endtask

  // both resets after a spell of test inputs, with the port checks off while the
  // registers hold what the scan chains left in them
  task automatic reset_after_test_inputs();
    int at;
    at = cycle + 2;
    schedule_reset(1'b1, 1'b1, at);
    wait_reset_release(at);
    core_cycles(4);
    held_pending = 1'b0;
    monitor_on = 1'b1;
  endtask

  // scan_out stays low until the scan stage connects the chains, so a shift of ones
  // in test mode tells a netlist with chains from the RTL
  task automatic chains_connected(output bit connected);
    connected = 1'b0;
    monitor_on = 1'b0;
    scan_mode = 1'b1;
    scan_en = 1'b1;
    scan_in = '1;
    for (int i = 0; i < SHIFT_CYCLES && !connected; i++) begin
      @(negedge clk_core);
      if (scan_out !== 16'd0)
        connected = 1'b1;
    end
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;
    reset_after_test_inputs();
  endtask

  // scan_en alone while a walked window waits on cor_ready, for the shortest time
  // that loses every waiting result and for longer
  task automatic scan_enable_alone();
    bit ok;
    bit connected;
    int held;
    int at;
    logic [13:0] address;
    logic [31:0] expected;

    // with the chains connected, scan_en alone shifts them and only the resets restore the block
    chains_connected(connected);
    if (connected) begin
      monitor_on = 1'b0;
      scan_en = 1'b1;
      core_cycles(6);
      scan_en = 1'b0;
      reset_after_test_inputs();
      run_case("good_small", CASE_LEAD, 5, 70);
      $display("INFO scan chains connected: scan_en alone for 6 cycles, both resets, then good_small");
      return;
    end

    for (int high_cycles = 2; high_cycles <= 6; high_cycles += 4) begin
      prepare_case("good_small", CASE_LEAD, ok);
      if (!ok)
        return;
      start_stream(5, 100);
      wait (exp_ptr >= 96);
      cor_ready_percent = 0;
      wait (raw_ptr >= raw_count);
      core_cycles(64);
      if (cor_valid !== 1'b1)
        fail("no corrected beat waiting on cor_ready when scan_en rises");
      held = exp_ptr;
      scan_en = 1'b1;
      core_cycles(high_cycles);
      scan_en = 1'b0;

      // the beat on the pins is kept, every later beat of the window is zero filled
      for (int i = held + 1; i < 256; i++)
        exp_image[i][63:0] = '0;
      cor_ready_percent = 60;
      finish_stream();
      for (int i = -2; i < 7; i++) begin
        address = i == -2 ? ADDR_WINDOWS_IN : i == -1 ? ADDR_WINDOWS_OUT : ADDR_EARLY_LAST + 14'(4 * i);
        expected = i < 0 ? 32'd1 : case_config[6 + i] + (i == 6 ? 32'(255 - held) : 32'd0);
        read_expect(address, i < 0 ? 32'hffff_ffff : 32'hffff, expected, OKAY);
      end
      $display("INFO scan_en alone for %0d cycles with channel %0d on the pins: %0d later beats expected as zero, out as expected: %0s",
               high_cycles, held, 255 - held, case_mismatches == 0 ? "yes" : "no");

      // later windows are not defined until a core reset
      at = cycle + 2;
      schedule_reset(1'b1, 1'b0, at);
      wait_reset_release(at);
      run_case("good_small", CASE_LEAD, 5, 70);
    end
  endtask

  task automatic test_backpressure();
    int skid_total;
    skid_total = 0;
    run_case("good_small", CASE_LEAD, 30, 50);
    skid_total += skid_beats;
    run_case("workload_even", CASE_LEAD, 5, 35);
    skid_total += skid_beats;
    run_case("workload_uneven", CASE_LEAD, 5, 70);
    skid_total += skid_beats;

    // lane 4 never closes, so its FIFO stays empty while lanes 0 to 3 fill up to the credit limit
    run_case("err_open_lane", CASE_LEAD, 5, 25);
    skid_total += skid_beats;

    scan_enable_alone();

    if (skid_total == 0)
      fail("no beat was offered at an edge with raw_ready low, so the held beat went unchecked");

    pause_corrected_stream();
    test_raw_handshake();
  endtask

  // lane 1 closes all of its channels before any other lane closes, so with cor_ready held low
  // its FIFO alone reaches the credit limit while every row in flight closes in lane 1
  task automatic pause_corrected_stream();
    cor_pause_from = 100;
    cor_pause_left = 1500;
    cor_pause_raw_low = 1'b0;
    run_case("err_lane_first", CASE_LEAD, 0, 100);
    if (cor_pause_left != 0 || !cor_pause_raw_low)
      fail($sformatf("case %s: cor_ready pause of 1500 cycles %s", case_name,
                     cor_pause_left != 0 ? "not completed" : "ended with raw_ready never low"));
    cor_pause_from = -1;
  endtask

  task automatic test_list_errors();
    string names [10] = '{"err_conflict", "err_idle", "err_missing_own", "err_few_last", "err_many_last", "err_order",
                           "err_bad_bank", "err_bad_row", "err_ahead", "err_dense"};
    foreach (names[i]) begin
      run_case(names[i], CASE_LEAD, 0, 100);
      run_case("good_small", CASE_LEAD, 0, 100);
    end
  endtask

  task automatic test_framing();
    run_case("framing_early", CASE_LEAD, 0, 100);
    run_case("framing_late", CASE_LEAD, 0, 100);
    reuse_slots();
    test_window_count();
  endtask

  // each full window is followed by four windows of one beat, and its last beat is held until
  // its channel 254 has left, so the fourth short window waits for the slot that the walk of
  // the full window still reads until row 255. Twenty windows use each slot for a full window.
  task automatic reuse_slots();
    raw_hold_closing = 1'b1;
    run_case("slot_reuse", CASE_LEAD, 0, 100);
    raw_hold_closing = 1'b0;
  endtask

  task automatic test_random();
    run_case("random_1", CASE_LEAD, 5, 90);
    run_case("random_2", CASE_LEAD, 10, 95);
    run_case("random_3", CASE_LEAD, 3, 85);
  endtask

  // counter limits

  task automatic check_repeated_counters(int copies);
    logic [31:0] value;
    logic [31:0] expected;
    wait_idle();
    read_expect(ADDR_WINDOWS_IN, 32'hffff_ffff, copies * case_config[5], OKAY);
    read_expect(ADDR_WINDOWS_OUT, 32'hffff_ffff, copies * case_config[5], OKAY);
    for (int i = 0; i < 7; i++) begin
      expected = copies * case_config[6 + i];
      if (expected > 32'hffff)
        expected = 32'hffff;
      read_register(ADDR_EARLY_LAST + 14'(4 * i), value);
      if (value[15:0] !== expected[15:0])
        fail($sformatf("case %s repeated %0d times: counter at %h expected %0d, got %0d", case_name, copies,
                       ADDR_EARLY_LAST + 14'(4 * i), expected, value[15:0]));
    end
    read_expect(ADDR_SATURATED, 32'hffff_ffff, clamped_lanes(0, exp_count), OKAY);
  endtask

  // one window of bad entries that all close, repeated back to back without a clear. BAD_ENTRY
  // passes 0xFFFF in window 52 and EXTRA_CLOSE reaches it in window 64
  task automatic test_counter_limit();
    int copies [2] = '{52, 66};
    int raw_window;
    int exp_window;
    int start;
    bit ok;
    prepare_case("err_all_bad", CASE_LEAD, ok);
    if (!ok)
      return;
    raw_window = raw_count;
    exp_window = exp_count;
    if (copies[1] * raw_window > BEAT_DEPTH || copies[1] * exp_window > BEAT_DEPTH) begin
      fail($sformatf("case %s: %0d copies do not fit the beat images", case_name, copies[1]));
      return;
    end
    for (int copy = 1; copy < copies[1]; copy++) begin
      for (int i = 0; i < raw_window; i++)
        raw_image[copy * raw_window + i] = raw_image[i];
      for (int i = 0; i < exp_window; i++)
        exp_image[copy * exp_window + i] = exp_image[i];
    end

    start = cycle;
    raw_count = copies[0] * raw_window;
    exp_count = copies[0] * exp_window;
    start_stream(0, 100);
    finish_stream();
    check_repeated_counters(copies[0]);

    // more windows after the limit
    raw_count = copies[1] * raw_window;
    exp_count = copies[1] * exp_window;
    raw_run = 1'b1;
    finish_stream();
    check_repeated_counters(copies[1]);
    $display("INFO case %s repeated: %0d windows, %0d beats in %0d cycles", case_name, cor_windows, exp_ptr,
             cycle - start);
  endtask

  // saturation register

  int close_row [256];

  // row of the close of each channel, from the list of the loaded case
  function automatic void find_close_rows();
    int closes;
    close_row = '{default: -1};
    for (int lane = 0; lane < LANES; lane++) begin
      closes = 0;
      for (int r = 0; r < sched_len; r++)
        if (list_image[r * 8 + lane][0]) begin
          if (closes * LANES + lane < 256)
            close_row[closes * LANES + lane] = r;
          closes++;
        end
    end
  endfunction

  // lanes whose clamped results in window w, played alone from idle, enter their FIFOs
  // at edges from first_edge to last_edge, counted like raw_last_cycle
  function automatic logic [31:0] clamped_between(int w, int first_edge, int last_edge);
    logic [31:0] lanes;
    int edge_cycle;
    lanes = '0;
    for (int c = 0; c < 256; c++) begin
      edge_cycle = raw_last_cycle[0] + close_row[c] + FIFO_WRITE_CYCLES;
      if (exp_image[256 * w + c][81] && edge_cycle >= first_edge && edge_cycle <= last_edge)
        lanes[c % LANES] = 1'b1;
    end
    return lanes;
  endfunction

  // edge of the latest clamped result of window w
  function automatic int latest_clamp(int w);
    int latest;
    latest = -1;
    for (int c = 0; c < 256; c++)
      if (exp_image[256 * w + c][81] && close_row[c] > latest)
        latest = close_row[c];
    return raw_last_cycle[0] + latest + FIFO_WRITE_CYCLES;
  endfunction

  // window w of the loaded case alone, its first raw beat in a cycle of the given parity
  task automatic start_window(int w, int parity);
    raw_gap_percent = 0;
    cor_ready_percent = 100;
    skid_beats = 0;
    raw_count = 256 * (w + 1);
    exp_count = 256 * (w + 1);
    do begin
      @(negedge clk_core);
      #(period_ns / 8.0);
    end while (cycle % 2 == parity);
    raw_ptr = 256 * w;
    exp_ptr = 256 * w;
    raw_windows = 0;
    cor_windows = 0;
    case_mismatches = 0;
    raw_run = 1'b1;
  endtask

  task automatic wait_last_beat();
    while (raw_windows == 0)
      @(negedge clk_core);
  endtask

  // COUNT_CLEAR while idle, after which the lanes' clock gates are shut
  task automatic clear_idle();
    wait_idle();
    write_expect(ADDR_COUNT_CLEAR, 32'h0, 4'hf, OKAY);
    read_expect(ADDR_SATURATED, 32'hffff_ffff, 32'h0, OKAY);
  endtask

  // every window alone from a clear: clamps of either sign in chosen lanes, and results
  // of exactly 32767 and -32768 that set nothing
  task automatic saturated_windows(int windows);
    logic [31:0] expected;
    for (int w = 0; w < windows; w++) begin
      clear_idle();
      start_window(w, w % 2);
      finish_stream();
      expected = clamped_lanes(256 * w, 256 * (w + 1));
      wait_idle();
      read_expect(ADDR_SATURATED, 32'hffff_ffff, expected, OKAY);
      $display("INFO case %s window %0d alone: SATURATED %h", case_name, w, expected);
      if (expected != 0) begin
        write_expect(ADDR_SATURATED, 32'h0, 4'hf, SLVERR);
        write_expect(ADDR_SATURATED, 32'hffff_ffff, 4'hf, SLVERR);
        read_expect(ADDR_SATURATED, 32'hffff_ffff, expected, OKAY);
      end
    end
  endtask

  // COUNT_CLEAR while the lanes close the results of window w, taken from lead cycles
  // before its latest clamp to after it. A result written at the edge that ends the
  // cycle in which the clear is taken is cleared, one written at the next edge is kept.
  task automatic clear_against_clamps(int w, output bit own_cycle, output bit next_cycle);
    int target;
    int taken;
    logic [31:0] expected;
    own_cycle = 1'b0;
    next_cycle = 1'b0;
    for (int parity = 0; parity < 2; parity++)
      for (int lead = 1; lead <= 10; lead++) begin
        clear_idle();
        start_window(w, parity);
        wait_last_beat();
        target = latest_clamp(w);
        while (cycle < target - lead)
          @(negedge clk_core);
        write_accept_cycle = -1;
        write_expect(ADDR_COUNT_CLEAR, 32'h0, 4'hf, OKAY);
        taken = write_accept_cycle + 1;
        finish_stream();
        expected = clamped_between(w, taken + 1, cycle);
        wait_idle();
        read_expect(ADDR_SATURATED, 32'hffff_ffff, expected, OKAY);
        if (target == taken)
          own_cycle = 1'b1;
        if (target == taken + 1)
          next_cycle = 1'b1;
        $display("INFO clear taken %0d cycles before the latest clamp of window %0d: SATURATED %h",
                 target - taken, w, expected);
      end
  endtask

  // reads of SATURATED taken around the latest clamp of window w. A read taken in the
  // cycle of a set returns the value before it.
  task automatic read_against_clamps(int w, output bit own_cycle, output bit before_cycle);
    int target;
    int taken;
    logic [31:0] value;
    logic [31:0] expected;
    own_cycle = 1'b0;
    before_cycle = 1'b0;
    for (int parity = 0; parity < 2; parity++)
      for (int lead = 1; lead <= 10; lead++) begin
        clear_idle();
        start_window(w, parity);
        wait_last_beat();
        target = latest_clamp(w);
        while (cycle < target - lead)
          @(negedge clk_core);
        read_accept_cycle = -1;
        read_register(ADDR_SATURATED, value);
        taken = read_accept_cycle + 1;
        expected = clamped_between(w, 0, taken - 1);
        if (value !== expected)
          fail($sformatf("read of SATURATED taken %0d cycles before the latest clamp of window %0d: expected %h, got %h",
                         target - taken, w, expected, value));
        if (target == taken)
          own_cycle = 1'b1;
        if (target == taken - 1)
          before_cycle = 1'b1;
        finish_stream();
        wait_idle();
        read_expect(ADDR_SATURATED, 32'hffff_ffff, clamped_lanes(256 * w, 256 * (w + 1)), OKAY);
      end
  endtask

  // each reset alone while a window streams in: a core reset clears SATURATED, a cfg
  // reset leaves it
  task automatic saturated_resets();
    logic [31:0] earlier;
    int at;
    earlier = clamped_lanes(0, 256);
    clear_idle();
    start_window(0, 0);
    finish_stream();
    wait_idle();
    read_expect(ADDR_SATURATED, 32'hffff_ffff, earlier, OKAY);

    start_window(1, 0);
    wait (raw_ptr >= 256 + 100);
    at = cycle + 1;
    schedule_reset(1'b0, 1'b1, at);
    wait_reset_release(at);
    read_expect(ADDR_SATURATED, 32'hffff_ffff, earlier, OKAY);
    finish_stream();
    wait_idle();
    read_expect(ADDR_SATURATED, 32'hffff_ffff, earlier | clamped_lanes(256, 512), OKAY);

    start_window(2, 0);
    wait (raw_ptr >= 512 + 100);
    at = cycle + 1;
    schedule_reset(1'b1, 1'b0, at);
    wait_reset_release(at);
    check_reset_values();
  endtask

  task automatic test_saturated();
    bit ok;
    bit own_cycle;
    bit next_cycle;
    prepare_case("saturated", RESET_LEAD, ok);
    if (!ok)
      return;
    find_close_rows();
    saturated_windows(window_count);
    for (int w = 0; w < 3; w += 2) begin
      clear_against_clamps(w, own_cycle, next_cycle);
      if (!own_cycle || !next_cycle)
        fail($sformatf("window %0d: no clear was taken in the cycle of a clamp or in the cycle before it", w));
    end
    read_against_clamps(3, own_cycle, next_cycle);
    if (!own_cycle || !next_cycle)
      fail("no read was taken in the cycle of a set or in the cycle after it");
    saturated_resets();
    run_case("saturated", CASE_LEAD, 10, 70);
  endtask

  // raw port

  // the hub offers each case's beats while RUN is 0 and holds every beat until it moves,
  // so at most the four beats of the skid buffer move before RUN is set
  task automatic test_raw_handshake();
    string names [3] = '{"workload_even", "workload_uneven", "good_small"};
    int gaps [3] = '{0, 10, 30};
    int ready [3] = '{100, 60, 40};
    int skid_total;
    int idle_cycles;
    bit ok;
    skid_total = 0;
    for (int pass = 0; pass < 3; pass++) begin
      prepare_case(names[pass], CASE_LEAD, ok);
      if (!ok)
        return;
      write_expect(ADDR_CTRL, 32'h0, 4'hf, OKAY);
      start_stream(gaps[pass], ready[pass]);
      idle_cycles = 30 + next_random() % 51;
      core_cycles(idle_cycles);
      if (raw_ptr > 4)
        fail($sformatf("case %s: %0d beats moved while RUN was 0", names[pass], raw_ptr));
      write_expect(ADDR_CTRL, 32'h1, 4'hf, OKAY);
      finish_stream();
      check_counters();
      skid_total += skid_beats;
      $display("INFO case %s: RUN set after %0d cycles, %0d beats offered with raw_ready low",
               names[pass], idle_cycles, skid_beats);
    end
    if (skid_total == 0)
      fail("no beat was offered at an edge with raw_ready low");
  endtask

  // window changes

  // the last beat of window 1 of tail_paced follows window 0's last corrected beat by a few
  // cycles, and close_early runs with short leads, so a window starts emitting before its
  // walk has started or while the walk before is still issuing rows
  task automatic test_window_change();
    int delays [4] = '{2, 9, 24, 47};
    int leads [2] = '{30, 10};
    bit ok;
    foreach (delays[i]) begin
      prepare_case("tail_paced", RESET_LEAD, ok);
      if (!ok)
        return;
      start_stream(0, 100);
      raw_stop_at = 511;
      while (cor_windows == 0)
        @(negedge clk_core);
      core_cycles(delays[i]);
      raw_stop_at = -1;
      finish_stream();
      check_counters();
      $display("INFO case tail_paced: last raw beat of window 1 sent %0d cycles after window 0 left", delays[i]);
    end
    foreach (leads[i]) begin
      prepare_case("close_early", CASE_LEAD, ok);
      if (!ok)
        return;
      write_expect(ADDR_WALK_LEAD, leads[i], 4'hf, OKAY);
      start_stream(0, 100);
      finish_stream();
      check_counters();
      $display("INFO case close_early with WALK_LEAD %0d: %0d windows out", leads[i], cor_windows);
    end
  endtask

  // window B of one beat runs with SCHED_LEN 1 while the sequencer waits on window A, and
  // windows C and D follow, so results of C reach the FIFO heads two windows ahead of A
  task automatic test_window_alias();
    bit ok;
    prepare_case("window_alias", CASE_LEAD, ok);
    if (!ok)
      return;
    start_stream(0, 100);
    raw_stop_at = 256;
    cor_pause_from = 252;
    cor_pause_left = 1000000;
    while (exp_ptr < 252)
      @(negedge clk_core);
    write_expect(ADDR_SCHED_LEN, 32'd1, 4'hf, OKAY);
    raw_stop_at = 257;
    while (raw_ptr < 257)
      @(negedge clk_core);
    core_cycles(30);
    write_expect(ADDR_SCHED_LEN, 32'd256, 4'hf, OKAY);
    raw_stop_at = -1;
    core_cycles(1500);
    cor_pause_left = 0;
    cor_pause_from = -1;
    finish_stream();
    check_counters();
  endtask

  // window counts

  // WINDOWS_OUT, the STATUS in-flight count and the in-flight limit follow the load of
  // the cor_last beat into the output register
  task automatic test_window_count();
    bit ok;
    bit own_cycle;
    bit before_cycle;
    int load_edge;
    int target;
    int taken;
    logic [31:0] expected;

    // the last raw beat held back while channels 0 to 254 leave
    prepare_case("close_late", CASE_LEAD, ok);
    if (!ok)
      return;
    start_stream(0, 100);
    raw_stop_at = 255;
    while (exp_ptr < 255)
      @(negedge clk_core);
    core_cycles(20);
    read_expect(ADDR_WINDOWS_OUT, 32'hffff_ffff, 32'h0, OKAY);
    read_expect(ADDR_STATUS, 32'h1c, 32'h4, OKAY);
    core_cycles(150);
    raw_stop_at = -1;
    finish_stream();
    check_counters();
    read_expect(ADDR_STATUS, 32'h1c, 32'h0, OKAY);

    // COUNT_CLEAR taken around the edge that loads the cor_last beat. The beat is on the
    // pins from that edge, so it loads one edge before the one that transfers it.
    own_cycle = 1'b0;
    before_cycle = 1'b0;
    for (int parity = 0; parity < 2; parity++) begin
      clear_idle();
      start_window(0, parity);
      finish_stream();
      load_edge = cor_last_cycle[0] - 1 - raw_last_cycle[0];
      for (int lead = 1; lead <= 12; lead++) begin
        clear_idle();
        start_window(0, parity);
        wait_last_beat();
        target = raw_last_cycle[0] + load_edge;
        while (cycle < target - lead)
          @(negedge clk_core);
        write_accept_cycle = -1;
        write_expect(ADDR_COUNT_CLEAR, 32'h0, 4'hf, OKAY);
        taken = write_accept_cycle + 1;
        finish_stream();
        if (cor_last_cycle[0] - 1 != target)
          fail($sformatf("cor_last beat loaded at edge %0d, %0d expected", cor_last_cycle[0] - 1, target));
        expected = taken >= target ? 32'h0 : 32'h1;
        wait_idle();
        read_expect(ADDR_WINDOWS_OUT, 32'hffff_ffff, expected, OKAY);
        read_expect(ADDR_WINDOWS_IN, 32'hffff_ffff, 32'h0, OKAY);
        if (taken == target)
          own_cycle = 1'b1;
        if (taken == target - 1)
          before_cycle = 1'b1;
        $display("INFO clear taken %0d cycles before the cor_last load: WINDOWS_OUT %0d", target - taken, expected);
      end
    end
    if (!own_cycle || !before_cycle)
      fail("no clear was taken at the edge of the cor_last load or at the edge before it");

    // cor_ready low with channel 254 of window 0 in the output register: window 4 waits
    prepare_case("workload_even", CASE_LEAD, ok);
    if (!ok)
      return;
    start_stream(0, 100);
    cor_pause_from = 254;
    cor_pause_left = 3000;
    while (exp_ptr < 254)
      @(negedge clk_core);
    core_cycles(2000);
    read_expect(ADDR_WINDOWS_IN, 32'hffff_ffff, 32'd4, OKAY);
    read_expect(ADDR_STATUS, 32'h1c, 32'h10, OKAY);
    finish_stream();
    cor_pause_from = -1;
    check_counters();
  endtask

  // control port resets

  int abandoned_responses = 0;
  bit abandon_watch = 1'b0;

  always @(posedge clk_cfg)
    if (abandon_watch && (cfg_bvalid === 1'b1 || cfg_rvalid === 1'b1))
      abandoned_responses++;

  // AW and W, or AR, raised at a clk_cfg edge and dropped with rst_cfg_n phase quarter
  // cycles of clk_core later, before any edge saw valid and ready high together
  task automatic abandoned_request(bit write, int phase);
    logic [13:0] address;
    logic [31:0] kept;
    address = list_address(7 + phase, 1);
    list_known[(7 + phase) * 8 + 1] = 1'b0;
    kept = 32'h0123_4500 + 32'(phase);
    write_expect(address, kept, 4'hf, OKAY);
    core_cycles(4);
    cfg_slot();
    abandoned_responses = 0;
    abandon_watch = 1'b1;
    if (write) begin
      cfg_awaddr = address;
      cfg_wdata = ~kept;
      cfg_wstrb = 4'hf;
      cfg_awvalid = 1'b1;
      cfg_wvalid = 1'b1;
    end else begin
      cfg_araddr = address;
      cfg_arvalid = 1'b1;
    end
    #(period_ns * phase / 4.0);
    rst_cfg_n = 1'b0;
    cfg_reset_low = cycle;
    cfg_awvalid = 1'b0;
    cfg_wvalid = 1'b0;
    cfg_arvalid = 1'b0;
    core_cycles(RESET_CYCLES);
    rst_cfg_n = 1'b1;
    core_cycles(24);
    abandon_watch = 1'b0;
    if (abandoned_responses != 0)
      fail($sformatf("%s dropped %0d quarter cycles after the valids rose: %0d response cycles with no transfer",
                     write ? "write" : "read", phase, abandoned_responses));
    read_expect(address, 32'hffff_ffff, kept, OKAY);
  endtask

  task automatic test_axi_reset();
    write_expect(ADDR_CTRL, 32'h0, 4'hf, OKAY);
    wait_idle();
    for (int phase = 1; phase <= 9; phase++) begin
      abandoned_request(1'b1, phase);
      abandoned_request(1'b0, phase);
    end
  endtask

  // control port

  task automatic arbitration_pair(logic [31:0] value, logic [31:0] expected);
    int write_response;
    int read_response;
    logic [31:0] data;
    fork
      axi_write(ADDR_WALK_LEAD, value, 4'hf, write_response);
      axi_read(ADDR_WALK_LEAD, data, read_response);
    join
    if (write_response != OKAY || read_response != OKAY)
      fail($sformatf("write and read together: answered %s and %s", response_name(write_response), response_name(read_response)));
    else if (data[8:0] !== expected[8:0])
      fail($sformatf("write of %h and read together: read returned %h, expected %h (%s first)", value, data[8:0], expected[8:0],
                     expected == value ? "write" : "read"));
  endtask

  task automatic test_control();
    logic [31:0] value;
    logic [31:0] entry;
    int response;
    int index;
    bit ok;

    // write first after reset, then alternating
    arbitration_pair(32'h0ab, 32'h0ab);
    write_expect(ADDR_WALK_LEAD, 32'h0cd, 4'hf, OKAY);
    arbitration_pair(32'h0ef, 32'h0cd);
    read_expect(ADDR_WALK_LEAD, 32'h1ff, 32'h0ef, OKAY);
    arbitration_pair(32'h012, 32'h012);

    response_delay_max = 3;

    // identification and reset values
    read_expect(ADDR_ID, 32'hffff_ffff, ID_VALUE, OKAY);
    read_expect(ADDR_ID | 14'h3, 32'hffff_ffff, ID_VALUE, OKAY);
    read_expect(ADDR_CTRL, 32'h1, 32'h0, OKAY);
    read_expect(ADDR_SCHED_LEN, 32'h1ff, 32'd256, OKAY);
    read_expect(ADDR_WALK_STEP, 32'hff, 32'd16, OKAY);
    read_expect(ADDR_STATUS, 32'h1f, 32'h1, OKAY);
    read_expect(ADDR_WINDOWS_IN, 32'hffff_ffff, 32'h0, OKAY);
    read_expect(ADDR_WINDOWS_OUT, 32'hffff_ffff, 32'h0, OKAY);
    read_expect(ADDR_COUNT_CLEAR, 32'hffff_ffff, 32'h0, OKAY);
    for (int i = 0; i < 7; i++)
      read_expect(ADDR_EARLY_LAST + 14'(4 * i), 32'hffff, 32'h0, OKAY);
    read_expect(ADDR_SATURATED, 32'hffff_ffff, 32'h0, OKAY);

    // AW and W apart
    w_lag = 4;
    write_expect(ADDR_WALK_STEP, 32'h21, 4'hf, OKAY);
    w_lag = -4;
    write_expect(ADDR_WALK_STEP, 32'h22, 4'hf, OKAY);
    w_lag = 0;
    read_expect(ADDR_WALK_STEP, 32'hff, 32'h22, OKAY);

    // byte strobes and range checks
    write_expect(ADDR_CTRL, 32'hffff_ffff, 4'b1110, OKAY);
    read_expect(ADDR_CTRL, 32'h1, 32'h0, OKAY);
    write_expect(ADDR_CTRL, 32'h1, 4'b0001, OKAY);
    read_expect(ADDR_CTRL, 32'h1, 32'h1, OKAY);
    read_expect(ADDR_STATUS, 32'h3, 32'h3, OKAY);
    write_expect(ADDR_CTRL, 32'h0, 4'hf, OKAY);
    read_expect(ADDR_STATUS, 32'h3, 32'h1, OKAY);

    write_expect(ADDR_SCHED_LEN, 32'h055, 4'b0001, SLVERR);
    read_expect(ADDR_SCHED_LEN, 32'h1ff, 32'd256, OKAY);
    write_expect(ADDR_SCHED_LEN, 32'h0c8, 4'b0011, OKAY);
    read_expect(ADDR_SCHED_LEN, 32'h1ff, 32'd200, OKAY);
    write_expect(ADDR_SCHED_LEN, 32'h100, 4'b0010, SLVERR);
    write_expect(ADDR_SCHED_LEN, 32'h0, 4'hf, SLVERR);
    write_expect(ADDR_SCHED_LEN, 32'd257, 4'hf, SLVERR);
    read_expect(ADDR_SCHED_LEN, 32'h1ff, 32'd200, OKAY);
    write_expect(ADDR_SCHED_LEN, 32'd1, 4'hf, OKAY);
    read_expect(ADDR_SCHED_LEN, 32'h1ff, 32'd1, OKAY);
    write_expect(ADDR_SCHED_LEN, 32'd256, 4'hf, OKAY);
    read_expect(ADDR_SCHED_LEN, 32'h1ff, 32'd256, OKAY);

    write_expect(ADDR_WALK_LEAD, 32'd257, 4'hf, SLVERR);
    read_expect(ADDR_WALK_LEAD, 32'h1ff, 32'h012, OKAY);
    write_expect(ADDR_WALK_LEAD, 32'd0, 4'hf, OKAY);
    read_expect(ADDR_WALK_LEAD, 32'h1ff, 32'd0, OKAY);
    write_expect(ADDR_WALK_LEAD, 32'h1ff, 4'b0010, OKAY);
    read_expect(ADDR_WALK_LEAD, 32'h1ff, 32'd256, OKAY);
    write_expect(ADDR_WALK_LEAD, 32'h034, 4'b0001, SLVERR);
    read_expect(ADDR_WALK_LEAD, 32'h1ff, 32'd256, OKAY);

    write_expect(ADDR_WALK_STEP, 32'hffff_ff00, 4'b1110, OKAY);
    read_expect(ADDR_WALK_STEP, 32'hff, 32'h22, OKAY);
    write_expect(ADDR_WALK_STEP, 32'h33, 4'b0001, OKAY);
    read_expect(ADDR_WALK_STEP, 32'hff, 32'h33, OKAY);
    write_expect(ADDR_WALK_STEP, 32'd16, 4'hf, OKAY);

    // read-only and unmapped addresses
    write_expect(ADDR_ID, 32'hffff_ffff, 4'hf, SLVERR);
    write_expect(ADDR_STATUS, 32'hffff_ffff, 4'hf, SLVERR);
    write_expect(ADDR_WINDOWS_IN, 32'hffff_ffff, 4'hf, SLVERR);
    write_expect(ADDR_WINDOWS_OUT, 32'hffff_ffff, 4'hf, SLVERR);
    for (int i = 0; i < 7; i++)
      write_expect(ADDR_EARLY_LAST + 14'(4 * i), 32'hffff_ffff, 4'hf, SLVERR);
    write_expect(ADDR_SATURATED, 32'hffff_ffff, 4'hf, SLVERR);
    read_expect(ADDR_SATURATED, 32'hffff_ffff, 32'h0, OKAY);
    read_expect(ADDR_ID, 32'hffff_ffff, ID_VALUE, OKAY);
    read_expect(ADDR_WINDOWS_IN, 32'hffff_ffff, 32'h0, OKAY);
    for (int i = 0; i < 7; i++)
      read_expect(ADDR_EARLY_LAST + 14'(4 * i), 32'hffff, 32'h0, OKAY);
    begin
      logic [13:0] unmapped [6] = '{14'h0044, 14'h0048, 14'h0100, 14'h0800, 14'h1000, 14'h1ffc};
      foreach (unmapped[i]) begin
        write_expect(unmapped[i], 32'h5a5a_5a5a, 4'hf, SLVERR);
        read_expect(unmapped[i], 32'h0, 32'h0, SLVERR);
      end
    end
    for (int row = 0; row < ROWS; row += 85)
      for (int lane = LANES; lane < 8; lane++) begin
        write_expect(list_address(row, lane), 32'h1234_5678, 4'hf, SLVERR);
        read_expect(list_address(row, lane), 32'h0, 32'h0, SLVERR);
      end

    // list entries with strobes, and the neighbouring lanes untouched
    for (int row = 0; row < ROWS; row += 51)
      for (int lane = 0; lane < LANES; lane++) begin
        index = row * 8 + lane;
        list_shadow[index] = next_random();
        list_known[index] = 1'b1;
        write_expect(list_address(row, lane), list_shadow[index], 4'hf, OKAY);
      end
    for (int row = 0; row < ROWS; row += 51)
      for (int lane = 0; lane < LANES; lane++)
        read_expect(list_address(row, lane), 32'hffff_ffff, list_shadow[row * 8 + lane], OKAY);
    for (int lane = 0; lane < LANES; lane++) begin
      for (int strobe = 1; strobe < 16; strobe += 5) begin
        index = 102 * 8 + lane;
        value = next_random();
        write_expect(list_address(102, lane), value, 4'(strobe), OKAY);
        for (int b = 0; b < 4; b++)
          if (strobe[b])
            list_shadow[index][8 * b +: 8] = value[8 * b +: 8];
      end
      for (int other = 0; other < LANES; other++)
        read_expect(list_address(102, other), 32'hffff_ffff, list_shadow[102 * 8 + other], OKAY);
    end

    // counters after traffic, read-only counters and COUNT_CLEAR
    run_case("good_small", CASE_LEAD, 0, 100);
    write_expect(ADDR_WINDOWS_IN, 32'h0, 4'hf, SLVERR);
    read_expect(ADDR_WINDOWS_IN, 32'hffff_ffff, case_config[5], OKAY);
    read_expect(ADDR_STATUS, 32'h1f, 32'h3, OKAY);

    // list access while RUN = 1
    index = 9 * 8 + 1;
    write_expect(list_address(9, 1), ~list_shadow[index], 4'hf, SLVERR);
    read_expect(list_address(9, 1), 32'h0, 32'h0, SLVERR);
    write_expect(ADDR_COUNT_CLEAR, 32'h0, 4'hf, OKAY);
    read_expect(ADDR_WINDOWS_IN, 32'hffff_ffff, 32'h0, OKAY);
    read_expect(ADDR_WINDOWS_OUT, 32'hffff_ffff, 32'h0, OKAY);
    for (int i = 0; i < 7; i++)
      read_expect(ADDR_EARLY_LAST + 14'(4 * i), 32'hffff, 32'h0, OKAY);

    // list access while stopped with a window still in the block
    prepare_case("good_small", CASE_LEAD, ok);
    if (ok) begin
      start_stream(0, 100);
      wait (raw_ptr >= 64);
      write_expect(ADDR_CTRL, 32'h0, 4'hf, OKAY);
      read_register(ADDR_STATUS, value);
      if (value[1:0] !== 2'b00)
        fail($sformatf("STATUS %h with RUN cleared in the middle of a window, expected RUN 0 and IDLE 0", value));
      write_expect(list_address(9, 1), ~list_shadow[index], 4'hf, SLVERR);
      read_expect(list_address(9, 1), 32'h0, 32'h0, SLVERR);
      write_expect(ADDR_CTRL, 32'h1, 4'hf, OKAY);
      finish_stream();
      check_counters();
      write_expect(ADDR_CTRL, 32'h0, 4'hf, OKAY);
      wait_idle();
      read_expect(list_address(9, 1), 32'hffff_ffff, list_shadow[index], OKAY);
    end
  endtask

  // resets

  task automatic schedule_reset(bit core, bit cfg, int at);
    if (core)
      core_reset_at = at;
    if (cfg)
      cfg_reset_at = at;
  endtask

  task automatic wait_reset_release(int at);
    while (cycle < at + RESET_CYCLES)
      @(negedge clk_core);
  endtask

  task automatic check_list_sample(int count);
    int row;
    int lane;
    for (int i = 0; i < count; i++) begin
      row = next_random() % ROWS;
      lane = next_random() % LANES;
      if (list_known[row * 8 + lane])
        read_expect(list_address(row, lane), 32'hffff_ffff, list_shadow[row * 8 + lane], OKAY);
    end
  endtask

  // a list write whose reset comes phase clk_core cycles after the AW/W handshake
  task automatic reset_during_list_write(bit core, bit cfg, int phase);
    int row;
    int lane;
    int index;
    int response;
    int at;
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] value;

    write_expect(ADDR_CTRL, 32'h0, 4'hf, OKAY);
    wait_idle();
    write_expect(ADDR_SCHED_LEN, 32'd77, 4'hf, OKAY);
    write_expect(ADDR_WALK_LEAD, 32'd123, 4'hf, OKAY);
    write_expect(ADDR_WALK_STEP, 32'h5a, 4'hf, OKAY);
    row = next_random() % ROWS;
    lane = next_random() % LANES;
    index = row * 8 + lane;
    read_register(list_address(row, lane), old_value);
    new_value = ~old_value ^ (next_random() & 32'h00ff_00ff);
    at = -1;

    abort_on_core_reset = 1'b0;
    restart_on_release = 1'b0;
    fork
      axi_write(list_address(row, lane), new_value, 4'hf, response);
      begin
        at = -1;
        write_accept_cycle = -1;
        wait (write_accept_cycle >= 0);
        at = write_accept_cycle + 1 + phase;
        schedule_reset(core, cfg, at);
        wait_reset_release(at);
        read_expect(ADDR_CTRL, 32'h1, 32'h0, OKAY);
      end
    join
    abort_on_core_reset = 1'b1;

    if (core && !cfg && response == NO_RESPONSE)
      fail($sformatf("list write accepted %0d cycles before a core reset was never answered", phase + 1));

    if (core)
      check_reset_values();
    else begin
      read_expect(ADDR_SCHED_LEN, 32'h1ff, 32'd77, OKAY);
      read_expect(ADDR_WALK_LEAD, 32'h1ff, 32'd123, OKAY);
      read_expect(ADDR_WALK_STEP, 32'hff, 32'h5a, OKAY);
    end

    // the entry is wholly old or wholly new, and new when the write was answered OKAY
    for (int other = 0; other < LANES; other++) begin
      read_register(list_address(row, other), value);
      if (other == lane) begin
        if (value !== new_value && (value !== old_value || response == OKAY))
          fail($sformatf("list row %0d lane %0d after %s reset at phase %0d: %h, write of %h answered %s, old %h",
                         row, lane, core && cfg ? "both" : core ? "core" : "cfg", phase, value, new_value,
                         response_name(response), old_value));
        list_shadow[index] = value;
        list_known[index] = 1'b1;
      end else if (list_known[row * 8 + other] && value !== list_shadow[row * 8 + other]) begin
        fail($sformatf("list row %0d lane %0d changed by a write to lane %0d around a reset: %h, was %h",
                       row, other, lane, value, list_shadow[row * 8 + other]));
      end
    end
    if (core)
      check_list_sample(8);
    $display("INFO %s reset at phase %0d of a list write: answered %s, entry %s",
             core && cfg ? "both" : core ? "core" : "cfg", phase, response_name(response),
             list_shadow[index] === new_value ? "new" : "old");
  endtask

  // a register read in the middle of a window whose reset comes phase clk_core cycles after the AR handshake
  task automatic reset_during_traffic(bit core, bit cfg, int phase);
    bit ok;
    int response;
    int at;
    int target;
    logic [31:0] data;

    prepare_case("good_small", CASE_LEAD, ok);
    if (!ok)
      return;
    abort_on_core_reset = 1'b1;
    restart_on_release = core;
    start_stream(0, 100);
    target = 32 + next_random() % 160;
    wait (raw_ptr >= target);
    at = -1;
    fork
      axi_read(ADDR_SCHED_LEN, data, response);
      begin
        read_accept_cycle = -1;
        wait (read_accept_cycle >= 0);
        at = read_accept_cycle + 1 + phase;
        schedule_reset(core, cfg, at);
        wait_reset_release(at);
        write_expect(ADDR_WALK_STEP, core ? 32'd16 : case_config[2], 4'hf, OKAY);
      end
    join
    restart_on_release = 1'b0;
    if (response == OKAY && data[8:0] !== case_config[0][8:0])
      fail($sformatf("read of SCHED_LEN around a reset answered OKAY with %h, expected %h", data, case_config[0]));
    if (core && !cfg && response == NO_RESPONSE)
      fail("read accepted before a core reset was never answered");

    if (!core)
      read_expect(ADDR_SCHED_LEN, 32'h1ff, case_config[0], OKAY);
    if (core) begin
      check_reset_values();
      check_list_sample(6);
      program_case(CASE_LEAD);
    end
    finish_stream();
    check_counters();
    $display("INFO %s reset at phase %0d of a read in window traffic: read answered %s, case %s out exact: %0s",
             core && cfg ? "both" : core ? "core" : "cfg", phase, response_name(response), case_name,
             case_mismatches == 0 ? "yes" : "no");
  endtask

  task automatic test_reset(bit core, bit cfg);
    int order [9];
    int pick;
    int swap;
    for (int i = 0; i < 9; i++)
      order[i] = i;
    for (int i = 8; i > 0; i--) begin
      pick = next_random() % (i + 1);
      swap = order[i];
      order[i] = order[pick];
      order[pick] = swap;
    end
    run_case("good_small", CASE_LEAD, 0, 100);
    for (int i = 0; i < 9; i++) begin
      reset_during_list_write(core, cfg, order[i]);
      reset_during_traffic(core, cfg, order[i]);
    end
    run_case("good_small", CASE_LEAD, 0, 100);
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    stream_state = 32'h9e37_79b9 ^ (seed * 32'h0101_0101) ^ 32'h1;
    choice_state = 32'h7f4a_7c15 ^ (seed * 32'h0003_0005);
    for (int i = 0; i < LIST_WORDS; i++)
      list_known[i] = 1'b0;

    // both resets from the first edge, for the minimum length
    rst_core_n = 1'b0;
    rst_cfg_n = 1'b0;
    core_cycles(RESET_CYCLES);
    rst_core_n = 1'b1;
    rst_cfg_n = 1'b1;
    core_cycles(2);
    monitor_on = 1'b1;

    case (test_name)
      "workload": begin
        watchdog_cycles = 200000;
        test_workload();
      end
      "tail": begin
        watchdog_cycles = 300000;
        test_tail();
      end
      "backpressure": begin
        watchdog_cycles = 400000;
        test_backpressure();
      end
      "control": begin
        watchdog_cycles = 200000;
        test_control();
      end
      "list_errors": begin
        watchdog_cycles = 300000;
        test_list_errors();
      end
      "framing": begin
        watchdog_cycles = 300000;
        test_framing();
      end
      "saturate": begin
        watchdog_cycles = 100000;
        run_case("saturate", CASE_LEAD, 0, 100);
        test_counter_limit();
      end
      "reset_core": begin
        watchdog_cycles = 400000;
        test_reset(1'b1, 1'b0);
      end
      "reset_cfg": begin
        watchdog_cycles = 400000;
        test_reset(1'b0, 1'b1);
        test_axi_reset();
      end
      "reset_both": begin
        watchdog_cycles = 400000;
        test_reset(1'b1, 1'b1);
      end
      "random": begin
        watchdog_cycles = 300000;
        test_random();
      end
      "saturated": begin
        watchdog_cycles = 200000;
        test_saturated();
      end
      default: fail($sformatf("unknown run %s", test_name));
    endcase
    core_cycles(4);
    finish_run();
  end

endmodule
