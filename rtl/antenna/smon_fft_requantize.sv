// FFT output rounding to 18 bits, round-half-even by 2^10 with saturation.
module smon_fft_requantize (
  input  logic               clk,
  input  logic signed [27:0] x_re,
  input  logic signed [27:0] x_im,
  output logic signed [17:0] y_re,
  output logic signed [17:0] y_im
);

  // Adding half an LSB first leaves only the tie to correct, by clearing the
  // result LSB when the discarded bits come out zero.
  function automatic logic [17:0] requantize(logic signed [27:0] value);
    logic signed [28:0] biased;
    logic [18:0] rounded;
    biased = {value[27], value} + 29'sd512;
    rounded = {biased[28:11], biased[10] & (|biased[9:0])};
    if (rounded[18:17] == 2'b01) begin
      return 18'h1ffff;
    end
    return rounded[17:0];
  endfunction

  always_ff @(posedge clk) begin
    y_re <= requantize(x_re);
    y_im <= requantize(x_im);
  end

endmodule
