diff -ruN a/rtl/bank_scheduler.sv b/rtl/bank_scheduler.sv
--- a/rtl/bank_scheduler.sv
+++ b/rtl/bank_scheduler.sv
@@ -26,6 +26,7 @@
   input  logic [LANES-1:0][1:0][1:0]                      tag_origin_odd,
   input  logic [LANES-1:0][1:0][3:0][16:0]                tag_weight,
   input  logic [LANES-1:0][1:0][15:0]                     tag_reference,
+  input  logic [LANES-1:0][1:0]                           tag_compare,
   input  logic [LANES-1:0][GROUPS-1:0][BANKS-1:0]         tag_hit,
   input  logic [LANES-1:0][GROUPS-1:0][BANKS-1:0][3:0]    tag_slot,
 
@@ -62,7 +63,8 @@
   output logic [LANES-1:0][GROUPS-1:0][BANKS-1:0]         use_held,
   output logic [LANES-1:0][1:0][1:0]                      origin_odd,
   output logic [LANES-1:0][1:0][3:0][16:0]                weight,
-  output logic [LANES-1:0][1:0][15:0]                     reference
+  output logic [LANES-1:0][1:0][15:0]                     reference,
+  output logic [LANES-1:0][1:0]                           compare
 );
 
   logic [LANES-1:0][GROUPS-1:0]                 cascade_high;
@@ -102,6 +104,7 @@
     logic [1:0][1:0]                   entry_origin_odd;
     logic [1:0][3:0][16:0]             entry_weight;
     logic [1:0][15:0]                  entry_reference;
+    logic [1:0]                        entry_compare;
     logic [GROUPS-1:0][BANKS-1:0]      entry_hit;
     logic [GROUPS-1:0][BANKS-1:0][3:0] entry_slot;
     logic [GROUPS-1:0][BANKS-1:0]      patch_match;
@@ -127,6 +130,7 @@
       entry_origin_odd <= tag_origin_odd[lane];
       entry_weight <= tag_weight[lane];
       entry_reference <= tag_reference[lane];
+      entry_compare <= tag_compare[lane];
     end
 
     // The miss handler writes the filled slot into every bank entry of its tile
@@ -174,6 +178,7 @@
     assign origin_odd[lane] = entry_origin_odd;
     assign weight[lane] = entry_weight;
     assign reference[lane] = entry_reference;
+    assign compare[lane] = entry_compare;
     assign hit[lane] = entry_hit;
     assign slot[lane] = entry_slot;
   end
diff -ruN a/rtl/config_commit.sv b/rtl/config_commit.sv
--- a/rtl/config_commit.sv
+++ b/rtl/config_commit.sv
@@ -6,15 +6,17 @@
 // and is then applied to the active configuration. After a core reset a
 // request that is already high is acknowledged without a copy.
 module config_commit import sampler_pkg::*; (
-  input  logic            clk,
-  input  logic            rst,
-  input  sampler_config_t staging,
-  input  logic            commit_request,
-  output logic            commit_acknowledge,
-  input  logic            pipeline_empty,
-  output logic            accept_hold,
-  output logic            apply,
-  output sampler_config_t active_config
+  input  logic                clk,
+  input  logic                rst,
+  input  sampler_config_t     staging,
+  input  logic [CASCADES-1:0] staging_compare,
+  input  logic                commit_request,
+  output logic                commit_acknowledge,
+  input  logic                pipeline_empty,
+  output logic                accept_hold,
+  output logic                apply,
+  output sampler_config_t     active_config,
+  output logic [CASCADES-1:0] active_compare
 );
 
   // Request synchronizer
@@ -68,13 +70,16 @@
   // Pending copy
   // The staging registers are stable while load is high, so this is the
   // one path that the constraints bound with a maximum delay.
-  sampler_config_t pending;
+  sampler_config_t     pending;
+  logic [CASCADES-1:0] pending_compare;
 
   always_ff @(posedge clk) begin
     if (rst) begin
       pending <= '0;
+      pending_compare <= '0;
     end else if (load) begin
       pending <= staging;
+      pending_compare <= staging_compare;
     end
   end
 
@@ -103,8 +108,10 @@
   always_ff @(posedge clk) begin
     if (rst) begin
       active_config <= '0;
+      active_compare <= '0;
     end else if (apply) begin
       active_config <= pending;
