// APB side of the bridge to the main clock domain, and the interrupt output.
module smon_bridge_apb (
  input  logic        pclk,
  input  logic        preset_n,          // synchronized APB reset
  input  logic        main_reset_n,      // main reset as seen in pclk, asserted at once
  input  logic        scan_en,

  // APB
  input  logic [11:0] apb_paddr,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [31:0] apb_pwdata,
  input  logic [3:0]  apb_pstrb,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  // HANDSHAKE TO THE MAIN DOMAIN
  output logic        request,
  output logic        request_write,
  output logic [9:0]  request_address,
  output logic [31:0] request_wdata,
  output logic [3:0]  request_strobe,
  input  logic        acknowledge,       // main clock domain
  input  logic [31:0] response_rdata,    // held while acknowledge is high
  input  logic        response_error,

  // INTERRUPT
  input  logic        irq_level,         // main clock domain
  output logic        irq
);

  logic acknowledge_sync;
  logic irq_sync;
  logic start;
  logic pending;
  logic handshake_idle;
  logic complete;
  logic refuse;
  logic request_clk;
  logic response_clk;

  // The acknowledge synchronizer is cleared by the main reset alone, so after an APB
  // reset it still shows a handshake that has not returned to idle.
  smon_sync u_acknowledge_sync (
    .clk      (pclk),
    .rst_n    (main_reset_n),
    .async_in (acknowledge),
    .sync_out (acknowledge_sync)
  );

  // ACCESS CONTROL
  // PREADY is low during the APB reset, so an access that begins before the
  // reset has ended waits in its access phase and starts once it has.
  assign start = apb_psel && !pending && (!apb_penable || !apb_pready);
  assign handshake_idle = !request && !acknowledge_sync;
  assign complete = pending && request && acknowledge_sync;
  assign refuse = !main_reset_n && (start || pending);

  always_ff @(posedge pclk) begin
    if (!preset_n) begin
      request <= 1'b0;
      pending <= 1'b0;
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
    end else if (!main_reset_n) begin
      request <= 1'b0;
      pending <= 1'b0;
      if (refuse) begin
        apb_pready <= 1'b1;
        apb_pslverr <= 1'b1;
      end
    end else if (start) begin
      pending <= 1'b1;
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      if (handshake_idle) begin
        request <= 1'b1;
      end
    end else if (complete) begin
      request <= 1'b0;
      pending <= 1'b0;
      apb_pready <= 1'b1;
      apb_pslverr <= response_error;
    end else if (pending && handshake_idle) begin
      request <= 1'b1;
    end
  end

  // REQUEST FIELDS
  // Loaded when the access starts only, so they stay still while the request is up.
  smon_clock_gate u_request_gate (
    .clk         (pclk),
    .enable      (start),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    request_write <= apb_pwrite;
    request_address <= apb_paddr[11:2];
    request_wdata <= apb_pwdata;
    request_strobe <= apb_pstrb;
  end

  // READ DATA
  smon_clock_gate u_response_gate (
    .clk         (pclk),
    .enable      (!preset_n || complete || refuse),
    .test_enable (scan_en),
    .gated_clk   (response_clk)
  );

  always_ff @(posedge response_clk) begin
    if (!preset_n || !main_reset_n) begin
      apb_prdata <= 32'd0;
    end else begin
      apb_prdata <= response_rdata;
    end
  end

  // INTERRUPT
  smon_sync u_irq_sync (
    .clk      (pclk),
    .rst_n    (preset_n),
    .async_in (irq_level),
    .sync_out (irq_sync)
  );

  always_ff @(posedge pclk) begin
    if (!preset_n) begin
      irq <= 1'b0;
    end else begin
      irq <= irq_sync;
    end
  end

endmodule
