package nlc_stimulus_pkg;

  import nlc_pkg::*;
  import nlc_model_pkg::*;

  typedef struct packed {
    bit valid;
    bit first;
    bit last;
    bit [15:0] data;
  } cfg_word_t;

  // symbol styles
  localparam int SYM_RANDOM = 0;
  localparam int SYM_EDGES = 1;
  localparam int SYM_EXTREME = 2;

  // what a sweep of STATUS reads waits for
  localparam int SWEEP_PRELOAD = 0;
  localparam int SWEEP_SWITCH = 1;
  localparam int SWEEP_BAND = 2;

  // coefficient styles
  localparam int COEF_FULL = 0;
  localparam int COEF_MODERATE = 1;
  localparam int COEF_TIES = 2;
  localparam int COEF_EXTREME = 3;
  localparam int COEF_SMALL = 4;

  class nlc_stimulus;

    nlc_model model;
    string test;
    int failures;
    event driven;

    // observed configuration output
    logic seen_cfg_valid;

    // values for the next edge
    sample_t drive;
    int reset_from;
    int reset_until;
    int hold_from;
    int hold_until;

    // stream stimulus
    bit stream_on;
    bit hold_high;
    int hold_pct;
    int hold_burst_pct;
    int hold_burst_min;
    int hold_burst_max;
    int bubble_pct;
    int bubble_burst_pct;
    int bubble_burst_max;
    int frame_gap_min;
    int frame_gap_max;
    bit markers_blocked;
    int sym_style;
    int zero_bubble_pct;
    int hold_run;
    int bubble_run;
    int frame_count;
    int frame_gap;
    int forced_markers[$];
    int forced_slots[$];
    int forced_holds[$];
    logic [127:0] extreme_sym;

    // configuration stimulus
    cfg_word_t cfg_queue[$];
    int gap_pct;
    int protected_set;
    int queued_until;

    // port observations
    bit edge_open;
    bit last_rst_n;
    int open_count;
    int first_cycle_slots;
    int first_cycle_requests;
    logic [127:0] slot_data[256];
    int slot_open[256];
    int newest_slot;

    // throughput and latency
    bit measure_on;
    bit measure_started;
    int measure_open;
    int measure_valid;
    bit latency_on;
    int latency_max;
    int latency_samples[BANDS];

    function new(nlc_model reference);
      model = reference;
      failures = 0;
      seen_cfg_valid = 0;
      drive = '0;
      protected_set = -1;
      queued_until = 0;
      reset_from = 0;
      reset_until = 4;
      hold_from = 0;
      hold_until = 0;
      last_rst_n = 0;
      edge_open = 0;
      open_count = 0;
      newest_slot = 0;
      stream_defaults();
      stream_on = 0;
      hold_high = 0;
      hold_run = 0;
      bubble_run = 0;
      frame_count = 0;
      frame_gap = 0;
      markers_blocked = 0;
      extreme_sym = '0;
      measure_on = 0;
      measure_started = 0;
      measure_open = 0;
      measure_valid = 0;
      latency_on = 0;
      latency_max = 0;
      first_cycle_slots = 0;
      first_cycle_requests = 0;
      foreach (latency_samples[b]) latency_samples[b] = 0;
      foreach (slot_open[i]) slot_open[i] = 0;
      foreach (slot_data[i]) slot_data[i] = '0;
    endfunction

    // the model steps on what the port register samples at each rising edge
    function void rising(sample_t sampled);
      edge_open = model.port.rst_n && !model.port.hold && model.reset_seen;
      if (sampled.rst_n && !last_rst_n) begin
        if (!sampled.hold)
          first_cycle_slots++;
        if (sampled.cfg_valid)
          first_cycle_requests++;
      end
      last_rst_n = sampled.rst_n;

      model.step(sampled);

      if (edge_open)
        open_count++;
      if (model.port_slot >= 0) begin
        newest_slot = model.port_slot;
        slot_data[newest_slot % 256] = sampled.sym;
        slot_open[newest_slot % 256] = open_count;
      end
    endfunction

    // outputs of the last rising edge are judged at the falling edge, before the next inputs are driven
    function sample_t falling(logic out_valid, logic [127:0] out_sym, logic cfg_valid, logic cfg_first,
                              logic cfg_last, logic [15:0] cfg_data);
      int at = model.edge_count + 1;
      model.check_stream(out_valid, out_sym);
      model.check_config(cfg_valid, cfg_first, cfg_last, cfg_data);
      seen_cfg_valid = cfg_valid;
      measure(out_valid, out_sym);
      if (model.errors > 40)
        finish_now();
      drive.rst_n = !(at >= reset_from && at < reset_until);
      drive_stream();
      drive_config();
      return drive;
    endfunction

    function bit chance(int pct);
      return $urandom_range(99, 0) < pct;
    endfunction

    // stream driver
    function logic [7:0] edge_sample();
      logic [7:0] edges[11] = '{8'h80, 8'h81, 8'hbf, 8'hc0, 8'hc1, 8'hff, 8'h00, 8'h01, 8'h3f, 8'h40, 8'h7f};
      return edges[$urandom_range(10, 0)];
    endfunction

    function logic [127:0] make_sym(bit valid);
      logic [127:0] sym;
      if (!valid && chance(zero_bubble_pct))
        return '0;
      case (sym_style)
        SYM_EDGES: begin
          for (int i = 0; i < 16; i++)
            sym[8 * i +: 8] = chance(50) ? edge_sample() : 8'($urandom);
        end
        SYM_EXTREME: begin
          logic [7:0] levels[8] = '{8'h7f, 8'h80, 8'h40, 8'hbf, 8'h3f, 8'hc0, 8'h00, 8'hff};
          for (int b = 0; b < BANDS; b++)
            if (chance(8)) begin
              logic [7:0] base = levels[$urandom_range(7, 0)];
              for (int i = 0; i < 4; i++)
                extreme_sym[32 * b + 8 * i +: 8] = chance(80) ? base : levels[$urandom_range(7, 0)];
            end
          sym = extreme_sym;
        end
        default: sym = {$urandom, $urandom, $urandom, $urandom};
      endcase
      return sym;
    endfunction

    function void drive_stream();
      int at = model.edge_count + 1;
      bit marker_forced = 0;
      bit slot_forced = 0;
      bit hold_forced = 0;
      bit hold;
      bit valid;
      bit marker;

      while (forced_markers.size() > 0 && forced_markers[0] < at) begin
        model.bench_fail($sformatf("forced marker for edge %0d queued too late", forced_markers[0]));
        void'(forced_markers.pop_front());
      end
      while (forced_slots.size() > 0 && forced_slots[0] < at) begin
        model.bench_fail($sformatf("forced slot for edge %0d queued too late", forced_slots[0]));
        void'(forced_slots.pop_front());
      end
      if (forced_markers.size() > 0 && forced_markers[0] == at) begin
        marker_forced = 1;
        void'(forced_markers.pop_front());
      end
      if (forced_slots.size() > 0 && forced_slots[0] == at) begin
        slot_forced = 1;
        void'(forced_slots.pop_front());
      end
      while (forced_holds.size() > 0 && forced_holds[0] < at)
        void'(forced_holds.pop_front());
      if (forced_holds.size() > 0 && forced_holds[0] == at) begin
        hold_forced = 1;
        void'(forced_holds.pop_front());
      end

      if (marker_forced || slot_forced)
        hold = 0;
      else if (!stream_on || hold_high || hold_forced || (at >= hold_from && at < hold_until))
        hold = 1;
      else if (hold_run > 0) begin
        hold = 1;
        hold_run--;
      end else if (chance(hold_burst_pct)) begin
        hold = 1;
        hold_run = $urandom_range(hold_burst_max, hold_burst_min) - 1;
      end else
        hold = chance(hold_pct);

      drive.hold = hold;
      if (hold) begin
        drive.valid = 1'($urandom);
        drive.frame = 1'($urandom);
        drive.sym = {$urandom, $urandom, $urandom, $urandom};
        return;
      end

      if (marker_forced || slot_forced)
        valid = 1;
      else if (bubble_run > 0) begin
        valid = 0;
        bubble_run--;
      end else if (chance(bubble_burst_pct)) begin
        valid = 0;
        bubble_run = $urandom_range(bubble_burst_max, 1) - 1;
      end else
        valid = !chance(bubble_pct);

      frame_count++;
      marker = marker_forced || (valid && frame_gap_min > 0 && frame_count >= frame_gap
                                 && !markers_blocked && model.marker_allowed(at));
      if (marker) begin
        frame_count = 0;
        frame_gap = $urandom_range(frame_gap_max, frame_gap_min);
      end

      drive.valid = valid;
      drive.frame = marker || (!valid && chance(25));
      drive.sym = make_sym(valid);
    endfunction

    function void drive_config();
      cfg_word_t word;
      if (cfg_queue.size() > 0)
        word = cfg_queue.pop_front();
      else
        word = '0;
      drive.cfg_valid = word.valid;
      if (word.valid) begin
        drive.cfg_first = word.first;
        drive.cfg_last = word.last;
        drive.cfg_data = word.data;
      end else begin
        drive.cfg_first = 1'($urandom);
        drive.cfg_last = 1'($urandom);
        drive.cfg_data = 16'($urandom);
      end
    endfunction

    // throughput and latency at the ports
    function void measure(logic out_valid, logic [127:0] out_sym);
      if (!edge_open)
        return;
      if (measure_on && (measure_started || out_valid === 1'b1)) begin
        measure_started = 1;
        measure_open++;
        if (out_valid === 1'b1)
          measure_valid++;
      end
      if (!latency_on || out_valid !== 1'b1)
        return;
      for (int b = 0; b < BANDS; b++) begin
        int hits = 0;
        int found = -1;
        if (!model.band_idle(b))
          continue;
        for (int n = newest_slot; n >= 0 && n > newest_slot - 120; n--)
          if (slot_data[n % 256][32 * b +: 32] === out_sym[32 * b +: 32]) begin
            hits++;
            found = n;
          end
        if (hits == 1) begin
          int latency = open_count - slot_open[found % 256] - model.skew_reg[b];
          latency_samples[b]++;
          if (latency > latency_max)
            latency_max = latency;
        end
      end
    endfunction

    // configuration requests, each returning the edge that samples its last word
    function int push_packet(bit [15:0] words[$], bit first = 1, bit last = 1);
      foreach (words[i]) begin
        cfg_word_t word;
        if (i > 0)
          while (chance(gap_pct))
            cfg_queue.push_back('0);
        word.valid = 1;
        word.first = first && i == 0;
        word.last = last && i == words.size() - 1;
        word.data = words[i];
        cfg_queue.push_back(word);
      end
      queued_until = model.edge_count + 1 + cfg_queue.size();
      return queued_until;
    endfunction

    function void push_idle(int count);
      repeat (count)
        cfg_queue.push_back('0);
    endfunction

    // argument bits above the address are ignored, so they carry noise
    function bit [15:0] header(bit [3:0] opcode, int address);
      bit [11:0] argument = 12'($urandom);
      if (opcode == OP_COEF_WRITE || opcode == OP_COEF_READ)
        argument[6:0] = 7'(address);
      else
        argument[7:0] = 8'(address);
      return {opcode, argument};
    endfunction

    function int reg_write(int address, int data);
      bit [15:0] words[$];
      words.push_back(header(OP_REG_WRITE, address));
      words.push_back(16'(data));
      return push_packet(words);
    endfunction

    function int reg_read(int address);
      bit [15:0] words[$];
      words.push_back(header(OP_REG_READ, address));
      words.push_back(16'($urandom));
      return push_packet(words);
    endfunction

    function int coef_write(int word, bit [63:0] data);
      bit [15:0] words[$];
      words.push_back(header(OP_COEF_WRITE, word));
      for (int j = 0; j < 4; j++)
        words.push_back(data[16 * j +: 16]);
      return push_packet(words);
    endfunction

    function int coef_read(int word);
      bit [15:0] words[$];
      words.push_back(header(OP_COEF_READ, word));
      for (int j = 0; j < 4; j++)
        words.push_back(16'($urandom));
      return push_packet(words);
    endfunction

    function bit [7:0] coef_part(int style);
      bit [7:0] ties[11] = '{8'd0, 8'd1, 8'hff, 8'd2, 8'hfe, 8'd16, 8'hf0, 8'd32, 8'he0, 8'd64, 8'hc0};
      bit [7:0] extremes[6] = '{8'h7f, 8'h80, 8'h81, 8'h7e, 8'h00, 8'h40};
      case (style)
        COEF_MODERATE: return 8'($urandom_range(96, 0) - 48);
        COEF_TIES: return ties[$urandom_range(10, 0)];
        COEF_EXTREME: return extremes[$urandom_range(5, 0)];
        COEF_SMALL: return 8'($urandom_range(6, 0) - 3);
        default: return 8'($urandom);
      endcase
    endfunction

    function bit [63:0] coef_word(int style);
      bit [63:0] data;
      for (int j = 0; j < 8; j++)
        data[8 * j +: 8] = coef_part(style);
      return data;
    endfunction

    function void program_set(int set, int style);
      for (int w = 0; w < 16; w++)
        void'(coef_write(16 * set + w, coef_word(style)));
    endfunction

    // waiting
    task cycles(int count);
      repeat (count) @(driven);
    endtask

    task wait_config();
      while (model.edge_count < queued_until || model.queue.size() > 0)
        @(driven);
    endtask

    // a queued write must have been sampled before the band counts as idle
    task wait_band(int band);
      while (model.edge_count < queued_until || !model.band_idle(band))
        @(driven);
    endtask

    task wait_bands();
      for (int b = 0; b < BANDS; b++)
        wait_band(b);
    endtask

    task wait_switch();
      while (!model.switch_idle())
        @(driven);
    endtask

    function void force_marker(int at);
      forced_markers.push_back(at);
      forced_markers.sort();
    endfunction

    function void force_slot(int at);
      forced_slots.push_back(at);
      forced_slots.sort();
    endfunction

    function void force_hold(int at);
      forced_holds.push_back(at);
      forced_holds.sort();
    endfunction

    task read_status(output bit [15:0] value);
      int seen = model.status_reads_seen;
      int waited = 0;
      void'(reg_read(REG_STATUS));
      while (model.status_reads_seen == seen && waited < 2000) begin
        @(driven);
        waited++;
      end
      if (waited >= 2000)
        model.fail("no answer to a STATUS read");
      value = model.status_seen;
    endtask

    function bit sweep_done(int what);
      if (what == SWEEP_PRELOAD)
        return model.phase != SW_PRELOAD;
      if (what == SWEEP_SWITCH)
        return model.switch_idle();
      return model.band_idle(what - SWEEP_BAND);
    endfunction

    // STATUS reads back to back, with an idle cycle now and then so that they sample edges of
    // both parities, until the event waited for has settled and for a few reads more
    task sweep_status(int what, int after);
      int extra = 0;
      while (extra < after) begin
        if (sweep_done(what))
          extra++;
        void'(reg_read(REG_STATUS));
        if (chance(25))
          push_idle(1);
        while (cfg_queue.size() > 2)
          @(driven);
      end
    endtask

    // random requests that touch neither the skews nor the preloaded words of a set being armed
    function void side_request();
      int word = $urandom_range(127, 0);
      if (word / 16 == protected_set && word % 2 == 0)
        word = word ^ 1;
      if (!model.switch_idle() && word / 16 == model.arm_reg && word % 2 == 0)
        word = word ^ 1;
      case ($urandom_range(5, 0))
        0: void'(coef_read(word));
        1: void'(coef_write(word, coef_word(COEF_FULL)));
        2: void'(reg_read($urandom_range(5, 0)));
        3: void'(reg_read($urandom_range(255, 6)));
        4: void'(reg_write(REG_STATUS, $urandom_range(65535, 0)));
        default: void'(coef_read(word));
      endcase
    endfunction

    // a coefficient write with new data to one of the preloaded words of a set just armed, a few
    // cycles after the arm, so that the preload may take the old word or the new one
    function void race_preload(int set);
      int word = 16 * set + 2 * $urandom_range(7, 0);
      bit [63:0] data;
      do
        data = coef_word(COEF_FULL);
      while (data[16 * GROUPS - 1:0] == model.memory[word][16 * GROUPS - 1:0]);
      push_idle($urandom_range(3, 0));
      void'(coef_write(word, data));
    endfunction

    // arm a set and let the next marker switch it in
    task switch_to(int set, bit early = 0, int traffic = 0, bit keep_blocked = 0, bit race = 0);
      int arm_edge;
      int polls = 0;
      bit [15:0] status;
      wait_switch();
      markers_blocked = 1;
      protected_set = set;
      arm_edge = reg_write(REG_ARM, set);
      if (race)
        race_preload(set);
      if (early)
        force_marker(arm_edge + $urandom_range(PRELOAD_FLOOR, 1));
      repeat (traffic)
        side_request();
      while (model.edge_count < arm_edge)
        @(driven);
      if (model.phase != SW_PRELOAD)
        model.bench_fail($sformatf("arm of set %0d was not taken", set));
      while (model.phase == SW_PRELOAD && polls < 200) begin
        if (traffic > 0 && chance(50))
          side_request();
        read_status(status);
        polls++;
      end
      protected_set = -1;
      markers_blocked = keep_blocked;
    endtask

    // rst_n low for length edges from the next edge the driver can reach
    task reset_block(int length, bit hold_through = 0, bit first_cycle = 0);
      reset_from = model.edge_count + 2;
      reset_until = reset_from + length;
      if (hold_through) begin
        hold_from = reset_from - 1;
        hold_until = reset_until;
      end
      if (first_cycle) begin
        force_slot(reset_until);
        if (cfg_queue.size() <= length) begin
          push_idle(length - cfg_queue.size());
          void'(reg_read($urandom_range(5, 0)));
        end
      end
      while (model.edge_count < reset_until - 1)
        @(driven);
      hold_run = 0;
      bubble_run = 0;
      markers_blocked = 0;
    endtask

    task set_skews(int skews[BANDS]);
      for (int b = 0; b < BANDS; b++) begin
        wait_band(b);
        void'(reg_write(b, skews[b]));
      end
    endtask

    function void stream_defaults();
      stream_on = 1;
      hold_pct = 10;
      hold_burst_pct = 0;
      hold_burst_min = 1;
      hold_burst_max = 1;
      bubble_pct = 0;
      bubble_burst_pct = 0;
      bubble_burst_max = 1;
      frame_gap_min = 48;
      frame_gap_max = 80;
      sym_style = SYM_RANDOM;
      zero_bubble_pct = 50;
      gap_pct = 0;
    endfunction

    function void expect_count(string what, int value, int minimum);
      if (value < minimum) begin
        failures++;
        $display("ERROR %s: %0d, at least %0d expected", what, value, minimum);
      end
    endfunction

    // owed responses leave and the stream empties before the verdict, which is the last line
    task finish_test();
      int waited = 0;
      while ((model.edge_count < queued_until || model.queue.size() > 0) && waited < 5000) begin
        @(driven);
        waited++;
      end
      if (model.queue.size() > 0)
        model.fail("responses still owed at the end");
      stream_on = 1;
      hold_pct = 0;
      hold_burst_pct = 0;
      bubble_pct = 0;
      bubble_burst_pct = 0;
      cycles(DEPTH + MAX_SKEW + 40);
      $display("%0d edges, checked %0d outputs, %0d blank cycles, %0d responses",
               model.edge_count, model.outputs_checked, model.blanks_checked, model.responses_checked);
      $display("ties %0d/%0d/%0d, clamps %0d/%0d, saturations %0d/%0d, skips %0d, repeats %0d, switches %0d, backlog %0d",
               model.ties_plus, model.ties_minus, model.ties_other, model.k_high, model.k_low,
               model.sum_high, model.sum_low, model.skips, model.repeats, model.switches, model.deepest_backlog);
      $display("response queue: %0d descriptors at most, %0d responses left it full",
               model.deepest_queue, model.full_queue);
      $display("STATUS reads inside windows (new of all): preload end %0d/%0d, marker taken %0d/%0d, switch completed %0d/%0d, changes %0d/%0d",
               model.window_new_reads[WIN_PRELOAD], model.window_reads[WIN_PRELOAD],
               model.window_new_reads[WIN_TAKEN], model.window_reads[WIN_TAKEN],
               model.window_new_reads[WIN_SWITCHED], model.window_reads[WIN_SWITCHED],
               model.window_new_reads[WIN_CHANGE] + model.window_new_reads[WIN_CHANGE + 1]
               + model.window_new_reads[WIN_CHANGE + 2] + model.window_new_reads[WIN_CHANGE + 3],
               model.window_reads[WIN_CHANGE] + model.window_reads[WIN_CHANGE + 1]
               + model.window_reads[WIN_CHANGE + 2] + model.window_reads[WIN_CHANGE + 3]);
      if (model.races > 0)
        $display("coefficient words written during their preload: %0d, the outputs took the old word of %0d, the new word of %0d",
                 model.races, model.race_old, model.race_new);
      expect_count("outputs checked", model.outputs_checked, 100);
      finish_now();
    endtask

    function void finish_now();
      if (model.errors > 0 || failures > 0)
        $display("BENCH FAIL");
      else
        $display("BENCH PASS");
      $finish;
    endfunction

    // sustained traffic for throughput, latency and power
    task test_workload();
      int skews[BANDS];
      int chosen = 0;
      stream_defaults();
      stream_on = 0;
      reset_block(4);

      while (chosen < BANDS) begin
        int value = $urandom_range(MAX_SKEW, 0);
        bit fresh = 1;
        for (int b = 0; b < chosen; b++)
          if (skews[b] == value)
            fresh = 0;
        if (fresh)
          skews[chosen++] = value;
      end
      set_skews(skews);
      program_set(3, COEF_MODERATE);
      wait_config();
      frame_count = frame_gap_max;
      stream_on = 1;

      // the correction is zero until the first switch, so every output matches its input slot
      wait_bands();
      latency_on = 1;
      cycles(600);
      switch_to(3);
      wait_switch();
      cycles(100);
      measure_on = 1;
      repeat (40) begin
        cycles($urandom_range(400, 100));
        if (chance(50))
          void'(reg_read($urandom_range(5, 0)));
      end
      cycles(2000);
      latency_on = 0;
      measure_on = 0;

      for (int b = 0; b < BANDS; b++)
        expect_count($sformatf("latency samples of band %0d", b), latency_samples[b], 50);
      expect_count("cycles measured", measure_open, 5000);
      if (measure_open > 0)
        $display("FIGURE symbols_per_cycle %.6f", 4.0 * measure_valid / measure_open);
      $display("FIGURE latency_cycles %0d", latency_max);
      finish_test();
    endtask

    task test_bubbles();
      int skews[BANDS];
      stream_defaults();
      hold_pct = 20;
      hold_burst_pct = 2;
      hold_burst_min = 2;
      hold_burst_max = 12;
      bubble_pct = 8;
      bubble_burst_pct = 2;
      bubble_burst_max = 20;
      frame_gap_min = 20;
      frame_gap_max = 60;
      reset_block(3, 0, 1);
      program_set(1, COEF_FULL);
      cycles(300);
      switch_to(1);
      cycles(1200);

      for (int b = 0; b < BANDS; b++)
        skews[b] = $urandom_range(MAX_SKEW, 0);
      set_skews(skews);
      wait_bands();
      cycles(2500);

      reset_block(2, 0, 1);
      cycles(400);
      program_set(2, COEF_MODERATE);
      switch_to(2, 1);
      bubble_pct = 25;
      cycles(1500);
      finish_test();
    endtask

    task test_skews();
      int cases[6][BANDS] = '{'{0, 0, 0, 0}, '{32, 32, 32, 32}, '{1, 32, 7, 20}, '{32, 0, 31, 2},
                              '{0, 32, 0, 32}, '{5, 6, 17, 26}};
      stream_defaults();
      hold_pct = 15;
      bubble_pct = 3;
      frame_gap_min = 30;
      frame_gap_max = 50;
      stream_on = 0;
      reset_block(2);
      program_set(5, COEF_FULL);
      wait_config();

      for (int i = 0; i < 6; i++) begin
        stream_on = 0;
        reset_block($urandom_range(5, 2));
        void'(reg_write($urandom_range(BANDS - 1, 0), $urandom_range(63, MAX_SKEW + 1)));
        set_skews(cases[i]);
        for (int b = 0; b < BANDS; b++)
          void'(reg_read(b));
        wait_config();
        frame_count = frame_gap_max;
        stream_on = 1;
        switch_to(5, chance(50));
        wait_bands();
        cycles(900);
      end
      finish_test();
    endtask

    // a marker at an exact distance from a skew write's last word, with held cycles around it, and
    // with the random hold off a distance that gives the marker's aligned time the parity asked for
    task change_at(int band, int skew, int distance, int hold_before = 0, int hold_after = 0,
                   int aligned_parity = -1);
      int written;
      wait_band(band);
      markers_blocked = 1;
      cycles(4);
      written = reg_write(band, skew);
      if (aligned_parity >= 0) begin
        int marker = model.slot_count + written + distance - model.edge_count - 1 - hold_before;
        if ((marker + model.skew_reg[band] + aligned_parity) % 2 != 0)
          distance++;
      end
      force_marker(written + distance);
      for (int i = 1; i <= hold_before; i++)
        force_hold(written + distance - i);
      for (int i = 1; i <= hold_after; i++)
        force_hold(written + distance + i);
      if (distance < CHANGE_LEAD - 1)
        force_marker(written + CHANGE_LEAD + 3);
      while (model.edge_count < written + CHANGE_LEAD + 4)
        @(driven);
      markers_blocked = 0;
    endtask

    task test_skew_change();
      int busy_before;
      bit [15:0] status;
      stream_defaults();
      bubble_pct = 3;
      frame_gap_min = 16;
      frame_gap_max = 48;
      stream_on = 0;
      reset_block(3);
      program_set(1, COEF_FULL);
      program_set(2, COEF_FULL);
      program_set(6, COEF_FULL);
      wait_config();
      frame_count = frame_gap_max;
      stream_on = 1;
      switch_to(1);

      // random changes in traffic
      repeat (24) begin
        int band = $urandom_range(BANDS - 1, 0);
        int skew = chance(20) ? (chance(50) ? 0 : MAX_SKEW) : $urandom_range(MAX_SKEW, 0);
        if (chance(15))
          skew = model.skew_reg[band];
        wait_band(band);
        void'(reg_write(band, skew));
        // a second write right behind the first is refused
        if (chance(40))
          void'(reg_write(band, $urandom_range(MAX_SKEW, 0)));
        if (chance(30)) begin
          int other = $urandom_range(BANDS - 1, 0);
          if (model.band_idle(other))
            void'(reg_write(other, $urandom_range(63, MAX_SKEW + 1)));
        end
        cycles($urandom_range(60, 5));
        if (chance(50))
          read_status(status);
      end
      wait_bands();

      // markers at one and two edges after the write
      change_at(0, 9, 1);
      change_at(0, 12, 2);
      change_at(1, 0, 1);
      change_at(1, 31, 2);
      wait_bands();
      cycles(100);

      // rises of 16 to 19 slots and of the whole range on every band, with the marker at odd and
      // even aligned times, and the falls back
      hold_pct = 0;
      for (int b = 0; b < BANDS; b++)
        for (int step = 16; step <= 20; step++)
          for (int parity = 0; parity < 2; parity++) begin
            int rise = step == 20 ? MAX_SKEW : step;
            int low = $urandom_range(MAX_SKEW - rise, 0);
            change_at(b, low, $urandom_range(5, 2), 0, $urandom_range(2, 0));
            change_at(b, low + rise, $urandom_range(4, 2), $urandom_range(1, 0), $urandom_range(2, 0), parity);
          end
      wait_bands();

      // rises of 16 and 17 slots bring stream A's repeat of the marker or of the slot before it
      // onto the edge where stream B passes the marker and the marker store takes new slots:
      // every band, from old skews of both parities, with the marker at odd and even aligned
      // times and with or without a held cycle before it
      for (int b = 0; b < BANDS; b++)
        for (int rise = 16; rise <= 17; rise++)
          for (int variant = 0; variant < 8; variant++) begin
            int low = 2 * $urandom_range((MAX_SKEW - rise) / 2 - 1, 0) + variant % 2;
            change_at(b, low, $urandom_range(5, 2));
            change_at(b, low + rise, $urandom_range(4, 2), (variant / 4) % 2, 0, (variant / 2) % 2);
          end
      wait_bands();
      hold_pct = 10;

      // every band leaving small skews of both parities, where the decision stream reads the
      // marker's word right after the decision, with held cycles on either side of the marker
      for (int b = 0; b < BANDS; b++)
        for (int i = 0; i < 12; i++) begin
          int old = i < 8 ? i : $urandom_range(MAX_SKEW, 8);
          change_at(b, old, $urandom_range(5, 2), $urandom_range(3, 0), $urandom_range(3, 0));
          change_at(b, $urandom_range(MAX_SKEW, 0), $urandom_range(5, 2), $urandom_range(3, 0), $urandom_range(3, 0));
        end
      wait_bands();

      // one marker carries a change and the switch
      wait_switch();
      for (int b = 0; b < BANDS; b++) begin
        wait_band(b);
        void'(reg_write(b, b % 2 == 0 ? MAX_SKEW : 0));
      end
      wait_bands();
      begin
        int written;
        switch_to(2, 0, 0, 1);
        written = reg_write(1, 5);
        force_marker(written + 2);
        cycles(6);
        markers_blocked = 0;
        wait_bands();
        wait_switch();
      end

      // band 0 from 32 to 0 and band 2 from 32 to 3 skip the switch marker
      begin
        int written;
        int armed;
        markers_blocked = 1;
        cycles(4);
        written = reg_write(0, 0);
        void'(reg_write(2, 3));
        armed = reg_write(REG_ARM, 6);
        force_marker(armed + 1);
        while (model.edge_count < armed)
          @(driven);
        while (model.phase == SW_PRELOAD)
          read_status(status);
        markers_blocked = 0;
        force_marker(model.edge_count + 2);
        wait_bands();
        wait_switch();
      end

      // band 1 from 5 to 32 and band 3 from 0 to 29 repeat the switch marker
      begin
        int written;
        program_set(1, COEF_FULL);
        wait_config();
        switch_to(1, 0, 0, 1);
        while (model.phase == SW_READY) begin
          if (forced_markers.size() == 0)
            force_marker(model.edge_count + 2);
          @(driven);
        end
        void'(reg_write(1, MAX_SKEW));
        written = reg_write(3, 29);
        force_marker(written + 2);
        cycles(6);
        markers_blocked = 0;
        wait_bands();
        wait_switch();
      end

      // writes at random points between markers
      repeat (12) begin
        int band = $urandom_range(BANDS - 1, 0);
        wait_band(band);
        cycles($urandom_range(40, 0));
        void'(reg_write(band, $urandom_range(MAX_SKEW, 0)));
      end
      wait_bands();
      cycles(200);

      expect_count("skew changes", model.changes, 30);
      expect_count("changes that skip slots", model.skips, 8);
      expect_count("changes that repeat slots", model.repeats, 8);
      expect_count("switch markers skipped", model.switch_skipped, 1);
      expect_count("switch markers repeated", model.switch_repeated, 1);
      expect_count("busy responses", model.status_count[ST_BUSY], 3);
      finish_test();
    endtask

    task test_switch();
      int skews[BANDS] = '{0, 11, 20, MAX_SKEW};
      int order[8] = '{3, 0, 7, 5, 1, 6, 2, 4};
      bit [15:0] status;
      stream_defaults();
      bubble_pct = 2;
      frame_gap_min = 24;
      frame_gap_max = 72;
      stream_on = 0;
      reset_block(2);
      for (int s = 0; s < 8; s++)
        program_set(s, s % 2 == 0 ? COEF_FULL : COEF_MODERATE);
      set_skews(skews);
      wait_config();
      frame_count = frame_gap_max;
      stream_on = 1;
      wait_bands();

      for (int i = 0; i < 8; i++) begin
        int set = order[i];
        int armed;
        wait_switch();
        cycles($urandom_range(30, 0));
        markers_blocked = 1;
        protected_set = set;
        armed = reg_write(REG_ARM, set);
        race_preload(set);
        if (i % 2 == 0)
          force_marker(armed + $urandom_range(PRELOAD_FLOOR, 1));
        void'(reg_write(REG_ARM, order[(i + 1) % 8]));
        repeat ($urandom_range(4, 1))
          side_request();
        while (model.edge_count < armed)
          @(driven);
        while (model.phase == SW_PRELOAD) begin
          int word = 16 * set + 2 * $urandom_range(7, 0);
          side_request();
          // the order of a write and the preload is free, so the word keeps its value
          void'(coef_write(word, model.memory[word]));
          read_status(status);
        end
        void'(reg_write(REG_ARM, set));
        read_status(status);
        protected_set = -1;
        markers_blocked = 0;
        while (model.phase == SW_READY)
          @(driven);
        cycles(8);
        void'(reg_write(REG_ARM, set ^ 1));
        read_status(status);
        void'(reg_read(REG_ARM));
        wait_switch();
        read_status(status);

        // the active set's words change in memory only
        if (i == 3)
          void'(coef_write(16 * set + 2 * $urandom_range(7, 0), coef_word(COEF_FULL)));
        cycles($urandom_range(200, 60));
      end
      switch_to(order[3]);
      wait_switch();
      cycles(200);

      expect_count("band switches", model.switches, 36);
      expect_count("busy responses", model.status_count[ST_BUSY], 20);
      expect_count("coefficient words written during their preload", model.races, 8);
      finish_test();
    endtask

    // a packet cut short by a new first word
    task aborted_packet(int opcode, int words);
      bit [15:0] packet[$];
      packet.push_back({4'(opcode), 12'($urandom)});
      for (int i = 1; i < words; i++)
        packet.push_back(16'($urandom));
      void'(push_packet(packet, 1, 0));
    endtask

    task test_config();
      bit [63:0] data;
      bit [15:0] packet[$];
      stream_defaults();
      hold_pct = 20;
      bubble_pct = 5;
      reset_block(2);

      // registers
      for (int b = 0; b < BANDS; b++) begin
        void'(reg_write(b, $urandom_range(63, MAX_SKEW + 1)));
        void'(reg_write(b, $urandom_range(MAX_SKEW, 0)));
        void'(reg_read(b));
      end
      void'(reg_read(REG_ARM));
      void'(reg_read(REG_STATUS));
      for (int a = 5; a < 256; a++)
        void'(reg_write(a, $urandom_range(65535, 0)));
      for (int a = 0; a < 256; a++)
        void'(reg_read(a));
      wait_config();

      // every coefficient word, written and read back whole
      for (int w = 0; w < 128; w++)
        void'(coef_write(w, {$urandom, $urandom}));
      for (int w = 0; w < 128; w++)
        void'(coef_read(w));
      wait_config();
      for (int w = 127; w >= 0; w -= 3) begin
        void'(coef_write(w, {$urandom, $urandom}));
        void'(coef_read(w));
        void'(coef_read(w ^ 5));
      end
      wait_config();

      // arming, busy and status
      switch_to(4);
      wait_switch();
      void'(reg_read(REG_ARM));
      void'(reg_read(REG_STATUS));
      for (int b = 0; b < BANDS; b++) begin
        wait_band(b);
        void'(reg_write(b, $urandom_range(MAX_SKEW, 0)));
        void'(reg_write(b, $urandom_range(MAX_SKEW, 0)));
        void'(reg_read(REG_STATUS));
      end
      wait_bands();
      wait_config();

      // unknown opcodes at every length
      for (int op = 0; op < 16; op++) begin
        if (op >= OP_REG_WRITE && op <= OP_COEF_READ)
          continue;
        for (int length = 1; length <= 6; length++) begin
          packet.delete();
          for (int i = 0; i < length; i++)
            packet.push_back(i == 0 ? {4'(op), 12'($urandom)} : 16'($urandom));
          void'(push_packet(packet));
        end
      end

      // wrong lengths for every opcode
      for (int op = OP_REG_WRITE; op <= OP_COEF_READ; op++)
        for (int length = 1; length <= 7; length++) begin
          if (length == (op <= OP_REG_READ ? 2 : 5))
            continue;
          packet.delete();
          packet.push_back(header(4'(op), op <= OP_REG_READ ? $urandom_range(5, 0) : $urandom_range(127, 0)));
          for (int i = 1; i < length; i++)
            packet.push_back(16'($urandom));
          void'(push_packet(packet));
        end
      wait_config();

      // aborted packets, cut at every word, and stray words
      for (int op = 0; op < 16; op++)
        for (int words = 1; words < 5; words++) begin
          aborted_packet(op, words);
          push_idle($urandom_range(2, 0));
        end
      void'(reg_read($urandom_range(5, 0)));
      for (int i = 0; i < 20; i++) begin
        packet.delete();
        repeat ($urandom_range(3, 1))
          packet.push_back(16'($urandom));
        void'(push_packet(packet, 0, chance(50)));
      end
      wait_config();

      // one-word and then two-word requests back to back at full rate
      for (int i = 0; i < 200; i++) begin
        packet.delete();
        packet.push_back({4'($urandom_range(15, 0)), 12'($urandom)});
        void'(push_packet(packet));
      end
      for (int i = 0; i < 200; i++)
        void'(reg_read($urandom_range(7, 0)));
      wait_config();
      for (int i = 0; i < 300; i++) begin
        case ($urandom_range(6, 0))
          0: void'(coef_read($urandom_range(127, 0)));
          1: void'(coef_write($urandom_range(127, 0), {$urandom, $urandom}));
          2: void'(reg_write($urandom_range(255, 5), $urandom_range(65535, 0)));
          3: begin
            packet.delete();
            packet.push_back({4'($urandom_range(15, 0)), 12'($urandom)});
            void'(push_packet(packet));
          end
          4: aborted_packet($urandom_range(15, 0), $urandom_range(4, 1));
          default: void'(reg_read($urandom_range(7, 0)));
        endcase
      end
      wait_config();

      // long responses ahead of one-word requests build the deepest backlog of responses
      repeat (8) begin
        repeat ($urandom_range(4, 1))
          void'(coef_read($urandom_range(127, 0)));
        repeat ($urandom_range(40, 10)) begin
          packet.delete();
          packet.push_back({4'($urandom_range(15, 0)), 12'($urandom)});
          // an open packet cut by a one-word packet gives two responses on one edge
          void'(push_packet(packet, 1, chance(50)));
        end
        void'(reg_read($urandom_range(7, 0)));
        wait_config();
      end

      // the response queue filled to its five descriptors and held full: a coefficient read keeps
      // the serializer busy for five words while one-word requests follow at full rate, some of
      // them open packets that the next first word cuts, so that two replies end on one edge, and
      // a two-word or five-word request with a one-word reply drains the queue again
      repeat (24) begin
        void'(coef_read($urandom_range(127, 0)));
        repeat ($urandom_range(14, 5)) begin
          packet.delete();
          packet.push_back({4'($urandom_range(15, 0)), 12'($urandom)});
          void'(push_packet(packet, 1, !chance(10)));
        end
        case ($urandom_range(3, 0))
          0: void'(reg_read($urandom_range(7, 0)));
          1: void'(coef_write($urandom_range(127, 0), {$urandom, $urandom}));
          2: void'(reg_write($urandom_range(255, 5), $urandom_range(65535, 0)));
          default: ;
        endcase
      end
      void'(reg_read($urandom_range(5, 0)));
      wait_config();
      expect_count("responses that left a full response queue", model.full_queue, 30);

      // words of one packet spread over idle cycles
      gap_pct = 40;
      repeat (150) begin
        case ($urandom_range(4, 0))
          0: void'(coef_read($urandom_range(127, 0)));
          1: void'(coef_write($urandom_range(127, 0), {$urandom, $urandom}));
          2: aborted_packet($urandom_range(15, 0), $urandom_range(4, 1));
          default: void'(reg_read($urandom_range(7, 0)));
        endcase
        push_idle($urandom_range(3, 0));
      end
      gap_pct = 0;
      wait_config();

      for (int s = 0; s < 6; s++)
        expect_count($sformatf("responses with status %0d", s), model.status_count[s], 4);
      expect_count("aborted packets", model.aborts, 60);
      expect_count("stray words", model.strays, 20);
      expect_count("responses checked", model.responses_checked, 1500);
      expect_count("responses owed at once", model.deepest_backlog, 8);
      finish_test();
    endtask

    // configuration and arming while the stream is held
    task test_hold_config();
      bit [15:0] status;
      stream_defaults();
      bubble_pct = 2;
      frame_gap_min = 20;
      frame_gap_max = 40;
      stream_on = 0;
      reset_block(2);
      for (int s = 0; s < 8; s++)
        program_set(s, COEF_FULL);
      wait_config();
      frame_count = frame_gap_max;
      stream_on = 1;
      cycles(100);

      for (int i = 0; i < 10; i++) begin
        int set = $urandom_range(7, 0);
        int hold_for = $urandom_range(400, 60);
        wait_switch();
        cycles($urandom_range(20, 0));
        hold_high = 1;
        cycles($urandom_range(6, 0));
        if (i % 2 == 0)
          void'(coef_write(16 * set + 1, coef_word(COEF_FULL)));
        switch_to(set, 0, 6, 0, 1);
        for (int b = 0; b < BANDS; b++)
          if (chance(40) && model.band_idle(b))
            void'(reg_write(b, $urandom_range(MAX_SKEW, 0)));
        repeat ($urandom_range(20, 4))
          side_request();
        read_status(status);
        cycles(hold_for);
        read_status(status);
        hold_high = 0;
        wait_switch();
        cycles($urandom_range(100, 40));
      end

      // short holds around an arm
      hold_burst_pct = 5;
      hold_burst_min = 1;
      hold_burst_max = 40;
      repeat (4) begin
        switch_to($urandom_range(7, 0), 1, 4);
        wait_switch();
        cycles(80);
      end
      expect_count("band switches", model.switches, 50);
      expect_count("coefficient words written during their preload", model.races, 10);
      finish_test();
    endtask

    task test_reset();
      bit [15:0] status;
      stream_defaults();
      hold_pct = 15;
      bubble_pct = 5;
      frame_gap_min = 20;
      frame_gap_max = 50;

      // alone, with the stream off
      stream_on = 0;
      reset_block(2);
      for (int s = 0; s < 4; s++)
        program_set(s, COEF_FULL);
      wait_config();
      reset_block(2);
      for (int a = 0; a < 6; a++)
        void'(reg_read(a));
      wait_config();
      stream_on = 1;

      for (int i = 0; i < 24; i++) begin
        int length = i % 3 == 0 ? 2 : $urandom_range(6, 2);
        cycles($urandom_range(120, 20));
        case (i % 8)
          // during a preload or a switch
          0: begin
            switch_to($urandom_range(3, 0));
            cycles($urandom_range(40, 0));
          end
          1: begin
            wait_switch();
            markers_blocked = 1;
            void'(reg_write(REG_ARM, $urandom_range(3, 0)));
            cycles($urandom_range(12, 2));
          end
          // during a skew change
          2: begin
            int band = $urandom_range(BANDS - 1, 0);
            wait_band(band);
            void'(reg_write(band, $urandom_range(MAX_SKEW, 0)));
            cycles($urandom_range(60, 1));
          end
          // inside a request packet
          3: begin
            gap_pct = 30;
            void'(coef_write(16 * 4 + $urandom_range(15, 0), coef_word(COEF_FULL)));
            gap_pct = 0;
            cycles($urandom_range(4, 1));
            cfg_queue.delete();
          end
          // inside a response
          4: begin
            wait_config();
            void'(coef_read($urandom_range(127, 0)));
            while (seen_cfg_valid !== 1'b1)
              @(driven);
            cycles($urandom_range(3, 0));
          end
          // a packet's tail after reset is stray words
          5: begin
            void'(coef_write(16 * 5 + $urandom_range(15, 0), coef_word(COEF_FULL)));
            cycles(2);
          end
          default: ;
        endcase
        reset_block(length, i % 4 == 1, i % 2 == 0);
        cycles($urandom_range(3, 0));
        for (int a = 0; a < 6; a++)
          void'(reg_read(a));
        void'(coef_read($urandom_range(127, 0)));
      end
      wait_config();

      // the stream is held through a reset in traffic and a set is armed before it runs again, so
      // the first outputs after reset carry corrections and anything left from before the reset shows
      for (int i = 0; i < 8; i++) begin
        wait_switch();
        hold_high = 0;
        cycles($urandom_range(80, 30));
        hold_high = 1;
        cycles($urandom_range(3, 1));
        reset_block($urandom_range(4, 2));
        cycles($urandom_range(30, 0));
        switch_to($urandom_range(3, 0), 0, 0, 1);
        if (i % 2 == 0) begin
          force_marker(model.edge_count + 2);
          cycles(2);
          hold_high = 0;
        end else begin
          hold_high = 0;
          cycles(60);
          force_marker(model.edge_count + 2);
        end
        markers_blocked = 0;
        wait_switch();
        cycles(40);
      end
      cycles(200);
      expect_count("slots in the first cycle after reset", first_cycle_slots, 10);
      expect_count("requests in the first cycle after reset", first_cycle_requests, 10);
      finish_test();
    endtask

    task test_rounding();
      int skews[BANDS];
      stream_defaults();
      hold_pct = 5;
      bubble_pct = 1;
      frame_gap_min = 40;
      frame_gap_max = 60;
      stream_on = 0;
      reset_block(2);
      program_set(1, COEF_TIES);
      program_set(2, COEF_EXTREME);
      program_set(3, COEF_SMALL);
      program_set(4, COEF_TIES);
      for (int b = 0; b < BANDS; b++)
        skews[b] = $urandom_range(8, 0);
      set_skews(skews);
      wait_config();
      frame_count = frame_gap_max;
      stream_on = 1;

      for (int i = 0; i < 8; i++) begin
        sym_style = i % 2 == 0 ? SYM_EDGES : SYM_EXTREME;
        switch_to(i % 4 + 1);
        wait_switch();
        cycles(600);
      end
      expect_count("E of +64", model.ties_plus, 3);
      expect_count("E of -64", model.ties_minus, 3);
      expect_count("other ties", model.ties_other, 20);
      expect_count("K clamped at 127", model.k_high, 20);
      expect_count("K clamped at -128", model.k_low, 20);
      expect_count("outputs clamped at 127", model.sum_high, 20);
      expect_count("outputs clamped at -128", model.sum_low, 20);
      finish_test();
    endtask

    // every STATUS field read across the window of each of its events, the settled value judged
    // on both sides and either value inside
    task test_status();
      int skews[BANDS];
      stream_defaults();
      hold_pct = 10;
      hold_burst_pct = 1;
      hold_burst_min = 2;
      hold_burst_max = 8;
      bubble_pct = 2;
      frame_gap_min = 16;
      frame_gap_max = 48;
      stream_on = 0;
      reset_block(2);
      for (int s = 0; s < 8; s++)
        program_set(s, COEF_MODERATE);
      for (int b = 0; b < BANDS; b++)
        skews[b] = $urandom_range(MAX_SKEW, 0);
      set_skews(skews);
      wait_config();
      frame_count = frame_gap_max;
      stream_on = 1;
      for (int b = 0; b < BANDS; b++)
        sweep_status(SWEEP_BAND + b, 2);

      for (int i = 0; i < 20; i++) begin
        int band = $urandom_range(BANDS - 1, 0);
        int set = $urandom_range(7, 0);

        // a skew change, from its write to its settling
        wait_band(band);
        void'(reg_write(band, chance(20) ? model.skew_reg[band] : $urandom_range(MAX_SKEW, 0)));
        sweep_status(SWEEP_BAND + band, 3);

        // an arm, with a coefficient request that delays the preload or one that comes too late
        // to, and the reads across the preload's end, the switch marker and the last band's switch
        wait_switch();
        markers_blocked = 1;
        protected_set = set;
        void'(reg_write(REG_ARM, set));
        case (i % 3)
          0: void'(coef_read($urandom_range(127, 0)));
          1: begin
            push_idle($urandom_range(8, 3));
            void'(coef_write(16 * ((set + 1) % 8) + $urandom_range(15, 0), coef_word(COEF_MODERATE)));
          end
          default: ;
        endcase
        sweep_status(SWEEP_PRELOAD, 3);
        protected_set = -1;
        // the marker follows at once, and the reads around it start on either parity
        while (cfg_queue.size() > 0)
          @(driven);
        push_idle($urandom_range(1, 0));
        markers_blocked = 0;
        sweep_status(SWEEP_SWITCH, 3);
        cycles($urandom_range(20, 0));

        // a reset after every second switch, so that bit 7 rises often
        if (i % 2 == 1) begin
          reset_block($urandom_range(3, 2));
          sweep_status(SWEEP_SWITCH, 2);
        end
      end

      expect_count("STATUS reads inside a preload's end", model.window_reads[WIN_PRELOAD], 12);
      expect_count("STATUS reads inside a switch marker's take", model.window_reads[WIN_TAKEN], 10);
      expect_count("STATUS reads inside a switch's completion", model.window_reads[WIN_SWITCHED], 4);
      expect_count("STATUS reads inside a change's settling",
                   model.window_reads[WIN_CHANGE] + model.window_reads[WIN_CHANGE + 1]
                   + model.window_reads[WIN_CHANGE + 2] + model.window_reads[WIN_CHANGE + 3], 12);
      finish_test();
    endtask

    // edges a test may take before the watchdog ends it, about three times its length
    function int watchdog(string name);
      case (name)
        "workload": return 40000;
        "skew_change": return 45000;
        "config": return 30000;
        "hold_config": return 30000;
        default: return 20000;
      endcase
    endfunction

    task run(string name);
      test = name;
      case (name)
        "workload": test_workload();
        "bubbles": test_bubbles();
        "skews": test_skews();
        "skew_change": test_skew_change();
        "switch": test_switch();
        "config": test_config();
        "hold_config": test_hold_config();
        "reset": test_reset();
        "rounding": test_rounding();
        "status": test_status();
        default: begin
          $display("ERROR unknown test %s", name);
          failures++;
          finish_now();
        end
      endcase
    endtask


  endclass

endpackage