+      active_compare <= pending_compare;
     end
   end
 
diff -ruN a/rtl/config_ring_node.sv b/rtl/config_ring_node.sv
--- a/rtl/config_ring_node.sv
+++ b/rtl/config_ring_node.sv
@@ -6,15 +6,16 @@
 // registers, and a write to the commit register raises the commit request.
 // An idle cycle returns the decoder to the address byte.
 module config_ring_node import sampler_pkg::*; (
-  input  logic            ring_clk,
-  input  logic            ring_port_enable,
-  input  logic [7:0]      ring_in_data,
-  input  logic            ring_in_valid,
-  output logic [7:0]      ring_out_data,
-  output logic            ring_out_valid,
-  output sampler_config_t staging,
-  output logic            commit_request,
-  input  logic            commit_acknowledge
+  input  logic                ring_clk,
+  input  logic                ring_port_enable,
+  input  logic [7:0]          ring_in_data,
+  input  logic                ring_in_valid,
+  output logic [7:0]          ring_out_data,
+  output logic                ring_out_valid,
+  output sampler_config_t     staging,
+  output logic [CASCADES-1:0] staging_compare,
+  output logic                commit_request,
+  input  logic                commit_acknowledge
 );
 
   // Delayed reset
@@ -80,8 +81,8 @@
   assign commit_write = data_write & (address == 8'h80);
 
   // Staging registers
-  // Bits of a field's top byte above its width are dropped, and offsets 29
-  // to 31 of each cascade are reserved.
+  // Bits of a field's top byte above its width are dropped. Offset 29 keeps
+  // only its bit 0 (compare), and offsets 30 and 31 are reserved.
   logic [1:0] write_cascade;
   logic [4:0] write_offset;
 
@@ -91,6 +92,7 @@
   always_ff @(posedge ring_clk) begin
     if (logic_reset) begin
       staging <= '0;
+      staging_compare <= '0;
     end else if (register_write) begin
       case (write_offset)
         5'd0:  staging[write_cascade].x0[7:0] <= byte_data;
@@ -122,6 +124,7 @@
         5'd26: staging[write_cascade].offset_y[23:16] <= byte_data;
         5'd27: staging[write_cascade].bias[7:0] <= byte_data;
         5'd28: staging[write_cascade].bias[15:8] <= byte_data;
+        5'd29: staging_compare[write_cascade] <= byte_data[0];
         default: ;
       endcase
     end
diff -ruN a/rtl/depth_filter.sv b/rtl/depth_filter.sv
--- a/rtl/depth_filter.sv
+++ b/rtl/depth_filter.sv
@@ -13,6 +13,7 @@
   input  logic [1:0][3:0][15:0] in_texel_depth,
   input  logic [1:0][3:0][16:0] in_weight,
   input  logic [1:0][15:0]      in_reference,
+  input  logic [1:0]            in_compare,
   output logic                  valid,
   output logic [7:0]            tag,
   output logic                  in_cascade,
@@ -21,14 +22,17 @@
 );
 
   // A footprint that was not read counts as shadowed, so its unread texels never
-  // reach the sum
+  // reach the sum. A footprint whose compare bit is set lights the texels at or
+  // below its reference instead.
   logic [1:0][3:0] texel_lit;
 
   always_comb begin
     for (int footprint = 0; footprint < 2; footprint++) begin
       for (int position = 0; position < 4; position++) begin
         texel_lit[footprint][position] = in_needed[footprint]
-          && in_texel_depth[footprint][position] >= in_reference[footprint];
+          && (in_compare[footprint]
+              ? in_texel_depth[footprint][position] <= in_reference[footprint]
+              : in_texel_depth[footprint][position] >= in_reference[footprint]);
       end
     end
   end
diff -ruN a/rtl/fetch_crossbar.sv b/rtl/fetch_crossbar.sv
--- a/rtl/fetch_crossbar.sv
+++ b/rtl/fetch_crossbar.sv
@@ -21,6 +21,7 @@
   input  logic [1:0][1:0]                     issue_origin_odd,
   input  logic [1:0][3:0][16:0]               issue_weight,
   input  logic [1:0][15:0]                    issue_reference,
+  input  logic [1:0]                          issue_compare,
 
   // Bank registers
   input  logic [GROUPS-1:0][BANKS-1:0][63:0]  read_word,
