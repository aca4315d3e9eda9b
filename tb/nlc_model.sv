package nlc_model_pkg;

  import nlc_pkg::*;

  // what the input port register samples on one edge
  typedef struct packed {
    logic rst_n;
    logic hold;
    logic valid;
    logic frame;
    logic [127:0] sym;
    logic cfg_valid;
    logic cfg_first;
    logic cfg_last;
    logic [15:0] cfg_data;
  } sample_t;

  // opcodes
  localparam bit [3:0] OP_REG_WRITE = 4'd1;
  localparam bit [3:0] OP_REG_READ = 4'd2;
  localparam bit [3:0] OP_COEF_WRITE = 4'd3;
  localparam bit [3:0] OP_COEF_READ = 4'd4;

  // response statuses
  localparam bit [3:0] ST_OK = 4'd0;
  localparam bit [3:0] ST_LENGTH = 4'd1;
  localparam bit [3:0] ST_OPCODE = 4'd2;
  localparam bit [3:0] ST_ADDRESS = 4'd3;
  localparam bit [3:0] ST_BUSY = 4'd4;
  localparam bit [3:0] ST_ABORTED = 4'd5;

  // registers
  localparam int REG_ARM = 4;
  localparam int REG_STATUS = 5;

  // fixed timing
  localparam int DEPTH = 22;
  localparam int CHANGE_LEAD = 3;
  localparam int RESPONSE_WAIT = 8;
  // coverage of the response queue of rtl/nlc_response_queue.sv, five descriptors deep: a reply
  // enters it 3 edges after its request's last word, or 4 where another reply of the same edge or
  // one such late reply of the edge before goes first, and it has left the queue when its header
  // is seen, one edge after it popped
  localparam int QUEUE_ENTRY = 3;
  localparam int QUEUE_DEPTH = 5;

  // STATUS windows of doc/interface.rst (STATUS timing): a read whose last word is sampled inside
  // one may see a field old or new, and one outside it sees the settled value. A request whose
  // outcome hangs on a field inside its window counts as a bench error.
  // preload end: from A + 9 to before A + 12, A the edge of the ARM write's last word, one edge
  // later for a coefficient request whose last word is sampled up to A + 8
  localparam int PRELOAD_FIRST = 9;
  localparam int PRELOAD_LAST = 12;
  localparam int PRELOAD_ISSUE = 8;
  // so a marker sampled up to A + 8 is not the switch marker
  localparam int PRELOAD_FLOOR = PRELOAD_FIRST - 1;
  // switch marker taken: the edges after the one that samples the marker, to before E0 + 3
  localparam int TAKEN_LAST = 3;
  // change done: from open edge E(20 + s) to before E(22 + s) of the change marker, s the old skew
  localparam int SETTLE_FIRST = 20;
  localparam int SETTLE_LAST = 22;
  // switch completed: from open edge E18 to before E19 of the aligned time of the last band's switch
  localparam int SWITCH_FIRST = 18;
  localparam int SWITCH_LAST = 19;

  // the windows: preload end, switch marker taken, switch completed, and each band's change
  localparam int WIN_PRELOAD = 0;
  localparam int WIN_TAKEN = 1;
  localparam int WIN_SWITCHED = 2;
  localparam int WIN_CHANGE = 3;
  localparam int WINDOWS = WIN_CHANGE + 4;

  // words that a preload may have taken for one output, where coefficient writes raced it
  localparam int CANDIDATES = 4;

  localparam int RING = 512;
  localparam int HISTORY = 1024;
  localparam int NEVER = 32'h7fffffff;

  typedef enum int {PEND_NONE, PEND_WAIT, PEND_MARKED, PEND_SETTLE} pending_t;
  typedef enum int {SW_IDLE, SW_PRELOAD, SW_READY, SW_SWITCHING, SW_SETTLE} phase_t;

  class nlc_response;
    int request_edge;
    bit [15:0] words[$];
    bit [15:0] care[$];
    bit status_read;
    bit coef_write;
    int coef_word;
    bit [63:0] coef_data;
    bit header_seen;
    bit late;
    bit queued_late;
  endclass

  class nlc_model;

    // results
    int errors;
    int bench_errors;
    int outputs_checked;
    int blanks_checked;
    int responses_checked;
    int edge_count;
    bit reset_seen;

    // coverage of the numeric and control cases
    int ties_plus;
    int ties_minus;
    int ties_other;
    int k_high;
    int k_low;
    int sum_high;
    int sum_low;
    int terms_blanked;
    int skips;
    int repeats;
    int changes;
    int switches;
    int switch_skipped;
    int switch_repeated;
    int aborts;
    int strays;
    int deepest_backlog;
    int full_queue;
    int deepest_queue;
    int status_count[16];

    // last status word seen on a STATUS read
    bit [15:0] status_seen;
    int status_reads_seen;

    // expected outputs of the last edge
    bit out_defined;
    bit out_valid;
    bit [127:0] out_sym;
    int out_time;

    // input port register
    sample_t port;
    int port_slot;

    // stream
    int slot_count;
    logic [127:0] slot_sym[RING];
    bit slot_valid[RING];
    bit slot_frame[RING];
    int presented[BANDS][RING];

    // skew per band; a change settles from edge settle_from and has settled at settle_until
    int skew_reg[BANDS];
    int live_skew[BANDS];
    pending_t pending[BANDS];
    int change_write[BANDS];
    int change_skew[BANDS];
    int change_time[BANDS];
    bit change_moved[BANDS];
    int settle_from[BANDS];
    int settle_until[BANDS];
    int change_event[BANDS];

    // coefficient switch: the preload ends by edge arm_edge + PRELOAD_LAST + preload_delays, and
    // the switch completes from edge finish_from and has completed at finish_until
    phase_t phase;
    int arm_reg;
    int arm_edge;
    int arm_event;
    int preload_delays;
    int ready_edge;
    int switch_marker;
    int switch_edge;
    int switch_event;
    int switch_time[BANDS];
    bit switch_applied[BANDS];
    int finish_from;
    int finish_until;
    bit switched_once;
    int active_set;
    int events;

    // coefficient banks, the word of each output [band][polarization]; where a coefficient write
    // with new data raced the preload of its word, every word the preload may have taken stands,
    // the word at the arm first, until the outputs tell them apart
    bit [63:0] active_word[BANDS][2][CANDIDATES];
    int active_count[BANDS][2];
    bit [63:0] active_old[BANDS][2];
    bit [63:0] shadow_word[BANDS][2][CANDIDATES];
    int shadow_count[BANDS][2];

    // words written during the preload of their set, and the word each output was seen to take
    int races;
    int race_old;
    int race_new;

    // group sums of the output being computed
    int group_re[GROUPS];
    int group_im[GROUPS];

    // expected output parts of the last edge, [band][polarization][candidate]
    bit [15:0] out_part[BANDS][2][CANDIDATES];

    // coefficient memory, kept through reset
    bit [63:0] memory[128];
    bit memory_known[128];

    // configuration parser and responses
    bit packet_open;
    bit [15:0] packet_words[$];
    int packet_length;
    nlc_response queue[$];
    int word_index;
    int last_word_edge;
    bit flush;

    // status as a read would see it after each edge: the settled or old value, and the fields
    // inside a window with their new value and the event that the window belongs to
    bit [15:0] status_value[HISTORY];
    bit [15:0] window_mask[HISTORY][WINDOWS];
    bit [15:0] window_new[HISTORY][WINDOWS];
    int window_event[HISTORY][WINDOWS];

    // the latest event of each window that a read saw new, and the reads inside each window
    int seen_new[WINDOWS];
    int window_reads[WINDOWS];
    int window_new_reads[WINDOWS];

    int report_limit;

    function new();
      errors = 0;
      bench_errors = 0;
      outputs_checked = 0;
      blanks_checked = 0;
      responses_checked = 0;
      ties_plus = 0;
      ties_minus = 0;
      ties_other = 0;
      k_high = 0;
      k_low = 0;
      sum_high = 0;
      sum_low = 0;
      terms_blanked = 0;
      skips = 0;
      repeats = 0;
      changes = 0;
      switches = 0;
      switch_skipped = 0;
      switch_repeated = 0;
      aborts = 0;
      strays = 0;
      deepest_backlog = 0;
      races = 0;
      race_old = 0;
      race_new = 0;
      full_queue = 0;
      deepest_queue = 0;
      foreach (status_count[i]) status_count[i] = 0;
      status_seen = 0;
      status_reads_seen = 0;
      out_valid = 0;
      out_sym = '0;
      out_time = 0;
      arm_edge = 0;
      ready_edge = 0;
      switch_marker = 0;
      switch_edge = 0;
      foreach (status_value[i])
        status_value[i] = 0;
      foreach (window_mask[i, w]) begin
        window_mask[i][w] = 0;
        window_new[i][w] = 0;
        window_event[i][w] = 0;
      end
      foreach (seen_new[w]) begin
        seen_new[w] = -1;
        window_reads[w] = 0;
        window_new_reads[w] = 0;
      end
      events = 0;
      report_limit = 30;
      edge_count = 0;
      reset_seen = 0;
      out_defined = 0;
      foreach (memory_known[i]) memory_known[i] = 0;
      flush = 0;
      word_index = 0;
      last_word_edge = -NEVER;
      clear();
    endfunction

    function void fail(string text);
      errors++;
      if (errors <= report_limit)
        $display("ERROR edge %0d: %s", edge_count, text);
    endfunction

    function void bench_fail(string text);
      bench_errors++;
      errors++;
      if (errors <= report_limit)
        $display("ERROR edge %0d: bench: %s", edge_count, text);
    endfunction

    // reset state
    function void clear();
      port = '0;
      port_slot = -1;
      slot_count = 0;
      foreach (slot_valid[i]) begin
        slot_valid[i] = 0;
        slot_frame[i] = 0;
        slot_sym[i] = '0;
      end
      foreach (presented[b, i]) presented[b][i] = -1;
      for (int b = 0; b < BANDS; b++) begin
        skew_reg[b] = 0;
        live_skew[b] = 0;
        pending[b] = PEND_NONE;
        change_write[b] = 0;
        change_skew[b] = 0;
        change_time[b] = NEVER;
        change_moved[b] = 1;
        settle_from[b] = NEVER;
        settle_until[b] = NEVER;
        change_event[b] = 0;
        switch_time[b] = NEVER;
        switch_applied[b] = 0;
      end
      foreach (active_count[b, p]) begin
        active_word[b][p][0] = '0;
        active_count[b][p] = 1;
        active_old[b][p] = '0;
        shadow_word[b][p][0] = '0;
        shadow_count[b][p] = 1;
      end
      phase = SW_IDLE;
      arm_reg = 0;
      preload_delays = 0;
      finish_from = NEVER;
      finish_until = NEVER;
      switched_once = 0;
      active_set = 0;
      packet_open = 0;
      packet_words.delete();
      packet_length = 0;
    endfunction

    // slot lookups
    function int present(int band, int aligned);
      if (aligned < 0)
        return -1;
      if (aligned >= slot_count) begin
        bench_fail($sformatf("aligned time %0d looked up before its slot", aligned));
        return -1;
      end
      return presented[band][aligned % RING];
    endfunction

    function bit valid_slot(int slot);
      if (slot < 0)
        return 0;
      return slot_valid[slot % RING];
    endfunction

    function int sample(int slot, int band, int pol, int part);
      logic [127:0] sym = slot_sym[slot % RING];
      return int'($signed(sym[32 * band + 16 * pol + 8 * part +: 8]));
    endfunction

    static function int level(int x);
      if (x < -64)
        return -3;
      if (x < 0)
        return -1;
      if (x < 64)
        return 1;
      return 3;
    endfunction

    static function int clamp(int x, int low, int high);
      return x < low ? low : x > high ? high : x;
    endfunction

    // group sums of one output of one aligned time
    function void group_sums(int band, int pol, int aligned);
      for (int g = 0; g < GROUPS; g++) begin
        group_re[g] = 0;
        group_im[g] = 0;
      end

      for (int k = 0; k < TERMS; k++) begin
        term_t entry = TERM_TABLE[k];
        int source = source_band(band, int'(entry.role));
        int pols[3];
        int offsets[3];
        int re[3];
        int im[3];
        bit ok = 1;
        int a_re, a_im, t_re, t_im, group;
        pols[0] = entry.first_pol ? 1 - pol : pol;
        pols[1] = entry.second_pol ? 1 - pol : pol;
        pols[2] = entry.third_pol ? 1 - pol : pol;
        offsets[0] = int'(entry.first_offset);
        offsets[1] = int'(entry.second_offset);
        offsets[2] = int'(entry.third_offset);
        for (int f = 0; f < 3; f++) begin
          int slot = present(source, aligned + offsets[f]);
          if (!valid_slot(slot)) begin
            ok = 0;
            re[f] = 0;
            im[f] = 0;
          end else begin
            re[f] = level(sample(slot, source, pols[f], 0));
            im[f] = level(sample(slot, source, pols[f], 1));
          end
        end
        if (!ok) begin
          terms_blanked++;
          continue;
        end

        // d1 * d2 * conj(d3)
        a_re = re[0] * re[1] - im[0] * im[1];
        a_im = re[0] * im[1] + im[0] * re[1];
        t_re = a_re * re[2] + a_im * im[2];
        t_im = a_im * re[2] - a_re * im[2];
        group = term_group(k);
        group_re[group] += t_re;
        group_im[group] += t_im;
      end
    endfunction

    // correction of the output whose group sums stand, with the coefficients of one word
    function void correct(bit [63:0] word, bit note, output int k_re, output int k_im);
      longint e_re = 0;
      longint e_im = 0;
      longint r_re;
      longint r_im;
      for (int g = 0; g < GROUPS; g++) begin
        bit [15:0] c = word[16 * (g % 4) +: 16];
        longint c_re = longint'($signed(c[7:0]));
        longint c_im = longint'($signed(c[15:8]));
        e_re += c_re * group_re[g] - c_im * group_im[g];
        e_im += c_re * group_im[g] + c_im * group_re[g];
      end
      if (note) begin
        note_rounding(e_re);
        note_rounding(e_im);
      end
      r_re = (e_re + 64) >>> ROUND_SHIFT;
      r_im = (e_im + 64) >>> ROUND_SHIFT;
      k_re = clamp(int'(r_re), -128, 127);
      k_im = clamp(int'(r_im), -128, 127);
    endfunction

    function void note_rounding(longint e);
      longint r = (e + 64) >>> ROUND_SHIFT;
      if (e == 64)
        ties_plus++;
      else if (e == -64)
        ties_minus++;
      else if ((e & 127) == 64)
        ties_other++;
      if (r > 127)
        k_high++;
      if (r < -128)
        k_low++;
    endfunction

    // output port register on an open edge
    function void output_time(int aligned);
      out_valid = 1;
      out_time = aligned;
      for (int b = 0; b < BANDS; b++) begin
        if (switch_time[b] != NEVER && !switch_applied[b] && aligned >= switch_time[b]) begin
          active_word[b] = shadow_word[b];
          active_count[b] = shadow_count[b];
          for (int p = 0; p < 2; p++)
            active_old[b][p] = shadow_word[b][p][0];
          switch_applied[b] = 1;
        end
        if (!valid_slot(present(b, aligned)))
          out_valid = 0;
      end
      out_sym = '0;
      if (!out_valid)
        return;

      for (int b = 0; b < BANDS; b++) begin
        int slot = present(b, aligned);
        for (int p = 0; p < 2; p++) begin
          group_sums(b, p, aligned);
          for (int c = 0; c < active_count[b][p]; c++) begin
            int k_re, k_im, y_re, y_im;
            correct(active_word[b][p][c], c == 0, k_re, k_im);
            y_re = sample(slot, b, p, 0) + k_re;
            y_im = sample(slot, b, p, 1) + k_im;
            if (c == 0 && (y_re > 127 || y_im > 127))
              sum_high++;
            if (c == 0 && (y_re < -128 || y_im < -128))
              sum_low++;
            out_part[b][p][c] = {8'(clamp(y_im, -128, 127)), 8'(clamp(y_re, -128, 127))};
          end
          out_sym[32 * b + 16 * p +: 16] = out_part[b][p][0];
        end
      end
    endfunction

    // one rising edge of clk, with the values it samples
    function void step(sample_t in);
      edge_count++;

      // responses owed before a reset could still leave on the edge that sampled it
      if (flush) begin
        drop_responses();
        flush = 0;
      end

      // output port register
      out_defined = reset_seen;
      out_valid = 0;
      out_time = -NEVER;
      if (port.rst_n && !port.hold && port_slot >= 0)
        output_time(port_slot - DEPTH + 1);

      // the edge that samples a low reset clears everything on the next one
      if (!in.rst_n) begin
        flush = 1;
        clear();
        reset_seen = 1;
        record_status();
        return;
      end

      advance();

      if (in.cfg_valid)
        take_word(in.cfg_first, in.cfg_last, in.cfg_data);

      port_slot = -1;
      if (!in.hold)
        accept_slot(in);

      port = in;
      record_status();
    endfunction

    // the status changes that take effect at this edge, before the requests it samples are decided
    function void advance();
      for (int b = 0; b < BANDS; b++) begin
        if (pending[b] == PEND_MARKED && edge_count >= settle_from[b])
          pending[b] = PEND_SETTLE;
        if (pending[b] == PEND_SETTLE && edge_count >= settle_until[b])
          pending[b] = PEND_NONE;
      end
      if (phase == SW_PRELOAD && edge_count >= arm_edge + PRELOAD_LAST + preload_delays) begin
        phase = SW_READY;
        ready_edge = edge_count;
      end
      if (phase == SW_SWITCHING && edge_count >= finish_from)
        phase = SW_SETTLE;
      if (phase == SW_SETTLE && edge_count >= finish_until) begin
        phase = SW_IDLE;
        switched_once = 1;
        active_set = arm_reg;
      end
    endfunction

    function void accept_slot(sample_t in);
      int n = slot_count;
      bit marker = in.valid && in.frame;
      slot_count++;
      port_slot = n;
      slot_sym[n % RING] = in.sym;
      slot_valid[n % RING] = in.valid;
      slot_frame[n % RING] = in.frame;

      // a marker leaves the port register on the next edge
      if (marker) begin
        for (int b = 0; b < BANDS; b++)
          if (pending[b] == PEND_WAIT && edge_count + 1 >= change_write[b] + CHANGE_LEAD) begin
            pending[b] = PEND_MARKED;
            change_time[b] = n + live_skew[b];
            change_moved[b] = 0;
            settle_from[b] = NEVER;
            settle_until[b] = NEVER;
            change_event[b] = ++events;
            changes++;
            if (change_skew[b] < live_skew[b])
              skips++;
            if (change_skew[b] > live_skew[b])
              repeats++;
          end
        if (phase == SW_PRELOAD && edge_count > arm_edge + PRELOAD_FLOOR)
          bench_fail("marker while the preload may be finishing");
        if (phase == SW_READY) begin
          phase = SW_SWITCHING;
          switch_marker = n;
          switch_edge = edge_count;
          switch_event = ++events;
          finish_from = NEVER;
          finish_until = NEVER;
          for (int b = 0; b < BANDS; b++) begin
            switch_time[b] = NEVER;
            switch_applied[b] = 0;
          end
        end
      end

      // slot presented by each band at aligned time n
      for (int b = 0; b < BANDS; b++) begin
        if ((pending[b] == PEND_MARKED || pending[b] == PEND_SETTLE) && !change_moved[b] && n > change_time[b]) begin
          live_skew[b] = change_skew[b];
          change_moved[b] = 1;
        end
        presented[b][n % RING] = n - live_skew[b];
      end

      // a pending change settles while stream B passes the marker, presented at aligned time
      // change_time; open edge E(k) of aligned time t follows the edge that samples slot t + k - 1
      for (int b = 0; b < BANDS; b++)
        if (pending[b] == PEND_MARKED || pending[b] == PEND_SETTLE) begin
          if (settle_from[b] == NEVER && n >= change_time[b] + SETTLE_FIRST - 1)
            settle_from[b] = edge_count + 1;
          if (settle_until[b] == NEVER && n >= change_time[b] + SETTLE_LAST - 1)
            settle_until[b] = edge_count + 1;
        end

      // each band switches where its slot reaches the switch marker
      if (phase == SW_SWITCHING || phase == SW_SETTLE) begin
        int last = -NEVER;
        bit all = 1;
        for (int b = 0; b < BANDS; b++) begin
          int slot = presented[b][n % RING];
          if (switch_time[b] == NEVER && slot >= 0 && 8'(slot - switch_marker) < 8'd128) begin
            switch_time[b] = n;
            switches++;
            if (slot != switch_marker)
              switch_skipped++;
          end else if (switch_time[b] != NEVER && slot == switch_marker)
            switch_repeated++;
          if (switch_time[b] == NEVER)
            all = 0;
          else if (switch_time[b] > last)
            last = switch_time[b];
        end
        // the switch completes where the last band's bank loads
        if (all && finish_from == NEVER && n >= last + SWITCH_FIRST - 1)
          finish_from = edge_count + 1;
        if (all && finish_until == NEVER && n >= last + SWITCH_LAST - 1)
          finish_until = edge_count + 1;
      end
    endfunction

    // configuration parser
    function void take_word(bit first, bit last, bit [15:0] data);
      if (first) begin
        if (packet_open) begin
          aborts++;
          void'(respond(packet_words[0][15:12], ST_ABORTED, packet_words[0][7:0]));
        end
        packet_open = 1;
        packet_words.delete();
        packet_words.push_back(data);
        packet_length = 1;
      end else if (!packet_open) begin
        strays++;
        return;
      end else begin
        packet_length++;
        if (packet_words.size() < 8)
          packet_words.push_back(data);
      end
      if (last) begin
        packet_open = 0;
        execute();
      end
    endfunction

    function nlc_response respond(bit [3:0] opcode, bit [3:0] status, bit [7:0] argument);
      nlc_response r = new();
      r.request_edge = edge_count;
      r.words.push_back({opcode, status, argument});
      r.care.push_back(16'hffff);
      r.status_read = 0;
      r.coef_write = 0;
      r.header_seen = 0;
      r.late = 0;
      r.queued_late = 0;
      if (queue.size() > 0) begin
        nlc_response previous = queue[queue.size() - 1];
        r.queued_late = previous.request_edge == edge_count
                        || previous.queued_late && previous.request_edge == edge_count - 1;
      end
      queue.push_back(r);
      if (queue.size() > deepest_backlog)
        deepest_backlog = queue.size();
      status_count[status]++;
      return r;
    endfunction

    function int opcode_length(bit [3:0] opcode);
      return opcode == OP_REG_WRITE || opcode == OP_REG_READ ? 2 : 5;
    endfunction

    function void execute();
      bit [15:0] header = packet_words[0];
      bit [3:0] opcode = header[15:12];
      bit [7:0] argument = header[7:0];
      int word = int'(header[6:0]);
      nlc_response r;

      if (opcode < OP_REG_WRITE || opcode > OP_COEF_READ) begin
        void'(respond(opcode, ST_OPCODE, argument));
        return;
      end
      if (packet_length != opcode_length(opcode)) begin
        void'(respond(opcode, ST_LENGTH, argument));
        return;
      end

      // a coefficient access takes the memory first, and one in the preload's reads delays it
      if ((opcode == OP_COEF_WRITE || opcode == OP_COEF_READ) && phase == SW_PRELOAD
          && edge_count > arm_edge && edge_count <= arm_edge + PRELOAD_ISSUE + preload_delays)
        preload_delays++;

      case (opcode)
        OP_REG_WRITE: register_write(int'(argument), packet_words[1]);
        OP_REG_READ: begin
          if (argument > REG_STATUS) begin
            void'(respond(opcode, ST_ADDRESS, argument));
          end else begin
            r = respond(opcode, ST_OK, argument);
            r.care.push_back(16'hffff);
            if (argument < BANDS)
              r.words.push_back(16'(skew_reg[argument]));
            else if (argument == REG_ARM)
              r.words.push_back(16'(arm_reg));
            else begin
              r.words.push_back(16'h0);
              r.status_read = 1;
            end
          end
        end
        OP_COEF_WRITE: begin
          bit [63:0] data = {packet_words[4], packet_words[3], packet_words[2], packet_words[1]};
          // the preload of the word's set may take the old word or the new one
          if (phase == SW_PRELOAD && word / 16 == arm_reg && word % 2 == 0)
            race(word, data);
          r = respond(opcode, ST_OK, argument);
          r.coef_write = 1;
          r.coef_word = word;
          r.coef_data = data;
          memory[word] = data;
          memory_known[word] = 1;
        end
        OP_COEF_READ: begin
          r = respond(opcode, ST_OK, argument);
          for (int j = 0; j < 4; j++) begin
            r.words.push_back(memory[word][16 * j +: 16]);
            r.care.push_back(memory_known[word] ? 16'hffff : 16'h0);
          end
        end
        default: ;
      endcase
    endfunction

    function void register_write(int address, bit [15:0] data);
      bit [3:0] opcode = OP_REG_WRITE;
      if (address < BANDS) begin
        if (data[15:6] != 0)
          bench_fail("skew write with bits above the field");
        if (data[5:0] > MAX_SKEW) begin
          void'(respond(opcode, ST_ADDRESS, 8'(address)));
        end else if (pending[address] == PEND_SETTLE) begin
          bench_fail($sformatf("skew write to band %0d while its change may be settling", address));
          void'(respond(opcode, ST_BUSY, 8'(address)));
        end else if (pending[address] != PEND_NONE) begin
          void'(respond(opcode, ST_BUSY, 8'(address)));
        end else begin
          void'(respond(opcode, ST_OK, 8'(address)));
          skew_reg[address] = int'(data[5:0]);
          pending[address] = PEND_WAIT;
          change_write[address] = edge_count;
          change_skew[address] = int'(data[5:0]);
          change_time[address] = NEVER;
          change_moved[address] = 0;
        end
      end else if (address == REG_ARM) begin
        if (data[15:3] != 0)
          bench_fail("arm write with bits above the field");
        if (phase == SW_SETTLE) begin
          bench_fail("arm while the last switch may be finishing");
          void'(respond(opcode, ST_BUSY, 8'(address)));
        end else if (phase != SW_IDLE) begin
          void'(respond(opcode, ST_BUSY, 8'(address)));
        end else begin
          void'(respond(opcode, ST_OK, 8'(address)));
          arm(int'(data[2:0]));
        end
      end else begin
        void'(respond(opcode, ST_ADDRESS, 8'(address)));
      end
    endfunction

    // a coefficient write with new data during the preload of its word's set
    function void race(int word, bit [63:0] data);
      int o = (word % 16) / 2;
      int b = o / 2;
      int p = o % 2;
      for (int c = 0; c < shadow_count[b][p]; c++)
        if (shadow_word[b][p][c] == data)
          return;
      if (shadow_count[b][p] == CANDIDATES) begin
        bench_fail($sformatf("more than %0d words for coefficient word %0d during one preload", CANDIDATES, word));
        return;
      end
      if (shadow_count[b][p] == 1)
        races++;
      shadow_word[b][p][shadow_count[b][p]++] = data;
    endfunction

    // the preload takes the set as it stands at the arm
    function void arm(int set);
      arm_reg = set;
      arm_edge = edge_count;
      arm_event = ++events;
      preload_delays = 0;
      phase = SW_PRELOAD;
      for (int b = 0; b < BANDS; b++)
        for (int p = 0; p < 2; p++) begin
          int word = 16 * set + 2 * (2 * b + p);
          if (!memory_known[word])
            bench_fail($sformatf("arming set %0d with coefficient word %0d unwritten", set, word));
          shadow_word[b][p][0] = memory[word];
          shadow_count[b][p] = 1;
        end
    endfunction

    // status as a read would see it after this edge
    function void record_status();
      bit [15:0] value = 0;
      int slot = edge_count % HISTORY;
      for (int w = 0; w < WINDOWS; w++)
        window_mask[slot][w] = 0;

      for (int b = 0; b < BANDS; b++)
        if (pending[b] != PEND_NONE)
          value[b] = 1;
      for (int b = 0; b < BANDS; b++)
        if (pending[b] == PEND_SETTLE)
          open_window(slot, WIN_CHANGE + b, 16'(1) << b, 16'h0, change_event[b]);

      case (phase)
        SW_PRELOAD: begin
          value[4] = 1;
          if (edge_count >= arm_edge + PRELOAD_FIRST)
            open_window(slot, WIN_PRELOAD, 16'h0030, 16'h0020, arm_event);
        end
        SW_READY: value[5] = 1;
        SW_SWITCHING: begin
          if (edge_count < switch_edge + TAKEN_LAST)
            value[5] = 1;
          else
            value[6] = 1;
          if (edge_count > switch_edge && edge_count < switch_edge + TAKEN_LAST)
            open_window(slot, WIN_TAKEN, 16'h0060, 16'h0040, switch_event);
        end
        SW_SETTLE: begin
          value[6] = 1;
          open_window(slot, WIN_SWITCHED, 16'h07c0, {5'd0, 3'(arm_reg), 8'h80}, switch_event);
        end
        default: ;
      endcase

      // the active set reads 0 until the first switch has completed
      value[7] = switched_once;
      if (switched_once)
        value[10:8] = 3'(active_set);
      status_value[slot] = value;
    endfunction

    function void open_window(int slot, int w, bit [15:0] mask, bit [15:0] value, int event_id);
      for (int v = 0; v < WINDOWS; v++)
        if (window_mask[slot][v] & mask)
          bench_fail($sformatf("STATUS windows %0d and %0d overlap at edge %0d", v, w, edge_count));
      window_mask[slot][w] = mask;
      window_new[slot][w] = value & mask;
      window_event[slot][w] = event_id;
    endfunction

    // reset drops the responses still owed, and leaves a coefficient write that may not have landed unknown
    function void drop_responses();
      foreach (queue[i])
        if (queue[i].coef_write && !queue[i].header_seen)
          memory_known[queue[i].coef_word] = 0;
      queue.delete();
      word_index = 0;
      last_word_edge = -NEVER;
    endfunction

    // output port checks, after the edge just stepped
    function void check_stream(logic valid, logic [127:0] sym);
      if (!out_defined)
        return;
      if (valid !== out_valid) begin
        fail($sformatf("out_valid %b, expected %b (aligned time %0d)", valid, out_valid, out_time));
        return;
      end
      if (!out_valid) begin
        blanks_checked++;
        return;
      end
      outputs_checked++;
      for (int b = 0; b < BANDS; b++) begin
        bit open = active_count[b][0] > 1 || active_count[b][1] > 1;
        if (!open && sym[32 * b +: 32] !== out_sym[32 * b +: 32])
          fail($sformatf("band %0d of aligned time %0d (slot %0d): out_sym %h, expected %h",
                         b, out_time, present(b, out_time), sym[32 * b +: 32], out_sym[32 * b +: 32]));
        for (int p = 0; p < 2 && open; p++)
          if (active_count[b][p] == 1 && sym[32 * b + 16 * p +: 16] !== out_part[b][p][0])
            fail($sformatf("band %0d polarization %0d of aligned time %0d (slot %0d): out_sym %h, expected %h",
                           b, p, out_time, present(b, out_time), sym[32 * b + 16 * p +: 16], out_part[b][p][0]));
          else if (active_count[b][p] > 1)
            narrow(b, p, sym[32 * b + 16 * p +: 16]);
      end
    endfunction

    // an output whose coefficient word raced the preload takes one of its words, whole, for good
    function void narrow(int b, int p, logic [15:0] part);
      int kept = 0;
      string words = "";
      for (int c = 0; c < active_count[b][p]; c++) begin
        words = {words, $sformatf(" %h", out_part[b][p][c])};
        if (part === out_part[b][p][c])
          active_word[b][p][kept++] = active_word[b][p][c];
      end
      if (kept == 0) begin
        fail($sformatf("band %0d polarization %0d of aligned time %0d (slot %0d): out_sym %h, expected one of%s, from the old or a new coefficient word",
                       b, p, out_time, present(b, out_time), part, words));
        return;
      end
      active_count[b][p] = kept;
      if (kept == 1) begin
        if (active_word[b][p][0] == active_old[b][p])
          race_old++;
        else
          race_new++;
      end
    endfunction

    function void check_config(logic valid, logic first, logic last, logic [15:0] data);
      nlc_response r;
      if (!out_defined)
        return;

      if (valid !== 1'b1) begin
        if (valid !== 1'b0)
          fail($sformatf("cfg_out_valid is %b", valid));
        if (word_index > 0)
          fail("response words are not consecutive");
        if (queue.size() > 0 && word_index == 0) begin
          r = queue[0];
          if (!r.late && edge_count > response_deadline(r)) begin
            fail($sformatf("no response to the request ending at edge %0d", r.request_edge));
            r.late = 1;
          end
        end
        return;
      end

      if (queue.size() == 0) begin
        fail($sformatf("response word %h with no request owed", data));
        return;
      end
      r = queue[0];
      if (word_index == 0) begin
        int waiting = 0;
        foreach (queue[i])
          if (queue[i].request_edge + QUEUE_ENTRY + int'(queue[i].queued_late) <= edge_count - 1)
            waiting++;
        if (waiting > deepest_queue)
          deepest_queue = waiting;
        if (waiting >= QUEUE_DEPTH)
          full_queue++;
        r.header_seen = 1;
        if (edge_count > response_deadline(r) && !r.late)
          fail($sformatf("header of the request ending at edge %0d left at edge %0d", r.request_edge, edge_count));
      end

      if (r.status_read && word_index == 1)
        check_status_word(r, data);
      else if ((data & r.care[word_index]) !== (r.words[word_index] & r.care[word_index]))
        fail($sformatf("response word %0d is %h, expected %h (request ending at edge %0d)",
                       word_index, data, r.words[word_index], r.request_edge));
      if (first !== (word_index == 0))
        fail($sformatf("cfg_out_first %b on response word %0d", first, word_index));
      if (last !== (word_index == r.words.size() - 1))
        fail($sformatf("cfg_out_last %b on response word %0d of %0d", last, word_index, r.words.size()));

      word_index++;
      if (word_index == r.words.size()) begin
        responses_checked++;
        word_index = 0;
        last_word_edge = edge_count;
        void'(queue.pop_front());
      end
    endfunction

    function int response_deadline(nlc_response r);
      int wait_edge = r.request_edge + RESPONSE_WAIT;
      return last_word_edge + 1 > wait_edge ? last_word_edge + 1 : wait_edge;
    endfunction

    // a read returns the status after the edge that samples its last word: each field inside a
    // window old or new, with the fields of one event together and never old after a read that
    // saw the event's new value, and every other field settled
    function void check_status_word(nlc_response r, logic [15:0] data);
      int slot = r.request_edge % HISTORY;
      bit [15:0] value = status_value[slot];
      bit [15:0] fixed = 16'hffff;
      status_seen = data;
      status_reads_seen++;
      if (edge_count - r.request_edge >= HISTORY) begin
        bench_fail("STATUS read older than the status history");
        return;
      end
      for (int w = 0; w < WINDOWS; w++)
        fixed &= ~window_mask[slot][w];
      if ((data & fixed) !== (value & fixed))
        fail($sformatf("STATUS read %h (request ending at edge %0d), expected %h under mask %h",
                       data, r.request_edge, value, fixed));
      for (int w = 0; w < WINDOWS; w++) begin
        bit [15:0] mask = window_mask[slot][w];
        logic [15:0] bits = data & mask;
        if (mask == 0)
          continue;
        window_reads[w]++;
        if (bits === window_new[slot][w]) begin
          window_new_reads[w]++;
          seen_new[w] = window_event[slot][w];
          // a read that saw the preload finished tells the model early
          if (w == WIN_PRELOAD && phase == SW_PRELOAD && window_event[slot][w] == arm_event) begin
            phase = SW_READY;
            ready_edge = edge_count;
          end
        end else if (bits === (value & mask)) begin
          if (seen_new[w] == window_event[slot][w])
            fail($sformatf("STATUS read %h (request ending at edge %0d): bits %h went back to %h after a read saw %h",
                           data, r.request_edge, mask, bits, window_new[slot][w]));
        end else
          fail($sformatf("STATUS read %h (request ending at edge %0d): bits %h are %h, neither the old %h nor the new %h",
                         data, r.request_edge, mask, bits, value & mask, window_new[slot][w]));
      end
    endfunction

    // queries for the stimulus
    function bit marker_allowed(int at_edge);
      return !(phase == SW_PRELOAD && at_edge > arm_edge + PRELOAD_FLOOR);
    endfunction

    function int responses_owed();
      return queue.size() + (packet_open ? 1 : 0);
    endfunction

    function bit switch_idle();
      return phase == SW_IDLE;
    endfunction

    function bit band_idle(int band);
      return pending[band] == PEND_NONE;
    endfunction

    // the latest switch has left every band
    function bit switch_done();
      return switched_once && switch_idle();
    endfunction

  endclass

endpackage
