module xtc_list_store #(
  parameter int LANES = 5
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                test_enable,
  input  logic                list_read,
  input  logic [7:0]          list_row,
  output logic [LANES*32-1:0] entries,
  input  logic                access_request,
  input  logic                access_write,
  input  logic [7:0]          access_row,
  input  logic [2:0]          access_lane,
  input  logic [31:0]         access_wdata,
  input  logic [3:0]          access_wstrb,
  output logic                access_done,
  output logic [31:0]         access_rdata
);

  localparam int SRAMS = xtc_pkg::list_srams(LANES);

  logic [SRAMS-1:0]    sram_enable;
  logic                sram_write;
  logic [7:0]          sram_row;
  logic [7:0]          sram_strobe;
  logic [SRAMS*64-1:0] sram_data;

  logic                read_made;
  logic                entry_clk;
  logic                access_pending;
  logic                access_loaded;
  logic [2:0]          access_lane_held;
  logic [31:0]         access_word;

  // pin drive, control access first
  assign sram_write = access_request & access_write;
  assign sram_row = access_request ? access_row : list_row;
  assign sram_strobe = access_lane[0] ? {access_wstrb, 4'b0000} : {4'b0000, access_wstrb};

  for (genvar j = 0; j < SRAMS; j++) begin : g_sram
    assign sram_enable[j] = access_request ? (access_lane[2:1] == j[1:0]) : list_read;

    xtc_sram_1p u_sram (
      .clk          (clk),
      .enable       (sram_enable[j]),
      .write        (sram_write),
      .row          (sram_row),
      .write_data   ({access_wdata, access_wdata}),
      .write_strobe (sram_strobe),
      .read_data    (sram_data[64*j +: 64])
    );
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_made <= 1'b0;
      access_pending <= 1'b0;
      access_loaded <= 1'b0;
      access_lane_held <= 3'd0;
      access_done <= 1'b0;
      access_rdata <= 32'd0;
    end else begin
      read_made <= access_request ? ~access_write : list_read;
      access_pending <= access_request;
      access_loaded <= access_pending;
      if (access_request) begin
        access_lane_held <= access_lane;
      end
      access_done <= access_loaded;
      if (access_loaded) begin
        access_rdata <= access_word;
      end
    end
  end

  // lanes past LANES are refused before they reach here, and read 0
  always_comb begin
    access_word = 32'd0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (access_lane_held == 3'(lane)) begin
        access_word = entries[32*lane +: 32];
      end
    end
  end

  // entry register, also the path of control reads so that DOUT feeds one register
  // A gate holds it between reads, so DOUT reaches the register without a load
  // multiplexer on the read stage's short path.
  xtc_clock_gate u_entry_gate (
    .clk         (clk),
    .enable      (read_made),
    .test_enable (test_enable),
    .gated_clk   (entry_clk)
  );

  always_ff @(posedge entry_clk) begin
    entries <= sram_data[LANES*32-1:0];
  end

  // requests come only while stopped and idle
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(access_request && list_read));

endmodule
