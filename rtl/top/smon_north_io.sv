// Stream and trigger registers at the north edge.
module smon_north_io (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // READOUT STREAM FROM THE SPINE
  input  logic        stream_valid,
  input  logic [66:0] stream_data,    // {end of readout, user, last, data}
  output logic        stream_ready,
  output logic        stream_done,    // last beat of a readout taken by the sink

  // TRIGGERS
  input  logic        trigger_fired,
  output logic        trig_in_sample,

  // PORTS
  output logic [63:0] axis_tdata,
  output logic        axis_tvalid,
  output logic        axis_tlast,
  output logic        axis_tuser,
  input  logic        axis_tready,
  input  logic        trig_in,
  output logic        trig_out
);

  logic        skid_valid;
  logic [66:0] skid_data;
  logic        output_end;
  logic        accept;
  logic        advance;
  logic        output_clk;
  logic        skid_clk;

  // SKID BUFFER
  // The second entry takes the beat sent while the ready flag was still high, so the
  // flag back to the spine is a register. axis_tready reaches the word registers only
  // through their clock gate, to keep its load small within the port budget.
  assign stream_ready = !skid_valid;
  assign accept = stream_valid && !skid_valid;
  assign advance = !axis_tvalid || axis_tready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      axis_tvalid <= 1'b0;
      skid_valid <= 1'b0;
      stream_done <= 1'b0;
    end else begin
      if (advance) begin
        axis_tvalid <= skid_valid || accept;
        skid_valid <= 1'b0;
      end else if (accept) begin
        skid_valid <= 1'b1;
      end
      stream_done <= axis_tvalid && axis_tready && output_end;
    end
  end

  smon_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (!rst_n || (advance && (accept || skid_valid))),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    if (!rst_n) begin
      output_end <= 1'b0;
      axis_tuser <= 1'b0;
      axis_tlast <= 1'b0;
    end else begin
      {output_end, axis_tuser, axis_tlast} <= skid_valid ? skid_data[66:64] : stream_data[66:64];
    end
  end

  always_ff @(posedge output_clk) begin
    axis_tdata <= skid_valid ? skid_data[63:0] : stream_data[63:0];
  end

  // A copy is taken at every accepted beat, and it matters only while skid_valid is set.
  smon_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_data <= stream_data;
  end

  // TRIGGER PORTS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      trig_in_sample <= 1'b0;
      trig_out <= 1'b0;
    end else begin
      trig_in_sample <= trig_in;
      trig_out <= trigger_fired;
    end
  end

endmodule
