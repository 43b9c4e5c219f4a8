// Bookkeeping of the delay-line read words in flight and held, shared by the three macro stages.
module smon_fft_read_control (
  input  logic clk,
  input  logic rst_n,
  input  logic advance,
  output logic read_sent,       // a read was requested in the previous cycle
  output logic push,
  output logic push_second,
  output logic pop,
  output logic use_tail
);

  logic read_landing;        // a read word replaces the macro output at the next edge
  logic [1:0] fill;          // advances since reset, up to the read lead of 3
  logic [1:0] count;         // words held in the buffer
  logic [1:0] next_count;
  logic empty;               // count is zero, kept as a register for its fanout
  logic tail_live;           // the macro output holds a word not yet used or buffered
  logic consume;
  logic tail_taken;

  // Every advance requests one read and, once three reads lead, uses one
  // word. The newest word stays on the macro output until it is used or the
  // next word is about to replace it, so two entries cover three words.
  assign consume = advance && (fill == 2'd3);
  assign use_tail = empty;
  assign pop = consume && !use_tail;
  assign tail_taken = consume && use_tail;
  assign push = read_landing && tail_live && !tail_taken;
  assign push_second = (count == 2'd2) || (count == 2'd1 && !pop);
  assign next_count = count + {1'b0, push} - {1'b0, pop};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_sent <= 1'b0;
      read_landing <= 1'b0;
      fill <= 2'd0;
      count <= 2'd0;
      empty <= 1'b1;
      tail_live <= 1'b0;
    end else begin
      read_sent <= advance;
      read_landing <= read_sent;
      if (advance && fill != 2'd3) begin
        fill <= fill + 2'd1;
      end
      count <= next_count;
      empty <= (next_count == 2'd0);
      tail_live <= read_landing || (tail_live && !tail_taken);
    end
  end

  // CHECKS
`ifndef SYNTHESIS
  // Checks start once reset has acted, because registers start at random.
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checks_armed <= 1'b1;
    end
  end

  assert property (@(posedge clk) disable iff (!checks_armed || !rst_n) consume |-> (tail_live || count != 2'd0))
    else $error("FFT read buffer empty at an advance");
  assert property (@(posedge clk) disable iff (!checks_armed || !rst_n) push |-> !(count == 2'd2 && !pop))
    else $error("FFT read buffer overflow");
`endif

endmodule
