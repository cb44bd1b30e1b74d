// Shared types of the shadow sampler
package sampler_pkg;

  localparam int CASCADES = 4;
  localparam int SLOTS = 16;
  localparam int BANKS = 4;
  localparam int GROUPS = 2;

  // Scan chains: core domain first, then ring domain
  localparam int CORE_CHAINS = 22;
  localparam int RING_CHAINS = 2;
  localparam int SCAN_CHAINS = CORE_CHAINS + RING_CHAINS;

  // One cascade's configuration, as staged, pending and active
  typedef struct packed {
    logic [19:0] x0;
    logic [19:0] x1;
    logic [19:0] y0;
    logic [19:0] y1;
    logic [19:0] band;
    logic [15:0] recip;
    logic [11:0] scale_x;
    logic [11:0] scale_y;
    logic [23:0] offset_x;
    logic [23:0] offset_y;
    logic [15:0] bias;
  } cascade_config_t;

  typedef cascade_config_t [CASCADES-1:0] sampler_config_t;

  // The texel that one bank gives to a footprint
  typedef struct packed {
    logic [7:0] tile_x;
    logic [7:0] tile_y;
    logic [1:0] block_y;
    logic [1:0] block_x;
    logic [1:0] texel;
  } bank_texel_t;

  // One cascade's footprint, as the FP stage leaves it
  typedef struct packed {
    logic                    needed;
    logic [1:0]              cascade;
    logic                    origin_x_odd;
    logic                    origin_y_odd;
    bank_texel_t [BANKS-1:0] bank;
    logic [16:0]             weight_00;
    logic [16:0]             weight_10;
    logic [16:0]             weight_01;
    logic [16:0]             weight_11;
    logic [15:0]             reference;
  } footprint_t;

  // One lane's fragment after the FP stage
  typedef struct packed {
    logic       valid;
    logic [7:0] tag;
    logic       in_cascade;
    logic [7:0] blend_weight;
    footprint_t selected;
    footprint_t next;
  } lane_fragment_t;

endpackage