@@ -35,6 +36,7 @@
   output logic [1:0][3:0][15:0]               texel_depth,
   output logic [1:0][3:0][16:0]               weight,
   output logic [1:0][15:0]                    reference,
+  output logic [1:0]                          compare,
   output logic                                busy
 );
 
@@ -50,6 +52,7 @@
   logic [1:0][1:0]                   rd_origin_odd;
   logic [1:0][3:0][16:0]             rd_weight;
   logic [1:0][15:0]                  rd_reference;
+  logic [1:0]                        rd_compare;
   logic                              rd_clock;
 
   always_ff @(posedge clk) begin
@@ -77,6 +80,7 @@
     rd_origin_odd <= issue_origin_odd;
     rd_weight <= issue_weight;
     rd_reference <= issue_reference;
+    rd_compare <= issue_compare;
   end
 
   // RDQ register
@@ -91,6 +95,7 @@
   logic [1:0][1:0]                   rdq_origin_odd;
   logic [1:0][3:0][16:0]             rdq_weight;
   logic [1:0][15:0]                  rdq_reference;
+  logic [1:0]                        rdq_compare;
   logic                              rdq_clock;
 
   always_ff @(posedge clk) begin
@@ -118,6 +123,7 @@
     rdq_origin_odd <= rd_origin_odd;
     rdq_weight <= rd_weight;
     rdq_reference <= rd_reference;
+    rdq_compare <= rd_compare;
   end
 
   // Texel select
@@ -145,6 +151,7 @@
   logic [1:0][1:0]                    xbar_origin_odd;
   logic [1:0][3:0][16:0]              xbar_weight;
   logic [1:0][15:0]                   xbar_reference;
+  logic [1:0]                         xbar_compare;
   logic                               xbar_clock;
 
   always_ff @(posedge clk) begin
@@ -171,6 +178,7 @@
     xbar_origin_odd <= rdq_origin_odd;
     xbar_weight <= rdq_weight;
     xbar_reference <= rdq_reference;
+    xbar_compare <= rdq_compare;
   end
 
   // Group swap and parity alignment: texel (i, j) of a footprint lies in bank
@@ -194,6 +202,7 @@
   assign blend_weight = xbar_blend_weight;
   assign weight = xbar_weight;
   assign reference = xbar_reference;
+  assign compare = xbar_compare;
   assign busy = rd_valid || rdq_valid || xbar_valid;
 
 endmodule
diff -ruN a/rtl/footprint_setup.sv b/rtl/footprint_setup.sv
--- a/rtl/footprint_setup.sv
+++ b/rtl/footprint_setup.sv
@@ -3,7 +3,8 @@
 // For the selected and the next cascade we form the footprint origin and
 // fractions from the clamped texel coordinates, then the tile, block and
 // texel of the one texel that each bank gives to the footprint, the four
-// bilinear weights and the biased depth reference.
+// bilinear weights, and the biased depth reference with the compare
+// direction of its cascade.
 module footprint_setup import sampler_pkg::*; (
   input  logic                  clk,
   input  logic                  rst,
@@ -13,6 +14,7 @@
   // Only the biases are read here
   input  sampler_config_t       active_config,
   /* verilator lint_on UNUSEDSIGNAL */
+  input  logic [CASCADES-1:0]   active_compare,
   input  logic                  transform_valid,
   input  logic [7:0]            transform_tag,
   input  logic [15:0]           transform_depth,
@@ -20,7 +22,8 @@
   input  logic [1:0]            transform_cascade,
   input  logic [7:0]            transform_weight,
   input  logic [1:0][1:0][19:0] transform_coordinate,
-  output lane_fragment_t        fp_out
+  output lane_fragment_t        fp_out,
+  output logic [1:0]            fp_compare
 );
 
   logic stage_clk;
