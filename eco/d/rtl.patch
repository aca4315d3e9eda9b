Deep-skew derivative D of the 1.0 GHz block, applied after eco/b/rtl.patch
and eco/b1/rtl.patch to a copy of the frozen RTL. The programmed skew of each
band runs from 0 to 128 slots. A SKEW write takes bits 7:0 and a value above
128 is refused with the address status, as a value above 32 was before, and a
SKEW read returns all 8 bits. Each band's deskew memory is the two-port
128x64 register file, which holds 256 slots at two slots per word, so the
write slot, both streams' read addresses and the sideband indices gain the
bits to span 256 slots. Sequence numbers grow from 8 to 9 bits, because the
slicer's comparison for the coefficient switch must tell a band 131 slots
behind the switch marker from one that a skew change moved 128 slots past
it. The change logic's slot, before and target numbers and the streams' slot
numbers share that width. The sideband holds 256 valid bits with a clock gate
for every eight, as before. Latency, hold, reset, the coefficient switch and
the response timing are those of revision B1.

diff -u a/rtl/nlc.sv b/rtl/nlc.sv
--- a/rtl/nlc.sv
+++ b/rtl/nlc.sv
@@ -39,7 +39,7 @@
   logic [BANDS-1:0] stream_valid;
 
   logic [BANDS-1:0] skew_write;
-  logic [5:0] skew_value;
+  logic [7:0] skew_value;
   logic [BANDS-1:0] skew_pending;
   logic switch_ready;
   logic switch_taken;
@@ -56,7 +56,7 @@
 
   logic [BANDS-1:0][DECISION_WIDTH-1:0] coarse;
   logic [BANDS-1:0][SEQUENCE_WIDTH-1:0] slot_a;
-  logic [2*BANDS-1:0][5:0] read_index;
+  logic [2*BANDS-1:0][7:0] read_index;
   logic [2*BANDS-1:0] read_valid;
 
   // chains are stitched after placement
diff -u a/rtl/nlc_config.sv b/rtl/nlc_config.sv
--- a/rtl/nlc_config.sv
+++ b/rtl/nlc_config.sv
@@ -13,7 +13,7 @@
   output logic                          cfg_out_first,
   output logic                          cfg_out_last,
   output logic [BANDS-1:0]              skew_write,
-  output logic [5:0]                    skew_value,
+  output logic [7:0]                    skew_value,
   input  logic [BANDS-1:0]              skew_pending,
   output logic                          switch_ready,
   input  logic                          switch_taken,
diff -u a/rtl/nlc_config_registers.sv b/rtl/nlc_config_registers.sv
--- a/rtl/nlc_config_registers.sv
+++ b/rtl/nlc_config_registers.sv
@@ -32,7 +32,7 @@
   output logic [6:0]        access_address,
   output logic [63:0]       access_data,
   output logic [BANDS-1:0]  skew_write,
-  output logic [5:0]        skew_value
+  output logic [7:0]        skew_value
 );
 
   localparam logic [2:0] STATUS_OK = 3'd0;
@@ -41,8 +41,8 @@
   localparam logic [2:0] STATUS_ADDRESS = 3'd3;
   localparam logic [2:0] STATUS_BUSY = 3'd4;
 
-  logic [5:0]  skew [BANDS];
-  logic [5:0]  write_value;
+  logic [7:0]  skew [BANDS];
+  logic [7:0]  write_value;
   logic [1:0]  band;
   logic        skew_address;
   logic        arm_address;
@@ -60,11 +60,11 @@
   logic        skew_clock;
 
   // conditions at the decision edge, from the stored header
-  assign write_value = request_words[53:48];
+  assign write_value = request_words[55:48];
   assign band = header_argument[1:0];
   assign skew_address = header_argument < 8'd4;
   assign arm_address = header_argument == 8'd4;
-  assign value_high = write_value > 6'd32;
+  assign value_high = write_value > 8'd128;
   assign band_pending = skew_pending[band];
   assign arm_busy = preload_running || switch_ready || switch_in_flight;
 
@@ -99,8 +99,8 @@
   always_ff @(posedge skew_clock) begin
     if (reset) begin
       for (int b = 0; b < BANDS; b++)
