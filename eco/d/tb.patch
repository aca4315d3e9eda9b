Bench for derivative D, applied after eco/b1/tb.patch to a copy of the locked
bench. The model takes bits 7:0 of a SKEW write, refuses a value above 128
with the address status and takes a write with bits 15:8 set as a bench
error, and its rule for the coefficient switch compares 9-bit sequence
numbers, a band switching at the first slot s with (s - M) mod 512 < 256.
Refused writes are drawn from 129 to 255. The latency measure looks for each
output among the newest 198 input slots, the deepest latency of 22 + 128
edges with a margin of 48, and keeps the smallest latency as well as the
largest.

Two tests are added, and each goes on with revision B1's test of the same
subject. The deep_skews test writes 129, 255, 0x85, 0xc0, 0xa0 and a random
value above 128 to every band, each refused with the skew read back
unchanged, and then 128 followed by 0x85 and 0x80, which are refused for
their value and as busy. It runs 1,500 cycles at 10% hold with every band at
128 and with the bands at 0, 40, 97 and 128, with no correction, so that
every output is found among the input slots. Each band must give at least 300
latency samples and every sample must read 22, and a switch and 600 cycles
with corrections follow. Eight rounds of random skews over 0 to 128 then
follow in traffic with a coefficient switch each, every round drawing each
end with a chance of one in five and the first two rounds holding both ends.
The deep_skew_change test changes every band from 0 to 128 and back with the
marker at odd and even aligned times and held cycles around it, changes all
bands between the ends at once, and on every band places a change from 128 to
0 and one from 0 to 128 on the slot just before the switch marker, with the
other bands at 0 or 128: the change marker comes early in the preload, and
held cycles carry the next slot, the switch marker, past its end. The band
that skips must switch on the slot 128 past the switch marker, where 8-bit
sequence numbers would switch it 128 slots late.

diff -u a/tb/nlc_model.sv b/tb/nlc_model.sv
--- a/tb/nlc_model.sv
+++ b/tb/nlc_model.sv
@@ -37,6 +37,7 @@
   localparam int DEPTH = 22;
   localparam int CHANGE_LEAD = 3;
   localparam int RESPONSE_WAIT = 8;
+  localparam int SKEW_LIMIT = 128;
   // coverage of the response queue of rtl/nlc_response_queue.sv, five descriptors deep: a reply
   // enters it 3 edges after its request's last word, or 4 where another reply of the same edge or
   // one such late reply of the edge before goes first, and it has left the queue when its header
@@ -121,6 +122,8 @@
     int terms_blanked;
     int skips;
     int repeats;
+    int full_skips;
+    int full_repeats;
     int changes;
     int switches;
     int switch_skipped;
@@ -260,6 +263,8 @@
       terms_blanked = 0;
       skips = 0;
       repeats = 0;
+      full_skips = 0;
+      full_repeats = 0;
       changes = 0;
       switches = 0;
       switch_skipped = 0;
@@ -612,6 +617,10 @@
               skips++;
             if (change_skew[b] > live_skew[b])
               repeats++;
+            if (live_skew[b] - change_skew[b] == SKEW_LIMIT)
+              full_skips++;
+            if (change_skew[b] - live_skew[b] == SKEW_LIMIT)
+              full_repeats++;
           end
         if (phase == SW_PRELOAD && edge_count > arm_edge + PRELOAD_FLOOR)
           bench_fail("marker while the preload may be finishing");
@@ -654,7 +663,7 @@
         bit all = 1;
         for (int b = 0; b < BANDS; b++) begin
           int slot = presented[b][n % RING];
-          if (switch_time[b] == NEVER && slot >= 0 && 8'(slot - switch_marker) < 8'd128) begin
+          if (switch_time[b] == NEVER && slot >= 0 && 9'(slot - switch_marker) < 9'd256) begin
             switch_time[b] = n;
             switches++;
             if (slot != switch_marker)
@@ -794,9 +803,9 @@
     function void register_write(int address, bit [15:0] data);
       bit [3:0] opcode = OP_REG_WRITE;
       if (address < BANDS) begin
-        if (data[15:6] != 0)
+        if (data[15:8] != 0)
           bench_fail("skew write with bits above the field");
-        if (data[5:0] > MAX_SKEW) begin
+        if (data[7:0] > SKEW_LIMIT) begin
           void'(respond(opcode, ST_ADDRESS, 8'(address)));
         end else if (pending[address] == PEND_SETTLE) begin
           bench_fail($sformatf("skew write to band %0d while its change may be settling", address));
@@ -805,10 +814,10 @@
           void'(respond(opcode, ST_BUSY, 8'(address)));
         end else begin
           void'(respond(opcode, ST_OK, 8'(address)));
