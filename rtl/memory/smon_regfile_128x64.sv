// Two-port 128x64 register file on fakeregfile_128x64, three cycles from read request to data.
module smon_regfile_128x64 (
  input  logic        clk,
  input  logic        rd_en,
  input  logic [6:0]  rd_addr,
  output logic [63:0] rd_data,
  input  logic        wr_en,
  input  logic [6:0]  wr_addr,
  input  logic [63:0] wr_data
);

  // MACRO INPUT REGISTERS
  logic        read_enable;
  logic [6:0]  read_address;
  logic        write_enable;
  logic [6:0]  write_address;
  logic [63:0] write_data;

  always_ff @(posedge clk) begin
    read_enable   <= rd_en;
    read_address  <= rd_addr;
    write_enable  <= wr_en;
    write_address <= wr_addr;
    write_data    <= wr_data;
  end

  // MACRO
  logic [63:0] macro_data;

  fakeregfile_128x64 u_macro (
    .rclk      (clk),
    .wclk      (clk),
    .ren_in    (read_enable),
    .wen_in    (write_enable),
    .raddr_in  (read_address),
    .waddr_in  (write_address),
    .wdata_in  (write_data),
    .wmask_in  ({64{1'b1}}),
    .rdata_out (macro_data)
  );

  // OUTPUT REGISTER
  // Loaded only in the cycle after a macro read, so that rd_data holds between
  // reads whatever the macro drives in the meantime.
  logic read_returning;

  always_ff @(posedge clk) begin
    read_returning <= read_enable;
  end

  always_ff @(posedge clk) begin
    if (read_returning) begin
      rd_data <= macro_data;
    end
  end

  // COLLISION CHECK
`ifndef SYNTHESIS
  // The check starts once both requests have been low, because the
  // registers that drive them are random until reset has acted.
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (!rd_en && !wr_en) begin
      checks_armed <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (checks_armed && rd_en && wr_en) begin
      assert (rd_addr != wr_addr)
        else $error("smon_regfile_128x64: read and write of word %0d requested in one cycle", rd_addr);
    end
  end
`endif

endmodule
