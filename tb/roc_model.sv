// Reference model of the event builder

package roc_model_pkg;

  import roc_tb_pkg::*;

  typedef struct {
    bit          marker;
    int          link;
    longint      linear;
    logic [23:0] item_time;
    logic [15:0] pixel;
    logic [7:0]  tot;
    bit          optional;
  } item_t;

  typedef struct {
    int          link;
    logic [15:0] pixel;
    logic [23:0] first;
    logic [23:0] deadline;
    logic [2:0]  gate_class;
    logic [7:0]  largest;
    int          sum;
    bit          optional;
  } entry_t;

  class item_list;
    item_t items [$];
  endclass

  class roc_model;

    // settings
    int          coinc_time;
    int          harmonic;
    logic [7:0]  gate_enable;
    logic [8:0]  start_orbit;
    logic [31:0] table_word    [1024];
    bit          table_written [1024];
    bit          hold;
    int          busy_threshold;
    int          busy_hysteresis;

    // links
    bit          enabled           [LINKS];
    bit          locked            [LINKS];
    bit          present           [LINKS];
    bit          leaving           [LINKS];
    bit          filter_open       [LINKS];
    bit          predecessor_valid [LINKS];
    logic [23:0] predecessor       [LINKS];
    int          bad_run           [LINKS];
    longint      join_after        [LINKS];
    item_list    pending           [LINKS];
    bit          busy              [LINKS];

    // merge
    bit          high_valid;
    bit          merged_any;
    longint      merged_linear;
    int          merged_link;

    // window and port
    entry_t      window [$];
    bit          orbit_sent_valid;
    logic [8:0]  orbit_sent;

    // counters: links as a range, chip exact
    int          link_min [LINKS][LINK_COUNTERS];
    int          link_max [LINKS][LINK_COUNTERS];
    int          chip     [CHIP_COUNTERS];
    int          chip_optional [CHIP_COUNTERS];

    // The input that released each predicted word since the arm: the merge
    // count of a hit that reached the window, or a negative number of its
    // own for a marker or a flush, which never pairs with another release.
    int          release_trigger [$];
    int          trigger;
    int          own_trigger;

    // Queue changes made through an array element are lost in one
    // simulator, so every change goes through this handle.
    item_list    buffered;

    function new();
      for (int link = 0; link < LINKS; link++) begin
        pending[link] = new();
      end
      foreach (table_written[bucket]) begin
        table_written[bucket] = 1'b0;
      end
      chip_reset();
    endfunction

    function void clear_counters();
      foreach (link_min[link, counter]) begin
        link_min[link][counter] = 0;
        link_max[link][counter] = 0;
      end
      foreach (chip[counter]) begin
        chip[counter]          = 0;
        chip_optional[counter] = 0;
      end
    endfunction

    function void chip_reset();
      coinc_time  = 16;
      harmonic    = 1024;
      gate_enable = 8'hFF;
      start_orbit = 9'd0;
      hold        = 1'b0;
      busy_threshold  = 768;
      busy_hysteresis = 0;
      for (int link = 0; link < LINKS; link++) begin
        enabled[link]           = 1'b0;
        busy[link]              = 1'b0;
        locked[link]            = 1'b0;
        present[link]           = 1'b0;
        leaving[link]           = 1'b0;
        filter_open[link]       = 1'b1;
        predecessor_valid[link] = 1'b0;
        bad_run[link]           = 0;
        join_after[link]        = -1;
        buffered = pending[link];
        buffered.items.delete();
      end
      high_valid       = 1'b0;
      merged_any       = 1'b0;
      window.delete();
      orbit_sent_valid = 1'b0;
      clear_counters();
    endfunction

    // Arm the run. The buffers must hold no record, because arm keeps them,
    // unless the caller keeps them too; their markers are dropped either way.
    function void arm(bit keep_records = 1'b0);
      for (int link = 0; link < LINKS; link++) begin
        foreach (pending[link].items[index]) begin
          if (!pending[link].items[index].marker && !keep_records) begin
            fail($sformatf("bench: run armed with records of link %0d still buffered", link));
          end
        end
        buffered = pending[link];
        for (int index = buffered.items.size() - 1; index >= 0; index--) begin
          if (buffered.items[index].marker) begin
            buffered.items.delete(index);
          end
        end
        predecessor_valid[link] = 1'b0;
        filter_open[link]       = 1'b0;
        join_after[link]        = -1;
      end
      high_valid       = 1'b0;
      merged_any       = 1'b0;
      window.delete();
      orbit_sent_valid = 1'b0;
      clear_counters();
      release_trigger.delete();
    endfunction

    function void set_hold(bit value);
      hold = value;
      if (!hold && any_present()) begin
        high_valid = 1'b1;
      end
    endfunction

    // release mark of a busy link
    function int busy_release();
      return (busy_hysteresis < busy_threshold) ? busy_threshold - busy_hysteresis : 0;
    endfunction

    // Judge a link's busy state against the hits in its SRAM, as the link
    // does every cycle.
    function void judge_busy(int link, int fill);
      busy[link] = enabled[link] && fill > (busy[link] ? busy_release() : busy_threshold);
    endfunction

    function bit busy_pin();
      for (int link = 0; link < LINKS; link++) begin
        if (enabled[link] && busy[link]) begin
          return 1'b1;
        end
      end
      return 1'b0;
    endfunction

    function void write_table(int bucket, logic [31:0] word);
      table_word[bucket]    = word;
      table_written[bucket] = 1'b1;
    endfunction

    function bit any_present();
      for (int link = 0; link < LINKS; link++) begin
        if (present[link]) begin
          return 1'b1;
        end
      end
      return 1'b0;
    endfunction

    // Disable empties the buffer at once; the bench keeps records out of it then.
    function void set_enable(int link, bit value, bit discard = 1'b0);
      if (value == enabled[link]) begin
        return;
      end
      enabled[link] = value;
      if (!value) begin
        foreach (pending[link].items[index]) begin
          if (!pending[link].items[index].marker && !discard) begin
            fail($sformatf("bench: link %0d disabled with records not yet merged", link));
          end
        end
        buffered = pending[link];
        buffered.items.delete();
        busy[link]              = 1'b0;
        locked[link]            = 1'b0;
        present[link]           = 1'b0;
        leaving[link]           = 1'b0;
        filter_open[link]       = 1'b1;
        predecessor_valid[link] = 1'b0;
        bad_run[link]           = 0;
        settle();
      end
    endfunction

    function void lock(int link);
      if (leaving[link] && pending[link].items.size() > 0) begin
        fail($sformatf("bench: link %0d relocks before its old records left", link));
      end
      locked[link]            = 1'b1;
      leaving[link]           = 1'b0;
      predecessor_valid[link] = 1'b0;
      bad_run[link]           = 0;
    endfunction

    function void unlock(int link);
      locked[link]  = 1'b0;
      bad_run[link] = 0;
      if (present[link]) begin
        leaving[link] = 1'b1;
      end
      drain_check(link);
    endfunction

    function void clock_lost(int link);
      count(link, LC_CLOCK_LOSS, 1'b0);
      unlock(link);
    endfunction

    function void count(int link, int counter, bit uncertain);
      link_max[link][counter]++;
      if (!uncertain) begin
        link_min[link][counter]++;
      end
    endfunction

    function bit joins(int link, longint linear);
      if (!high_valid) begin
        return 1'b1;
      end
      if (join_after[link] < 0) begin
        fail($sformatf("bench: link %0d joins a running merge with no threshold given", link));
        return 1'b1;
      end
      return linear >= join_after[link];
    endfunction

    // One frame as the link receiver and buffer take it. Uncertain frames
    // (idle markers near a lock or an arm) count only in the upper bound.
    // An optional hit of an absent link may join or be late; it is taken
    // as joined and its event marked optional.
    function void frame(int link, frame_t sent, longint linear, bit uncertain, bit optional = 1'b0);
      logic [23:0] item_time;
      bit          is_hit;
      item_t       item;

      if (sent.nibbles != FRAME_NIBBLES || !enabled[link] || !locked[link]) begin
        return;
      end
      item_time = sent.payload[31:8];
      is_hit    = sent.header == HEADER_HIT;

      // frame errors
      if (!is_hit && sent.header != HEADER_MARKER) begin
        if (uncertain) begin
          fail("bench: uncertain frame with a bad header");
        end
        count(link, LC_FRAME_ERROR, 1'b0);
        bad_run[link]++;
        if (bad_run[link] == 4) begin
          unlock(link);
        end
        return;
      end
      if (!uncertain) begin
        bad_run[link] = 0;
      end

      // start filter
      if (!filter_open[link]) begin
        if (9'(item_time[23:15] - start_orbit) >= 9'd256) begin
          count(link, LC_START_DROP, uncertain);
          return;
        end
        if (!uncertain) begin
          filter_open[link] = 1'b1;
        end
      end

      // order check
      if (predecessor_valid[link] && time_before(item_time, predecessor[link])) begin
        count(link, LC_ORDER_ERROR, uncertain);
        return;
      end
      if (!uncertain) begin
        predecessor_valid[link] = 1'b1;
        predecessor[link]       = item_time;
      end
      count(link, is_hit ? LC_RECORDS : LC_MARKERS, uncertain);

      // join
      if (!present[link] && optional) begin
        count(link, LC_LATE, 1'b1);
      end else if (!present[link]) begin
        if (!joins(link, linear)) begin
          count(link, LC_LATE, uncertain);
          return;
        end
        if (!uncertain) begin
          present[link] = 1'b1;
          if (!hold) begin
            high_valid = 1'b1;
          end
        end
      end
      if (uncertain) begin
        return;
      end

      item.marker    = !is_hit;
      item.link      = link;
      item.linear    = linear;
      item.item_time = item_time;
      item.pixel     = sent.payload[47:32];
      item.tot       = sent.payload[7:0];
      item.optional  = optional;
      buffered       = pending[link];
      buffered.items.push_back(item);
    endfunction

    // Overflowed records are the newest ones of the link.
    function void drop_newest(int link, int records);
      int index;
      index = pending[link].items.size() - 1;
      while (records > 0 && index >= 0) begin
        if (!pending[link].items[index].marker) begin
          buffered = pending[link];
          buffered.items.delete(index);
          link_min[link][LC_OVERFLOW]++;
          link_max[link][LC_OVERFLOW]++;
          records--;
        end
        index--;
      end
    endfunction

    function void drain_check(int link);
      if (leaving[link] && pending[link].items.size() == 0) begin
        leaving[link] = 1'b0;
        present[link] = 1'b0;
        settle();
      end
    endfunction

    // With no link present and nothing buffered the window flushes
    // and the high mark lapses.
    function void settle();
      for (int link = 0; link < LINKS; link++) begin
        if (present[link] || pending[link].items.size() > 0) begin
          return;
        end
      end
      flush();
      high_valid = 1'b0;
      merged_any = 1'b0;
    endfunction

    // Merge every buffered item before the horizon in key order; the bench
    // queues all links up to it first.
    function void merge_until(longint horizon);
      int    best;
      item_t item;
      if (hold) begin
        return;
      end
      forever begin
        best = -1;
        for (int link = 0; link < LINKS; link++) begin
          if (pending[link].items.size() > 0 && pending[link].items[0].linear < horizon) begin
            if (best < 0 || pending[link].items[0].linear < pending[best].items[0].linear) begin
              best = link;
            end
          end
        end
        if (best < 0) begin
          break;
        end
        buffered = pending[best];
        item     = buffered.items.pop_front();
        if (merged_any && (item.linear < merged_linear ||
                           (item.linear == merged_linear && best < merged_link))) begin
          fail($sformatf("bench: link %0d item at %0d merged after %0d", best, item.linear, merged_linear));
        end
        merged_any    = 1'b1;
        merged_linear = item.linear;
        merged_link   = best;
        if (item.marker) begin
          own_trigger--;
          trigger = own_trigger;
          release_before(item.item_time);
        end else begin
          chip[CC_MERGE_RECORDS]++;
          if (item.optional) begin
            chip_optional[CC_MERGE_RECORDS]++;
          end
          take_hit(item);
        end
        drain_check(best);
      end
      settle();
    endfunction

    function logic [23:0] deadline_of(logic [23:0] first);
      int         position;
      logic [8:0] orbit;
      position = int'(first[14:5]) * 32 + int'(first[4:0]) + coinc_time;
      orbit    = first[23:15];
      if (position >= harmonic * 32) begin
        position = position - harmonic * 32;
        orbit    = orbit + 9'd1;
      end
      return {orbit, 10'(position / 32), 5'(position % 32)};
    endfunction

    function bit neighbour(logic [15:0] a, logic [15:0] b);
      int row_difference;
      int column_difference;
      row_difference    = int'(a[15:8]) - int'(b[15:8]);
      column_difference = int'(a[7:0]) - int'(b[7:0]);
      return a != b && row_difference >= -1 && row_difference <= 1 &&
             column_difference >= -1 && column_difference <= 1;
    endfunction

    function void take_hit(item_t hit);
      logic [31:0] word;
      int          bucket;
      int          fine;
      entry_t      entry;

      // bunch window
      bucket = int'(hit.item_time[14:5]);
      fine   = int'(hit.item_time[4:0]);
      if (!table_written[bucket]) begin
        fail($sformatf("bench: hit at bucket %0d, which the table does not hold", bucket));
      end
      word = table_word[bucket];
      if (fine < int'(word[4:0]) || fine > int'(word[12:8]) || !gate_enable[word[18:16]]) begin
        chip[CC_BUNCH_DROPS]++;
        if (hit.optional) begin
          chip_optional[CC_BUNCH_DROPS]++;
        end
        return;
      end

      // coincidence window
      trigger = chip[CC_MERGE_RECORDS];
      release_before(hit.item_time);
      foreach (window[index]) begin
        if (window[index].link == hit.link && neighbour(window[index].pixel, hit.pixel) &&
            !time_before(window[index].deadline, hit.item_time)) begin
          if (hit.optional || window[index].optional) begin
            fail("bench: an optional hit takes part in a merge");
          end
          window[index].sum = window[index].sum + int'(hit.tot);
          if (window[index].sum > 2047) begin
            window[index].sum = 2047;
          end
          if (hit.tot > window[index].largest) begin
            window[index].largest = hit.tot;
            window[index].pixel   = hit.pixel;
          end
          chip[CC_WINDOW_MERGES]++;
          return;
        end
      end
      if (window.size() == WINDOW_DEPTH) begin
        if (hit.optional) begin
          fail("bench: an optional hit meets a full window");
        end
        if (!time_before(window[0].deadline, hit.item_time)) begin
          chip[CC_WINDOW_FORCED]++;
        end
        emit(window.pop_front());
      end
      entry.link       = hit.link;
      entry.pixel      = hit.pixel;
      entry.first      = hit.item_time;
      entry.deadline   = deadline_of(hit.item_time);
      entry.gate_class = word[18:16];
      entry.largest    = hit.tot;
      entry.sum        = int'(hit.tot);
      entry.optional   = hit.optional;
      window.push_back(entry);
    endfunction

    function void release_before(logic [23:0] newest);
      while (window.size() > 0 && time_before(window[0].deadline, newest)) begin
        emit(window.pop_front());
      end
    endfunction

    function void flush();
      while (window.size() > 0) begin
        own_trigger--;
        trigger = own_trigger;
        emit(window.pop_front());
      end
    endfunction

    function void emit(entry_t entry);
      logic [8:0]     orbit;
      expected_word_t expected;
      orbit = entry.first[23:15];
      if (!orbit_sent_valid || orbit != orbit_sent) begin
        expected.word     = orbit_word(orbit);
        expected.optional = 1'b0;
        expected_words.push_back(expected);
        release_trigger.push_back(trigger);
        orbit_sent_valid = 1'b1;
        orbit_sent       = orbit;
        chip[CC_OUT_ORBIT_WORDS]++;
        chip[CC_OUT_FRAMES]++;
        if (entry.optional) begin
          fail("bench: an optional event opens an orbit");
        end
      end
      expected.word     = {3'(entry.link), entry.pixel, entry.first[14:5], entry.first[4:0],
                           entry.gate_class, 11'(entry.sum)};
      expected.optional = entry.optional;
      expected_words.push_back(expected);
      release_trigger.push_back(trigger);
      chip[CC_OUT_EVENTS]++;
      chip[CC_OUT_FRAMES]++;
      if (entry.optional) begin
        chip_optional[CC_OUT_EVENTS]++;
        chip_optional[CC_OUT_FRAMES]++;
      end
      match_words();
    endfunction

    function int window_size();
      return window.size();
    endfunction

  endclass

endpackage
