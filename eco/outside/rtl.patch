diff -ruN a/rtl/cascade_blend.sv b/rtl/cascade_blend.sv
--- a/rtl/cascade_blend.sv
+++ b/rtl/cascade_blend.sv
@@ -3,6 +3,7 @@
   input  logic             clk,
   input  logic             rst,
   input  logic             scan_en,
+  input  logic             outside,
   input  logic             in_valid,
   input  logic [7:0]       in_tag,
   input  logic             in_in_cascade,
@@ -20,6 +21,9 @@
   assign in_share = (in_blend_weight == 8'd255) ? 9'd256 : {1'b0, in_blend_weight};
 
   // BLEND register
+  // We OR outside into in_cascade rather than muxing lit. A fragment that no
+  // cascade contains needed neither footprint, so both its lit sums are zero and
+  // the rounding gives (0 * 255 + 2^23) >> 24 = 0.
   logic [7:0]       tag;
   logic             in_cascade;
   logic [8:0]       selected_share;
@@ -43,7 +47,7 @@
 
   always_ff @(posedge data_clock) begin
     tag <= in_tag;
-    in_cascade <= in_in_cascade;
+    in_cascade <= in_in_cascade | outside;
     selected_share <= in_share;
     next_share <= 9'(9'd256 - in_share);
     lit_sum <= in_lit_sum;
diff -ruN a/rtl/config_commit.sv b/rtl/config_commit.sv
--- a/rtl/config_commit.sv
+++ b/rtl/config_commit.sv
@@ -10,13 +10,15 @@
   input  logic                rst,
   input  sampler_config_t     staging,
   input  logic [CASCADES-1:0] staging_compare,
+  input  logic                staging_control,
   input  logic                commit_request,
   output logic                commit_acknowledge,
   input  logic                pipeline_empty,
   output logic                accept_hold,
   output logic                apply,
   output sampler_config_t     active_config,
-  output logic [CASCADES-1:0] active_compare
+  output logic [CASCADES-1:0] active_compare,
+  output logic                active_control
 );
 
   // Request synchronizer
@@ -72,14 +74,17 @@
   // one path that the constraints bound with a maximum delay.
   sampler_config_t     pending;
   logic [CASCADES-1:0] pending_compare;
+  logic                pending_control;
 
   always_ff @(posedge clk) begin
     if (rst) begin
       pending <= '0;
       pending_compare <= '0;
+      pending_control <= 1'b0;
     end else if (load) begin
       pending <= staging;
       pending_compare <= staging_compare;
+      pending_control <= staging_control;
     end
   end
 
@@ -109,9 +114,11 @@
     if (rst) begin
       active_config <= '0;
       active_compare <= '0;
+      active_control <= 1'b0;
     end else if (apply) begin
       active_config <= pending;
       active_compare <= pending_compare;
+      active_control <= pending_control;
     end
   end
 
diff -ruN a/rtl/config_ring_node.sv b/rtl/config_ring_node.sv
--- a/rtl/config_ring_node.sv
+++ b/rtl/config_ring_node.sv
@@ -14,6 +14,7 @@
   output logic                ring_out_valid,
   output sampler_config_t     staging,
   output logic [CASCADES-1:0] staging_compare,
+  output logic                staging_control,
   output logic                commit_request,
   input  logic                commit_acknowledge
 );
@@ -61,6 +62,7 @@
   logic       data_write;
   logic       register_write;
   logic       commit_write;
+  logic       control_write;
 
   always_ff @(posedge ring_clk) begin
     if (logic_reset) begin
@@ -79,6 +81,7 @@
   assign data_write = byte_valid & expect_data;
   assign register_write = data_write & ~address[7];
   assign commit_write = data_write & (address == 8'h80);
+  assign control_write = data_write & (address == 8'h81);
 
   // Staging registers
   // Bits of a field's top byte above its width are dropped. Offset 29 keeps
@@ -130,6 +133,15 @@
     end
   end
 
+  // Control register, bit 0 (outside) only
+  always_ff @(posedge ring_clk) begin
+    if (logic_reset) begin
+      staging_control <= 1'b0;
+    end else if (control_write) begin
+      staging_control <= byte_data[0];
+    end
+  end
+
   // Commit handshake
   // A commit written while the previous acknowledge is still seen high is
   // dropped, because raising the request then would break the four phases.
diff -ruN a/rtl/sampler_back.sv b/rtl/sampler_back.sv
--- a/rtl/sampler_back.sv
+++ b/rtl/sampler_back.sv
@@ -10,6 +10,7 @@
   input  logic [LANES-1:0][1:0]      fp_compare,
   output logic                       advance,
   input  logic                       apply,
+  input  logic                       outside,
   output logic                       busy,
   input  logic [255:0]               fill_data,
   input  logic                       fill_valid,
@@ -302,6 +303,7 @@
       .clk             (clk),
       .rst             (rst),
       .scan_en         (scan_en),
+      .outside         (outside),
       .in_valid        (cmp_valid),
       .in_tag          (cmp_tag),
       .in_in_cascade   (cmp_in_cascade),
diff -ruN a/rtl/shadow_sampler.sv b/rtl/shadow_sampler.sv
--- a/rtl/shadow_sampler.sv
+++ b/rtl/shadow_sampler.sv
@@ -57,6 +57,7 @@
   // Configuration ring node
   sampler_config_t     staging;
   logic [CASCADES-1:0] staging_compare;
+  logic                staging_control;
   logic                commit_request;
   logic                commit_acknowledge;
 
@@ -69,6 +70,7 @@
     .ring_out_valid     (ring_out_valid),
     .staging            (staging),
     .staging_compare    (staging_compare),
+    .staging_control    (staging_control),
     .commit_request     (commit_request),
     .commit_acknowledge (commit_acknowledge)
   );
@@ -76,6 +78,7 @@
   // Commit into the core
   sampler_config_t     active_config;
   logic [CASCADES-1:0] active_compare;
+  logic                active_control;
   logic                accept_hold;
   logic                apply;
   logic                pipeline_empty;
@@ -85,13 +88,15 @@
     .rst                (core_rst),
     .staging            (staging),
     .staging_compare    (staging_compare),
+    .staging_control    (staging_control),
     .commit_request     (commit_request),
     .commit_acknowledge (commit_acknowledge),
     .pipeline_empty     (pipeline_empty),
     .accept_hold        (accept_hold),
     .apply              (apply),
     .active_config      (active_config),
-    .active_compare     (active_compare)
+    .active_compare     (active_compare),
+    .active_control     (active_control)
   );
 
   // Lane front ends
@@ -134,6 +139,7 @@
     .fp_compare  (front_compare),
     .advance     (advance),
     .apply       (apply),
+    .outside     (active_control),
     .busy        (back_busy),
     .fill_data   (fill_data),
     .fill_valid  (fill_valid),
