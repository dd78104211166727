// Reference model hand-worked cases

`timescale 1ns/1ps

module sed_model_test;

  import sed_model::*;

  int failures = 0;

  task automatic expect_int(string what, int actual, int expected);
    if (actual != expected) begin
      $display("FAIL %s: %0d, expected %0d", what, actual, expected);
      failures++;
    end else begin
      $display("ok   %s: %0d", what, actual);
    end
  endtask

  function automatic bit [95:0] lane_sample(int lane, int value);
    bit [95:0] data;
    data = '0;
    data[12*lane +: 12] = value[11:0];
    return data;
  endfunction

  function automatic model_settings_t centre_only(int shift, int threshold);
    model_settings_t settings;
    settings = RESET_SETTINGS;
    settings.coefficients = 30'd63;
    settings.filter_shift = shift[3:0];
    settings.threshold = threshold[15:0];
    return settings;
  endfunction

  initial begin
    sed_reference model;
    model_settings_t settings;
    model_record_t record;

    // Check equal diagonal peaks at saturation
    model = new();
    settings = centre_only(0, 100);
    for (int t = 0; t < 20; t++) begin
      bit [95:0] data;
      data = '0;
      if (t == 10) data = lane_sample(3, 4000);
      if (t == 11) data = lane_sample(2, 4000);
      model.add_column(1, data, 20'(t * 16), t == 0, 0, settings);
    end
    model.evaluate();
    expect_int("diagonal: f(3,10)", model.filtered[10*8 + 3], 65535);
    expect_int("diagonal: f(2,11)", model.filtered[11*8 + 2], 65535);
    expect_int("diagonal: candidates", model.candidates.size(), 1);
    expect_int("diagonal: column", model.candidates[0].column, 10);
    expect_int("diagonal: lane", model.candidates[0].lane, 3);

    // Check a blank column between two equal samples
    model = new();
    for (int t = 0; t < 20; t++) begin
      bit valid;
      valid = (t != 11);
      model.add_column(valid, (t == 10 || t == 12) ? lane_sample(5, 4000) : '0, 20'(t * 16), t == 0, 0, RESET_SETTINGS);
    end
    model.evaluate();
    expect_int("gap: s(5,12)", model.corrected[12*8 + 5], 3938);
    expect_int("gap: candidates", model.candidates.size(), 1);
    expect_int("gap: column", model.candidates[0].column, 11);
    // Only c1 reaches both samples, (55 x (4000 + 3938) + 128) >> 8
    expect_int("gap: amplitude", model.candidates[0].amplitude, 1705);
    expect_int("gap: angle of the last valid column", model.candidates[0].angle, 160);

    // Check that five taps ignore c3 and c4
    model = new();
    settings = RESET_SETTINGS;
    settings.coefficients = {6'd50, 6'd63, 6'd20, 6'd30, 6'd40};
    settings.filter_shift = 4'd6;
    settings.threshold = 16'd2000;
    for (int t = 0; t < 20; t++) begin
      model.add_column(1, (t == 10) ? lane_sample(2, 4000) : '0, 20'(t * 16), t == 0, 0, settings);
    end
    model.evaluate();
    expect_int("wide taps: taps", model.taps, 5);
    expect_int("wide taps: (40 x 4000 + 32) >> 6", model.filtered[10*8 + 2], 2500);
    expect_int("wide taps: (30 x 4000 + 32) >> 6", model.filtered[11*8 + 2], 1875);
    expect_int("wide taps: (20 x 4000 + 32) >> 6", model.filtered[8*8 + 2], 1250);
    expect_int("wide taps: c3 ignored", model.filtered[13*8 + 2], 0);
    expect_int("wide taps: c4 ignored", model.filtered[6*8 + 2], 0);
    expect_int("wide taps: candidates", model.candidates.size(), 1);
    expect_int("wide taps: amplitude", model.candidates[0].amplitude, 2500);

    // Check rounding half up and saturation
    model = new();
    settings = centre_only(0, 0);
    settings.coefficients = 30'd1;
    settings.filter_shift = 4'd1;
    for (int t = 0; t < 6; t++) begin
      bit [95:0] data;
      data = '0;
      data[11:0] = 12'd3;
      data[23:12] = 12'd2;
      data[35:24] = 12'd4095;
      model.add_column(t == 0, data, 20'(t), t == 0, 0, settings);
    end
    model.evaluate();
    expect_int("round: (3 + 1) >> 1", model.filtered[0], 2);
    expect_int("round: (2 + 1) >> 1", model.filtered[1], 1);
    expect_int("round: (4095 + 1) >> 1", model.filtered[2], 2048);
    model = new();
    settings = centre_only(0, 0);
    model.add_column(1, lane_sample(0, 4095), 20'd0, 1, 0, settings);
    settings.filter_shift = 4'd2;
    model.add_column(1, lane_sample(1, 4095), 20'd1, 1, 0, settings);
    model.evaluate();
    expect_int("saturate: 63 x 4095 at shift 0", model.filtered[0], 65535);
    expect_int("saturate: (257985 + 2) >> 2", model.filtered[9], 64496);

    // Check a plateau across lanes and the threshold boundary
    model = new();
    settings = centre_only(0, 63 * 1000);
    for (int t = 0; t < 8; t++) begin
      bit [95:0] data;
      data = '0;
      if (t == 3) data = lane_sample(2, 1000) | lane_sample(3, 1000) | lane_sample(4, 1000);
      if (t == 5) data = lane_sample(6, 1001);
      model.add_column(1, data, 20'(t), t == 0, 0, settings);
    end
    model.evaluate();
    expect_int("plateau: candidates above the threshold", model.candidates.size(), 1);
    expect_int("plateau: lane of the one above", model.candidates[0].lane, 6);
    model = new();
    settings = centre_only(0, 63 * 1000 - 1);
    for (int t = 0; t < 8; t++) begin
      model.add_column(1, (t == 3) ? (lane_sample(2, 1000) | lane_sample(3, 1000) | lane_sample(4, 1000)) : '0,
                       20'(t), t == 0, 0, settings);
    end
    model.evaluate();
    expect_int("plateau: candidates", model.candidates.size(), 1);
    expect_int("plateau: first lane wins", model.candidates[0].lane, 2);

    // Check two peaks of one cluster in adjacent columns
    model = new();
    record = '{angle: 20'd204800, lane: 3'd7, peak: 16'd500, sum: 20'd500, count: 4'd1};
    model.previous.push_back(record);
    model.begin_revolution(2048, 4'd4);
    model.offer(20'd204800, 3'd2, 16'd600);
    model.offer(20'd206848, 3'd4, 16'd700);
    model.end_revolution();
    expect_int("cluster: records", model.previous.size(), 1);
    expect_int("cluster: closes", model.closes.size(), 0);
    expect_int("cluster: lane", model.previous[0].lane, 4);
    expect_int("cluster: count", model.previous[0].count, 2);
    expect_int("cluster: peak", model.previous[0].peak, 700);
    expect_int("cluster: sum", model.previous[0].sum, 1800);
    expect_int("cluster: angle", model.previous[0].angle, 204800);

    // Check matches across the index
    model = new();
    record = '{angle: 20'hFFFFE, lane: 3'd6, peak: 16'd10, sum: 20'd10, count: 4'd1};
    model.previous.push_back(record);
    model.begin_revolution(5, 4'd0);
    model.offer(20'd3, 3'd2, 16'd20);
    model.end_revolution();
    expect_int("index at T 5: records", model.previous.size(), 1);
    expect_int("index at T 5: count", model.previous[0].count, 2);
    model = new();
    model.previous.push_back(record);
    model.begin_revolution(4, 4'd0);
    model.offer(20'd3, 3'd2, 16'd20);
    model.end_revolution();
    expect_int("index at T 4: records", model.previous.size(), 1);
    expect_int("index at T 4: closes", model.closes.size(), 1);
    expect_int("index at T 4: new count", model.previous[0].count, 1);
    model = new();
    record = '{angle: 20'd2, lane: 3'd5, peak: 16'd10, sum: 20'd10, count: 4'd1};
    model.previous.push_back(record);
    model.begin_revolution(100, 4'd0);
    model.offer(20'hFFFA0, 3'd1, 16'd30);
    model.end_revolution();
    expect_int("index backward: closes", model.closes.size(), 0);
    expect_int("index backward: sum", model.previous[0].sum, 40);

    // Check the oldest-record rule and ring order
    model = new();
    record = '{angle: 20'd1000, lane: 3'd7, peak: 16'd1, sum: 20'd1, count: 4'd1};
    model.previous.push_back(record);
    record = '{angle: 20'd1100, lane: 3'd7, peak: 16'd2, sum: 20'd2, count: 4'd1};
    model.previous.push_back(record);
    record = '{angle: 20'd1100, lane: 3'd6, peak: 16'd3, sum: 20'd3, count: 4'd1};
    model.previous.push_back(record);
    model.begin_revolution(100, 4'd0);
    model.offer(20'd1050, 3'd3, 16'd40);
    model.offer(20'd1150, 3'd2, 16'd50);
    model.end_revolution();
    expect_int("oldest: closes", model.closes.size(), 1);
    expect_int("oldest: closed peak", model.closes[0].record.peak, 3);
    expect_int("oldest: first sum", model.previous[0].sum, 41);
    expect_int("ring order: second sum", model.previous[1].sum, 52);

    // Check saturation of sum and count, and the event word
    model = new();
    record = '{angle: 20'd77, lane: 3'd7, peak: 16'd65535, sum: 20'hFFFF0, count: 4'd15};
    model.previous.push_back(record);
    model.begin_revolution(0, 4'd4);
    model.offer(20'd77, 3'd3, 16'd65535);
    model.end_revolution();
    expect_int("saturate: sum", model.previous[0].sum, SUM_LIMIT);
    expect_int("saturate: count", model.previous[0].count, 15);
    model.begin_revolution(0, 4'd4);
    model.end_revolution();
    model.size_table[255] = 16'hBEEF;
    expect_int("event: index", size_index(model.closes[0].record, 4'd4), 255);
    if (model.close_word(model.closes[0]) != 64'hBEEF_FFFF_0F30_004D) begin
      $display("FAIL event word %h", model.close_word(model.closes[0]));
      failures++;
    end

    // Check the seam and ring counts of a written list
    model = new();
    model.begin_revolution(100, 4'd4);
    for (int i = 0; i < 6; i++) begin
      model.offer(20'(10 * i), 3'd6, 16'd100);
    end
    model.offer(20'd500, 3'd1, 16'd100);
    model.offer(20'd600, 3'd6, 16'd100);
    model.offer(20'hFFFC0, 3'd2, 16'd100);
    model.end_revolution();
    expect_int("classify: head seam records", model.seam_head, 6);
    expect_int("classify: tail seam records", model.seam_tail, 1);
    expect_int("classify: seam records beyond four", model.seam_excess, 2);
    expect_int("classify: ring records", model.worst_ring, 2);
    expect_int("classify: ring records of lanes 0 to 2", model.early_ring, 1);

    if (failures == 0) begin
      $display("MODEL PASS");
    end else begin
      $display("MODEL FAIL %0d", failures);
    end
    $finish;
  end

endmodule
