package xtc_pkg;

  localparam int CHANNELS = 256;
  localparam int FIFO_DEPTH = 64;

  // list entry fields
  localparam int ENTRY_BITS = 32;
  localparam int BANK_MSB = 31;
  localparam int BANK_LSB = 29;
  localparam int ROW_MSB = 28;
  localparam int ROW_LSB = 21;
  localparam int SIGNAL_MSB = 20;
  localparam int SIGNAL_LSB = 11;
  localparam int DERIVATIVE_MSB = 10;
  localparam int DERIVATIVE_LSB = 1;
  localparam int LAST_BIT = 0;
  localparam logic [2:0] IDLE_BANK = 3'd7;

  // raw beat fields
  localparam int SAMPLE_BITS = 12;
  localparam int PRESAMPLE_LSB = 48;
  localparam int RESULT_BITS = 16;

  function automatic int slot_rows(input int lanes);
    return (lanes >= 4) ? 64 : 128;
  endfunction

  function automatic int slots(input int lanes);
    return CHANNELS / slot_rows(lanes);
  endfunction

  function automatic int slot_bits(input int lanes);
    return (slots(lanes) > 2) ? 2 : 1;
  endfunction

  function automatic int lane_channels(input int lanes, input int lane);
    return (CHANNELS - 1 - lane) / lanes + 1;
  endfunction

  function automatic int list_srams(input int lanes);
    return (lanes + 1) / 2;
  endfunction

endpackage
