Bench for layout revision B1, applied to a copy of the locked bench. The
model now judges bits 12:11 of every STATUS read exactly. It keeps the edge
on which each refused response and each dropped word counts: a refused
response on the edge at which the response queue's first stage takes it in,
two edges after the word that ends its request or three where it waits
behind another reply, and a dropped word on the edge after the one that
samples it. A STATUS read with status ok returns and removes the events that
count before its own reply's first-stage edge, and the edge after a reset
removes them all. Bits 15:13 are still judged as 0.

Two tests are added. The flags test runs each refusal status and a dropped
word, alone and together, with every case read twice so that the second read
shows the clear, refused STATUS reads, requests that must not clear (other
registers, coefficient word 5, writes to address 5, reads of 13 and of every
other address whose low three bits are 5), STATUS reads whose first word
aborts an open write, events on the edge before, on and after the sampling
edge, and resets with flags set, with words on the edges before and during
them and a dropped word in the first cycle after. These run with the stream
running and then held, and each case also states its expected flags in the
test. The flag_traffic test sends random requests back to back and with gaps,
with the stream running and held, fills the response queue, and resets in
traffic. No refused response of another request can count on a sampling
edge, since the first stage takes one reply per edge, and no dropped word can
count on the edge before it, since the read's last word is sampled there.

diff -u a/tb/nlc_model.sv b/tb/nlc_model.sv
--- a/tb/nlc_model.sv
+++ b/tb/nlc_model.sv
@@ -43,6 +43,11 @@
   // is seen, one edge after it popped
   localparam int QUEUE_ENTRY = 3;
   localparam int QUEUE_DEPTH = 5;
+  // sticky STATUS flags: a refused reply counts on the edge at which the queue's first stage takes
+  // it in, a dropped word on the edge after the one that samples it, and a STATUS read with status
+  // ok returns what counts before its own reply's first-stage edge
+  localparam int FIRST_STAGE = QUEUE_ENTRY - 1;
+  localparam int DROP_DELAY = 1;
 
   // STATUS windows of doc/interface.rst (STATUS timing): a read whose last word is sampled inside
   // one may see a field old or new, and one outside it sees the settled value. A request whose
@@ -91,6 +96,7 @@
     bit header_seen;
     bit late;
     bit queued_late;
+    int stage_edge;
   endclass
 
   class nlc_model;
@@ -130,6 +136,18 @@
     bit [15:0] status_seen;
     int status_reads_seen;
 
+    // sticky flags: the edges on which the events not yet read count, oldest first, and bits
+    // 12:11 of every STATUS read seen
+    int refused_events[$];
+    int dropped_events[$];
+    logic [1:0] flags_seen[$];
+
+    // coverage of the flags: reads by bits 12:11, events on the edge before, on and after a
+    // read's sampling edge [refused, dropped][before, on, after], and flags that a reset cleared
+    int flag_reads[4];
+    int flag_margin[2][3];
+    int flags_reset;
+
     // expected outputs of the last edge
     bit out_defined;
     bit out_valid;
@@ -255,6 +273,9 @@
       full_queue = 0;
       deepest_queue = 0;
       foreach (status_count[i]) status_count[i] = 0;
+      foreach (flag_reads[i]) flag_reads[i] = 0;
+      foreach (flag_margin[k, m]) flag_margin[k][m] = 0;
+      flags_reset = 0;
       status_seen = 0;
       status_reads_seen = 0;
       out_valid = 0;
@@ -513,6 +534,7 @@
       // responses owed before a reset could still leave on the edge that sampled it
       if (flush) begin
         drop_responses();
+        drop_flags();
         flush = 0;
       end
 
@@ -665,6 +687,7 @@
         packet_length = 1;
       end else if (!packet_open) begin
         strays++;
+        dropped_events.push_back(edge_count + DROP_DELAY);
         return;
       end else begin
         packet_length++;
@@ -692,6 +715,9 @@
         r.queued_late = previous.request_edge == edge_count
                         || previous.queued_late && previous.request_edge == edge_count - 1;
       end
