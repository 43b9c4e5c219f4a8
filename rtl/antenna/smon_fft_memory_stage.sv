// SDF butterfly stage whose delay line is a two-port register-file macro.
module smon_fft_memory_stage #(
  parameter int SPAN = 128,          // 128, 64 or 32
  parameter int IN_WIDTH = 20,
  parameter bit ROTATE = 1'b1        // -j factor after this stage
) (
  input  logic                       memory_clk,
  input  logic                       pipe_clk,
  input  logic                       buffer_clk,
  input  logic                       pipe_reset,
  input  logic                       advance,
  input  logic                       buffer_push,
  input  logic                       buffer_push_second,
  input  logic                       buffer_pop,
  input  logic                       buffer_use_tail,
  input  logic signed [IN_WIDTH-1:0] x_re,
  input  logic signed [IN_WIDTH-1:0] x_im,
  input  logic [7:0]                 x_tag,
  output logic signed [IN_WIDTH:0]   y_re,
  output logic signed [IN_WIDTH:0]   y_im,
  output logic [7:0]                 y_tag
);

  localparam int OUT_WIDTH = IN_WIDTH + 1;
  localparam int ADDRESS_WIDTH = $clog2(SPAN);
  localparam int WORD_WIDTH = (SPAN == 32) ? 46 : 64;
  localparam int SELECT = ADDRESS_WIDTH;

  logic [ADDRESS_WIDTH-1:0] write_address;
  logic [ADDRESS_WIDTH-1:0] read_address;
  logic [WORD_WIDTH-1:0] write_word;
  logic [WORD_WIDTH-1:0] read_word;
  logic [2*OUT_WIDTH-1:0] head;
  logic second;
  logic rotate;
  logic signed [IN_WIDTH:0] store_re;
  logic signed [IN_WIDTH:0] store_im;
  logic signed [IN_WIDTH:0] out_re;
  logic signed [IN_WIDTH:0] out_im;

  // ADDRESSES
  always_ff @(posedge pipe_clk) begin
    if (pipe_reset) begin
      write_address <= '0;
    end else begin
      write_address <= write_address + 1'b1;
    end
  end

  // A word is used three advances after its read is requested, so the read
  // address leads the write address by three. It never equals the address
  // written in the same cycle.
  assign read_address = write_address + ADDRESS_WIDTH'(3);

  // DELAY LINE MACRO
  // The butterfly result goes straight into the wrapper's input register, so
  // the feedback loop holds no pipeline register and spans SPAN advances.
  assign write_word = WORD_WIDTH'({store_im, store_re});

  if (SPAN == 128) begin : g_span128
    smon_regfile_128x64 u_delay (
      .clk     (memory_clk),
      .rd_en   (advance),
      .rd_addr (read_address),
      .rd_data (read_word),
      .wr_en   (advance),
      .wr_addr (write_address),
      .wr_data (write_word)
    );
  end else if (SPAN == 64) begin : g_span64
    smon_regfile_64x64 u_delay (
      .clk     (memory_clk),
      .rd_en   (advance),
      .rd_addr (read_address),
      .rd_data (read_word),
      .wr_en   (advance),
      .wr_addr (write_address),
      .wr_data (write_word)
    );
  end else begin : g_span32
    smon_regfile_32x46 u_delay (
      .clk     (memory_clk),
      .rd_en   (advance),
      .rd_addr (read_address),
      .rd_data (read_word),
      .wr_en   (advance),
      .wr_addr (write_address),
      .wr_data (write_word)
    );
  end

  // READ BUFFER
  smon_fft_read_buffer #(
    .WIDTH (2 * OUT_WIDTH)
  ) u_buffer (
    .clk         (buffer_clk),
    .read_word   (read_word[2*OUT_WIDTH-1:0]),
    .push        (buffer_push),
    .push_second (buffer_push_second),
    .pop         (buffer_pop),
    .use_tail    (buffer_use_tail),
    .head        (head)
  );

  // PAIR POSITION
  assign second = x_tag[SELECT];

  if (ROTATE) begin : g_rotate
    assign rotate = !second && x_tag[SELECT-1];
  end else begin : g_no_rotate
    assign rotate = 1'b0;
  end

  // BUTTERFLY
  smon_fft_butterfly #(
    .IN_WIDTH (IN_WIDTH)
  ) u_butterfly (
    .second     (second),
    .rotate     (rotate),
    .delayed_re (head[OUT_WIDTH-1:0]),
    .delayed_im (head[2*OUT_WIDTH-1:OUT_WIDTH]),
    .x_re       (x_re),
    .x_im       (x_im),
    .store_re   (store_re),
    .store_im   (store_im),
    .y_re       (out_re),
    .y_im       (out_im)
  );

  // OUTPUT REGISTER
  always_ff @(posedge pipe_clk) begin
    y_re <= out_re;
    y_im <= out_im;
    y_tag <= x_tag;
  end

endmodule
