// Testbench types and shared state

package roc_tb_pkg;

  localparam int LINKS         = 6;
  localparam int FRAME_NIBBLES = 13;

  // match the window depth that roc_core builds by default
  localparam int WINDOW_DEPTH = 16;

  localparam logic [3:0] HEADER_HIT    = 4'hA;
  localparam logic [3:0] HEADER_MARKER = 4'h5;

  // register map
  localparam logic [10:0] REG_CONTROL         = 11'h400;
  localparam logic [10:0] REG_START_ORBIT     = 11'h401;
  localparam logic [10:0] REG_COINC_TIME      = 11'h402;
  localparam logic [10:0] REG_HARMONIC        = 11'h403;
  localparam logic [10:0] REG_GATE_ENABLE     = 11'h404;
  localparam logic [10:0] REG_BUSY_THRESHOLD  = 11'h405;
  localparam logic [10:0] REG_BUSY_HYSTERESIS = 11'h406;
  localparam logic [10:0] REG_STATUS          = 11'h408;
  localparam logic [10:0] REG_ORBIT_COUNT     = 11'h409;
  localparam logic [10:0] REG_MERGE_RECORDS   = 11'h40A;
  localparam logic [10:0] REG_BACKLOG_CYCLES  = 11'h40B;
  localparam logic [10:0] REG_BACKLOG_RECORDS = 11'h40C;
  localparam logic [10:0] REG_BUNCH_DROPS     = 11'h40D;
  localparam logic [10:0] REG_WINDOW_MERGES   = 11'h40E;
  localparam logic [10:0] REG_WINDOW_FORCED   = 11'h40F;
  localparam logic [10:0] REG_OUT_FRAMES      = 11'h410;
  localparam logic [10:0] REG_OUT_EVENTS      = 11'h411;
  localparam logic [10:0] REG_OUT_ORBIT_WORDS = 11'h412;
  localparam logic [10:0] REG_LINK_COUNTERS   = 11'h420;

  // link counters
  localparam int LC_RECORDS     = 0;
  localparam int LC_MARKERS     = 1;
  localparam int LC_FRAME_ERROR = 2;
  localparam int LC_ORDER_ERROR = 3;
  localparam int LC_LATE        = 4;
  localparam int LC_OVERFLOW    = 5;
  localparam int LC_START_DROP  = 6;
  localparam int LC_CLOCK_LOSS  = 7;
  localparam int LINK_COUNTERS  = 8;

  // chip counters, in address order from 0x40A
  localparam int CC_MERGE_RECORDS   = 0;
  localparam int CC_BACKLOG_CYCLES  = 1;
  localparam int CC_BACKLOG_RECORDS = 2;
  localparam int CC_BUNCH_DROPS     = 3;
  localparam int CC_WINDOW_MERGES   = 4;
  localparam int CC_WINDOW_FORCED   = 5;
  localparam int CC_OUT_FRAMES      = 6;
  localparam int CC_OUT_EVENTS      = 7;
  localparam int CC_OUT_ORBIT_WORDS = 8;
  localparam int CHIP_COUNTERS      = 9;

  typedef struct {
    logic [3:0]  header;
    logic [47:0] payload;
    int          nibbles;
  } frame_t;

  typedef struct {
    logic [47:0] word;
    realtime     at;
  } seen_word_t;

  typedef struct {
    logic [47:0] word;
    bit          optional;
  } expected_word_t;

  // Hold per-link queues in objects. Pushes to an unpacked array of queues
  // indexed by a variable are lost in one simulator.
  class frame_list;
    frame_t items [$];
  endclass

  class time_list;
    longint items [$];
  endclass

  // link drivers
  frame_list   link_queue         [LINKS];
  logic [23:0] auto_time          [LINKS];
  bit          link_clock_stopped [LINKS];
  realtime     link_period        [LINKS];
  realtime     link_phase         [LINKS];
  int          frames_sent        [LINKS];
  int          auto_markers_sent  [LINKS];

  // ring driver
  realtime ring_period = 100.0;
  realtime last_load_at;

  // output receiver
  expected_word_t expected_words [$];
  seen_word_t  seen_words     [$];
  bit          judge_outputs;
  bit          expect_idle;
  bit          chip_in_reset;
  bit          order_valid;
  logic [23:0] order_last;
  bit          orbit_known;
  logic [8:0]  orbit_current;
  int          frames_seen;
  int          events_seen;
  int          orbit_words_seen;
  bit          log_frames;
  realtime     frame_log [$];
  int          errors;

  // serial-number order of 24-bit times
  function automatic bit time_before(logic [23:0] a, logic [23:0] b);
    logic [23:0] difference;
    difference = b - a;
    return (difference != '0) && !difference[23];
  endfunction

  // linear fine-bin count to record time
  function automatic logic [23:0] to_time(longint linear, int harmonic);
    longint orbit;
    longint rest;
    orbit = linear / (longint'(harmonic) * 32);
    rest  = linear % (longint'(harmonic) * 32);
    return {orbit[8:0], 10'(rest / 32), 5'(rest % 32)};
  endfunction

  function automatic longint linear_time(longint orbit, int bucket, int fine, int harmonic);
    return (orbit * harmonic + bucket) * 32 + fine;
  endfunction

  function automatic logic [15:0] pixel_of(int row, int column);
    return {8'(row), 8'(column)};
  endfunction

  function automatic frame_t hit_frame(logic [15:0] pixel, logic [23:0] hit_time, logic [7:0] tot);
    frame_t frame;
    frame.header  = HEADER_HIT;
    frame.payload = {pixel, hit_time, tot};
    frame.nibbles = FRAME_NIBBLES;
    return frame;
  endfunction

  function automatic frame_t marker_frame(logic [23:0] marker_time);
    frame_t frame;
    frame.header  = HEADER_MARKER;
    frame.payload = {16'h0000, marker_time, 8'h00};
    frame.nibbles = FRAME_NIBBLES;
    return frame;
  endfunction

  function automatic frame_t bad_frame(logic [3:0] header, logic [47:0] payload);
    frame_t frame;
    frame.header  = header;
    frame.payload = payload;
    frame.nibbles = FRAME_NIBBLES;
    return frame;
  endfunction

  // zero nibbles, which no position can take for a header
  function automatic frame_t gap_frame(int nibbles);
    frame_t frame;
    frame.header  = 4'h0;
    frame.payload = '0;
    frame.nibbles = nibbles;
    return frame;
  endfunction

  // a marker payload nibble that a hunting deframer could take for a header
  function automatic bit imitates_header(logic [23:0] marker_time);
    for (int nibble = 0; nibble < 6; nibble++) begin
      if (marker_time[4 * nibble +: 4] == HEADER_HIT || marker_time[4 * nibble +: 4] == HEADER_MARKER) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic logic [47:0] orbit_word(logic [8:0] orbit);
    return {3'd7, 36'd0, orbit};
  endfunction

  function automatic void fail(string reason);
    errors++;
    $error("BENCH FAIL at %0t ns: %s", $realtime, reason);
  endfunction

  // Compare what the port sent with the model, as far as both go. An
  // optional word (a join that timing decides) is passed over when the
  // port did not send it.
  function automatic void match_words();
    seen_word_t     seen;
    expected_word_t expected;
    while (expected_words.size() > 0 && seen_words.size() > 0) begin
      expected = expected_words.pop_front();
      if (seen_words[0].word !== expected.word && expected.optional) begin
        continue;
      end
      seen = seen_words.pop_front();
      if (seen.word !== expected.word) begin
        fail($sformatf("output word at %0t ns is %012h, expected %012h", seen.at, seen.word, expected.word));
      end
    end
  endfunction

  function automatic int required_words();
    int count;
    count = 0;
    foreach (expected_words[index]) begin
      if (!expected_words[index].optional) begin
        count++;
      end
    end
    return count;
  endfunction

  function automatic void new_link_queues();
    for (int link = 0; link < LINKS; link++) begin
      link_queue[link] = new();
    end
  endfunction

endpackage