+      r.stage_edge = edge_count + FIRST_STAGE + int'(r.queued_late);
+      if (status != ST_OK)
+        refused_events.push_back(r.stage_edge);
       queue.push_back(r);
       if (queue.size() > deepest_backlog)
         deepest_backlog = queue.size();
@@ -899,6 +925,40 @@
       last_word_edge = -NEVER;
     endfunction
 
+    // the reset clears both flags on the edge after the one that samples it, and an event that
+    // counts on that edge or comes from a request before it is lost with its response
+    function void drop_flags();
+      bit set = 0;
+      foreach (refused_events[i])
+        if (refused_events[i] < edge_count)
+          set = 1;
+      foreach (dropped_events[i])
+        if (dropped_events[i] < edge_count)
+          set = 1;
+      if (set)
+        flags_reset++;
+      refused_events.delete();
+      dropped_events.delete();
+    endfunction
+
+    // the events that a STATUS read sampled on edge stage returns, taken off the list
+    function bit take_events(ref int events_owed[$], input int stage, input int kind);
+      bit flag = 0;
+      while (events_owed.size() > 0 && events_owed[0] < stage) begin
+        if (events_owed[0] == stage - 1)
+          flag_margin[kind][0]++;
+        void'(events_owed.pop_front());
+        flag = 1;
+      end
+      foreach (events_owed[i]) begin
+        if (events_owed[i] == stage)
+          flag_margin[kind][1]++;
+        if (events_owed[i] == stage + 1)
+          flag_margin[kind][2]++;
+      end
+      return flag;
+    endfunction
+
     // output port checks, after the edge just stepped
     function void check_stream(logic valid, logic [127:0] sym);
       if (!out_defined)
@@ -1025,6 +1085,14 @@
         bench_fail("STATUS read older than the status history");
         return;
       end
+      value[11] = take_events(refused_events, r.stage_edge, 0);
+      value[12] = take_events(dropped_events, r.stage_edge, 1);
+      flags_seen.push_back(data[12:11]);
+      flag_reads[value[12:11]]++;
+      if (data[12:11] !== value[12:11])
+        fail($sformatf("STATUS read %h (request ending at edge %0d, sampled at edge %0d): refused %b and dropped %b, expected %b and %b",
+                       data, r.request_edge, r.stage_edge, data[11], data[12], value[11], value[12]));
+      fixed[12:11] = 2'b00;
       for (int w = 0; w < WINDOWS; w++)
         fixed &= ~window_mask[slot][w];
       if ((data & fixed) !== (value & fixed))
diff -u a/tb/nlc_stimulus.sv b/tb/nlc_stimulus.sv
--- a/tb/nlc_stimulus.sv
+++ b/tb/nlc_stimulus.sv
@@ -1462,6 +1462,406 @@
       finish_test();
     endtask
 
