// Spine registers placed beside one antenna partition.
module smon_spine_port #(
  parameter int INDEX          = 0,
  parameter bit FRAME_SEQUENCE = 1'b0   // only antenna 0 returns its frame numbers
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // FROM THE SPINE CENTRE
  input  logic        cfg_valid_in,
  input  logic        cfg_select_in,
  input  logic [2:0]  cfg_addr_in,
  input  logic [31:0] cfg_data_in,
  input  logic        cmd_restart_in,
  input  logic        cmd_release_in,
  input  logic        stop_valid_in,
  input  logic [7:0]  stop_seq_in,
  input  logic        rd_start_in,
  input  logic        rd_kind_in,
  input  logic        rd_credit_in,
  input  logic        readout_active,

  // TO THE PARTITION
  output logic        cfg_valid,
  output logic        cfg_select,
  output logic [2:0]  cfg_addr,
  output logic [31:0] cfg_data,
  output logic        cmd_restart,
  output logic        cmd_release,
  output logic        stop_valid,
  output logic [7:0]  stop_seq,
  output logic        rd_start,
  output logic        rd_kind,
  output logic        rd_credit,

  // FROM THE PARTITION
  input  logic        cfg_done,
  input  logic        frame_start,
  input  logic [7:0]  frame_seq,
  input  logic        frame_error,
  input  logic        trig,
  input  logic [7:0]  trig_seq,
  input  logic        stop_armed,
  input  logic        stopped,
  input  logic        cmd_pending,
  input  logic        rd_valid,
  input  logic [63:0] rd_data,
  input  logic        rd_header,
  input  logic        rd_last,

  // TO THE SPINE CENTRE
  output logic        cfg_done_out,
  output logic        frame_start_out,
  output logic [7:0]  frame_seq_out,
  output logic        frame_error_out,
  output logic        trig_out,
  output logic [7:0]  trig_seq_out,
  output logic        stop_armed_out,
  output logic        stopped_out,
  output logic        cmd_pending_out,
  output logic        rd_valid_out,
  output logic [63:0] rd_data_out,
  output logic        rd_header_out,
  output logic        rd_last_out
);

  // CONFIGURATION
  // The shared bus carries the top CONTROL word, and each port picks out its own antenna's bits.
  logic [31:0] partition_control;
  logic [31:0] cfg_data_next;
  logic        cfg_clk;

  assign partition_control = {25'd0, cfg_data_in[18:16], 2'b00, cfg_data_in[8 + INDEX], cfg_data_in[INDEX]};
  assign cfg_data_next = (cfg_addr_in == 3'd0) ? partition_control : cfg_data_in;

  smon_clock_gate u_cfg_gate (
    .clk         (clk),
    .enable      (cfg_valid_in),
    .test_enable (scan_en),
    .gated_clk   (cfg_clk)
  );

  always_ff @(posedge cfg_clk) begin
    cfg_select <= cfg_select_in;
    cfg_addr <= cfg_addr_in;
    cfg_data <= cfg_data_next;
  end

  // READOUT BEATS
  logic readout_clk;

  smon_clock_gate u_readout_gate (
    .clk         (clk),
    .enable      (readout_active),
    .test_enable (scan_en),
    .gated_clk   (readout_clk)
  );

  always_ff @(posedge readout_clk) begin
    rd_data_out <= rd_data;
    rd_header_out <= rd_header;
    rd_last_out <= rd_last;
  end

  // STROBES AND STATUS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_valid <= 1'b0;
      cmd_restart <= 1'b0;
      cmd_release <= 1'b0;
      stop_valid <= 1'b0;
      rd_start <= 1'b0;
      rd_credit <= 1'b0;
      cfg_done_out <= 1'b0;
      frame_start_out <= 1'b0;
      frame_error_out <= 1'b0;
      trig_out <= 1'b0;
      stop_armed_out <= 1'b0;
      stopped_out <= 1'b1;
      cmd_pending_out <= 1'b0;
      rd_valid_out <= 1'b0;
    end else begin
      cfg_valid <= cfg_valid_in;
      cmd_restart <= cmd_restart_in;
      cmd_release <= cmd_release_in;
      stop_valid <= stop_valid_in;
      rd_start <= rd_start_in;
      rd_credit <= rd_credit_in;
      cfg_done_out <= cfg_done;
      frame_start_out <= frame_start;
      frame_error_out <= frame_error;
      trig_out <= trig;
      stop_armed_out <= stop_armed;
      stopped_out <= stopped;
      cmd_pending_out <= cmd_pending;
      rd_valid_out <= rd_valid;
    end
  end

  // SEQUENCE FIELDS
  always_ff @(posedge clk) begin
    stop_seq <= stop_seq_in;
    rd_kind <= rd_kind_in;
    trig_seq_out <= trig_seq;
  end

  if (FRAME_SEQUENCE) begin : g_frame_sequence
    always_ff @(posedge clk) begin
      frame_seq_out <= frame_seq;
    end
  end else begin : g_no_frame_sequence
    assign frame_seq_out = 8'd0;
  end

endmodule
