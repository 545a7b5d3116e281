// APB3 slave on pclk and its four-phase request/acknowledge handshake to the
// core registers. The pclk side holds the access, raises the request and
// answers when the acknowledge returns; the core side performs one command
// on each rising request that it has seen withdrawn before. A core reset is
// seen on the pclk side through a flag set asynchronously by rst_n, and ends
// any access with pslverr.
module cre_apb (
  // pclk side
  input  logic        pclk,
  input  logic        presetn,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  // core side
  input  logic        clk,
  input  logic        core_rst_n,
  output logic        command_valid,
  output logic        command_write,
  output logic [9:0]  command_address,
  output logic [31:0] command_wdata,
  input  logic [31:0] response_rdata,
  input  logic        response_error
);

  // Core reset as seen from pclk
  // The flag is set asynchronously by rst_n and released on pclk; it and the
  // core's own reset state then pass a synchronizer, so the pclk logic never
  // sees an asynchronous edge. Neither synchronizer is reset by presetn, so an
  // APB reset alone does not show the core as down.
  logic core_reset_released;
  logic core_released_pclk;
  logic core_running_pclk;
  logic core_down;

  cre_reset_sync u_core_reset_flag (
    .clk       (pclk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_reset_released)
  );

  cre_sync #(.WIDTH(2), .STAGES(2)) u_core_state_sync (
    .clk      (pclk),
    .rst_n    (1'b1),
    .data_in  ({core_reset_released, core_rst_n}),
    .data_out ({core_released_pclk, core_running_pclk})
  );

  assign core_down = !core_released_pclk | !core_running_pclk;

  // pclk side
  logic        pending;
  logic        request;
  logic        held_write;
  logic [9:0]  held_address;
  logic [31:0] held_wdata;
  logic        acknowledge;
  logic        acknowledge_pclk;
  logic [31:0] result_rdata;
  logic        result_error;
  logic        transfer_start;
  logic        active;
  logic        abort;
  logic        complete;
  logic        raise;

  cre_sync #(.WIDTH(1), .STAGES(2)) u_acknowledge_sync (
    .clk      (pclk),
    .rst_n    (1'b1),
    .data_in  (acknowledge),
    .data_out (acknowledge_pclk)
  );

  // Start of an access
  // An access is taken on psel alone, not only in its setup phase, because a
  // master may begin in the first cycle after presetn while the synchronized
  // reset still holds this side; it is then picked up in its access phase.
  // The cycle that answers (pready high) never starts another.
  assign transfer_start = apb_psel & !pending & !apb_pready;
  assign active = pending | transfer_start;
  assign abort = active & core_down;
  assign complete = pending & request & acknowledge_pclk & !core_down;
  assign raise = active & !request & !acknowledge_pclk & !core_down;

  always_ff @(posedge pclk) begin
    if (transfer_start) begin
      held_write <= apb_pwrite;
      held_address <= apb_paddr[11:2];
      held_wdata <= apb_pwdata;
    end
  end

  always_ff @(posedge pclk) begin
    if (!presetn) begin
      pending <= 1'b0;
      request <= 1'b0;
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= '0;
    end else begin
      pending <= active & !abort & !complete;
      request <= (request | raise) & !complete & !core_down;
      apb_pready <= abort | complete;
      apb_pslverr <= abort | (complete & result_error);
      apb_prdata <= complete ? result_rdata : '0;
    end
  end

  // Core side
  // request_last resets high, so a request still raised across a core reset
  // is not taken until it has been withdrawn.
  logic request_core;
  logic request_last;
  logic accept;

  cre_sync #(.WIDTH(1), .STAGES(2)) u_request_sync (
    .clk      (clk),
    .rst_n    (1'b1),
    .data_in  (request),
    .data_out (request_core)
  );

  assign accept = request_core & !request_last;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      request_last <= 1'b1;
      command_valid <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      request_last <= request_core;
      command_valid <= accept;
      acknowledge <= request_core & (acknowledge | command_valid);
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      command_write <= held_write;
      command_address <= held_address;
      command_wdata <= held_wdata;
    end
  end

  always_ff @(posedge clk) begin
    if (command_valid) begin
      result_rdata <= response_rdata;
      result_error <= response_error;
    end
  end

endmodule
