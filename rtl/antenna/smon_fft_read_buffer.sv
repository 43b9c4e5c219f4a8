// Two-entry buffer that holds delay-line read words until the pipeline advances.
module smon_fft_read_buffer #(
  parameter int WIDTH = 42
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] read_word,
  input  logic             push,
  input  logic             push_second,   // push into the second entry
  input  logic             pop,
  input  logic             use_tail,      // buffer empty, head is the macro output
  output logic [WIDTH-1:0] head
);

  logic [WIDTH-1:0] first_entry;
  logic [WIDTH-1:0] second_entry;

  always_ff @(posedge clk) begin
    if (push && !push_second) begin
      first_entry <= read_word;
    end else if (pop) begin
      first_entry <= second_entry;
    end
    if (push && push_second) begin
      second_entry <= read_word;
    end
  end

  assign head = use_tail ? read_word : first_entry;

endmodule
