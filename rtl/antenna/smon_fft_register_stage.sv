// SDF butterfly stage whose delay line is a chain of registers.
module smon_fft_register_stage #(
  parameter int SPAN = 16,
  parameter int IN_WIDTH = 23,
  parameter bit ROTATE = 1'b0        // -j factor after this stage
) (
  input  logic                       clk,
  input  logic signed [IN_WIDTH-1:0] x_re,
  input  logic signed [IN_WIDTH-1:0] x_im,
  input  logic [7:0]                 x_tag,
  output logic signed [IN_WIDTH:0]   y_re,
  output logic signed [IN_WIDTH:0]   y_im,
  output logic [7:0]                 y_tag
);

  localparam int SELECT = $clog2(SPAN);

  logic signed [IN_WIDTH:0] delay_re [SPAN];
  logic signed [IN_WIDTH:0] delay_im [SPAN];
  logic second;
  logic rotate;
  logic signed [IN_WIDTH:0] store_re;
  logic signed [IN_WIDTH:0] store_im;
  logic signed [IN_WIDTH:0] out_re;
  logic signed [IN_WIDTH:0] out_im;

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
    .delayed_re (delay_re[SPAN-1]),
    .delayed_im (delay_im[SPAN-1]),
    .x_re       (x_re),
    .x_im       (x_im),
    .store_re   (store_re),
    .store_im   (store_im),
    .y_re       (out_re),
    .y_im       (out_im)
  );

  // DELAY LINE
  always_ff @(posedge clk) begin
    delay_re[0] <= store_re;
    delay_im[0] <= store_im;
    for (int index = 1; index < SPAN; index++) begin
      delay_re[index] <= delay_re[index-1];
      delay_im[index] <= delay_im[index-1];
    end
  end

  // OUTPUT REGISTER
  always_ff @(posedge clk) begin
    y_re <= out_re;
    y_im <= out_im;
    y_tag <= x_tag;
  end

endmodule
