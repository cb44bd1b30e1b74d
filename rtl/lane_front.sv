// Front end of one lane, stages IN to FP
//
// A fragment enters the skid buffer through the port handshake and moves
// through cascade selection, the coordinate transform and the footprint
// setup, one stage a cycle while advance is high. Every stage after the skid
// buffer holds its contents while advance is low.
module lane_front import sampler_pkg::*; (
  input  logic            clk,
  input  logic            rst,
  input  logic            port_enable,
  input  logic            scan_en,
  input  logic [63:0]     frag_data,
  input  logic            frag_valid,
  output logic            frag_ready,
  input  logic            accept_hold,
  input  logic            advance,
  input  sampler_config_t active_config,
  output lane_fragment_t  fp_out,
  output logic            busy
);

  // IN
  logic [63:0] head_data;
  logic        head_valid;
  logic        skid_occupied;

  input_skid u_input_skid (
    .clk         (clk),
    .rst         (rst),
    .port_enable (port_enable),
    .scan_en     (scan_en),
    .frag_data   (frag_data),
    .frag_valid  (frag_valid),
    .frag_ready  (frag_ready),
    .accept_hold (accept_hold),
    .advance     (advance),
    .head_data   (head_data),
    .head_valid  (head_valid),
    .occupied    (skid_occupied)
  );

  // SEL1 and SEL2
  logic             select_valid;
  logic [7:0]       select_tag;
  logic [15:0]      select_depth;
  logic [19:0]      select_x;
  logic [19:0]      select_y;
  logic             select_in_cascade;
  logic [1:0]       select_cascade;
  logic [3:0][19:0] select_distance;
  logic             select_stage_busy;

  cascade_select u_cascade_select (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .advance           (advance),
    .active_config     (active_config),
    .in_valid          (head_valid),
    .in_data           (head_data),
    .select_valid      (select_valid),
    .select_tag        (select_tag),
    .select_depth      (select_depth),
    .select_x          (select_x),
    .select_y          (select_y),
    .select_in_cascade (select_in_cascade),
    .select_cascade    (select_cascade),
    .select_distance   (select_distance),
    .busy              (select_stage_busy)
  );

  // XF1 and XF2
  logic                  transform_valid;
  logic [7:0]            transform_tag;
  logic [15:0]           transform_depth;
  logic                  transform_in_cascade;
  logic [1:0]            transform_cascade;
  logic [7:0]            transform_weight;
  logic [1:0][1:0][19:0] transform_coordinate;
  logic                  transform_stage_busy;

  coord_transform u_coord_transform (
    .clk                  (clk),
    .rst                  (rst),
    .scan_en              (scan_en),
    .advance              (advance),
    .active_config        (active_config),
    .select_valid         (select_valid),
    .select_tag           (select_tag),
    .select_depth         (select_depth),
    .select_x             (select_x),
    .select_y             (select_y),
    .select_in_cascade    (select_in_cascade),
    .select_cascade       (select_cascade),
    .select_distance      (select_distance),
    .transform_valid      (transform_valid),
    .transform_tag        (transform_tag),
    .transform_depth      (transform_depth),
    .transform_in_cascade (transform_in_cascade),
    .transform_cascade    (transform_cascade),
    .transform_weight     (transform_weight),
    .transform_coordinate (transform_coordinate),
    .busy                 (transform_stage_busy)
  );

  // FP
  footprint_setup u_footprint_setup (
    .clk                  (clk),
    .rst                  (rst),
    .scan_en              (scan_en),
    .advance              (advance),
    .active_config        (active_config),
    .transform_valid      (transform_valid),
    .transform_tag        (transform_tag),
    .transform_depth      (transform_depth),
    .transform_in_cascade (transform_in_cascade),
    .transform_cascade    (transform_cascade),
    .transform_weight     (transform_weight),
    .transform_coordinate (transform_coordinate),
    .fp_out               (fp_out)
  );

  assign busy = skid_occupied | select_stage_busy | transform_stage_busy | fp_out.valid;

endmodule
