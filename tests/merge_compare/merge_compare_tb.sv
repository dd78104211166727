// Released and working ring merge side by side

`timescale 1ns/1ps

module merge_compare_tb;

  import sed_pkg::*;

  localparam int REVOLUTION = 1 << 20;
  localparam settings_t SETTINGS_RESET = {30'h0229EDFF, 4'd8, 16'h0400, 20'h00040, 4'd4};

  // The capture copies the settings from the port register of a strobe column, which at five
  // taps is eight cycles before the strobe reaches the merge.
  localparam int SETTINGS_LEAD = 8;

  int seed = 1;
  int cycles = 100000;
  int cycle = 0;
  bit failed = 1'b0;

  logic        clk = 1'b0;
  logic        reset_n = 1'b0;
  logic [3:0]  candidate_valid = '0;
  logic [11:0] candidate_lane = '0;
  logic [63:0] candidate_amplitude = '0;
  logic [19:0] candidate_angle = '0;
  logic        candidate_strobe = 1'b0;
  settings_t   column_settings = SETTINGS_RESET;
  logic        close_ready = 1'b1;

  // outputs, the released merge at index 0 and the working merge at index 1
  logic [1:0][1:0]  close_valid;
  record_t [1:0]    close_record_0;
  record_t [1:0]    close_record_1;
  logic [1:0][1:0]  close_dropped;
  logic [1:0][15:0] candidate_lost;
  logic [1:0][15:0] window_lost;
  logic [1:0][15:0] seam_lost;
  logic [1:0][15:0] ring_lost;
  logic [1:0][15:0] strobe_ignored;

  released_sed_ring_merge u_released (
    .clk                 (clk),
    .reset_n             (reset_n),
    .scan_en             (1'b0),
    .candidate_valid     (candidate_valid),
    .candidate_lane      (candidate_lane),
    .candidate_amplitude (candidate_amplitude),
    .candidate_angle     (candidate_angle),
    .candidate_strobe    (candidate_strobe),
    .column_settings     (column_settings),
    .close_valid         (close_valid[0]),
    .close_record_0      (close_record_0[0]),
    .close_record_1      (close_record_1[0]),
    .close_ready         (close_ready),
    .close_dropped       (close_dropped[0]),
    .candidate_lost      (candidate_lost[0]),
    .window_lost         (window_lost[0]),
    .seam_lost           (seam_lost[0]),
    .ring_lost           (ring_lost[0]),
    .strobe_ignored      (strobe_ignored[0])
  );

  sed_ring_merge u_working (
    .clk                 (clk),
    .reset_n             (reset_n),
    .scan_en             (1'b0),
    .candidate_valid     (candidate_valid),
    .candidate_lane      (candidate_lane),
    .candidate_amplitude (candidate_amplitude),
    .candidate_angle     (candidate_angle),
    .candidate_strobe    (candidate_strobe),
    .column_settings     (column_settings),
    .close_valid         (close_valid[1]),
    .close_record_0      (close_record_0[1]),
    .close_record_1      (close_record_1[1]),
    .close_ready         (close_ready),
    .close_dropped       (close_dropped[1]),
    .candidate_lost      (candidate_lost[1]),
    .window_lost         (window_lost[1]),
    .seam_lost           (seam_lost[1]),
    .ring_lost           (ring_lost[1]),
    .strobe_ignored      (strobe_ignored[1])
  );

  initial begin
    forever begin
      #5;
      clk = ~clk;
    end
  end

  // Compare every output in every cycle
  task automatic check(string name, logic [63:0] released, logic [63:0] working);
    if (!failed && released !== working) begin
      $display("FAIL: seed %0d cycle %0d: %s differs, released %0h, working %0h", seed, cycle, name, released, working);
      failed = 1'b1;
      $finish;
    end
  endtask

  // The two merges count a record lost to the window under different rules and at different
  // times (the working one as the record leaves the read-ahead), so their WINDOW_LOST counts are
  // only reported here. The bench's directed window cases judge the working count.
  int window_lost_ahead;
  int window_lost_behind;

  task automatic note_window_lost();
    int difference;
    difference = int'(window_lost[1]) - int'(window_lost[0]);
    if (difference > window_lost_ahead) window_lost_ahead = difference;
    if (-difference > window_lost_behind) window_lost_behind = -difference;
  endtask

  task automatic compare_outputs();
    check("close_valid", 64'(close_valid[0]), 64'(close_valid[1]));
    check("close_record_0", close_record_0[0], close_record_0[1]);
    check("close_record_1", close_record_1[0], close_record_1[1]);
    check("close_dropped", 64'(close_dropped[0]), 64'(close_dropped[1]));
    check("candidate_lost", 64'(candidate_lost[0]), 64'(candidate_lost[1]));
    note_window_lost();
    check("seam_lost", 64'(seam_lost[0]), 64'(seam_lost[1]));
    check("ring_lost", 64'(ring_lost[0]), 64'(ring_lost[1]));
    check("strobe_ignored", 64'(strobe_ignored[0]), 64'(strobe_ignored[1]));
  endtask

  // settings of one stretch between resets
  int pitch;
  int density_percent;
  int blank_percent;
  int early_odds;
  int tolerance_style;
  int stall_style;
  int stall_percent;
  int stall_odds;
  int stall_length;
  int tolerance;

  string stall_names [3] = '{"none", "random", "bursts"};
  string tolerance_names [3] = '{"fixed", "drawn at every strobe", "drawn at one strobe in five"};

  // A defect is a cluster on the wafer, seen once per revolution at its angle. Its track moves
  // in by about half the anode array every revolution, which is four lanes.
  typedef struct {
    int id;
    int angle;
    int lane;
    int record_lane;  // lane of its last peak in the revolution before, -1 for none
    int width;
    int amplitude;
    int revolutions;
    bit twin;
  } defect_t;

  // the later columns of a defect that spans several
  typedef struct {
    int id;
    int lane;
    int record_lane;
    int amplitude;
    int left;
  } trail_t;

  typedef struct {
    logic [3:0]  valid;
    logic [11:0] lane;
    logic [63:0] amplitude;
    logic [19:0] angle;
    logic        strobe;
    logic [15:0] tolerance;
  } column_t;

  defect_t    defects [$];
  trail_t     trails [$];
  column_t    planned [$];
  int         next_defect;
  int         next_id;
  int         last_lane [int];
  int         angle;
  int         lead_columns;
  int         drain_strobe;
  int         stall_left;
  logic [7:0] previous_mask;

  // Draw a tolerance, a third of them past the one pitch that the window covers at full density
  function automatic int draw_tolerance();
    int pick;
    int value;
    pick = $urandom_range(99);
    if (pick < 15) value = $urandom_range(pitch / 4);
    else if (pick < 65) value = pitch / 4 + $urandom_range(pitch * 3 / 4);
    else if (pick < 85) value = pitch + $urandom_range(pitch);
    else value = 2 * pitch + $urandom_range(2 * pitch);
    return (value > 65535) ? 65535 : value;
  endfunction

  function automatic int wrap(int value);
    return ((value % REVOLUTION) + REVOLUTION) % REVOLUTION;
  endfunction

  function automatic int jitter();
    int pick;
    pick = $urandom_range(99);
    if (pick < 70) return $urandom_range(pitch / 4) - pitch / 8;
    if (pick < 90) return $urandom_range(2 * pitch) - pitch;
    return $urandom_range(8 * pitch) - 4 * pitch;
  endfunction

  // Move the clusters to the next revolution and open new ones up to the density
  function automatic void start_revolution();
    defect_t kept [$];
    int target;
    int fresh;
    foreach (defects[i]) begin
      defect_t defect;
      int pick;
      defect = defects[i];
      if (defect.revolutions <= 1) continue;
      defect.record_lane = last_lane.exists(defect.id) ? last_lane[defect.id] : -1;
      pick = $urandom_range(99);
      defect.lane = (defect.record_lane >= 0) ? defect.record_lane : defect.lane;
      defect.lane -= (pick < 40) ? 4 : (pick < 70) ? 3 : 5;
      if (defect.lane < 0) continue;
      defect.revolutions--;
      defect.angle = wrap(defect.angle + jitter());
      kept.push_back(defect);
    end
    // Count about two records for each cluster, one for each of its first peaks
    target = density_percent * (REVOLUTION / pitch) / 200;
    fresh = (target > kept.size()) ? target - kept.size() : 0;
    fresh = fresh * (75 + $urandom_range(50)) / 100;
    for (int n = 0; n < fresh; n++) begin
      defect_t defect;
      int pick;
      defect.id = next_id++;
      defect.record_lane = -1;
      pick = $urandom_range(99);
      if (pick < 5) defect.angle = $urandom_range(3 * pitch);
      else if (pick < 10) defect.angle = REVOLUTION - 1 - $urandom_range(3 * pitch);
      else defect.angle = $urandom_range(REVOLUTION - 1);
      defect.lane = ($urandom_range(99) < 15) ? $urandom_range(2) : 3 + $urandom_range(4);
      pick = $urandom_range(99);
      defect.width = (pick < 35) ? 1 : (pick < 75) ? 2 : 3;
      defect.amplitude = ($urandom_range(99) < 10) ? 60000 + $urandom_range(5535) : 200 + $urandom_range(20000);
      defect.revolutions = 1 + $urandom_range(3);
      defect.twin = $urandom_range(99) < 15;
      kept.push_back(defect);
    end
    kept.sort() with (item.angle);
    defects = kept;
    next_defect = 0;
    last_lane.delete();
  endfunction

  // Move a trail two lanes, mostly to a lane that still reaches the record of its cluster
  function automatic int trail_lane(int lane, int record_lane);
    bit down;
    bit up;
    down = record_lane >= 0 && lane >= 2 && record_lane - lane + 2 inside {[3:5]};
    up = record_lane >= 0 && lane <= 5 && record_lane - lane - 2 inside {[3:5]};
    if (down && !up && $urandom_range(4) != 0) return lane - 2;
    if (up && !down && $urandom_range(4) != 0) return lane + 2;
    lane += ($urandom_range(1) == 0) ? -2 : 2;
    if (lane < 0) lane += 4;
    if (lane > 7) lane -= 4;
    return lane;
  endfunction

  function automatic int peak_amplitude(int amplitude);
    if (amplitude >= 60000) return 60000 + $urandom_range(5535);
    return amplitude / 2 + $urandom_range(amplitude);
  endfunction

  // Plan one column: its angle, a strobe, and the peaks of the clusters that it reaches. The
  // peaks keep the peak rule, so no two share or touch a lane in one column or in two columns
  // in a row, and they fill the slots in lane order.
  function automatic void plan_column();
    column_t    column;
    int         step;
    bit         strobe;
    int         wish_lane [$];
    int         wish_amplitude [$];
    int         wish_id [$];
    logic [7:0] mask;
    int         amplitude [8];
    int         slot;

    step = ($urandom_range(99) < blank_percent) ? 0 : pitch - pitch / 8 + $urandom_range(pitch / 4);
    strobe = 1'b0;
    if (drain_strobe > 0) drain_strobe--;
    if (lead_columns > 0) begin
      if (lead_columns > 1 || step != 0) lead_columns--;
      strobe = lead_columns == 0;
      angle = strobe ? $urandom_range(pitch) : wrap(angle + step);
    end else if (step != 0 && angle + step >= REVOLUTION) begin
      strobe = 1'b1;
      angle = angle + step - REVOLUTION;
    end else if (step != 0 && (drain_strobe == 0 || $urandom_range(early_odds) == 0)) begin
      strobe = 1'b1;
      angle = $urandom_range(pitch);
    end else begin
      angle += step;
    end

    if (strobe) begin
      start_revolution();
      if (tolerance_style == 1 || (tolerance_style == 2 && $urandom_range(4) == 0)) begin
        tolerance = draw_tolerance();
      end
      for (int k = 0; k < SETTINGS_LEAD && k < planned.size(); k++) begin
        planned[planned.size() - 1 - k].tolerance = 16'(tolerance);
      end
      drain_strobe = ($urandom_range(99) < 15) ? 1 + $urandom_range(70) : -1;
    end

    // Gather the peaks that the column would like to hold
    if (next_defect < 0) begin
      if ($urandom_range(99) < 30) begin
        wish_lane.push_back($urandom_range(7));
        wish_amplitude.push_back(1 + $urandom_range(65534));
        wish_id.push_back(-1);
      end
    end else if (step != 0 || strobe) begin
      trail_t still [$];
      foreach (trails[i]) begin
        trail_t trail;
        trail = trails[i];
        trail.lane = trail_lane(trail.lane, trail.record_lane);
        wish_lane.push_back(trail.lane);
        wish_amplitude.push_back(peak_amplitude(trail.amplitude));
        wish_id.push_back(trail.id);
        trail.left--;
        if (trail.left > 0) still.push_back(trail);
      end
      trails = still;
      while (next_defect < defects.size() && defects[next_defect].angle <= angle) begin
        defect_t defect;
        defect = defects[next_defect];
        wish_lane.push_back(defect.lane);
        wish_amplitude.push_back(peak_amplitude(defect.amplitude));
        wish_id.push_back(defect.id);
        if (defect.twin && defect.lane <= 5) begin
          wish_lane.push_back(defect.lane + 2);
          wish_amplitude.push_back(peak_amplitude(defect.amplitude));
          wish_id.push_back(defect.id);
        end
        if (defect.width > 1) begin
          trails.push_back('{defect.id, defect.lane, defect.record_lane, defect.amplitude, defect.width - 1});
        end
        next_defect++;
      end
    end else if ($urandom_range(99) < 3) begin
      wish_lane.push_back($urandom_range(7));
      wish_amplitude.push_back(200 + $urandom_range(20000));
      wish_id.push_back(-1);
    end

    // Keep the peaks that no earlier one touches, and fill the slots in lane order
    mask = '0;
    foreach (wish_lane[i]) begin
      logic [9:0] taken;
      int         lane;
      lane = wish_lane[i];
      taken = {1'b0, mask | previous_mask, 1'b0};
      if (taken[lane +: 3] == 3'b000) begin
        mask[lane] = 1'b1;
        amplitude[lane] = wish_amplitude[i] > 65535 ? 65535 : wish_amplitude[i];
        if (wish_id[i] >= 0) last_lane[wish_id[i]] = lane;
      end
    end
    column.valid = '0;
    column.lane = '0;
    column.amplitude = '0;
    slot = 0;
    for (int lane = 0; lane < 8; lane++) begin
      if (mask[lane]) begin
        column.valid[slot] = 1'b1;
        column.lane[3*slot +: 3] = 3'(lane);
        column.amplitude[16*slot +: 16] = 16'(amplitude[lane]);
        slot++;
      end
    end
    previous_mask = mask;
    column.angle = 20'(angle);
    column.strobe = strobe;
    column.tolerance = planned.size() > 0 ? planned[planned.size() - 1].tolerance : 16'(SETTINGS_RESET.tolerance);
    if (strobe) column.tolerance = 16'(tolerance);
    planned.push_back(column);
  endfunction

  // Pick the settings of one stretch between resets
  function automatic void start_stretch();
    int pick;
    pitch = 1800 + $urandom_range(6200);
    pick = $urandom_range(99);
    if (pick < 25) density_percent = 2 + $urandom_range(28);
    else if (pick < 65) density_percent = 30 + $urandom_range(90);
    else if (pick < 90) density_percent = 120 + $urandom_range(80);
    else density_percent = 200 + $urandom_range(60);

    // Overfill some rings with a finer pitch
    if (density_percent >= 200 && $urandom_range(1) == 0) pitch = 700 + $urandom_range(200);

    blank_percent = ($urandom_range(1) == 0) ? 0 : $urandom_range(15);
    early_odds = 4 * REVOLUTION / pitch;
    tolerance_style = $urandom_range(2);
    tolerance = draw_tolerance();
    pick = $urandom_range(99);
    stall_style = (pick < 20) ? 0 : (pick < 60) ? 1 : 2;
    stall_percent = 5 + $urandom_range(45);
    stall_odds = 20 + $urandom_range(180);
    stall_length = 5 + $urandom_range(295);

    // Stop the close port in bursts while a ring overfills, so that closed records find the ring full
    if (pitch < 900) stall_style = 2;
    defects.delete();
    trails.delete();
    planned.delete();
    last_lane.delete();
    angle = $urandom_range(REVOLUTION - 1);
    lead_columns = 1 + $urandom_range(20);
    next_defect = -1;
    drain_strobe = -1;
    stall_left = 0;
    previous_mask = '0;
  endfunction

  function automatic logic next_close_ready();
    case (stall_style)
      0: return 1'b1;
      1: return $urandom_range(99) >= stall_percent;
      default: begin
        if (stall_left > 0) begin
          stall_left--;
          return 1'b0;
        end
        if ($urandom_range(stall_odds) == 0) begin
          stall_left = $urandom_range(stall_length);
          return 1'b0;
        end
        return 1'b1;
      end
    endcase
  endfunction

  // what was exercised
  int resets = 0;
  int strobes = 0;
  int candidates = 0;
  int closes = 0;
  int stalled = 0;
  int window_updates = 0;
  int seam_updates = 0;
  int landing = 0;
  int late = 0;
  int landing_and_late = 0;
  int lost [5] = '{0, 0, 0, 0, 0};
  int working_window_lost = 0;
  int dropped = 0;

  // Count retirements in one bank: those with an update landing at the retiring edge, those
  // with an update still in the reduction, and those with both. The probes read the released
  // merge, whose names never change, so the working merge can rename its own freely.
  task automatic count_retirements(logic [1:0] retire, logic [1:0] from_window, logic [1:0][7:0] select,
                                   logic [7:0] apply, logic [7:0] pending);
    for (int i = 0; i < 2; i++) begin
      logic now;
      logic after;
      now = retire[i] & from_window[i] & |(apply & select[i]);
      after = retire[i] & from_window[i] & |(pending & select[i]);
      landing += int'(now);
      late += int'(after);
      landing_and_late += int'(now & after);
    end
  endtask

  // Count the events of the coming edge, with its inputs settled
  task automatic count_events();
    count_retirements(u_released.g_bank[0].u_bank.retire, u_released.g_bank[0].u_bank.retire_from_window,
                      u_released.g_bank[0].u_bank.slot_select, u_released.g_bank[0].u_bank.apply,
                      u_released.g_bank[0].u_bank.pending);
    count_retirements(u_released.g_bank[1].u_bank.retire, u_released.g_bank[1].u_bank.retire_from_window,
                      u_released.g_bank[1].u_bank.slot_select, u_released.g_bank[1].u_bank.apply,
                      u_released.g_bank[1].u_bank.pending);
    window_updates += $countones(u_released.bank_update_enable);
    seam_updates += $countones(u_released.seam_update_enable);
    closes += $countones(close_valid[0] & {2{close_ready}});
    stalled += int'(close_valid[0] != 2'b00 && !close_ready);
    dropped += $countones(close_dropped[0]);
  endtask

  // Add up the loss counters before they are reset
  function automatic void keep_losses();
    lost[0] += candidate_lost[0];
    lost[1] += window_lost[0];
    working_window_lost += window_lost[1];
    lost[2] += seam_lost[0];
    lost[3] += ring_lost[0];
    lost[4] += strobe_ignored[0];
  endfunction

  task automatic drive_column();
    column_t column;
    column = planned.pop_front();
    candidate_valid = column.valid;
    candidate_lane = column.lane;
    candidate_amplitude = column.amplitude;
    candidate_angle = column.angle;
    candidate_strobe = column.strobe;
    column_settings = SETTINGS_RESET;
    column_settings.tolerance = 20'(column.tolerance);
    strobes += int'(column.strobe);
    candidates += $countones(column.valid);
  endtask

  initial begin
    int stretch;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cycles=%d", cycles));
    void'($urandom(seed));
    $display("compare: seed %0d, %0d cycles", seed, cycles);

    stretch = 0;
    while (cycle < cycles && !failed) begin
      int length;
      int stop;

      // Reset both merges in mid-traffic, then pick new settings
      if (stretch > 0) keep_losses();
      start_stretch();
      length = 1 + $urandom_range(7);
      for (int k = 0; k < length; k++) begin
        @(negedge clk);
        compare_outputs();
        reset_n = 1'b0;
        candidate_valid = '0;
        candidate_lane = '0;
        candidate_amplitude = '0;
        candidate_angle = '0;
        candidate_strobe = 1'b0;
        column_settings = SETTINGS_RESET;
        close_ready = next_close_ready();
        cycle++;
      end
      resets++;
      stretch++;
      $display("compare: cycle %0d: stretch %0d, pitch %0d counts, %0d.%02d records per column, tolerance %0d %s, stalls %s",
               cycle, stretch, pitch, density_percent / 100, density_percent % 100, tolerance,
               tolerance_names[tolerance_style], stall_names[stall_style]);

      // Run columns until the stretch ends
      stop = cycle + 8000 + $urandom_range(32000);
      while (cycle < stop && cycle < cycles && !failed) begin
        @(negedge clk);
        compare_outputs();
        reset_n = 1'b1;
        while (planned.size() <= SETTINGS_LEAD) plan_column();
        drive_column();
        close_ready = next_close_ready();
        #1;
        count_events();
        cycle++;
      end
    end
    keep_losses();

    if (!failed) begin
      $write("PASS: seed %0d, cycles %0d, resets %0d, strobes %0d, ignored strobes %0d, candidates %0d, ", seed, cycle,
             resets, strobes, lost[4], candidates);
      $write("closes %0d, close stalls %0d, dropped closes %0d, window updates %0d, seam updates %0d, ", closes, stalled,
             dropped, window_updates, seam_updates);
      $write("updates at a retiring edge %0d, late updates %0d, retirements with both %0d, ", landing, late,
             landing_and_late);
      $display("lost candidates %0d, released window losses %0d, working window losses %0d, seam losses %0d, ring losses %0d, working window count ahead by up to %0d, working window count behind by up to %0d",
               lost[0], lost[1], working_window_lost, lost[2], lost[3], window_lost_ahead, window_lost_behind);
    end
    $finish;
  end

endmodule
