// Unit testbench of the window against the reference model's window fold.
`timescale 1ns / 1ps

module tb_window;

  import smon_model_pkg::*;

  localparam int FRAMES = 44;
  localparam int MAX_ITEMS = 16384;

  // DUT
  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        scan_en = 1'b0;
  logic        in_valid = 1'b0;
  logic [7:0]  in_slot = '0;
  logic [7:0]  in_seq = '0;
  logic [2:0]  in_tag = '0;
  logic [11:0] in_i = '0;
  logic [11:0] in_q = '0;
  logic        coef_write_req = 1'b0;
  logic [7:0]  coef_write_addr = '0;
  logic [63:0] coef_write_data = '0;
  logic        coef_write_done;
  logic        win_valid;
  logic [7:0]  win_slot;
  logic [7:0]  win_seq;
  logic [2:0]  win_tag;
  logic [19:0] win_i;
  logic [19:0] win_q;

  smon_window dut (.*);

  always #0.5 clk = ~clk;

  // RANDOM NUMBERS
  longint unsigned random_state = 64'h2545_F491_4F6C_DD1D;

  function automatic int unsigned next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[47:16];
  endfunction

  function automatic int chance(int percent);
    return (next_random() % 100) < percent;
  endfunction

  function automatic logic [11:0] random_sample();
    case (next_random() % 8)
      0:       return 12'h800;
      1:       return 12'h7FF;
      default: return 12'(next_random());
    endcase
  endfunction

  function automatic logic [63:0] random_coefficient_word();
    logic [63:0] word;

    for (int lane = 0; lane < 4; lane++) begin
      case (next_random() % 6)
        0:       word[16 * lane +: 16] = 16'h8000;
        1:       word[16 * lane +: 16] = 16'h7FFF;
        default: word[16 * lane +: 16] = 16'(next_random());
      endcase
    end
    return word;
  endfunction

  // COEFFICIENT WRITER
  // Stands in for the control unit: the request is held until the done pulse
  // and falls in the cycle after it.
  logic [63:0] coefficient[256];
  logic [7:0]  write_queue_addr[$];
  logic [63:0] write_queue_data[$];
  int          writes_done = 0;

  // INPUT RECORD
  longint      frame_i[FRAMES + 8][256];
  longint      frame_q[FRAMES + 8][256];
  logic [63:0] frame_coefficient[FRAMES + 8][256];
  int          frame_length[FRAMES + 8];
  int          frames_started = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      coef_write_req <= 1'b0;
    end else if (coef_write_done) begin
      coefficient[coef_write_addr] = coef_write_data;
      writes_done++;
      coef_write_req <= 1'b0;
    end else if (!coef_write_req && write_queue_addr.size() != 0) begin
      coef_write_req  <= 1'b1;
      coef_write_addr <= write_queue_addr.pop_front();
      coef_write_data <= write_queue_data.pop_front();
    end

    if (rst_n && in_valid) begin
      if (in_slot == 8'd0) begin
        frames_started++;
      end
      frame_i[frames_started - 1][in_slot] = longint'($signed(in_i));
      frame_q[frames_started - 1][in_slot] = longint'($signed(in_q));
      frame_coefficient[frames_started - 1][in_slot] = coefficient[in_slot];
      frame_length[frames_started - 1] = int'(in_slot) + 1;
    end
  end

  // OUTPUT RECORD
  int          items = 0;
  logic [7:0]  item_slot[MAX_ITEMS];
  logic [7:0]  item_seq[MAX_ITEMS];
  logic [2:0]  item_tag[MAX_ITEMS];
  longint      item_i[MAX_ITEMS];
  longint      item_q[MAX_ITEMS];

  always @(posedge clk) begin
    if (rst_n && win_valid && items < MAX_ITEMS) begin
      item_slot[items] = win_slot;
      item_seq[items]  = win_seq;
      item_tag[items]  = win_tag;
      item_i[items]    = longint'($signed(win_i));
      item_q[items]    = longint'($signed(win_q));
      items++;
    end
  end

  // STIMULUS
  // Frames cut short by a misplaced frame start, by frame index
  int cut_length[int] = '{12: 77, 18: 1, 19: 2, 20: 200, 26: 254, 27: 3, 33: 130, 34: 130};

  // Inputs change on the falling edge. A change at the rising edge from an
  // initial block reaches the gated clock domains in Verilator after the edge.
  task automatic send_sample(input int slot, input int seq, input int gap_percent);
    while (chance(gap_percent)) begin
      in_valid = 1'b0;
      @(negedge clk);
    end
    in_valid = 1'b1;
    in_slot  = 8'(slot);
    in_seq   = 8'(seq);
    in_tag   = 3'(seq + 3);
    in_i     = random_sample();
    in_q     = random_sample();
    @(negedge clk);
  endtask

  task automatic send_frames();
    int length;
    int gap_percent;

    for (int f = 0; f < FRAMES; f++) begin
      length = cut_length.exists(f) ? cut_length[f] : 256;
      case (f % 4)
        0:       gap_percent = 0;
        1:       gap_percent = 12;
        2:       gap_percent = 50;
        default: gap_percent = 5;
      endcase
      if (f % 5 == 3) begin
        write_queue_addr.push_back(8'(next_random()));
        write_queue_data.push_back(random_coefficient_word());
      end
      for (int n = 0; n < length; n++) begin
        send_sample(n, f + 1, gap_percent);
        if (f == 7 && n == 100) begin
          in_valid = 1'b0;
          repeat (40) @(negedge clk);
        end
      end
    end
    in_valid = 1'b0;
  endtask

  // CHECK
  // The expected output follows the frame guard's rule: frames leave whole,
  // a cut frame is completed with zero slots in the cycles of the items that
  // follow, and output resumes at the next slot 0 after that.
  localparam int PIPELINE_ITEMS = 6;    // items held inside the window

  int errors = 0;

  function automatic bit history_exact(int frame, int n);
    if (frame < 3) begin
      return 1'b0;
    end
    if (n < 2 && frame > 0 && frame_length[frame - 1] < 256) begin
      return 1'b0;
    end
    for (int g = frame - 3; g < frame; g++) begin
      if (frame_length[g] <= (n | 1)) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic void compare_frames();
    longint x[4][256];
    longint y_i[FRAMES][256];
    longint y_q[FRAMES][256];
    int     expected;
    int     fill_frame;
    int     state;                      // 0 pass, 1 fill, 2 drop
    int     item;
    int     input_items;
    int     exact_items;
    int     fill_items;
    int     out_frame;
    int     out_slot;
    bit     out_fill;

    // reference values of every slot, for the frames whose history is known
    for (int f = 3; f < frames_started; f++) begin
      for (int lane = 0; lane < 3; lane++) begin
        for (int n = 0; n < 256; n++) begin
          x[lane][n] = frame_i[f - 3 + lane][n];
        end
      end
      for (int n = 0; n < 256; n++) begin
        x[3][n] = frame_i[f][n];
      end
      window_fold(x[0], x[1], x[2], x[3], frame_coefficient[f], y_i[f]);
      for (int lane = 0; lane < 3; lane++) begin
        for (int n = 0; n < 256; n++) begin
          x[lane][n] = frame_q[f - 3 + lane][n];
        end
      end
      for (int n = 0; n < 256; n++) begin
        x[3][n] = frame_q[f][n];
      end
      window_fold(x[0], x[1], x[2], x[3], frame_coefficient[f], y_q[f]);
    end

    input_items = 0;
    for (int f = 0; f < frames_started; f++) begin
      input_items += frame_length[f];
    end
    input_items -= PIPELINE_ITEMS;

    state = 2;
    expected = 0;
    fill_frame = 0;
    item = 0;
    exact_items = 0;
    fill_items = 0;
    for (int f = 0; f < frames_started; f++) begin
      for (int n = 0; n < frame_length[f]; n++) begin
        if (input_items == 0) begin
          break;
        end
        input_items--;

        // guard rule
        out_fill = 1'b0;
        out_frame = -1;
        if ((state == 0 && n == expected) || (state == 2 && n == 0 && (f == 0 || frame_length[f - 1] == 256))) begin
          out_frame = f;
          out_slot = n;
          fill_frame = f;
          expected = n + 1;
          state = (n == 255) ? 2 : 0;
        end else if (state != 2) begin
          out_frame = fill_frame;
          out_slot = expected;
          out_fill = 1'b1;
          state = (expected == 255) ? 2 : 1;
          expected++;
        end
        if (out_frame < 0) begin
          continue;
        end

        // against the output
        if (item >= items) begin
          errors++;
          $display("ERROR output ends before frame %0d slot %0d", out_frame + 1, out_slot);
          return;
        end
        if (item_slot[item] != 8'(out_slot) || item_seq[item] != 8'(out_frame + 1)
            || item_tag[item] != 3'(out_frame + 4)) begin
          errors++;
          $display("ERROR item %0d: slot %0d seq %0d tag %0d, expected slot %0d seq %0d tag %0d", item,
                   item_slot[item], item_seq[item], item_tag[item], out_slot, out_frame + 1, 3'(out_frame + 4));
          return;
        end
        if (out_fill) begin
          fill_items++;
          if (item_i[item] != 0 || item_q[item] != 0) begin
            errors++;
            $display("ERROR frame %0d slot %0d: fill slot not zero", out_frame + 1, out_slot);
          end
        end else if (history_exact(out_frame, out_slot)) begin
          exact_items++;
          if (item_i[item] != y_i[out_frame][out_slot] || item_q[item] != y_q[out_frame][out_slot]) begin
            errors++;
            if (errors < 20) begin
              $display("ERROR frame %0d slot %0d: got %0d %0d, expected %0d %0d", out_frame + 1,
                       out_slot, item_i[item], item_q[item], y_i[out_frame][out_slot],
                       y_q[out_frame][out_slot]);
            end
          end
        end
        item++;
      end
    end

    if (item != items) begin
      errors++;
      $display("ERROR %0d items out, expected %0d", items, item);
    end
    if (exact_items < 20 * 256) begin
      errors++;
      $display("ERROR only %0d items checked exactly", exact_items);
    end
    $display("window: %0d items out, %0d checked exactly, %0d fill items, %0d coefficient writes",
             items, exact_items, fill_items, writes_done);
  endfunction

  initial begin
    repeat (5) @(negedge clk);
    rst_n = 1'b1;

    for (int n = 0; n < 256; n++) begin
      write_queue_addr.push_back(8'(n));
      write_queue_data.push_back(random_coefficient_word());
    end
    wait (write_queue_addr.size() == 0 && writes_done == 256);
    repeat (4) @(negedge clk);

    send_frames();
    repeat (20) @(negedge clk);

    compare_frames();
    if (range_errors != 0) begin
      errors++;
    end
    if (write_queue_addr.size() != 0 || coef_write_req) begin
      errors++;
      $display("ERROR coefficient writes left over");
    end
    if (errors == 0) begin
      $display("PASS tb_window");
    end else begin
      $display("FAIL tb_window: %0d errors", errors);
      $fatal(1);
    end
    $finish;
  end

  initial begin
    #200000;
    $display("FAIL tb_window: timeout");
    $fatal(1);
  end

endmodule