-        skew[b] <= 6'd0;
-      skew_value <= 6'd0;
+        skew[b] <= 8'd0;
+      skew_value <= 8'd0;
     end else begin
       for (int b = 0; b < BANDS; b++)
         if (band == 2'(b))
@@ -112,7 +112,7 @@
   // register read
   always_comb begin
     case (header_argument[2:0])
-      3'd0, 3'd1, 3'd2, 3'd3: read_value = {10'd0, skew[band]};
+      3'd0, 3'd1, 3'd2, 3'd3: read_value = {8'd0, skew[band]};
       3'd4: read_value = {13'd0, armed_set};
       default: read_value = {5'd0, active_set, switch_done, switch_in_flight, switch_ready,
                              preload_running, skew_pending};
diff -u a/rtl/nlc_deskew.sv b/rtl/nlc_deskew.sv
--- a/rtl/nlc_deskew.sv
+++ b/rtl/nlc_deskew.sv
@@ -15,8 +15,8 @@
   input  logic valid_b,
   output logic [DECISION_WIDTH-1:0] coarse,
   output logic [SEQUENCE_WIDTH-1:0] slot_a,
-  output logic [5:0] index_a,
-  output logic [5:0] index_b,
+  output logic [7:0] index_a,
+  output logic [7:0] index_b,
   output logic [SLOT_WIDTH-1:0] stream_symbol,
   output logic stream_valid,
   output logic change_done
@@ -27,14 +27,14 @@
   logic store_clock;
   logic output_clock;
 
-  logic [6:0] write_slot;
+  logic [7:0] write_slot;
   logic [SLOT_WIDTH-1:0] marker_symbol;
   logic [SLOT_WIDTH-1:0] before_symbol;
 
   logic request_a;
   logic request_b;
-  logic [5:0] address_a;
-  logic [5:0] address_b;
+  logic [6:0] address_a;
+  logic [6:0] address_b;
   logic [2*DECISION_WIDTH-1:0] read_coarse;
   logic [2*SLOT_WIDTH-1:0] read_word;
   logic [SLOT_WIDTH-1:0] data_b;
@@ -77,7 +77,7 @@
     .scan_en(scan_en),
     .reset(reset),
     .write_enable(open & ~reset),
-    .write_address(write_slot[6:1]),
+    .write_address(write_slot[7:1]),
     .write_high(write_slot[0]),
     .write_data(symbol),
     .read_enable(request_a | request_b),
diff -u a/rtl/nlc_deskew_ram.sv b/rtl/nlc_deskew_ram.sv
--- a/rtl/nlc_deskew_ram.sv
+++ b/rtl/nlc_deskew_ram.sv
@@ -3,12 +3,12 @@
   input  logic scan_en,
   input  logic reset,
   input  logic write_enable,
-  input  logic [5:0] write_address,
+  input  logic [6:0] write_address,
   input  logic write_high,
   input  logic [31:0] write_data,
   input  logic read_enable,
   input  logic read_stream,
-  input  logic [5:0] read_address,
+  input  logic [6:0] read_address,
   output logic [15:0] read_coarse,
   output logic [63:0] read_word
 );
@@ -22,7 +22,7 @@
 
   assign write_mask = write_high ? {{32{1'b1}}, {32{1'b0}}} : {{32{1'b0}}, {32{1'b1}}};
 
-  fakeregfile_64x64 u_macro (
+  fakeregfile_128x64 u_macro (
     .wclk(clk),
     .rclk(clk),
     .waddr_in(write_address),
diff -u a/rtl/nlc_deskew_stream.sv b/rtl/nlc_deskew_stream.sv
--- a/rtl/nlc_deskew_stream.sv
+++ b/rtl/nlc_deskew_stream.sv
@@ -19,9 +19,9 @@
   input  logic [WIDTH-1:0] marker_data,
   input  logic [WIDTH-1:0] before_data,
   output logic read_request,
-  output logic [5:0] read_address,
+  output logic [6:0] read_address,
   output logic [SEQUENCE_WIDTH-1:0] slot,
-  output logic [5:0] index,
+  output logic [7:0] index,
   output logic [WIDTH-1:0] data,
   output logic passing
 );
@@ -69,8 +69,8 @@
   // period brings, so the first word of the new skew is read in place of the
   // marker's word and the marker and the slot before it come from the store
   assign read_word = (jump & change_redirect) ? change_target[SEQUENCE_WIDTH-1:1] : third_slot[SEQUENCE_WIDTH-1:1];
-  assign read_address = read_word[6:1];
-  assign index = next_slot[5:0];
+  assign read_address = read_word[7:1];
+  assign index = next_slot[7:0];
 
   nlc_clock_gate u_control_gate (
     .clk(clk),
diff -u a/rtl/nlc_marker.sv b/rtl/nlc_marker.sv
--- a/rtl/nlc_marker.sv
+++ b/rtl/nlc_marker.sv
@@ -8,7 +8,7 @@
   input  logic valid,
   input  logic frame,
   input  logic [BANDS-1:0] skew_write,
-  input  logic [5:0] skew_value,
+  input  logic [7:0] skew_value,
   input  logic switch_ready,
   input  logic [BANDS-1:0] change_done,
   input  logic [BANDS-1:0] switch_done,
@@ -44,8 +44,8 @@
 
   // skew changes
   for (genvar band = 0; band < BANDS; band++) begin : g_band
-    logic [5:0] skew;
-    logic [5:0] target;
+    logic [7:0] skew;
+    logic [7:0] target;
     logic [SEQUENCE_WIDTH-1:0] offset;
     logic tag;
     logic offset_zero;
diff -u a/rtl/nlc_pkg.sv b/rtl/nlc_pkg.sv
--- a/rtl/nlc_pkg.sv
+++ b/rtl/nlc_pkg.sv
@@ -7,7 +7,7 @@
   parameter int REACH = 8;
   parameter int WINDOW = 2 * REACH + 1;
   parameter int ROUND_SHIFT = 7;
-  parameter int MAX_SKEW = 32;
+  parameter int MAX_SKEW = 128;
 
   // widths
   parameter int SAMPLE_WIDTH = 8;
@@ -17,7 +17,7 @@
   parameter int TERM_WIDTH = 7;
   parameter int TERMS_PER_GROUP = (TERMS + GROUPS - 1) / GROUPS;
   parameter int SUM_WIDTH = $clog2(TERMS_PER_GROUP * 54 + 1) + 1;
-  parameter int SEQUENCE_WIDTH = 8;
+  parameter int SEQUENCE_WIDTH = 9;
 
   // term roles
   parameter logic [1:0] ROLE_SELF = 2'd0;
diff -u a/rtl/nlc_sideband.sv b/rtl/nlc_sideband.sv
--- a/rtl/nlc_sideband.sv
+++ b/rtl/nlc_sideband.sv
@@ -6,15 +6,15 @@
   input  logic hold,
   input  logic reset,
   input  logic valid,
-  input  logic [2*BANDS-1:0][5:0] read_index,
+  input  logic [2*BANDS-1:0][7:0] read_index,
   output logic [2*BANDS-1:0] read_valid
 );
 
   logic open;
   logic sideband_clock;
-  logic [5:0] write_index;
-  logic [7:0][7:0] entry;
-  logic [7:0] entry_clock;
+  logic [7:0] write_index;
+  logic [31:0][7:0] entry;
+  logic [31:0] entry_clock;
 
   assign open = ~hold;
 
@@ -33,18 +33,18 @@
     end else begin
       write_index <= write_index + 1'b1;
       for (int port = 0; port < 2 * BANDS; port++) begin
-        read_valid[port] <= entry[read_index[port][5:3]][read_index[port][2:0]];
+        read_valid[port] <= entry[read_index[port][7:3]][read_index[port][2:0]];
       end
     end
   end
 
-  // entries, a gate for each eighth
+  // entries, a gate for every eight
   // Eight entries share a gate, because a gate for a single entry would take
   // about as much clock power as the flop it stops.
-  for (genvar group = 0; group < 8; group++) begin : g_entry
+  for (genvar group = 0; group < 32; group++) begin : g_entry
     nlc_clock_gate u_gate (
       .clk(clk),
-      .enable(open && write_index[5:3] == 3'(group) || reset),
+      .enable(open && write_index[7:3] == 5'(group) || reset),
       .test_enable(scan_en),
       .gated_clk(entry_clock[group])
     );
