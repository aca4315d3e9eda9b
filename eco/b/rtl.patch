Clock gates on the idle registers of the configuration unit, the marker unit
and the sideband, for layout revision B of the 1.0 GHz block. These registers
were clocked in every cycle (the sideband in every open cycle) while their
data seldom change. Each gate takes as its enable the condition under which
its group loaded before, and that condition leaves the register's own logic,
so every output is unchanged with scan_en low. Where flops of different loads
share a gate, each keeps its own condition behind it and the gate opens on
any of their loads. This is so for the four skews of the configuration
registers, which share a gate with the accepted value, for the marker's
pending, tagged, busy and taken bits, and for the eight entries behind each
sideband gate. Every group that holds reset flops (the shadow bank, the
sideband entries, the skews and every group of the marker) is enabled in
reset as well. Neither the configuration unit nor the marker unit is frozen
by hold, so the enables carry no hold term beyond the marker condition that
the marker unit used before. The marker unit now takes scan_en for the test
enable of its gates, as the configuration unit does.

diff -u a/rtl/nlc.sv b/rtl/nlc.sv
--- a/rtl/nlc.sv
+++ b/rtl/nlc.sv
@@ -84,6 +84,7 @@
 
   nlc_marker u_marker (
     .clk(clk),
+    .scan_en(scan_en),
     .hold(hold_region[1]),
     .reset(reset_stage[1]),
     .valid(valid),
@@ -169,6 +170,7 @@
 
   nlc_config u_config (
     .clk(clk),
+    .scan_en(scan_en),
     .reset(reset_stage[1]),
     .cfg_in_data(cfg_in_data),
     .cfg_in_valid(cfg_in_valid),
diff -u a/rtl/nlc_coef_ram.sv b/rtl/nlc_coef_ram.sv
--- a/rtl/nlc_coef_ram.sv
+++ b/rtl/nlc_coef_ram.sv
@@ -1,5 +1,6 @@
 module nlc_coef_ram (
   input  logic        clk,
+  input  logic        scan_en,
   input  logic        enable,
   input  logic        write,
   input  logic [6:0]  address,
@@ -9,6 +10,7 @@
 
   logic [63:0] macro_data;
   logic        read_done;
+  logic        read_clock;
 
   fakeram7_128x64 u_macro (
     .clk     (clk),
@@ -23,8 +25,14 @@
   always_ff @(posedge clk)
     read_done <= enable && !write;
 
-  always_ff @(posedge clk)
-    if (read_done)
-      read_data <= macro_data;
+  nlc_clock_gate u_read_gate (
+    .clk(clk),
+    .enable(read_done),
+    .test_enable(scan_en),
+    .gated_clk(read_clock)
+  );
+
+  always_ff @(posedge read_clock)
+    read_data <= macro_data;
 
 endmodule
diff -u a/rtl/nlc_coef_store.sv b/rtl/nlc_coef_store.sv
--- a/rtl/nlc_coef_store.sv
+++ b/rtl/nlc_coef_store.sv
@@ -2,6 +2,7 @@
   import nlc_pkg::*;
 (
   input  logic                          clk,
+  input  logic                          scan_en,
   input  logic                          reset,
   input  logic                          access_valid,
   input  logic                          access_write,
@@ -37,7 +38,10 @@
   logic [2:0]       preload_index [3];
   logic             preload_last;
   logic [BANDS-1:0] bands_switched;
-  logic [15:0]      shadow [OUTPUTS][GROUPS];
+  logic [OUTPUTS-1:0][GROUPS-1:0][15:0] shadow;
+  logic             write_clock;
+  logic             read_clock;
+  logic [OUTPUTS-1:0] shadow_clock;
 
   // configuration accesses win the port and the preload waits
   assign preload_request = preload_running && !issue_done && !access_valid;
@@ -57,12 +61,21 @@
       ram_write <= 1'b0;
       ram_address <= {armed_set, issue_index, 1'b0};
     end
-    if (access_valid && access_write)
-      ram_write_data <= access_data;
   end
 
+  nlc_clock_gate u_write_gate (
+    .clk(clk),
+    .enable(access_valid && access_write),
+    .test_enable(scan_en),
+    .gated_clk(write_clock)
+  );
+
+  always_ff @(posedge write_clock)
+    ram_write_data <= access_data;
+
   nlc_coef_ram u_ram (
     .clk        (clk),
+    .scan_en    (scan_en),
     .enable     (ram_enable),
     .write      (ram_write),
     .address    (ram_address),
@@ -86,9 +99,15 @@
 
   assign read_capture = config_read[2];
 
-  always_ff @(posedge clk)
-    if (config_read[2])
-      read_data <= ram_read_data;
+  nlc_clock_gate u_read_gate (
+    .clk(clk),
+    .enable(config_read[2]),
+    .test_enable(scan_en),
+    .gated_clk(read_clock)
+  );
+
+  always_ff @(posedge read_clock)
+    read_data <= ram_read_data;
 
   // preload of words 16 * set + 2 * output
   always_ff @(posedge clk) begin
@@ -104,19 +123,22 @@
     end
   end
 
-  always_ff @(posedge clk) begin
-    for (int o = 0; o < OUTPUTS; o++)
-      for (int g = 0; g < GROUPS; g++)
-        if (reset)
-          shadow[o][g] <= 16'd0;
-        else if (preload_read[2] && preload_index[2] == 3'(o))
-          shadow[o][g] <= ram_read_data[16 * g +: 16];
+  // shadow bank, a gate for each output's word
+  // The enables have no hold term because the preload runs through hold. They
+  // take reset, or the bank would keep its old values through reset.
+  for (genvar o = 0; o < OUTPUTS; o++) begin : g_shadow
+    nlc_clock_gate u_gate (
+      .clk(clk),
+      .enable(reset || preload_read[2] && preload_index[2] == 3'(o)),
+      .test_enable(scan_en),
+      .gated_clk(shadow_clock[o])
+    );
+
+    always_ff @(posedge shadow_clock[o])
+      shadow[o] <= reset ? '0 : ram_read_data[16 * GROUPS - 1:0];
   end
 
-  always_comb
-    for (int o = 0; o < OUTPUTS; o++)
-      for (int g = 0; g < GROUPS; g++)
-        shadow_coef[(o * GROUPS + g) * 16 +: 16] = shadow[o][g];
+  assign shadow_coef = shadow;
 
   // arm, preload, marker, band switches
   assign preload_last = preload_read[2] && preload_index[2] == 3'd7;
diff -u a/rtl/nlc_config.sv b/rtl/nlc_config.sv
--- a/rtl/nlc_config.sv
+++ b/rtl/nlc_config.sv
@@ -2,6 +2,7 @@
   import nlc_pkg::*;
 (
   input  logic                          clk,
+  input  logic                          scan_en,
   input  logic                          reset,
   input  logic [15:0]                   cfg_in_data,
   input  logic                          cfg_in_valid,
@@ -74,6 +75,7 @@
 
   nlc_config_parser u_parser (
     .clk               (clk),
+    .scan_en           (scan_en),
     .reset             (reset),
     .word_data         (in_data),
     .word_valid        (in_valid),
@@ -95,6 +97,7 @@
 
   nlc_config_registers u_registers (
     .clk               (clk),
+    .scan_en           (scan_en),
     .reset             (reset),
     .request_done      (request_done),
     .request_single    (request_single),
@@ -129,6 +132,7 @@
 
   nlc_coef_store u_store (
     .clk              (clk),
+    .scan_en          (scan_en),
     .reset            (reset),
     .access_valid     (access_valid),
     .access_write     (access_write),
@@ -151,6 +155,7 @@
 
   nlc_response_queue u_queue (
     .clk              (clk),
+    .scan_en          (scan_en),
     .reset            (reset),
     .abort_done       (abort_done),
     .abort_opcode     (abort_opcode),
diff -u a/rtl/nlc_config_parser.sv b/rtl/nlc_config_parser.sv
--- a/rtl/nlc_config_parser.sv
+++ b/rtl/nlc_config_parser.sv
@@ -1,5 +1,6 @@
 module nlc_config_parser (
   input  logic        clk,
+  input  logic        scan_en,
   input  logic        reset,
   input  logic [15:0] word_data,
   input  logic        word_valid,
@@ -24,6 +25,8 @@
   logic        long_opcode;
   logic [2:0]  count;
   logic [47:0] collected;
+  logic        collected_clock;
+  logic        header_clock;
 
   // packet end, without reset in the terms because every register that they reach is
   // reset itself, so a word sampled during reset leaves no trace
@@ -54,22 +57,38 @@
     abort_argument <= header_argument;
   end
 
-  // header and word count
+  // header
+  nlc_clock_gate u_header_gate (
+    .clk(clk),
+    .enable(word_valid && word_first),
+    .test_enable(scan_en),
+    .gated_clk(header_clock)
+  );
+
+  always_ff @(posedge header_clock) begin
+    header_opcode <= word_data[15:12];
+    header_argument <= word_data[7:0];
+    short_opcode <= word_data[15:12] == 4'd1 || word_data[15:12] == 4'd2;
+    long_opcode <= word_data[15:12] == 4'd3 || word_data[15:12] == 4'd4;
+  end
+
+  // word count
   always_ff @(posedge clk) begin
-    if (word_valid && word_first) begin
-      header_opcode <= word_data[15:12];
-      header_argument <= word_data[7:0];
-      short_opcode <= word_data[15:12] == 4'd1 || word_data[15:12] == 4'd2;
-      long_opcode <= word_data[15:12] == 4'd3 || word_data[15:12] == 4'd4;
+    if (word_valid && word_first)
       count <= 3'd1;
-    end else if (word_valid && open && count != 3'd5) begin
+    else if (word_valid && open && count != 3'd5)
       count <= count + 3'd1;
-    end
   end
 
   // data words, the first one ends up lowest
-  always_ff @(posedge clk)
-    if (word_valid && open && !word_first)
-      collected <= {word_data, collected[47:16]};
+  nlc_clock_gate u_collected_gate (
+    .clk(clk),
+    .enable(word_valid && open && !word_first),
+    .test_enable(scan_en),
+    .gated_clk(collected_clock)
+  );
+
+  always_ff @(posedge collected_clock)
+    collected <= {word_data, collected[47:16]};
 
 endmodule
diff -u a/rtl/nlc_config_registers.sv b/rtl/nlc_config_registers.sv
--- a/rtl/nlc_config_registers.sv
+++ b/rtl/nlc_config_registers.sv
@@ -2,6 +2,7 @@
   import nlc_pkg::*;
 (
   input  logic              clk,
+  input  logic              scan_en,
   input  logic              reset,
   input  logic              request_done,
   input  logic              request_single,
@@ -56,6 +57,7 @@
   logic        decided_high;
   logic        decided_pending;
   logic        decided_busy;
+  logic        skew_clock;
 
   // conditions at the decision edge, from the stored header
   assign write_value = request_words[53:48];
@@ -79,19 +81,31 @@
   assign access_data = request_words;
 
   always_ff @(posedge clk) begin
+    if (reset)
+      skew_write <= '0;
+    else
+      for (int b = 0; b < BANDS; b++)
+        skew_write[b] <= skew_accept && band == 2'(b);
+  end
+
+  // skews and the accepted value
+  nlc_clock_gate u_skew_gate (
+    .clk(clk),
+    .enable(reset || skew_accept),
+    .test_enable(scan_en),
+    .gated_clk(skew_clock)
+  );
+
+  always_ff @(posedge skew_clock) begin
     if (reset) begin
       for (int b = 0; b < BANDS; b++)
         skew[b] <= 6'd0;
-      skew_write <= '0;
       skew_value <= 6'd0;
     end else begin
-      for (int b = 0; b < BANDS; b++) begin
-        skew_write[b] <= skew_accept && band == 2'(b);
-        if (skew_accept && band == 2'(b))
+      for (int b = 0; b < BANDS; b++)
+        if (band == 2'(b))
           skew[b] <= write_value;
-      end
-      if (skew_accept)
-        skew_value <= write_value;
+      skew_value <= write_value;
     end
   end
 
diff -u a/rtl/nlc_marker.sv b/rtl/nlc_marker.sv
--- a/rtl/nlc_marker.sv
+++ b/rtl/nlc_marker.sv
@@ -2,6 +2,7 @@
   import nlc_pkg::*;
 (
   input  logic clk,
+  input  logic scan_en,
   input  logic hold,
   input  logic reset,
   input  logic valid,
@@ -26,6 +27,9 @@
   logic [SEQUENCE_WIDTH-1:0] sequence_number;
   logic take;
   logic switch_busy;
+  logic state_load;
+  logic state_clock;
+  logic slot_clock;
 
   // a marker leaves the port register at this edge
   assign marker = ~hold & ~reset & valid & frame;
@@ -47,42 +51,71 @@
     logic offset_zero;
     logic offset_one;
     logic split;
+    logic accept;
+    logic write_clock;
+    logic tag_clock;
 
     assign tag = marker & skew_pending[band] & ~change_tagged[band];
+    assign accept = skew_write[band] & ~skew_pending[band];
     assign offset_zero = offset == '0;
     assign offset_one = offset == 1;
 
     // the first slot after the change is odd and in another word than the marker
     assign split = (sequence_number[0] ^ offset[0]) & ~(sequence_number[0] ? offset_zero : offset_one);
 
-    always_ff @(posedge clk) begin
-      if (reset) begin
+    always_ff @(posedge state_clock) begin
+      if (reset || change_done[band]) begin
         skew_pending[band] <= 1'b0;
         change_tagged[band] <= 1'b0;
-        skew <= '0;
+      end else begin
+        if (accept)
+          skew_pending[band] <= 1'b1;
+        if (tag)
+          change_tagged[band] <= 1'b1;
+      end
+    end
+
+    // accepted write
+    // A change that ends on the same edge wins over the write and the tag, so
+    // both enables keep change_done.
+    nlc_clock_gate u_write_gate (
+      .clk(clk),
+      .enable(reset | accept & ~change_done[band]),
+      .test_enable(scan_en),
+      .gated_clk(write_clock)
+    );
+
+    always_ff @(posedge write_clock) begin
+      if (reset) begin
         target <= '0;
         offset <= '0;
+      end else begin
+        target <= skew_value;
+        offset <= SEQUENCE_WIDTH'(skew) - SEQUENCE_WIDTH'(skew_value) + 1'b1;
+      end
+    end
+
+    // change marker
+    nlc_clock_gate u_tag_gate (
+      .clk(clk),
+      .enable(reset | tag & ~change_done[band]),
+      .test_enable(scan_en),
+      .gated_clk(tag_clock)
+    );
+
+    always_ff @(posedge tag_clock) begin
+      if (reset) begin
+        skew <= '0;
         change_slot[band] <= '0;
         change_before[band] <= '0;
         change_target[band] <= '0;
         change_redirect[band] <= 1'b0;
-      end else if (change_done[band]) begin
-        skew_pending[band] <= 1'b0;
-        change_tagged[band] <= 1'b0;
       end else begin
-        if (skew_write[band] && !skew_pending[band]) begin
-          skew_pending[band] <= 1'b1;
-          target <= skew_value;
-          offset <= SEQUENCE_WIDTH'(skew) - SEQUENCE_WIDTH'(skew_value) + 1'b1;
-        end
-        if (tag) begin
-          change_tagged[band] <= 1'b1;
-          skew <= target;
-          change_slot[band] <= sequence_number;
-          change_before[band] <= sequence_number - 1'b1;
-          change_target[band] <= sequence_number + offset;
-          change_redirect[band] <= split;
-        end
+        skew <= target;
+        change_slot[band] <= sequence_number;
+        change_before[band] <= sequence_number - 1'b1;
+        change_target[band] <= sequence_number + offset;
+        change_redirect[band] <= split;
       end
     end
   end
@@ -90,17 +123,41 @@
   // coefficient switch
   assign take = marker & switch_ready & ~switch_busy;
 
-  always_ff @(posedge clk) begin
+  nlc_clock_gate u_slot_gate (
+    .clk(clk),
+    .enable(reset | take),
+    .test_enable(scan_en),
+    .gated_clk(slot_clock)
+  );
+
+  always_ff @(posedge slot_clock)
+    switch_slot <= reset ? '0 : sequence_number;
+
+  // skew and switch state
+  // These 14 flops change on different events, so they keep their own
+  // conditions and share one gate that opens on any of those events.
+  assign state_load = reset | (|change_done)
+                    | (|(skew_write & ~skew_pending))
+                    | marker & (|(skew_pending & ~change_tagged))
+                    | take | switch_taken | switch_busy & ~switch_ready
+                    | (|(switch_pending & switch_done));
+
+  nlc_clock_gate u_state_gate (
+    .clk(clk),
+    .enable(state_load),
+    .test_enable(scan_en),
+    .gated_clk(state_clock)
+  );
+
+  always_ff @(posedge state_clock) begin
     if (reset) begin
       switch_taken <= 1'b0;
       switch_busy <= 1'b0;
       switch_pending <= '0;
-      switch_slot <= '0;
     end else begin
       switch_taken <= take;
       if (take) begin
         switch_busy <= 1'b1;
-        switch_slot <= sequence_number;
       end else if (!switch_ready) begin
         switch_busy <= 1'b0;
       end
diff -u a/rtl/nlc_response_queue.sv b/rtl/nlc_response_queue.sv
--- a/rtl/nlc_response_queue.sv
+++ b/rtl/nlc_response_queue.sv
@@ -1,5 +1,6 @@
 module nlc_response_queue (
   input  logic        clk,
+  input  logic        scan_en,
   input  logic        reset,
   input  logic        abort_done,
   input  logic [3:0]  abort_opcode,
@@ -46,7 +47,9 @@
   logic             second_valid;
   logic             delay_valid;
   entry_t           delay_entry;
-  entry_t           entry [DEPTH];
+  entry_t [DEPTH-1:0] entry;
+  logic [DEPTH-1:0] entry_clock;
+  logic             held_clock;
   logic [DEPTH-1:0] write_slot;
   logic [DEPTH-1:0] read_slot;
   logic [2:0]       count;
@@ -122,10 +125,18 @@
     end
   end
 
-  always_ff @(posedge clk)
-    for (int i = 0; i < DEPTH; i++)
-      if (push && write_slot[i])
-        entry[i] <= delay_entry;
+  // entries, a gate each
+  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
+    nlc_clock_gate u_gate (
+      .clk(clk),
+      .enable(push && write_slot[i]),
+      .test_enable(scan_en),
+      .gated_clk(entry_clock[i])
+    );
+
+    always_ff @(posedge entry_clock[i])
+      entry[i] <= delay_entry;
+  end
 
   // serializer
   assign coefficient_index = 2'(3'd4 - remaining);
@@ -160,11 +171,17 @@
     end
   end
 
-  always_ff @(posedge clk)
-    if (pop) begin
-      coefficient_reply <= head.length == 3'd4;
-      held_word <= head.reply.data;
-    end
+  nlc_clock_gate u_held_gate (
+    .clk(clk),
+    .enable(pop),
+    .test_enable(scan_en),
+    .gated_clk(held_clock)
+  );
+
+  always_ff @(posedge held_clock) begin
+    coefficient_reply <= head.length == 3'd4;
+    held_word <= head.reply.data;
+  end
 
   // queue bound, two replies per cycle at most, and coefficient data exactly on time
   assert property (@(posedge clk) disable iff (reset) !(push && !pop && count == 3'(DEPTH)));
diff -u a/rtl/nlc_sideband.sv b/rtl/nlc_sideband.sv
--- a/rtl/nlc_sideband.sv
+++ b/rtl/nlc_sideband.sv
@@ -13,7 +13,8 @@
   logic open;
   logic sideband_clock;
   logic [5:0] write_index;
-  logic [63:0] entry;
+  logic [7:0][7:0] entry;
+  logic [7:0] entry_clock;
 
   assign open = ~hold;
 
@@ -28,15 +29,31 @@
   always_ff @(posedge sideband_clock) begin
     if (reset) begin
       write_index <= '0;
-      entry <= '0;
       read_valid <= '0;
     end else begin
       write_index <= write_index + 1'b1;
-      entry[write_index] <= valid;
       for (int port = 0; port < 2 * BANDS; port++) begin
-        read_valid[port] <= entry[read_index[port]];
+        read_valid[port] <= entry[read_index[port][5:3]][read_index[port][2:0]];
       end
     end
   end
 
+  // entries, a gate for each eighth
+  // Eight entries share a gate, because a gate for a single entry would take
+  // about as much clock power as the flop it stops.
+  for (genvar group = 0; group < 8; group++) begin : g_entry
+    nlc_clock_gate u_gate (
+      .clk(clk),
+      .enable(open && write_index[5:3] == 3'(group) || reset),
+      .test_enable(scan_en),
+      .gated_clk(entry_clock[group])
+    );
+
+    always_ff @(posedge entry_clock[group])
+      if (reset)
+        entry[group] <= '0;
+      else
+        entry[group][write_index[2:0]] <= valid;
+  end
+
 endmodule
