`timescale 1ns/1ps

module reset_x_harness;

  localparam realtime CORE_PERIOD = 6.25ns;
  localparam realtime START = 10ns;
  localparam int RESET_CYCLES = 4;
  localparam int SETTLE_CYCLES = 4;

  logic clk_core = 1'b0;
  logic clk_cfg = 1'b0;
  logic rst_core_n = 1'b1;
  logic rst_cfg_n = 1'b1;

  wire        raw_ready;
  wire        cor_valid;
  wire [63:0] cor_data;
  wire        cor_last;
  wire [15:0] cor_tag;
  wire        cfg_awready;
  wire        cfg_wready;
  wire        cfg_bvalid;
  wire [1:0]  cfg_bresp;
  wire        cfg_arready;
  wire        cfg_rvalid;
  wire [31:0] cfg_rdata;
  wire [1:0]  cfg_rresp;
  wire [15:0] scan_out;

  int cycles;
  realtime release_time;
  realtime window_start;

  xtc dut (
    .clk_core    (clk_core),
    .clk_cfg     (clk_cfg),
    .rst_core_n  (rst_core_n),
    .rst_cfg_n   (rst_cfg_n),
    .raw_valid   (1'b0),
    .raw_ready   (raw_ready),
    .raw_data    (64'd0),
    .raw_last    (1'b0),
    .raw_tag     (16'd0),
    .cor_valid   (cor_valid),
    .cor_ready   (1'b1),
    .cor_data    (cor_data),
    .cor_last    (cor_last),
    .cor_tag     (cor_tag),
    .cfg_awvalid (1'b0),
    .cfg_awready (cfg_awready),
    .cfg_awaddr  (14'd0),
    .cfg_wvalid  (1'b0),
    .cfg_wready  (cfg_wready),
    .cfg_wdata   (32'd0),
    .cfg_wstrb   (4'd0),
    .cfg_bvalid  (cfg_bvalid),
    .cfg_bready  (1'b1),
    .cfg_bresp   (cfg_bresp),
    .cfg_arvalid (1'b0),
    .cfg_arready (cfg_arready),
    .cfg_araddr  (14'd0),
    .cfg_rvalid  (cfg_rvalid),
    .cfg_rready  (1'b1),
    .cfg_rdata   (cfg_rdata),
    .cfg_rresp   (cfg_rresp),
    .scan_en     (1'b0),
    .scan_mode   (1'b0),
    .scan_in     (16'd0),
    .scan_out    (scan_out)
  );

  // clk_cfg rises with every other clk_core rising edge
  initial begin
    #START;
    forever begin
      clk_core = 1'b1;
      clk_cfg = 1'b1;
      #(CORE_PERIOD / 2) clk_core = 1'b0;
      #(CORE_PERIOD / 2) clk_core = 1'b1;
      clk_cfg = 1'b0;
      #(CORE_PERIOD / 2) clk_core = 1'b0;
      #(CORE_PERIOD / 2);
    end
  end

  localparam int OUTPUTS = 14;
  localparam string NAMES [OUTPUTS] = '{
    "raw_ready", "cor_valid", "cor_last", "cfg_awready", "cfg_wready", "cfg_bvalid", "cfg_bresp",
    "cfg_arready", "cfg_rvalid", "cfg_rresp", "scan_out", "cor_data", "cor_tag", "cfg_rdata"};

  function automatic logic unknown(int index);
    case (index)
      0: return $isunknown(raw_ready);
      1: return $isunknown(cor_valid);
      2: return $isunknown(cor_last);
      3: return $isunknown(cfg_awready);
      4: return $isunknown(cfg_wready);
      5: return $isunknown(cfg_bvalid);
      6: return $isunknown(cfg_bresp);
      7: return $isunknown(cfg_arready);
      8: return $isunknown(cfg_rvalid);
      9: return $isunknown(cfg_rresp);
      10: return $isunknown(scan_out);
      11: return $isunknown(cor_data);
      12: return $isunknown(cor_tag);
      default: return $isunknown(cfg_rdata);
    endcase
  endfunction

  int late_count [OUTPUTS];
  realtime late_first [OUTPUTS];
  realtime late_last [OUTPUTS];
  realtime last_unknown [OUTPUTS];

  initial begin
    if (!$value$plusargs("cycles=%d", cycles)) begin
      $display("harness: no cycle count");
      $finish;
    end
    for (int index = 0; index < OUTPUTS; index++) begin
      late_count[index] = 0;
      last_unknown[index] = -1;
    end

    // the design's assertions see only unknown values until the reset has
    // reached every register, so they are held off until the release
    $assertoff(0, dut);

    // both resets low between clock edges for four clk_cfg cycles, the minimum length
    #(START + CORE_PERIOD * 4 + 1ns);
    rst_core_n = 1'b0;
    rst_cfg_n = 1'b0;
    #(CORE_PERIOD * 2 * RESET_CYCLES);
    rst_core_n = 1'b1;
    rst_cfg_n = 1'b1;
    release_time = $realtime;
    $asserton(0, dut);
    window_start = release_time + CORE_PERIOD * SETTLE_CYCLES;
    $display("reset from %0.3f ns to %0.3f ns, checked from %0.3f ns", release_time - CORE_PERIOD * 2 * RESET_CYCLES,
             release_time, window_start);
    #(CORE_PERIOD * cycles);
    for (int index = 0; index < OUTPUTS; index++) begin
      $display("output %s unknown %0d first %0.3f last %0.3f settled %0.3f", NAMES[index], late_count[index],
               late_count[index] ? late_first[index] : -1.0, late_count[index] ? late_last[index] : -1.0,
               last_unknown[index]);
    end
    $display("harness done at %0.3f ns", $realtime);
    $finish;
  end

  // sampled mid-cycle, at every falling edge of clk_core
  always @(negedge clk_core) begin
    for (int index = 0; index < OUTPUTS; index++) begin
      if (unknown(index)) begin
        last_unknown[index] = $realtime;
        if (release_time > 0 && $realtime >= window_start) begin
          if (late_count[index] == 0) late_first[index] = $realtime;
          late_last[index] = $realtime;
          late_count[index]++;
        end
      end
    end
  end

endmodule
