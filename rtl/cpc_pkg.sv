// Shared sizes and the buses between the units of cpc_rx
package cpc_pkg;

  // Sizing
  localparam int ENGINES = 4;
  localparam int GROUPS_PER_ENGINE = 4;
  localparam int GROUPS = ENGINES * GROUPS_PER_ENGINE;
  localparam int FINGERS_PER_GROUP = 8;
  localparam int USERS = 192;
  localparam int STAGGER = 64 / ENGINES;

  // Schedule constants
  localparam int PERIOD_CYCLES = 2048;
  localparam int FRAME_BLOCKS = 600;
  localparam int SLOT_BLOCKS = 40;
  localparam int PILOT_BLOCKS = 32;
  localparam int WINDOW_LAG = 6;
  localparam int DECISION_BLOCK = 36;
  localparam int SWEEP_START = 1120;
  localparam int TABLE_FETCH_OFFSET = 0;
  localparam int CODE_FETCH_OFFSET = 8;
  localparam int DUMP_OFFSET = 68;
  localparam int FETCH_LATENCY = 2;
  localparam int CLEAR_ROWS = 256;
  localparam int USER_ROW_BASE = 64;
  localparam int TRACK_ROW_BASE = 192;

  // Period counter as seen by every unit
  typedef struct packed {
    logic        running;
    logic        ready;
    logic        moved;
    logic [10:0] phase;
    logic [9:0]  block;
  } period_t;

  // Window write bus, from the writer to every engine
  typedef struct packed {
    logic        valid;
    logic [8:0]  address;
    logic [31:0] data;
  } window_write_t;

  // Finger-table row of one group
  typedef struct packed {
    logic [7:0]  user;
    logic [7:0]  tn;
    logic        first;
    logic [3:0]  path_valid;
    logic [6:0]  spare;
    logic [35:0] delays;
  } group_row_t;

  // Code-state row of one user (low 60 bits of the SRAM row)
  typedef struct packed {
    logic [24:0] x;
    logic [24:0] y;
    logic [9:0]  block;
  } code_state_t;

  // Finger result, one per dump, on the result bus
  typedef struct packed {
    logic        valid;
    logic [4:0]  group;
    logic [2:0]  finger;
    logic [7:0]  user;
    logic [5:0]  block_in_slot;
    logic [3:0]  slot;
    logic        first;
    logic        slot_restart;
    logic        symbol_restart;
    logic        path_valid;
    logic [14:0] ot_i;
    logic [14:0] ot_q;
    logic [14:0] eml_i;
    logic [14:0] eml_q;
  } result_t;

  // Noise of one pilot finger result, chan_est to sir_tpc
  typedef struct packed {
    logic        valid;
    logic [4:0]  group;
    logic        last;
    logic [12:0] noise;
  } noise_t;

  // End-of-pilot decision of one group, burst_track to sir_tpc
  typedef struct packed {
    logic        valid;
    logic [4:0]  group;
    logic        detected;
    logic [21:0] energy;
  } detect_t;

  // Detection of one user's slot, burst_track to finger_sched
  typedef struct packed {
    logic       valid;
    logic [7:0] user;
    logic       detected;
  } user_detect_t;

  // User configuration from the controller, scheduler part
  typedef struct packed {
    logic       enable;
    logic [7:0] user;
    logic [7:0] tn;
    logic [7:0] cycle;
    logic [7:0] burst;
    logic [7:0] position;
  } sched_config_t;

  // User configuration from the controller, code part
  typedef struct packed {
    logic [7:0]  user;
    logic [7:0]  tn;
    logic [23:0] code_number;
    code_state_t state;
  } code_config_t;

  // Global settings held by ctl_decode
  typedef struct packed {
    logic [7:0]  sir_target;
    logic [7:0]  restart_target;
    logic        tpc_hold;
    logic [21:0] detect_threshold;
    logic [15:0] track_threshold;
  } settings_t;

  // Status counters gathered into the status word
  typedef struct packed {
    logic        slip;
    logic [15:0] refused;
    logic [15:0] rejected;
    logic [15:0] bad_packets;
  } status_t;

endpackage
