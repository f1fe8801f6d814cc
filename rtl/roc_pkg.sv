// Bivalve-ROC shared types

package roc_pkg;

  localparam int NUM_LINKS = 6;

  // frame header codes
  localparam logic [3:0] HEADER_HIT    = 4'hA;
  localparam logic [3:0] HEADER_MARKER = 4'h5;

  // record time {orbit[8:0], bucket[9:0], fine[4:0]}, compared modulo 2^24
  typedef logic [23:0] roc_time_t;

  // item of the time-sorted stream
  typedef struct packed {
    logic        marker;
    logic [2:0]  link;
    logic [47:0] record;
  } item_t;

  // released event, one output FIFO word
  typedef struct packed {
    logic [6:0]  reserved;
    logic [8:0]  orbit;
    logic [2:0]  link;
    logic [15:0] pixel;
    logic [9:0]  bucket;
    logic [4:0]  fine;
    logic [2:0]  gate_class;
    logic [10:0] tot;
  } event_t;

  typedef struct packed {
    logic [5:0]  link_enable;
    logic        merge_hold;
    logic [8:0]  start_orbit;
    logic [7:0]  coinc_time;
    logic [10:0] harmonic;
    logic [7:0]  gate_enable;
    logic [10:0] busy_threshold;
    logic [10:0] busy_release;
  } settings_t;

  // per-link counter pulses
  localparam int LINK_COUNT_RECORD        = 0;
  localparam int LINK_COUNT_MARKER        = 1;
  localparam int LINK_COUNT_FRAME_ERROR   = 2;
  localparam int LINK_COUNT_ORDER_ERROR   = 3;
  localparam int LINK_COUNT_LATE_DROP     = 4;
  localparam int LINK_COUNT_OVERFLOW_DROP = 5;
  localparam int LINK_COUNT_START_DROP    = 6;
  localparam int LINK_COUNT_CLOCK_LOSS    = 7;
  localparam int LINK_COUNTS              = 8;

  // chip counter pulses
  localparam int COUNT_MERGE_RECORD   = 0;
  localparam int COUNT_BACKLOG_CYCLE  = 1;
  localparam int COUNT_BACKLOG_RECORD = 2;
  localparam int COUNT_BUNCH_DROP     = 3;
  localparam int COUNT_WINDOW_MERGE   = 4;
  localparam int COUNT_WINDOW_FORCED  = 5;
  localparam int COUNT_OUT_FRAME      = 6;
  localparam int COUNT_OUT_EVENT      = 7;
  localparam int COUNT_OUT_ORBIT_WORD = 8;
  localparam int CHIP_COUNTS          = 9;

  function automatic roc_time_t record_time(logic [47:0] record);
    return record[31:8];
  endfunction

  // a earlier than b in serial-number order
  function automatic logic time_before(roc_time_t a, roc_time_t b);
    roc_time_t difference;
    difference = b - a;
    return (difference != '0) && !difference[23];
  endfunction

  // merge order: time first, then the lower link
  function automatic logic key_before(roc_time_t time_a, logic [2:0] link_a,
                                      roc_time_t time_b, logic [2:0] link_b);
    return time_before(time_a, time_b) || ((time_a == time_b) && (link_a < link_b));
  endfunction

endpackage
