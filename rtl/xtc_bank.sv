module xtc_bank (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        write_enable,
  input  logic [7:0]  write_row,
  input  logic [63:0] write_data,
  input  logic        read_enable,
  input  logic [7:0]  read_row,
  output logic [63:0] read_data
);

  logic [63:0] sram_data;
  logic        read_made;
  logic        read_clk;

  xtc_sram_2p u_low (
    .clk          (clk),
    .write_enable (write_enable),
    .write_row    (write_row),
    .write_data   (write_data[31:0]),
    .read_enable  (read_enable),
    .read_row     (read_row),
    .read_data    (sram_data[31:0])
  );

  xtc_sram_2p u_high (
    .clk          (clk),
    .write_enable (write_enable),
    .write_row    (write_row),
    .write_data   (write_data[63:32]),
    .read_enable  (read_enable),
    .read_row     (read_row),
    .read_data    (sram_data[63:32])
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_made <= 1'b0;
    end else begin
      read_made <= read_enable;
    end
  end

  // read register
  xtc_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_made),
    .test_enable (test_enable),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_data <= sram_data;
  end

endmodule
