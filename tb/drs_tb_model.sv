// Descriptor-path model and tag scoreboard

module drs_tb_model
  import drs_bench_pkg::*;
(
  input  logic        clk,
  input  logic        rst_core_n,
  input  longint      cycle,
  input  logic [19:0] now,
  input  logic        desc_valid,
  input  logic        desc_ready,
  input  logic [63:0] desc_data,
  input  logic        tag_valid,
  input  logic        tag_ready,
  input  logic [83:0] tag_data
);

  typedef struct {
    logic [63:0] word;
    longint      accepted;
    bit          expected;
    bit          dropped;
    logic [19:0] release_time;
  } entry_t;

  typedef struct {
    bit          table_entry;
    int          index;
    logic [31:0] old_value;
    logic [31:0] new_value;
    longint      start;
    longint      finish;
  } change_t;

  // shadow of the registers the path reads, for the profiles that exist
  localparam int ROWS = PROFILES * 128;
  int table_value[ROWS];
  bit table_known[ROWS];
  logic [31:0] profile_word[PROFILES];
  logic [31:0] delay_state;
  logic [31:0] jitter_state;

  // flow state: n, and the last release time as a range that the sweep may have moved
  int flow_n[1024];
  logic [19:0] flow_low[1024];
  logic [19:0] flow_high[1024];
  int sweep_flow = 0;

  // counters as the block should show them
  longint count_desc;
  longint count_desc_flow0;
  longint count_age_low;
  longint count_age_high;
  longint count_order_low;
  longint count_order_high;
  longint count_tag;
  longint count_profile[PROFILES];

  entry_t pending[$];
  entry_t expectations[$];
  change_t changes[$];
  logic [19:0] now_history[4096];
  longint last_accept = -100;
  int errors = 0;
  int checked = 0;

  // measured delays and jitters since the last mark
  int marked_delay[$];
  int marked_jitter[$];

  function automatic void fail(string text);
    errors++;
    $error("model: cycle %0d: %s", cycle, text);
  endfunction

  // register writes seen by the block
  function automatic void write_register(logic [15:0] address, logic [31:0] data);
    if (address == REG_SEED_DELAY) delay_state = data == 0 ? DELAY_SEED : data;
    if (address == REG_SEED_JITTER) jitter_state = data == 0 ? JITTER_SEED : data;
    if (address >= REG_PROFILE && address < REG_PROFILE + PROFILES) profile_word[address - REG_PROFILE] = data & 32'h1FFFFF;
    if (address >= REG_CDF && address < REG_CDF + ROWS) begin
      table_value[address - REG_CDF] = data[19:0] > TABLE_MAX ? TABLE_MAX : int'(data[19:0]);
      table_known[address - REG_CDF] = 1;
    end
    if (address == REG_CNT_DESC) count_desc = 0;
    if (address == REG_CNT_DESC_FLOW0) count_desc_flow0 = 0;
    if (address == REG_CNT_AGE_CLAMP) begin
      count_age_low = 0;
      count_age_high = 0;
    end
    if (address == REG_CNT_ORDER_CLAMP) begin
      count_order_low = 0;
      count_order_high = 0;
    end
    if (address == REG_CNT_TAG) count_tag = 0;
    if (address >= REG_CNT_PROFILE && address < REG_CNT_PROFILE + PROFILES) count_profile[address - REG_CNT_PROFILE] = 0;
  endfunction

  // A table or profile write that meets traffic: packets looked up while it was
  // in flight may see either value.
  function automatic void change_begin(logic [15:0] address, logic [31:0] data);
    change_t change;
    if (address >= REG_CDF && address < REG_CDF + ROWS) begin
      change.table_entry = 1;
      change.index = address - REG_CDF;
      change.old_value = table_value[change.index];
      change.new_value = data[19:0] > TABLE_MAX ? TABLE_MAX : data[19:0];
    end else if (address >= REG_PROFILE && address < REG_PROFILE + PROFILES) begin
      change.table_entry = 0;
      change.index = address - REG_PROFILE;
      change.old_value = profile_word[change.index];
      change.new_value = data & 32'h1FFFFF;
    end else begin
      return;
    end
    change.start = cycle;
    change.finish = -1;
    changes.push_back(change);
  endfunction

  function automatic void change_end(logic [15:0] address, bit done);
    foreach (changes[i]) begin
      if (changes[i].finish < 0 && ((changes[i].table_entry && address == REG_CDF + changes[i].index)
          || (!changes[i].table_entry && address == REG_PROFILE + changes[i].index))) begin
        changes[i].finish = done ? cycle : cycle + 1000000;
        if (!done) changes[i].new_value = changes[i].old_value;
      end
    end
  endfunction

  function automatic void reset_state();
    foreach (profile_word[p]) profile_word[p] = 0;
    delay_state = DELAY_SEED;
    jitter_state = JITTER_SEED;
    foreach (flow_n[f]) begin
      flow_n[f] = 0;
      flow_low[f] = now - 20'(WINDOW);
      flow_high[f] = now - 20'(WINDOW);
    end
    count_desc = 0;
    count_desc_flow0 = 0;
    count_age_low = 0;
    count_age_high = 0;
    count_order_low = 0;
    count_order_high = 0;
    count_tag = 0;
    foreach (count_profile[p]) count_profile[p] = 0;
    pending.delete();
    expectations.delete();
  endfunction

  // throughput window
  bit window_open = 0;
  longint window_first = -1;
  longint window_last = -1;
  longint window_count = 0;

  function automatic void expect_descriptor(logic [63:0] word, bit dropped, logic [19:0] release_time);
    entry_t entry;
    entry.word = word;
    entry.accepted = 0;
    entry.expected = 1;
    entry.dropped = dropped;
    entry.release_time = release_time;
    expectations.push_back(entry);
  endfunction

  function automatic bit idle();
    return pending.size() == 0 && expectations.size() == 0;
  endfunction

  function automatic int outstanding();
    int count = 0;
    foreach (pending[i]) if (flow_of(pending[i].word) != 0) count++;
    return count;
  endfunction

  // value of a table entry or profile word for a packet looked up between two cycles
  function automatic void choices(bit table_entry, int index, longint first, longint last,
                                  output logic [31:0] values[$]);
    logic [31:0] current = table_entry ? table_value[index] : profile_word[index];
    values = '{current};
    foreach (changes[i]) begin
      if (changes[i].table_entry == table_entry && changes[i].index == index) begin
        if (changes[i].finish < 0 || changes[i].finish >= first) begin
          values = '{changes[i].old_value, changes[i].new_value};
        end
      end
    end
  endfunction

  function automatic void drop_flow0();
    while (pending.size() != 0 && flow_of(pending[0].word) == 0) begin
      entry_t entry = pending.pop_front();
      if (entry.expected && !entry.dropped) fail($sformatf("descriptor %h dropped, the case file expects a tag", entry.word));
    end
  endfunction

  // one tagged descriptor against every reading that the specification leaves open
  task automatic check_tag(logic [83:0] tag);
    entry_t entry;
    logic [63:0] word;
    int flow;
    int profile;
    int point;
    int fraction;
    int sample;
    logic [19:0] seen;
    logic [31:0] low_values[$];
    logic [31:0] high_values[$];
    logic [31:0] word_values[$];
    logic [19:0] now_values[$];
    bit matched = 0;
    bit first = 1;
    bit age_all = 1;
    bit age_any = 0;
    bit order_all = 1;
    bit order_any = 0;
    int matched_n = 0;
    int matched_delay = 0;
    int matched_jitter = 0;
    logic [19:0] matched_arrival = 0;
    logic [19:0] primary = 0;
    longint oldest;

    drop_flow0();
    if (pending.size() == 0) begin
      fail($sformatf("tag %h with no descriptor outstanding", tag));
      return;
    end
    entry = pending.pop_front();
    word = entry.word;
    if (tag[63:0] !== word) begin
      fail($sformatf("tag carries %h, the next descriptor taken was %h", tag[63:0], word));
      return;
    end
    if (entry.expected && entry.dropped) fail($sformatf("descriptor %h tagged, the case file expects it dropped", word));
    flow = flow_of(word);
    profile = profile_selected(profile_of(word));
    seen = tag[83:64];

    delay_state = lfsr_leap(delay_state);
    jitter_state = lfsr_leap(jitter_state);
    point = point_of(delay_state);
    fraction = fraction_of(delay_state);
    sample = jitter_sample(jitter_state);

    oldest = entry.accepted - 1;
    if (cycle - oldest > 4000) oldest = cycle - 4000;
    for (longint c = oldest; c <= cycle; c++) begin
      logic [19:0] value = now_history[c % 4096];
      if (now_values.size() == 0 || now_values[$] != value) now_values.push_back(value);
    end
    // A profile that does not exist reads as a disabled word of zeros.
    if (profile >= 0) begin
      choices(1, profile * 128 + point, entry.accepted, cycle, low_values);
      choices(1, profile * 128 + point + 1, entry.accepted, cycle, high_values);
      choices(0, profile, entry.accepted, cycle, word_values);
    end else begin
      low_values = '{0};
      high_values = '{0};
      word_values = '{0};
    end

    foreach (now_values[a]) foreach (word_values[w]) foreach (low_values[l]) foreach (high_values[h]) begin
      logic [19:0] arrival = arrival_of(word);
      logic [19:0] release_time;
      int age = signed20(now_values[a] - arrival);
      bit age_clamp = age > WINDOW || age < 0;
      bit enable = word_values[w][19];
      int rho = int'(word_values[w][7:0]);
      int span = int'(word_values[w][18:8]);
      int n_new = jitter_next(flow_n[flow], sample, rho);
      int delay = 0;
      int jitter = 0;
      bit order_clamp;
      if (age > WINDOW) arrival = now_values[a] - 20'(WINDOW);
      if (age < 0) arrival = now_values[a];
      if (enable) begin
        if (!table_known[profile * 128 + point] || !table_known[profile * 128 + point + 1])
          fail($sformatf("profile %0d is enabled but its table row %0d was never written", profile, point));
        delay = interpolate(int'(low_values[l]), int'(high_values[h]), fraction);
        jitter = jitter_ticks(n_new, span);
      end
      release_time = arrival + 20'(delay) + 20'(jitter);

      // order clamp against a last release time that the sweep may have raised
      order_clamp = 0;
      if (earlier(release_time, flow_high[flow])) begin
        logic [19:0] least = later_of(release_time, flow_low[flow]);
        if (!earlier(seen, least) && !earlier(flow_high[flow], seen)) begin
          order_clamp = seen != release_time;
          release_time = seen;
        end else begin
          order_clamp = 1;
          release_time = least;
        end
      end
      if (first) primary = release_time;
      first = 0;
      if (release_time == seen) begin
        if (!matched) begin
          matched_n = n_new;
          matched_delay = delay;
          matched_jitter = jitter;
          matched_arrival = arrival;
        end
        matched = 1;
        age_all &= age_clamp;
        age_any |= age_clamp;
        order_all &= order_clamp;
        order_any |= order_clamp;
      end
    end

    checked++;
    if (!matched) begin
      fail($sformatf("flow %0d descriptor %h: release %0d, model gives %0d (point %0d fraction %0d sample %0d now %0d)",
                     flow, word, seen, primary, point, fraction, sample, now_values[0]));
      // Go on from what the block sent, so that one fault is reported once.
      matched_n = jitter_next(flow_n[flow], sample, profile >= 0 ? int'(profile_word[profile][7:0]) : 0);
    end
    if (entry.expected && entry.release_time != seen)
      fail($sformatf("flow %0d descriptor %h: release %0d, the case file gives %0d", flow, word, seen, entry.release_time));

    flow_n[flow] = matched_n;
    flow_low[flow] = seen;
    flow_high[flow] = seen;
    count_tag++;
    count_age_low += age_all;
    count_age_high += age_any;
    count_order_low += order_all;
    count_order_high += order_any;
    marked_delay.push_back(int'(seen - matched_arrival) - matched_jitter);
    marked_jitter.push_back(signed20(seen - matched_arrival - 20'(matched_delay)));
  endtask

  initial begin
    foreach (table_known[k]) begin
      table_known[k] = 0;
      table_value[k] = 0;
    end
    foreach (now_history[c]) now_history[c] = 0;
    reset_state();
  end

  always @(posedge clk) begin
    now_history[cycle % 4096] = now;
    while (changes.size() != 0 && changes[0].finish >= 0 && changes[0].finish < cycle - 5000)
      void'(changes.pop_front());

    if (!rst_core_n) begin
      reset_state();
    end else begin

      // descriptors taken
      if (desc_valid && desc_ready) begin
        entry_t entry;
        if (cycle - last_accept < 4)
          fail($sformatf("descriptors taken %0d cycles apart", cycle - last_accept));
        last_accept = cycle;
        if (window_open) begin
          if (window_first < 0) window_first = cycle;
          window_last = cycle;
          window_count++;
        end
        entry.word = desc_data;
        entry.accepted = cycle;
        entry.expected = 0;
        entry.dropped = 0;
        entry.release_time = 0;
        if (expectations.size() != 0) begin
          automatic entry_t expected = expectations.pop_front();
          if (expected.word !== desc_data) fail($sformatf("descriptor %h taken, %h was offered first", desc_data, expected.word));
          entry.expected = 1;
          entry.dropped = expected.dropped;
          entry.release_time = expected.release_time;
        end
        count_desc++;
        if (flow_of(desc_data) == 0) count_desc_flow0++;
        else if (profile_selected(profile_of(desc_data)) >= 0) count_profile[profile_selected(profile_of(desc_data))]++;
        pending.push_back(entry);
      end

      // tagged descriptors
      if (tag_valid && tag_ready) begin
        check_tag(tag_data);
      end
    end

    // The block's sweep keeps every last release time within 2^17 of now; a pass ends
    // within 2,048 cycles, so anything older than now 2,300 cycles ago is gone.
    for (int i = 0; i < 16; i++) begin
      automatic logic [19:0] bound = now - 20'(WINDOW);
      automatic logic [19:0] visited = now_history[(cycle + 4096 - 2300) % 4096] - 20'(WINDOW);
      if (earlier(flow_high[sweep_flow], bound)) flow_high[sweep_flow] = bound;
      if (cycle > 2400 && earlier(flow_low[sweep_flow], visited)) flow_low[sweep_flow] = visited;
      sweep_flow = (sweep_flow + 1) % 1024;
    end
  end

endmodule
