// Readout beat FIFO with a registered head word.
module smon_stream_fifo #(
  parameter int DEPTH = 16,
  parameter int WIDTH = 67
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             push_valid,
  input  logic [WIDTH-1:0] push_data,

  output logic             head_valid,
  output logic [WIDTH-1:0] head_data,
  input  logic             head_ready,
  output logic             pop              // head word handed on
);

  localparam int POINTER_BITS = $clog2(DEPTH);

  logic [POINTER_BITS-1:0]     write_pointer;
  logic [POINTER_BITS-1:0]     read_pointer;
  logic [POINTER_BITS:0]       count;
  logic [DEPTH-1:0][WIDTH-1:0] entry;
  logic                        load;
  logic                        head_clk;

  assign pop = head_valid && head_ready;
  assign load = (count != '0) && (!head_valid || head_ready);

  // POINTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      head_valid <= 1'b0;
    end else begin
      if (push_valid) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (load) begin
        read_pointer <= read_pointer + 1'b1;
      end
      count <= count + (POINTER_BITS + 1)'(push_valid) - (POINTER_BITS + 1)'(load);
      if (load) begin
        head_valid <= 1'b1;
      end else if (head_ready) begin
        head_valid <= 1'b0;
      end
    end
  end

  // STORAGE
  // Each entry has its own clock gate, so an idle FIFO clocks no storage.
  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] word;

    smon_clock_gate u_gate (
      .clk         (clk),
      .enable      (push_valid && (write_pointer == POINTER_BITS'(index))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      word <= push_data;
    end

    assign entry[index] = word;
  end

  // HEAD WORD
  smon_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head_data <= entry[read_pointer];
  end

  // The readout credits bound the entries in use, so a push into a full FIFO is a design fault.
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(push_valid && count == (POINTER_BITS + 1)'(DEPTH)))
        else $error("readout FIFO overflow");
    end
  end

endmodule
