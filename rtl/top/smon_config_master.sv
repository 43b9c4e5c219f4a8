// Configuration bus master: partition register writes with completion tracking.
module smon_config_master (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // OPERATIONS
  input  logic        start_control,
  input  logic        start_coefficient,
  input  logic        start_mask,
  input  logic [31:0] control_word,
  input  logic [31:0] coef_lo,
  input  logic [31:0] coef_hi,
  input  logic [31:0] mask_data,
  input  logic [15:0] operand,           // word index, and the antenna mask of a mask write
  output logic        finished,

  // FRAME SYNC
  input  logic        sync_request,
  input  logic [31:0] sync_number,

  // BUS ALONG THE SPINE
  output logic        cfg_valid,
  output logic [7:0]  cfg_select,
  output logic [2:0]  cfg_addr,
  output logic [31:0] cfg_data,
  input  logic [7:0]  cfg_done
);

  localparam logic [2:0] CONTROL = 3'd0;
  localparam logic [2:0] COEF_LO = 3'd1;
  localparam logic [2:0] COEF_HI = 3'd2;
  localparam logic [2:0] COEF_WRITE = 3'd3;
  localparam logic [2:0] MASK_DATA = 3'd4;
  localparam logic [2:0] MASK_WRITE = 3'd5;
  localparam logic [2:0] FRAME_SYNC = 3'd6;

  typedef enum logic [1:0] {
    IDLE,
    SEND,
    WAIT
  } state_t;

  state_t      state;
  logic [2:0]  step;
  logic [7:0]  select;
  logic [7:0]  held_index;
  logic [7:0]  outstanding;
  logic [7:0]  still_outstanding;
  logic        last_step;
  logic [31:0] step_data;
  logic        bus_clk;
  logic        operand_clk;

  assign still_outstanding = outstanding & ~cfg_done;
  assign last_step = (step == CONTROL) || (step == COEF_WRITE) || (step == MASK_WRITE);

  always_comb begin
    case (step)
      CONTROL: step_data = control_word;
      COEF_LO: step_data = coef_lo;
      COEF_HI: step_data = coef_hi;
      COEF_WRITE: step_data = {24'd0, held_index};
      MASK_DATA: step_data = mask_data;
      MASK_WRITE: step_data = {25'd0, held_index[6:0]};
      default: step_data = 32'd0;
    endcase
  end

  // SEQUENCE
  // Each write waits for the done pulse of every partition that it selects before the next goes out.
  // FRAME_SYNC goes to every partition in the cycle that it is asked for, and a write due in
  // that cycle waits one more. It has no done pulse, and the partitions have taken the fields
  // of any earlier write by then.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      step <= CONTROL;
      select <= 8'd0;
      outstanding <= 8'd0;
      cfg_valid <= 1'b0;
      finished <= 1'b0;
    end else begin
      cfg_valid <= sync_request || (state == SEND);
      finished <= 1'b0;

      case (state)
        IDLE: begin
          if (start_control) begin
            step <= CONTROL;
            select <= 8'hFF;
            state <= SEND;
          end else if (start_coefficient) begin
            step <= COEF_LO;
            select <= 8'hFF;
            state <= SEND;
          end else if (start_mask) begin
            step <= MASK_DATA;
            select <= operand[15:8];
            if (operand[15:8] == 8'd0) begin
              finished <= 1'b1;
            end else begin
              state <= SEND;
            end
          end
        end

        SEND: begin
          if (!sync_request) begin
            outstanding <= select;
            state <= WAIT;
          end
        end

        WAIT: begin
          outstanding <= still_outstanding;
          if (still_outstanding == 8'd0) begin
            if (last_step) begin
              finished <= 1'b1;
              state <= IDLE;
            end else begin
              step <= step + 3'd1;
              state <= SEND;
            end
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // HELD FIELDS
  smon_clock_gate u_operand_gate (
    .clk         (clk),
    .enable      ((state == IDLE) && (start_coefficient || start_mask)),
    .test_enable (scan_en),
    .gated_clk   (operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    held_index <= operand[7:0];
  end

  smon_clock_gate u_bus_gate (
    .clk         (clk),
    .enable      ((state == SEND) || sync_request),
    .test_enable (scan_en),
    .gated_clk   (bus_clk)
  );

  always_ff @(posedge bus_clk) begin
    if (sync_request) begin
      cfg_select <= 8'hFF;
      cfg_addr <= FRAME_SYNC;
      cfg_data <= sync_number;
    end else begin
      cfg_select <= select;
      cfg_addr <= step;
      cfg_data <= step_data;
    end
  end

endmodule
