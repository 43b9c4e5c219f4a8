// Top level: eight antenna partitions, the spine and the control logic.
module chios_smon (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pclk,
  input  logic        presetn,

  // ANTENNA SAMPLES
  input  logic [11:0] rx0_i,
  input  logic [11:0] rx0_q,
  input  logic        rx0_valid,
  input  logic        rx0_sof,
  input  logic [11:0] rx1_i,
  input  logic [11:0] rx1_q,
  input  logic        rx1_valid,
  input  logic        rx1_sof,
  input  logic [11:0] rx2_i,
  input  logic [11:0] rx2_q,
  input  logic        rx2_valid,
  input  logic        rx2_sof,
  input  logic [11:0] rx3_i,
  input  logic [11:0] rx3_q,
  input  logic        rx3_valid,
  input  logic        rx3_sof,
  input  logic [11:0] rx4_i,
  input  logic [11:0] rx4_q,
  input  logic        rx4_valid,
  input  logic        rx4_sof,
  input  logic [11:0] rx5_i,
  input  logic [11:0] rx5_q,
  input  logic        rx5_valid,
  input  logic        rx5_sof,
  input  logic [11:0] rx6_i,
  input  logic [11:0] rx6_q,
  input  logic        rx6_valid,
  input  logic        rx6_sof,
  input  logic [11:0] rx7_i,
  input  logic [11:0] rx7_q,
  input  logic        rx7_valid,
  input  logic        rx7_sof,

  // READOUT STREAM
  output logic [63:0] axis_tdata,
  output logic        axis_tvalid,
  input  logic        axis_tready,
  output logic        axis_tlast,
  output logic        axis_tuser,

  // TRIGGERS
  input  logic        trig_in,
  output logic        trig_out,

  // APB
  input  logic [11:0] apb_paddr,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [31:0] apb_pwdata,
  input  logic [3:0]  apb_pstrb,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic        irq,

  // TEST
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [17:0] scan_in,
  output logic [17:0] scan_out
);

  // RESETS
  logic reset_n;          // main reset, clk
  logic preset_sync_n;    // APB reset, pclk
  logic main_reset_apb_n; // main reset seen in pclk

  smon_reset_sync u_reset_main (
    .clk         (clk),
    .async_rst_n (rst_n),
    .sync_rst_n  (reset_n)
  );

  smon_reset_sync u_reset_apb (
    .clk         (pclk),
    .async_rst_n (presetn),
    .sync_rst_n  (preset_sync_n)
  );

  // A main reset pulse of any length clears this flag at once, so the APB side always sees it.
  smon_reset_sync u_reset_main_apb (
    .clk         (pclk),
    .async_rst_n (rst_n),
    .sync_rst_n  (main_reset_apb_n)
  );

  // APB BRIDGE
  logic        request;
  logic        request_write;
  logic [9:0]  request_address;
  logic [31:0] request_wdata;
  logic [3:0]  request_strobe;
  logic        acknowledge;
  logic [31:0] response_rdata;
  logic        response_error;
  logic        irq_level;

  smon_bridge_apb u_bridge_apb (
    .pclk            (pclk),
    .preset_n        (preset_sync_n),
    .main_reset_n    (main_reset_apb_n),
    .scan_en         (scan_en),
    .apb_paddr       (apb_paddr),
    .apb_psel        (apb_psel),
    .apb_penable     (apb_penable),
    .apb_pwrite      (apb_pwrite),
    .apb_pwdata      (apb_pwdata),
    .apb_pstrb       (apb_pstrb),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr),
    .request         (request),
    .request_write   (request_write),
    .request_address (request_address),
    .request_wdata   (request_wdata),
    .request_strobe  (request_strobe),
    .acknowledge     (acknowledge),
    .response_rdata  (response_rdata),
    .response_error  (response_error),
    .irq_level       (irq_level),
    .irq             (irq)
  );

  logic        access_valid;
  logic        access_write;
  logic [9:0]  access_address;
  logic [31:0] access_wdata;
  logic [3:0]  access_strobe;
  logic        access_done;
  logic [31:0] access_rdata;
  logic        access_error;

  smon_bridge_main u_bridge_main (
    .clk             (clk),
    .rst_n           (reset_n),
    .scan_en         (scan_en),
    .request         (request),
    .request_write   (request_write),
    .request_address (request_address),
    .request_wdata   (request_wdata),
    .request_strobe  (request_strobe),
    .acknowledge     (acknowledge),
    .response_rdata  (response_rdata),
    .response_error  (response_error),
    .access_valid    (access_valid),
    .access_write    (access_write),
    .access_address  (access_address),
    .access_wdata    (access_wdata),
    .access_strobe   (access_strobe),
    .access_done     (access_done),
    .access_rdata    (access_rdata),
    .access_error    (access_error)
  );

  // SPINE CENTRE SIGNALS
  logic [7:0]       centre_cfg_done;
  logic [7:0]       centre_frame_start;
  logic [7:0][7:0]  centre_frame_seq;
  logic [7:0]       centre_frame_error;
  logic [7:0]       centre_trig;
  logic [7:0][7:0]  centre_trig_seq;
  logic [7:0]       centre_stop_armed;
  logic [7:0]       centre_stopped;
  logic [7:0]       centre_cmd_pending;
  logic [7:0]       centre_rd_valid;
  logic [7:0][63:0] centre_rd_data;
  logic [7:0]       centre_rd_header;
  logic [7:0]       centre_rd_last;

  logic             cfg_valid;
  logic [7:0]       cfg_select;
  logic [2:0]       cfg_addr;
  logic [31:0]      cfg_data;
  logic             cmd_restart;
  logic             cmd_release;
  logic             stop_valid;
  logic [7:0]       stop_seq;
  logic [7:0]       rd_start;
  logic             rd_kind;
  logic [7:0]       rd_credit;
  logic             readout_busy;

  // REGISTERS
  logic [31:0] control;
  logic [4:0]  post_count;
  logic [31:0] coef_lo;
  logic [31:0] coef_hi;
  logic [31:0] mask_data;
  logic        start_control;
  logic        start_coefficient;
  logic        start_mask;
  logic        cfg_finished;
  logic        restart_request;
  logic        arm_request;
  logic        release_request;
  logic        trigger_request;
  logic        readout_start;
  logic [7:0]  readout_mask;
  logic        readout_kind;
  logic        armed;
  logic        stop_pending;
  logic        frozen;
  logic        frozen_event;
  logic        restart_pending;
  logic        release_pending;
  logic        command_busy;
  logic        command_applied;
  logic [31:0] frame_count;
  logic [31:0] frame_base;
  logic [7:0]  frame_raw;
  logic        sync_request;
  logic [31:0] sync_number;
  logic [31:0] trigger_frame;
  logic [31:0] stop_frame;
  logic [9:0]  trigger_source;
  logic [3:0]  freeze_latency;
  logic [4:0]  post_captured;
  logic [7:0]  misaligned;
  logic        readout_done;

  smon_registers u_registers (
    .clk                (clk),
    .rst_n              (reset_n),
    .scan_en            (scan_en),
    .access_valid       (access_valid),
    .access_write       (access_write),
    .access_address     (access_address),
    .access_wdata       (access_wdata),
    .access_strobe      (access_strobe),
    .access_done        (access_done),
    .access_rdata       (access_rdata),
    .access_error       (access_error),
    .control            (control),
    .post_count         (post_count),
    .coef_lo            (coef_lo),
    .coef_hi            (coef_hi),
    .mask_data          (mask_data),
    .start_control      (start_control),
    .start_coefficient  (start_coefficient),
    .start_mask         (start_mask),
    .cfg_finished       (cfg_finished),
    .restart_request    (restart_request),
    .arm_request        (arm_request),
    .release_request    (release_request),
    .trigger_request    (trigger_request),
    .readout_start      (readout_start),
    .readout_mask       (readout_mask),
    .readout_kind       (readout_kind),
    .armed              (armed),
    .stop_pending       (stop_pending),
    .frozen             (frozen),
    .readout_busy       (readout_busy),
    .restart_pending    (restart_pending),
    .release_pending    (release_pending),
    .stopped            (centre_stopped),
    .frame_count        (frame_count),
    .trigger_frame      (trigger_frame),
    .stop_frame         (stop_frame),
    .trigger_source     (trigger_source),
    .freeze_latency     (freeze_latency),
    .frozen_event       (frozen_event),
    .readout_done_event (readout_done),
    .misaligned         (misaligned),
    .frame_error        (centre_frame_error),
    .irq_level          (irq_level)
  );

  // CONFIGURATION BUS
  smon_config_master u_config (
    .clk               (clk),
    .rst_n             (reset_n),
    .scan_en           (scan_en),
    .start_control     (start_control),
    .start_coefficient (start_coefficient),
    .start_mask        (start_mask),
    .control_word      (control),
    .coef_lo           (coef_lo),
    .coef_hi           (coef_hi),
    .mask_data         (mask_data),
    .operand           (access_wdata[15:0]),
    .finished          (cfg_finished),
    .sync_request      (sync_request),
    .sync_number       (sync_number),
    .cfg_valid         (cfg_valid),
    .cfg_select        (cfg_select),
    .cfg_addr          (cfg_addr),
    .cfg_data          (cfg_data),
    .cfg_done          (centre_cfg_done)
  );

  // FRAMES AND COMMANDS
  smon_frame_control u_frame (
    .clk             (clk),
    .rst_n           (reset_n),
    .restart_request (restart_request),
    .release_request (release_request),
    .enable          (control[7:0]),
    .stop_pending    (stop_pending),
    .frame_start     (centre_frame_start),
    .frame_seq       (centre_frame_seq[0]),
    .reference_error (centre_frame_error[0]),
    .stopped         (centre_stopped),
    .cmd_pending     (centre_cmd_pending),
    .cmd_restart     (cmd_restart),
    .cmd_release     (cmd_release),
    .frame_count     (frame_count),
    .frame_base      (frame_base),
    .frame_raw       (frame_raw),
    .sync_request    (sync_request),
    .sync_number     (sync_number),
    .restart_pending (restart_pending),
    .release_pending (release_pending),
    .command_busy    (command_busy),
    .command_applied (command_applied),
    .misaligned      (misaligned)
  );

  // TRIGGER AND FREEZE
  logic trig_in_sample;
  logic trigger_fired;

  // Commands written together act in order, so a restart or release in the same
  // write already holds off the software trigger.
  smon_trigger u_trigger (
    .clk              (clk),
    .rst_n            (reset_n),
    .scan_en          (scan_en),
    .enable           (control[7:0]),
    .mask_enable      (control[15:8]),
    .post_count       (post_count),
    .arm              (arm_request),
    .software_trigger (trigger_request),
    .command_busy     (command_busy || restart_request || release_request),
    .command_applied  (command_applied),
    .frame_count      (frame_count),
    .frame_base       (frame_base[7:0]),
    .frame_raw        (frame_raw),
    .trig_in_sample   (trig_in_sample),
    .trig             (centre_trig),
    .trig_seq         (centre_trig_seq),
    .stop_armed       (centre_stop_armed),
    .stopped          (centre_stopped),
    .fired            (trigger_fired),
    .stop_valid       (stop_valid),
    .stop_seq         (stop_seq),
    .armed            (armed),
    .stop_pending     (stop_pending),
    .frozen           (frozen),
    .frozen_event     (frozen_event),
    .trigger_frame    (trigger_frame),
    .stop_frame       (stop_frame),
    .trigger_source   (trigger_source),
    .freeze_latency   (freeze_latency),
    .post_captured    (post_captured)
  );

  // READOUT
  // The FIFO and its head word cover the credit round trip along the spine: about
  // 8 cycles of top registers plus the partition's readout latency.
  localparam int FIFO_DEPTH = 16;

  logic        beat_valid;
  logic [66:0] beat_data;
  logic        beat_taken;
  logic        stream_valid;
  logic [66:0] stream_data;
  logic        stream_ready;
  logic        stream_done;

  smon_readout_control #(
    .BUFFER_SPACE (FIFO_DEPTH + 1)
  ) u_readout (
    .clk           (clk),
    .rst_n         (reset_n),
    .scan_en       (scan_en),
    .start         (readout_start),
    .start_mask    (readout_mask),
    .start_kind    (readout_kind),
    .stop_frame    (stop_frame),
    .post_captured (post_captured),
    .frame_base    (frame_base),
    .rd_start      (rd_start),
    .rd_kind       (rd_kind),
    .rd_credit     (rd_credit),
    .rd_valid      (centre_rd_valid),
    .rd_data       (centre_rd_data),
    .rd_header     (centre_rd_header),
    .rd_last       (centre_rd_last),
    .beat_valid    (beat_valid),
    .beat_data     (beat_data),
    .beat_taken    (beat_taken),
    .stream_done   (stream_done),
    .busy          (readout_busy),
    .done          (readout_done)
  );

  smon_stream_fifo #(
    .DEPTH (FIFO_DEPTH),
    .WIDTH (67)
  ) u_fifo (
    .clk        (clk),
    .rst_n      (reset_n),
    .scan_en    (scan_en),
    .push_valid (beat_valid),
    .push_data  (beat_data),
    .head_valid (stream_valid),
    .head_data  (stream_data),
    .head_ready (stream_ready),
    .pop        (beat_taken)
  );

  // NORTH EDGE
  smon_north_io u_north (
    .clk            (clk),
    .rst_n          (reset_n),
    .scan_en        (scan_en),
    .stream_valid   (stream_valid),
    .stream_data    (stream_data),
    .stream_ready   (stream_ready),
    .stream_done    (stream_done),
    .trigger_fired  (trigger_fired),
    .trig_in_sample (trig_in_sample),
    .axis_tdata     (axis_tdata),
    .axis_tvalid    (axis_tvalid),
    .axis_tlast     (axis_tlast),
    .axis_tuser     (axis_tuser),
    .axis_tready    (axis_tready),
    .trig_in        (trig_in),
    .trig_out       (trig_out)
  );

  // SPINE PORTS AND PARTITIONS
  // Each port's registers stand beside its partition's pins, so every path between the
  // partition and the spine centre crosses one register stage each way.
  logic [7:0]       ant_cfg_valid;
  logic [7:0]       ant_cfg_select;
  logic [7:0][2:0]  ant_cfg_addr;
  logic [7:0][31:0] ant_cfg_data;
  logic [7:0]       ant_cmd_restart;
  logic [7:0]       ant_cmd_release;
  logic [7:0]       ant_stop_valid;
  logic [7:0][7:0]  ant_stop_seq;
  logic [7:0]       ant_rd_start;
  logic [7:0]       ant_rd_kind;
  logic [7:0]       ant_rd_credit;
  logic [7:0]       ant_cfg_done;
  logic [7:0]       ant_frame_start;
  logic [7:0][7:0]  ant_frame_seq;
  logic [7:0]       ant_frame_error;
  logic [7:0]       ant_trig;
  logic [7:0][7:0]  ant_trig_seq;
  logic [7:0]       ant_stop_armed;
  logic [7:0]       ant_stopped;
  logic [7:0]       ant_cmd_pending;
  logic [7:0]       ant_rd_valid;
  logic [7:0][63:0] ant_rd_data;
  logic [7:0]       ant_rd_header;
  logic [7:0]       ant_rd_last;

  smon_spine_port #(
    .INDEX          (0),
    .FRAME_SEQUENCE (1'b1)
  ) u_port0 (
    .clk             (clk),
    .rst_n           (reset_n),
    .scan_en         (scan_en),
    .cfg_valid_in    (cfg_valid),
    .cfg_select_in   (cfg_select[0]),
    .cfg_addr_in     (cfg_addr),
    .cfg_data_in     (cfg_data),
    .cmd_restart_in  (cmd_restart),
    .cmd_release_in  (cmd_release),
    .stop_valid_in   (stop_valid),
    .stop_seq_in     (stop_seq),
    .rd_start_in     (rd_start[0]),
    .rd_kind_in      (rd_kind),
    .rd_credit_in    (rd_credit[0]),
    .readout_active  (readout_busy),
    .cfg_valid       (ant_cfg_valid[0]),
    .cfg_select      (ant_cfg_select[0]),
    .cfg_addr        (ant_cfg_addr[0]),
    .cfg_data        (ant_cfg_data[0]),
    .cmd_restart     (ant_cmd_restart[0]),
    .cmd_release     (ant_cmd_release[0]),
    .stop_valid      (ant_stop_valid[0]),
    .stop_seq        (ant_stop_seq[0]),
    .rd_start        (ant_rd_start[0]),
    .rd_kind         (ant_rd_kind[0]),
    .rd_credit       (ant_rd_credit[0]),
    .cfg_done        (ant_cfg_done[0]),
    .frame_start     (ant_frame_start[0]),
    .frame_seq       (ant_frame_seq[0]),
    .frame_error     (ant_frame_error[0]),
    .trig            (ant_trig[0]),
    .trig_seq        (ant_trig_seq[0]),
    .stop_armed      (ant_stop_armed[0]),
    .stopped         (ant_stopped[0]),
    .cmd_pending     (ant_cmd_pending[0]),
    .rd_valid        (ant_rd_valid[0]),
    .rd_data         (ant_rd_data[0]),
    .rd_header       (ant_rd_header[0]),
    .rd_last         (ant_rd_last[0]),
    .cfg_done_out    (centre_cfg_done[0]),
    .frame_start_out (centre_frame_start[0]),
    .frame_seq_out   (centre_frame_seq[0]),
    .frame_error_out (centre_frame_error[0]),
    .trig_out        (centre_trig[0]),
    .trig_seq_out    (centre_trig_seq[0]),
    .stop_armed_out  (centre_stop_armed[0]),
    .stopped_out     (centre_stopped[0]),
    .cmd_pending_out (centre_cmd_pending[0]),
    .rd_valid_out    (centre_rd_valid[0]),
    .rd_data_out     (centre_rd_data[0]),
    .rd_header_out   (centre_rd_header[0]),
    .rd_last_out     (centre_rd_last[0])
  );

  smon_antenna u_ant0 (
    .clk         (clk),
    .rst_n       (reset_n),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[1:0]),
    .scan_out    (scan_out[1:0]),
    .rx_i        (rx0_i),
    .rx_q        (rx0_q),
    .rx_valid    (rx0_valid),
    .rx_sof      (rx0_sof),
    .cfg_valid   (ant_cfg_valid[0]),
    .cfg_select  (ant_cfg_select[0]),
    .cfg_addr    (ant_cfg_addr[0]),
    .cfg_data    (ant_cfg_data[0]),
    .cfg_done    (ant_cfg_done[0]),
    .cmd_restart (ant_cmd_restart[0]),
    .cmd_release (ant_cmd_release[0]),
    .stop_valid  (ant_stop_valid[0]),
    .stop_seq    (ant_stop_seq[0]),
    .frame_start (ant_frame_start[0]),
    .frame_seq   (ant_frame_seq[0]),
    .frame_error (ant_frame_error[0]),
    .trig        (ant_trig[0]),
    .trig_seq    (ant_trig_seq[0]),
    .stop_armed  (ant_stop_armed[0]),
    .stopped     (ant_stopped[0]),
    .cmd_pending (ant_cmd_pending[0]),
    .rd_start    (ant_rd_start[0]),
    .rd_kind     (ant_rd_kind[0]),
    .rd_credit   (ant_rd_credit[0]),
    .rd_valid    (ant_rd_valid[0]),
    .rd_data     (ant_rd_data[0]),
    .rd_header   (ant_rd_header[0]),
    .rd_last     (ant_rd_last[0])
  );

  smon_spine_port #(
    .INDEX          (1),
    .FRAME_SEQUENCE (1'b0)
  ) u_port1 (
    .clk             (clk),
    .rst_n           (reset_n),
    .scan_en         (scan_en),
    .cfg_valid_in    (cfg_valid),
    .cfg_select_in   (cfg_select[1]),
    .cfg_addr_in     (cfg_addr),
    .cfg_data_in     (cfg_data),
    .cmd_restart_in  (cmd_restart),
    .cmd_release_in  (cmd_release),
    .stop_valid_in   (stop_valid),
    .stop_seq_in     (stop_seq),
    .rd_start_in     (rd_start[1]),
    .rd_kind_in      (rd_kind),
    .rd_credit_in    (rd_credit[1]),
    .readout_active  (readout_busy),
    .cfg_valid       (ant_cfg_valid[1]),
    .cfg_select      (ant_cfg_select[1]),
    .cfg_addr        (ant_cfg_addr[1]),
    .cfg_data        (ant_cfg_data[1]),
    .cmd_restart     (ant_cmd_restart[1]),
    .cmd_release     (ant_cmd_release[1]),
    .stop_valid      (ant_stop_valid[1]),
    .stop_seq        (ant_stop_seq[1]),
    .rd_start        (ant_rd_start[1]),
    .rd_kind         (ant_rd_kind[1]),
    .rd_credit       (ant_rd_credit[1]),
    .cfg_done        (ant_cfg_done[1]),
    .frame_start     (ant_frame_start[1]),
    .frame_seq       (ant_frame_seq[1]),
    .frame_error     (ant_frame_error[1]),
    .trig            (ant_trig[1]),
    .trig_seq        (ant_trig_seq[1]),
    .stop_armed      (ant_stop_armed[1]),
    .stopped         (ant_stopped[1]),
    .cmd_pending     (ant_cmd_pending[1]),
    .rd_valid        (ant_rd_valid[1]),
    .rd_data         (ant_rd_data[1]),
    .rd_header       (ant_rd_header[1]),
    .rd_last         (ant_rd_last[1]),
    .cfg_done_out    (centre_cfg_done[1]),
    .frame_start_out (centre_frame_start[1]),
    .frame_seq_out   (centre_frame_seq[1]),
    .frame_error_out (centre_frame_error[1]),
    .trig_out        (centre_trig[1]),
    .trig_seq_out    (centre_trig_seq[1]),
    .stop_armed_out  (centre_stop_armed[1]),
    .stopped_out     (centre_stopped[1]),
    .cmd_pending_out (centre_cmd_pending[1]),
    .rd_valid_out    (centre_rd_valid[1]),
    .rd_data_out     (centre_rd_data[1]),
    .rd_header_out   (centre_rd_header[1]),
    .rd_last_out     (centre_rd_last[1])
  );

  smon_antenna u_ant1 (
    .clk         (clk),
    .rst_n       (reset_n),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[3:2]),
    .scan_out    (scan_out[3:2]),
    .rx_i        (rx1_i),
    .rx_q        (rx1_q),
    .rx_valid    (rx1_valid),
    .rx_sof      (rx1_sof),
    .cfg_valid   (ant_cfg_valid[1]),
    .cfg_select  (ant_cfg_select[1]),
    .cfg_addr    (ant_cfg_addr[1]),
    .cfg_data    (ant_cfg_data[1]),
    .cfg_done    (ant_cfg_done[1]),
    .cmd_restart (ant_cmd_restart[1]),
    .cmd_release (ant_cmd_release[1]),
    .stop_valid  (ant_stop_valid[1]),
    .stop_seq    (ant_stop_seq[1]),
    .frame_start (ant_frame_start[1]),
    .frame_seq   (ant_frame_seq[1]),
    .frame_error (ant_frame_error[1]),
    .trig        (ant_trig[1]),
    .trig_seq    (ant_trig_seq[1]),
    .stop_armed  (ant_stop_armed[1]),
    .stopped     (ant_stopped[1]),
    .cmd_pending (ant_cmd_pending[1]),
    .rd_start    (ant_rd_start[1]),
    .rd_kind     (ant_rd_kind[1]),
    .rd_credit   (ant_rd_credit[1]),
    .rd_valid    (ant_rd_valid[1]),
    .rd_data     (ant_rd_data[1]),
    .rd_header   (ant_rd_header[1]),
    .rd_last     (ant_rd_last[1])
  );

  smon_spine_port #(
    .INDEX          (2),
    .FRAME_SEQUENCE (1'b0)
  ) u_port2 (
    .clk             (clk),
    .rst_n           (reset_n),
    .scan_en         (scan_en),
    .cfg_valid_in    (cfg_valid),
    .cfg_select_in   (cfg_select[2]),
    .cfg_addr_in     (cfg_addr),
    .cfg_data_in     (cfg_data),
    .cmd_restart_in  (cmd_restart),
    .cmd_release_in  (cmd_release),
    .stop_valid_in   (stop_valid),
    .stop_seq_in     (stop_seq),
    .rd_start_in     (rd_start[2]),
    .rd_kind_in      (rd_kind),
    .rd_credit_in    (rd_credit[2]),
    .readout_active  (readout_busy),
    .cfg_valid       (ant_cfg_valid[2]),
    .cfg_select      (ant_cfg_select[2]),
    .cfg_addr        (ant_cfg_addr[2]),
    .cfg_data        (ant_cfg_data[2]),
    .cmd_restart     (ant_cmd_restart[2]),
    .cmd_release     (ant_cmd_release[2]),
    .stop_valid      (ant_stop_valid[2]),
    .stop_seq        (ant_stop_seq[2]),
    .rd_start        (ant_rd_start[2]),
    .rd_kind         (ant_rd_kind[2]),
    .rd_credit       (ant_rd_credit[2]),
    .cfg_done        (ant_cfg_done[2]),
    .frame_start     (ant_frame_start[2]),
    .frame_seq       (ant_frame_seq[2]),
    .frame_error     (ant_frame_error[2]),
    .trig            (ant_trig[2]),
    .trig_seq        (ant_trig_seq[2]),
    .stop_armed      (ant_stop_armed[2]),
    .stopped         (ant_stopped[2]),
    .cmd_pending     (ant_cmd_pending[2]),
    .rd_valid        (ant_rd_valid[2]),
    .rd_data         (ant_rd_data[2]),
    .rd_header       (ant_rd_header[2]),
    .rd_last         (ant_rd_last[2]),
    .cfg_done_out    (centre_cfg_done[2]),
    .frame_start_out (centre_frame_start[2]),
    .frame_seq_out   (centre_frame_seq[2]),
    .frame_error_out (centre_frame_error[2]),
    .trig_out        (centre_trig[2]),
    .trig_seq_out    (centre_trig_seq[2]),
    .stop_armed_out  (centre_stop_armed[2]),
    .stopped_out     (centre_stopped[2]),
    .cmd_pending_out (centre_cmd_pending[2]),
    .rd_valid_out    (centre_rd_valid[2]),
    .rd_data_out     (centre_rd_data[2]),
    .rd_header_out   (centre_rd_header[2]),
    .rd_last_out     (centre_rd_last[2])
  );

  smon_antenna u_ant2 (
    .clk         (clk),
    .rst_n       (reset_n),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[5:4]),
    .scan_out    (scan_out[5:4]),
    .rx_i        (rx2_i),
    .rx_q        (rx2_q),
    .rx_valid    (rx2_valid),
    .rx_sof      (rx2_sof),
    .cfg_valid   (ant_cfg_valid[2]),
    .cfg_select  (ant_cfg_select[2]),
    .cfg_addr    (ant_cfg_addr[2]),
    .cfg_data    (ant_cfg_data[2]),
    .cfg_done    (ant_cfg_done[2]),
    .cmd_restart (ant_cmd_restart[2]),
    .cmd_release (ant_cmd_release[2]),
    .stop_valid  (ant_stop_valid[2]),
    .stop_seq    (ant_stop_seq[2]),
    .frame_start (ant_frame_start[2]),
    .frame_seq   (ant_frame_seq[2]),
    .frame_error (ant_frame_error[2]),
    .trig        (ant_trig[2]),
    .trig_seq    (ant_trig_seq[2]),
    .stop_armed  (ant_stop_armed[2]),
    .stopped     (ant_stopped[2]),
    .cmd_pending (ant_cmd_pending[2]),
    .rd_start    (ant_rd_start[2]),
    .rd_kind     (ant_rd_kind[2]),
    .rd_credit   (ant_rd_credit[2]),
    .rd_valid    (ant_rd_valid[2]),
    .rd_data     (ant_rd_data[2]),
    .rd_header   (ant_rd_header[2]),
    .rd_last     (ant_rd_last[2])
  );

  smon_spine_port #(
    .INDEX          (3),
    .FRAME_SEQUENCE (1'b0)
  ) u_port3 (
    .clk             (clk),
    .rst_n           (reset_n),
    .scan_en         (scan_en),
    .cfg_valid_in    (cfg_valid),
    .cfg_select_in   (cfg_select[3]),
    .cfg_addr_in     (cfg_addr),
    .cfg_data_in     (cfg_data),
    .cmd_restart_in  (cmd_restart),
    .cmd_release_in  (cmd_release),
    .stop_valid_in   (stop_valid),
    .stop_seq_in     (stop_seq),
    .rd_start_in     (rd_start[3]),
    .rd_kind_in      (rd_kind),
    .rd_credit_in    (rd_credit[3]),
    .readout_active  (readout_busy),
    .cfg_valid       (ant_cfg_valid[3]),
    .cfg_select      (ant_cfg_select[3]),
    .cfg_addr        (ant_cfg_addr[3]),
    .cfg_data        (ant_cfg_data[3]),
    .cmd_restart     (ant_cmd_restart[3]),
    .cmd_release     (ant_cmd_release[3]),
    .stop_valid      (ant_stop_valid[3]),
    .stop_seq        (ant_stop_seq[3]),
    .rd_start        (ant_rd_start[3]),
    .rd_kind         (ant_rd_kind[3]),
    .rd_credit       (ant_rd_credit[3]),
    .cfg_done        (ant_cfg_done[3]),
    .frame_start     (ant_frame_start[3]),
    .frame_seq       (ant_frame_seq[3]),
    .frame_error     (ant_frame_error[3]),
    .trig            (ant_trig[3]),
    .trig_seq        (ant_trig_seq[3]),
    .stop_armed      (ant_stop_armed[3]),
    .stopped         (ant_stopped[3]),
    .cmd_pending     (ant_cmd_pending[3]),
    .rd_valid        (ant_rd_valid[3]),
    .rd_data         (ant_rd_data[3]),
    .rd_header       (ant_rd_header[3]),
    .rd_last         (ant_rd_last[3]),
    .cfg_done_out    (centre_cfg_done[3]),
    .frame_start_out (centre_frame_start[3]),
    .frame_seq_out   (centre_frame_seq[3]),
    .frame_error_out (centre_frame_error[3]),
    .trig_out        (centre_trig[3]),
    .trig_seq_out    (centre_trig_seq[3]),
    .stop_armed_out  (centre_stop_armed[3]),
    .stopped_out     (centre_stopped[3]),
    .cmd_pending_out (centre_cmd_pending[3]),
    .rd_valid_out    (centre_rd_valid[3]),
    .rd_data_out     (centre_rd_data[3]),
    .rd_header_out   (centre_rd_header[3]),
    .rd_last_out     (centre_rd_last[3])
  );

  smon_antenna u_ant3 (
    .clk         (clk),
    .rst_n       (reset_n),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[7:6]),
    .scan_out    (scan_out[7:6]),
    .rx_i        (rx3_i),
    .rx_q        (rx3_q),
    .rx_valid    (rx3_valid),
    .rx_sof      (rx3_sof),
    .cfg_valid   (ant_cfg_valid[3]),
    .cfg_select  (ant_cfg_select[3]),
    .cfg_addr    (ant_cfg_addr[3]),
    .cfg_data    (ant_cfg_data[3]),
    .cfg_done    (ant_cfg_done[3]),
    .cmd_restart (ant_cmd_restart[3]),
    .cmd_release (ant_cmd_release[3]),
    .stop_valid  (ant_stop_valid[3]),
    .stop_seq    (ant_stop_seq[3]),
    .frame_start (ant_frame_start[3]),
    .frame_seq   (ant_frame_seq[3]),
    .frame_error (ant_frame_error[3]),
    .trig        (ant_trig[3]),
    .trig_seq    (ant_trig_seq[3]),
    .stop_armed  (ant_stop_armed[3]),
    .stopped     (ant_stopped[3]),
    .cmd_pending (ant_cmd_pending[3]),
    .rd_start    (ant_rd_start[3]),
    .rd_kind     (ant_rd_kind[3]),
    .rd_credit   (ant_rd_credit[3]),
    .rd_valid    (ant_rd_valid[3]),
    .rd_data     (ant_rd_data[3]),
    .rd_header   (ant_rd_header[3]),
    .rd_last     (ant_rd_last[3])
  );

  smon_spine_port #(
    .INDEX          (4),
    .FRAME_SEQUENCE (1'b0)
  ) u_port4 (
    .clk             (clk),
    .rst_n           (reset_n),
    .scan_en         (scan_en),
    .cfg_valid_in    (cfg_valid),
    .cfg_select_in   (cfg_select[4]),
    .cfg_addr_in     (cfg_addr),
    .cfg_data_in     (cfg_data),
    .cmd_restart_in  (cmd_restart),
    .cmd_release_in  (cmd_release),
    .stop_valid_in   (stop_valid),
    .stop_seq_in     (stop_seq),
    .rd_start_in     (rd_start[4]),
    .rd_kind_in      (rd_kind),
    .rd_credit_in    (rd_credit[4]),
    .readout_active  (readout_busy),
    .cfg_valid       (ant_cfg_valid[4]),
    .cfg_select      (ant_cfg_select[4]),
    .cfg_addr        (ant_cfg_addr[4]),
    .cfg_data        (ant_cfg_data[4]),
    .cmd_restart     (ant_cmd_restart[4]),
    .cmd_release     (ant_cmd_release[4]),
    .stop_valid      (ant_stop_valid[4]),
    .stop_seq        (ant_stop_seq[4]),
    .rd_start        (ant_rd_start[4]),
    .rd_kind         (ant_rd_kind[4]),
    .rd_credit       (ant_rd_credit[4]),
    .cfg_done        (ant_cfg_done[4]),
    .frame_start     (ant_frame_start[4]),
    .frame_seq       (ant_frame_seq[4]),
    .frame_error     (ant_frame_error[4]),
    .trig            (ant_trig[4]),
    .trig_seq        (ant_trig_seq[4]),
    .stop_armed      (ant_stop_armed[4]),
    .stopped         (ant_stopped[4]),
    .cmd_pending     (ant_cmd_pending[4]),
    .rd_valid        (ant_rd_valid[4]),
    .rd_data         (ant_rd_data[4]),
    .rd_header       (ant_rd_header[4]),
    .rd_last         (ant_rd_last[4]),
    .cfg_done_out    (centre_cfg_done[4]),
    .frame_start_out (centre_frame_start[4]),
    .frame_seq_out   (centre_frame_seq[4]),
    .frame_error_out (centre_frame_error[4]),
    .trig_out        (centre_trig[4]),
    .trig_seq_out    (centre_trig_seq[4]),
    .stop_armed_out  (centre_stop_armed[4]),
    .stopped_out     (centre_stopped[4]),
    .cmd_pending_out (centre_cmd_pending[4]),
    .rd_valid_out    (centre_rd_valid[4]),
    .rd_data_out     (centre_rd_data[4]),
    .rd_header_out   (centre_rd_header[4]),
    .rd_last_out     (centre_rd_last[4])
  );

  smon_antenna u_ant4 (
    .clk         (clk),
    .rst_n       (reset_n),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[9:8]),
    .scan_out    (scan_out[9:8]),
    .rx_i        (rx4_i),
    .rx_q        (rx4_q),
    .rx_valid    (rx4_valid),
    .rx_sof      (rx4_sof),
    .cfg_valid   (ant_cfg_valid[4]),
    .cfg_select  (ant_cfg_select[4]),
    .cfg_addr    (ant_cfg_addr[4]),
    .cfg_data    (ant_cfg_data[4]),
    .cfg_done    (ant_cfg_done[4]),
    .cmd_restart (ant_cmd_restart[4]),
    .cmd_release (ant_cmd_release[4]),
    .stop_valid  (ant_stop_valid[4]),
    .stop_seq    (ant_stop_seq[4]),
    .frame_start (ant_frame_start[4]),
    .frame_seq   (ant_frame_seq[4]),
    .frame_error (ant_frame_error[4]),
    .trig        (ant_trig[4]),
    .trig_seq    (ant_trig_seq[4]),
    .stop_armed  (ant_stop_armed[4]),
    .stopped     (ant_stopped[4]),
    .cmd_pending (ant_cmd_pending[4]),
    .rd_start    (ant_rd_start[4]),
    .rd_kind     (ant_rd_kind[4]),
    .rd_credit   (ant_rd_credit[4]),
    .rd_valid    (ant_rd_valid[4]),
    .rd_data     (ant_rd_data[4]),
    .rd_header   (ant_rd_header[4]),
    .rd_last     (ant_rd_last[4])
  );

  smon_spine_port #(
    .INDEX          (5),
    .FRAME_SEQUENCE (1'b0)
  ) u_port5 (
    .clk             (clk),
    .rst_n           (reset_n),
    .scan_en         (scan_en),
    .cfg_valid_in    (cfg_valid),
    .cfg_select_in   (cfg_select[5]),
    .cfg_addr_in     (cfg_addr),
    .cfg_data_in     (cfg_data),
    .cmd_restart_in  (cmd_restart),
    .cmd_release_in  (cmd_release),
    .stop_valid_in   (stop_valid),
    .stop_seq_in     (stop_seq),
    .rd_start_in     (rd_start[5]),
    .rd_kind_in      (rd_kind),
    .rd_credit_in    (rd_credit[5]),
    .readout_active  (readout_busy),
    .cfg_valid       (ant_cfg_valid[5]),
    .cfg_select      (ant_cfg_select[5]),
    .cfg_addr        (ant_cfg_addr[5]),
    .cfg_data        (ant_cfg_data[5]),
    .cmd_restart     (ant_cmd_restart[5]),
    .cmd_release     (ant_cmd_release[5]),
    .stop_valid      (ant_stop_valid[5]),
    .stop_seq        (ant_stop_seq[5]),
    .rd_start        (ant_rd_start[5]),
    .rd_kind         (ant_rd_kind[5]),
    .rd_credit       (ant_rd_credit[5]),
    .cfg_done        (ant_cfg_done[5]),
    .frame_start     (ant_frame_start[5]),
    .frame_seq       (ant_frame_seq[5]),
    .frame_error     (ant_frame_error[5]),
    .trig            (ant_trig[5]),
    .trig_seq        (ant_trig_seq[5]),
    .stop_armed      (ant_stop_armed[5]),
    .stopped         (ant_stopped[5]),
    .cmd_pending     (ant_cmd_pending[5]),
    .rd_valid        (ant_rd_valid[5]),
    .rd_data         (ant_rd_data[5]),
    .rd_header       (ant_rd_header[5]),
    .rd_last         (ant_rd_last[5]),
    .cfg_done_out    (centre_cfg_done[5]),
    .frame_start_out (centre_frame_start[5]),
    .frame_seq_out   (centre_frame_seq[5]),
    .frame_error_out (centre_frame_error[5]),
    .trig_out        (centre_trig[5]),
    .trig_seq_out    (centre_trig_seq[5]),
    .stop_armed_out  (centre_stop_armed[5]),
    .stopped_out     (centre_stopped[5]),
    .cmd_pending_out (centre_cmd_pending[5]),
    .rd_valid_out    (centre_rd_valid[5]),
    .rd_data_out     (centre_rd_data[5]),
    .rd_header_out   (centre_rd_header[5]),
    .rd_last_out     (centre_rd_last[5])
  );

  smon_antenna u_ant5 (
    .clk         (clk),
    .rst_n       (reset_n),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[11:10]),
    .scan_out    (scan_out[11:10]),
    .rx_i        (rx5_i),
    .rx_q        (rx5_q),
    .rx_valid    (rx5_valid),
    .rx_sof      (rx5_sof),
    .cfg_valid   (ant_cfg_valid[5]),
    .cfg_select  (ant_cfg_select[5]),
    .cfg_addr    (ant_cfg_addr[5]),
    .cfg_data    (ant_cfg_data[5]),
    .cfg_done    (ant_cfg_done[5]),
    .cmd_restart (ant_cmd_restart[5]),
    .cmd_release (ant_cmd_release[5]),
    .stop_valid  (ant_stop_valid[5]),
    .stop_seq    (ant_stop_seq[5]),
    .frame_start (ant_frame_start[5]),
    .frame_seq   (ant_frame_seq[5]),
    .frame_error (ant_frame_error[5]),
    .trig        (ant_trig[5]),
    .trig_seq    (ant_trig_seq[5]),
    .stop_armed  (ant_stop_armed[5]),
    .stopped     (ant_stopped[5]),
    .cmd_pending (ant_cmd_pending[5]),
    .rd_start    (ant_rd_start[5]),
    .rd_kind     (ant_rd_kind[5]),
    .rd_credit   (ant_rd_credit[5]),
    .rd_valid    (ant_rd_valid[5]),
    .rd_data     (ant_rd_data[5]),
    .rd_header   (ant_rd_header[5]),
    .rd_last     (ant_rd_last[5])
  );

  smon_spine_port #(
    .INDEX          (6),
    .FRAME_SEQUENCE (1'b0)
  ) u_port6 (
    .clk             (clk),
    .rst_n           (reset_n),
    .scan_en         (scan_en),
    .cfg_valid_in    (cfg_valid),
    .cfg_select_in   (cfg_select[6]),
    .cfg_addr_in     (cfg_addr),
    .cfg_data_in     (cfg_data),
    .cmd_restart_in  (cmd_restart),
    .cmd_release_in  (cmd_release),
    .stop_valid_in   (stop_valid),
    .stop_seq_in     (stop_seq),
    .rd_start_in     (rd_start[6]),
    .rd_kind_in      (rd_kind),
    .rd_credit_in    (rd_credit[6]),
    .readout_active  (readout_busy),
    .cfg_valid       (ant_cfg_valid[6]),
    .cfg_select      (ant_cfg_select[6]),
    .cfg_addr        (ant_cfg_addr[6]),
    .cfg_data        (ant_cfg_data[6]),
    .cmd_restart     (ant_cmd_restart[6]),
    .cmd_release     (ant_cmd_release[6]),
    .stop_valid      (ant_stop_valid[6]),
    .stop_seq        (ant_stop_seq[6]),
    .rd_start        (ant_rd_start[6]),
    .rd_kind         (ant_rd_kind[6]),
    .rd_credit       (ant_rd_credit[6]),
    .cfg_done        (ant_cfg_done[6]),
    .frame_start     (ant_frame_start[6]),
    .frame_seq       (ant_frame_seq[6]),
    .frame_error     (ant_frame_error[6]),
    .trig            (ant_trig[6]),
    .trig_seq        (ant_trig_seq[6]),
    .stop_armed      (ant_stop_armed[6]),
    .stopped         (ant_stopped[6]),
    .cmd_pending     (ant_cmd_pending[6]),
    .rd_valid        (ant_rd_valid[6]),
    .rd_data         (ant_rd_data[6]),
    .rd_header       (ant_rd_header[6]),
    .rd_last         (ant_rd_last[6]),
    .cfg_done_out    (centre_cfg_done[6]),
    .frame_start_out (centre_frame_start[6]),
    .frame_seq_out   (centre_frame_seq[6]),
    .frame_error_out (centre_frame_error[6]),
    .trig_out        (centre_trig[6]),
    .trig_seq_out    (centre_trig_seq[6]),
    .stop_armed_out  (centre_stop_armed[6]),
    .stopped_out     (centre_stopped[6]),
    .cmd_pending_out (centre_cmd_pending[6]),
    .rd_valid_out    (centre_rd_valid[6]),
    .rd_data_out     (centre_rd_data[6]),
    .rd_header_out   (centre_rd_header[6]),
    .rd_last_out     (centre_rd_last[6])
  );

  smon_antenna u_ant6 (
    .clk         (clk),
    .rst_n       (reset_n),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[13:12]),
    .scan_out    (scan_out[13:12]),
    .rx_i        (rx6_i),
    .rx_q        (rx6_q),
    .rx_valid    (rx6_valid),
    .rx_sof      (rx6_sof),
    .cfg_valid   (ant_cfg_valid[6]),
    .cfg_select  (ant_cfg_select[6]),
    .cfg_addr    (ant_cfg_addr[6]),
    .cfg_data    (ant_cfg_data[6]),
    .cfg_done    (ant_cfg_done[6]),
    .cmd_restart (ant_cmd_restart[6]),
    .cmd_release (ant_cmd_release[6]),
    .stop_valid  (ant_stop_valid[6]),
    .stop_seq    (ant_stop_seq[6]),
    .frame_start (ant_frame_start[6]),
    .frame_seq   (ant_frame_seq[6]),
    .frame_error (ant_frame_error[6]),
    .trig        (ant_trig[6]),
    .trig_seq    (ant_trig_seq[6]),
    .stop_armed  (ant_stop_armed[6]),
    .stopped     (ant_stopped[6]),
    .cmd_pending (ant_cmd_pending[6]),
    .rd_start    (ant_rd_start[6]),
    .rd_kind     (ant_rd_kind[6]),
    .rd_credit   (ant_rd_credit[6]),
    .rd_valid    (ant_rd_valid[6]),
    .rd_data     (ant_rd_data[6]),
    .rd_header   (ant_rd_header[6]),
    .rd_last     (ant_rd_last[6])
  );

  smon_spine_port #(
    .INDEX          (7),
    .FRAME_SEQUENCE (1'b0)
  ) u_port7 (
    .clk             (clk),
    .rst_n           (reset_n),
    .scan_en         (scan_en),
    .cfg_valid_in    (cfg_valid),
    .cfg_select_in   (cfg_select[7]),
    .cfg_addr_in     (cfg_addr),
    .cfg_data_in     (cfg_data),
    .cmd_restart_in  (cmd_restart),
    .cmd_release_in  (cmd_release),
    .stop_valid_in   (stop_valid),
    .stop_seq_in     (stop_seq),
    .rd_start_in     (rd_start[7]),
    .rd_kind_in      (rd_kind),
    .rd_credit_in    (rd_credit[7]),
    .readout_active  (readout_busy),
    .cfg_valid       (ant_cfg_valid[7]),
    .cfg_select      (ant_cfg_select[7]),
    .cfg_addr        (ant_cfg_addr[7]),
    .cfg_data        (ant_cfg_data[7]),
    .cmd_restart     (ant_cmd_restart[7]),
    .cmd_release     (ant_cmd_release[7]),
    .stop_valid      (ant_stop_valid[7]),
    .stop_seq        (ant_stop_seq[7]),
    .rd_start        (ant_rd_start[7]),
    .rd_kind         (ant_rd_kind[7]),
    .rd_credit       (ant_rd_credit[7]),
    .cfg_done        (ant_cfg_done[7]),
    .frame_start     (ant_frame_start[7]),
    .frame_seq       (ant_frame_seq[7]),
    .frame_error     (ant_frame_error[7]),
    .trig            (ant_trig[7]),
    .trig_seq        (ant_trig_seq[7]),
    .stop_armed      (ant_stop_armed[7]),
    .stopped         (ant_stopped[7]),
    .cmd_pending     (ant_cmd_pending[7]),
    .rd_valid        (ant_rd_valid[7]),
    .rd_data         (ant_rd_data[7]),
    .rd_header       (ant_rd_header[7]),
    .rd_last         (ant_rd_last[7]),
    .cfg_done_out    (centre_cfg_done[7]),
    .frame_start_out (centre_frame_start[7]),
    .frame_seq_out   (centre_frame_seq[7]),
    .frame_error_out (centre_frame_error[7]),
    .trig_out        (centre_trig[7]),
    .trig_seq_out    (centre_trig_seq[7]),
    .stop_armed_out  (centre_stop_armed[7]),
    .stopped_out     (centre_stopped[7]),
    .cmd_pending_out (centre_cmd_pending[7]),
    .rd_valid_out    (centre_rd_valid[7]),
    .rd_data_out     (centre_rd_data[7]),
    .rd_header_out   (centre_rd_header[7]),
    .rd_last_out     (centre_rd_last[7])
  );

  smon_antenna u_ant7 (
    .clk         (clk),
    .rst_n       (reset_n),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[15:14]),
    .scan_out    (scan_out[15:14]),
    .rx_i        (rx7_i),
    .rx_q        (rx7_q),
    .rx_valid    (rx7_valid),
    .rx_sof      (rx7_sof),
    .cfg_valid   (ant_cfg_valid[7]),
    .cfg_select  (ant_cfg_select[7]),
    .cfg_addr    (ant_cfg_addr[7]),
    .cfg_data    (ant_cfg_data[7]),
    .cfg_done    (ant_cfg_done[7]),
    .cmd_restart (ant_cmd_restart[7]),
    .cmd_release (ant_cmd_release[7]),
    .stop_valid  (ant_stop_valid[7]),
    .stop_seq    (ant_stop_seq[7]),
    .frame_start (ant_frame_start[7]),
    .frame_seq   (ant_frame_seq[7]),
    .frame_error (ant_frame_error[7]),
    .trig        (ant_trig[7]),
    .trig_seq    (ant_trig_seq[7]),
    .stop_armed  (ant_stop_armed[7]),
    .stopped     (ant_stopped[7]),
    .cmd_pending (ant_cmd_pending[7]),
    .rd_start    (ant_rd_start[7]),
    .rd_kind     (ant_rd_kind[7]),
    .rd_credit   (ant_rd_credit[7]),
    .rd_valid    (ant_rd_valid[7]),
    .rd_data     (ant_rd_data[7]),
    .rd_header   (ant_rd_header[7]),
    .rd_last     (ant_rd_last[7])
  );

  // The top's own chains are stitched after synthesis.
  assign scan_out[17:16] = 2'b00;

endmodule
