// APB slave that hands each access to the core through a toggle handshake.
module rbf_apb (
  input  logic        apb_clk,
  input  logic        apb_rst,
  input  logic        apb_psel,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        apb_penable,      // the access starts in its setup phase
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic        request_toggle,
  output logic        request_write,
  output logic [11:0] request_address,
  output logic [31:0] request_data,
  input  logic        acknowledge_toggle,
  input  logic [31:0] response_data,
  input  logic        response_error
);

  // ACKNOWLEDGE SYNCHRONIZER

  // The synchronizer has no reset: a cleared copy would look like a returned
  // acknowledge and start an access while the previous one is still in the core.
  logic acknowledge_sync;

  rbf_sync #(
    .STAGES      (2),
    .RESET_VALUE (1'b0)
  ) u_acknowledge_sync (
    .clk      (apb_clk),
    .reset    (1'b0),
    .async_in (acknowledge_toggle),
    .sync_out (acknowledge_sync)
  );

  // ACCESS CONTROL
  logic waiting;
  logic idle;
  logic start;
  logic finish;

  assign idle   = (acknowledge_sync == request_toggle);
  assign start  = apb_psel && !waiting && !apb_pready && idle;
  assign finish = waiting && idle;

  always_ff @(posedge apb_clk) begin
    if (apb_rst) begin
      waiting    <= 1'b0;
      apb_pready <= 1'b0;
    end else begin
      apb_pready <= finish;
      if (start) begin
        waiting <= 1'b1;
      end else if (finish) begin
        waiting <= 1'b0;
      end
    end
  end

  // REQUEST TOGGLE

  // Neither reset touches the toggle, so an access in flight across an APB
  // reset is still answered and no access is invented.
  always_ff @(posedge apb_clk) begin
    if (start) begin
      request_toggle <= !request_toggle;
    end
  end

  // HELD REQUEST
  always_ff @(posedge apb_clk) begin
    if (start) begin
      request_write   <= apb_pwrite;
      request_address <= apb_paddr;
      request_data    <= apb_pwdata;
    end
  end

  // RESPONSE
  always_ff @(posedge apb_clk) begin
    if (apb_rst) begin
      apb_pslverr <= 1'b0;
    end else if (finish) begin
      apb_pslverr <= response_error;
    end else begin
      apb_pslverr <= 1'b0;
    end
  end

  always_ff @(posedge apb_clk) begin
    if (finish) begin
      apb_prdata <= response_data;
    end
  end

endmodule
