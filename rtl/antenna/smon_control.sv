// Partition registers written over the configuration port, and memory write requests.
module smon_control (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        cfg_valid,
  input  logic        cfg_select,
  input  logic [2:0]  cfg_addr,
  input  logic [31:0] cfg_data,
  output logic        cfg_done,
  output logic        enable,
  output logic        mask_enable,
  output logic [2:0]  average_shift,
  output logic        coef_write_req,
  output logic [7:0]  coef_write_addr,
  output logic [63:0] coef_write_data,
  input  logic        coef_write_done,
  output logic        mask_write_req,
  output logic [6:0]  mask_write_addr,
  output logic [31:0] mask_write_data,
  input  logic        mask_write_done,
  output logic        sync_valid,       // FRAME_SYNC written, one cycle
  output logic [31:0] sync_number       // antenna 0's next frame number
);

  localparam logic [2:0] CONTROL    = 3'd0;
  localparam logic [2:0] COEF_LO    = 3'd1;
  localparam logic [2:0] COEF_HI    = 3'd2;
  localparam logic [2:0] COEF_WRITE = 3'd3;
  localparam logic [2:0] MASK_DATA  = 3'd4;
  localparam logic [2:0] MASK_WRITE = 3'd5;
  localparam logic [2:0] FRAME_SYNC = 3'd6;

  logic write;
  logic write_immediate;

  assign write           = cfg_valid & cfg_select;
  // The top writes FRAME_SYNC itself once a frame and waits for no done pulse.
  assign write_immediate = write & (cfg_addr != COEF_WRITE) & (cfg_addr != MASK_WRITE)
                         & (cfg_addr != FRAME_SYNC);

  // REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable        <= 1'b0;
      mask_enable   <= 1'b0;
      average_shift <= '0;
    end else if (write & (cfg_addr == CONTROL)) begin
      enable        <= cfg_data[0];
      mask_enable   <= cfg_data[1];
      average_shift <= cfg_data[6:4];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      coef_write_data <= '0;
    end else begin
      if (write & (cfg_addr == COEF_LO)) begin
        coef_write_data[31:0] <= cfg_data;
      end
      if (write & (cfg_addr == COEF_HI)) begin
        coef_write_data[63:32] <= cfg_data;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mask_write_data <= '0;
    end else if (write & (cfg_addr == MASK_DATA)) begin
      mask_write_data <= cfg_data;
    end
  end

  // FRAME SYNC
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sync_valid <= 1'b0;
    end else begin
      sync_valid <= write & (cfg_addr == FRAME_SYNC);
    end
  end

  always_ff @(posedge clk) begin
    if (write & (cfg_addr == FRAME_SYNC)) begin
      sync_number <= cfg_data;
    end
  end

  // MEMORY WRITES
  // A request stays up until its unit reports the write carried out.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      coef_write_req  <= 1'b0;
      coef_write_addr <= '0;
    end else if (write & (cfg_addr == COEF_WRITE)) begin
      coef_write_req  <= 1'b1;
      coef_write_addr <= cfg_data[7:0];
    end else if (coef_write_done) begin
      coef_write_req  <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mask_write_req  <= 1'b0;
      mask_write_addr <= '0;
    end else if (write & (cfg_addr == MASK_WRITE)) begin
      mask_write_req  <= 1'b1;
      mask_write_addr <= cfg_data[6:0];
    end else if (mask_write_done) begin
      mask_write_req  <= 1'b0;
    end
  end

  // DONE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_done <= 1'b0;
    end else begin
      cfg_done <= write_immediate | (coef_write_req & coef_write_done) | (mask_write_req & mask_write_done);
    end
  end

endmodule
