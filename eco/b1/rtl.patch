Sticky STATUS flags of layout revision B1, applied after eco/b/rtl.patch to a
copy of the frozen RTL. Bit 11 of a STATUS read's data word (refused) records
every reply whose status is not ok, both replies of a one-word packet that
aborts an open one included; bit 12 (dropped) records every valid word
outside a packet without the first flag. Both are 0 after reset and are
sampled and cleared on the edge at which the response queue's first stage
takes in the reply of an ok read of register 5; an event on that edge or
later is kept for the next read, and a refused STATUS read clears nothing.
Bits 12:11 of every other reply read 0, as before. The change is made in
the metal layers of revision B with its spare cells, so each term is taken
from a register input or output that revision B already has.

diff -u a/rtl/nlc_config.sv b/rtl/nlc_config.sv
--- a/rtl/nlc_config.sv
+++ b/rtl/nlc_config.sv
@@ -38,6 +38,7 @@
   logic        abort_done;
   logic [3:0]  abort_opcode;
   logic [7:0]  abort_argument;
+  logic        word_dropped;
 
   logic        reply_done;
   logic [3:0]  reply_opcode;
@@ -92,7 +93,8 @@
     .request_words     (request_words),
     .abort_done        (abort_done),
     .abort_opcode      (abort_opcode),
-    .abort_argument    (abort_argument)
+    .abort_argument    (abort_argument),
+    .word_dropped      (word_dropped)
   );
 
   nlc_config_registers u_registers (
@@ -165,6 +167,7 @@
     .request_status   (reply_status),
     .request_argument (reply_argument),
     .request_data     (reply_data),
+    .word_dropped     (word_dropped),
     .read_data        (read_data),
     .read_capture     (read_capture),
     .word_valid       (word_valid),
diff -u a/rtl/nlc_config_parser.sv b/rtl/nlc_config_parser.sv
--- a/rtl/nlc_config_parser.sv
+++ b/rtl/nlc_config_parser.sv
@@ -17,7 +17,8 @@
   output logic [63:0] request_words,
   output logic        abort_done,
   output logic [3:0]  abort_opcode,
-  output logic [7:0]  abort_argument
+  output logic [7:0]  abort_argument,
+  output logic        word_dropped
 );
 
   logic        open;
@@ -38,6 +39,9 @@
   assign request_length_ok = short_opcode && count == 3'd1 || long_opcode && count == 3'd4;
   assign request_words = {word_data, collected};
 
+  // a valid word outside a packet and without the first flag gets no response
+  assign word_dropped = word_valid && !word_first && !open;
+
   always_ff @(posedge clk) begin
     if (reset)
       open <= 1'b0;
diff -u a/rtl/nlc_response_queue.sv b/rtl/nlc_response_queue.sv
--- a/rtl/nlc_response_queue.sv
+++ b/rtl/nlc_response_queue.sv
@@ -10,6 +10,7 @@
   input  logic [2:0]  request_status,
   input  logic [7:0]  request_argument,
   input  logic [15:0] request_data,
+  input  logic        word_dropped,
   input  logic [63:0] read_data,
   input  logic        read_capture,
   output logic        word_valid,
@@ -61,6 +62,10 @@
   logic             coefficient_reply;
   logic [15:0]      held_word;
   logic [1:0]       coefficient_index;
+  logic             status_read;
+  logic             reply_refused;
+  logic             refused_flag;
+  logic             dropped_flag;
 
   assign abort_reply = '{opcode: abort_opcode, status: STATUS_ABORTED, argument: abort_argument,
                          data: 16'd0};
@@ -84,6 +89,25 @@
                      argument: second_reply.argument, data: 16'd0};
   end
 
+  // sticky STATUS flags (revision B1)
+  // Bit 11 (refused) records every reply whose status is not ok, taken here where every reply
+  // enters the queue, aborts included. Bit 12 (dropped) records every word that the parser
+  // drops. Both are sampled and cleared on the edge at which this stage takes in the reply of
+  // an ok read of register 5 (STATUS); an event on that edge is kept for the next read.
+  assign status_read = !reset && first_valid && first_reply.status == STATUS_OK &&
+                       first_reply.opcode == 4'd2 && first_reply.argument == 8'd5;
+  assign reply_refused = first_valid && first_reply.status != STATUS_OK;
+
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      refused_flag <= 1'b0;
+      dropped_flag <= 1'b0;
+    end else begin
+      refused_flag <= reply_refused || refused_flag && !status_read;
+      dropped_flag <= word_dropped || dropped_flag && !status_read;
+    end
+  end
+
   // one stage to line up with the coefficient read data
   always_ff @(posedge clk) begin
     if (reset)
@@ -91,6 +115,9 @@
     else
       delay_valid <= first_valid;
     delay_entry.reply <= first_reply;
+    // bits 12:11 of every reply's data word are 0 in revision B (no register is wider than 11
+    // bits), so this stage forms them anew: the flags for a STATUS read, 0 for any other reply
+    delay_entry.reply.data[12:11] <= status_read ? {dropped_flag, refused_flag} : 2'b00;
     if (first_reply.status != STATUS_OK)
       delay_entry.length <= 3'd0;
     else if (first_reply.opcode == 4'd2)
