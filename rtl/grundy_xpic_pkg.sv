// Sizes and formats shared by every unit
package grundy_xpic_pkg;

  // Sizes that follow the lane count
  function automatic int taps_for(input int lanes);
    return (10 * lanes) / 4;
  endfunction

  function automatic int mac_cycles_for(input int lanes);
    return (4 * taps_for(lanes) + lanes - 1) / lanes;
  endfunction

  function automatic int tap_words_for(input int lanes);
    return (mac_cycles_for(lanes) + 1) / 2;
  endfunction

  // Symbols between an output and the tap update that uses its error
  parameter int UPDATE_LAG = 5;

  // The update reads symbol n-5 while symbol n+1 is being written
  function automatic int line_depth_for(input int lanes);
    return taps_for(lanes) + 2 * UPDATE_LAG + 2;
  endfunction

  // Symbol slot
  parameter int SLOT_CYCLES = 12;
  parameter int STARTUP_CYCLES = 260;
  parameter int SAVED_BASE = 32;

  // Number formats
  parameter int SAMPLE_BITS = 10;
  parameter int TAP_BITS = 16;
  parameter int SYMBOL_BITS = 12;
  parameter int ERROR_BITS = 12;
  parameter int ACC_BITS = 32;
  parameter int CORR_BITS = 32;
  parameter int WINDOW_BITS = 20;

  // Initial centre tap of HH and VV
  parameter logic signed [TAP_BITS-1:0] INIT_TAP = 16'sd8192;

  // Stream beat types
  parameter logic [1:0] BEAT_DATA = 2'd0;
  parameter logic [1:0] BEAT_WRITE = 2'd1;
  parameter logic [1:0] BEAT_READ = 2'd2;
  parameter logic [1:0] BEAT_SPARE = 2'd3;

endpackage