-          skew_reg[address] = int'(data[5:0]);
+          skew_reg[address] = int'(data[7:0]);
           pending[address] = PEND_WAIT;
           change_write[address] = edge_count;
-          change_skew[address] = int'(data[5:0]);
+          change_skew[address] = int'(data[7:0]);
           change_time[address] = NEVER;
           change_moved[address] = 0;
         end
diff -u a/tb/nlc_stimulus.sv b/tb/nlc_stimulus.sv
--- a/tb/nlc_stimulus.sv
+++ b/tb/nlc_stimulus.sv
@@ -27,6 +27,9 @@
   localparam int COEF_EXTREME = 3;
   localparam int COEF_SMALL = 4;
 
+  // input slots searched for an output's match, the deepest latency and a margin
+  localparam int MATCH_WINDOW = DEPTH + SKEW_LIMIT + 48;
+
   class nlc_stimulus;
 
     nlc_model model;
@@ -91,6 +94,7 @@
     int measure_valid;
     bit latency_on;
     int latency_max;
+    int latency_min;
     int latency_samples[BANDS];
 
     function new(nlc_model reference);
@@ -123,6 +127,7 @@
       measure_valid = 0;
       latency_on = 0;
       latency_max = 0;
+      latency_min = NEVER;
       first_cycle_slots = 0;
       first_cycle_requests = 0;
       foreach (latency_samples[b]) latency_samples[b] = 0;
@@ -314,7 +319,7 @@
         int found = -1;
         if (!model.band_idle(b))
           continue;
-        for (int n = newest_slot; n >= 0 && n > newest_slot - 120; n--)
+        for (int n = newest_slot; n >= 0 && n > newest_slot - MATCH_WINDOW; n--)
           if (slot_data[n % 256][32 * b +: 32] === out_sym[32 * b +: 32]) begin
             hits++;
             found = n;
@@ -324,6 +329,8 @@
           latency_samples[b]++;
           if (latency > latency_max)
             latency_max = latency;
+          if (latency < latency_min)
+            latency_min = latency;
         end
       end
     endfunction
@@ -744,7 +751,7 @@
       for (int i = 0; i < 6; i++) begin
         stream_on = 0;
         reset_block($urandom_range(5, 2));
-        void'(reg_write($urandom_range(BANDS - 1, 0), $urandom_range(63, MAX_SKEW + 1)));
+        void'(reg_write($urandom_range(BANDS - 1, 0), $urandom_range(255, SKEW_LIMIT + 1)));
         set_skews(cases[i]);
         for (int b = 0; b < BANDS; b++)
           void'(reg_read(b));
@@ -815,7 +822,7 @@
         if (chance(30)) begin
           int other = $urandom_range(BANDS - 1, 0);
           if (model.band_idle(other))
-            void'(reg_write(other, $urandom_range(63, MAX_SKEW + 1)));
+            void'(reg_write(other, $urandom_range(255, SKEW_LIMIT + 1)));
         end
         cycles($urandom_range(60, 5));
         if (chance(50))
@@ -1033,7 +1040,7 @@
 
       // registers
       for (int b = 0; b < BANDS; b++) begin
-        void'(reg_write(b, $urandom_range(63, MAX_SKEW + 1)));
+        void'(reg_write(b, $urandom_range(255, SKEW_LIMIT + 1)));
         void'(reg_write(b, $urandom_range(MAX_SKEW, 0)));
         void'(reg_read(b));
       end
@@ -1521,7 +1528,7 @@
           case ($urandom_range(2, 0))
             0: void'(reg_write($urandom_range(255, REG_STATUS), $urandom_range(65535, 0)));
             1: void'(reg_read($urandom_range(255, REG_STATUS + 1)));
-            default: void'(reg_write($urandom_range(BANDS - 1, 0), $urandom_range(63, MAX_SKEW + 1)));
+            default: void'(reg_write($urandom_range(BANDS - 1, 0), $urandom_range(255, SKEW_LIMIT + 1)));
           endcase
         end
         // a second skew write right behind an accepted one, to a band with no change left
@@ -1862,11 +1869,230 @@
       finish_test();
     endtask
 
