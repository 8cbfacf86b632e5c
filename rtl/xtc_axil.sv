module xtc_axil (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        cfg_awvalid,
  output logic        cfg_awready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [13:0] cfg_awaddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        cfg_wvalid,
  output logic        cfg_wready,
  input  logic [31:0] cfg_wdata,
  input  logic [3:0]  cfg_wstrb,
  output logic        cfg_bvalid,
  input  logic        cfg_bready,
  output logic [1:0]  cfg_bresp,
  input  logic        cfg_arvalid,
  output logic        cfg_arready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [13:0] cfg_araddr,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        cfg_rvalid,
  input  logic        cfg_rready,
  output logic [31:0] cfg_rdata,
  output logic [1:0]  cfg_rresp,

  output logic        request_toggle,
  output logic        request_write,
  output logic [13:2] request_address,
  output logic [31:0] request_wdata,
  output logic [3:0]  request_wstrb,
  input  logic        ack_toggle,
  input  logic [31:0] ack_rdata,
  input  logic        ack_error,

  input  logic        core_reset_active,
  output logic        cfg_reset_active
);

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  typedef enum logic [2:0] {
    IDLE,
    TAKE_WRITE,
    TAKE_READ,
    WAIT,
    ANSWER_WRITE,
    ANSWER_READ
  } state_t;

  state_t state;
  logic   read_turn;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_reset_active <= 1'b1;
    end else begin
      cfg_reset_active <= 1'b0;
    end
  end

  // arbitration
  logic write_waiting;
  logic read_waiting;
  logic take_write;
  logic take_read;

  assign write_waiting = cfg_awvalid & cfg_wvalid;
  assign read_waiting = cfg_arvalid;
  assign take_write = ~core_reset_active & write_waiting & (~read_waiting | ~read_turn);
  assign take_read = ~core_reset_active & read_waiting & (~write_waiting | read_turn);

  logic answered;
  logic answer_error;

  assign answered = ack_toggle == request_toggle;
  assign answer_error = core_reset_active | ack_error;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      read_turn <= 1'b0;
      cfg_awready <= 1'b0;
      cfg_wready <= 1'b0;
      cfg_arready <= 1'b0;
      cfg_bvalid <= 1'b0;
      cfg_bresp <= OKAY;
      cfg_rvalid <= 1'b0;
      cfg_rdata <= 32'd0;
      cfg_rresp <= OKAY;
      request_toggle <= 1'b0;
      request_write <= 1'b0;
      request_address <= 12'd0;
      request_wstrb <= 4'd0;
    end else begin
      case (state)
        IDLE: begin
          if (take_write) begin
            cfg_awready <= 1'b1;
            cfg_wready <= 1'b1;
            state <= TAKE_WRITE;
          end else if (take_read) begin
            cfg_arready <= 1'b1;
            state <= TAKE_READ;
          end
          if (~core_reset_active & write_waiting & read_waiting) begin
            read_turn <= ~read_turn;
          end
        end

        // valids dropped before the handshake edge only come with a reset of the master,
        // and the transaction is abandoned with no access and no response
        TAKE_WRITE: begin
          cfg_awready <= 1'b0;
          cfg_wready <= 1'b0;
          request_write <= 1'b1;
          request_address <= cfg_awaddr[13:2];
          request_wstrb <= cfg_wstrb;
          if (!write_waiting) begin
            state <= IDLE;
          end else if (core_reset_active) begin
            cfg_bvalid <= 1'b1;
            cfg_bresp <= SLVERR;
            state <= ANSWER_WRITE;
          end else begin
            request_toggle <= ~request_toggle;
            state <= WAIT;
          end
        end

        TAKE_READ: begin
          cfg_arready <= 1'b0;
          request_write <= 1'b0;
          request_address <= cfg_araddr[13:2];
          if (!read_waiting) begin
            state <= IDLE;
          end else if (core_reset_active) begin
            cfg_rvalid <= 1'b1;
            cfg_rdata <= 32'd0;
            cfg_rresp <= SLVERR;
            state <= ANSWER_READ;
          end else begin
            request_toggle <= ~request_toggle;
            state <= WAIT;
          end
        end

        WAIT: begin
          if (core_reset_active | answered) begin
            if (request_write) begin
              cfg_bvalid <= 1'b1;
              cfg_bresp <= answer_error ? SLVERR : OKAY;
              state <= ANSWER_WRITE;
            end else begin
              cfg_rvalid <= 1'b1;
              cfg_rdata <= answer_error ? 32'd0 : ack_rdata;
              cfg_rresp <= answer_error ? SLVERR : OKAY;
              state <= ANSWER_READ;
            end
          end
        end

        ANSWER_WRITE: begin
          if (cfg_bready) begin
            cfg_bvalid <= 1'b0;
            state <= IDLE;
          end
        end

        ANSWER_READ: begin
          if (cfg_rready) begin
            cfg_rvalid <= 1'b0;
            state <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase

      // the core half of the handshake is cleared by a core reset, so this
      // half follows it
      if (core_reset_active) begin
        request_toggle <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (state == TAKE_WRITE) begin
      request_wdata <= cfg_wdata;
    end
  end

endmodule
