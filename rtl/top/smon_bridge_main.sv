// Main clock side of the APB bridge.
module smon_bridge_main (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // HANDSHAKE FROM THE APB SIDE
  input  logic        request,           // pclk domain
  input  logic        request_write,     // held while request is high
  input  logic [9:0]  request_address,
  input  logic [31:0] request_wdata,
  input  logic [3:0]  request_strobe,
  output logic        acknowledge,
  output logic [31:0] response_rdata,
  output logic        response_error,

  // REGISTER ACCESS
  output logic        access_valid,
  output logic        access_write,
  output logic [9:0]  access_address,
  output logic [31:0] access_wdata,
  output logic [3:0]  access_strobe,
  input  logic        access_done,
  input  logic [31:0] access_rdata,
  input  logic        access_error
);

  typedef enum logic [1:0] {
    WAIT_LOW,
    IDLE,
    BUSY,
    ACKNOWLEDGE
  } state_t;

  state_t state;
  logic   request_sync;
  logic   request_dropped;
  logic   accept;
  logic   access_clk;
  logic   response_clk;

  // The synchronizer resets to high, so a request that was up before a main reset
  // cannot pass for a new one: it has to be seen low first.
  smon_sync #(
    .RESET_VALUE (1'b1)
  ) u_request_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (request),
    .sync_out (request_sync)
  );

  assign accept = (state == IDLE) && request_sync;

  // HANDSHAKE
  // A request that drops before the access has finished was abandoned by an APB reset.
  // The access still completes once, and no acknowledge is raised for it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= WAIT_LOW;
      acknowledge <= 1'b0;
      access_valid <= 1'b0;
      request_dropped <= 1'b0;
    end else begin
      access_valid <= accept;
      case (state)
        WAIT_LOW: begin
          if (!request_sync) begin
            state <= IDLE;
          end
        end

        IDLE: begin
          if (request_sync) begin
            request_dropped <= 1'b0;
            state <= BUSY;
          end
        end

        BUSY: begin
          if (!request_sync) begin
            request_dropped <= 1'b1;
          end
          if (access_done) begin
            if (request_dropped || !request_sync) begin
              state <= IDLE;
            end else begin
              acknowledge <= 1'b1;
              state <= ACKNOWLEDGE;
            end
          end
        end

        ACKNOWLEDGE: begin
          if (!request_sync) begin
            acknowledge <= 1'b0;
            state <= IDLE;
          end
        end

        default: begin
          state <= WAIT_LOW;
        end
      endcase
    end
  end

  // ACCESS FIELDS
  smon_clock_gate u_access_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (access_clk)
  );

  always_ff @(posedge access_clk) begin
    access_write <= request_write;
    access_address <= request_address;
    access_wdata <= request_wdata;
    access_strobe <= request_strobe;
  end

  // RESPONSE
  smon_clock_gate u_response_gate (
    .clk         (clk),
    .enable      (access_done),
    .test_enable (scan_en),
    .gated_clk   (response_clk)
  );

  always_ff @(posedge response_clk) begin
    response_rdata <= access_rdata;
    response_error <= access_error;
  end

endmodule