@@ -42,6 +45,7 @@
   assign needed[1] = transform_in_cascade & (transform_weight != 8'd255);
 
   footprint_t [1:0] footprint;
+  logic [1:0]       compare;
 
   for (genvar index = 0; index < 2; index++) begin : g_footprint
     logic [1:0][11:0] origin;
@@ -80,6 +84,7 @@
     // Biased reference
     assign bias = active_config[cascade[index]].bias;
     assign biased = {2'b00, transform_depth} + {{2{bias[15]}}, bias};
+    assign compare[index] = active_compare[cascade[index]];
 
     always_comb begin
       shaped.needed = needed[index];
@@ -143,6 +148,7 @@
     fp_weight <= transform_weight;
     fp_selected <= footprint[0];
     fp_next <= footprint[1];
+    fp_compare <= compare;
   end
 
   assign fp_out.valid = fp_valid;
diff -ruN a/rtl/lane_front.sv b/rtl/lane_front.sv
--- a/rtl/lane_front.sv
+++ b/rtl/lane_front.sv
@@ -5,18 +5,20 @@
 // setup, one stage a cycle while advance is high. Every stage after the skid
 // buffer holds its contents while advance is low.
 module lane_front import sampler_pkg::*; (
-  input  logic            clk,
-  input  logic            rst,
-  input  logic            port_enable,
-  input  logic            scan_en,
-  input  logic [63:0]     frag_data,
-  input  logic            frag_valid,
-  output logic            frag_ready,
-  input  logic            accept_hold,
-  input  logic            advance,
-  input  sampler_config_t active_config,
-  output lane_fragment_t  fp_out,
-  output logic            busy
+  input  logic                clk,
+  input  logic                rst,
+  input  logic                port_enable,
+  input  logic                scan_en,
+  input  logic [63:0]         frag_data,
+  input  logic                frag_valid,
+  output logic                frag_ready,
+  input  logic                accept_hold,
+  input  logic                advance,
+  input  sampler_config_t     active_config,
+  input  logic [CASCADES-1:0] active_compare,
+  output lane_fragment_t      fp_out,
+  output logic [1:0]          fp_compare,
+  output logic                busy
 );
 
   // IN
@@ -110,6 +112,7 @@
     .scan_en              (scan_en),
     .advance              (advance),
     .active_config        (active_config),
+    .active_compare       (active_compare),
     .transform_valid      (transform_valid),
     .transform_tag        (transform_tag),
     .transform_depth      (transform_depth),
@@ -117,7 +120,8 @@
     .transform_cascade    (transform_cascade),
     .transform_weight     (transform_weight),
     .transform_coordinate (transform_coordinate),
-    .fp_out               (fp_out)
+    .fp_out               (fp_out),
+    .fp_compare           (fp_compare)
   );
 
   assign busy = skid_occupied | select_stage_busy | transform_stage_busy | fp_out.valid;
diff -ruN a/rtl/sampler_back.sv b/rtl/sampler_back.sv
--- a/rtl/sampler_back.sv
+++ b/rtl/sampler_back.sv
@@ -7,6 +7,7 @@
   input  logic                       port_enable,
   input  logic                       scan_en,
   input  lane_fragment_t [LANES-1:0] fp_in,
+  input  logic [LANES-1:0][1:0]      fp_compare,
   output logic                       advance,
   input  logic                       apply,
   output logic                       busy,
@@ -76,34 +77,37 @@
   logic [LANES-1:0][1:0][1:0]                   tag_origin_odd;
   logic [LANES-1:0][1:0][3:0][16:0]             tag_weight;
   logic [LANES-1:0][1:0][15:0]                  tag_reference;
+  logic [LANES-1:0][1:0]                        tag_compare;
   logic [LANES-1:0][GROUPS-1:0][BANKS-1:0]      tag_hit;
   logic [LANES-1:0][GROUPS-1:0][BANKS-1:0][3:0] tag_slot;
 
   for (genvar lane = 0; lane < LANES; lane++) begin : g_tag
     tag_lookup u_lookup (
-      .clk            (clk),
-      .rst            (rst),
-      .scan_en        (scan_en),
-      .advance        (advance),
-      .fragment       (fp_in[lane]),
-      .table_valid    (table_valid),
-      .table_key      (table_key),
-      .valid          (tag_valid[lane]),
-      .tag            (tag_tag[lane]),
-      .in_cascade     (tag_in_cascade[lane]),
-      .blend_weight   (tag_blend_weight[lane]),
-      .selected_group (tag_selected_group[lane]),
-      .needed         (tag_needed[lane]),
-      .cascade_high   (tag_cascade_high[lane]),
-      .tile_x         (tag_tile_x[lane]),
-      .tile_y         (tag_tile_y[lane]),
-      .block          (tag_block[lane]),
-      .texel          (tag_texel[lane]),
-      .origin_odd     (tag_origin_odd[lane]),
-      .weight         (tag_weight[lane]),
-      .reference      (tag_reference[lane]),
-      .hit            (tag_hit[lane]),
-      .slot           (tag_slot[lane])
+      .clk              (clk),
+      .rst              (rst),
+      .scan_en          (scan_en),
+      .advance          (advance),
+      .fragment         (fp_in[lane]),
+      .fragment_compare (fp_compare[lane]),
+      .table_valid      (table_valid),
+      .table_key        (table_key),
+      .valid            (tag_valid[lane]),
+      .tag              (tag_tag[lane]),
+      .in_cascade       (tag_in_cascade[lane]),
+      .blend_weight     (tag_blend_weight[lane]),
+      .selected_group   (tag_selected_group[lane]),
+      .needed           (tag_needed[lane]),
+      .cascade_high     (tag_cascade_high[lane]),
+      .tile_x           (tag_tile_x[lane]),
+      .tile_y           (tag_tile_y[lane]),
+      .block            (tag_block[lane]),
+      .texel            (tag_texel[lane]),
+      .origin_odd       (tag_origin_odd[lane]),
+      .weight           (tag_weight[lane]),
+      .reference        (tag_reference[lane]),
+      .compare          (tag_compare[lane]),
+      .hit              (tag_hit[lane]),
+      .slot             (tag_slot[lane])
     );
   end
 
@@ -122,6 +126,7 @@
   logic [LANES-1:0][1:0][1:0]                   addr_origin_odd;
   logic [LANES-1:0][1:0][3:0][16:0]             addr_weight;
   logic [LANES-1:0][1:0][15:0]                  addr_reference;
+  logic [LANES-1:0][1:0]                        addr_compare;
   logic [LANES-1:0]                             result_leave;
 
   bank_scheduler #(
@@ -145,6 +150,7 @@
     .tag_origin_odd     (tag_origin_odd),
     .tag_weight         (tag_weight),
     .tag_reference      (tag_reference),
+    .tag_compare        (tag_compare),
     .tag_hit            (tag_hit),
     .tag_slot           (tag_slot),
     .handler_idle       (handler_idle),
@@ -173,7 +179,8 @@
     .use_held           (addr_use_held),
     .origin_odd         (addr_origin_odd),
     .weight             (addr_weight),
-    .reference          (addr_reference)
+    .reference          (addr_reference),
+    .compare            (addr_compare)
   );
 
   miss_handler u_miss (
@@ -231,6 +238,7 @@
     logic [1:0][3:0][15:0] cmp_in_texel_depth;
     logic [1:0][3:0][16:0] cmp_in_weight;
     logic [1:0][15:0]      cmp_in_reference;
+    logic [1:0]            cmp_in_compare;
     logic                  fetch_busy;
     logic                  cmp_valid;
     logic [7:0]            cmp_tag;
@@ -255,6 +263,7 @@
       .issue_origin_odd     (addr_origin_odd[lane]),
       .issue_weight         (addr_weight[lane]),
       .issue_reference      (addr_reference[lane]),
+      .issue_compare        (addr_compare[lane]),
       .read_word            (read_word),
       .held_word            (held_word),
       .valid                (cmp_in_valid),
@@ -265,6 +274,7 @@
       .texel_depth          (cmp_in_texel_depth),
       .weight               (cmp_in_weight),
       .reference            (cmp_in_reference),
+      .compare              (cmp_in_compare),
       .busy                 (fetch_busy)
     );
 
