// Mutant 7: partition 0's ring node beside a copy with the mutant
module ring_clear_sync_miter (
  input logic        step_clock,
  input logic        ring_long,
  input logic        ring_rst_n,
  input logic        core_rst_n,
  input logic        core_ready,
  input logic [7:0]  ring_in_data,
  input logic        ring_in_valid,
  input logic        ring_in_start,
  input logic        core_resp_valid,
  input logic        core_resp_error,
  input logic [31:0] core_resp_rdata
);

  // Clocks
  // One step is half a core cycle. A ring edge falls between two core edges
  // and comes 8 or 9 core edges after the one before, as 10 ns against
  // 1.1448 ns gives. prove.py turns the step registers into flops of the
  // solver's own clock, so step_clock itself is never read.
  logic       step_core_clk;
  logic [4:0] step_ring_count;
  logic       step_started = 1'b0;
  logic       core_clk;
  logic       ring_clk;

  always_ff @(posedge step_clock) begin
    step_started <= 1'b1;
    step_core_clk <= ~step_core_clk;
    if (step_ring_count == 5'd17 || step_ring_count == 5'd15 && !ring_long) begin
      step_ring_count <= 5'd0;
    end else begin
      step_ring_count <= step_ring_count + 5'd1;
    end
  end

  assign core_clk = step_core_clk;
  assign ring_clk = (step_ring_count < 5'd8);

  always_comb begin
    assume (step_ring_count <= 5'd17);
    assume (step_core_clk == step_ring_count[0]);
  end

  // Both nodes
  logic [7:0]  real_ring_out_data;
  logic        real_ring_out_valid;
  logic        real_ring_out_start;
  logic        real_core_req_valid;
  logic        real_core_req_write;
  logic [15:0] real_core_req_address;
  logic [31:0] real_core_req_wdata;
  logic [7:0]  mutant_ring_out_data;
  logic        mutant_ring_out_valid;
  logic        mutant_ring_out_start;
  logic        mutant_core_req_valid;
  logic        mutant_core_req_write;
  logic [15:0] mutant_core_req_address;
  logic [31:0] mutant_core_req_wdata;

  fgdmx_ring_node #(.NODE_ID(32'h46470200)) u_real (
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .core_ready(core_ready),
    .ring_in_data(ring_in_data),
    .ring_in_valid(ring_in_valid),
    .ring_in_start(ring_in_start),
    .ring_out_data(real_ring_out_data),
    .ring_out_valid(real_ring_out_valid),
    .ring_out_start(real_ring_out_start),
    .core_req_valid(real_core_req_valid),
    .core_req_write(real_core_req_write),
    .core_req_address(real_core_req_address),
    .core_req_wdata(real_core_req_wdata),
    .core_resp_valid(core_resp_valid),
    .core_resp_error(core_resp_error),
    .core_resp_rdata(core_resp_rdata)
  );

  mutant_fgdmx_ring_node #(.NODE_ID(32'h46470200), .MUTANT_7(1'b1)) u_mutant (
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .core_ready(core_ready),
    .ring_in_data(ring_in_data),
    .ring_in_valid(ring_in_valid),
    .ring_in_start(ring_in_start),
    .ring_out_data(mutant_ring_out_data),
    .ring_out_valid(mutant_ring_out_valid),
    .ring_out_start(mutant_ring_out_start),
    .core_req_valid(mutant_core_req_valid),
    .core_req_write(mutant_core_req_write),
    .core_req_address(mutant_core_req_address),
    .core_req_wdata(mutant_core_req_wdata),
    .core_resp_valid(core_resp_valid),
    .core_resp_error(core_resp_error),
    .core_resp_rdata(core_resp_rdata)
  );

  // Core edges since the core reset
  // The partition keeps core_ready low under its reset and for the 2,048
  // cycles of the sweep after it, from a synchronizer of the same pin. We
  // assume only the first 128 of those cycles.
  localparam int READY_DELAY = 128;
  localparam int SETTLE = 96;
  logic [7:0] since_release;

  always_ff @(posedge core_clk) begin
    if (u_real.core_reset) begin
      since_release <= '0;
    end else if (since_release != 8'hff) begin
      since_release <= since_release + 8'd1;
    end
  end

  always_comb begin
    if (since_release < READY_DELAY) assume (!core_ready);
  end

  // Reset exchange
  logic exchange_apart;
  logic other_apart;

  assign exchange_apart =
    u_real.ring_clear_request != u_mutant.ring_clear_request ||
    u_real.core_clear_done != u_mutant.core_clear_done ||
    u_real.u_core_clear_done_sync.stage1 != u_mutant.u_core_clear_done_sync.stage1 ||
    u_real.u_core_clear_done_sync.stage2 != u_mutant.u_core_clear_done_sync.stage2 ||
    u_real.u_ring_clear_request_sync.stage1 != u_mutant.u_ring_clear_request_sync.stage1 ||
    u_real.u_ring_clear_request_sync.stage2 != u_mutant.u_ring_clear_request_sync.stage2;

  assign other_apart =
    u_real.u_ring_reset.stage1 != u_mutant.u_ring_reset.stage1 ||
    u_real.u_ring_reset.stage2 != u_mutant.u_ring_reset.stage2 ||
    u_real.u_core_reset.stage1 != u_mutant.u_core_reset.stage1 ||
    u_real.u_core_reset.stage2 != u_mutant.u_core_reset.stage2 ||
    u_real.u_core_clear_request_sync.stage1 != u_mutant.u_core_clear_request_sync.stage1 ||
    u_real.u_core_clear_request_sync.stage2 != u_mutant.u_core_clear_request_sync.stage2 ||
    u_real.u_ring_clear_done_sync.stage1 != u_mutant.u_ring_clear_done_sync.stage1 ||
    u_real.u_ring_clear_done_sync.stage2 != u_mutant.u_ring_clear_done_sync.stage2 ||
    u_real.ring_clear_done != u_mutant.ring_clear_done ||
    u_real.core_clear_request != u_mutant.core_clear_request;

  // Holds at the last edge of each domain
  logic ring_held_real;
  logic ring_held_mutant;
  logic core_held_real;
  logic core_held_mutant;
  logic ring_hold_apart;
  logic core_hold_apart;

  always_ff @(posedge ring_clk) begin
    ring_held_real <= u_real.ring_hold;
    ring_held_mutant <= u_mutant.ring_hold;
  end

  always_ff @(posedge core_clk) begin
    core_held_real <= u_real.core_hold;
    core_held_mutant <= u_mutant.core_hold;
  end

  assign ring_hold_apart = u_real.ring_hold != u_mutant.ring_hold;
  assign core_hold_apart = u_real.core_hold != u_mutant.core_hold;

  // Whatever the rest of the node holds
  logic node_apart;
  logic outputs_apart;

  assign node_apart =
    u_real.rx_count != u_mutant.rx_count ||
    u_real.rx_open != u_mutant.rx_open ||
    u_real.rx_done != u_mutant.rx_done ||
    u_real.rx_packet != u_mutant.rx_packet ||
    u_real.held_packet != u_mutant.held_packet ||
    u_real.held_valid != u_mutant.held_valid ||
    u_real.response_ready != u_mutant.response_ready ||
    u_real.response_write != u_mutant.response_write ||
    u_real.response_status != u_mutant.response_status ||
    u_real.response_address != u_mutant.response_address ||
    u_real.response_data != u_mutant.response_data ||
    u_real.tx_count != u_mutant.tx_count ||
    u_real.tx_packet != u_mutant.tx_packet ||
    u_real.ring_out_data != u_mutant.ring_out_data ||
    u_real.ring_out_valid != u_mutant.ring_out_valid ||
    u_real.ring_out_start != u_mutant.ring_out_start ||
    u_real.u_ack_sync.stage1 != u_mutant.u_ack_sync.stage1 ||
    u_real.u_ack_sync.stage2 != u_mutant.u_ack_sync.stage2 ||
    u_real.u_core_ok_sync.stage1 != u_mutant.u_core_ok_sync.stage1 ||
    u_real.u_core_ok_sync.stage2 != u_mutant.u_core_ok_sync.stage2 ||
    u_real.request_toggle != u_mutant.request_toggle ||
    u_real.ack_seen != u_mutant.ack_seen ||
    u_real.waiting != u_mutant.waiting ||
    u_real.u_request_sync.stage1 != u_mutant.u_request_sync.stage1 ||
    u_real.u_request_sync.stage2 != u_mutant.u_request_sync.stage2 ||
    u_real.request_seen != u_mutant.request_seen ||
    u_real.core_active != u_mutant.core_active ||
    u_real.core_ok != u_mutant.core_ok ||
    u_real.ack_toggle != u_mutant.ack_toggle ||
    u_real.response_error_core != u_mutant.response_error_core ||
    u_real.response_data_core != u_mutant.response_data_core;

  assign outputs_apart =
    real_ring_out_data != mutant_ring_out_data ||
    real_ring_out_valid != mutant_ring_out_valid ||
    real_ring_out_start != mutant_ring_out_start ||
    real_core_req_valid != mutant_core_req_valid ||
    real_core_req_write != mutant_core_req_write ||
    real_core_req_address != mutant_core_req_address ||
    real_core_req_wdata != mutant_core_req_wdata;

  // Both copies power up alike. The settling proof reads only the exchange
  // and core_ok, which keeps the rest of the node out of its model.
  always_comb begin
    if (!step_started) begin
      assume (!exchange_apart && !other_apart);
      assume (ring_held_real == ring_held_mutant && core_held_real == core_held_mutant);
      assume (u_real.core_ok == u_mutant.core_ok);
      assume (u_real.u_core_ok_sync.stage1 == u_mutant.u_core_ok_sync.stage1);
      assume (u_real.u_core_ok_sync.stage2 == u_mutant.u_core_ok_sync.stage2);
`ifdef PINS
      assume (!node_apart);
`endif
    end
  end

`ifdef COVER
  // The mutant takes effect
  always_comb begin
    if (step_started) cover (exchange_apart);
  end
`elsif PINS
  // The settling proof, taken as given
  always_comb begin
    assume (!other_apart);
    if (exchange_apart) assume (since_release < SETTLE);
    if (ring_hold_apart) begin
      assume (ring_held_real && ring_held_mutant || ring_held_real != ring_held_mutant);
      assume (!u_real.u_core_ok_sync.stage1 && !u_real.u_core_ok_sync.stage2);
      assume (!u_mutant.u_core_ok_sync.stage1 && !u_mutant.u_core_ok_sync.stage2);
    end
    if (core_hold_apart) begin
      assume (core_held_real && core_held_mutant || core_held_real != core_held_mutant);
      assume (!u_real.core_ok && !u_mutant.core_ok);
    end
  end

  // Both nodes alike at every pin
  always_comb begin
    if (step_started) begin
      assert (!node_apart);
      assert (!outputs_apart);
      if (ring_hold_apart) assert (!u_real.waiting && !u_real.request_toggle && !u_real.ack_seen);
      if (core_hold_apart) assert (!u_real.core_active && !u_real.request_seen && !u_real.ack_toggle);
    end
  end
`else
  // Settling
  // The exchange registers part for a few ring cycles after a core reset
  // ends, and the holds part only after both held and while the core is not
  // ready, so the node answers busy in both.
  always_comb begin
    if (step_started) begin
      assert (!other_apart);
      if (exchange_apart) assert (since_release < SETTLE);
      if (ring_hold_apart) begin
        assert (ring_held_real && ring_held_mutant || ring_held_real != ring_held_mutant);
        assert (!u_real.u_core_ok_sync.stage1 && !u_real.u_core_ok_sync.stage2);
        assert (!u_mutant.u_core_ok_sync.stage1 && !u_mutant.u_core_ok_sync.stage2);
      end
      if (core_hold_apart) begin
        assert (core_held_real && core_held_mutant || core_held_real != core_held_mutant);
        assert (!u_real.core_ok && !u_mutant.core_ok);
      end
    end
  end
`endif

endmodule
