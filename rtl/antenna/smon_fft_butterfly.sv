// Radix-2 butterfly of one SDF stage, with the optional -j factor on its output.
module smon_fft_butterfly #(
  parameter int IN_WIDTH = 20
) (
  input  logic                       second,      // input is the second element of a pair
  input  logic                       rotate,      // multiply the delayed difference by -j
  input  logic signed [IN_WIDTH:0]   delayed_re,
  input  logic signed [IN_WIDTH:0]   delayed_im,
  input  logic signed [IN_WIDTH-1:0] x_re,
  input  logic signed [IN_WIDTH-1:0] x_im,
  output logic signed [IN_WIDTH:0]   store_re,
  output logic signed [IN_WIDTH:0]   store_im,
  output logic signed [IN_WIDTH:0]   y_re,
  output logic signed [IN_WIDTH:0]   y_im
);

  logic signed [IN_WIDTH:0] input_re;
  logic signed [IN_WIDTH:0] input_im;
  logic signed [IN_WIDTH:0] sum_re;
  logic signed [IN_WIDTH:0] sum_im;
  logic signed [IN_WIDTH:0] difference_re;
  logic signed [IN_WIDTH:0] difference_im;

  assign input_re = {x_re[IN_WIDTH-1], x_re};
  assign input_im = {x_im[IN_WIDTH-1], x_im};

  // SUM AND DIFFERENCE
  assign sum_re = delayed_re + input_re;
  assign sum_im = delayed_im + input_im;
  assign difference_re = delayed_re - input_re;
  assign difference_im = delayed_im - input_im;

  // DELAY LINE INPUT
  assign store_re = second ? difference_re : input_re;
  assign store_im = second ? difference_im : input_im;

  // STAGE OUTPUT
  always_comb begin
    if (second) begin
      y_re = sum_re;
      y_im = sum_im;
    end else if (rotate) begin
      y_re = delayed_im;
      y_im = -delayed_re;
    end else begin
      y_re = delayed_re;
      y_im = delayed_im;
    end
  end

endmodule