@@ -280,6 +290,7 @@
       .in_texel_depth  (cmp_in_texel_depth),
       .in_weight       (cmp_in_weight),
       .in_reference    (cmp_in_reference),
+      .in_compare      (cmp_in_compare),
       .valid           (cmp_valid),
       .tag             (cmp_tag),
       .in_cascade      (cmp_in_cascade),
diff -ruN a/rtl/shadow_sampler.sv b/rtl/shadow_sampler.sv
--- a/rtl/shadow_sampler.sv
+++ b/rtl/shadow_sampler.sv
@@ -55,9 +55,10 @@
   assign core_rst = ~core_enable;
 
   // Configuration ring node
-  sampler_config_t staging;
-  logic            commit_request;
-  logic            commit_acknowledge;
+  sampler_config_t     staging;
+  logic [CASCADES-1:0] staging_compare;
+  logic                commit_request;
+  logic                commit_acknowledge;
 
   config_ring_node u_ring_node (
     .ring_clk           (ring_clk),
@@ -67,48 +68,55 @@
     .ring_out_data      (ring_out_data),
     .ring_out_valid     (ring_out_valid),
     .staging            (staging),
+    .staging_compare    (staging_compare),
     .commit_request     (commit_request),
     .commit_acknowledge (commit_acknowledge)
   );
 
   // Commit into the core