+    // sticky STATUS flags
+
+    // a valid word outside every packet, which is dropped
+    function int stray_word();
+      bit [15:0] words[$];
+      words.push_back(16'($urandom));
+      return push_packet(words, 0, chance(50));
+    endfunction
+
+    // half of them with a known opcode and a valid address
+    function int one_word_packet();
+      bit [15:0] words[$];
+      int op = $urandom_range(OP_COEF_READ, OP_REG_WRITE);
+      if (chance(50))
+        words.push_back({4'($urandom_range(15, 0)), 12'($urandom)});
+      else
+        words.push_back(header(4'(op), op <= OP_REG_READ ? $urandom_range(REG_STATUS, 0) : $urandom_range(127, 0)));
+      return push_packet(words);
+    endfunction
+
+    // a band whose skew may be written now, or -1
+    function int idle_band();
+      int bands[$];
+      for (int b = 0; b < BANDS; b++)
+        if (model.band_idle(b))
+          bands.push_back(b);
+      if (bands.size() == 0)
+        return -1;
+      return bands[$urandom_range(bands.size() - 1, 0)];
+    endfunction
+
+    // one request refused with the status given
+    task refuse(bit [3:0] status);
+      bit [15:0] packet[$];
+      int op;
+      int length;
+      int band;
+      case (status)
+        ST_LENGTH: begin
+          op = $urandom_range(OP_COEF_READ, OP_REG_WRITE);
+          do
+            length = $urandom_range(7, 1);
+          while (length == (op <= OP_REG_READ ? 2 : 5));
+          packet.push_back(header(4'(op), op <= OP_REG_READ ? $urandom_range(5, 0) : $urandom_range(127, 0)));
+          for (int i = 1; i < length; i++)
+            packet.push_back(16'($urandom));
+          void'(push_packet(packet));
+        end
+        ST_OPCODE: begin
+          op = chance(30) ? 0 : $urandom_range(15, OP_COEF_READ + 1);
+          packet.push_back({4'(op), 12'($urandom)});
+          repeat ($urandom_range(5, 0))
+            packet.push_back(16'($urandom));
+          void'(push_packet(packet));
+        end
+        ST_ADDRESS: begin
+          case ($urandom_range(2, 0))
+            0: void'(reg_write($urandom_range(255, REG_STATUS), $urandom_range(65535, 0)));
+            1: void'(reg_read($urandom_range(255, REG_STATUS + 1)));
+            default: void'(reg_write($urandom_range(BANDS - 1, 0), $urandom_range(63, MAX_SKEW + 1)));
+          endcase
+        end
+        // a second skew write right behind an accepted one, to a band with no change left
+        ST_BUSY: begin
+          while (model.edge_count < queued_until)
+            @(driven);
+          band = idle_band();
+          if (band < 0) begin
+            band = $urandom_range(BANDS - 1, 0);
+            wait_band(band);
+          end
+          void'(reg_write(band, $urandom_range(MAX_SKEW, 0)));
+          void'(reg_write(band, $urandom_range(MAX_SKEW, 0)));
+        end
+        default: begin
+          aborted_packet($urandom_range(15, 0), $urandom_range(4, 1));
+          void'(reg_read($urandom_range(BANDS, 0)));
+        end
+      endcase
+    endtask
+
+    // a STATUS read refused for its length or cut by the next first word
+    function void refused_status_read(int variant);
+      bit [15:0] packet[$];
+      packet.push_back(header(OP_REG_READ, REG_STATUS));
+      case (variant)
+        0: void'(push_packet(packet));
+        1: begin
+          repeat ($urandom_range(5, 2))
+            packet.push_back(16'($urandom));
+          void'(push_packet(packet));
+        end
+        default: begin
+          if (chance(50))
+            packet.push_back(16'($urandom));
+          void'(push_packet(packet, 1, 0));
+          void'(reg_read($urandom_range(BANDS, 0)));
+        end
+      endcase
+    endfunction
+
+    // requests that must not clear the flags, and whether they are refused; the coefficient
+    // requests carry argument 5 in all eight bits, as a STATUS read does
+    function bit no_clear(int variant);
+      bit [15:0] packet[$];
+      bit [63:0] data = coef_word(COEF_FULL);
+      case (variant)
+        0: void'(reg_read($urandom_range(REG_ARM, 0)));
+        1: begin
+          packet.push_back({OP_COEF_READ, 4'($urandom), 8'(REG_STATUS)});
+          repeat (4)
+            packet.push_back(16'($urandom));
+          void'(push_packet(packet));
+        end
+        2: begin
+          packet.push_back({OP_COEF_WRITE, 4'($urandom), 8'(REG_STATUS)});
+          for (int j = 0; j < 4; j++)
+            packet.push_back(data[16 * j +: 16]);
+          void'(push_packet(packet));
+        end
+        3: begin
+          void'(reg_write(REG_STATUS, $urandom_range(65535, 0)));
+          return 1;
+        end
+        4: begin
+          void'(reg_read(13));
+          return 1;
+        end
+        default: begin
+          void'(reg_read(8 * $urandom_range(31, 1) + REG_STATUS));
+          return 1;
+        end
+      endcase
+      return 0;
+    endfunction
+
+    // bits 12:11 (dropped, refused) of the STATUS reads answered from read number mark on
+    task expect_flags(int mark, bit [1:0] expected[$], string what);
+      wait_config();
+      if (model.flags_seen.size() - mark != expected.size()) begin
+        model.fail($sformatf("%s: %0d STATUS reads answered, %0d expected", what,
+                             model.flags_seen.size() - mark, expected.size()));
+        return;
+      end
+      foreach (expected[i])
+        if (model.flags_seen[mark + i] !== expected[i])
+          model.fail($sformatf("%s: STATUS read %0d returned dropped and refused %b, expected %b",
+                               what, i + 1, model.flags_seen[mark + i], expected[i]));
+    endtask
+
+    // every event alone and with others, read twice so that the second read shows the clear
+    task flag_cases();
+      int mark;
+      bit refused;
+      bit [15:0] packet[$];
+
+      // each refusal and a dropped word
+      for (int status = ST_LENGTH; status <= ST_ABORTED; status++) begin
+        mark = model.flags_seen.size();
+        refuse(4'(status));
+        void'(reg_read(REG_STATUS));
+        void'(reg_read(REG_STATUS));
+        expect_flags(mark, '{2'b01, 2'b00}, $sformatf("refused with status %0d", status));
+      end
+      mark = model.flags_seen.size();
+      repeat ($urandom_range(3, 1))
+        void'(stray_word());
+      void'(reg_read(REG_STATUS));
+      void'(reg_read(REG_STATUS));
+      expect_flags(mark, '{2'b10, 2'b00}, "dropped word");
+      mark = model.flags_seen.size();
+      if (chance(50))
+        void'(stray_word());
+      refuse(4'($urandom_range(ST_ABORTED, ST_LENGTH)));
+      void'(stray_word());
+      void'(reg_read(REG_STATUS));
+      void'(reg_read(REG_STATUS));
+      expect_flags(mark, '{2'b11, 2'b00}, "dropped word and refusal");
+
+      // a refused STATUS read sets bit 11 and clears neither bit
+      for (int variant = 0; variant < 3; variant++) begin
+        mark = model.flags_seen.size();
+        void'(stray_word());
+        refused_status_read(variant);
+        void'(reg_read(REG_STATUS));
+        void'(reg_read(REG_STATUS));
+        expect_flags(mark, '{2'b11, 2'b00}, $sformatf("refused STATUS read, variant %0d", variant));
+      end
+
+      // other registers, coefficient word 5, writes to address 5 and reads of addresses 13 and
+      // up whose low bits are 5 clear nothing
+      for (int variant = 0; variant < 6; variant++) begin
+        mark = model.flags_seen.size();
+        void'(stray_word());
+        refused = no_clear(variant);
+        void'(reg_read(REG_STATUS));
+        void'(reg_read(REG_STATUS));
+        expect_flags(mark, '{{1'b1, refused}, 2'b00}, $sformatf("request that does not clear, variant %0d", variant));
+      end
+
+      // the first word of a STATUS read aborts an open write, whose reply enters the queue first
+      for (int words = 1; words <= 2; words++) begin
+        mark = model.flags_seen.size();
+        packet.delete();
+        packet.push_back(header(OP_REG_WRITE, $urandom_range(REG_ARM, 0)));
+        if (words == 2)
+          packet.push_back(16'($urandom_range(MAX_SKEW, 0)));
+        void'(push_packet(packet, 1, 0));
+        void'(reg_read(REG_STATUS));
+        void'(reg_read(REG_STATUS));
+        expect_flags(mark, '{2'b01, 2'b00}, "STATUS read that aborts a write");
+      end
+
+      // a one-word packet that aborts an open one right before a STATUS read: its second reply
+      // waits a cycle and counts on the edge before the read's sampling edge
+      mark = model.flags_seen.size();
+      aborted_packet($urandom_range(15, 0), $urandom_range(3, 1));
+      void'(one_word_packet());
+      void'(reg_read(REG_STATUS));
+      void'(reg_read(REG_STATUS));
+      expect_flags(mark, '{2'b01, 2'b00}, "one-word packet that aborts, before a STATUS read");
+
+      // a dropped word or a one-word packet right behind a STATUS read counts on its sampling
+      // edge or the edge after it, and the next read returns it
+      for (int delay = 0; delay < 3; delay++) begin
+        mark = model.flags_seen.size();
+        void'(reg_read(REG_STATUS));
+        push_idle(delay);
+        void'(stray_word());
+        void'(reg_read(REG_STATUS));
+        void'(reg_read(REG_STATUS));
+        expect_flags(mark, '{2'b00, 2'b10, 2'b00}, $sformatf("dropped word %0d edges after a STATUS read", delay + 1));
+        mark = model.flags_seen.size();
+        void'(reg_read(REG_STATUS));
+        push_idle(delay);
+        void'(one_word_packet());
+        void'(reg_read(REG_STATUS));
+        void'(reg_read(REG_STATUS));
+        expect_flags(mark, '{2'b00, 2'b01, 2'b00}, $sformatf("one-word packet %0d edges after a STATUS read", delay + 1));
+      end
+
+      // a dropped word right before the read's first word
+      mark = model.flags_seen.size();
+      void'(stray_word());
+      void'(reg_read(REG_STATUS));
+      expect_flags(mark, '{2'b10}, "dropped word before a STATUS read");
+    endtask
+
+    task test_flags();
+      int mark;
+      stream_defaults();
+      frame_gap_min = 16;
+      frame_gap_max = 40;
+      reset_block(2);
+
+      mark = model.flags_seen.size();
+      void'(reg_read(REG_STATUS));
+      expect_flags(mark, '{2'b00}, "STATUS read after reset");
+
+      // with the stream running, then held
+      repeat (2)
+        flag_cases();
+      wait_bands();
+      hold_high = 1;
+      flag_cases();
+      hold_high = 0;
+      wait_bands();
+
+      // flags set well before a reset, events on the edges just before it and words during it,
+      // and a dropped word in the first cycle after it
+      for (int i = 0; i < 8; i++) begin
+        int length = $urandom_range(4, 2);
+        bit first_cycle = i >= 4;
+        mark = model.flags_seen.size();
+        if (i % 2 == 0) begin
+          void'(stray_word());
+          refuse(4'($urandom_range(ST_ABORTED, ST_LENGTH)));
+          wait_config();
+          cycles($urandom_range(4, 0));
+        end else begin
+          void'(stray_word());
+          repeat ($urandom_range(2, 0))
+            if (chance(50))
+              void'(stray_word());
+            else
+              void'(one_word_packet());
+          cycles($urandom_range(2, 1));
+        end
+        if (first_cycle) begin
+          push_idle(length - cfg_queue.size());
+          void'(stray_word());
+        end
+        reset_block(length, i % 3 == 0);
+        void'(reg_read(REG_STATUS));
+        void'(reg_read(REG_STATUS));
+        expect_flags(mark, '{{first_cycle, 1'b0}, 2'b00}, "STATUS reads after a reset");
+      end
+
+      flag_counts();
+      expect_count("STATUS reads with refused set", model.flag_reads[1] + model.flag_reads[3], 40);
+      expect_count("STATUS reads with dropped set", model.flag_reads[2] + model.flag_reads[3], 40);
+      expect_count("refusals counted on the edge before a sampling edge", model.flag_margin[0][0], 8);
+      expect_count("refusals counted on the edge after a sampling edge", model.flag_margin[0][2], 3);
+      expect_count("dropped words counted on a sampling edge", model.flag_margin[1][1], 3);
+      expect_count("dropped words counted on the edge after a sampling edge", model.flag_margin[1][2], 3);
+      expect_count("resets that cleared a flag", model.flags_reset, 4);
+      finish_test();
+    endtask
+
+    function void flag_counts();
+      $display("STATUS reads by dropped and refused: 00 %0d, 01 %0d, 10 %0d, 11 %0d",
+               model.flag_reads[0], model.flag_reads[1], model.flag_reads[2], model.flag_reads[3]);
+      $display("events on the edge before, on and after a sampling edge: refused %0d/%0d/%0d, dropped %0d/%0d/%0d, resets that cleared a flag %0d",
+               model.flag_margin[0][0], model.flag_margin[0][1], model.flag_margin[0][2],
+               model.flag_margin[1][0], model.flag_margin[1][1], model.flag_margin[1][2], model.flags_reset);
+    endfunction
+
+    // one request, refused at the rate given, or an idle gap
+    task traffic_request(int refused_pct);
+      int pick = $urandom_range(99, 0);
+      if (pick < refused_pct) begin
+        case ($urandom_range(8, 0))
+          0: refused_status_read($urandom_range(2, 0));
+          1: void'(one_word_packet());
+          2: begin
+            aborted_packet($urandom_range(15, 0), $urandom_range(4, 1));
+            if (chance(50))
+              void'(reg_read(REG_STATUS));
+          end
+          3: void'(reg_read(8 * $urandom_range(31, 1) + REG_STATUS));
+          4: refuse(ST_ADDRESS);
+          5: refuse(ST_OPCODE);
+          6: refuse(ST_LENGTH);
+          7: if (!hold_high && idle_band() >= 0)
+            refuse(ST_BUSY);
+          // one-word packets behind a coefficient read fill the response queue
+          default: begin
+            void'(coef_read($urandom_range(127, 0)));
+            repeat ($urandom_range(12, 5))
+              void'(one_word_packet());
+            void'(reg_read(REG_STATUS));
+          end
+        endcase
+      end else if (pick < refused_pct + 15)
+        repeat ($urandom_range(3, 1))
+          void'(stray_word());
+      else if (pick < refused_pct + 45) begin
+        void'(reg_read(REG_STATUS));
+        if (chance(refused_pct))
+          void'(one_word_packet());
+      end
+      else if (pick < refused_pct + 80)
+        case ($urandom_range(2, 0))
+          0: void'(reg_read($urandom_range(REG_ARM, 0)));
+          1: void'(coef_read($urandom_range(127, 0)));
+          default: void'(coef_write($urandom_range(127, 0), coef_word(COEF_FULL)));
+        endcase
+      else
+        push_idle($urandom_range(3, 1));
+    endtask
+
+    // random requests back to back and with gaps, with the stream running and held, and resets
+    // that catch requests in flight; the model judges bits 12:11 of every STATUS read
+    task test_flag_traffic();
+      stream_defaults();
+      hold_burst_pct = 2;
+      hold_burst_min = 2;
+      hold_burst_max = 30;
+      frame_gap_min = 16;
+      frame_gap_max = 48;
+      reset_block(2);
+
+      for (int round = 0; round < 8; round++) begin
+        gap_pct = round % 4 == 3 ? 30 : 0;
+        hold_high = round % 4 == 2;
+        repeat (150) begin
+          traffic_request(round % 2 == 0 ? 4 : 25);
+          while (cfg_queue.size() > 6)
+            @(driven);
+        end
+        if (round % 2 == 1)
+          reset_block($urandom_range(4, 2), chance(50));
+        hold_high = 0;
+      end
+      gap_pct = 0;
+      void'(reg_read(REG_STATUS));
+      wait_config();
+
+      flag_counts();
+      for (int flags = 0; flags < 4; flags++)
+        expect_count($sformatf("STATUS reads with dropped and refused %b", 2'(flags)), model.flag_reads[flags], 20);
+      expect_count("refusals counted on the edge before a sampling edge", model.flag_margin[0][0], 4);
+      expect_count("refusals counted on the edge after a sampling edge", model.flag_margin[0][2], 8);
+      expect_count("dropped words counted on a sampling edge", model.flag_margin[1][1], 20);
+      expect_count("dropped words counted on the edge after a sampling edge", model.flag_margin[1][2], 20);
+      expect_count("resets that cleared a flag", model.flags_reset, 1);
+      expect_count("responses that left a full response queue", model.full_queue, 3);
+      finish_test();
+    endtask
+
     // edges a test may take before the watchdog ends it, about three times its length
     function int watchdog(string name);
       case (name)
@@ -1486,6 +1886,8 @@
         "reset": test_reset();
         "rounding": test_rounding();
         "status": test_status();
+        "flags": test_flags();
+        "flag_traffic": test_flag_traffic();
         default: begin
           $display("ERROR unknown test %s", name);
           failures++;
