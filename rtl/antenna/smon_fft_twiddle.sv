// W256 twiddle coefficients for the rotation after FFT stage 4.
module smon_fft_twiddle (
  input  logic [7:0]         exponent,
  output logic signed [15:0] cosine,
  output logic signed [15:0] sine
);

  typedef logic [255:0][31:0] table_t;

  function automatic logic [15:0] round_away(real value);
    real rounded;
    rounded = (value >= 0.0) ? $floor(value + 0.5) : -$floor(0.5 - value);
    return 16'($rtoi(rounded));
  endfunction

  function automatic table_t build_table();
    table_t entries;
    real pi;
    real angle;
    pi = 3.14159265358979323846;
    for (int index = 0; index < 256; index++) begin
      angle = 2.0 * pi * index / 256.0;
      entries[index] = {round_away(-16384.0 * $sin(angle)), round_away(16384.0 * $cos(angle))};
    end
    return entries;
  endfunction

  localparam table_t TABLE = build_table();

  assign cosine = TABLE[exponent][15:0];
  assign sine = TABLE[exponent][31:16];

endmodule