-  sampler_config_t active_config;
-  logic            accept_hold;
-  logic            apply;
-  logic            pipeline_empty;
+  sampler_config_t     active_config;
+  logic [CASCADES-1:0] active_compare;
+  logic                accept_hold;
+  logic                apply;
+  logic                pipeline_empty;
 
   config_commit u_commit (
     .clk                (clk),
     .rst                (core_rst),
     .staging            (staging),
+    .staging_compare    (staging_compare),
     .commit_request     (commit_request),
     .commit_acknowledge (commit_acknowledge),
     .pipeline_empty     (pipeline_empty),
     .accept_hold        (accept_hold),
     .apply              (apply),
-    .active_config      (active_config)
+    .active_config      (active_config),
+    .active_compare     (active_compare)
   );
 
   // Lane front ends
   lane_fragment_t [LANES-1:0] front_fragment;
+  logic [LANES-1:0][1:0]      front_compare;
   logic [LANES-1:0]           front_busy;
   logic                       advance;
   logic                       back_busy;
 
   for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
     lane_front u_front (
-      .clk           (clk),
-      .rst           (core_rst),
-      .port_enable   (core_enable),
-      .scan_en       (scan_en),
-      .frag_data     (frag_data[lane*64 +: 64]),
-      .frag_valid    (frag_valid[lane]),
-      .frag_ready    (frag_ready[lane]),
-      .accept_hold   (accept_hold),
-      .advance       (advance),
-      .active_config (active_config),
-      .fp_out        (front_fragment[lane]),
-      .busy          (front_busy[lane])
+      .clk            (clk),
+      .rst            (core_rst),
+      .port_enable    (core_enable),
+      .scan_en        (scan_en),
+      .frag_data      (frag_data[lane*64 +: 64]),
+      .frag_valid     (frag_valid[lane]),
+      .frag_ready     (frag_ready[lane]),
+      .accept_hold    (accept_hold),
+      .advance        (advance),
+      .active_config  (active_config),
+      .active_compare (active_compare),
+      .fp_out         (front_fragment[lane]),
+      .fp_compare     (front_compare[lane]),
+      .busy           (front_busy[lane])
     );
   end
 
@@ -123,6 +131,7 @@
     .port_enable (core_enable),
     .scan_en     (scan_en),
     .fp_in       (front_fragment),
+    .fp_compare  (front_compare),
     .advance     (advance),
     .apply       (apply),
     .busy        (back_busy),
diff -ruN a/rtl/tag_lookup.sv b/rtl/tag_lookup.sv
--- a/rtl/tag_lookup.sv
+++ b/rtl/tag_lookup.sv
@@ -9,6 +9,7 @@
   input  logic                                   scan_en,
   input  logic                                   advance,
   input  lane_fragment_t                         fragment,
+  input  logic [1:0]                             fragment_compare,
   input  logic [GROUPS-1:0][SLOTS-1:0]           table_valid,
   input  logic [GROUPS-1:0][SLOTS-1:0][16:0]     table_key,
   output logic                                   valid,
@@ -25,6 +26,7 @@
   output logic [1:0][1:0]                        origin_odd,
   output logic [1:0][3:0][16:0]                  weight,
   output logic [1:0][15:0]                       reference,
+  output logic [1:0]                             compare,
   output logic [GROUPS-1:0][BANKS-1:0]           hit,
   output logic [GROUPS-1:0][BANKS-1:0][3:0]      slot
 );
@@ -79,6 +81,7 @@
                   fragment.next.weight_10, fragment.next.weight_00};
     reference[0] <= fragment.selected.reference;
     reference[1] <= fragment.next.reference;
+    compare <= fragment_compare;
   end
 
   // Tag compare
