// W256 twiddle multiplier with round-half-even by 2^15, over two pipeline stages.
module smon_fft_twiddle_rotator #(
  parameter int WIDTH = 24
) (
  input  logic                    clk,
  input  logic [7:0]              lead_tag,   // tag that x_tag takes two advances later
  input  logic signed [WIDTH-1:0] x_re,
  input  logic signed [WIDTH-1:0] x_im,
  input  logic [7:0]              x_tag,
  output logic signed [WIDTH-1:0] y_re,
  output logic signed [WIDTH-1:0] y_im,
  output logic [7:0]              y_tag
);

  localparam int PART_WIDTH = WIDTH + 8;
  localparam int SUM_WIDTH = WIDTH + 17;
  localparam logic signed [SUM_WIDTH-1:0] HALF = SUM_WIDTH'(16384);

  logic [3:0] lead_row;
  logic [7:0] lead_exponent;
  logic [7:0] exponent;
  logic signed [15:0] table_cosine;
  logic signed [15:0] table_sine;
  logic signed [15:0] cosine;
  logic signed [15:0] sine;
  logic signed [7:0] cosine_high;
  logic signed [8:0] cosine_low;
  logic signed [7:0] sine_high;
  logic signed [8:0] sine_low;
  logic signed [PART_WIDTH-1:0] re_cosine_high;
  logic signed [PART_WIDTH-1:0] re_cosine_low;
  logic signed [PART_WIDTH-1:0] im_sine_high;
  logic signed [PART_WIDTH-1:0] im_sine_low;
  logic signed [PART_WIDTH-1:0] re_sine_high;
  logic signed [PART_WIDTH-1:0] re_sine_low;
  logic signed [PART_WIDTH-1:0] im_cosine_high;
  logic signed [PART_WIDTH-1:0] im_cosine_low;
  logic [7:0] product_tag;
  logic signed [SUM_WIDTH-1:0] sum_re;
  logic signed [SUM_WIDTH-1:0] sum_im;

  // EXPONENT
  // The stage 4 output position is the tag plus 16. The exponent is
  // registered one advance ahead of the table, so that synthesis builds the
  // table from the exponent alone, at about half the size of a table of tags.
  assign lead_row = lead_tag[7:4] + 4'd1;
  assign lead_exponent = lead_tag[3:0] * {lead_row[0], lead_row[1], lead_row[2], lead_row[3]};

  always_ff @(posedge clk) begin
    exponent <= lead_exponent;
  end

  // COEFFICIENTS
  smon_fft_twiddle u_twiddle (
    .exponent (exponent),
    .cosine   (table_cosine),
    .sine     (table_sine)
  );

  always_ff @(posedge clk) begin
    cosine <= table_cosine;
    sine <= table_sine;
  end

  // PARTIAL PRODUCTS
  // Each product is taken as two halves of the coefficient, a signed high
  // byte and an unsigned low byte, so that the first stage holds half the
  // partial products and the second stage adds the rest.
  assign cosine_high = cosine[15:8];
  assign cosine_low = {1'b0, cosine[7:0]};
  assign sine_high = sine[15:8];
  assign sine_low = {1'b0, sine[7:0]};

  always_ff @(posedge clk) begin
    re_cosine_high <= x_re * cosine_high;
    re_cosine_low <= x_re * cosine_low;
    im_sine_high <= x_im * sine_high;
    im_sine_low <= x_im * sine_low;
    re_sine_high <= x_re * sine_high;
    re_sine_low <= x_re * sine_low;
    im_cosine_high <= x_im * cosine_high;
    im_cosine_low <= x_im * cosine_low;
    product_tag <= x_tag;
  end

  // ROUNDED SUMS
  // Half an LSB is added with the products, so only a tie (discarded bits
  // all zero afterwards) needs the result LSB cleared to round to even.
  assign sum_re = (SUM_WIDTH'(re_cosine_high) <<< 8) + SUM_WIDTH'(re_cosine_low)
                - (SUM_WIDTH'(im_sine_high) <<< 8) - SUM_WIDTH'(im_sine_low) + HALF;
  assign sum_im = (SUM_WIDTH'(re_sine_high) <<< 8) + SUM_WIDTH'(re_sine_low)
                + (SUM_WIDTH'(im_cosine_high) <<< 8) + SUM_WIDTH'(im_cosine_low) + HALF;

  always_ff @(posedge clk) begin
    y_re <= {sum_re[WIDTH+14:16], sum_re[15] & (|sum_re[14:0])};
    y_im <= {sum_im[WIDTH+14:16], sum_im[15] & (|sum_im[14:0])};
    y_tag <= product_tag;
  end

endmodule
