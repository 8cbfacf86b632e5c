`timescale 1ns/1ps

module xtc_lanes3_tb;

  localparam int LANES = 3;
  localparam int ROWS = 256;
  localparam int LIST_WORDS = 2048;
  localparam int BEAT_DEPTH = 1024;
  localparam int RESET_CYCLES = 8;
  localparam int AXI_TIMEOUT = 200;
  localparam int OKAY = 0;
  localparam int SLVERR = 2;
  localparam logic [31:0] ABSENT = 32'hdead_beef;
  localparam logic [83:0] ABSENT_BEAT = '1;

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

  xtc #(.LANES(LANES)) dut (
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
  int errors = 0;
  int cycle = 0;
  int watchdog_cycles = 60000;
  int seed = 1;
  bit [31:0] random_state;

  logic [31:0] list_image [0:LIST_WORDS-1];
  logic [83:0] raw_image [0:BEAT_DEPTH-1];
  logic [83:0] exp_image [0:BEAT_DEPTH-1];
  logic [3:0]  clamp_image [0:BEAT_DEPTH-1];
  logic [31:0] case_config [0:15];
  int raw_count;
  int exp_count;

  bit streaming = 1'b0;
  int raw_gap_percent = 0;
  int cor_ready_percent = 100;
  int raw_pointer = 0;
  int exp_pointer = 0;

  function automatic bit [31:0] next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic void fail(string reason);
    errors++;
    if (errors <= 20)
      $display("BENCH FAIL cycle %0d: %s", cycle, reason);
  endfunction

  task automatic finish_run();
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d failed checks", errors);
    $finish;
  endtask

  // both clocks from one process, so that every rising edge of clk_cfg is a rising edge of clk_core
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

  // streams, driven and checked on the falling edge of clk_core
  always @(negedge clk_core) begin
    cycle++;
    if (cycle > watchdog_cycles) begin
      fail($sformatf("watchdog: %0d of %0d raw beats taken and %0d of %0d corrected beats out after %0d clk_core cycles",
                     raw_pointer, raw_count, exp_pointer, exp_count, watchdog_cycles));
      finish_run();
    end

    // a beat offered while raw_ready is high is taken at the next edge
    if (streaming && raw_pointer < raw_count && raw_ready === 1'b1
        && next_random() % 100 >= raw_gap_percent) begin
      raw_valid = 1'b1;
      {raw_last, raw_tag, raw_data} = raw_image[raw_pointer][80:0];
      raw_pointer++;
    end else begin
      raw_valid = 1'b0;
      raw_data = {next_random(), next_random()};
      raw_last = 1'b0;
    end

    cor_ready = next_random() % 100 < cor_ready_percent;
    if (cor_valid === 1'b1 && cor_ready)
      check_beat();
  end

  function automatic void check_beat();
    logic [80:0] expected;
    if (exp_pointer >= exp_count) begin
      fail($sformatf("corrected beat beyond the %0d expected: data %h last %b tag %h",
                     exp_count, cor_data, cor_last, cor_tag));
      return;
    end
    expected = exp_image[exp_pointer][80:0];
    if ({cor_last, cor_tag, cor_data} !== expected)
      fail($sformatf("channel %0d: expected data %h last %b tag %h, got data %h last %b tag %h",
                     exp_pointer % 256, expected[63:0], expected[80], expected[79:64], cor_data, cor_last, cor_tag));
    exp_pointer++;
  endfunction

  // control port, driven on the falling edges of clk_cfg
  task automatic axi_write(logic [13:0] address, logic [31:0] data, output int response);
    int waited;
    @(negedge clk_cfg);
    cfg_awvalid = 1'b1;
    cfg_wvalid = 1'b1;
    cfg_awaddr = address;
    cfg_wdata = data;
    cfg_wstrb = 4'hf;
    waited = 0;
    while (cfg_awready !== 1'b1 && waited < AXI_TIMEOUT) begin
      waited++;
      @(negedge clk_cfg);
    end
    @(negedge clk_cfg);
    cfg_awvalid = 1'b0;
    cfg_wvalid = 1'b0;
    cfg_bready = 1'b1;
    while (cfg_bvalid !== 1'b1 && waited < AXI_TIMEOUT) begin
      waited++;
      @(negedge clk_cfg);
    end
    response = waited < AXI_TIMEOUT ? int'(cfg_bresp) : -1;
    @(negedge clk_cfg);
    cfg_bready = 1'b0;
  endtask

  task automatic axi_read(logic [13:0] address, output logic [31:0] data, output int response);
    int waited;
    @(negedge clk_cfg);
    cfg_arvalid = 1'b1;
    cfg_araddr = address;
    waited = 0;
    while (cfg_arready !== 1'b1 && waited < AXI_TIMEOUT) begin
      waited++;
      @(negedge clk_cfg);
    end
    @(negedge clk_cfg);
    cfg_arvalid = 1'b0;
    cfg_rready = 1'b1;
    while (cfg_rvalid !== 1'b1 && waited < AXI_TIMEOUT) begin
      waited++;
      @(negedge clk_cfg);
    end
    response = waited < AXI_TIMEOUT ? int'(cfg_rresp) : -1;
    data = cfg_rdata;
    @(negedge clk_cfg);
    cfg_rready = 1'b0;
  endtask

  task automatic write_register(logic [13:0] address, logic [31:0] data, int expected = OKAY);
    int response;
    axi_write(address, data, response);
    if (response != expected)
      fail($sformatf("write of %h to %h answered %0d", data, address, response));
  endtask

  task automatic read_expect(logic [13:0] address, logic [31:0] mask, logic [31:0] expected);
    int response;
    logic [31:0] data;
    axi_read(address, data, response);
    if (response != OKAY)
      fail($sformatf("read of %h answered %0d", address, response));
    else if ((data & mask) !== (expected & mask))
      fail($sformatf("read of %h: expected %h, got %h", address, expected & mask, data & mask));
  endtask

  task automatic wait_idle();
    int response;
    logic [31:0] status;
    do begin
      axi_read(ADDR_STATUS, status, response);
    end while (status[0] !== 1'b1);
  endtask

  // case files
  // clamped bit 81 of the expected beats, from a file of its own where the case clamps
  task automatic load_clamps(string base);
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
      finish_run();
    end
    for (int i = 0; i < exp_count; i++)
      exp_image[i][81] = clamp_image[i][0];
  endtask

  task automatic load_case(string prefix);
    for (int i = 0; i < 16; i++)
      case_config[i] = ABSENT;
    list_image[LIST_WORDS - 1] = ABSENT;
    $readmemh({prefix, ".cfg.hex"}, case_config);
    $readmemh({prefix, ".list.hex"}, list_image);
    raw_count = case_config[3];
    exp_count = case_config[4];
    if (case_config[15] === ABSENT || list_image[LIST_WORDS - 1] === ABSENT
        || raw_count < 1 || raw_count > BEAT_DEPTH || exp_count < 1 || exp_count > BEAT_DEPTH) begin
      fail($sformatf("%s: cfg or list file missing or short", prefix));
      finish_run();
    end
    raw_image[raw_count - 1] = ABSENT_BEAT;
    exp_image[exp_count - 1] = ABSENT_BEAT;
    $readmemh({prefix, ".raw.hex"}, raw_image);
    $readmemh({prefix, ".exp.hex"}, exp_image);
    if (raw_image[raw_count - 1] === ABSENT_BEAT || exp_image[exp_count - 1] === ABSENT_BEAT) begin
      fail($sformatf("%s: raw or expected beat file missing or short", prefix));
      finish_run();
    end
    load_clamps(prefix);
  endtask

  task automatic load_list();
    for (int row = 0; row < ROWS; row++)
      for (int lane = 0; lane < LANES; lane++)
        write_register(14'h2000 + 14'(32 * row + 4 * lane), list_image[row * 8 + lane]);
    write_register(ADDR_SCHED_LEN, case_config[0]);
    write_register(ADDR_WALK_LEAD, case_config[1]);
    write_register(ADDR_WALK_STEP, case_config[2]);
  endtask

  // lanes with a clamped result in the case, all 32 bits
  function automatic logic [31:0] clamped_lanes();
    logic [31:0] lanes;
    lanes = '0;
    for (int i = 0; i < exp_count; i++)
      if (exp_image[i][81])
        lanes[(i % 256) % LANES] = 1'b1;
    return lanes;
  endfunction

  // one pass of the case, from cleared counters
  // released_most above 0 lets ZERO_FILL exceed the case's count by 1 to released_most,
  // for channels that a release emits as zero and whose late results read zero as well
  task automatic play_case(int gaps, int ready, int released_most = 0);
    logic [31:0] zero_fill;
    int response;
    write_register(ADDR_COUNT_CLEAR, 32'h0);
    write_register(ADDR_CTRL, 32'h1);
    raw_gap_percent = gaps;
    cor_ready_percent = ready;
    raw_pointer = 0;
    exp_pointer = 0;
    streaming = 1'b1;
    wait (raw_pointer == raw_count && exp_pointer == exp_count);
    streaming = 1'b0;
    cor_ready_percent = 100;
    repeat (24) @(negedge clk_core);

    write_register(ADDR_CTRL, 32'h0);
    wait_idle();
    read_expect(ADDR_WINDOWS_IN, 32'hffff_ffff, case_config[5]);
    read_expect(ADDR_WINDOWS_OUT, 32'hffff_ffff, case_config[5]);
    for (int i = 0; i < 6; i++)
      read_expect(ADDR_EARLY_LAST + 14'(4 * i), 32'hffff, case_config[6 + i]);
    if (released_most == 0) begin
      read_expect(ADDR_ZERO_FILL, 32'hffff, case_config[12]);
    end else begin
      axi_read(ADDR_ZERO_FILL, zero_fill, response);
      if (response != OKAY || zero_fill[15:0] <= case_config[12]
          || zero_fill[15:0] > case_config[12] + released_most)
        fail($sformatf("read of %h answered %0d: expected %0d to %0d, got %0d", ADDR_ZERO_FILL, response,
                       case_config[12] + 1, case_config[12] + released_most, zero_fill[15:0]));
      $display("INFO channels released: %0d", zero_fill[15:0] - case_config[12]);
    end
    read_expect(ADDR_SATURATED, 32'hffff_ffff, clamped_lanes());
    $display("INFO pass with %0d%% raw gaps and cor_ready %0d%%: %0d beats out by cycle %0d",
             gaps, ready, exp_pointer, cycle);
  endtask

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("seed=%d", seed));
    random_state = 32'h2545_f491 ^ (seed * 32'h0001_0003);

    // both resets from the first edge, for the minimum length
    repeat (RESET_CYCLES) @(negedge clk_core);
    rst_core_n = 1'b1;
    rst_cfg_n = 1'b1;

    read_expect(ADDR_ID, 32'hffff_ffff, ID_VALUE);
    load_case("tests/cases/err_release");
    load_list();

    // the second pass shows that the block runs on, with the stream timing changed
    play_case(0, 100);
    play_case(20, 60);

    // channel 0 is released and its result comes after, so the sequencer must drop it
    load_case("tests/cases/err_release_late");
    load_list();
    play_case(0, 100, 2);
    play_case(20, 60, 2);

    // every lane clamps, and SATURATED has no bit from LANES up
    load_case("tests/cases/clamp_lanes3");
    load_list();
    play_case(0, 100);
    write_register(ADDR_SATURATED, 32'hffff_ffff, SLVERR);
    read_expect(ADDR_SATURATED, 32'hffff_ffff, clamped_lanes());
    write_register(ADDR_COUNT_CLEAR, 32'h0);
    read_expect(ADDR_SATURATED, 32'hffff_ffff, 32'h0);
    finish_run();
  end

endmodule
