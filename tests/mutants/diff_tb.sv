// Directed stimulus for the side-by-side runs of tests/mutants/diff.py
`timescale 1ns/1ps

module diff_tb;

  localparam int OP_READ = 1;
  localparam int OP_WRITE = 2;
  localparam int STATUS_BUSY = 1;
  localparam int REG_ID = 16'h0000;
  localparam int REG_STATUS = 16'h0001;
  localparam int REG_PACER_FILL = 16'h0020;
  localparam int REG_PACER_ENABLED = 16'h0021;
  localparam int REG_PACER_CONFIG = 16'h4000;
  localparam int REG_PACER_STATE = 16'h4001;
  localparam real SWEEP_NS = 2048 * 1.1448;

  real   core_period = 1.1448;
  real   ring_period = 10.0;
  int    phase_ps = 0;
  int    seed = 1;
  int    iterations = 0;
  string test_case = "reset";

  logic         core_clk = 1'b0;
  logic         ring_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         ring_rst_n = 1'b0;
  logic [127:0] line_data = '0;
  logic         line_valid = 1'b0;
  logic         line_sof = 1'b0;
  logic [3:0]   client_ready = 4'hf;
  logic [7:0]   ring_in_data = '0;
  logic         ring_in_valid = 1'b0;
  logic         ring_in_start = 1'b0;
  wire  [7:0]   ring_out_data;
  wire          ring_out_valid;
  wire          ring_out_start;
  wire  [3:0][127:0] client_data;
  wire  [3:0][8:0]   client_id;
  wire  [3:0]        client_valid;
  wire  [87:0]  scan_out;

  fgdmx_top dut (
    .line0_data(line_data), .line0_valid(line_valid), .line0_sof(line_sof),
    .line1_data(line_data), .line1_valid(line_valid), .line1_sof(line_sof),
    .line2_data(line_data), .line2_valid(line_valid), .line2_sof(line_sof),
    .line3_data(line_data), .line3_valid(line_valid), .line3_sof(line_sof),
    .client0_data(client_data[0]), .client0_id(client_id[0]), .client0_valid(client_valid[0]),
    .client0_ready(client_ready[0]),
    .client1_data(client_data[1]), .client1_id(client_id[1]), .client1_valid(client_valid[1]),
    .client1_ready(client_ready[1]),
    .client2_data(client_data[2]), .client2_id(client_id[2]), .client2_valid(client_valid[2]),
    .client2_ready(client_ready[2]),
    .client3_data(client_data[3]), .client3_id(client_id[3]), .client3_valid(client_valid[3]),
    .client3_ready(client_ready[3]),
    .ring_in_data(ring_in_data), .ring_in_valid(ring_in_valid), .ring_in_start(ring_in_start),
    .ring_out_data(ring_out_data), .ring_out_valid(ring_out_valid), .ring_out_start(ring_out_start),
    .core_clk(core_clk), .ring_clk(ring_clk), .core_rst_n(core_rst_n), .ring_rst_n(ring_rst_n),
    .scan_en(1'b0), .test_mode(1'b0), .scan_in(88'd0), .scan_out(scan_out)
  );

  // Random numbers
  bit [63:0] random_state;

  function automatic int random(int range);
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return int'((random_state >> 11) % longint'(range));
  endfunction

  function automatic real random_ns(real low, real high);
    return low + (high - low) * real'(random(1000000)) / 1000000.0;
  endfunction

  // Clocks
  initial begin
    void'($value$plusargs("case=%s", test_case));
    void'($value$plusargs("phase_ps=%d", phase_ps));
    void'($value$plusargs("seed=%d", seed));
    random_state = 64'h9e3779b97f4a7c15 ^ (64'(seed) << 20);
    fork
      forever #(core_period / 2.0) core_clk = ~core_clk;
      begin
        #(real'(phase_ps) / 1000.0);
        forever #(ring_period / 2.0) ring_clk = ~ring_clk;
      end
    join_none
  end

  // Ring driver: the first byte after a ring reset is sampled at edge 3
  bit [9:0] ring_tx [$];
  int       ring_rel = 0;
  int       ring_epoch = 0;
  event     packet_started;

  always @(posedge ring_clk) begin
    bit [9:0] drive;
    ring_rel = ring_rst_n ? ring_rel + 1 : 0;
    drive = '0;
    if (!ring_rst_n)
      ring_tx.delete();
    else if (ring_rel >= 2 && ring_tx.size() != 0)
      drive = ring_tx.pop_front();
    if (drive[8])
      -> packet_started;
    ring_in_valid <= drive[9];
    ring_in_start <= drive[8];
    ring_in_data <= drive[7:0];
  end

  always @(negedge ring_rst_n) ring_epoch++;

  // Ring receiver
  bit [63:0] responses [$];
  bit [7:0]  rx_bytes [8];
  int        rx_count = 0;

  always @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      rx_count = 0;
    end else if (ring_out_valid) begin
      if (ring_out_start)
        rx_count = 0;
      if (rx_count < 8) begin
        rx_bytes[rx_count] = ring_out_data;
        rx_count++;
      end
      if (rx_count == 8) begin
        responses.push_back({rx_bytes[0], rx_bytes[1], rx_bytes[2], rx_bytes[3],
                             rx_bytes[4], rx_bytes[5], rx_bytes[6], rx_bytes[7]});
        rx_count = 9;
      end
    end else begin
      rx_count = 0;
    end
  end

  int failures = 0;
  int requests = 0;
  int busy_answers = 0;
  int lost = 0;

  task automatic fail(string message);
    $display("DIRECTED FAIL %s", message);
    failures++;
  endtask

  // One request at a time. A ring reset that drops it gives status -1.
  task automatic request(input int node, input int op, input int address, input bit [31:0] data,
                         input bit retry, output int status, output bit [31:0] answer);
    int epoch;
    realtime sent;
    bit [63:0] packet;
    status = -1;
    answer = '0;
    forever begin
      while (!ring_rst_n || ring_rel < 2)
        @(posedge ring_clk);
      epoch = ring_epoch;
      responses.delete();
      packet = {8'(op), 8'(node), 16'(address), data};
      for (int i = 0; i < 8; i++)
        ring_tx.push_back({1'b1, i == 0, packet[63 - 8 * i -: 8]});
      sent = $realtime;
      requests++;
      while (responses.size() == 0 && epoch == ring_epoch && $realtime - sent < 20000.0)
        @(posedge ring_clk);
      if (epoch != ring_epoch) begin
        lost++;
        return;
      end
      if (responses.size() == 0) begin
        fail($sformatf("no answer to %0d of %04h at node %0d", op, address, node));
        return;
      end
      packet = responses.pop_front();
      if (packet[47:32] != 16'(address)) begin
        fail($sformatf("answer %016h to a request for %04h at node %0d", packet, address, node));
        return;
      end
      status = packet[62:60];
      answer = packet[31:0];
      if (status != STATUS_BUSY || !retry)
        return;
      busy_answers++;
    end
  endtask

  task automatic ring_access(input int node, input int op, input int address, input bit [31:0] data);
    int status;
    bit [31:0] answer;
    request(node, op, address, data, 1'b1, status, answer);
  endtask

  task automatic power_on();
    #(random_ns(100.0, 140.0));
    ring_rst_n = 1'b1;
    #(random_ns(20.0, 30.0));
    core_rst_n = 1'b1;
    #(SWEEP_NS + 300.0);
  endtask

  // ------------------------------------------------------------------
  // Reset exchange of the partitions' nodes

  // handshake registers of partition 0's node in the real copy and in mutant 7's
  function automatic bit [19:0] node_state_ref();
    return {dut.u_ref.u_port0.u_ring_node.ring_clear_request, dut.u_ref.u_port0.u_ring_node.ring_clear_done,
            dut.u_ref.u_port0.u_ring_node.core_clear_request, dut.u_ref.u_port0.u_ring_node.core_clear_done,
            dut.u_ref.u_port0.u_ring_node.core_clear_request_ring, dut.u_ref.u_port0.u_ring_node.core_clear_done_ring,
            dut.u_ref.u_port0.u_ring_node.ring_clear_request_core, dut.u_ref.u_port0.u_ring_node.ring_clear_done_core,
            dut.u_ref.u_port0.u_ring_node.u_ring_clear_request_sync.stage1,
            dut.u_ref.u_port0.u_ring_node.request_toggle, dut.u_ref.u_port0.u_ring_node.waiting,
            dut.u_ref.u_port0.u_ring_node.response_ready, dut.u_ref.u_port0.u_ring_node.ack_seen,
            dut.u_ref.u_port0.u_ring_node.ack_sync, dut.u_ref.u_port0.u_ring_node.core_ok_ring,
            dut.u_ref.u_port0.u_ring_node.request_sync, dut.u_ref.u_port0.u_ring_node.request_seen,
            dut.u_ref.u_port0.u_ring_node.core_active, dut.u_ref.u_port0.u_ring_node.core_ok,
            dut.u_ref.u_port0.u_ring_node.ack_toggle};
  endfunction

  function automatic bit [19:0] node_state_mutant();
    return {dut.u_m007.u_port0.u_ring_node.ring_clear_request, dut.u_m007.u_port0.u_ring_node.ring_clear_done,
            dut.u_m007.u_port0.u_ring_node.core_clear_request, dut.u_m007.u_port0.u_ring_node.core_clear_done,
            dut.u_m007.u_port0.u_ring_node.core_clear_request_ring,
            dut.u_m007.u_port0.u_ring_node.core_clear_done_ring,
            dut.u_m007.u_port0.u_ring_node.ring_clear_request_core,
            dut.u_m007.u_port0.u_ring_node.ring_clear_done_core,
            dut.u_m007.u_port0.u_ring_node.u_ring_clear_request_sync.stage1,
            dut.u_m007.u_port0.u_ring_node.request_toggle, dut.u_m007.u_port0.u_ring_node.waiting,
            dut.u_m007.u_port0.u_ring_node.response_ready, dut.u_m007.u_port0.u_ring_node.ack_seen,
            dut.u_m007.u_port0.u_ring_node.ack_sync, dut.u_m007.u_port0.u_ring_node.core_ok_ring,
            dut.u_m007.u_port0.u_ring_node.request_sync, dut.u_m007.u_port0.u_ring_node.request_seen,
            dut.u_m007.u_port0.u_ring_node.core_active, dut.u_m007.u_port0.u_ring_node.core_ok,
            dut.u_m007.u_port0.u_ring_node.ack_toggle};
  endfunction

  bit episode_diverged;
  bit release_with_request;

  always @(negedge core_clk)
    if (dut.u_m007.u_port0.u_ring_node.ring_clear_request_core !==
        dut.u_ref.u_port0.u_ring_node.ring_clear_request_core)
      episode_diverged = 1'b1;

  // the mutant can only act when the ring side's clear request is high as the core reset ends
  always @(posedge core_rst_n)
    if (dut.u_ref.u_port0.u_ring_node.ring_clear_request)
      release_with_request = 1'b1;

  bit traffic_on;

  // requests to partition 0's node and the top, retried while busy
  task automatic traffic();
    int status;
    bit [31:0] answer;
    while (traffic_on) begin
      case (random(4))
        0: request(1, OP_READ, REG_ID, 0, 1'b0, status, answer);
        1: request(0, OP_READ, REG_STATUS, 0, 1'b1, status, answer);
        default: request(1, OP_READ, REG_STATUS, 0, 1'b1, status, answer);
      endcase
      if (random(3) == 0)
        #(random_ns(0.0, 60.0));
    end
  endtask

  int pulse_apart = 0;
  int pulses = 0;
  realtime episode_release;
  realtime last_apart;

  always @(negedge core_clk)
    if (node_state_ref() !== node_state_mutant())
      last_apart = $realtime;

  task automatic reset_episode(input int variant);
    real core_release;
    real pulses_end;
    real episode_end;
    case (variant)
      // ring reset over the core reset's release
      0, 2: begin
        ring_rst_n = 1'b0;
        #(random_ns(0.0, 30.0));
        core_rst_n = 1'b0;
        #(random_ns(25.0, 60.0));
        if (random(2) == 0) begin
          ring_rst_n = 1'b1;
          #(random_ns(0.0, 60.0));
          core_rst_n = 1'b1;
        end else begin
          core_rst_n = 1'b1;
          #(random_ns(0.0, 30.0));
          ring_rst_n = 1'b1;
        end
        core_release = $realtime;
        // a second ring reset while the exchange runs
        if (variant == 2) begin
          #(random_ns(0.0, 100.0));
          ring_rst_n = 1'b0;
          #(random_ns(20.0, 60.0));
          ring_rst_n = 1'b1;
        end
      end
      // as the first, then ring resets of one ring cycle until after the sweep.
      // They come at random, and more often while the two nodes' states are
      // apart, so that any difference gets every chance to be carried on.
      3: begin
        ring_rst_n = 1'b0;
        #(random_ns(0.0, 30.0));
        core_rst_n = 1'b0;
        #(random_ns(25.0, 60.0));
        ring_rst_n = 1'b1;
        #(random_ns(0.0, 40.0));
        core_rst_n = 1'b1;
        core_release = $realtime;
        pulses_end = core_release + SWEEP_NS + random_ns(-300.0, 300.0);
        while ($realtime < pulses_end) begin
          bit apart;
          real low;
          @(posedge ring_clk);
          apart = node_state_ref() !== node_state_mutant();
          if (apart ? random(2) == 0 : random(6) == 0) begin
            low = random_ns(0.3, 4.0);
            #(ring_period - low);
            ring_rst_n = 1'b0;
            #(low + random_ns(0.3, 4.0));
            ring_rst_n = 1'b1;
            pulses++;
            pulse_apart += apart;
          end
        end
      end
      // a core reset while an exchange started by a ring reset alone runs
      default: begin
        ring_rst_n = 1'b0;
        #(random_ns(20.0, 40.0));
        ring_rst_n = 1'b1;
        #(random_ns(0.0, 120.0));
        core_rst_n = 1'b0;
        #(random_ns(2.3, 40.0));
        core_rst_n = 1'b1;
        core_release = $realtime;
      end
    endcase
    episode_release = core_release;
    // past the sweep and the last reset, while the traffic keeps probing the end of the busy answers
    episode_end = core_release + SWEEP_NS + random_ns(100.0, 400.0);
    if (episode_end < $realtime + 400.0)
      episode_end = $realtime + 400.0;
    #(episode_end - $realtime);
  endtask

  task automatic test_reset();
    int diverged;
    int activated;
    int mismatches;
    realtime longest_apart;
    longest_apart = 0.0;
    iterations = 60;
    void'($value$plusargs("iterations=%d", iterations));
    power_on();
    diverged = 0;
    activated = 0;
    mismatches = 0;
    for (int i = 0; i < iterations; i++) begin
      episode_diverged = 1'b0;
      release_with_request = 1'b0;
      last_apart = 0.0;
      traffic_on = 1'b1;
      fork
        traffic();
      join_none
      #(random_ns(0.0, 200.0));
      reset_episode(i % 4);
      traffic_on = 1'b0;
      wait fork;
      // the node's state after the sweep decides everything that follows
      @(negedge core_clk);
      if (node_state_ref() !== node_state_mutant()) begin
        mismatches++;
        $display("DIRECTED STATE episode %0d: node state real %b mutant %b", i, node_state_ref(),
                 node_state_mutant());
      end
      if (last_apart > episode_release && last_apart - episode_release > longest_apart)
        longest_apart = last_apart - episode_release;
      activated += release_with_request;
      diverged += episode_diverged;
    end
    $display("DIRECTED reset: %0d episodes, %0d released with the ring clear request high, %0d with the mutant's synchronizer apart, %0d node states apart after the sweep",
             iterations, activated, diverged, mismatches);
    $display("DIRECTED reset: node states apart at most %0.1f ns after the core reset's release, %0d of %0d short ring resets sent while apart",
             longest_apart, pulse_apart, pulses);
    $display("DIRECTED reset: %0d requests, %0d answered busy, %0d lost to ring resets", requests, busy_answers, lost);
    if (mismatches != 0)
      fail($sformatf("partition 0's node state differs after %0d episodes", mismatches));
  endtask

  // ------------------------------------------------------------------
  // Pacer configuration memory around the sweep

  // pacer requests of the real copy that ended without a response, and the
  // shortest of them in core cycles
  int  request_cycles = 0;
  bit  request_answered = 1'b0;
  int  requests_dropped = 0;
  int  shortest_dropped = 1000000;

  always @(posedge core_clk) begin
    if (dut.u_ref.pacer_req_valid) begin
      request_cycles++;
      request_answered |= dut.u_ref.pacer_resp_valid;
    end else begin
      if (request_cycles != 0 && !request_answered) begin
        requests_dropped++;
        if (request_cycles < shortest_dropped)
          shortest_dropped = request_cycles;
      end
      request_cycles = 0;
      request_answered = 1'b0;
    end
  end

  task automatic pacer_round(input bit enable, input int increment);
    ring_access(0, OP_WRITE, REG_PACER_FILL, {enable, 3'b000, 28'(increment)});
  endtask

  task automatic test_pacer();
    iterations = 12;
    void'($value$plusargs("iterations=%d", iterations));
    power_on();
    for (int i = 0; i < iterations; i++) begin
      real core_release;
      // stale words behind the sweep: every context enabled, or none
      pacer_round(i % 3 != 2, 32'h00400000 + 17 * i);
      #(random_ns(0.0, 500.0));
      core_rst_n = 1'b0;
      #(random_ns(2.3, 30.0));
      core_rst_n = 1'b1;
      core_release = $realtime;

      // In every second round, the first request after the sweep is dropped by a
      // ring reset soon after it has started the pacer clock. A reset first
      // sampled between the request's eighth and ninth ring edges gives the
      // shortest request that the core side can see.
      if (i % 2 == 1) begin
        #(SWEEP_NS + random_ns(0.0, 200.0));
        fork
          ring_access(0, OP_READ, REG_PACER_CONFIG + 2 * (1000 + random(1000)), 0);
          begin
            @(packet_started);
            #((6 + random(4)) * ring_period + random_ns(0.5, 9.5));
            ring_rst_n = 1'b0;
            #(random_ns(20.0, 30.0));
            ring_rst_n = 1'b1;
          end
        join
        #(random_ns(0.0, 300.0));
      end else begin
        #(SWEEP_NS + random_ns(-200.0, 150.0));
      end

      // context 0 written right after the sweep, then read back
      ring_access(0, OP_WRITE, REG_PACER_CONFIG, {i[0], 3'b000, 28'h0123456 + 28'(i)});
      ring_access(0, OP_READ, REG_PACER_CONFIG, 0);
      ring_access(0, OP_READ, REG_PACER_STATE, 0);
      ring_access(0, OP_READ, REG_PACER_ENABLED, 0);

      // consecutive contexts written back to back, so that their visits follow each other
      for (int c = 1; c < 6; c++)
        ring_access(0, OP_WRITE, REG_PACER_CONFIG + 2 * c, {c[0], 3'b000, 28'(c * 1000 + i)});
      for (int c = 0; c < 6; c++)
        ring_access(0, OP_READ, REG_PACER_CONFIG + 2 * c, 0);
      ring_access(0, OP_READ, REG_PACER_ENABLED, 0);

      // idle pacer: single reads at random times, whose answer time depends on where it stopped
      for (int c = 0; c < 6; c++)
        ring_access(0, OP_WRITE, REG_PACER_CONFIG + 2 * c, 0);
      for (int k = 0; k < 6; k++) begin
        #(random_ns(0.0, 3000.0));
        ring_access(0, OP_READ, REG_PACER_CONFIG + 2 * random(8), 0);
        ring_access(0, OP_READ, REG_PACER_STATE + 2 * random(2048), 0);
      end
      ring_access(0, OP_READ, REG_PACER_CONFIG, 0);
    end

    // Short rounds: context 2046 enabled, so that the sweep leaves an enabled
    // word in the capture registers, then a core reset and a request dropped
    // right after the sweep. The write of the next round waits for its visit,
    // so its answer shows where the pacer stopped.
    for (int i = 0; i < 2 * iterations; i++) begin
      ring_access(0, OP_WRITE, REG_PACER_CONFIG + 2 * 2046, {1'b1, 3'b000, 28'h0400000 + 28'(i)});
      #(random_ns(0.0, 300.0));
      core_rst_n = 1'b0;
      #(random_ns(2.3, 30.0));
      core_rst_n = 1'b1;
      #(SWEEP_NS + random_ns(0.0, 200.0));
      fork
        ring_access(0, OP_READ, REG_PACER_CONFIG + 2 * (8 + random(2000)), 0);
        begin
          @(packet_started);
          #((6 + random(4)) * ring_period + random_ns(0.5, 9.5));
          ring_rst_n = 1'b0;
          #(random_ns(20.0, 30.0));
          ring_rst_n = 1'b1;
        end
      join
      #(random_ns(0.0, 300.0));
      ring_access(0, OP_READ, REG_PACER_CONFIG, 0);
    end
    ring_access(0, OP_READ, REG_PACER_ENABLED, 0);
    $display("DIRECTED pacer: %0d rounds and %0d short rounds, %0d requests, %0d busy, %0d lost", iterations,
             2 * iterations, requests, busy_answers, lost);
    $display("DIRECTED pacer: %0d pacer requests dropped by a ring reset, the shortest after %0d core cycles",
             requests_dropped, shortest_dropped);
  endtask

  initial begin : main
    #0.001;
    case (test_case)
      "reset": test_reset();
      "pacer": test_pacer();
      default: fail($sformatf("unknown case %s", test_case));
    endcase
    if (failures == 0)
      $display("DIRECTED PASS");
    $finish;
  end

  initial begin : watchdog
    real limit_us;
    limit_us = 4000.0;
    void'($value$plusargs("watchdog_us=%f", limit_us));
    #(limit_us * 1000.0);
    $display("DIRECTED FAIL watchdog after %0.0f us", limit_us);
    $finish;
  end

endmodule
