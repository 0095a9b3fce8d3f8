// Word fields and the per-frame configuration set of the missing-momentum engine.
package punata_met_pkg;

  // WORD FIELDS
  localparam int PT_W = 16;
  localparam int ANGLE_W = 10;
  localparam int WEIGHT_W = 9;
  localparam int SUM_W = 21;
  localparam int TAG_W = 12;
  localparam int WORD_W = 64;
  localparam int COPY_SLOTS = 4;

  // CONFIGURATION SET
  typedef struct packed {
    logic [1:0]  lane_enable;
    logic [8:0]  win_eta;
    logic [8:0]  win_phi;
    logic [15:0] neutral_threshold;
    logic [15:0] link_min_pt;
  } config_t;

  localparam config_t CONFIG_RESET = '{
    lane_enable:       2'b11,
    win_eta:           9'd32,
    win_phi:           9'd32,
    neutral_threshold: 16'd0,
    link_min_pt:       16'd0
  };

endpackage