+    // deep skews
+
+    // 10% hold with no correction, so every output can be found among the input slots, then a
+    // switch and the same skews with corrections
+    task deep_latency(int skews[BANDS], int set, inout int worst);
+      int earlier[BANDS];
+      string text = "";
+      stream_defaults();
+      stream_on = 0;
+      reset_block(2);
+      set_skews(skews);
+      wait_config();
+      frame_count = frame_gap_max;
+      stream_on = 1;
+      wait_bands();
+
+      foreach (earlier[b]) earlier[b] = latency_samples[b];
+      latency_max = 0;
+      latency_min = NEVER;
+      latency_on = 1;
+      cycles(1500);
+      latency_on = 0;
+      for (int b = 0; b < BANDS; b++) begin
+        text = {text, $sformatf(" %0d", skews[b])};
+        expect_count($sformatf("latency samples of band %0d at skew %0d", b, skews[b]),
+                     latency_samples[b] - earlier[b], 300);
+      end
+      $display("latency at skews%s: %0d to %0d edges", text, latency_min, latency_max);
+      if (latency_max > worst)
+        worst = latency_max;
+      if (latency_max != DEPTH || latency_min != DEPTH) begin
+        failures++;
+        $display("ERROR latency at skews%s: %0d to %0d edges, %0d expected", text, latency_min, latency_max, DEPTH);
+      end
+
+      switch_to(set);
+      wait_switch();
+      cycles(600);
+    endtask
+
+    // writes above the range, each refused with the address status and leaving the skew as it was
+    task deep_refusals();
+      int values[5] = '{129, 255, 8'h85, 8'hc0, 8'ha0};
+      int refused = model.status_count[ST_ADDRESS];
+      int accepted;
+      for (int b = 0; b < BANDS; b++) begin
+        wait_band(b);
+        foreach (values[i])
+          void'(reg_write(b, values[i]));
+        void'(reg_write(b, $urandom_range(255, SKEW_LIMIT + 1)));
+        void'(reg_read(b));
+      end
+      wait_config();
+      $display("skew writes above the range refused: %0d", model.status_count[ST_ADDRESS] - refused);
+      expect_count("refused skew writes above the range", model.status_count[ST_ADDRESS] - refused, 6 * BANDS);
+
+      // the top of the range is taken, and the writes right behind it are refused for their value
+      // and then as busy
+      accepted = model.status_count[ST_OK];
+      for (int b = 0; b < BANDS; b++) begin
+        wait_band(b);
+        void'(reg_write(b, SKEW_LIMIT));
+        void'(reg_write(b, 8'h85));
+        void'(reg_write(b, 8'h80));
+        void'(reg_read(b));
+      end
+      wait_config();
+      expect_count("accepted writes of the top skew", model.status_count[ST_OK] - accepted, 2 * BANDS);
+      wait_bands();
+    endtask
+
+    // random skews over the whole range with both ends drawn on purpose, changed in traffic with
+    // a coefficient switch after each round
+    task deep_rounds(int rounds);
+      int ends[2] = '{0, 0};
+      stream_defaults();
+      bubble_pct = 3;
+      frame_gap_min = 24;
+      frame_gap_max = 60;
+      for (int round = 0; round < rounds; round++) begin
+        int skews[BANDS];
+        int low = $urandom_range(BANDS - 1, 0);
+        int high = (low + $urandom_range(BANDS - 1, 1)) % BANDS;
+        for (int b = 0; b < BANDS; b++)
+          case ($urandom_range(4, 0))
+            0: skews[b] = 0;
+            1: skews[b] = SKEW_LIMIT;
+            default: skews[b] = $urandom_range(SKEW_LIMIT, 0);
+          endcase
+        if (round < 2) begin
+          skews[low] = 0;
+          skews[high] = SKEW_LIMIT;
+        end
+        for (int b = 0; b < BANDS; b++) begin
+          if (skews[b] == 0)
+            ends[0]++;
+          if (skews[b] == SKEW_LIMIT)
+            ends[1]++;
+        end
+        set_skews(skews);
+        wait_bands();
+        switch_to(1 + round % 3);
+        wait_switch();
+        cycles($urandom_range(400, 200));
+      end
+      expect_count("bands drawn at skew 0", ends[0], rounds / 2);
+      expect_count("bands drawn at skew 128", ends[1], rounds / 2);
+    endtask
+
+    task test_deep_skews();
+      int all_top[BANDS] = '{SKEW_LIMIT, SKEW_LIMIT, SKEW_LIMIT, SKEW_LIMIT};
+      int mixed[BANDS] = '{0, 40, 97, SKEW_LIMIT};
+      int worst = 0;
+      stream_defaults();
+      stream_on = 0;
+      reset_block(2);
+      for (int s = 1; s < 4; s++)
+        program_set(s, s == 2 ? COEF_MODERATE : COEF_FULL);
+      wait_config();
+      stream_on = 1;
+      frame_count = frame_gap_max;
+      deep_refusals();
+      deep_latency(all_top, 1, worst);
+      deep_latency(mixed, 2, worst);
+      $display("FIGURE latency_cycles %0d", worst);
+      deep_rounds(8);
+      test_skews();
+    endtask
+
+    // a change whose marker is the slot just before the switch marker: the change marker comes
+    // early in the preload and held cycles carry the next slot past its end
+    task change_before_switch(int band, int old_skew, int skew, int set);
+      int written;
+      int armed;
+      wait_switch();
+      wait_band(band);
+      markers_blocked = 1;
+      cycles(4);
+      written = reg_write(band, skew);
+      armed = reg_write(REG_ARM, set);
+      force_marker(written + CHANGE_LEAD);
+      for (int at = written + CHANGE_LEAD + 1; at <= armed + PRELOAD_LAST + 2; at++)
+        force_hold(at);
+      force_marker(armed + PRELOAD_LAST + 3);
+      while (model.edge_count < armed + PRELOAD_LAST + 4)
+        @(driven);
+      if (model.phase != SW_SWITCHING && model.phase != SW_SETTLE)
+        model.bench_fail("no switch marker right after the change marker");
+      else if (model.pending[band] != PEND_MARKED && model.pending[band] != PEND_SETTLE)
+        model.bench_fail($sformatf("no change marker for band %0d before the switch marker", band));
+      else if (model.change_time[band] - old_skew != model.switch_marker - 1)
+        model.bench_fail($sformatf("band %0d: change marker %0d, switch marker %0d", band,
+                                   model.change_time[band] - old_skew, model.switch_marker));
+      markers_blocked = 0;
+      wait_bands();
+      wait_switch();
+    endtask
+
+    task test_deep_skew_change();
+      int skipped;
+      int sets[3] = '{1, 2, 6};
+      int count = 0;
+      stream_defaults();
+      bubble_pct = 3;
+      frame_gap_min = 16;
+      frame_gap_max = 48;
+      stream_on = 0;
+      reset_block(3);
+      foreach (sets[i])
+        program_set(sets[i], COEF_FULL);
+      wait_config();
+      frame_count = frame_gap_max;
+      stream_on = 1;
+      switch_to(1);
+
+      // 0 to 128 and back on every band, with the marker at odd and even aligned times and held
+      // cycles around it
+      for (int b = 0; b < BANDS; b++)
+        for (int variant = 0; variant < 4; variant++) begin
+          change_at(b, 0, $urandom_range(4, 2), variant % 2, $urandom_range(2, 0), variant / 2);
+          change_at(b, SKEW_LIMIT, $urandom_range(4, 2), $urandom_range(2, 0), variant % 2, variant % 2);
+        end
+      change_at(0, 0, 3);
+      wait_bands();
+
+      // every band at once between the ends, in traffic
+      for (int i = 0; i < 4; i++) begin
+        for (int b = 0; b < BANDS; b++) begin
+          wait_band(b);
+          void'(reg_write(b, (b + i) % 2 == 0 ? SKEW_LIMIT : 0));
+        end
+        cycles($urandom_range(60, 5));
+      end
+      wait_bands();
+      $display("changes from 0 to 128: %0d, from 128 to 0: %0d", model.full_repeats, model.full_skips);
+      expect_count("changes from 0 to 128", model.full_repeats, 4 * BANDS);
+      expect_count("changes from 128 to 0", model.full_skips, 4 * BANDS);
+
+      // the change marker one slot before the switch marker, from 128 to 0 and from 0 to 128, on
+      // every band with the other bands at both ends
+      skipped = model.switch_skipped;
+      for (int b = 0; b < BANDS; b++)
+        for (int direction = 0; direction < 2; direction++) begin
+          int others = $urandom_range(1, 0);
+          for (int o = 0; o < BANDS; o++)
+            if (o != b)
+              change_at(o, (o + others) % 2 == 0 ? SKEW_LIMIT : 0, $urandom_range(4, 2));
+          change_at(b, direction == 0 ? SKEW_LIMIT : 0, $urandom_range(4, 2));
+          wait_bands();
+          change_before_switch(b, model.skew_reg[b], direction == 0 ? 0 : SKEW_LIMIT, sets[1 + count++ % 2]);
+          cycles(SKEW_LIMIT + DEPTH + 40);
+        end
+      $display("switch markers skipped by a change just before them: %0d", model.switch_skipped - skipped);
+      expect_count("switch markers skipped by a change just before them", model.switch_skipped - skipped, BANDS);
+      test_skew_change();
+    endtask
+
     // edges a test may take before the watchdog ends it, about three times its length
     function int watchdog(string name);
       case (name)
         "workload": return 40000;
         "skew_change": return 45000;
+        "deep_skews": return 50000;
+        "deep_skew_change": return 120000;
         "config": return 30000;
         "hold_config": return 30000;
         default: return 20000;
@@ -1888,6 +2114,8 @@
         "status": test_status();
         "flags": test_flags();
         "flag_traffic": test_flag_traffic();
+        "deep_skews": test_deep_skews();
+        "deep_skew_change": test_deep_skew_change();
         default: begin
           $display("ERROR unknown test %s", name);
           failures++;
