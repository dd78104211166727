// ILION-SED reference model

package sed_model;

  localparam int LANES = 8;
  localparam int ANGLE_COUNTS = 1 << 20;
  localparam int ANGLE_MASK = ANGLE_COUNTS - 1;
  localparam int SUM_LIMIT = (1 << 20) - 1;
  localparam int RING_RECORDS = 1024;
  localparam int WINDOW_PROMISE = 6;
  localparam int SEAM_ENTRIES = 4;

  // register values as one column sees them
  typedef struct packed {
    logic [15:0] threshold;
    logic [15:0] tolerance;
    logic [29:0] coefficients;
    logic [3:0]  filter_shift;
    logic [3:0]  size_shift;
  } model_settings_t;

  localparam model_settings_t RESET_SETTINGS = '{
    threshold:    16'h0400,
    tolerance:    16'h0040,
    coefficients: 30'h0229EDFF,
    filter_shift: 4'd8,
    size_shift:   4'd4
  };

  typedef struct {
    bit              valid;
    bit [95:0]       data;
    bit [19:0]       angle;
    bit              revolution;
    bit              ignored;
    model_settings_t settings;
  } model_column_t;

  typedef struct {
    int        column;
    bit [2:0]  lane;
    bit [15:0] amplitude;
    bit [19:0] angle;
  } model_candidate_t;

  typedef struct {
    bit [19:0] angle;
    bit [2:0]  lane;
    bit [15:0] peak;
    bit [19:0] sum;
    bit [3:0]  count;
  } model_record_t;

  typedef struct {
    model_record_t record;
    bit [3:0]      size_shift;
  } model_close_t;

  // Take the angle difference modulo one revolution into -2^19 .. 2^19-1
  function automatic int angle_difference(bit [19:0] a, bit [19:0] b);
    int d;
    d = (int'(a) - int'(b)) & ANGLE_MASK;
    if (d >= ANGLE_COUNTS / 2) begin
      d = d - ANGLE_COUNTS;
    end
    return d;
  endfunction

  function automatic int coefficient(model_settings_t settings, int j);
    return int'(settings.coefficients[6*j +: 6]);
  endfunction

  // Build an event word from a closing record
  function automatic bit [63:0] event_word(model_record_t record, bit [15:0] size_code);
    return {size_code, record.peak, 4'b0000, record.count, 1'b0, record.lane, record.angle};
  endfunction

  function automatic int size_index(model_record_t record, bit [3:0] size_shift);
    int index;
    index = int'(record.sum) >> size_shift;
    if (index > 255) begin
      index = 255;
    end
    return index;
  endfunction

  function automatic string describe_event(bit [63:0] word);
    string text;
    text = $sformatf("angle %0d lane %0d count %0d peak %0d size 0x%04h", word[19:0], word[22:20], word[27:24],
                     word[47:32], word[63:48]);
    if (word[23] || word[31:28] != 0) begin
      text = {text, " with reserved bits set"};
    end
    return text;
  endfunction

  class sed_reference;

    int taps = 5;
    bit verbose = 0;
    bit [15:0] size_table [256];

    // columns of the running segment, since the last core reset
    model_column_t columns [$];

    // front end results of the last segment
    int unsigned corrected [];
    int unsigned filtered [];
    bit [19:0] column_angle [];
    model_candidate_t candidates [$];

    // merge state
    bit started;
    int tolerance;
    bit [3:0] size_shift;
    model_record_t previous [$];
    model_record_t extended [$];
    bit is_extended [$];
    model_record_t fresh [$];
    int revolution;

    // results
    model_close_t closes [$];
    model_close_t possible_closes [$];
    model_close_t early_closes [$];
    int promise_misses;
    string promise_report;
    int worst_window;
    int worst_seam;
    int seam_excess;
    int worst_ring;
    int early_ring;
    int records_total;
    int candidates_total;
    int candidates_dropped;
    int strobes_accepted;
    int shared_total;

    // candidates that the block dropped with its new-record queue full, by index into candidates
    bit dropped [int];
    int candidates_lost;

    // column of the candidate on offer, and the last column that matched each previous record
    int offer_column = -1;
    int match_column [$];

    // Previous records that the block lost to a full window, kept out of matching in one revolution. The
    // specification lets such a record miss matches, so a bench step may ask for this outcome as well.
    bit withheld [longint];

    function new();
      clear();
      foreach (size_table[i]) begin
        size_table[i] = 16'h0000;
      end
    endfunction

    function void clear();
      columns.delete();
      closes.delete();
      possible_closes.delete();
      early_closes.delete();
      dropped.delete();
      withheld.delete();
      reset_merge();
    endfunction

    function longint withheld_key(int at_revolution, bit [2:0] lane, bit [19:0] angle);
      return (longint'(at_revolution) * LANES + lane) * ANGLE_COUNTS + angle;
    endfunction

    // Keep a previous record out of matching in one revolution
    function void withhold(int at_revolution, bit [2:0] lane, bit [19:0] angle);
      withheld[withheld_key(at_revolution, lane, angle)] = 1'b1;
    endfunction

    function void reset_merge();
      started = 0;
      tolerance = 0;
      size_shift = 0;
      previous.delete();
      extended.delete();
      is_extended.delete();
      fresh.delete();
    endfunction

    function void add_column(bit valid, bit [95:0] data, bit [19:0] angle, bit revolution_flag,
                             bit ignored, model_settings_t settings);
      model_column_t column;
      column.valid = valid;
      column.data = data;
      column.angle = angle;
      column.revolution = revolution_flag;
      column.ignored = ignored;
      column.settings = settings;
      columns.push_back(column);
    endfunction

    // Run the front end over the segment
    function void front_end();
      int length;
      int accumulator [LANES];
      bit [19:0] last_angle;
      model_settings_t settings;
      model_settings_t column_settings [];
      int k;

      length = columns.size();
      k = (taps - 1) / 2;
      corrected = new[length * LANES];
      filtered = new[length * LANES];
      column_angle = new[length];
      column_settings = new[length];
      candidates.delete();

      // baseline and correction
      foreach (accumulator[n]) begin
        accumulator[n] = 0;
      end
      last_angle = '0;
      settings = RESET_SETTINGS;
      for (int t = 0; t < length; t++) begin
        if (columns[t].valid && columns[t].revolution) begin
          settings = columns[t].settings;
        end
        column_settings[t] = settings;
        if (columns[t].valid) begin
          last_angle = columns[t].angle;
        end
        column_angle[t] = last_angle;
        for (int n = 0; n < LANES; n++) begin
          int x;
          int b;
          x = int'(columns[t].data[12*n +: 12]);
          b = accumulator[n] >> 6;
          if (columns[t].valid) begin
            corrected[t*LANES + n] = (x > b) ? x - b : 0;
            accumulator[n] = accumulator[n] + x - b;
          end else begin
            corrected[t*LANES + n] = 0;
          end
        end
      end

      // matched filter
      for (int t = 0; t < length; t++) begin
        for (int n = 0; n < LANES; n++) begin
          longint raw;
          longint rounded;
          int shift;
          raw = 0;
          for (int j = -k; j <= k; j++) begin
            if (t + j >= 0 && t + j < length) begin
              raw += longint'(coefficient(column_settings[t], (j < 0) ? -j : j)) * corrected[(t+j)*LANES + n];
            end
          end
          shift = int'(column_settings[t].filter_shift);
          rounded = (shift > 0) ? (raw + (longint'(1) << (shift - 1))) >> shift : raw;
          filtered[t*LANES + n] = (rounded > 65535) ? 65535 : int'(rounded);
        end
      end

      // peak rule in column then lane order
      for (int t = 0; t < length; t++) begin
        for (int n = 0; n < LANES; n++) begin
          int unsigned value;
          bit peak;
          value = filtered[t*LANES + n];
          peak = value > column_settings[t].threshold;
          for (int u = t - 1; u <= t + 1; u++) begin
            for (int m = n - 1; m <= n + 1; m++) begin
              int unsigned other;
              if (m < 0 || m >= LANES || (m == n && u == t)) begin
                continue;
              end
              other = (u >= 0 && u < length) ? filtered[u*LANES + m] : 0;
              if (u < t || (u == t && m < n)) begin
                peak &= value > other;
              end else begin
                peak &= value >= other;
              end
            end
          end
          if (peak) begin
            model_candidate_t candidate;
            candidate.column = t;
            candidate.lane = n[2:0];
            candidate.amplitude = value[15:0];
            candidate.angle = column_angle[t];
            candidates.push_back(candidate);
          end
        end
      end
    endfunction

    // Start a revolution with its tolerance and size shift
    function void begin_revolution(int revolution_tolerance, bit [3:0] revolution_size_shift);
      tolerance = revolution_tolerance;
      size_shift = revolution_size_shift;
      extended = previous;
      is_extended.delete();
      foreach (previous[i]) begin
        is_extended.push_back(1'b0);
      end
      fresh.delete();
      match_column.delete();
      foreach (previous[i]) begin
        match_column.push_back(-1);
      end
      revolution++;
      check_promise();
    endfunction

    // Match one candidate against the previous list
    function void offer(bit [19:0] angle, bit [2:0] lane, bit [15:0] amplitude);
      int best;
      int best_difference;
      best = -1;
      best_difference = 0;
      candidates_total++;
      foreach (previous[i]) begin
        int lane_step;
        int d;
        lane_step = int'(previous[i].lane) - int'(lane);
        if (lane_step < 3 || lane_step > 5) begin
          continue;
        end
        if (withheld.exists(withheld_key(revolution, previous[i].lane, previous[i].angle))) begin
          continue;
        end
        d = angle_difference(angle, previous[i].angle);
        if (d < -tolerance || d > tolerance) begin
          continue;
        end
        if (best < 0 || d > best_difference) begin
          best = i;
          best_difference = d;
        end
      end
      if (best >= 0) begin
        model_record_t record;
        record = extended[best];
        if (offer_column >= 0 && match_column[best] == offer_column) begin
          shared_total++;
        end
        match_column[best] = offer_column;
        if (!is_extended[best]) begin
          record.count = (record.count == 4'd15) ? 4'd15 : record.count + 4'd1;
          is_extended[best] = 1'b1;
        end
        if (amplitude > record.peak) begin
          record.peak = amplitude;
        end
        record.sum = (int'(record.sum) + int'(amplitude) > SUM_LIMIT) ? 20'(SUM_LIMIT) : record.sum + 20'(amplitude);
        record.lane = lane;
        extended[best] = record;
      end else begin
        model_record_t record;
        record.angle = angle;
        record.lane = lane;
        record.peak = amplitude;
        record.sum = 20'(amplitude);
        record.count = 4'd1;
        fresh.push_back(record);
      end
    endfunction

    // Close the unmatched records and order the current list
    function void end_revolution();
      model_record_t current [$];
      model_close_t close;
      foreach (previous[i]) begin
        if (is_extended[i]) begin
          current.push_back(extended[i]);
        end else begin
          close.record = previous[i];
          close.size_shift = size_shift;
          closes.push_back(close);
        end
      end
      foreach (fresh[i]) begin
        current.push_back(fresh[i]);
      end

      // stable insertion sort by angle
      for (int i = 1; i < current.size(); i++) begin
        model_record_t record;
        int j;
        record = current[i];
        j = i - 1;
        while (j >= 0 && current[j].angle > record.angle) begin
          current[j+1] = current[j];
          j--;
        end
        current[j+1] = record;
      end

      records_total += current.size();
      if (verbose) begin
        $display("model: revolution %0d previous %0d extended %0d new %0d closed %0d", revolution,
                 previous.size(), current.size() - fresh.size(), fresh.size(), previous.size() - (current.size() - fresh.size()));
      end
      previous = current;
      classify();
    endfunction

    // Count seam and ring records of the list just written
    int seam_head;
    int seam_tail;
    bit is_seam [$];

    function void classify();
      int ring;
      seam_head = 0;
      seam_tail = 0;
      ring = 0;
      is_seam.delete();
      foreach (previous[i]) begin
        bit head;
        bit tail;
        head = int'(previous[i].angle) <= tolerance;
        tail = int'(previous[i].angle) >= ANGLE_COUNTS - tolerance;
        seam_head += head;
        seam_tail += tail && !head;
        is_seam.push_back(head || tail);
        ring += !(head || tail);
        early_ring += !(head || tail) && previous[i].lane < 3;
      end
      seam_excess += (seam_head > SEAM_ENTRIES) ? seam_head - SEAM_ENTRIES : 0;
      seam_excess += (seam_tail > SEAM_ENTRIES) ? seam_tail - SEAM_ENTRIES : 0;
      if (seam_head > worst_seam) worst_seam = seam_head;
      if (seam_tail > worst_seam) worst_seam = seam_tail;
      if (ring > worst_ring) worst_ring = ring;
      if (seam_head > SEAM_ENTRIES || seam_tail > SEAM_ENTRIES) begin
        promise_misses++;
        promise_report = {promise_report, $sformatf(" revolution %0d seam %0d/%0d;", revolution, seam_head, seam_tail)};
      end
      // Records of lanes 0 to 2 count here too, since they take ring space whenever the close queue is full.
      if (ring > RING_RECORDS) begin
        promise_misses++;
        promise_report = {promise_report, $sformatf(" revolution %0d ring %0d;", revolution, ring)};
      end
    endfunction

    // Find the densest closed stretch of 2T among window records
    function void check_promise();
      int angles [$];
      int most;
      foreach (previous[i]) begin
        if (previous[i].lane >= 3 && !(i < is_seam.size() && is_seam[i])) begin
          angles.push_back(int'(previous[i].angle));
        end
      end
      most = 0;
      for (int i = 0, j = 0; i < angles.size(); i++) begin
        while (angles[i] - angles[j] > 2 * tolerance) begin
          j++;
        end
        if (i - j + 1 > most) begin
          most = i - j + 1;
        end
      end
      if (most > worst_window) worst_window = most;
      if (most > WINDOW_PROMISE) begin
        promise_misses++;
        promise_report = {promise_report, $sformatf(" revolution %0d window %0d;", revolution, most)};
      end
    endfunction

    // Run the merge over the candidates of the segment
    function void merge();
      int next;
      reset_merge();
      is_seam.delete();
      next = 0;
      for (int t = 0; t < columns.size(); t++) begin
        model_settings_t settings;
        bit strobe;
        strobe = columns[t].valid && columns[t].revolution && !columns[t].ignored;
        if (strobe) begin
          settings = columns[t].settings;
          if (started) begin
            end_revolution();
          end
          started = 1'b1;
          strobes_accepted++;
          begin_revolution(int'(settings.tolerance), settings.size_shift);
        end
        while (next < candidates.size() && candidates[next].column == t) begin
          if (started && dropped.exists(next)) begin
            candidates_lost++;
          end else if (started) begin
            offer_column = candidates[next].column;
            offer(candidates[next].angle, candidates[next].lane, candidates[next].amplitude);
          end else begin
            candidates_dropped++;
          end
          next++;
        end
      end
    endfunction

    // Run the whole segment again from the core reset
    function void evaluate();
      closes.delete();
      promise_misses = 0;
      promise_report = "";
      worst_window = 0;
      worst_seam = 0;
      seam_excess = 0;
      worst_ring = 0;
      early_ring = 0;
      records_total = 0;
      candidates_total = 0;
      candidates_dropped = 0;
      candidates_lost = 0;
      strobes_accepted = 0;
      shared_total = 0;
      revolution = 0;
      front_end();
      merge();
    endfunction

    function int open_records();
      return previous.size() + fresh.size();
    endfunction

    // Collect the records that may close before a core reset cuts the segment
    function void cut(int reported);
      model_close_t close;
      evaluate();
      possible_closes.delete();
      for (int i = reported; i < closes.size(); i++) begin
        possible_closes.push_back(closes[i]);
      end
      foreach (previous[i]) begin
        if (started && !is_extended[i]) begin
          close.record = previous[i];
          close.size_shift = size_shift;
          possible_closes.push_back(close);
        end
      end

      // records of lanes 0 to 2, which may close as they are written
      early_closes.delete();
      foreach (previous[i]) begin
        if (started && is_extended[i] && extended[i].lane < 3) begin
          close.record = extended[i];
          close.size_shift = size_shift;
          early_closes.push_back(close);
        end
      end
      foreach (fresh[i]) begin
        if (fresh[i].lane < 3) begin
          close.record = fresh[i];
          close.size_shift = size_shift;
          early_closes.push_back(close);
        end
      end
      columns.delete();
    endfunction

    function bit [63:0] close_word(model_close_t close);
      return event_word(close.record, size_table[size_index(close.record, close.size_shift)]);
    endfunction

  endclass

endpackage
