// APB3 slave that hands each access to the core clock domain by a four-phase handshake.
module cep_apb_bridge (
  input  logic        clk_apb,
  input  logic        apb_rst_n,
  input  logic        clk_core,
  input  logic        core_rst_n,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic        reg_read,
  output logic        reg_write,
  output logic [9:0]  reg_address,
  output logic [31:0] reg_write_data,
  input  logic [31:0] reg_read_data,
  input  logic        reg_error,
  output logic        core_request     // synchronized request, ahead of the access cycle
);

  localparam int READY_DELAY = 7;

  logic        request;
  logic        acknowledge;
  logic        core_ready;
  logic        request_core;
  logic        acknowledge_apb;
  logic        core_ready_apb;
  logic        bridge_run;
  logic [1:0]  settle_q;
  logic        settled;
  logic        launch;
  logic        finish;
  logic        abort;
  logic [9:0]  held_address;
  logic        held_write;
  logic [31:0] held_write_data;
  logic [31:0] held_read_data;
  logic        held_error;
  logic        armed;
  logic        access_q;
  logic        capture;
  logic        write_q;
  logic [2:0]  ready_count;
  logic        prdata_load;

  // CROSSINGS
  cep_sync u_request_sync (
    .clk   (clk_core),
    .rst_n (core_rst_n),
    .d     (request),
    .q     (request_core)
  );

  // The core half sees the APB reset on both edges through this copy and clears itself
  // synchronously, so a register write is never cut in the middle.
  cep_sync u_bridge_reset_sync (
    .clk   (clk_core),
    .rst_n (core_rst_n),
    .d     (apb_rst_n),
    .q     (bridge_run)
  );

  cep_sync u_acknowledge_sync (
    .clk   (clk_apb),
    .rst_n (apb_rst_n),
    .d     (acknowledge),
    .q     (acknowledge_apb)
  );

  cep_sync u_ready_sync (
    .clk   (clk_apb),
    .rst_n (apb_rst_n),
    .d     (core_ready),
    .q     (core_ready_apb)
  );

  // APB HALF

  // Penable is not needed, because pready always follows a cycle with psel high and so
  // falls in the access phase.
  logic unused_inputs;
  assign unused_inputs = ^{apb_penable, apb_paddr[1:0]};

  // settle
  // The two synchronizers above start from their reset value, so decisions wait until
  // they carry the core's real state.
  always_ff @(posedge clk_apb or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      settle_q <= '0;
    end else if (!settle_q[1]) begin
      settle_q <= {settle_q[0], 1'b1};
    end
  end

  assign settled = settle_q[1];

  // handshake
  assign launch = apb_psel && settled && !request && !apb_pready && core_ready_apb && !acknowledge_apb;
  assign abort = !core_ready_apb && (request || (apb_psel && settled && !apb_pready));
  assign finish = request && core_ready_apb && acknowledge_apb;

  always_ff @(posedge clk_apb or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      request     <= 1'b0;
      apb_pready  <= 1'b0;
      apb_pslverr <= 1'b0;
    end else if (apb_pready) begin
      apb_pready  <= 1'b0;
      apb_pslverr <= 1'b0;
    end else if (abort) begin
      request     <= 1'b0;
      apb_pready  <= 1'b1;
      apb_pslverr <= 1'b1;
    end else if (finish) begin
      request     <= 1'b0;
      apb_pready  <= 1'b1;
      apb_pslverr <= held_error;
    end else if (launch) begin
      request     <= 1'b1;
    end
  end

  // held access
  // No reset: the core half may still be sampling these after an APB reset.
  always_ff @(posedge clk_apb) begin
    if (launch) begin
      held_address    <= apb_paddr[11:2];
      held_write      <= apb_pwrite;
      held_write_data <= apb_pwdata;
    end
  end

  // read data
  assign prdata_load = apb_pready || abort || finish;

  always_ff @(posedge clk_apb or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      apb_prdata <= '0;
    end else if (prdata_load) begin
      apb_prdata <= (apb_pready || abort) ? '0 : held_read_data;
    end
  end

  // CORE HALF

  // ready flag
  // Raised eight cycles after the core reset is released, and low at least that long, so the
  // APB side always sees a core reset and rejects accesses during and just after it.
  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      ready_count <= '0;
      core_ready  <= 1'b0;
    end else if (!core_ready) begin
      ready_count <= ready_count + 3'd1;
      core_ready  <= (ready_count == 3'(READY_DELAY));
    end
  end

  // handshake
  // A request is taken only after it has been seen low since the last reset or clear, so a
  // request left over from before a core reset is never performed. The synchronizer leaves
  // reset showing low, so that look only counts once the ready flag is up.
  assign capture = bridge_run && armed && request_core && !access_q && !acknowledge;

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      armed       <= 1'b0;
      access_q  <= 1'b0;
      acknowledge <= 1'b0;
    end else if (!bridge_run) begin
      armed       <= 1'b0;
      access_q  <= 1'b0;
      acknowledge <= 1'b0;
    end else if (access_q) begin
      access_q  <= 1'b0;
      acknowledge <= 1'b1;
    end else if (acknowledge) begin
      acknowledge <= request_core;
    end else if (!request_core) begin
      armed       <= core_ready;
    end else if (armed) begin
      access_q  <= 1'b1;
    end
  end

  // access copy
  always_ff @(posedge clk_core) begin
    if (capture) begin
      reg_address    <= held_address;
      write_q        <= held_write;
      reg_write_data <= held_write_data;
    end
  end

  assign core_request = request_core;
  assign reg_read = access_q && !write_q;
  assign reg_write = access_q && write_q;

  // held answer
  // No reset: the APB side may still be sampling these after a core reset.
  always_ff @(posedge clk_core) begin
    if (access_q) begin
      held_read_data <= write_q ? '0 : reg_read_data;
      held_error     <= reg_error;
    end
  end

endmodule
