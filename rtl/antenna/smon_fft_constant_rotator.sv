// W16 rotation after FFT stage 2 or 6, on constant multipliers, with round-half-even by 2^15.
module smon_fft_constant_rotator #(
  parameter int STAGE = 2,             // 2 or 6
  parameter int WIDTH = 22
) (
  input  logic                    clk,
  input  logic [7:0]              next_tag,   // tag that x_tag takes at this advance
  input  logic signed [WIDTH-1:0] x_re,
  input  logic signed [WIDTH-1:0] x_im,
  input  logic [7:0]              x_tag,
  output logic signed [WIDTH-1:0] y_re,
  output logic signed [WIDTH-1:0] y_im,
  output logic [7:0]              y_tag
);

  localparam int PRODUCT_WIDTH = WIDTH + 15;
  localparam int SUM_WIDTH = WIDTH + 17;

  function automatic int round_away(real value);
    return (value >= 0.0) ? $rtoi($floor(value + 0.5)) : -$rtoi($floor(0.5 - value));
  endfunction

  // cos(r pi / 8) scaled by 2^14, W16^r = COSr - j COS(4-r)
  localparam real PI = 3.14159265358979323846;
  localparam int COS1 = round_away(16384.0 * $cos(PI / 8.0));
  localparam int COS2 = round_away(16384.0 * $cos(PI / 4.0));
  localparam int COS3 = round_away(16384.0 * $cos(3.0 * PI / 8.0));

  logic [1:0] next_pair;
  logic [1:0] next_column;
  logic [3:0] next_exponent;
  logic [1:0] quarter;              // W16^e = (-j)^quarter W16^residue
  logic [1:0] residue;
  logic [1:0] product_quarter;
  logic [7:0] product_tag;
  logic signed [PRODUCT_WIDTH-1:0] re_cosine;
  logic signed [PRODUCT_WIDTH-1:0] im_sine;
  logic signed [PRODUCT_WIDTH-1:0] im_cosine;
  logic signed [PRODUCT_WIDTH-1:0] re_sine;
  logic signed [PRODUCT_WIDTH-1:0] real_first;
  logic signed [PRODUCT_WIDTH-1:0] real_second;
  logic signed [PRODUCT_WIDTH-1:0] imaginary_first;
  logic signed [PRODUCT_WIDTH-1:0] imaginary_second;
  logic negate_real_first;
  logic negate_real_second;
  logic negate_imaginary_first;
  logic negate_imaginary_second;
  logic [SUM_WIDTH-1:0] rounding_re;
  logic [SUM_WIDTH-1:0] rounding_im;
  logic signed [SUM_WIDTH-1:0] sum_re;
  logic signed [SUM_WIDTH-1:0] sum_im;

  // EXPONENT
  // The output position is the tag plus 64 (stage 2) or plus 4 (stage 6).
  if (STAGE == 2) begin : g_stage2
    assign next_pair = next_tag[7:6] + 2'd1;
    assign next_column = next_tag[5:4];
  end else begin : g_stage6
    assign next_pair = next_tag[3:2] + 2'd1;
    assign next_column = next_tag[1:0];
  end

  assign next_exponent = next_column * {next_pair[0], next_pair[1]};

  always_ff @(posedge clk) begin
    quarter <= next_exponent[3:2];
    residue <= next_exponent[1:0];
  end

  // PRODUCTS
  // re_cosine + im_sine and im_cosine - re_sine are the real and imaginary
  // parts of x times W16^residue, scaled by 2^14.
  always_ff @(posedge clk) begin
    case (residue)
      2'd0: begin
        re_cosine <= PRODUCT_WIDTH'(x_re) <<< 14;
        im_sine <= '0;
        im_cosine <= PRODUCT_WIDTH'(x_im) <<< 14;
        re_sine <= '0;
      end
      2'd1: begin
        re_cosine <= x_re * PRODUCT_WIDTH'(COS1);
        im_sine <= x_im * PRODUCT_WIDTH'(COS3);
        im_cosine <= x_im * PRODUCT_WIDTH'(COS1);
        re_sine <= x_re * PRODUCT_WIDTH'(COS3);
      end
      2'd2: begin
        re_cosine <= x_re * PRODUCT_WIDTH'(COS2);
        im_sine <= x_im * PRODUCT_WIDTH'(COS2);
        im_cosine <= x_im * PRODUCT_WIDTH'(COS2);
        re_sine <= x_re * PRODUCT_WIDTH'(COS2);
      end
      default: begin
        re_cosine <= x_re * PRODUCT_WIDTH'(COS3);
        im_sine <= x_im * PRODUCT_WIDTH'(COS1);
        im_cosine <= x_im * PRODUCT_WIDTH'(COS3);
        re_sine <= x_re * PRODUCT_WIDTH'(COS1);
      end
    endcase
    product_quarter <= quarter;
    product_tag <= x_tag;
  end

  // QUARTER TURNS AND ROUNDED SUMS
  // Each quarter turn of -j swaps the parts and negates one. Negating before
  // the rounding gives the same result as after it, because round-half-even
  // is symmetric about zero.
  assign real_first = product_quarter[0] ? im_cosine : re_cosine;
  assign real_second = product_quarter[0] ? re_sine : im_sine;
  assign imaginary_first = product_quarter[0] ? re_cosine : im_cosine;
  assign imaginary_second = product_quarter[0] ? im_sine : re_sine;

  assign negate_real_first = product_quarter[1];
  assign negate_real_second = product_quarter[0] ^ product_quarter[1];
  assign negate_imaginary_first = product_quarter[0] ^ product_quarter[1];
  assign negate_imaginary_second = !product_quarter[1];

  // Half an LSB is added with the products, so only a tie (discarded bits
  // all zero afterwards) needs the result LSB cleared to round to even.
  assign rounding_re = SUM_WIDTH'(16384) + SUM_WIDTH'(negate_real_first) + SUM_WIDTH'(negate_real_second);
  assign rounding_im = SUM_WIDTH'(16384) + SUM_WIDTH'(negate_imaginary_first) + SUM_WIDTH'(negate_imaginary_second);

  assign sum_re = (SUM_WIDTH'(real_first) ^ {SUM_WIDTH{negate_real_first}})
                + (SUM_WIDTH'(real_second) ^ {SUM_WIDTH{negate_real_second}})
                + rounding_re;
  assign sum_im = (SUM_WIDTH'(imaginary_first) ^ {SUM_WIDTH{negate_imaginary_first}})
                + (SUM_WIDTH'(imaginary_second) ^ {SUM_WIDTH{negate_imaginary_second}})
                + rounding_im;

  always_ff @(posedge clk) begin
    y_re <= {sum_re[WIDTH+14:16], sum_re[15] & (|sum_re[14:0])};
    y_im <= {sum_im[WIDTH+14:16], sum_im[15] & (|sum_im[14:0])};
    y_tag <= product_tag;
  end

endmodule
