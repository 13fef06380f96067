// Reference model of the beamformer slice, predicted cycle by cycle at the ports.
package rbf_model_pkg;

  // SIZES AND FIXED NUMBERS
  localparam int CHANNELS      = 32;
  localparam int BEAMS         = 4;
  localparam int BANK_CHANNELS = 4;
  localparam int FRAME_CYCLES  = 25;
  localparam int LATENCY       = 16;
  localparam int DELAY_MAX     = 1879;
  localparam int START_TO_READ = 10;
  localparam int FRAME_LAST    = 16383;
  localparam int BEAT_LAST     = 4095;
  localparam int HISTORY_GUARD = 175;
  localparam int OFFSET_MAX    = 24;
  localparam int EDGE_POSITION = 127 * 256;
  localparam int WINDOW_POINTS = 128;
  localparam longint NEVER     = 64'sh3fff_ffff_ffff_ffff;

  // REGISTER MAP
  typedef enum int {
    REG_NONE,
    REG_CONTROL,
    REG_STATUS,
    REG_COMMIT,
    REG_BASE,
    REG_DELAY,
    REG_HALF_MIN,
    REG_GROWTH,
    REG_FOCUS,
    REG_STEER,
    REG_ORIGIN,
    REG_WINDOW
  } reg_kind_e;

  localparam int STATUS_OFF_GRID     = 0;
  localparam int STATUS_UNDERRUN     = 1;
  localparam int STATUS_CASCADE_MISS = 2;

  function automatic void decode(input bit [11:0] address, output reg_kind_e kind, output int index);
    int word;
    kind = REG_NONE;
    index = 0;
    if (address[1:0] != 2'b00) return;
    word = int'(address) >> 2;
    if (address == 12'h000) kind = REG_CONTROL;
    else if (address == 12'h004) kind = REG_STATUS;
    else if (address == 12'h008) kind = REG_COMMIT;
    else if (address == 12'h00C) kind = REG_BASE;
    else if (address == 12'h010) kind = REG_DELAY;
    else if (address == 12'h014) kind = REG_HALF_MIN;
    else if (address == 12'h018) kind = REG_GROWTH;
    else if (address >= 12'h100 && address < 12'h180) begin
      kind = REG_FOCUS;
      index = word - 'h40;
    end else if (address >= 12'h200 && address < 12'h400) begin
      kind = REG_STEER;
      index = word - 'h80;
    end else if (address >= 12'h400 && address < 12'h410) begin
      kind = REG_ORIGIN;
      index = word - 'h100;
    end else if (address >= 12'h800 && address < 12'hA00) begin
      kind = REG_WINDOW;
      index = word - 'h200;
    end
  endfunction

  // Stored form of a write: unlisted bits dropped, OFFSET clipped.
  function automatic int unsigned stored_value(reg_kind_e kind, bit [31:0] data);
    int unsigned offset;
    case (kind)
      REG_CONTROL: begin
        offset = data[12:8];
        if (offset > OFFSET_MAX) offset = OFFSET_MAX;
        return (offset << 8) | data[0];
      end
      REG_BASE:     return data[6:0];
      REG_DELAY:    return data[7:0];
      REG_HALF_MIN: return data[15:0];
      REG_GROWTH:   return data[11:0];
      REG_FOCUS:    return data[10:0];
      REG_STEER:    return data[11:0];
      REG_ORIGIN:   return data[14:0];
      REG_WINDOW:   return data[11:0];
      default:      return 0;
    endcase
  endfunction

  function automatic bit [31:0] read_form(reg_kind_e kind, int unsigned value);
    if (kind == REG_STEER) return {{20{value[11]}}, value[11:0]};
    return value;
  endfunction

  function automatic int signed12(int unsigned value);
    return int'(value[11:0] ^ 12'h800) - 'h800;
  endfunction

  // ARITHMETIC
  function automatic longint unsigned isqrt(longint unsigned value);
    longint unsigned root = 0;
    longint unsigned place = 64'h4000_0000_0000_0000;
    while (place > value) place = place >> 2;
    while (place != 0) begin
      if (value >= root + place) begin
        value = value - (root + place);
        root = (root >> 1) + place;
      end else begin
        root = root >> 1;
      end
      place = place >> 2;
    end
    return root;
  endfunction

  // Smallest F with (F + a)^2 >= a^2 + Y^2.
  function automatic int focus_term(int start, int depth);
    longint unsigned a;
    longint unsigned radicand;
    longint unsigned root;
    a = (depth > 0) ? 4 * longint'(depth) : 0;
    radicand = a * a + longint'(start) * longint'(start);
    root = isqrt(radicand);
    if (root * root < radicand) root = root + 1;
    return int'(root - a);
  endfunction

  function automatic int interpolate(int first, int second, int fraction);
    int scaled;
    int low;
    int rest;
    scaled = 8 * first + fraction * (second - first);
    low = scaled >>> 2;
    rest = scaled & 3;
    if (rest > 2 || (rest == 2 && (low & 1) != 0)) low = low + 1;
    return low;
  endfunction

  function automatic void aperture(int origin, int half_min, int growth, int depth, int element,
                                   output bit covered, output int address);
    longint half;
    longint half_width;
    longint low;
    longint high;
    longint position;
    longint width;
    longint reciprocal;
    longint point;
    half = 16 * longint'(half_min) + longint'(growth) * ((depth > 0) ? longint'(depth) : 0);
    if (half > 'hFFFFF) half = 'hFFFFF;
    half_width = half >> 4;
    low = longint'(origin) - half_width;
    if (low < 0) low = 0;
    high = longint'(origin) + half_width;
    if (high > EDGE_POSITION) high = EDGE_POSITION;
    position = 256 * longint'(element);
    covered = (element <= 127) && (low <= position) && (position <= high);
    width = high - low;
    if (width < 256) width = 256;
    reciprocal = (longint'(1) << 24) / width;
    point = ((position - low) * reciprocal) >>> 17;
    if (point > 127) point = 127;
    address = covered ? int'(point) : 0;
  endfunction

  function automatic int sample_of(bit [59:0] word, int position);
    return signed12(int'(word >> (12 * position)) & 'hFFF);
  endfunction

  // PSEUDO-RANDOM SOURCE
  class rbf_random;
    bit [63:0] state;

    function new(int unsigned seed);
      state = {32'h9E37_79B9, seed} ^ 64'h5851_F42D_4C95_7F2D;
      if (state == 0) state = 1;
    endfunction

    function int unsigned next();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state[47:16];
    endfunction

    function int below(int limit);
      int unsigned bound;
      bound = limit;
      return int'(next() % bound);
    endfunction
  endclass

  // REGISTER HISTORY
  typedef struct {
    int     id;
    longint low;
    longint high;
    bit     maybe;
    int unsigned value;
  } write_t;

  // A register whose writes land somewhere inside known windows.
  class timed_reg;
    int unsigned base;
    bit base_known;
    write_t history[$];

    function new(bit known = 0, int unsigned value = 0);
      base = value;
      base_known = known;
    endfunction

    function void write(int id, longint low, longint high, int unsigned value, bit maybe);
      write_t entry;
      entry.id = id;
      entry.low = low;
      entry.high = high;
      entry.maybe = maybe;
      entry.value = value;
      history.push_back(entry);
      while (history.size() > 12) fold();
    endfunction

    function void fold();
      if (history[0].maybe) begin
        if (!(base_known && base == history[0].value)) base_known = 0;
      end else begin
        base = history[0].value;
        base_known = 1;
      end
      void'(history.pop_front());
    endfunction

    function void close(int id, longint high, bit maybe);
      foreach (history[k]) begin
        if (history[k].id == id) begin
          history[k].high = high;
          history[k].maybe = maybe;
        end
      end
    endfunction

    function void cancel(int id);
      for (int k = history.size() - 1; k >= 0; k--) begin
        if (history[k].id == id) history.delete(k);
      end
    endfunction

    // Candidates over [low, high], with any set when nothing is known.
    function void query(longint low, longint high, ref int unsigned candidates[$], output bit any);
      while (history.size() > 1 && history[0].high < low - 20000) fold();
      any = !base_known;
      candidates.delete();
      candidates.push_back(base);
      foreach (history[k]) begin
        if (history[k].high < low) begin
          if (history[k].maybe) begin
            candidates.push_back(history[k].value);
          end else begin
            candidates.delete();
            candidates.push_back(history[k].value);
            any = 0;
          end
        end else if (history[k].low <= high) begin
          candidates.push_back(history[k].value);
        end
      end
      if (candidates.size() > 6) any = 1;
    endfunction

    function bit value(longint low, longint high, output int unsigned result);
      int unsigned candidates[$];
      bit any;
      query(low, high, candidates, any);
      result = candidates[0];
      if (any) return 0;
      foreach (candidates[k]) begin
        if (candidates[k] != result) return 0;
      end
      return 1;
    endfunction
  endclass

  typedef struct {
    int     id;
    longint low;
    longint high;
    bit     certain;
  } span_t;

  // A sticky bit set by events and cleared by clears, both inside windows.
  class sticky_bit;
    span_t events[$];
    span_t clears[$];

    function new();
      span_t power_up;
      power_up.id = -1;
      power_up.low = -10;
      power_up.high = -10;
      power_up.certain = 0;
      events.push_back(power_up);
    endfunction

    function void set(int id, longint low, longint high, bit certain);
      span_t entry;
      entry.id = id;
      entry.low = low;
      entry.high = high;
      entry.certain = certain;
      if (events.size() > 0) begin
        span_t last;
        last = events[events.size() - 1];
        if (last.certain == certain && last.low == low && last.high == high) return;
      end
      events.push_back(entry);
      while (events.size() > 24) begin
        events[1].low = (events[0].low < events[1].low) ? events[0].low : events[1].low;
        events[1].high = (events[0].high > events[1].high) ? events[0].high : events[1].high;
        events[1].certain = events[0].certain && events[1].certain;
        void'(events.pop_front());
      end
    endfunction

    function void clear(int id, longint low, longint high, bit certain);
      span_t entry;
      entry.id = id;
      entry.low = low;
      entry.high = high;
      entry.certain = certain;
      clears.push_back(entry);
      while (clears.size() > 24) void'(clears.pop_front());
    endfunction

    function void resolve(int id, longint low, longint high, bit certain);
      foreach (events[k]) begin
        if (events[k].id == id) begin
          events[k].low = low;
          events[k].high = high;
          events[k].certain = certain;
        end
      end
      foreach (clears[k]) begin
        if (clears[k].id == id) begin
          clears[k].low = low;
          clears[k].high = high;
          clears[k].certain = certain;
        end
      end
    endfunction

    function void cancel(int id);
      for (int k = events.size() - 1; k >= 0; k--) begin
        if (events[k].id == id) events.delete(k);
      end
      for (int k = clears.size() - 1; k >= 0; k--) begin
        if (clears[k].id == id) clears.delete(k);
      end
    endfunction

    // Every event before the reset is cleared by it, and none happens during it.
    function void reset(longint cycle);
      events.delete();
      clears.delete();
      clear(-1, cycle, cycle, 1);
    endfunction

    function void query(longint low, longint high, output bit known, output bit value);
      bit one;
      bit zero;
      one = 0;
      foreach (events[k]) begin
        if (events[k].certain && events[k].high <= low) begin
          bit spoiled;
          spoiled = 0;
          foreach (clears[m]) begin
            if (clears[m].high >= events[k].low && clears[m].low <= high) spoiled = 1;
          end
          if (!spoiled) one = 1;
        end
      end
      zero = 1;
      foreach (events[k]) begin
        if (events[k].low <= high) begin
          bit cleared;
          cleared = 0;
          foreach (clears[m]) begin
            if (clears[m].certain && clears[m].low > events[k].high && clears[m].high <= low) cleared = 1;
          end
          if (!cleared) zero = 0;
        end
      end
      known = one || zero;
      value = one;
    endfunction
  endclass

  // INGRESS AND BANK CONTENT
  typedef enum int {CHAIN_DEAD, CHAIN_LIVE, CHAIN_UNKNOWN} chain_e;

  class channel_state;
    bit marked_seen;
    int beat_index;
    chain_e chain;
    longint accepted[$];
    bit [59:0] words[$];

    function new();
      marked_seen = 0;
      beat_index = 0;
      chain = CHAIN_DEAD;
    endfunction

    function void take(longint cycle, bit [63:0] data);
      if (data[60]) begin
        marked_seen = 1;
        beat_index = 0;
        chain = CHAIN_LIVE;
        accepted.delete();
        words.delete();
      end else if (!marked_seen) begin
        return;
      end else if (beat_index < BEAT_LAST) begin
        beat_index = beat_index + 1;
      end else begin
        return;
      end
      accepted.push_back(cycle);
      words.push_back(data[59:0]);
    endfunction

    // Written for the reads of a frame: 0 no, 1 yes, 2 free.
    function int written(int beat, longint frame_start);
      if (chain == CHAIN_DEAD) return 0;
      if (chain == CHAIN_UNKNOWN) return 2;
      if (beat >= accepted.size()) return 0;
      if (accepted[beat] <= frame_start - HISTORY_GUARD) return 1;
      if (accepted[beat] > frame_start) return 0;
      return 2;
    endfunction

    function void restart(longint cycle);
      if (chain == CHAIN_DEAD) return;
      if (accepted.size() > 0 && accepted[0] > cycle - HISTORY_GUARD) chain = CHAIN_UNKNOWN;
      else chain = CHAIN_DEAD;
    endfunction
  endclass

  // LINES AND PIPELINE
  class line_state;
    int     id;
    longint start;
    longint first_read;
    longint cut;
    int     offset;
    bit     restarted;

    function longint slot(int frame, int slot_index);
      return first_read + longint'(FRAME_CYCLES) * frame + slot_index;
    endfunction
  endclass

  typedef struct {
    longint due;
    int     beam;
    int     line;
    int     frame;
    bit [31:0] local_sum;
    bit     known;
    bit     free;
  } beam_t;

  typedef struct {
    longint cycle;
    int     beam;
    int     line;
    int     frame;
    bit [31:0] data;
    bit     known;
    bit     upstream;
  } out_t;

  // SLICE
  class rbf_model;
    longint now;
    int apb_cycles;
    int next_id;

    // registers
    timed_reg control;
    timed_reg element_base;
    timed_reg delay_shadow;
    timed_reg half_min_shadow;
    timed_reg growth_shadow;
    timed_reg focus_shadow[CHANNELS];
    timed_reg steer_shadow[BEAMS][CHANNELS];
    timed_reg origin_shadow[BEAMS];
    timed_reg window[WINDOW_POINTS];
    sticky_bit status[3];
    sticky_bit commit;

    // active set
    int act_delay;
    bit act_delay_known;
    int act_half_min;
    bit act_half_min_known;
    int act_growth;
    bit act_growth_known;
    int act_focus[CHANNELS];
    bit act_focus_known[CHANNELS];
    int act_steer[BEAMS][CHANNELS];
    bit act_steer_known[BEAMS][CHANNELS];
    int act_origin[BEAMS];
    bit act_origin_known[BEAMS];

    // pairs
    bit covered[BEAMS][CHANNELS];
    int weight[BEAMS][CHANNELS];
    bit pair_known[BEAMS][CHANNELS];

    // ingress
    channel_state channel[CHANNELS];

    // schedule
    line_state lines[$];
    int line_count;
    longint last_start;
    bit have_start;
    longint reset_from[$];
    longint reset_to[$];
    longint kill_at;
    beam_t pending[$];
    out_t outputs[$];

    // access in flight
    bit access_active;
    int access_id;
    longint access_start;
    bit [11:0] access_address;
    bit access_write;
    bit [31:0] access_data;
    reg_kind_e access_kind;
    int access_index;

    // counters
    int beams_predicted;
    int beams_unknown;
    int beams_free;
    int beams_signal;
    int underrun_pairs;
    string note;

    function new(int apb_ratio);
      apb_cycles = apb_ratio;
      now = -1;
      next_id = 0;
      control = new();
      element_base = new();
      delay_shadow = new();
      half_min_shadow = new();
      growth_shadow = new();
      foreach (focus_shadow[c]) focus_shadow[c] = new();
      foreach (steer_shadow[b, c]) steer_shadow[b][c] = new();
      foreach (origin_shadow[b]) origin_shadow[b] = new();
      foreach (window[j]) window[j] = new();
      foreach (status[k]) status[k] = new();
      commit = new();
      act_delay_known = 0;
      act_half_min_known = 0;
      act_growth_known = 0;
      foreach (act_focus_known[c]) act_focus_known[c] = 0;
      foreach (act_steer_known[b, c]) act_steer_known[b][c] = 0;
      foreach (act_origin_known[b]) act_origin_known[b] = 0;
      foreach (covered[b, c]) begin
        covered[b][c] = 0;
        weight[b][c] = 0;
        pair_known[b][c] = 1;
      end
      foreach (channel[c]) channel[c] = new();
      line_count = 0;
      have_start = 0;
      kill_at = NEVER;
      access_active = 0;
      beams_predicted = 0;
      beams_unknown = 0;
      beams_free = 0;
      beams_signal = 0;
      underrun_pairs = 0;
    endfunction

    // RESET
    function bit in_reset(longint cycle);
      foreach (reset_from[k]) begin
        if (cycle >= reset_from[k] && cycle <= reset_to[k]) return 1;
      end
      return 0;
    endfunction

    // rst_n driven low in cycle r: the logic is in reset from r + 3.
    function void reset_assert(longint cycle);
      reset_from.push_back(cycle + 3);
      reset_to.push_back(NEVER);
      kill_at = cycle + 3;
    endfunction

    function void reset_release(longint cycle);
      reset_to[reset_to.size() - 1] = cycle + 2;
    endfunction

    function void apply_reset(longint cycle);
      int id;
      id = next_id++;
      lines.delete();
      while (pending.size() > 0 && pending[pending.size() - 1].due + 2 >= cycle) void'(pending.pop_back());
      while (outputs.size() > 0 && outputs[outputs.size() - 1].cycle >= cycle) void'(outputs.pop_back());
      foreach (status[k]) status[k].reset(cycle);
      commit.reset(cycle);
      control.write(id, cycle, cycle, 0, 0);
      element_base.write(id, cycle, cycle, 0, 0);
      foreach (channel[c]) begin
        channel[c].marked_seen = 0;
        channel[c].chain = CHAIN_DEAD;
        channel[c].accepted.delete();
        channel[c].words.delete();
      end
      foreach (covered[b, c]) begin
        covered[b][c] = 0;
        weight[b][c] = 0;
        pair_known[b][c] = 1;
      end
      have_start = 0;
      kill_at = NEVER;
    endfunction

    // PORT EVENTS
    function void accept(longint cycle, bit [4:0] destination, bit [63:0] data);
      channel[destination].take(cycle, data);
    endfunction

    // Returns 0 when taken, 1 when ignored, 2 when the offset is not known.
    function int line_start(longint cycle);
      line_state line;
      int unsigned value;
      bit running;
      if (in_reset(cycle) || cycle >= kill_at) return 1;
      if (!control.value(cycle - 2, cycle + 1, value)) return 2;
      line = new();
      line.id = line_count++;
      line.start = cycle;
      line.offset = (value >> 8) & 'h1F;
      line.first_read = cycle + START_TO_READ + line.offset;
      line.cut = NEVER;
      line.restarted = 0;
      running = 0;
      foreach (lines[k]) begin
        if (lines[k].first_read <= cycle) running = 1;
        if (lines[k].cut > line.first_read) lines[k].cut = line.first_read;
      end
      if (have_start && ((cycle - last_start) % FRAME_CYCLES) != 0) begin
        status[STATUS_OFF_GRID].set(next_id++, cycle, line.first_read + 3, running);
      end
      have_start = 1;
      last_start = cycle;
      lines.push_back(line);
      return 0;
    endfunction

    function bit due(longint cycle, output int beam);
      beam = 0;
      foreach (pending[k]) begin
        if (pending[k].due == cycle) begin
          beam = pending[k].beam;
          return 1;
        end
      end
      return 0;
    endfunction

    function void upstream(longint cycle, bit valid, bit [2:0] beam, bit [31:0] data);
      int unsigned control_value;
      bit head_known;
      bit head;
      beam_t entry;
      out_t result;
      while (pending.size() > 0 && pending[0].due < cycle) void'(pending.pop_front());
      if (pending.size() == 0 || pending[0].due != cycle) return;
      entry = pending.pop_front();
      head_known = control.value(cycle - 3, cycle + 1, control_value);
      head = control_value[0];
      result.cycle = cycle + 2;
      result.beam = entry.beam;
      result.line = entry.line;
      result.frame = entry.frame;
      result.known = entry.known && head_known;
      result.upstream = 0;
      if (head_known && head) begin
        result.data = entry.local_sum;
      end else if (valid && beam == entry.beam) begin
        result.data = entry.local_sum + data;
        result.upstream = 1;
      end else begin
        result.data = entry.local_sum;
      end
      if (!head_known) begin
        status[STATUS_CASCADE_MISS].set(next_id++, cycle - 2, cycle + 4, 0);
      end else if (!head && !(valid && beam == entry.beam)) begin
        status[STATUS_CASCADE_MISS].set(next_id++, cycle - 2, cycle + 4, 1);
      end
      outputs.push_back(result);
    endfunction

    function bit expected(longint cycle, output out_t result);
      while (outputs.size() > 0 && outputs[0].cycle < cycle) void'(outputs.pop_front());
      if (outputs.size() > 0 && outputs[0].cycle == cycle) begin
        result = outputs.pop_front();
        return 1;
      end
      return 0;
    endfunction

    // CYCLE
    function void begin_cycle(longint cycle);
      now = cycle;
      if (cycle == kill_at) apply_reset(cycle);
      foreach (lines[k]) begin
        line_state line;
        longint relative;
        int frame;
        int slot_index;
        line = lines[k];
        if (cycle == line.first_read && cycle < line.cut) restart(line);
        if (cycle >= line.first_read && cycle < line.cut) begin
          relative = cycle - line.first_read;
          frame = int'(relative / FRAME_CYCLES);
          slot_index = int'(relative % FRAME_CYCLES);
          if (slot_index < 16 && (slot_index & 3) == 3) evaluate(line, frame, slot_index >> 2);
          if (slot_index == 0 && frame >= 2) refresh(line, frame, (frame - 1) % 8);
        end
      end
      while (lines.size() > 1 && lines[0].cut < cycle - 40) void'(lines.pop_front());
    endfunction

    function void take_shadow(timed_reg shadow, longint low, longint high, bit certain,
                              inout int active, inout bit active_known);
      int unsigned value;
      bit known;
      known = shadow.value(low, high, value);
      if (certain) begin
        active = int'(value);
        active_known = known;
      end else if (!(active_known && known && active == int'(value))) begin
        active_known = 0;
      end
    endfunction

    function void restart(line_state line);
      bit known;
      bit armed;
      longint low;
      longint high;
      line.restarted = 1;
      low = line.start;
      high = line.first_read;
      commit.query(low, high, known, armed);
      if (!known || armed) begin
        take_shadow(delay_shadow, low, high, known, act_delay, act_delay_known);
        take_shadow(half_min_shadow, low, high, known, act_half_min, act_half_min_known);
        take_shadow(growth_shadow, low, high, known, act_growth, act_growth_known);
        foreach (act_focus[c]) take_shadow(focus_shadow[c], low, high, known, act_focus[c], act_focus_known[c]);
        foreach (act_origin[b]) take_shadow(origin_shadow[b], low, high, known, act_origin[b], act_origin_known[b]);
        foreach (act_steer[b, c]) take_shadow(steer_shadow[b][c], low, high, known, act_steer[b][c], act_steer_known[b][c]);
        commit.clear(next_id++, low, high, known);
      end
      foreach (covered[b, c]) begin
        covered[b][c] = 0;
        weight[b][c] = 0;
        pair_known[b][c] = 1;
      end
      foreach (channel[c]) channel[c].restart(line.first_read);
    endfunction

    // Weight engine refresh of one bank, applied to the reads of frame n onward.
    function void refresh(line_state line, int frame, int bank);
      longint low;
      longint high;
      int unsigned base;
      bit base_known;
      int depth;
      low = line.slot(frame - 1, 0) - 5;
      high = line.slot(frame, 0);
      base_known = element_base.value(low, high, base);
      depth = frame - LATENCY - act_delay;
      for (int beam = 0; beam < BEAMS; beam++) begin
        for (int local_channel = 0; local_channel < BANK_CHANNELS; local_channel++) begin
          int c;
          bit pair_covered;
          int address;
          bit known;
          int unsigned point;
          c = BANK_CHANNELS * bank + local_channel;
          known = base_known && act_delay_known && act_half_min_known && act_growth_known && act_origin_known[beam];
          aperture(act_origin[beam], act_half_min, act_growth, depth, int'(base) + c, pair_covered, address);
          point = 0;
          if (pair_covered) begin
            if (!window[address].value(low, high, point)) known = 0;
          end
          covered[beam][c] = pair_covered;
          weight[beam][c] = int'(point);
          pair_known[beam][c] = known;
        end
      end
    endfunction

    // Beam sum of a frame, formed at the beam's last read slot.
    function void evaluate(line_state line, int frame, int beam);
      beam_t entry;
      bit [31:0] total;
      bit known;
      bit free;
      longint frame_start;
      int depth;
      int free_pairs;
      int late_pairs;
      int hazard_pairs;
      total = 0;
      known = act_delay_known;
      free = 0;
      frame_start = line.slot(frame, 0);
      depth = frame - LATENCY - act_delay;
      for (int c = 0; c < CHANNELS; c++) begin
        longint read_slot;
        bit hazard;
        int focus;
        int delay;
        int position;
        int index;
        int fraction;
        int beat;
        int state;
        int first;
        int second;
        int value;
        read_slot = line.slot(frame, BANK_CHANNELS * beam + (c % BANK_CHANNELS));

        // Reads in the five cycles before a restart may see the new active set and cleared
        // aperture bits, so a beam with such a read is not judged.
        hazard = (read_slot >= line.cut - 5);
        if (!act_focus_known[c] || !act_steer_known[beam][c]) begin
          known = 0;
          continue;
        end
        if (frame >= FRAME_LAST) continue;
        focus = focus_term(act_focus[c], depth);
        delay = 8 * act_delay - focus + signed12(act_steer[beam][c]);
        if (delay < 0 || delay > DELAY_MAX) continue;
        position = 8 * (frame - LATENCY) - delay;
        index = position >>> 3;
        fraction = position & 7;
        if (index < 0) continue;
        if (!pair_known[beam][c]) begin
          known = 0;
          continue;
        end
        if (!covered[beam][c]) continue;
        beat = index >> 2;
        state = channel[c].written(beat, frame_start);
        if (state == 0) begin
          underrun_pairs++;
          status[STATUS_UNDERRUN].set(next_id++, read_slot - 8, read_slot + 12, !hazard);
          if (hazard) known = 0;
          continue;
        end
        if (state == 2) begin
          status[STATUS_UNDERRUN].set(next_id++, read_slot - 8, read_slot + 12, 0);
          known = 0;
          free = 1;
          continue;
        end
        if (hazard) known = 0;
        first = sample_of(channel[c].words[beat], index & 3);
        second = sample_of(channel[c].words[beat], (index & 3) + 1);
        value = interpolate(first, second, fraction);
        total = total + 32'(value * weight[beam][c]);
      end
      entry.due = line.slot(frame, BANK_CHANNELS * beam + 3) + 7;
      entry.beam = beam;
      entry.line = line.id;
      entry.frame = frame;
      entry.local_sum = total;
      entry.known = known;
      entry.free = free;
      beams_predicted++;
      if (!known) beams_unknown++;
      if (free) beams_free++;
      if (known && total != 0) beams_signal++;
      pending.push_back(entry);
    endfunction

    // REGISTER ACCESS
    // The core takes a request between half an APB cycle and two APB cycles after the setup
    // phase, and its acknowledge needs one and a half APB cycles to reach the master as pready.
    function int took_in_reset(longint start, longint finish);
      longint low;
      longint high;
      bit all;
      bit some;
      low = start + apb_cycles / 2 + 1;
      high = finish - (3 * apb_cycles) / 2;
      if (high > start + 2 * apb_cycles) high = start + 2 * apb_cycles;
      if (high < low) high = low;
      all = 0;
      some = 0;
      foreach (reset_from[k]) begin
        if (low >= reset_from[k] && high <= reset_to[k]) all = 1;
        if (high >= reset_from[k] && low <= reset_to[k]) some = 1;
      end
      return all ? 1 : (some ? 2 : 0);
    endfunction

    function timed_reg target(reg_kind_e kind, int index);
      case (kind)
        REG_CONTROL:  return control;
        REG_BASE:     return element_base;
        REG_DELAY:    return delay_shadow;
        REG_HALF_MIN: return half_min_shadow;
        REG_GROWTH:   return growth_shadow;
        REG_FOCUS:    return focus_shadow[index];
        REG_STEER:    return steer_shadow[index / CHANNELS][index % CHANNELS];
        REG_ORIGIN:   return origin_shadow[index];
        REG_WINDOW:   return window[index];
        default:      return null;
      endcase
    endfunction

    function void apb_start(longint start, bit [11:0] address, bit write, bit [31:0] data);
      timed_reg entry;
      access_active = 1;
      access_id = next_id++;
      access_start = start;
      access_address = address;
      access_write = write;
      access_data = data;
      decode(address, access_kind, access_index);
      if (!write || access_kind == REG_NONE) return;
      if (access_kind == REG_STATUS) begin
        for (int k = 0; k < 3; k++) begin
          if (data[k]) status[k].clear(access_id, start, NEVER, 0);
        end
      end else if (access_kind == REG_COMMIT) begin
        if (data[0]) commit.set(access_id, start, NEVER, 0);
      end else begin
        entry = target(access_kind, access_index);
        entry.write(access_id, start, NEVER, stored_value(access_kind, data), 1);
      end
    endfunction

    function void settle_write(longint finish, bit refused);
      timed_reg entry;
      if (!access_write || access_kind == REG_NONE) return;
      if (access_kind == REG_STATUS) begin
        for (int k = 0; k < 3; k++) begin
          if (refused) status[k].cancel(access_id);
          else status[k].resolve(access_id, access_start, finish, 1);
        end
      end else if (access_kind == REG_COMMIT) begin
        if (refused) commit.cancel(access_id);
        else commit.resolve(access_id, access_start, finish, 1);
      end else begin
        entry = target(access_kind, access_index);
        if (refused) entry.cancel(access_id);
        else entry.close(access_id, finish, 0);
      end
    endfunction

    // Returns an empty string when the completion matches.
    function string apb_finish(longint finish, bit error, bit [31:0] data);
      int took;
      bit refused;
      string problem;
      problem = "";
      access_active = 0;
      took = took_in_reset(access_start, finish);
      if (access_kind == REG_NONE) begin
        refused = 1;
        if (!error) problem = "no pslverr for an unmapped or misaligned address";
      end else if (took == 1) begin
        refused = 1;
        if (!error) problem = "no pslverr for an access taken in core reset";
      end else if (took == 0) begin
        refused = 0;
        if (error) problem = "pslverr for a mapped access outside reset";
      end else begin
        refused = error;
      end
      settle_write(finish, refused);
      if (access_write) return problem;
      if (refused) begin
        if (data != 0) problem = $sformatf("refused read gave %h, not 0", data);
        return problem;
      end
      if (problem != "") return problem;
      return check_read(finish, data);
    endfunction

    function string check_read(longint finish, bit [31:0] data);
      bit known;
      bit value;
      bit [31:0] expect_mask;
      bit [31:0] expect_value;
      timed_reg entry;
      int unsigned candidates[$];
      bit any;
      expect_mask = 32'hFFFF_FFFF;
      expect_value = 0;
      if (access_kind == REG_STATUS || access_kind == REG_COMMIT) begin
        for (int k = 0; k < 3; k++) begin
          if (access_kind == REG_STATUS) status[k].query(access_start, finish, known, value);
          else if (k == 0) commit.query(access_start, finish, known, value);
          else begin
            known = 1;
            value = 0;
          end
          expect_value[k] = value;
          expect_mask[k] = known;
        end
        if ((data & expect_mask) != (expect_value & expect_mask)) begin
          return $sformatf("read %h gave %h, expected %h under mask %h", access_address, data, expect_value, expect_mask);
        end
        return "";
      end
      entry = target(access_kind, access_index);
      entry.query(access_start, finish, candidates, any);
      if (any) return "";
      foreach (candidates[k]) begin
        if (read_form(access_kind, candidates[k]) == data) return "";
      end
      return $sformatf("read %h gave %h, expected %h%s", access_address, data,
                       read_form(access_kind, candidates[candidates.size() - 1]),
                       (candidates.size() > 1) ? " or an older value" : "");
    endfunction

    // An APB reset dropped the access: its write may or may not reach the core.
    function void apb_abort(longint cycle);
      timed_reg entry;
      if (!access_active) return;
      access_active = 0;
      if (!access_write || access_kind == REG_NONE) return;
      if (access_kind == REG_STATUS) begin
        for (int k = 0; k < 3; k++) status[k].resolve(access_id, access_start, cycle + 200, 0);
      end else if (access_kind == REG_COMMIT) begin
        commit.resolve(access_id, access_start, cycle + 200, 0);
      end else begin
        entry = target(access_kind, access_index);
        entry.close(access_id, cycle + 200, 1);
      end
    endfunction

    function bit status_now(int which, output bit value);
      bit known;
      status[which].query(now, now, known, value);
      return known;
    endfunction
  endclass

endpackage
