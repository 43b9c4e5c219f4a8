// Shared controls and records between the top bench and its partition stand-ins.
package standin_pkg;

  longint cycle;                        // clk cycles since time 0

  // CONFIGURATION PORT
  int     cfg_delay [8];                // cycles from the input register to cfg_done
  bit     cfg_hold [8];                 // hold cfg_done back while set
  int     cfg_writes [8];
  logic [2:0]  cfg_last_addr [8];
  logic [31:0] cfg_register [8][8];     // last data per partition register
  int     cfg_count_by_addr [8][8];
  logic [34:0] cfg_log [8][$];          // address and data of every write but FRAME_SYNC
  int     syncs_seen [8];

  // COMMANDS AND FREEZE
  longint restart_seen [8];             // cycle at which cmd_restart was taken
  longint release_seen [8];
  longint stop_taken [8];               // first cycle with stop_armed high
  longint trig_raised [8];              // first cycle with trig high
  bit     trig_request [8];
  logic [7:0] trig_request_seq [8];
  logic [7:0] current_seq [8];
  logic [31:0] current_count [8];       // own count, whole
  logic [31:0] applied_restart_count [8];
  logic [7:0] stop_seq_seen [8];
  int     restarts_applied [8];
  int     releases_applied [8];
  int     writer_delay [8];             // cycles from applying a command to the writer taking it
  longint writer_taken [8];             // cycle at which cmd_pending fell

  // READOUT
  int     readout_latency = 4;
  int     readout_errors;
  logic [31:0] trace_first_seq [8];
  logic [31:0] trace_last_seq [8];

endpackage
