// Mutant 107: how soon the ring head can drop a request to the pacer
module pacer_request_bound (
  input logic        step_clock,
  input logic        ring_long,
  input logic        core_rst_n,
  input logic        ring_rst_n,
  input logic [7:0]  ring_in_data,
  input logic        ring_in_valid,
  input logic        ring_in_start,
  input logic [3:0]  locked,
  input logic [3:0]  drop,
  input logic        pacer_resp_valid,
  input logic [31:0] pacer_resp_rdata,
  input logic [11:0] pacer_enabled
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

  // Ring head
  logic [7:0]  ring_out_data;
  logic        ring_out_valid;
  logic        ring_out_start;
  logic        reset;
  logic        sweep;
  logic [10:0] sweep_index;
  logic        pacer_req_valid;
  logic        pacer_req_write;
  logic        pacer_req_fill;
  logic        pacer_req_state;
  logic [10:0] pacer_req_index;
  logic [31:0] pacer_req_wdata;

  fgdmx_ring_head u_head (
    .core_clk(core_clk),
    .ring_clk(ring_clk),
    .core_rst_n(core_rst_n),
    .ring_rst_n(ring_rst_n),
    .ring_in_data(ring_in_data),
    .ring_in_valid(ring_in_valid),
    .ring_in_start(ring_in_start),
    .ring_out_data(ring_out_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_start(ring_out_start),
    .reset(reset),
    .sweep(sweep),
    .sweep_index(sweep_index),
    .locked(locked),
    .drop(drop),
    .pacer_req_valid(pacer_req_valid),
    .pacer_req_write(pacer_req_write),
    .pacer_req_fill(pacer_req_fill),
    .pacer_req_state(pacer_req_state),
    .pacer_req_index(pacer_req_index),
    .pacer_req_wdata(pacer_req_wdata),
    .pacer_resp_valid(pacer_resp_valid),
    .pacer_resp_rdata(pacer_resp_rdata),
    .pacer_enabled(pacer_enabled)
  );

  // Power-up
  // Both resets are asserted at power-up, the core reset in the head's
  // synchronizer and in the node's, which take the same pin. With the ring
  // side's flops free at power-up instead, an invariant below fails at step 9.
  always_comb begin
    if (!step_started) begin
      assume (!u_head.u_node.u_ring_reset.stage1 && !u_head.u_node.u_ring_reset.stage2);
      assume (!u_head.u_core_reset.stage1 && !u_head.u_core_reset.stage2);
      assume (!u_head.u_node.u_core_reset.stage1 && !u_head.u_node.u_core_reset.stage2);
    end
  end

  // Sweep
  // prove.py cuts the head's sweep counter, so that a request is reached in
  // a few hundred steps. The sweep may then end at any time, and we assume
  // only its first 128 of 2,048 cycles. A shorter sweep can end inside the
  // reset exchange, which the real one never does.
  localparam int SWEEP_SHORTEST = 128;
  logic [7:0] since_release = 8'd0;

  always_ff @(posedge core_clk) begin
    if (reset) begin
      since_release <= '0;
    end else if (since_release != 8'hff) begin
      since_release <= since_release + 8'd1;
    end
  end

  always_comb begin
    if (since_release < SWEEP_SHORTEST - 1) assume (u_head.sweep_index != 11'd2047);
  end

  // Request age in core cycles
  localparam int REQUEST_CYCLES = 7;
  logic [3:0]  request_age = 4'd0;
  logic        request_answered = 1'b0;
  logic        request_held = 1'b0;
  logic [46:0] request_fields;

  always_ff @(posedge core_clk) begin
    request_age <= !pacer_req_valid ? 4'd0 : (request_age == 4'd15) ? 4'd15 : request_age + 4'd1;
    request_answered <= pacer_resp_valid;
    request_held <= pacer_req_valid;
    request_fields <= {pacer_req_write, pacer_req_fill, pacer_req_state, pacer_req_index, pacer_req_wdata};
  end

  // Requests as pacer_write_back assumes them
  // A request is never raised under reset or the sweep, and its fields hold
  // while it stays. It ends in the cycle after its response, with a core
  // reset, or after at least REQUEST_CYCLES.
  always_comb begin
    if (step_started) begin
      if (reset || sweep) assert (!pacer_req_valid);
      if (request_age != 4'd0 && request_age < REQUEST_CYCLES && !request_answered && !reset) begin
        assert (pacer_req_valid);
      end
      if (pacer_req_valid && request_held) begin
        assert ({pacer_req_write, pacer_req_fill, pacer_req_state, pacer_req_index, pacer_req_wdata} ==
            request_fields);
      end
    end
  end

  // Induction invariants
  // After the reset exchange, a sweep leaves the handshake idle, and the
  // core side holds no request that the ring side has not taken. Without
  // these, the induction step starts from a toggle left pending through a
  // long sweep, or from an acknowledge that the ring side never saw.
  logic node_clear;

  assign node_clear = u_head.u_node.core_clear;

  always_comb begin
    if (step_started) begin
      assert (reset == u_head.u_node.core_reset);
      if (sweep && !node_clear) begin
        assert (!u_head.u_node.request_toggle && !u_head.u_node.u_request_sync.stage1 &&
            !u_head.u_node.u_request_sync.stage2 && !u_head.u_node.request_seen && !u_head.u_node.core_active);
        assert (!u_head.u_node.core_ok && !u_head.u_node.u_core_ok_sync.stage1 && !u_head.u_node.u_core_ok_sync.stage2);
        assert (!u_head.u_node.waiting);
      end
      if (!node_clear && !u_head.u_node.ring_hold && !u_head.u_node.waiting) begin
        assert (u_head.u_node.ack_seen == u_head.u_node.ack_toggle);
        assert (u_head.u_node.u_ack_sync.stage1 == u_head.u_node.ack_toggle);
        assert (u_head.u_node.u_ack_sync.stage2 == u_head.u_node.ack_toggle);
        assert (u_head.u_node.request_toggle == u_head.u_node.request_seen);
        assert (u_head.u_node.u_request_sync.stage1 == u_head.u_node.request_seen);
        assert (u_head.u_node.u_request_sync.stage2 == u_head.u_node.request_seen);
        assert (!u_head.u_node.core_active);
      end
      if (u_head.u_node.core_active && !node_clear) begin
        assert (u_head.u_node.request_toggle == u_head.u_node.request_seen);
        assert (u_head.u_node.u_request_sync.stage1 == u_head.u_node.request_seen);
        assert (u_head.u_node.u_request_sync.stage2 == u_head.u_node.request_seen);
        if (!u_head.u_node.ring_clear_request) begin
          assert (u_head.u_node.waiting && u_head.u_node.ack_seen == u_head.u_node.ack_toggle);
          assert (u_head.u_node.u_ack_sync.stage1 == u_head.u_node.ack_toggle);
          assert (u_head.u_node.u_ack_sync.stage2 == u_head.u_node.ack_toggle);
        end
      end
    end
  end

endmodule
