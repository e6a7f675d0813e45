module cgp_apb_bridge (
  input  logic        pclk,
  // presetn also feeds the response flops as data
  /* verilator lint_off SYNCASYNCNET */
  input  logic        presetn,
  /* verilator lint_on SYNCASYNCNET */
  input  logic [15:0] paddr,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,

  input  logic        clk,
  input  logic        rst_n,
  // kept for the unit interface, as no reset in this unit comes from logic
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        test_mode,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic        core_request,
  output logic        core_write,
  output logic [15:0] core_address,
  output logic [31:0] core_write_data,
  input  logic        core_done,
  input  logic [31:0] core_read_data,
  input  logic        core_error
);

  // pclk side

  // each side comes alive only after the other side reports through its held flag that
  // its toggle is cleared, and after the cleared toggle has passed this side's synchronizer.
  // a stale toggle is then never taken for a new transfer, at any clock ratio and after
  // any reset, however short
  logic        apb_alive;
  logic        req_held;
  logic        core_alive;
  logic        core_alive_pclk;
  logic        ack_held;
  logic        ack_held_pclk;
  logic        ack_toggle;
  logic        ack_sync;
  logic        ack_seen;
  logic        req_toggle;
  logic        waiting;
  logic        link_up;
  logic        launch;
  logic        answer;
  logic [31:0] response_data;
  logic        response_error;

  cgp_sync u_core_alive_sync (
    .clk      (pclk),
    .rst_n    (presetn),
    .async_in (core_alive),
    .sync_out (core_alive_pclk)
  );

  cgp_sync u_ack_held_sync (
    .clk      (pclk),
    .rst_n    (presetn),
    .async_in (ack_held),
    .sync_out (ack_held_pclk)
  );

  cgp_sync u_ack_sync (
    .clk      (pclk),
    .rst_n    (presetn),
    .async_in (ack_toggle),
    .sync_out (ack_sync)
  );

  // the third stage keeps a toggle cleared by a core reset from arriving before the reset itself
  always_ff @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      ack_seen  <= 1'b0;
      apb_alive <= 1'b0;
      req_held  <= 1'b0;
    end else begin
      ack_seen <= ack_sync;
      if (ack_held_pclk && !ack_sync && !ack_seen) begin
        apb_alive <= 1'b1;
      end
      req_held <= !core_alive_pclk;
    end
  end

  assign link_up = apb_alive && core_alive_pclk;

  assign launch = psel && !penable && link_up && !waiting && !pready;
  assign answer = waiting && (!core_alive_pclk || ack_seen == req_toggle);

  always_ff @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      req_toggle <= 1'b0;
      waiting    <= 1'b0;
    end else begin
      if (!core_alive_pclk) begin
        req_toggle <= 1'b0;
      end else if (launch) begin
        req_toggle <= !req_toggle;
      end

      if (launch) begin
        waiting <= 1'b1;
      end else if (answer) begin
        waiting <= 1'b0;
      end
    end
  end

  // the response flops take presetn as data rather than as a reset, to answer a transfer
  // made while the APB side is held in reset with an error in its own access phase
  always_ff @(posedge pclk) begin
    if (!presetn) begin
      pready  <= 1'b1;
      pslverr <= 1'b1;
      prdata  <= '0;
    end else if (pready) begin
      pready  <= 1'b0;
      pslverr <= 1'b0;
      prdata  <= '0;
    end else if (answer) begin
      pready  <= 1'b1;
      pslverr <= !core_alive_pclk || response_error;
      prdata  <= core_alive_pclk ? response_data : '0;
    end else if (psel && !waiting && !launch) begin
      pready  <= 1'b1;
      pslverr <= 1'b1;
    end
  end

  // transfer held while the request crosses
  always_ff @(posedge pclk) begin
    if (launch) begin
      core_address    <= paddr;
      core_write      <= pwrite;
      core_write_data <= pwdata;
    end
  end

  // clk side

  logic       apb_alive_clk;
  logic       req_held_clk;
  logic       req_sync;
  logic       req_seen;
  logic       dropped;
  logic       start;

  cgp_sync u_apb_alive_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (apb_alive),
    .sync_out (apb_alive_clk)
  );

  cgp_sync u_req_held_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (req_held),
    .sync_out (req_held_clk)
  );

  cgp_sync u_req_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (req_toggle),
    .sync_out (req_sync)
  );

  // the third stage keeps a toggle cleared by an APB reset from arriving before the reset itself
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req_seen   <= 1'b0;
      core_alive <= 1'b0;
      ack_held   <= 1'b0;
    end else begin
      req_seen <= req_sync;
      if (req_held_clk && !req_sync && !req_seen) begin
        core_alive <= 1'b1;
      end
      ack_held <= !apb_alive_clk;
    end
  end

  assign start = !core_request && core_alive && apb_alive_clk && req_seen != ack_toggle;

  // an access cut short by an APB reset still runs to its end in the core, to avoid a
  // table access left half done, and its response is dropped
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_request <= 1'b0;
      dropped      <= 1'b0;
      ack_toggle   <= 1'b0;
    end else begin
      if (start) begin
        core_request <= 1'b1;
      end else if (core_done) begin
        core_request <= 1'b0;
      end

      if (core_done) begin
        dropped <= 1'b0;
      end else if (core_request && !apb_alive_clk) begin
        dropped <= 1'b1;
      end

      if (!apb_alive_clk) begin
        ack_toggle <= 1'b0;
      end else if (core_done && !dropped) begin
        ack_toggle <= !ack_toggle;
      end
    end
  end

  // response held while the acknowledge crosses
  always_ff @(posedge clk) begin
    if (core_done && !dropped) begin
      response_data  <= core_read_data;
      response_error <= core_error;
    end
  end

endmodule
