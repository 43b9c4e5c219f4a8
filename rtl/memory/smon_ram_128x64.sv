// Single-port 128x64 memory on fakeram7_128x64, three cycles from read request to data.
module smon_ram_128x64 (
  input  logic        clk,
  input  logic        en,
  input  logic        we,
  input  logic [6:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);

  // MACRO INPUT REGISTERS
  logic        chip_enable;
  logic        write_enable;
  logic [6:0]  address;
  logic [63:0] write_data;

  always_ff @(posedge clk) begin
    chip_enable  <= en;
    write_enable <= we;
    address      <= addr;
    write_data   <= wdata;
  end

  // MACRO
  logic [63:0] macro_data;

  fakeram7_128x64 u_macro (
    .clk     (clk),
    .ce_in   (chip_enable),
    .we_in   (write_enable),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (macro_data)
  );

  // OUTPUT REGISTER
  // Loaded only in the cycle after a macro read, because the macro output is
  // undefined after a cycle with ce_in low and after a write.
  logic read_returning;

  always_ff @(posedge clk) begin
    read_returning <= chip_enable & ~write_enable;
  end

  always_ff @(posedge clk) begin
    if (read_returning) begin
      rdata <= macro_data;
    end
  end

endmodule
