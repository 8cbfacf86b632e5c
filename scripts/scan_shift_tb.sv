`timescale 1ns/1ps

module scan_shift_harness;

  localparam int CHAINS = 16;
  localparam realtime PERIOD = 40ns;

  // a run of six ones, which the 0011 filler never holds, then the chain number
  localparam logic [11:0] MARKER = 12'b0111_1110_0000;
  localparam int HEADER = 12;

  logic clk = 1'b0;
  logic [15:0] scan_in = '0;
  wire  [15:0] scan_out;

  int length [CHAINS];
  int cycles;

  xtc dut (
    .clk_core    (clk),
    .clk_cfg     (clk),
    .rst_core_n  (1'b1),
    .rst_cfg_n   (1'b1),
    .raw_valid   (1'b0),
    .raw_ready   (),
    .raw_data    (64'd0),
    .raw_last    (1'b0),
    .raw_tag     (16'd0),
    .cor_valid   (),
    .cor_ready   (1'b0),
    .cor_data    (),
    .cor_last    (),
    .cor_tag     (),
    .cfg_awvalid (1'b0),
    .cfg_awready (),
    .cfg_awaddr  (14'd0),
    .cfg_wvalid  (1'b0),
    .cfg_wready  (),
    .cfg_wdata   (32'd0),
    .cfg_wstrb   (4'd0),
    .cfg_bvalid  (),
    .cfg_bready  (1'b0),
    .cfg_bresp   (),
    .cfg_arvalid (1'b0),
    .cfg_arready (),
    .cfg_araddr  (14'd0),
    .cfg_rvalid  (),
    .cfg_rready  (1'b0),
    .cfg_rdata   (),
    .cfg_rresp   (),
    .scan_en     (1'b1),
    .scan_mode   (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  function automatic logic pattern(int chain, int n);
    logic [11:0] header;
    header = MARKER | 12'(chain);
    if (n < 0) return 1'bx;
    if (n < HEADER) return header[HEADER - 1 - n];
    return ((n - HEADER) % 4) >= 2;
  endfunction

  // both clock ports take the test clock, as in the shift mode
  always #(PERIOD / 2) clk = ~clk;

  initial begin
    logic seen [CHAINS][$];
    int delay [CHAINS];
    int errors [CHAINS];
    int first_error [CHAINS];

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length_%0d=%%d", chain), length[chain])) begin
        $display("harness: no length for chain %0d", chain);
        $finish;
      end
    end
    if (!$value$plusargs("cycles=%d", cycles)) begin
      $display("harness: no cycle count");
      $finish;
    end

    // inputs change at the falling edge and outputs are read before the
    // rising edge, which puts scan_in of cycle n - length on scan_out in cycle n
    for (int n = 0; n < cycles; n++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = pattern(chain, n);
      end
      #(PERIOD / 4);
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain].push_back(scan_out[chain]);
      end
      #(PERIOD * 3 / 4);
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      delay[chain] = -1;
      for (int n = 0; n + HEADER <= cycles && delay[chain] < 0; n++) begin
        logic match;
        match = 1'b1;
        for (int k = 0; k < 8; k++) begin
          if (seen[chain][n + k] !== MARKER[HEADER - 1 - k]) match = 1'b0;
        end
        if (match) delay[chain] = n;
      end

      errors[chain] = 0;
      first_error[chain] = -1;
      for (int n = length[chain]; n < cycles; n++) begin
        if (seen[chain][n] !== pattern(chain, n - length[chain])) begin
          if (errors[chain] == 0) first_error[chain] = n;
          errors[chain]++;
        end
      end
      $display("chain %0d length %0d delay %0d errors %0d first %0d checked %0d",
               chain, length[chain], delay[chain], errors[chain], first_error[chain],
               cycles - length[chain]);
    end
    $display("harness done at %0t", $time);
    $finish;
  end

endmodule
