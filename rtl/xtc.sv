module xtc
  import xtc_pkg::*;
#(
  parameter int LANES = 5
) (
  input  logic        clk_core,
  input  logic        clk_cfg,
  input  logic        rst_core_n,
  input  logic        rst_cfg_n,

  input  logic        raw_valid,
  output logic        raw_ready,
  input  logic [63:0] raw_data,
  input  logic        raw_last,
  input  logic [15:0] raw_tag,

  output logic        cor_valid,
  input  logic        cor_ready,
  output logic [63:0] cor_data,
  output logic        cor_last,
  output logic [15:0] cor_tag,

  input  logic        cfg_awvalid,
  output logic        cfg_awready,
  input  logic [13:0] cfg_awaddr,
  input  logic        cfg_wvalid,
  output logic        cfg_wready,
  input  logic [31:0] cfg_wdata,
  input  logic [3:0]  cfg_wstrb,
  output logic        cfg_bvalid,
  input  logic        cfg_bready,
  output logic [1:0]  cfg_bresp,
  input  logic        cfg_arvalid,
  output logic        cfg_arready,
  input  logic [13:0] cfg_araddr,
  output logic        cfg_rvalid,
  input  logic        cfg_rready,
  output logic [31:0] cfg_rdata,
  output logic [1:0]  cfg_rresp,

  input  logic        scan_en,
  input  logic        scan_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0] scan_out
);

  localparam int SLOTS = slots(LANES);
  localparam int SLOT_BITS = slot_bits(LANES);

  // scan chains are stitched after synthesis
  assign scan_out = 16'd0;

  logic test_enable;
  assign test_enable = scan_en | scan_mode;

  // resets
  logic core_rst_n;
  logic cfg_rst_n;

  xtc_reset_sync u_core_reset (
    .clk       (clk_core),
    .raw_rst_n (rst_core_n),
    .scan_mode (scan_mode),
    .rst_n     (core_rst_n)
  );

  xtc_reset_sync u_cfg_reset (
    .clk       (clk_cfg),
    .raw_rst_n (rst_cfg_n),
    .scan_mode (scan_mode),
    .rst_n     (cfg_rst_n)
  );

  // control port
  logic        request_toggle;
  logic        request_write;
  logic [13:2] request_address;
  logic [31:0] request_wdata;
  logic [3:0]  request_wstrb;
  logic        ack_toggle;
  logic [31:0] ack_rdata;
  logic        ack_error;
  logic        core_reset_active;
  logic        cfg_reset_active;

  xtc_axil u_axil (
    .clk               (clk_cfg),
    .rst_n             (cfg_rst_n),
    .cfg_awvalid       (cfg_awvalid),
    .cfg_awready       (cfg_awready),
    .cfg_awaddr        (cfg_awaddr),
    .cfg_wvalid        (cfg_wvalid),
    .cfg_wready        (cfg_wready),
    .cfg_wdata         (cfg_wdata),
    .cfg_wstrb         (cfg_wstrb),
    .cfg_bvalid        (cfg_bvalid),
    .cfg_bready        (cfg_bready),
    .cfg_bresp         (cfg_bresp),
    .cfg_arvalid       (cfg_arvalid),
    .cfg_arready       (cfg_arready),
    .cfg_araddr        (cfg_araddr),
    .cfg_rvalid        (cfg_rvalid),
    .cfg_rready        (cfg_rready),
    .cfg_rdata         (cfg_rdata),
    .cfg_rresp         (cfg_rresp),
    .request_toggle    (request_toggle),
    .request_write     (request_write),
    .request_address   (request_address),
    .request_wdata     (request_wdata),
    .request_wstrb     (request_wstrb),
    .ack_toggle        (ack_toggle),
    .ack_rdata         (ack_rdata),
    .ack_error         (ack_error),
    .core_reset_active (core_reset_active),
    .cfg_reset_active  (cfg_reset_active)
  );

  logic        run;
  logic [8:0]  sched_len;
  logic [8:0]  walk_lead;
  logic [7:0]  walk_step;
  logic        access_request;
  logic        access_write;
  logic [7:0]  access_row;
  logic [2:0]  access_lane;
  logic [31:0] access_wdata;
  logic [3:0]  access_wstrb;
  logic        access_done;
  logic [31:0] access_rdata;

  // event and status nets
  logic             window_start;
  logic [15:0]      window_start_tag;
  logic             window_done;
  logic             early_event;
  logic             late_event;
  logic [2:0]       conflict_events;
  logic [2:0]       bad_events;
  logic [2:0]       ahead_events;
  logic [LANES-1:0] extra_event;
  logic             zero_event;
  logic             writer_busy;
  logic             scheduler_idle;
  logic             output_empty;
  logic             saturated_clear;
  logic [LANES-1:0] saturated;

  xtc_regs #(
    .LANES (LANES)
  ) u_regs (
    .clk               (clk_core),
    .rst_n             (core_rst_n),
    .request_toggle    (request_toggle),
    .request_write     (request_write),
    .request_address   (request_address),
    .request_wdata     (request_wdata),
    .request_wstrb     (request_wstrb),
    .ack_toggle        (ack_toggle),
    .ack_rdata         (ack_rdata),
    .ack_error         (ack_error),
    .cfg_reset_active  (cfg_reset_active),
    .core_reset_active (core_reset_active),
    .run               (run),
    .sched_len         (sched_len),
    .walk_lead         (walk_lead),
    .walk_step         (walk_step),
    .access_request    (access_request),
    .access_write      (access_write),
    .access_row        (access_row),
    .access_lane       (access_lane),
    .access_wdata      (access_wdata),
    .access_wstrb      (access_wstrb),
    .access_done       (access_done),
    .access_rdata      (access_rdata),
    .window_start      (window_start),
    .window_done       (window_done),
    .early_event       (early_event),
    .late_event        (late_event),
    .conflict_events   (conflict_events),
    .bad_events        (bad_events),
    .ahead_events      (ahead_events),
    .extra_event       (extra_event),
    .zero_event        (zero_event),
    .writer_busy       (writer_busy),
    .scheduler_idle    (scheduler_idle),
    .output_empty      (output_empty),
    .saturated_clear   (saturated_clear),
    .saturated         (saturated)
  );

  // raw stream and sample banks
  logic [SLOTS-1:0]   slot_free;
  logic               window_room;
  logic [LANES-1:0]   bank_write;
  logic [7:0]         write_row;
  logic [63:0]        write_data;
  logic [SLOTS*9-1:0] slot_written;
  logic [SLOTS-1:0]   slot_closed;
  logic [SLOTS-1:0]   slot_early;
  logic [SLOTS-1:0]   slot_closing;

  xtc_raw_writer #(
    .LANES (LANES)
  ) u_raw_writer (
    .clk              (clk_core),
    .rst_n            (core_rst_n),
    .raw_valid        (raw_valid),
    .raw_data         (raw_data),
    .raw_last         (raw_last),
    .raw_tag          (raw_tag),
    .raw_ready        (raw_ready),
    .run              (run),
    .slot_free        (slot_free),
    .window_room      (window_room),
    .bank_write       (bank_write),
    .write_row        (write_row),
    .write_data       (write_data),
    .slot_written     (slot_written),
    .slot_closed      (slot_closed),
    .slot_early       (slot_early),
    .slot_closing     (slot_closing),
    .window_start     (window_start),
    .window_start_tag (window_start_tag),
    .early_event      (early_event),
    .late_event       (late_event),
    .busy             (writer_busy)
  );

  logic [LANES-1:0]    bank_read;
  logic [LANES*8-1:0]  bank_row;
  logic [LANES*64-1:0] bank_data;

  for (genvar bank = 0; bank < LANES; bank++) begin : g_bank
    xtc_bank u_bank (
      .clk          (clk_core),
      .rst_n        (core_rst_n),
      .test_enable  (test_enable),
      .write_enable (bank_write[bank]),
      .write_row    (write_row),
      .write_data   (write_data),
      .read_enable  (bank_read[bank]),
      .read_row     (bank_row[bank*8 +: 8]),
      .read_data    (bank_data[bank*64 +: 64])
    );
  end

  // list walk
  logic                 list_read;
  logic [7:0]           list_row;
  logic [LANES*32-1:0]  entries;
  logic                 s2_valid;
  logic                 s2_first;
  logic                 s2_last;
  logic [2:0]           s2_window;
  logic [SLOT_BITS-1:0] s2_slot;
  logic [8:0]           s2_written;
  logic                 s2_closed;
  logic                 tag_valid;
  logic [15:0]          tag_head;
  logic                 tag_next;
  logic [2:0]           walk_done_count;
  logic                 walk_blocked;
  logic [LANES*7-1:0]   fifo_free;

  xtc_scheduler #(
    .LANES (LANES)
  ) u_scheduler (
    .clk              (clk_core),
    .rst_n            (core_rst_n),
    .sched_len        (sched_len),
    .walk_lead        (walk_lead),
    .walk_step        (walk_step),
    .window_start     (window_start),
    .window_start_tag (window_start_tag),
    .slot_written     (slot_written),
    .slot_closed      (slot_closed),
    .slot_early       (slot_early),
    .slot_closing     (slot_closing),
    .slot_free        (slot_free),
    .window_room      (window_room),
    .fifo_free        (fifo_free),
    .list_read        (list_read),
    .list_row         (list_row),
    .s2_valid         (s2_valid),
    .s2_first         (s2_first),
    .s2_last          (s2_last),
    .s2_window        (s2_window),
    .s2_slot          (s2_slot),
    .s2_written       (s2_written),
    .s2_closed        (s2_closed),
    .tag_valid        (tag_valid),
    .tag_head         (tag_head),
    .tag_next         (tag_next),
    .window_done      (window_done),
    .walk_done_count  (walk_done_count),
    .walk_blocked     (walk_blocked),
    .idle             (scheduler_idle)
  );

  xtc_list_store #(
    .LANES (LANES)
  ) u_list_store (
    .clk            (clk_core),
    .rst_n          (core_rst_n),
    .test_enable    (test_enable),
    .list_read      (list_read),
    .list_row       (list_row),
    .entries        (entries),
    .access_request (access_request),
    .access_write   (access_write),
    .access_row     (access_row),
    .access_lane    (access_lane),
    .access_wdata   (access_wdata),
    .access_wstrb   (access_wstrb),
    .access_done    (access_done),
    .access_rdata   (access_rdata)
  );

  // gather and lanes
  logic                lane_valid;
  logic                lane_first;
  logic [2:0]          lane_window;
  logic [LANES*64-1:0] lane_operand;
  logic [LANES*10-1:0] lane_signal;
  logic [LANES*10-1:0] lane_derivative;
  logic [LANES-1:0]    lane_last;
  logic [LANES-1:0]    lane_own;
  logic [LANES*8-1:0]  lane_row;

  xtc_gather #(
    .LANES (LANES)
  ) u_gather (
    .clk             (clk_core),
    .rst_n           (core_rst_n),
    .entries         (entries),
    .s2_valid        (s2_valid),
    .s2_first        (s2_first),
    .s2_last         (s2_last),
    .s2_window       (s2_window),
    .s2_slot         (s2_slot),
    .s2_written      (s2_written),
    .s2_closed       (s2_closed),
    .bank_read       (bank_read),
    .bank_row        (bank_row),
    .bank_data       (bank_data),
    .lane_valid      (lane_valid),
    .lane_first      (lane_first),
    .lane_window     (lane_window),
    .lane_operand    (lane_operand),
    .lane_signal     (lane_signal),
    .lane_derivative (lane_derivative),
    .lane_last       (lane_last),
    .lane_own        (lane_own),
    .lane_row        (lane_row),
    .conflict_events (conflict_events),
    .bad_events      (bad_events),
    .ahead_events    (ahead_events)
  );

  logic [LANES-1:0]    fifo_write;
  logic [LANES*6-1:0]  fifo_k;
  logic [LANES*3-1:0]  fifo_window;
  logic [LANES*64-1:0] fifo_data;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    xtc_lane #(
      .LANES      (LANES),
      .LANE_INDEX (lane)
    ) u_lane (
      .clk             (clk_core),
      .rst_n           (core_rst_n),
      .test_enable     (test_enable),
      .lane_valid      (lane_valid),
      .lane_first      (lane_first),
      .lane_window     (lane_window),
      .operand         (lane_operand[lane*64 +: 64]),
      .signal          (lane_signal[lane*10 +: 10]),
      .derivative      (lane_derivative[lane*10 +: 10]),
      .last            (lane_last[lane]),
      .own             (lane_own[lane]),
      .row             (lane_row[lane*8 +: 8]),
      .fifo_write      (fifo_write[lane]),
      .fifo_k          (fifo_k[lane*6 +: 6]),
      .fifo_window     (fifo_window[lane*3 +: 3]),
      .fifo_data       (fifo_data[lane*64 +: 64]),
      .extra_event     (extra_event[lane]),
      .saturated_clear (saturated_clear),
      .saturated       (saturated[lane])
    );
  end

  // corrected stream
  xtc_out_seq #(
    .LANES (LANES)
  ) u_out_seq (
    .clk             (clk_core),
    .rst_n           (core_rst_n),
    .test_enable     (test_enable),
    .fifo_write      (fifo_write),
    .fifo_k          (fifo_k),
    .fifo_window     (fifo_window),
    .fifo_data       (fifo_data),
    .fifo_free       (fifo_free),
    .tag_valid       (tag_valid),
    .tag_head        (tag_head),
    .tag_next        (tag_next),
    .window_done     (window_done),
    .walk_done_count (walk_done_count),
    .walk_blocked    (walk_blocked),
    .cor_valid       (cor_valid),
    .cor_data        (cor_data),
    .cor_last        (cor_last),
    .cor_tag         (cor_tag),
    .cor_ready       (cor_ready),
    .zero_event      (zero_event),
    .empty           (output_empty)
  );

endmodule
