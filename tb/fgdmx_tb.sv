// Self-checking top-level testbench of Musi-FGDMX
`timescale 1ns/1ps

interface fgdmx_tb_if;
  logic         core_clk = 1'b0;
  logic         ring_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         ring_rst_n = 1'b0;
  logic [127:0] line_data [4];
  logic         line_valid [4];
  logic         line_sof [4];
  logic [127:0] client_data [4];
  logic [8:0]   client_id [4];
  logic         client_valid [4];
  logic         client_ready [4];
  logic [7:0]   ring_in_data;
  logic         ring_in_valid;
  logic         ring_in_start;
  logic [7:0]   ring_out_data;
  logic         ring_out_valid;
  logic         ring_out_start;
endinterface

package fgdmx_tb_bench;
  timeunit 1ns;
  timeprecision 1ps;
  import fgdmx_model::*;

  localparam int PORTS = 4;
  localparam int NODES = 5;
  localparam int LINE_START = 2051;
  localparam int RING_START = 3;
  localparam int PACER_CONTEXTS = 2048;
  localparam int PACER_ROUND = 4096;
  localparam real OVERDUE_NS = 5000.0;
  localparam real RING_TIMEOUT_NS = 40000.0;

  localparam int OP_READ = 1;
  localparam int OP_WRITE = 2;

  localparam int STATUS_DONE = 0;
  localparam int STATUS_BUSY = 1;
  localparam int STATUS_ERROR = 2;
  localparam int STATUS_ABORTED = 3;

  // top registers
  localparam int REG_ID = 16'h0000;
  localparam int REG_STATUS = 16'h0001;
  localparam int REG_DROP = 16'h0010;
  localparam int REG_PACER_FILL = 16'h0020;
  localparam int REG_PACER_ENABLED = 16'h0021;
  localparam int REG_PACER_CONFIG = 16'h4000;
  localparam int REG_PACER_STATE = 16'h4001;

  // partition registers
  localparam int REG_CONTROL = 16'h0002;
  localparam int REG_DISCARDED = 16'h0010;
  localparam int REG_CRC_ERRORS = 16'h0011;
  localparam int REG_COUNT_ERRORS = 16'h0012;
  localparam int REG_CREDIT_DROPS = 16'h0013;
  localparam int REG_UNASSIGNED = 16'h0014;
  localparam int REG_WORDS_OUT = 16'h0015;
  localparam int REG_LOCK_LOSSES = 16'h0016;
  localparam int REG_CAL_ENTRY = 16'h1000;
  localparam int REG_CAL_WORD = 16'h1200;
  localparam int REG_CONTEXT = 16'h2000;

  localparam bit [31:0] TOP_ID = 32'h46470100;
  localparam bit [31:0] PORT_ID = 32'h46470200;

  localparam int GAP_NONE = 0;
  localparam int GAP_FEC = 1;
  localparam int GAP_STRETCH = 2;

  localparam int READY_ON = 0;
  localparam int READY_LIMIT = 1;
  localparam int READY_BEYOND = 2;
  localparam int READY_RANDOM = 3;

  // steps of the context test, each made between two slots of its client
  localparam int STEP_CHECK = 0;
  localparam int STEP_OVER = 1;
  localparam int STEP_EMPTY = 2;
  localparam int STEP_FEW = 3;
  localparam int STEP_HIGH = 4;
  localparam int STEP_DROPS = 5;
  localparam int STEP_ONES = 6;
  localparam int STEP_CLEAR = 7;

  // residue in hand that a step waits for
  localparam int HAND_ANY = 0;
  localparam int HAND_SOME = 1;
  localparam int HAND_NONE = 2;

  function automatic bit [63:0] mix64(bit [63:0] x);
    x = (x ^ (x >> 30)) * 64'hbf58476d1ce4e5b9;
    x = (x ^ (x >> 27)) * 64'h94d049bb133111eb;
    return x ^ (x >> 31);
  endfunction

  class ring_request;
    int        node;
    int        op;
    bit [15:0] address;
    bit [31:0] data;
    bit        retry_busy;
    bit        twin;
    int        switch_port;
    longint    slot0_mark;
    bit        done;
    int        status;
    bit [31:0] answer;
    realtime   sent;
    realtime   answered;
    int        busy_count;
    bit        cancelled;
    bit [63:0] expect_back;

    function new();
      retry_busy = 1'b1;
      twin = 1'b0;
      switch_port = -1;
      done = 1'b0;
      status = -1;
      sent = 0.0;
      answered = 0.0;
      busy_count = 0;
      cancelled = 1'b0;
    endfunction
  endclass

  class bench;
    virtual fgdmx_tb_if vif;
    real       core_period;
    real       core_step_ns;
    string     test_name;

    port_model model [PORTS];

    // random numbers
    bit [63:0] random_state;

    // core side
    longint    core_edge;
    int        core_rel;
    int        core_reset_edges;
    bit        links_armed;
    int        line_first;

    // line generators
    int        gen_position [PORTS];
    int        gen_row [PORTS];
    bit [8:0]  gen_slot [PORTS];
    longint    gen_serial [PORTS];
    bit        gen_run [PORTS];
    int        gen_gaps [PORTS];
    int        gen_phase [PORTS];
    int        gen_gap_budget [PORTS];
    bit        gen_sof [PORTS];
    int        gen_bad_overheads [PORTS];
    int        gen_crc_rate [PORTS];
    int        gen_count_rate [PORTS];
    bit        gen_exact [PORTS];
    bit        gen_odd_client [PORTS][CLIENTS];
    bit        gen_fast_client [PORTS][CLIENTS];
    longint    slot0_seen [PORTS];

    // values for the next core edge
    bit [PORTS*128-1:0] drive_data;
    bit [PORTS-1:0]     drive_valid;
    bit [PORTS-1:0]     drive_sof;
    bit [PORTS-1:0]     drive_ready;

    // throughput window, as sample edges
    longint    window_from;
    longint    window_to;
    longint    window_words [PORTS];
    longint    window_overheads [PORTS];

    // client links
    int        ready_mode [PORTS];
    int        stall_left [PORTS];
    int        empty_run [PORTS];
    int        burst_run [PORTS];
    int        low_run [PORTS];
    bit        after_stall [PORTS];
    int        stalls [PORTS];
    int        loaded_stalls [PORTS];
    bit        hold_pending [PORTS];
    bit [127:0] hold_data [PORTS];
    bit [8:0]  hold_id [PORTS];
    longint    link_words [PORTS];

    // pacer contexts as the bench set them
    bit        pacer_on [PACER_CONTEXTS];

    // calendar targets
    bit [15:0] target [PORTS][SLOTS];

    // clients whose contexts the audit reads
    int        watch [PORTS][$];

    // lane 1 reads of a client with a residue, by bank
    int        banks_seen [PORTS][2];

    // ring
    ring_request ring_backlog [$];
    ring_request ring_inflight [NODES];
    ring_request ring_raw [$];
    bit [9:0]    ring_tx [$];
    longint      ring_edge;
    int          ring_rel;
    int          ring_reset_edges;
    int          ring_tx_from;
    bit          ring_hold;
    bit          ring_judge;
    int          rx_count;
    bit [7:0]    rx_bytes [8];
    bit [9:0]    ring_drive;

    function new(virtual fgdmx_tb_if bus, real period, string name);
      vif = bus;
      core_period = period;
      core_step_ns = 2.0 * $floor(period * 500.0 + 0.5) / 1000.0;
      test_name = name;
      random_state = 64'h9e3779b97f4a7c15;
      core_edge = 0;
      core_rel = 0;
      core_reset_edges = 0;
      links_armed = 1'b0;
      line_first = LINE_START;
      window_from = -1;
      window_to = -1;
      drive_data = '0;
      drive_valid = '0;
      drive_sof = '0;
      drive_ready = '1;
      for (int p = 0; p < PORTS; p++) begin
        model[p] = new(p);
        gen_position[p] = 0;
        gen_row[p] = 0;
        gen_slot[p] = 9'h0b5;
        gen_serial[p] = 0;
        gen_run[p] = 1'b1;
        gen_gaps[p] = GAP_NONE;
        gen_phase[p] = 0;
        gen_gap_budget[p] = 0;
        gen_sof[p] = 1'b1;
        gen_bad_overheads[p] = 0;
        gen_crc_rate[p] = 0;
        gen_count_rate[p] = 0;
        gen_exact[p] = 1'b0;
        for (int c = 0; c < CLIENTS; c++) begin
          gen_odd_client[p][c] = 1'b0;
          gen_fast_client[p][c] = 1'b0;
        end
        slot0_seen[p] = 0;
        window_words[p] = 0;
        window_overheads[p] = 0;
        ready_mode[p] = READY_ON;
        stall_left[p] = 0;
        empty_run[p] = 0;
        burst_run[p] = 0;
        low_run[p] = 0;
        after_stall[p] = 1'b0;
        stalls[p] = 0;
        loaded_stalls[p] = 0;
        hold_pending[p] = 1'b0;
        hold_data[p] = '0;
        hold_id[p] = '0;
        link_words[p] = 0;
        banks_seen[p] = '{0, 0};
        for (int s = 0; s < SLOTS; s++)
          target[p][s] = '0;
      end
      for (int i = 0; i < PACER_CONTEXTS; i++)
        pacer_on[i] = 1'b0;
      for (int n = 0; n < NODES; n++)
        ring_inflight[n] = null;
      ring_edge = 0;
      ring_rel = 0;
      ring_reset_edges = 0;
      ring_tx_from = RING_START - 1;
      ring_hold = 1'b0;
      ring_judge = 1'b0;
      rx_count = 0;
      ring_drive = '0;
    endfunction

    function int random(int range);
      random_state = random_state ^ (random_state << 13);
      random_state = random_state ^ (random_state >> 7);
      random_state = random_state ^ (random_state << 17);
      return int'((random_state >> 11) % longint'(range));
    endfunction

    // ------------------------------------------------------------------
    // Line generator

    function bit [127:0] filler(int p);
      bit [63:0] a;
      a = mix64(core_edge * 4 + p + 64'h5bd1e995);
      return {a, ~a};
    endfunction

    function int legal_count(int nominal);
      int n;
      n = nominal - 1 + random(3);
      if (n < 0)
        n = 0;
      if (n > 14)
        n = 14;
      return n;
    endfunction

    function int illegal_count(int nominal);
      case (random(4))
        0: return nominal + 2;
        1: return nominal >= 2 ? nominal - 2 : 15;
        2: return 15;
        default: return 16 + random(240);
      endcase
    endfunction

    function bit [127:0] payload_word(int p, int s);
      bit [15:0] entry;
      bit [127:0] word;
      bit [63:0] a;
      bit [63:0] b;
      bit [7:0] crc;
      int nominal;
      int n;
      entry = model[p].entry_ahead(s);
      nominal = entry[13:10];
      a = mix64({gen_serial[p][55:0], 8'(p)});
      b = mix64(a ^ 64'h2545f4914f6cdd1d);
      word = {16'h0000, a, b[63:16]};
      if (!entry[9])
        n = random(15);
      else if (gen_fast_client[p][entry[8:0]])
        n = nominal + 1;
      else if (gen_exact[p])
        n = nominal;
      else if (gen_odd_client[p][entry[8:0]])
        n = model[p].stream_in[entry[8:0]] % 2 == 1 ? nominal : nominal - 1;
      else
        n = legal_count(nominal);
      if (gen_count_rate[p] != 0 && random(1000) < gen_count_rate[p])
        n = illegal_count(nominal);
      word[127:120] = n[7:0];
      crc = crc8(word);
      if (gen_crc_rate[p] != 0 && random(1000) < gen_crc_rate[p])
        crc = crc ^ (8'h01 << random(8));
      word[119:112] = crc;
      return word;
    endfunction

    function void make_line(int p, output bit valid, output bit sof, output bit [127:0] data);
      bit [8:0] number;
      valid = 1'b0;
      sof = 1'b0;
      data = filler(p);
      if (!vif.core_rst_n || core_rel + 1 < line_first || !gen_run[p])
        return;
      if (gen_gaps[p] == GAP_STRETCH) begin
        gen_phase[p] = (gen_phase[p] + 1) % 2;
        if (gen_phase[p] == 0)
          return;
      end else if (gen_gaps[p] == GAP_FEC) begin
        if (gen_gap_budget[p] > 0 && random(16) == 0) begin
          gen_gap_budget[p]--;
          return;
        end
      end
      valid = 1'b1;
      if (gen_position[p] == 0) begin
        number = gen_slot[p];
        if (gen_bad_overheads[p] > 0) begin
          number = number ^ (9'd1 + 9'(random(511)));
          gen_bad_overheads[p]--;
        end
        sof = gen_sof[p] && gen_row[p] == 0;
        data[8:0] = number;
        gen_gap_budget[p] = 16;
      end else begin
        data = payload_word(p, gen_slot[p]);
        if (gen_slot[p] == 0)
          slot0_seen[p]++;
        gen_slot[p] = gen_slot[p] + 1;
        gen_serial[p]++;
      end
      if (gen_position[p] == ROW_WORDS - 1) begin
        gen_position[p] = 0;
        gen_row[p] = (gen_row[p] + 1) % 4;
      end else begin
        gen_position[p]++;
      end
    endfunction

    // ------------------------------------------------------------------
    // Client links

    function void watch_link(int p, realtime now);
      bit valid;
      bit ready;
      valid = vif.client_valid[p];
      ready = vif.client_ready[p];
      if (links_armed && core_reset_edges == 0 && ($isunknown(vif.client_valid[p]) ||
          vif.client_valid[p] === 1'b1 && $isunknown({vif.client_data[p], vif.client_id[p]})))
        bench_fail($sformatf("link %0d: unknown bits on client%0d_valid, _data or _id", p, p));
      if (!vif.core_rst_n) begin
        hold_pending[p] = 1'b0;
        if (core_reset_edges >= 6 && valid)
          bench_fail($sformatf("link %0d: client%0d_valid high during core reset", p, p));
        return;
      end
      if (!links_armed)
        return;
      if (hold_pending[p] && (!valid || vif.client_data[p] !== hold_data[p] || vif.client_id[p] !== hold_id[p]))
        bench_fail($sformatf("link %0d: offered word changed while ready was low", p));
      hold_pending[p] = valid && !ready;
      hold_data[p] = vif.client_data[p];
      hold_id[p] = vif.client_id[p];
      if (valid && ready) begin
        link_words[p]++;
        model[p].receive(vif.client_id[p], vif.client_data[p], now);
      end
      model[p].check_overdue(now, OVERDUE_NS);

      // backpressure bookkeeping
      if (!valid && ready)
        empty_run[p]++;
      else
        empty_run[p] = 0;
      if (!ready) begin
        low_run[p]++;
      end else begin
        if (low_run[p] >= 8) begin
          after_stall[p] = 1'b1;
          burst_run[p] = 0;
        end
        low_run[p] = 0;
      end
      if (after_stall[p]) begin
        if (valid && ready) begin
          burst_run[p]++;
        end else begin
          if (burst_run[p] >= 6)
            loaded_stalls[p]++;
          after_stall[p] = 1'b0;
        end
      end
    endfunction

    function bit next_ready(int p);
      case (ready_mode[p])
        READY_LIMIT: begin
          if (stall_left[p] > 0) begin
            stall_left[p]--;
            return 1'b0;
          end
          // start from an empty merge just as words are on their way to it
          if (empty_run[p] >= 4 && model[p].expected.size() != 0) begin
            stall_left[p] = 7;
            stalls[p]++;
            empty_run[p] = 0;
            return 1'b0;
          end
          return 1'b1;
        end
        READY_BEYOND: begin
          if (stall_left[p] > 0) begin
            stall_left[p]--;
            return 1'b0;
          end
          if (core_edge % 320 == 0) begin
            stall_left[p] = 47;
            stalls[p]++;
            return 1'b0;
          end
          return 1'b1;
        end
        READY_RANDOM:
          return random(10) < 7;
        default:
          return 1'b1;
      endcase
    endfunction

    // one rising edge of core_clk: check the links, make the next line words
    function void core_step();
      realtime now;
      bit valid;
      bit sof;
      bit [127:0] data;
      bit in_window;
      now = $realtime;
      core_edge++;
      if (!vif.core_rst_n) begin
        core_rel = 0;
        core_reset_edges++;
        if (core_reset_edges == 6)
          links_armed = 1'b1;
      end else begin
        core_rel++;
        core_reset_edges = 0;
      end
      in_window = core_edge + 1 >= window_from && core_edge + 1 < window_to;
      for (int p = 0; p < PORTS; p++) begin
        watch_link(p, now);
        make_line(p, valid, sof, data);
        if (vif.core_rst_n && core_rel + 1 >= LINE_START) begin
          model[p].window_on = in_window;
          model[p].line_edge = core_edge;
          model[p].cycle(valid, sof, data, now);
          if (in_window && valid) begin
            window_words[p]++;
            if (model[p].row_position == 1)
              window_overheads[p]++;
          end
        end
        drive_valid[p] = valid;
        drive_sof[p] = sof;
        drive_data[128 * p +: 128] = data;
        drive_ready[p] = next_ready(p);
      end
    endfunction

    // ------------------------------------------------------------------
    // Configuration ring driver

    function string node_name(int node);
      return node == 0 ? "top" : $sformatf("partition %0d", node - 1);
    endfunction

    // Responses carry no node number, so two requests in flight must differ in
    // operation, address or written data. Identical writes marked as twins
    // may go together, and their answers are taken in the order they were sent.
    function bit ring_conflict(ring_request r);
      for (int n = 0; n < NODES; n++)
        if (ring_inflight[n] != null && ring_inflight[n].op == r.op &&
            ring_inflight[n].address == r.address &&
            (r.op != OP_WRITE || (ring_inflight[n].data == r.data && !(r.twin && ring_inflight[n].twin))))
          return 1'b1;
      return 1'b0;
    endfunction

    function void ring_send(ring_request r);
      bit [63:0] packet;
      packet = {8'(r.op), 8'(r.node), r.address, r.data};
      for (int i = 0; i < 8; i++)
        ring_tx.push_back({1'b1, i == 0, packet[63 - 8 * i -: 8]});
      if (r.sent == 0.0)
        r.sent = $realtime;
    endfunction

    function void ring_schedule();
      bit [NODES-1:0] blocked;
      blocked = '0;
      for (int i = 0; i < ring_backlog.size(); i++) begin
        ring_request r;
        r = ring_backlog[i];
        if (blocked[r.node])
          continue;
        if (ring_inflight[r.node] != null || ring_conflict(r)) begin
          blocked[r.node] = 1'b1;
          if (&blocked)
            return;
          continue;
        end
        ring_inflight[r.node] = r;
        ring_backlog.delete(i);
        ring_send(r);
        return;
      end
    endfunction

    function void ring_answer(bit [63:0] packet);
      bit [7:0] command;
      int status;
      int op;
      bit [15:0] address;
      bit [31:0] data;
      int match;
      int count;
      int twins;
      ring_request r;

      foreach (ring_raw[i]) begin
        if (ring_raw[i].expect_back == packet) begin
          ring_raw[i].done = 1'b1;
          ring_raw[i].answered = $realtime;
          ring_raw.delete(i);
          return;
        end
      end

      command = packet[63:56];
      status = command[6:4];
      op = command[3:0];
      address = packet[47:32];
      data = packet[31:0];
      if (!command[7]) begin
        bench_fail($sformatf("ring: request %016h left ring_out", packet));
        return;
      end
      if (packet[55:48] != 8'h00)
        bench_fail($sformatf("ring: response %016h has hop count %0d", packet, packet[55:48]));
      if (status > STATUS_ABORTED)
        bench_fail($sformatf("ring: response %016h has status %0d", packet, status));

      match = -1;
      count = 0;
      twins = 0;
      for (int n = 0; n < NODES; n++) begin
        r = ring_inflight[n];
        if (r != null && r.op == op && r.address == address && (op != OP_WRITE || r.data == data)) begin
          count++;
          twins += r.twin;
          if (match < 0 || r.sent < ring_inflight[match].sent)
            match = n;
        end
      end
      if (count > 1 && twins == count)
        count = 1;
      if (count == 0 && status >= STATUS_ERROR) begin
        for (int n = 0; n < NODES; n++) begin
          r = ring_inflight[n];
          if (r != null && r.op == op && r.address == address) begin
            match = n;
            count++;
          end
        end
      end
      if (count != 1) begin
        bench_fail($sformatf("ring: response %016h matches %0d outstanding requests", packet, count));
        return;
      end

      r = ring_inflight[match];
      ring_inflight[match] = null;
      if (status == STATUS_BUSY) begin
        if (data != r.data)
          bench_fail($sformatf("ring: busy answer from %s changed the data, %016h", node_name(match), packet));
        r.busy_count++;
        if (r.retry_busy) begin
          ring_backlog.push_front(r);
          return;
        end
      end
      if (status == STATUS_DONE && op == OP_WRITE && data != r.data)
        bench_fail($sformatf("ring: write response from %s carries %08h, written %08h",
                             node_name(match), data, r.data));
      r.status = status;
      r.answer = data;
      r.answered = $realtime;
      r.done = 1'b1;

      // the model must switch at the first slot 0 made after this answer
      if (r.switch_port >= 0 && status == STATUS_DONE) begin
        if (slot0_seen[r.switch_port] != r.slot0_mark)
          bench_fail($sformatf("page switch: CONTROL write to partition %0d took %0.0f ns, past the next slot 0",
                               r.switch_port, r.answered - r.sent));
        model[r.switch_port].switch_pending = 1'b1;
      end
    endfunction

    function void ring_receive();
      if (!vif.ring_rst_n) begin
        rx_count = 0;
        if (ring_reset_edges >= 6) begin
          ring_judge = 1'b1;
          if (vif.ring_out_valid)
            bench_fail("ring: ring_out_valid high during ring reset");
        end
        return;
      end
      if (!ring_judge)
        return;
      if ($isunknown(vif.ring_out_valid) || vif.ring_out_valid === 1'b1 &&
          $isunknown({vif.ring_out_start, vif.ring_out_data})) begin
        bench_fail("ring: unknown bits on ring_out");
        rx_count = 0;
        return;
      end
      if (vif.ring_out_valid) begin
        if (vif.ring_out_start) begin
          if (rx_count != 0)
            bench_fail("ring: packet on ring_out cut short by a new start");
          rx_count = 0;
        end else if (rx_count == 0) begin
          bench_fail("ring: byte on ring_out outside a packet");
          return;
        end
        rx_bytes[rx_count] = vif.ring_out_data;
        rx_count++;
        if (rx_count == 8) begin
          rx_count = 0;
          ring_answer({rx_bytes[0], rx_bytes[1], rx_bytes[2], rx_bytes[3],
                       rx_bytes[4], rx_bytes[5], rx_bytes[6], rx_bytes[7]});
        end
      end else if (rx_count != 0) begin
        bench_fail("ring: gap inside a packet on ring_out");
        rx_count = 0;
      end
    endfunction

    // one rising edge of ring_clk: collect responses, choose the next byte
    function void ring_step();
      ring_edge++;
      if (!vif.ring_rst_n) begin
        ring_rel = 0;
        ring_reset_edges++;
      end else begin
        ring_rel++;
        ring_reset_edges = 0;
      end
      ring_receive();
      ring_drive = {2'b00, 8'(mix64(ring_edge))};
      if (vif.ring_rst_n && ring_rel >= ring_tx_from) begin
        if (ring_tx.size() == 0 && !ring_hold)
          ring_schedule();
        if (ring_tx.size() != 0)
          ring_drive = ring_tx.pop_front();
      end
    endfunction

    task ring_post(input int node, input int op, input int address, input bit [31:0] data,
                   output ring_request r);
      r = new();
      r.node = node;
      r.op = op;
      r.address = address[15:0];
      r.data = data;
      ring_backlog.push_back(r);
    endtask

    task ring_wait(input ring_request r);
      while (!r.done) begin
        #10.0;
        if (r.sent != 0.0 && $realtime - r.sent > RING_TIMEOUT_NS) begin
          bench_fail($sformatf("ring: no answer from %s to %s of %04h within %0.0f ns (%0d busy answers)",
                               node_name(r.node), r.op == OP_WRITE ? "write" : "read", r.address, RING_TIMEOUT_NS,
                               r.busy_count));
          return;
        end
      end
    endtask

    task ring_write(input int node, input int address, input bit [31:0] data);
      ring_request r;
      ring_post(node, OP_WRITE, address, data, r);
      ring_wait(r);
      if (r.status != STATUS_DONE)
        bench_fail($sformatf("ring: write of %08h to %s address %04h answered status %0d",
                             data, node_name(node), address, r.status));
    endtask

    task ring_read(input int node, input int address, output bit [31:0] data);
      ring_request r;
      ring_post(node, OP_READ, address, 0, r);
      ring_wait(r);
      if (r.status != STATUS_DONE)
        bench_fail($sformatf("ring: read of %s address %04h answered status %0d", node_name(node), address,
                             r.status));
      data = r.answer;
    endtask

    task ring_check(input int node, input int address, input bit [31:0] expected, input string what);
      bit [31:0] value;
      ring_read(node, address, value);
      if (value !== expected)
        bench_fail($sformatf("%s: %s address %04h reads %08h, expected %08h", what, node_name(node), address,
                             value, expected));
    endtask

    task ring_expect_status(input int node, input int op, input int address, input bit [31:0] data,
                            input int expected, input string what);
      ring_request r;
      ring_post(node, op, address, data, r);
      r.retry_busy = 1'b0;
      ring_wait(r);
      if (r.status != expected)
        bench_fail($sformatf("%s: %s address %04h answered status %0d, expected %0d", what, node_name(node),
                             address, r.status, expected));
    endtask

    // ID is answered in place, never busy
    task check_id(input int node, input string what);
      ring_request r;
      ring_post(node, OP_READ, REG_ID, 0, r);
      r.retry_busy = 1'b0;
      ring_wait(r);
      if (r.status != STATUS_DONE || r.answer != (node == 0 ? TOP_ID : PORT_ID))
        bench_fail($sformatf("%s: ID of %s answered status %0d value %08h", what, node_name(node), r.status,
                             r.answer));
    endtask

    // a packet sent as given, with the packet expected back on ring_out
    task ring_raw_post(input bit [63:0] packet, input bit [63:0] back, output ring_request r);
      r = new();
      r.expect_back = back;
      r.sent = $realtime;
      ring_raw.push_back(r);
      for (int i = 0; i < 8; i++)
        ring_tx.push_back({1'b1, i == 0, packet[63 - 8 * i -: 8]});
    endtask

    task ring_idle_wait();
      while (ring_backlog.size() != 0 || ring_tx.size() != 0 || ring_raw.size() != 0 ||
             ring_inflight[0] != null || ring_inflight[1] != null || ring_inflight[2] != null ||
             ring_inflight[3] != null || ring_inflight[4] != null)
        @(posedge vif.ring_clk);
    endtask

    function void ring_cancel();
      for (int n = 0; n < NODES; n++) begin
        if (ring_inflight[n] != null) begin
          ring_inflight[n].cancelled = 1'b1;
          ring_inflight[n].done = 1'b1;
          ring_inflight[n] = null;
        end
      end
      ring_tx.delete();
      rx_count = 0;
    endfunction

    // ------------------------------------------------------------------
    // Waits and resets

    // Long waits sleep on time and catch the last edges with event controls,
    // because a class waiting on an interface edge wakes on every event.
    task wait_core(input int cycles);
      longint last_edge;
      last_edge = core_edge + cycles;
      if (cycles > 4)
        #((cycles - 3) * core_step_ns);
      while (core_edge < last_edge)
        @(posedge vif.core_clk);
    endtask

    task wait_ring(input int cycles);
      longint last_edge;
      last_edge = ring_edge + cycles;
      if (cycles > 2)
        #((cycles - 1) * 10.0 - 5.0);
      while (ring_edge < last_edge)
        @(posedge vif.ring_clk);
    endtask

    task wait_until_edge(input longint edge_number);
      if (edge_number - core_edge > 8)
        wait_core(int'(edge_number - core_edge) - 4);
      while (core_edge < edge_number)
        @(posedge vif.core_clk);
    endtask

    task wait_locked(input bit [3:0] mask);
      int waited;
      waited = 0;
      while (!((!mask[0] || model[0].locked) && (!mask[1] || model[1].locked) &&
               (!mask[2] || model[2].locked) && (!mask[3] || model[3].locked))) begin
        wait_core(16);
        waited += 16;
        if (waited > 20000) begin
          bench_fail("line: model never locked");
          return;
        end
      end
    endtask

    function void line_rewind(int p);
      gen_position[p] = 0;
      gen_row[p] = 0;
      gen_phase[p] = 0;
      gen_gap_budget[p] = 0;
      gen_slot[p][0] = 1'b1;
    endfunction

    task core_reset_assert();
      @(posedge vif.core_clk);
      #(core_period * 0.37);
      vif.core_rst_n = 1'b0;
      for (int p = 0; p < PORTS; p++) begin
        model[p].reset();
        line_rewind(p);
        hold_pending[p] = 1'b0;
        stall_left[p] = 0;
      end
      for (int i = 0; i < PACER_CONTEXTS; i++)
        pacer_on[i] = 1'b0;
    endtask

    task core_reset_release(input int first_line_edge);
      line_first = first_line_edge;
      @(negedge vif.core_clk);
      vif.core_rst_n = 1'b1;
    endtask

    task ring_reset_assert(input real phase = 3.1);
      @(posedge vif.ring_clk);
      #(phase);
      vif.ring_rst_n = 1'b0;
      ring_cancel();
    endtask

    // releases at the next falling edge, or after the given time
    task ring_reset_release(input int first_byte_edge, input real after = -1.0);
      ring_tx_from = first_byte_edge - 1;
      if (after < 0.0)
        @(negedge vif.ring_clk);
      else
        #(after);
      vif.ring_rst_n = 1'b1;
    endtask

    task power_on();
      wait_ring(30);
      ring_reset_release(RING_START);
      wait_ring(2);
      core_reset_release(LINE_START);
      wait_locked(4'hf);
      wait_core(300);
      ring_check(0, REG_STATUS, 32'h0000000f, "power-on lock");
    endtask

    // ------------------------------------------------------------------
    // Calendar and pacer helpers

    function void clear_target(int p);
      for (int s = 0; s < SLOTS; s++)
        target[p][s] = '0;
    endfunction

    function void put(int p, int s, int client, int nominal);
      target[p][s] = make_entry(client, 1'b1, nominal);
    endfunction

    function void add_watch(int p, int client);
      foreach (watch[p][i])
        if (watch[p][i] == client)
          return;
      watch[p].push_back(client);
    endfunction

    function int pacer_index(int p, int client);
      return 4 * client + p;
    endfunction

    function int pacer_count();
      int count;
      count = 0;
      for (int i = 0; i < PACER_CONTEXTS; i++)
        count += pacer_on[i];
      return count;
    endfunction

    function bit [31:0] partition_status(int p);
      bit [31:0] value;
      value = '0;
      value[0] = model[p].locked;
      value[1] = model[p].active[0];
      value[2] = model[p].switch_pending;
      value[25:16] = 10'(model[p].enabled_entries());
      return value;
    endfunction

    // Writes the target into the standby page of the chosen ports, two entries
    // a write, or one entry a write with a read-back of each touched word.
    task program_standby(input bit [3:0] mask, input bit single = 1'b0);
      ring_request posted [$];
      ring_request reads [$];
      int          port_of [$];
      int          index_of [$];
      int          standby_page;
      int          w;
      int          p;
      bit [31:0]   current;
      bit [31:0]   wanted;
      ring_request r;
      for (int i = 0; i < 256; i++) begin
        for (int q = 0; q < PORTS; q++) begin
          if (!mask[q])
            continue;
          standby_page = model[q].standby();
          w = (i + 64 * q) % 256;
          current = {model[q].page[standby_page][2 * w + 1], model[q].page[standby_page][2 * w]};
          wanted = {target[q][2 * w + 1], target[q][2 * w]};
          if (current == wanted)
            continue;
          if (!single) begin
            ring_post(q + 1, OP_WRITE, REG_CAL_WORD + w, wanted, r);
            posted.push_back(r);
            port_of.push_back(q);
            index_of.push_back(2 * w);
          end else begin
            for (int half = 0; half < 2; half++) begin
              if (current[16 * half +: 16] != wanted[16 * half +: 16]) begin
                ring_post(q + 1, OP_WRITE, REG_CAL_ENTRY + 2 * w + half, {16'h0000, wanted[16 * half +: 16]}, r);
                posted.push_back(r);
                port_of.push_back(q);
                index_of.push_back(2 * w + half);
              end
            end
          end
        end
      end
      foreach (posted[i]) begin
        ring_wait(posted[i]);
        p = port_of[i];
        if (posted[i].status != STATUS_DONE)
          bench_fail($sformatf("calendar write to partition %0d address %04h answered status %0d", p,
                               posted[i].address, posted[i].status));
        standby_page = model[p].standby();
        if (posted[i].address >= REG_CAL_WORD) begin
          model[p].page[standby_page][index_of[i]] = posted[i].data[15:0];
          model[p].page[standby_page][index_of[i] + 1] = posted[i].data[31:16];
        end else begin
          model[p].page[standby_page][index_of[i]] = posted[i].data[15:0];
        end
      end
      if (single) begin
        foreach (index_of[i]) begin
          ring_post(port_of[i] + 1, OP_READ, REG_CAL_WORD + index_of[i] / 2, 0, r);
          reads.push_back(r);
        end
        foreach (reads[i]) begin
          ring_wait(reads[i]);
          p = port_of[i];
          w = index_of[i] / 2;
          standby_page = model[p].standby();
          wanted = {model[p].page[standby_page][2 * w + 1], model[p].page[standby_page][2 * w]};
          if (reads[i].status != STATUS_DONE || reads[i].answer != wanted)
            bench_fail($sformatf("partition %0d calendar word %0d reads %08h (status %0d) after entry writes, expected %08h",
                                 p, w, reads[i].answer, reads[i].status, wanted));
        end
      end
    endtask

    // The switch request must land well inside one multiframe, so the line
    // carries a word every other cycle while it travels (overhead words 478
    // cycles apart, inside the 510-cycle limit) and the bench knows which
    // multiframe is the first one on the new page.
    task page_switch(input bit [3:0] mask, input bit read_back = 1'b1);
      ring_request controls [PORTS];
      longint      seen [PORTS];
      int          saved_gaps [PORTS];
      bit [3:0]    todo;

      for (int p = 0; p < PORTS; p++) begin
        saved_gaps[p] = gen_gaps[p];
        if (mask[p])
          gen_gaps[p] = GAP_STRETCH;
      end

      // each port's request goes out just after its own slot 0
      todo = mask;
      while (todo != '0) begin
        wait_core(8);
        for (int p = 0; p < PORTS; p++) begin
          if (!todo[p] || !(gen_slot[p] >= 4 && gen_slot[p] <= 60 && model[p].locked && gen_run[p]))
            continue;
          todo[p] = 1'b0;
          seen[p] = slot0_seen[p];
          ring_post(p + 1, OP_WRITE, REG_CONTROL, 32'h1, controls[p]);
          controls[p].twin = 1'b1;
          controls[p].switch_port = p;
          controls[p].slot0_mark = slot0_seen[p];
        end
      end

      for (int p = 0; p < PORTS; p++) begin
        if (!mask[p])
          continue;
        ring_wait(controls[p]);
        if (controls[p].status != STATUS_DONE)
          bench_fail($sformatf("page switch: CONTROL write to partition %0d answered status %0d", p,
                               controls[p].status));
      end

      for (int p = 0; p < PORTS; p++) begin
        if (!mask[p])
          continue;
        while (slot0_seen[p] == seen[p])
          wait_core(8);
        if (model[p].switch_pending)
          bench_fail($sformatf("page switch: model of port %0d did not switch", p));
      end
      wait_core(200);
      for (int p = 0; p < PORTS; p++)
        gen_gaps[p] = saved_gaps[p];

      for (int p = 0; p < PORTS; p++) begin
        if (!mask[p] || !read_back)
          continue;
        ring_check(p + 1, REG_CONTROL, 32'h0, "page switch: CONTROL after the switch");
        ring_check(p + 1, REG_STATUS, partition_status(p), "page switch: partition STATUS after the switch");
      end
    endtask

    task pacer_fill(input bit enable, input int increment);
      ring_write(0, REG_PACER_FILL, {enable, 3'b000, increment[27:0]});
      for (int i = 0; i < PACER_CONTEXTS; i++)
        pacer_on[i] = enable;
      for (int p = 0; p < PORTS; p++)
        for (int c = 0; c < CLIENTS; c++)
          if (enable)
            model[p].credit_mode[c] = CREDIT_AMPLE;
      // the fill runs over the next full round
      wait_core(PACER_ROUND + 64);
    endtask

    task pacer_set(input int p, input int client, input bit enable, input int increment);
      ring_write(0, REG_PACER_CONFIG + 2 * pacer_index(p, client), {enable, 3'b000, increment[27:0]});
      pacer_on[pacer_index(p, client)] = enable;
    endtask

    // granted total of a client whose pacer context is disabled, from both copies
    task freeze_credit(input int p, input int client);
      bit [31:0] state;
      bit [31:0] lane;
      ring_read(0, REG_PACER_STATE + 2 * pacer_index(p, client), state);
      ring_read(p + 1, REG_CONTEXT + 4 * client + 3, lane);
      if (state[31:30] != 2'b00 || lane[31:14] != '0 || lane[13:0] != state[29:16])
        bench_fail($sformatf("pacer: port %0d client %0d PACER_STATE %08h and GRANTED %08h disagree", p, client,
                             state, lane));
      model[p].credit_mode[client] = CREDIT_FIXED;
      model[p].granted[client] = state[29:16];
    endtask

    // ------------------------------------------------------------------
    // Audit

    task check_counters();
      int          registers [6];
      ring_request reads [PORTS][6];
      longint      expected;
      registers = '{REG_DISCARDED, REG_CRC_ERRORS, REG_COUNT_ERRORS, REG_CREDIT_DROPS, REG_WORDS_OUT,
                    REG_LOCK_LOSSES};
      for (int i = 0; i < 6; i++)
        for (int p = 0; p < PORTS; p++)
          ring_post(p + 1, OP_READ, registers[(i + 2 * p) % 6], 0, reads[p][(i + 2 * p) % 6]);
      for (int p = 0; p < PORTS; p++) begin
        for (int i = 0; i < 6; i++) begin
          ring_wait(reads[p][i]);
          case (i)
            0: expected = model[p].discarded;
            1: expected = model[p].crc_errors;
            2: expected = model[p].count_errors;
            3: expected = model[p].credit_drops;
            4: expected = model[p].words_out;
            default: expected = model[p].lock_losses;
          endcase
          if (reads[p][i].status != STATUS_DONE || reads[p][i].answer !== expected[31:0])
            bench_fail($sformatf("counters: partition %0d register %04h reads %0d (status %0d), expected %0d", p,
                                 registers[i], reads[p][i].answer, reads[p][i].status, expected));
        end
        ring_expect_status(p + 1, OP_READ, REG_UNASSIGNED, 0, STATUS_ERROR, "counters: read of unassigned 0014");
        ring_check(p + 1, REG_STATUS, partition_status(p), "counters: partition STATUS");
        ring_check(0, REG_DROP + p, model[p].merge_drops, "counters: DROP");
      end
      ring_check(0, REG_STATUS, {28'h0, model[3].locked, model[2].locked, model[1].locked, model[0].locked},
                 "counters: top STATUS");
      ring_check(0, REG_PACER_ENABLED, pacer_count(), "counters: PACER_ENABLED");
    endtask

    task check_contexts();
      ring_request reads [$];
      int          port_of [$];
      int          client_of [$];
      ring_request r;
      int          p;
      int          c;
      bit [31:0]   lanes [4];
      for (int q = 0; q < PORTS; q++) begin
        foreach (watch[q][i]) begin
          for (int lane = 0; lane < 4; lane++) begin
            ring_post(q + 1, OP_READ, REG_CONTEXT + 4 * watch[q][i] + lane, 0, r);
            reads.push_back(r);
            port_of.push_back(q);
            client_of.push_back(watch[q][i]);
          end
        end
      end
      for (int i = 0; i < reads.size(); i += 4) begin
        p = port_of[i];
        c = client_of[i];
        for (int lane = 0; lane < 4; lane++) begin
          ring_wait(reads[i + lane]);
          if (reads[i + lane].status != STATUS_DONE)
            bench_fail($sformatf("contexts: partition %0d client %0d lane %0d answered status %0d", p, c, lane,
                                 reads[i + lane].status));
          lanes[lane] = reads[i + lane].answer;
        end
        // bit 4 of lane 1 is the residue's bank, which the partition chooses
        if ((lanes[1] & 32'hffffffef) !== {16'h0000, model[p].lane_value(c, 1) & 16'hffef})
          bench_fail($sformatf("contexts: partition %0d client %0d lane 1 reads %08h, expected %04h", p, c,
                               lanes[1], model[p].lane_value(c, 1)));
        if (lanes[2] !== {16'h0000, model[p].lane_value(c, 2)})
          bench_fail($sformatf("contexts: partition %0d client %0d lane 2 reads %08h, expected %04h", p, c,
                               lanes[2], model[p].lane_value(c, 2)));
        if (lanes[3][31:14] != '0 || lanes[0][31:14] != '0)
          bench_fail($sformatf("contexts: partition %0d client %0d unused lane bits set, %08h %08h", p, c,
                               lanes[0], lanes[3]));
        if (model[p].credit_mode[c] != CREDIT_AMPLE) begin
          if (lanes[3][13:0] !== model[p].granted[c])
            bench_fail($sformatf("contexts: partition %0d client %0d GRANTED reads %0d, expected %0d", p, c,
                                 lanes[3][13:0], model[p].granted[c]));
          if (lanes[0][13:0] !== model[p].used[c])
            bench_fail($sformatf("contexts: partition %0d client %0d used total reads %0d, expected %0d", p, c,
                                 lanes[0][13:0], model[p].used[c]));
        end else if (lanes[3][13:0] <= CREDIT_CAP) begin
          // no clamp can have acted, so U counts the words sent
          if (lanes[0][13:0] !== model[p].used[c])
            bench_fail($sformatf("contexts: partition %0d client %0d used total reads %0d, expected %0d", p, c,
                                 lanes[0][13:0], model[p].used[c]));
        end
      end
    endtask

    // stops every line, lets the links drain and compares counters and contexts
    task final_audit();
      for (int p = 0; p < PORTS; p++) begin
        gen_run[p] = 1'b0;
        ready_mode[p] = READY_ON;
      end
      wait_core(QUIET_LIMIT + 200);
      for (int i = 0; i < 600; i++) begin
        if (model[0].expected.size() == 0 && model[1].expected.size() == 0 &&
            model[2].expected.size() == 0 && model[3].expected.size() == 0)
          break;
        wait_core(10);
      end
      wait_core(200);
      for (int p = 0; p < PORTS; p++) begin
        if (model[p].expected.size() != 0)
          bench_fail($sformatf("link %0d: %0d words never delivered", p, model[p].expected.size()));
        if (model[p].locked)
          bench_fail($sformatf("audit: model of port %0d still locked", p));
      end
      check_counters();
      check_contexts();
    endtask

    // ------------------------------------------------------------------
    // Tests

    task run_traffic(input int multiframes);
      wait_core(multiframes * 560);
    endtask

    task provision_simple(input bit [3:0] mask, input int base);
      for (int p = 0; p < PORTS; p++) begin
        if (!mask[p])
          continue;
        clear_target(p);
        for (int j = 0; j < 24; j++) begin
          put(p, (37 * j + 5 * p) % SLOTS, base + 7 * p + j, 8 + j % 7);
          put(p, (37 * j + 5 * p + 256) % SLOTS, base + 7 * p + j, 8 + j % 7);
        end
        add_watch(p, base + 7 * p);
        add_watch(p, base + 7 * p + 5);
      end
      program_standby(mask);
      page_switch(mask);
    endtask

    // Full load: every slot of every port carries 14 bytes for its own client.
    task test_workload();
      localparam int WINDOW = 8192;
      localparam int HELD_CLIENT = 5;
      localparam int HELD_PHASE = 150;
      localparam int HELD_DELAY = 510;
      ring_request held [PORTS];

      longint losses_before [PORTS];
      bit [31:0] value;
      real figure;
      real worst;
      power_on();
      pacer_fill(1'b1, 32'h00400000);
      for (int p = 0; p < PORTS; p++) begin
        gen_exact[p] = 1'b1;
        clear_target(p);
        for (int s = 0; s < SLOTS; s++)
          put(p, s, s, 14);
        add_watch(p, 3);
        add_watch(p, 300 + p);
      end
      program_standby(4'hf);
      ring_check(0, REG_PACER_ENABLED, PACER_CONTEXTS, "workload: PACER_ENABLED");
      page_switch(4'hf);
      run_traffic(3);
      for (int p = 0; p < PORTS; p++) begin
        ring_read(p + 1, REG_LOCK_LOSSES, value);
        losses_before[p] = value;
      end

      window_from = core_edge + 4;
      window_to = window_from + WINDOW;
      wait_until_edge(window_from);
      $display("FIGURE workload_start_ns %0.3f", $realtime);
      wait_until_edge(window_to);
      $display("FIGURE workload_end_ns %0.3f", $realtime);

      // let the residues of the window drain
      run_traffic(4);
      worst = 1.0e9;
      for (int p = 0; p < PORTS; p++) begin
        longint delivered;
        ring_read(p + 1, REG_LOCK_LOSSES, value);
        if (value != losses_before[p] || model[p].lock_losses != losses_before[p])
          bench_fail($sformatf("workload: port %0d lost lock in the window", p));
        if (window_words[p] != WINDOW)
          bench_fail($sformatf("workload: port %0d took %0d line words in a window of %0d cycles", p,
                               window_words[p], WINDOW));
        delivered = model[p].window_delivered() + window_overheads[p];
        figure = 1000.0 * delivered / WINDOW;
        $display("workload: port %0d delivered %0d of %0d line words (%0d overhead), %0.1f per 1000 cycles", p,
                 delivered, window_words[p], window_overheads[p], figure);
        if (figure < worst)
          worst = figure;
      end
      $display("FIGURE line_words_per_kcycle %0d", $rtoi(worst));
      final_audit();

      // Every payload word is a slot, so a context write waits in its partition
      // for an overhead word. Writes to partitions 3 to 0 go out back to back
      // and reach their core sides within some 50 cycles of each other, since
      // each later packet passes one node fewer. Posted at row position 150,
      // they arrive early in a row and wait there when the core reset comes
      // 510 cycles later. With that delay all four are aborted for positions
      // from about 100 to 200.
      for (int p = 0; p < PORTS; p++)
        gen_run[p] = 1'b1;
      wait_locked(4'hf);
      wait_core(300);
      while (gen_position[3] != HELD_PHASE)
        @(posedge vif.core_clk);
      for (int p = PORTS - 1; p >= 0; p--) begin
        ring_post(p + 1, OP_WRITE, REG_CONTEXT + 4 * HELD_CLIENT + 2, 32'h0000bee0 + p, held[p]);
        held[p].retry_busy = 1'b0;
      end
      wait_core(HELD_DELAY);
      for (int p = 0; p < PORTS; p++)
        if (held[p].done)
          bench_fail($sformatf("workload: the partition %0d context write was answered before the core reset", p));
      core_reset_assert();
      for (int p = 0; p < PORTS; p++) begin
        ring_wait(held[p]);
        if (held[p].status != STATUS_ABORTED)
          bench_fail($sformatf("workload: the partition %0d context write answered status %0d, expected aborted",
                               p, held[p].status));
      end
      wait_ring(4);
      core_reset_release(LINE_START);
      wait_locked(4'hf);
      wait_core(300);
      for (int p = 0; p < PORTS; p++)
        ring_check(p + 1, REG_CONTEXT + 4 * HELD_CLIENT + 2, 0, "workload: aborted context write left no trace");
      ring_write(4, REG_CONTEXT + 4 * HELD_CLIENT + 2, 32'h0000a5a0);
      ring_check(4, REG_CONTEXT + 4 * HELD_CLIENT + 2, 32'h0000a5a0, "workload: context write after the sweep");
      ring_write(4, REG_CONTEXT + 4 * HELD_CLIENT + 1, 32'h0000fff0);
      ring_check(4, REG_CONTEXT + 4 * HELD_CLIENT + 1, 32'h00000010, "workload: lane 1 keeps only count and bank");
      ring_check(4, REG_CAL_WORD + 7, 0, "workload: calendar swept");
      ring_check(4, REG_STATUS, partition_status(3), "workload: partition STATUS after the sweep");
    endtask

    // Idle ports, the first client from idle, the last one removed and back again.
    task test_idle();
      localparam int WINDOW = 4096;
      ring_request r;
      power_on();
      run_traffic(2);
      $display("FIGURE idle_start_ns %0.3f", $realtime);
      wait_core(WINDOW);
      $display("FIGURE idle_end_ns %0.3f", $realtime);
      for (int p = 0; p < PORTS; p++)
        if (link_words[p] != 0)
          bench_fail($sformatf("idle: link %0d carried words", p));

      // ring basics
      check_id(0, "idle: top ID");
      for (int p = 0; p < PORTS; p++) begin
        check_id(p + 1, "idle: partition ID");
        ring_check(p + 1, REG_STATUS, partition_status(p), "idle: partition STATUS");
      end
      ring_check(0, REG_PACER_ENABLED, 0, "idle: PACER_ENABLED");
      ring_check(0, REG_PACER_FILL, 0, "idle: PACER_FILL reads zero");
      ring_expect_status(0, OP_WRITE, REG_ID, 32'h1234, STATUS_ERROR, "idle: write to top ID");
      ring_expect_status(0, OP_WRITE, REG_PACER_ENABLED, 32'h1, STATUS_ERROR, "idle: write to PACER_ENABLED");
      ring_expect_status(0, OP_READ, 16'h3000, 0, STATUS_ERROR, "idle: read of an unknown top address");
      ring_expect_status(0, OP_WRITE, REG_PACER_STATE + 2 * 77, 32'h80123456, STATUS_ERROR,
                         "idle: write to PACER_STATE");
      ring_check(0, REG_PACER_CONFIG + 2 * 77, 0, "idle: PACER_CONFIG after a write to PACER_STATE");
      ring_check(0, REG_PACER_STATE + 2 * 77, 0, "idle: PACER_STATE after a write to it");
      ring_expect_status(1, OP_WRITE, REG_DISCARDED, 32'h5, STATUS_ERROR, "idle: write to DISCARDED");
      ring_expect_status(4, OP_WRITE, REG_STATUS, 32'h7, STATUS_ERROR, "idle: write to partition STATUS");
      ring_expect_status(2, OP_WRITE, REG_CONTEXT + 4 * 9 + 3, 32'h5, STATUS_ERROR, "idle: write to GRANTED");
      ring_expect_status(3, 3, REG_STATUS, 32'h0, STATUS_ERROR, "idle: unknown operation");
      ring_expect_status(4, OP_READ, 16'h3000, 0, STATUS_ERROR, "idle: read of an unknown partition address");
      ring_expect_status(2, OP_READ, REG_UNASSIGNED, 0, STATUS_ERROR, "idle: read of unassigned 0014");
      ring_expect_status(3, OP_WRITE, REG_UNASSIGNED, 32'h1, STATUS_ERROR, "idle: write of unassigned 0014");
      ring_write(2, REG_CONTROL, 32'h0);
      ring_check(2, REG_CONTROL, 32'h0, "idle: CONTROL written 0");
      ring_raw_post({8'h01, 8'h07, 16'h0001, 32'h0}, {8'h01, 8'h02, 16'h0001, 32'h0}, r);
      ring_wait(r);
      ring_raw_post({8'h92, 8'h03, 16'h1234, 32'hcafef00d}, {8'h92, 8'h03, 16'h1234, 32'hcafef00d}, r);
      ring_wait(r);

      // first client from idle, on port 0
      pacer_set(0, 5, 1'b1, 32'h01000000);
      ring_check(0, REG_PACER_ENABLED, 1, "idle: PACER_ENABLED after the first enable");
      model[0].credit_mode[5] = CREDIT_AMPLE;
      for (int p = 0; p < PORTS; p++) begin
        clear_target(p);
        put(p, 40, 5 + p, 14);
        put(p, 41, 5 + p, 13);
        put(p, 170, 5 + p, 12);
        put(p, 301, 5 + p, 14);
        put(p, 302, 5 + p, 6);
        add_watch(p, 5 + p);
      end
      program_standby(4'hf, 1'b1);
      page_switch(4'hf);
      run_traffic(6);
      if (model[0].words_out == 0 || link_words[0] == 0)
        bench_fail("idle: the first client carried nothing");

      // last client removed in mid-traffic
      page_switch(4'hf);
      run_traffic(2);
      pacer_set(0, 5, 1'b0, 32'h01000000);
      freeze_credit(0, 5);
      ring_check(0, REG_PACER_ENABLED, 0, "idle: PACER_ENABLED after the last disable");
      wait_core(2 * PACER_ROUND);
      for (int p = 0; p < PORTS; p++)
        ring_check(p + 1, REG_STATUS, partition_status(p), "idle: STATUS with no client");

      // provisioning again
      pacer_fill(1'b1, 32'h00800000);
      for (int p = 0; p < PORTS; p++) begin
        gen_exact[p] = 1'b1;
        clear_target(p);
        put(p, 7, 60 + p, 14);
        put(p, 8, 61 + p, 11);
        put(p, 260, 60 + p, 14);
        put(p, 480, 62 + p, 3);
        put(p, 505, 63 + p, 14);
        put(p, 511, 63 + p, 14);
        add_watch(p, 60 + p);
        add_watch(p, 63 + p);
      end
      program_standby(4'hf);
      page_switch(4'hf);
      run_traffic(5);

      // Slot 511 is alone in the pipeline when the switch to an empty page
      // stops feeding it, and its word must leave before the pipeline clock
      // stops, with no ring access to reopen it. Its 14-byte slots form a word
      // at seven slots in eight.
      for (int p = 0; p < PORTS; p++)
        clear_target(p);
      program_standby(4'hf);
      page_switch(4'hf, 1'b0);
      for (int p = 0; p < PORTS; p++)
        model[p].check_overdue($realtime, 100.0);
      for (int p = 0; p < PORTS; p++) begin
        ring_check(p + 1, REG_CONTROL, 32'h0, "idle: CONTROL after the switch to an empty page");
        ring_check(p + 1, REG_STATUS, partition_status(p), "idle: STATUS after the switch to an empty page");
      end
      final_audit();
    endtask

    // Every byte that went in has reached the link or waits as the residue.
    function void check_bytes(int p, int client, longint allowed, string what);
      longint missing;
      missing = model[p].bytes_missing(client);
      if (missing != allowed)
        bench_fail($sformatf("%s: port %0d client %0d is missing %0d bytes, expected %0d", what, p, client, missing,
                             allowed));
    endfunction

    // Clients added, removed, moved earlier and later, and brought back with
    // and without their residue.
    task test_pages();
      int base;
      int cleared [PORTS];
      power_on();
      pacer_fill(1'b1, 32'h00400000);
      for (int p = 0; p < PORTS; p++) begin
        base = 16 + 50 * p;
        clear_target(p);
        put(p, 10, base, 14);
        put(p, 300, base, 14);
        put(p, 50, base + 1, 6);
        put(p, 400, base + 2, 10);
        put(p, 100, base + 3, 8);
        put(p, 30, base + 20, 12);
        for (int s = 20; s < 24; s++)
          put(p, s, base + 4, 12);
        for (int j = 0; j < 12; j++) begin
          put(p, 120 + 23 * j, base + 6 + j, 14 - j % 5);
          put(p, 440 + 5 * j, base + 6 + j, 14 - j % 5);
        end
        for (int c = 0; c < 6; c++)
          add_watch(p, base + c);
        // an odd byte total never leaves an empty residue
        gen_odd_client[p][base + 1] = 1'b1;
        gen_odd_client[p][base + 2] = 1'b1;
        gen_odd_client[p][base + 3] = 1'b1;
        gen_odd_client[p][base + 20] = 1'b1;
        add_watch(p, base + 20);
      end
      program_standby(4'hf);
      page_switch(4'hf);
      run_traffic(4);

      // page B: base+1 removed, base+2 earlier, base+3 later, base+20 one slot
      // later (513 slots between its slots), base+5 new
      for (int p = 0; p < PORTS; p++) begin
        base = 16 + 50 * p;
        foreach (watch[p][i])
          if (watch[p][i] != base + 4 && watch[p][i] != base + 5 && model[p].residue_count[watch[p][i]] == 0)
            bench_fail($sformatf("pages: port %0d client %0d has no residue to carry", p, watch[p][i]));
        target[p][50] = '0;
        target[p][400] = '0;
        put(p, 200, base + 2, 10);
        target[p][100] = '0;
        put(p, 350, base + 3, 8);
        target[p][30] = '0;
        put(p, 31, base + 20, 12);
        put(p, 60, base + 5, 14);
        put(p, 61, base + 5, 14);
      end
      program_standby(4'hf);
      page_switch(4'hf);
      run_traffic(5);
      for (int p = 0; p < PORTS; p++) begin
        base = 16 + 50 * p;
        foreach (watch[p][i])
          check_bytes(p, watch[p][i], 0, "pages: after the moves");
      end

      // page D: base+1 back with the residue it kept, base+2 removed
      for (int p = 0; p < PORTS; p++) begin
        base = 16 + 50 * p;
        put(p, 70, base + 1, 6);
        put(p, 71, base + 5, 14);
        target[p][200] = '0;
      end
      program_standby(4'hf, 1'b1);
      page_switch(4'hf);
      run_traffic(2);

      // base+2 comes back as a new client, so its residue is cleared first and
      // its next word starts with the bytes of its next slot
      for (int p = 0; p < PORTS; p++) begin
        base = 16 + 50 * p;
        cleared[p] = model[p].residue_count[base + 2];
        if (cleared[p] == 0)
          bench_fail($sformatf("pages: port %0d client %0d has no residue to clear", p, base + 2));
        ring_write(p + 1, REG_CONTEXT + 4 * (base + 2) + 1, 32'h0);
        model[p].write_lane(base + 2, 1, 16'h0000);
        put(p, 480, base + 2, 9);
      end
      program_standby(4'hf);
      page_switch(4'hf);
      run_traffic(3);
      for (int p = 0; p < PORTS; p++) begin
        base = 16 + 50 * p;
        foreach (watch[p][i])
          check_bytes(p, watch[p][i], 0, "pages: after the returns");
        if (model[p].slots_seen[base + 1] < 10 || model[p].slots_seen[base + 2] < 10)
          bench_fail($sformatf("pages: port %0d returned clients had too few slots", p));
      end
      final_audit();
    endtask

    task test_core_reset();
      ring_request pending;
      ring_request switched [PORTS][2];
      ring_request r;
      bit [31:0] value;
      int target_context;
      power_on();
      pacer_fill(1'b1, 32'h00400000);
      provision_simple(4'hf, 100);
      run_traffic(2);

      // a pacer write waits for its context's visit, so a second one right
      // after the first stays outstanding for most of a round
      target_context = pacer_index(2, 300);
      ring_write(0, REG_PACER_CONFIG + 2 * target_context, 32'h80400000);
      ring_post(0, OP_WRITE, REG_PACER_CONFIG + 2 * target_context, 32'h80500000, pending);
      wait_ring(40);
      if (pending.done)
        bench_fail("core reset: the pacer write was answered before the reset");
      core_reset_assert();
      ring_wait(pending);
      if (pending.status != STATUS_ABORTED)
        bench_fail($sformatf("core reset: the pending request answered status %0d, expected aborted", pending.status));
      check_id(3, "core reset: ID during reset");
      ring_expect_status(1, OP_READ, REG_STATUS, 0, STATUS_BUSY, "core reset: core register during reset");
      wait_ring(4);
      core_reset_release(LINE_START);

      // sweep: ID answers, core registers are busy
      wait_core(400);
      begin
        ring_request id_read;
        ring_request port_read;
        ring_request top_read;
        ring_post(3, OP_READ, REG_ID, 0, id_read);
        id_read.retry_busy = 1'b0;
        ring_post(2, OP_READ, REG_DISCARDED, 0, port_read);
        ring_post(0, OP_READ, REG_STATUS, 0, top_read);
        port_read.retry_busy = 1'b0;
        top_read.retry_busy = 1'b0;
        ring_wait(id_read);
        ring_wait(port_read);
        ring_wait(top_read);
        if (core_rel >= LINE_START)
          bench_fail("core reset: sweep checks came back after the sweep");
        if (id_read.status != STATUS_DONE || id_read.answer != PORT_ID)
          bench_fail($sformatf("core reset: ID during the sweep answered status %0d value %08h", id_read.status,
                               id_read.answer));
        if (port_read.status != STATUS_BUSY || top_read.status != STATUS_BUSY)
          bench_fail($sformatf("core reset: core registers during the sweep answered status %0d and %0d",
                               port_read.status, top_read.status));
      end

      // first ring access after the sweep
      wait_core(LINE_START - core_rel - 8);
      while (core_rel < LINE_START)
        @(posedge vif.core_clk);
      @(posedge vif.ring_clk);
      ring_post(1, OP_READ, REG_CRC_ERRORS, 0, r);
      ring_wait(r);
      $display("core reset: first access after the sweep answered in %0.0f ns after %0d busy answers",
               r.answered - r.sent, r.busy_count);
      if (r.status != STATUS_DONE || r.answer != 0 || r.busy_count != 0)
        bench_fail($sformatf("core reset: first access after the sweep answered status %0d value %0d after %0d busy answers",
                             r.status, r.answer, r.busy_count));

      // the sof sampled at edge 2051 is taken
      wait_locked(4'hf);
      wait_core(300);
      ring_check(0, REG_STATUS, 32'hf, "core reset: lock from the sof at edge 2051");
      for (int p = 0; p < PORTS; p++) begin
        ring_check(p + 1, REG_DISCARDED, model[p].discarded, "core reset: DISCARDED after edge 2051");
        ring_check(p + 1, REG_CAL_WORD + 20, 0, "core reset: calendar swept");
        ring_check(p + 1, REG_CONTEXT + 4 * (100 + 7 * p) + 0, 0, "core reset: context swept");
      end
      ring_check(0, REG_PACER_CONFIG + 2 * target_context, 0, "core reset: aborted pacer write left no trace");
      ring_check(0, REG_PACER_ENABLED, 0, "core reset: pacer swept");
      ring_check(0, REG_PACER_CONFIG, 0, "core reset: pacer context 0 swept");

      // a sof sampled at edge 2050 is ignored
      core_reset_assert();
      wait_ring(3);
      for (int p = 0; p < PORTS; p++)
        gen_sof[p] = 1'b1;
      core_reset_release(LINE_START - 1);
      while (core_rel < LINE_START + 2)
        @(posedge vif.core_clk);
      for (int p = 0; p < PORTS; p++)
        gen_sof[p] = 1'b0;
      wait_core(1500);
      ring_check(0, REG_STATUS, 32'h0, "core reset: no lock from a sof at edge 2050");
      for (int p = 0; p < PORTS; p++)
        ring_check(p + 1, REG_DISCARDED, 0, "core reset: words before edge 2051 ignored");
      for (int p = 0; p < PORTS; p++)
        gen_sof[p] = 1'b1;
      wait_locked(4'hf);
      wait_core(300);

      // page switch with both pages empty and the pipeline stopped
      page_switch(4'hf, 1'b0);
      for (int p = 0; p < PORTS; p++) begin
        ring_post(p + 1, OP_READ, REG_CONTROL, 0, switched[p][0]);
        ring_post(p + 1, OP_READ, REG_CAL_WORD + 3, 0, switched[p][1]);
      end
      for (int p = 0; p < PORTS; p++) begin
        foreach (switched[p][i])
          ring_wait(switched[p][i]);
        if (switched[p][0].status != STATUS_DONE || switched[p][0].answer != 0)
          bench_fail($sformatf("empty page switch: partition %0d CONTROL reads %08h (status %0d)", p,
                               switched[p][0].answer, switched[p][0].status));
        if (switched[p][1].status != STATUS_DONE || switched[p][1].answer != 0)
          bench_fail($sformatf("empty page switch: partition %0d calendar word 3 reads %08h (status %0d)", p,
                               switched[p][1].answer, switched[p][1].status));
      end

      // service comes back after provisioning
      pacer_fill(1'b1, 32'h00400000);
      provision_simple(4'hf, 200);
      run_traffic(3);
      final_audit();
    endtask

    task test_ring_reset();
      ring_request pending;
      ring_request r;
      ring_request late;
      bit [31:0] value;
      int target_context;
      power_on();
      pacer_fill(1'b1, 32'h00400000);
      provision_simple(4'hf, 40);
      for (int p = 0; p < PORTS; p++)
        gen_gaps[p] = GAP_FEC;
      run_traffic(2);

      // pending pacer write dropped by the ring reset
      target_context = pacer_index(1, 400);
      ring_write(0, REG_PACER_CONFIG + 2 * target_context, 32'h80400000);
      ring_post(0, OP_WRITE, REG_PACER_CONFIG + 2 * target_context, 32'h80700000, pending);
      wait_ring(40);
      if (pending.done)
        bench_fail("ring reset: the pacer write was answered before the reset");
      ring_reset_assert();
      if (!pending.cancelled)
        bench_fail("ring reset: the pacer write was not outstanding at the reset");
      wait_ring(8);

      // an ID read whose first byte is sampled at edge 3
      ring_hold = 1'b1;
      ring_raw_post({8'h01, 8'h03, 16'h0000, 32'h0}, {8'h81, 8'h00, 16'h0000, PORT_ID}, r);
      ring_reset_release(RING_START);
      ring_wait(r);
      ring_hold = 1'b0;
      if (r.answered - r.sent > 2000.0)
        bench_fail("ring reset: ID read at edge 3 answered late");

      // the next core request runs; the dropped write may or may not have landed
      ring_read(0, REG_PACER_CONFIG + 2 * target_context, value);
      if (value != 32'h80400000 && value != 32'h80700000)
        bench_fail($sformatf("ring reset: PACER_CONFIG reads %08h after the dropped write", value));
      ring_check(0, REG_PACER_ENABLED, pacer_count(), "ring reset: PACER_ENABLED untouched");
      for (int p = 0; p < PORTS; p++)
        ring_check(p + 1, REG_STATUS, partition_status(p), "ring reset: partition STATUS untouched");
      run_traffic(2);

      // core requests whose first bytes are sampled at edges 11 and 19 come
      // after the eight busy cycles that the reset exchange may take
      ring_reset_assert();
      wait_ring(8);
      ring_post(0, OP_READ, REG_STATUS, 0, r);
      ring_post(4, OP_READ, REG_CONTROL, 0, late);
      r.retry_busy = 1'b0;
      late.retry_busy = 1'b0;
      ring_reset_release(RING_START + 8);
      ring_wait(r);
      ring_wait(late);
      if (r.status != STATUS_DONE || late.status != STATUS_DONE)
        bench_fail($sformatf("ring reset: core requests from edge 11 answered status %0d and %0d", r.status,
                             late.status));
      ring_tx_from = RING_START - 1;

      // a packet whose start is sampled at edge 2 is ignored
      ring_reset_assert();
      wait_ring(8);
      ring_hold = 1'b1;
      for (int i = 0; i < 8; i++)
        ring_tx.push_back({1'b1, i == 0, 8'({8'h01, 8'h02, 16'h0000, 32'h0} >> (56 - 8 * i))});
      ring_reset_release(RING_START - 1);
      wait_ring(200);
      ring_tx_from = RING_START - 1;
      ring_hold = 1'b0;

      // a partition request in flight at a ring reset
      ring_post(3, OP_WRITE, REG_CAL_ENTRY + 77, make_entry(9, 1'b1, 3), pending);
      while (pending.sent == 0.0)
        @(posedge vif.ring_clk);
      wait_ring(20);
      ring_reset_assert();
      wait_ring(8);
      ring_reset_release(RING_START);
      ring_read(3, REG_CAL_ENTRY + 77, value);
      if (value != make_entry(9, 1'b1, 3) && (!pending.cancelled || value != model[2].page[model[2].standby()][77]))
        bench_fail($sformatf("ring reset: calendar entry reads %08h after a write cut by the reset", value));
      model[2].page[model[2].standby()][77] = value[15:0];
      for (int p = 0; p < PORTS; p++)
        check_id(p + 1, "ring reset: ID after the reset");
      run_traffic(3);
      final_audit();
    endtask

    task test_lock();
      localparam int FRACTION_CLIENT = 500;
      ring_request r;
      bit [31:0] first;
      bit [31:0] second;
      bit [31:0] lane;
      longint losses;
      power_on();
      pacer_fill(1'b1, 32'h00400000);
      provision_simple(4'hf, 150);
      // 1.25 words a visit, on a client with no slot
      pacer_set(1, FRACTION_CLIENT, 1'b1, 32'h00014000);
      gen_gaps[3] = GAP_FEC;
      run_traffic(2);

      // four bad overhead numbers: flywheel
      losses = model[0].lock_losses;
      gen_bad_overheads[0] = 4;
      run_traffic(4);
      if (model[0].lock_losses != losses)
        bench_fail("lock: model lost lock on four bad overhead numbers");
      ring_check(1, REG_LOCK_LOSSES, losses, "lock: flywheel through four bad numbers");

      // five bad overhead numbers: lock lost and regained
      gen_bad_overheads[0] = 5;
      while (gen_bad_overheads[0] != 0)
        wait_core(16);
      wait_core(300);
      ring_check(1, REG_LOCK_LOSSES, losses + 1, "lock: five bad numbers");
      wait_locked(4'h1);
      wait_core(300);
      ring_check(1, REG_STATUS, partition_status(0), "lock: regained");

      // port 1 stops mid-row; the pacer grants nothing while it is out of lock,
      // and a page switch waits for the next locked slot 0
      for (int s = 0; s < SLOTS; s++)
        target[1][s] = model[1].page[model[1].active][s];
      program_standby(4'h2);
      while (gen_position[1] != 100)
        @(posedge vif.core_clk);
      gen_run[1] = 1'b0;
      // port 2 pauses below the limit
      while (gen_position[2] != 1)
        @(posedge vif.core_clk);
      gen_run[2] = 1'b0;
      wait_core(220);
      gen_run[2] = 1'b1;
      wait_core(QUIET_LIMIT);
      ring_check(0, REG_STATUS, 32'hd, "lock: port 1 out of lock after the line stopped");
      ring_post(2, OP_WRITE, REG_CONTROL, 32'h1, r);
      r.switch_port = 1;
      r.slot0_mark = slot0_seen[1];
      ring_wait(r);
      if (r.status != STATUS_DONE)
        bench_fail($sformatf("lock: CONTROL write answered status %0d", r.status));
      ring_check(2, REG_CONTROL, 32'h1, "lock: CONTROL while the switch waits for lock");
      ring_check(2, REG_STATUS, partition_status(1), "lock: partition 1 STATUS while stopped");
      ring_expect_status(2, OP_READ, REG_CAL_WORD + 5, 0, STATUS_ERROR, "lock: calendar read while a switch is pending");
      ring_expect_status(2, OP_WRITE, REG_CAL_ENTRY + 9, make_entry(3, 1'b1, 4), STATUS_ERROR,
                         "lock: calendar write while a switch is pending");
      ring_read(0, REG_PACER_STATE + 2 * pacer_index(1, FRACTION_CLIENT), first);
      wait_core(PACER_ROUND + 200);
      ring_read(0, REG_PACER_STATE + 2 * pacer_index(1, FRACTION_CLIENT), second);
      ring_read(2, REG_CONTEXT + 4 * FRACTION_CLIENT + 3, lane);
      if (first != second)
        bench_fail($sformatf("lock: pacer granted to an unlocked port, %08h then %08h", first, second));
      if (lane != {18'h0, second[29:16]} || second[31:30] != 0 || {second[29:0]} % 30'h14000 != 0)
        bench_fail($sformatf("lock: PACER_STATE %08h and GRANTED %08h disagree", second, lane));
      gen_run[1] = 1'b1;
      wait_locked(4'h2);
      while (model[1].switch_pending)
        wait_core(8);
      wait_core(200);
      ring_check(2, REG_CONTROL, 32'h0, "lock: CONTROL after the switch at lock");
      ring_check(2, REG_STATUS, partition_status(1), "lock: partition 1 STATUS after the switch at lock");
      wait_core(2 * PACER_ROUND);
      ring_read(0, REG_PACER_STATE + 2 * pacer_index(1, FRACTION_CLIENT), first);
      if (first[29:0] - second[29:0] < 30'h14000 || first[29:0] - second[29:0] > 3 * 30'h14000 ||
          (first[29:0] - second[29:0]) % 30'h14000 != 0)
        bench_fail($sformatf("lock: pacer grants after relock, %08h then %08h", second, first));
      run_traffic(2);
      final_audit();
    endtask

    task test_credit();
      localparam int BUSY = 77;
      localparam int CLAMPED = 91;
      localparam int STARVED = 33;
      ring_request r;
      bit [13:0] start;
      power_on();
      pacer_fill(1'b1, 32'h00400000);

      // port 0: one client on every slot with its pacer context off
      clear_target(0);
      for (int s = 0; s < SLOTS; s++)
        put(0, s, BUSY, 14);
      gen_exact[0] = 1'b1;
      add_watch(0, BUSY);
      pacer_set(0, BUSY, 1'b0, 0);

      // port 1: counting errors
      clear_target(1);
      for (int j = 0; j < 40; j++)
        put(1, (13 * j) % SLOTS, 200 + j % 20, 2 + j % 13);
      gen_crc_rate[1] = 30;
      gen_count_rate[1] = 30;
      add_watch(1, 200);
      add_watch(1, 205);

      // port 3: a client with no credit among ample ones
      clear_target(3);
      for (int j = 0; j < 30; j++)
        put(3, (29 * j + 3) % SLOTS, j % 3 == 0 ? STARVED : 300 + j, 14);
      add_watch(3, STARVED);
      add_watch(3, 301);
      pacer_set(3, STARVED, 1'b0, 0);
      freeze_credit(3, STARVED);
      freeze_credit(0, BUSY);

      // port 2: one client granted 3,000 words a visit for two rounds before its slots
      clear_target(2);
      for (int j = 0; j < 16; j++)
        put(2, 31 * j + 7, j < 4 ? CLAMPED : 120 + j, 14);
      add_watch(2, CLAMPED);
      add_watch(2, 125);

      program_standby(4'hf);
      pacer_set(2, CLAMPED, 1'b1, 3000 << 16);
      wait_core(PACER_ROUND);
      pacer_set(2, CLAMPED, 1'b0, 0);
      freeze_credit(2, CLAMPED);
      if (model[2].granted[CLAMPED] <= CREDIT_CAP)
        bench_fail($sformatf("credit: clamped client holds only %0d words", model[2].granted[CLAMPED]));
      ring_check(0, REG_PACER_ENABLED, PACER_CONTEXTS - 3, "credit: PACER_ENABLED");
      page_switch(4'hf);
      run_traffic(2);
      if (model[0].credit_drops == 0)
        bench_fail("credit: busy client did not run out of credit");

      // lane 0 write to the busy client: 200 more words, wherever it lands
      start = model[0].granted[BUSY] - 200;
      ring_idle_wait();
      model[0].begin_float(BUSY, start, $realtime);
      ring_post(1, OP_WRITE, REG_CONTEXT + 4 * BUSY, {18'h0, start}, r);
      ring_wait(r);
      if (r.status != STATUS_DONE)
        bench_fail("credit: lane 0 write refused");
      model[0].float_answered = r.answered;
      run_traffic(3);
      if (model[0].float_placed == 0)
        bench_fail("credit: lane 0 write of the busy client never showed on the link");
      run_traffic(1);
      final_audit();
    endtask

    task test_backpressure();
      power_on();
      pacer_fill(1'b1, 32'h00400000);
      for (int p = 0; p < PORTS; p++) begin
        clear_target(p);
        for (int s = 0; s < SLOTS; s++)
          if ((s / 96) % 2 == 0)
            put(p, s, (s * 7 + p) % 300, 14);
        gen_exact[p] = p == 0;
        add_watch(p, (70 * 7 + p) % 300);
      end
      program_standby(4'hf);
      page_switch(4'hf);
      run_traffic(1);
      ready_mode[0] = READY_LIMIT;
      ready_mode[1] = READY_BEYOND;
      ready_mode[2] = READY_RANDOM;
      ready_mode[3] = READY_LIMIT;
      model[1].lossy = 1'b1;
      model[2].lossy = 1'b1;
      run_traffic(10);
      $display("backpressure: link 0 held ready low %0d times for 8 cycles, %0d with a backlog of 6 or more",
               stalls[0], loaded_stalls[0]);
      $display("backpressure: words dropped at the merge of links 1 and 2, %0d and %0d", model[1].merge_drops,
               model[2].merge_drops);
      if (loaded_stalls[0] < 10)
        bench_fail("backpressure: too few 8-cycle stalls met a burst");
      if (model[1].merge_drops <= 256)
        bench_fail($sformatf("backpressure: link 1 dropped %0d words, too few to carry into bit 8 of DROP1",
                             model[1].merge_drops));
      final_audit();
    endtask

    task test_calendars();
      int client;
      power_on();
      pacer_fill(1'b1, 32'h00400000);

      // port 0: nine clients on slots 100 to 108 with residues from slots 202 to 234
      clear_target(0);
      for (int i = 0; i < 9; i++) begin
        put(0, 100 + i, 10 + i, 14);
        put(0, 202 + 4 * i, 10 + i, 14);
        add_watch(0, 10 + i);
      end
      client = 40;
      for (int s = 90; s < 250; s++)
        if (target[0][s] == '0) begin
          put(0, s, client, 13);
          client++;
        end

      // port 1: slots 2 mod 4 only, each client twice, 256 slots apart
      clear_target(1);
      for (int j = 0; j < 64; j++) begin
        put(1, 2 + 4 * j, 100 + j, 14);
        put(1, 258 + 4 * j, 100 + j, 14);
      end
      add_watch(1, 100);
      add_watch(1, 163);

      // port 2: 256 single-slot clients in a row, so each residue read falls in
      // the bank pair that the same cycle writes, a multiframe after its write
      clear_target(2);
      for (int j = 0; j < 256; j++)
        put(2, 128 + j, 200 + j, 14 - j % 3);
      add_watch(2, 200);
      add_watch(2, 331);

      // ports 0 to 2 also carry clients whose slots are five apart
      for (int i = 0; i < 60; i++)
        put(0, 300 + i, 470 + i % 5, 14 - i % 4);
      add_watch(0, 470);
      add_watch(0, 473);
      for (int j = 0; j < 40; j++) begin
        put(1, 4 * j, 400 + j, 13);
        put(1, 4 * j + 5, 400 + j, 14);
      end
      add_watch(1, 400);
      add_watch(1, 427);
      for (int i = 0; i < 60; i++)
        put(2, 400 + i, 470 + i % 5, 14 - i % 4);
      add_watch(2, 470);
      add_watch(2, 474);

      // port 3: one client at every distance from 1 to 6
      clear_target(3);
      for (int d = 1; d <= 6; d++)
        for (int i = 0; i < 72; i++)
          put(3, 80 * (d - 1) + i, 300 + 10 * d + i % d, 14 - (i % d) % 4);
      for (int d = 1; d <= 6; d++)
        add_watch(3, 300 + 10 * d);

      program_standby(4'hf);
      page_switch(4'hf);
      run_traffic(8);
      final_audit();
    endtask

    task test_random();
      int pool [PORTS][200];
      random_state = 64'h0123456789abcdef;
      power_on();
      pacer_fill(1'b1, 32'h00400000);
      for (int round = 0; round < 2; round++) begin
        for (int p = 0; p < PORTS; p++) begin
          clear_target(p);
          for (int i = 0; i < 200; i++)
            pool[p][i] = random(CLIENTS);
          for (int s = 0; s < SLOTS; s++)
            if (random(100) < 30)
              put(p, s, pool[p][random(200)], random(4) == 0 ? random(15) : 14 - random(3));
          add_watch(p, target[p][random(SLOTS) / 2 * 2][8:0]);
          gen_gaps[p] = GAP_FEC;
          gen_crc_rate[p] = 4;
          gen_count_rate[p] = 4;
        end
        program_standby(4'hf);
        page_switch(4'hf);
        run_traffic(3);
      end
      final_audit();
    endtask

    // ------------------------------------------------------------------
    // Context accesses between the slots of a client

    function bit [15:0] step_value(int p, int client, int step, int offset);
      bit [13:0] granted;
      bit [13:0] used;
      granted = model[p].granted[client];
      case (step)
        STEP_OVER: return {2'b00, 14'(granted - 14'd4097 - 14'(offset))};
        STEP_EMPTY: return {2'b00, granted};
        STEP_FEW: return {2'b00, 14'(granted - 14'd3)};
        STEP_HIGH: begin
          // a used total with bit 12 set and some credit left
          for (int credit = 200; credit <= 4096; credit++) begin
            used = granted - 14'(credit);
            if (used[12])
              return {2'b00, used};
          end
          return {2'b00, 14'(granted - 14'd200)};
        end
        STEP_DROPS: return 16'h8000 ^ 16'(offset * 977);
        STEP_ONES: return 16'hffff;
        // unused bits set, no residue and bank 1
        default: return 16'hfff0;
      endcase
    endfunction

    // Sent just after a slot of its client has entered the line, a step must be
    // answered before the next one, so the model can apply it in slot order.
    // Returns 0 if the residue in hand did not suit the step.
    task context_step(input int p, input int client, input int step, input int lane, input int hand,
                      input int offset, output bit made);
      ring_request r;
      longint seen;
      int lane_used;
      bit [15:0] value;
      bit [15:0] expected;
      made = 1'b0;
      seen = model[p].slots_seen[client];
      if (hand == HAND_SOME && model[p].residue_count[client] == 0 ||
          hand == HAND_NONE && model[p].residue_count[client] != 0)
        return;
      made = 1'b1;
      case (step)
        STEP_CHECK: lane_used = lane;
        STEP_DROPS, STEP_ONES: lane_used = 2;
        STEP_CLEAR: lane_used = 1;
        default: lane_used = 0;
      endcase
      value = step_value(p, client, step, offset);
      expected = model[p].lane_value(client, lane_used);
      ring_post(p + 1, step == STEP_CHECK ? OP_READ : OP_WRITE, REG_CONTEXT + 4 * client + lane_used,
                step == STEP_CHECK ? 32'h0 : {16'h0000, value}, r);
      ring_wait(r);
      if (model[p].slots_seen[client] != seen)
        bench_fail($sformatf("contexts: partition %0d client %0d step %0d met a slot of its client", p, client,
                             step));
      if (r.status != STATUS_DONE) begin
        bench_fail($sformatf("contexts: partition %0d client %0d lane %0d answered status %0d", p, client,
                             lane_used, r.status));
        return;
      end
      if (step != STEP_CHECK) begin
        model[p].write_lane(client, lane_used, value);
        return;
      end
      // bit 4 of lane 1 is the residue's bank, which the partition chooses
      if (lane_used == 1) begin
        if (model[p].residue_count[client] != 0)
          banks_seen[p][r.answer[4]]++;
        r.answer[4] = 1'b0;
      end
      if (r.answer !== {16'h0000, expected})
        bench_fail($sformatf("contexts: partition %0d client %0d lane %0d reads %08h, expected %04h", p, client,
                             lane_used, r.answer, expected));
    endtask

    // The steps of one port, each sent to whichever client has a slot next
    task context_steps(input int p, input int clients [4]);
      localparam int STEPS = 15;
      int steps [STEPS] = '{STEP_CHECK, STEP_OVER, STEP_CHECK, STEP_OVER, STEP_CHECK, STEP_EMPTY, STEP_FEW,
                            STEP_DROPS, STEP_CHECK, STEP_ONES, STEP_CHECK, STEP_CLEAR, STEP_CHECK, STEP_HIGH,
                            STEP_CHECK};
      int lanes [STEPS] = '{0, 0, 0, 0, 0, 0, 0, 2, 2, 2, 2, 1, 1, 0, 0};
      int hands [STEPS] = '{HAND_ANY, HAND_SOME, HAND_ANY, HAND_NONE, HAND_ANY, HAND_SOME, HAND_ANY,
                            HAND_SOME, HAND_ANY, HAND_SOME, HAND_ANY, HAND_SOME, HAND_ANY, HAND_ANY, HAND_ANY};
      int next [4];
      longint seen [4];
      bit made;
      int chosen;
      for (int j = 0; j < 4; j++) begin
        next[j] = 0;
        seen[j] = model[p].slots_seen[clients[j]];
      end
      while (next[0] < STEPS || next[1] < STEPS || next[2] < STEPS || next[3] < STEPS) begin
        // the client whose slot went by last
        chosen = -1;
        while (chosen < 0) begin
          @(posedge vif.core_clk);
          for (int j = 0; j < 4; j++) begin
            if (model[p].slots_seen[clients[j]] != seen[j]) begin
              seen[j] = model[p].slots_seen[clients[j]];
              if (next[j] < STEPS)
                chosen = j;
            end
          end
        end
        context_step(p, clients[chosen], steps[next[chosen]], lanes[next[chosen]], hands[next[chosen]],
                     17 * chosen + 5 * next[chosen], made);
        if (made)
          next[chosen]++;
        for (int j = 0; j < 4; j++)
          seen[j] = model[p].slots_seen[clients[j]];
      end
    endtask

    // A client without slots keeps whatever software writes to lanes 0 to 2.
    task idle_lanes(input int p, input int client);
      bit [15:0] patterns [6] = '{16'ha5c3, 16'h5a3c, 16'hffff, 16'h8001, 16'h7ffe, 16'h0000};
      bit [15:0] value;
      for (int i = 0; i < 6; i++) begin
        for (int lane = 0; lane < 3; lane++) begin
          value = patterns[(i + lane) % 6];
          ring_write(p + 1, REG_CONTEXT + 4 * client + lane, {16'h0000, value});
          // unused bits of lanes 0 and 1 read as zero
          if (lane == 0)
            value[15:14] = 2'b00;
          if (lane == 1)
            value[15:5] = '0;
          ring_check(p + 1, REG_CONTEXT + 4 * client + lane, {16'h0000, value}, "contexts: idle client lane");
        end
      end
    endtask

    // Clamp clients gather grants with no slots and are then frozen. Over the
    // four increments, bit 4 of G and bit 8 of G - 4095 take both values in
    // every port for any count of two to five visits. Each step is made
    // between two of their slots on a line at half rate, so a ring round trip
    // fits. One or two fillers follow each clamp client in its bank pair. The
    // last slot of such a run writes bank 0 and each slot before it takes the
    // bank that the next one's read leaves free, so the clamp client's residue
    // lands in bank 0 or bank 1. The fillers have no grants, and only the
    // clamp clients reach the links.
    task test_contexts();
      bit [27:0] increments [4] = '{28'h87cd20f, 28'h9dcd20f, 28'ha003a5b, 28'h9e03a5b};
      int clamp [PORTS][4];
      int filler;
      int index;
      int p;
      int q;
      bit found;
      bit [31:0] value;
      power_on();
      for (int n = 0; n < 16; n++) begin
        index = (341 * n) % PACER_CONTEXTS;
        clamp[n % 4][n / 4] = index / 4;
      end

      // grants with no slots, in the order of the pacer's visits
      for (int n = 0; n < 16; n++)
        pacer_set(n % 4, clamp[n % 4][n / 4], 1'b1, increments[(n / 4 + n % 4) % 4]);
      wait_core(PACER_ROUND);
      for (int n = 0; n < 16; n++)
        pacer_set(n % 4, clamp[n % 4][n / 4], 1'b0, 0);
      for (p = 0; p < PORTS; p++) begin
        for (int j = 0; j < 4; j++) begin
          ring_read(p + 1, REG_CONTEXT + 4 * clamp[p][j] + 3, value);
          model[p].granted[clamp[p][j]] = value[13:0];
          found = 1'b0;
          for (int visits = 2; visits <= 5; visits++)
            if (value == (visits * longint'(increments[(j + p) % 4])) >> 16)
              found = 1'b1;
          if (!found)
            bench_fail($sformatf("contexts: partition %0d client %0d granted %0d, not two to five visits at %07h",
                                 p, clamp[p][j], value, increments[(j + p) % 4]));
        end
      end
      ring_check(0, REG_PACER_ENABLED, 0, "contexts: PACER_ENABLED after the clamp clients");

      for (p = 0; p < PORTS; p++) begin
        gen_gaps[p] = GAP_STRETCH;
        gen_exact[p] = 1'b1;
        clear_target(p);
        for (int j = 0; j < 4; j++) begin
          q = 64 + 128 * j + 5 * p;
          filler = (clamp[p][j] >= 256 ? 272 : 96) + 8 * j + p;
          put(p, q, clamp[p][j], 8);
          put(p, q - 40, filler, 13);
          put(p, q + 1, filler, 13);
          if (j % 2 == 0) begin
            put(p, q - 39, filler + 32, 13);
            put(p, q + 2, filler + 32, 13);
            add_watch(p, filler + 32);
          end
          add_watch(p, clamp[p][j]);
          add_watch(p, filler);
        end
      end
      program_standby(4'hf);
      page_switch(4'hf);

      for (p = 0; p < PORTS; p++) begin
        automatic int port = p;
        fork
          context_steps(port, clamp[port]);
        join_none
      end
      wait fork;
      if (banks_seen[0][1] + banks_seen[1][1] + banks_seen[2][1] + banks_seen[3][1] == 0)
        bench_fail("contexts: no residue was ever read from bank 1 of its pair");
      for (p = 0; p < PORTS; p++) begin
        $display("contexts: port %0d made %0d clamps with a word and %0d without, residues read in bank 0 %0d, bank 1 %0d",
                 p, model[p].clamps_sent, model[p].clamps_held, banks_seen[p][0], banks_seen[p][1]);
        if (model[p].clamps_sent == 0 || model[p].clamps_held == 0)
          bench_fail($sformatf("contexts: port %0d made %0d clamps with a word and %0d without", p,
                               model[p].clamps_sent, model[p].clamps_held));
      end

      for (p = 0; p < PORTS; p++) begin
        automatic int port = p;
        fork
          idle_lanes(port, 500 + port);
        join_none
      end
      wait fork;
      final_audit();
    endtask

    // ------------------------------------------------------------------
    // Helpers of the directed tests

    // words of 16 bytes per pacer round from a client on every slot of a
    // full-rate line, as an increment with 16 fraction bits
    function bit [27:0] round_increment(int bytes, real margin_ppm);
      real words;
      words = 4096.0 * 238.0 / 239.0 * bytes / 16.0 * (1.0 + margin_ppm * 1.0e-6);
      return 28'($rtoi(words * 65536.0 + 0.999));
    endfunction

    function void fill_client(int p, int client, int nominal);
      clear_target(p);
      for (int s = 0; s < SLOTS; s++)
        put(p, s, client, nominal);
    endfunction

    // Enables a context whose grants the model places from the link. The
    // write cannot reach the pacer before it is posted, and its answer comes
    // after the visit that applied it.
    task pace_enable(input int p, input int client, input bit [27:0] increment);
      ring_request r;
      model[p].pace_start(client, model[p].granted[client], 16'h0000, increment, core_edge);
      ring_post(0, OP_WRITE, REG_PACER_CONFIG + 2 * pacer_index(p, client), {4'h8, increment}, r);
      ring_wait(r);
      if (r.status != STATUS_DONE)
        bench_fail($sformatf("pacer: enable of port %0d client %0d answered status %0d", p, client, r.status));
      pacer_on[pacer_index(p, client)] = 1'b1;
      model[p].pace_bound(client, core_edge + 64);
    endtask

    // Disables a paced context half a round before its next grant, so that the
    // model knows which visit applies it, and checks the granted total.
    task pace_stop(input int p, input int client);
      bit [31:0] state;
      bit [31:0] lane;
      longint index;
      if (model[p].phase_high[client] - model[p].phase_low[client] > 1024)
        bench_fail($sformatf("pacer: port %0d client %0d grants were never placed closer than %0d cycles", p,
                             client, model[p].phase_high[client] - model[p].phase_low[client]));
      index = model[p].pace_index[client];
      while (model[p].phase_low[client] + longint'(PACER_ROUND) * index - 2048 < core_edge + 16)
        index++;
      wait_until_edge(model[p].phase_low[client] + longint'(PACER_ROUND) * index - 2048);
      model[p].pace_limit[client] = index;
      pacer_set(p, client, 1'b0, 0);
      wait_core(64);
      ring_read(0, REG_PACER_STATE + 2 * pacer_index(p, client), state);
      ring_read(p + 1, REG_CONTEXT + 4 * client + 3, lane);
      if (model[p].pace_pending(client))
        bench_fail($sformatf("pacer: port %0d client %0d still waits for grant %0d", p, client,
                             model[p].pace_index[client]));
      if (state[29:16] !== model[p].granted[client] || lane !== {18'h0, state[29:16]})
        bench_fail($sformatf("pacer: port %0d client %0d PACER_STATE %08h and GRANTED %08h, model %0d after %0d grants",
                             p, client, state, lane, model[p].granted[client], model[p].grants_placed[client]));
      model[p].credit_mode[client] = CREDIT_FIXED;
    endtask

    // stops the lines of some ports and lets their pipelines drain
    task line_stop(input bit [3:0] mask);
      for (int p = 0; p < PORTS; p++)
        if (mask[p])
          gen_run[p] = 1'b0;
      wait_core(QUIET_LIMIT + 200);
    endtask

    task check_lane(input int p, input int client, input int lane, input bit [15:0] expected, input string what);
      ring_check(p + 1, REG_CONTEXT + 4 * client + lane, {16'h0000, expected}, what);
    endtask

    // ------------------------------------------------------------------
    // Full calendars of single-slot clients on ports 0 and 1. From the same
    // page, port 0 switches to one in which clients A and B swap slots and
    // port 1 to a random permutation.

    task test_swap();
      localparam int CLIENT_A = 10;
      localparam int CLIENT_B = 500;
      int order [SLOTS];
      int swap_slot;
      random_state = 64'h5eed5a17c0ffee00;
      power_on();
      pacer_fill(1'b1, 32'h00400000);
      gen_run[2] = 1'b0;
      gen_run[3] = 1'b0;
      for (int p = 0; p < 2; p++) begin
        clear_target(p);
        for (int s = 0; s < SLOTS; s++)
          put(p, s, s, 13 + s % 2);
        // odd byte totals, so A and B always hold a residue
        put(p, CLIENT_A, CLIENT_A, 14);
        put(p, CLIENT_B, CLIENT_B, 14);
        gen_odd_client[p][CLIENT_A] = 1'b1;
        gen_odd_client[p][CLIENT_B] = 1'b1;
        add_watch(p, CLIENT_A);
        add_watch(p, CLIENT_B);
        add_watch(p, 3 + p);
      end
      program_standby(4'h3);
      page_switch(4'h3);
      run_traffic(2);

      // A and B swap slots, so A waits 1,002 slots for its next one
      if (model[0].residue_count[CLIENT_A] == 0 || model[0].residue_count[CLIENT_B] == 0)
        bench_fail($sformatf("swap: clients %0d and %0d carry no residue", CLIENT_A, CLIENT_B));
      put(0, CLIENT_A, CLIENT_B, 14);
      put(0, CLIENT_B, CLIENT_A, 14);

      for (int s = 0; s < SLOTS; s++)
        order[s] = s;
      for (int s = SLOTS - 1; s > 0; s--) begin
        swap_slot = random(s + 1);
        {order[s], order[swap_slot]} = {order[swap_slot], order[s]};
      end
      for (int s = 0; s < SLOTS; s++)
        put(1, s, order[s], order[s] == CLIENT_A || order[s] == CLIENT_B ? 14 : 13 + order[s] % 2);
      program_standby(4'h3);
      page_switch(4'h3);
      run_traffic(3);

      for (int p = 0; p < 2; p++)
        for (int c = 0; c < CLIENTS; c++) begin
          if (model[p].slots_seen[c] < 4)
            bench_fail($sformatf("swap: port %0d client %0d had %0d slots", p, c, model[p].slots_seen[c]));
          check_bytes(p, c, 0, "swap: after the switch");
          if (model[p].lost_spans[c].size() != 0)
            bench_fail($sformatf("swap: port %0d client %0d lost words", p, c));
        end
      final_audit();
      for (int p = 0; p < 2; p++)
        if (model[p].credit_drops != 0 || model[p].merge_drops != 0)
          bench_fail($sformatf("swap: port %0d dropped words", p));
    endtask

    // ------------------------------------------------------------------
    // A client that runs 1/13 fast on every slot. Port 0 has its increment set
    // from the fastest rate with a margin, port 1 from the nominal rate.

    task test_fast_client();
      localparam int FAST = 77;
      localparam int NOMINAL = 78;
      localparam int ROUNDS = 10;
      bit [27:0] fast_increment;
      bit [27:0] nominal_increment;
      bit [31:0] value;
      bit [31:0] lanes [4];
      longint drops_before;
      longint drops_after;
      power_on();
      fast_increment = round_increment(14, 150.0);
      nominal_increment = round_increment(13, 0.0);
      fill_client(0, FAST, 13);
      fill_client(1, NOMINAL, 13);
      gen_fast_client[0][FAST] = 1'b1;
      gen_fast_client[1][NOMINAL] = 1'b1;
      program_standby(4'h3);

      // port 0 follows the credit rule, and port 1 starts with no credit at all
      pacer_set(0, FAST, 1'b1, fast_increment);
      model[0].credit_mode[FAST] = CREDIT_AMPLE;
      page_switch(4'h3);
      pace_enable(1, NOMINAL, nominal_increment);
      // once starved, port 1 loses what 14-byte slots carry beyond 13-byte ones,
      // 4096 x 238/239 / 16 = 254.9 words a round
      wait_core(2 * PACER_ROUND);
      drops_before = model[1].credit_drops;
      wait_core(ROUNDS * PACER_ROUND);
      drops_after = model[1].credit_drops - drops_before;
      $display("fast client: port 1 dropped %0d words in %0d rounds at the nominal increment", drops_after, ROUNDS);
      if (drops_after < ROUNDS * 254 - 300 || drops_after > ROUNDS * 255 + 300)
        bench_fail($sformatf("fast client: %0d words dropped in %0d rounds, expected about %0d", drops_after,
                             ROUNDS, ROUNDS * 255));
      ring_check(1, REG_CREDIT_DROPS, 0, "fast client: CREDIT_DROPS with the fastest-rate increment");
      check_lane(0, FAST, 2, 16'h0000, "fast client: lane 2 with the fastest-rate increment");

      // CREDIT_DROPS and lane 2 of port 1 are compared once traffic has stopped
      pace_stop(1, NOMINAL);
      line_stop(4'h1);
      add_watch(1, NOMINAL);
      pacer_set(0, FAST, 1'b0, 0);
      final_audit();

      // credit of the fast client stayed between 1 and the clamp
      for (int lane = 0; lane < 4; lane++) begin
        ring_read(1, REG_CONTEXT + 4 * FAST + lane, value);
        lanes[lane] = value;
      end
      value = 32'(14'(lanes[3][13:0] - lanes[0][13:0]));
      if (lanes[2] !== 32'h0 || value == 0 || value > CREDIT_CAP)
        bench_fail($sformatf("fast client: port 0 ends with G %0d, U %0d and D %0d", lanes[3], lanes[0], lanes[2]));
    endtask

    // ------------------------------------------------------------------
    // Grants to a client that owns every slot, so the grant write meets the
    // slot's lane 3 read at nearly every visit. G passes 4,095 to 4,096 and
    // later 8,191 and 16,383 while credit stays between 1 and 4,096, so the
    // model expects every word sent and U to count them.

    task test_grant_read();
      localparam int CLIENT = 300;
      localparam int ROUNDS = 14;
      power_on();
      fill_client(0, CLIENT, 6);
      gen_exact[0] = 1'b1;
      add_watch(0, CLIENT);
      program_standby(4'h1);
      model[0].credit_mode[CLIENT] = CREDIT_AMPLE;

      // 4,095 words before the first slot, then grants that add nothing
      pacer_set(0, CLIENT, 1'b1, 4095 << 16);
      pacer_set(0, CLIENT, 1'b1, 0);
      page_switch(4'h1);

      // each write is applied at the next visit, one round after the last
      pacer_set(0, CLIENT, 1'b1, 1 << 16);
      pacer_set(0, CLIENT, 1'b1, 1520 << 16);
      pacer_set(0, CLIENT, 1'b1, 28'h5f98000);
      wait_core(ROUNDS * PACER_ROUND);
      line_stop(4'h1);
      pacer_set(0, CLIENT, 1'b0, 0);
      freeze_credit(0, CLIENT);
      $display("grant read: client %0d sent %0d words, G ends at %0d", CLIENT, model[0].words_out,
               model[0].granted[CLIENT]);
      check_lane(0, CLIENT, 0, model[0].lane_value(CLIENT, 0), "grant read: U counts every word");
      final_audit();
    endtask

    // ------------------------------------------------------------------
    // The first client of an idle port gets its grants while the pipeline
    // clock is stopped.

    task test_idle_credit();
      localparam int CLIENT = 111;
      bit [31:0] lanes [4];
      power_on();
      fill_client(3, CLIENT, 14);
      gen_exact[3] = 1'b1;
      program_standby(4'h8);
      ring_check(4, REG_STATUS, partition_status(3), "idle credit: no entry enabled");
      model[3].credit_mode[CLIENT] = CREDIT_AMPLE;
      pacer_set(3, CLIENT, 1'b1, round_increment(14, 150.0));
      wait_core(PACER_ROUND + 500);
      page_switch(4'h8);
      wait_core(PACER_ROUND);
      ring_check(4, REG_CREDIT_DROPS, 0, "idle credit: CREDIT_DROPS in the first round");
      if (model[3].words_out < 3000)
        bench_fail($sformatf("idle credit: only %0d words in the first round", model[3].words_out));
      line_stop(4'h8);
      pacer_set(3, CLIENT, 1'b0, 0);
      final_audit();
      for (int lane = 0; lane < 4; lane++)
        ring_read(4, REG_CONTEXT + 4 * CLIENT + lane, lanes[lane]);
      if (lanes[2] !== 32'h0 || 14'(lanes[3][13:0] - lanes[0][13:0]) == 0 ||
          14'(lanes[3][13:0] - lanes[0][13:0]) > CREDIT_CAP)
        bench_fail($sformatf("idle credit: client ends with G %0d, U %0d and D %0d", lanes[3], lanes[0], lanes[2]));
    endtask

    // ------------------------------------------------------------------
    // A context read in partition 0 waits for an overhead word, and a request
    // for partition 3 passes node 1 as the answer becomes ready. The read is
    // sent at the line phase that makes it wait longest, and the request for
    // partition 3 follows it with a gap that grows from 0.

    // sends the read and, unless the gap is negative, the request behind it
    task ring_pair(input int sync, input int gap, input ring_request near_read, input ring_request far_request);
      ring_idle_wait();
      wait_ring(4);
      while (gen_position[0] != sync)
        @(posedge vif.core_clk);
      @(posedge vif.ring_clk);
      near_read.retry_busy = 1'b0;
      ring_inflight[1] = near_read;
      ring_send(near_read);
      if (gap >= 0) begin
        far_request.retry_busy = 1'b0;
        ring_inflight[4] = far_request;
        for (int i = 0; i < gap; i++)
          ring_tx.push_back(10'h000);
        ring_send(far_request);
        far_request.sent = near_read.sent + 10.0 * (8 + gap);
      end
      ring_wait(near_read);
      if (gap >= 0)
        ring_wait(far_request);
    endtask

    function ring_request context_read(int client, int lane);
      ring_request r;
      r = new();
      r.node = 1;
      r.op = OP_READ;
      r.address = REG_CONTEXT + 4 * client + lane;
      r.data = 0;
      return r;
    endfunction

    task test_ring_pass();
      localparam int PARKED = 300;
      localparam int SPAN = 48;
      ring_request near_read;
      ring_request far_request;
      int latency_near [SPAN];
      int latency_far [SPAN];
      int base_near;
      int base_far;
      int delayed;
      int first_delayed;
      int last_delayed;
      int sync;
      int longest;
      int latency;
      int w;
      power_on();
      pacer_fill(1'b1, 32'h01000000);
      clear_target(0);
      for (int s = 0; s < SLOTS; s++)
        put(0, s, s % 16, 14);
      gen_exact[0] = 1'b1;
      clear_target(3);
      for (int s = 0; s < 64; s++)
        put(3, 2 * s, 100 + s, 1 + s % 14);
      program_standby(4'h9);
      page_switch(4'h1);
      for (int p = 1; p < PORTS; p++)
        gen_run[p] = 1'b0;
      ring_write(1, REG_CONTEXT + 4 * PARKED, 32'h00001234);
      ring_write(1, REG_CONTEXT + 4 * PARKED + 2, 32'h0000beef);
      model[0].write_lane(PARKED, 0, 16'h1234);
      model[0].write_lane(PARKED, 2, 16'hbeef);
      ring_hold = 1'b1;

      // the line phase at which the read waits longest for an overhead word
      sync = 0;
      longest = 0;
      for (int phase = 0; phase < ROW_WORDS; phase += 16) begin
        near_read = context_read(PARKED, 0);
        ring_pair(phase, -1, near_read, null);
        latency = $rtoi((near_read.answered - near_read.sent) / 10.0 + 0.5);
        if (near_read.status != STATUS_DONE || near_read.answer !== 32'h1234)
          bench_fail($sformatf("ring pass: partition 0 answered status %0d data %08h", near_read.status,
                               near_read.answer));
        if (latency > longest) begin
          longest = latency;
          sync = phase;
        end
      end

      for (int d = 0; d < SPAN; d++) begin
        near_read = context_read(PARKED, d % 2 == 0 ? 0 : 2);
        far_request = new();
        far_request.node = 4;
        w = d % 64;
        if (d % 3 == 2) begin
          far_request.op = OP_WRITE;
          far_request.address = REG_CAL_ENTRY + 2 * w + 1;
          far_request.data = make_entry(200 + d, 1'b1, d % 15);
        end else begin
          far_request.op = OP_READ;
          far_request.address = REG_CAL_WORD + w;
          far_request.data = 0;
        end
        ring_pair(sync, d, near_read, far_request);
        if (near_read.status != STATUS_DONE || near_read.answer !== (d % 2 == 0 ? 32'h1234 : 32'hbeef))
          bench_fail($sformatf("ring pass: gap %0d, partition 0 answered status %0d data %08h", d,
                               near_read.status, near_read.answer));
        if (far_request.op == OP_WRITE) begin
          if (far_request.status != STATUS_DONE)
            bench_fail($sformatf("ring pass: gap %0d, partition 3 write answered status %0d", d,
                                 far_request.status));
          model[3].page[model[3].standby()][2 * w + 1] = far_request.data[15:0];
        end else if (far_request.status != STATUS_DONE ||
                     far_request.answer !== {model[3].page[model[3].standby()][2 * w + 1],
                                             model[3].page[model[3].standby()][2 * w]}) begin
          bench_fail($sformatf("ring pass: gap %0d, partition 3 answered status %0d data %08h", d,
                               far_request.status, far_request.answer));
        end
        latency_near[d] = $rtoi((near_read.answered - near_read.sent) / 10.0 + 0.5);
        latency_far[d] = $rtoi((far_request.answered - far_request.sent) / 10.0 + 0.5);
      end
      ring_hold = 1'b0;

      // the sweep must reach answers that meet the passing packet and answers
      // that miss it on either side
      base_near = latency_near[0];
      base_far = latency_far[0];
      for (int d = 0; d < SPAN; d++) begin
        if (latency_near[d] < base_near)
          base_near = latency_near[d];
        if (latency_far[d] < base_far)
          base_far = latency_far[d];
      end
      delayed = 0;
      first_delayed = -1;
      last_delayed = -1;
      for (int d = 0; d < SPAN; d++) begin
        if (latency_near[d] > base_near + 3 || latency_far[d] > base_far + 3) begin
          delayed++;
          if (first_delayed < 0)
            first_delayed = d;
          last_delayed = d;
        end
      end
      $display("ring pass: read sent at row position %0d, %0d of %0d gaps delayed the answer or the passing request, gaps %0d to %0d",
               sync, delayed, SPAN, first_delayed, last_delayed);
      for (int d = 0; d < SPAN; d++)
        $display("ring pass: gap %2d, read answered after %0d cycles, passing request after %0d", d,
                 latency_near[d], latency_far[d]);
      if (delayed == 0 || first_delayed < 2 || last_delayed > SPAN - 3)
        bench_fail("ring pass: the sweep did not cover answers before, during and after the passing packet");
      for (int p = 1; p < PORTS; p++)
        gen_run[p] = 1'b1;
      wait_locked(4'hf);
      final_audit();
    endtask

    // ------------------------------------------------------------------
    // Reset pulses that one domain of a ring node sees and the other misses

    // starts 1 ns after a ring_clk edge, so no rising edge falls inside
    task core_pulse(input real width);
      @(posedge vif.ring_clk);
      #1.0;
      vif.core_rst_n = 1'b0;
      for (int p = 0; p < PORTS; p++) begin
        model[p].reset();
        line_rewind(p);
        hold_pending[p] = 1'b0;
        stall_left[p] = 0;
      end
      for (int i = 0; i < PACER_CONTEXTS; i++)
        pacer_on[i] = 1'b0;
      line_first = LINE_START;
      #(width);
      vif.core_rst_n = 1'b1;
    endtask

    task ring_pulse(input real width);
      @(posedge vif.ring_clk);
      #3.0;
      vif.ring_rst_n = 1'b0;
      #(width);
      vif.ring_rst_n = 1'b1;
    endtask

    // a long ring reset leaves every node with a fresh handshake
    task ring_restart();
      ring_idle_wait();
      ring_reset_assert();
      wait_ring(8);
      ring_reset_release(RING_START);
      wait_ring(12);
    endtask

    task test_short_reset();
      localparam int CONTEXT_PORT = 2;
      localparam int CONTEXT_CLIENT = 444;
      localparam int MARK_WORD = 200;
      int context_index;
      ring_request marks [PORTS];
      ring_request cleared [PORTS][3];
      longint words_before [PORTS];
      power_on();
      pacer_fill(1'b1, 32'h00400000);
      provision_simple(4'hf, 60);
      run_traffic(2);

      // the first core request of every node after a fresh handshake is a write
      // that would show if it ran again
      ring_restart();
      context_index = pacer_index(CONTEXT_PORT, CONTEXT_CLIENT);
      ring_write(0, REG_PACER_CONFIG + 2 * context_index, 32'h80400000);
      for (int p = 0; p < PORTS; p++)
        ring_write(p + 1, REG_CAL_WORD + MARK_WORD, 32'h02a502a5 + p);

      // 5 ns core reset between two ring_clk edges
      core_pulse(5.0);
      for (int p = 0; p < PORTS; p++)
        words_before[p] = link_words[p];
      wait_locked(4'hf);
      wait_core(300);
      ring_check(0, REG_PACER_ENABLED, 0, "short core reset: pacer write ran again after the sweep");
      ring_check(0, REG_PACER_CONFIG + 2 * context_index, 0, "short core reset: PACER_CONFIG after the sweep");
      for (int p = 0; p < PORTS; p++) begin
        ring_check(p + 1, REG_CAL_WORD + MARK_WORD, 0, "short core reset: calendar write ran again after the sweep");
        ring_check(p + 1, REG_STATUS, partition_status(p), "short core reset: partition STATUS");
      end
      wait_core(PACER_ROUND + 200);
      ring_check(0, REG_PACER_STATE + 2 * context_index, 0, "short core reset: grants after the sweep");
      ring_check(CONTEXT_PORT + 1, REG_CONTEXT + 4 * CONTEXT_CLIENT + 3, 0, "short core reset: GRANTED");
      for (int p = 0; p < PORTS; p++)
        if (link_words[p] != words_before[p])
          bench_fail($sformatf("short core reset: link %0d carried %0d words after the reset", p,
                               link_words[p] - words_before[p]));

      // 3 ns ring reset between two ring_clk edges, after a page switch request
      // that was the first core request of each partition's node
      pacer_fill(1'b1, 32'h00400000);
      for (int p = 0; p < PORTS; p++) begin
        clear_target(p);
        for (int j = 0; j < 16; j++)
          put(p, (61 * j + 7 * p) % SLOTS, 20 + j, 10 + j % 5);
        add_watch(p, 20 + p);
      end
      program_standby(4'hf);
      ring_restart();
      page_switch(4'hf, 1'b0);
      wait_core(2000);
      ring_pulse(3.0);
      wait_ring(4);
      for (int p = 0; p < PORTS; p++) begin
        ring_write(p + 1, REG_CAL_WORD + MARK_WORD, 32'h02a502a5 + p);
        model[p].page[model[p].standby()][2 * MARK_WORD] = 16'h02a5 + p;
        model[p].page[model[p].standby()][2 * MARK_WORD + 1] = 16'h02a5;
      end
      for (int p = 0; p < PORTS; p++) begin
        ring_check(p + 1, REG_CAL_WORD + MARK_WORD, 32'h02a502a5 + p, "short ring reset: first write after it");
        ring_check(p + 1, REG_CONTROL, 0, "short ring reset: CONTROL write ran again");
        ring_check(p + 1, REG_STATUS, partition_status(p), "short ring reset: partition STATUS");
      end
      run_traffic(3);
      for (int p = 0; p < PORTS; p++)
        ring_check(p + 1, REG_STATUS, partition_status(p), "short ring reset: partition STATUS after traffic");
      final_audit();

      // two-cycle core reset with counters and standby page set
      for (int p = 0; p < PORTS; p++) begin
        if (model[p].words_out == 0 || model[p].lock_losses == 0)
          bench_fail($sformatf("two-cycle core reset: partition %0d counters are still zero before it", p));
        ring_post(p + 1, OP_WRITE, REG_CAL_WORD + MARK_WORD, 32'h02a502a5 + p, marks[p]);
      end
      foreach (marks[p]) begin
        ring_wait(marks[p]);
        if (marks[p].status != STATUS_DONE)
          bench_fail($sformatf("two-cycle core reset: standby write to partition %0d answered status %0d", p,
                               marks[p].status));
      end
      core_pulse(2.29);
      wait_core(2200);

      for (int p = 0; p < PORTS; p++) begin
        ring_post(p + 1, OP_READ, REG_WORDS_OUT, 0, cleared[p][0]);
        ring_post(p + 1, OP_READ, REG_LOCK_LOSSES, 0, cleared[p][1]);
        ring_post(p + 1, OP_READ, REG_CAL_WORD + MARK_WORD, 0, cleared[p][2]);
      end
      for (int p = 0; p < PORTS; p++) begin
        foreach (cleared[p][i]) begin
          ring_wait(cleared[p][i]);
          if (cleared[p][i].status != STATUS_DONE || cleared[p][i].answer != 0)
            bench_fail($sformatf("two-cycle core reset: partition %0d address %04h reads %08h (status %0d), expected 0",
                                 p, cleared[p][i].address, cleared[p][i].answer, cleared[p][i].status));
        end
      end
    endtask

    // ------------------------------------------------------------------
    // A ring reset that drops a context write while it waits in partition 0.
    // The line has no empty cycle and every entry is enabled, so a context
    // access waits for an overhead word, up to 238 cycles. Each trial cuts
    // the write with a reset of two ring cycles and sends the next request
    // so that its first byte is sampled at edge 3. Half of the writes are
    // sent at a random line phase, and half just after the phase at which a
    // context read waits longest, so that the access is still waiting when
    // the next request arrives.

    // a delay from a ring edge, moved 0.6 ns towards the middle of its range
    // when base + delay lies within 0.3 ns of a ring edge
    function real off_edge(real base, real delay, real low, real high);
      real phase;
      phase = base + delay - 10.0 * $floor((base + delay) / 10.0);
      if (phase < 0.3 || phase > 9.7)
        delay += delay < (low + high) / 2.0 ? 0.6 : -0.6;
      return delay;
    endfunction

    function bit float_waiting(int p);
      foreach (model[p].expected[i])
        if (model[p].expected[i].tentative == TENTATIVE_FLOAT)
          return 1'b1;
      return 1'b0;
    endfunction

    task ring_wait_within(input ring_request r, input real limit, output bit answered);
      realtime start;
      start = $realtime;
      while (!r.done && $realtime - start < limit)
        #10.0;
      answered = r.done;
    endtask

    task test_ring_drop();
      localparam int BUSY = 100;
      localparam int PACED = 101;
      localparam int IDLE = 300;
      localparam int TRIALS = 64;
      localparam real ANSWER_NS = 3000.0;
      // A cut write may take effect only until the two sides of the node's
      // handshake have acknowledged the reset, which is done by ring edge 8
      // after the release, so no slot that enters later may show it.
      localparam real EFFECT_NS = 80.0;
      ring_request dropped;
      ring_request next;
      ring_request back;
      bit          lane0;
      bit          calendar;
      bit          answered;
      bit [31:0]   data;
      bit [31:0]   expected;
      bit [15:0]   entry;
      bit [15:0]   idle_drops;
      int          sync;
      int          longest;
      int          position;
      int          slot;
      int          credit;
      int          placed;
      int          early;
      real         offset;
      real         width;
      real         phase;
      real         offset_low;
      real         offset_high;
      realtime     last_byte;
      realtime     cut;
      realtime     released;
      realtime     second_edge;
      string       what;

      random_state = 64'hd50c4e7a1b2f3968;
      power_on();
      for (int p = 1; p < PORTS; p++)
        gen_run[p] = 1'b0;

      // BUSY has no grant and so no credit, PACED more credit than it uses
      clear_target(0);
      for (int s = 0; s < SLOTS; s++)
        put(0, s, s % 2 == 0 ? BUSY : PACED, 14);
      gen_exact[0] = 1'b1;
      add_watch(0, BUSY);
      add_watch(0, IDLE);
      program_standby(4'h1);
      model[0].credit_mode[PACED] = CREDIT_AMPLE;
      pacer_set(0, PACED, 1'b1, round_increment(14, 150.0));
      page_switch(4'h1);
      wait_core(ROW_WORDS);
      if (model[0].client_drops[BUSY] == 0 || model[0].words_out == 0)
        bench_fail("ring drop: partition 0 does not carry one starved and one paced client");

      // the line phase at which a context read waits longest
      sync = 0;
      longest = 0;
      for (position = 0; position < ROW_WORDS; position += 16) begin
        ring_idle_wait();
        while (gen_position[0] != position)
          @(posedge vif.core_clk);
        ring_post(1, OP_READ, REG_CONTEXT + 4 * IDLE + 2, 0, back);
        ring_wait(back);
        if (back.status != STATUS_DONE || back.answer != 0)
          bench_fail($sformatf("ring drop: client %0d lane 2 reads %08h (status %0d), expected 0", IDLE, back.answer,
                               back.status));
        if ($rtoi(back.answered - back.sent) > longest) begin
          longest = $rtoi(back.answered - back.sent);
          sync = position;
        end
      end

      placed = 0;
      early = 0;
      idle_drops = model[0].lane_value(IDLE, 2);
      for (int trial = 0; trial < TRIALS; trial++) begin
        lane0 = trial % 4 >= 2;
        calendar = trial % 2 == 1;
        offset = off_edge(0.0, 80.0 + random(30001) / 1000.0, 80.0, 110.0);
        phase = offset - 10.0 * $floor(offset / 10.0);
        width = off_edge(phase, 20.0 + random(3001) / 1000.0, 20.0, 23.0);
        if (trial == 0 || offset < offset_low)
          offset_low = offset;
        if (trial == 0 || offset > offset_high)
          offset_high = offset;
        ring_idle_wait();
        while (float_waiting(0))
          wait_core(8);
        wait_core(8 + random(ROW_WORDS));
        if (trial % 8 >= 4) begin
          position = (sync + random(32)) % ROW_WORDS;
          while (gen_position[0] != position)
            @(posedge vif.core_clk);
        end

        // the write that the reset cuts
        if (lane0) begin
          if (model[0].used[BUSY] != model[0].granted[BUSY])
            bench_fail($sformatf("ring drop: trial %0d, client %0d has credit before the write", trial, BUSY));
          credit = 2 + random(5);
          data = {18'h0, 14'(model[0].granted[BUSY] - credit)};
          model[0].begin_float(BUSY, data[13:0], $realtime);
          ring_post(1, OP_WRITE, REG_CONTEXT + 4 * BUSY, data, dropped);
          what = $sformatf("lane 0 write of client %0d", BUSY);
        end else begin
          data = {16'h0000, 8'h5a, 8'(trial)};
          ring_post(1, OP_WRITE, REG_CONTEXT + 4 * IDLE + 2, data, dropped);
          what = $sformatf("lane 2 write of client %0d", IDLE);
        end
        dropped.retry_busy = 1'b0;
        while (dropped.sent == 0.0)
          @(posedge vif.ring_clk);

        // the first byte is on the pins after the edge at sent, so the last
        // is sampled 80 ns later
        last_byte = dropped.sent + 80.0;
        #(last_byte + 10.0 * $floor(offset / 10.0) - 1.0 - $realtime);
        ring_reset_assert(phase);
        cut = $realtime;
        if (!dropped.cancelled) begin
          early++;
          if (dropped.status != STATUS_DONE)
            bench_fail($sformatf("ring drop: trial %0d, the %s answered status %0d before the reset", trial, what,
                                 dropped.status));
          if (lane0)
            model[0].float_answered = dropped.answered;
        end

        // the next request, first byte sampled at edge 3
        if (calendar) begin
          slot = random(SLOTS);
          entry = make_entry(400 + trial, 1'b1, 1 + random(14));
          ring_post(1, OP_WRITE, REG_CAL_ENTRY + slot, {16'h0000, entry}, next);
        end else begin
          ring_post(1, OP_READ, REG_STATUS, 0, next);
        end
        next.retry_busy = 1'b0;
        ring_reset_release(RING_START, width);
        released = $realtime;
        if (lane0 && dropped.cancelled)
          model[0].float_latest = released + EFFECT_NS;
        second_edge = last_byte + 10.0 * $ceil((released - last_byte) / 10.0) + 10.0;
        ring_wait_within(next, ANSWER_NS, answered);
        if (!answered) begin
          bench_fail($sformatf("ring drop: trial %0d, %s after a %0.3f ns reset %0.3f ns after the %s never answered within %0.0f ns",
                               trial, calendar ? "CAL_ENTRY write" : "STATUS read", width, offset, what, ANSWER_NS));
          return;
        end
        if (next.sent - second_edge > 0.01 || second_edge - next.sent > 0.01)
          bench_fail($sformatf("ring drop: trial %0d, next request sent at %0.3f ns, not at ring edge 2 (%0.3f ns)",
                               trial, next.sent, second_edge));

        if (!calendar) begin
          expected = partition_status(0);
          if (next.status != STATUS_DONE || next.answer !== expected)
            bench_fail($sformatf("ring drop: trial %0d, STATUS read after a %0.3f ns reset %0.3f ns after the %s (data %08h) answered status %0d data %08h, expected done %08h",
                                 trial, width, offset, what, data, next.status, next.answer, expected));
        end else begin
          if (next.status != STATUS_DONE)
            bench_fail($sformatf("ring drop: trial %0d, CAL_ENTRY write after a %0.3f ns reset %0.3f ns after the %s answered status %0d",
                                 trial, width, offset, what, next.status));
          else
            model[0].page[model[0].standby()][slot] = entry;
          ring_post(1, OP_READ, REG_CAL_ENTRY + slot, 0, back);
          back.retry_busy = 1'b0;
          ring_wait_within(back, ANSWER_NS, answered);
          if (!answered) begin
            bench_fail($sformatf("ring drop: trial %0d, read-back of calendar entry %0d never answered within %0.0f ns",
                                 trial, slot, ANSWER_NS));
            return;
          end
          expected = {16'h0000, model[0].page[model[0].standby()][slot]};
          if (back.status != STATUS_DONE || back.answer !== expected)
            bench_fail($sformatf("ring drop: trial %0d, calendar entry %0d reads %08h (status %0d) after its write was answered status %0d, expected %08h",
                                 trial, slot, back.answer, back.status, next.status, expected));
        end

        // the cut write took effect or not, and stays as it is
        if (!lane0) begin
          ring_post(1, OP_READ, REG_CONTEXT + 4 * IDLE + 2, 0, back);
          back.retry_busy = 1'b0;
          ring_wait_within(back, ANSWER_NS, answered);
          if (!answered) begin
            bench_fail($sformatf("ring drop: trial %0d, read of client %0d lane 2 never answered within %0.0f ns",
                                 trial, IDLE, ANSWER_NS));
            return;
          end
          if (back.status != STATUS_DONE || back.answer !== data &&
              (back.answer !== {16'h0000, idle_drops} || !dropped.cancelled))
            bench_fail($sformatf("ring drop: trial %0d, client %0d lane 2 reads %08h (status %0d) after the cut write of %08h, held %08h before",
                                 trial, IDLE, back.answer, back.status, data, {16'h0000, idle_drops}));
          idle_drops = back.answer[15:0];
          model[0].write_lane(IDLE, 2, idle_drops);
        end else begin
          // past the last overhead word that the write could have waited for
          wait_until_edge(core_edge + 2 * ROW_WORDS);
          placed += model[0].float_placed;
          model[0].float_on = 1'b0;
        end
      end
      $display("ring drop: %0d trials, half sent at row position %0d and up to 31 after, resets %0.3f to %0.3f ns after the cut write, %0d writes answered before it, %0d cut lane 0 writes showed on the link",
               TRIALS, sync, offset_low, offset_high, early, placed);
      final_audit();
    endtask

    // the examples of the interface document
    function void check_crc();
      bit [127:0] word;
      word = '0;
      if (crc8(word) != 8'h00)
        bench_fail("CRC-8 of an all-zero slot is not 0x00");
      word[127:120] = 8'h01;
      if (crc8(word) != 8'hb5)
        bench_fail("CRC-8 with byte 0 = 1 is not 0xb5");
      word[127:120] = 8'd14;
      for (int b = 2; b < 16; b++)
        word[127 - 8 * b -: 8] = 8'(b - 1);
      if (crc8(word) != 8'h10)
        bench_fail("CRC-8 with byte 0 = 14 and bytes 1 to 14 is not 0x10");
    endfunction

    task run();
      $display("fgdmx_tb: test %s, core clock period %0.4f ns", test_name, core_period);
      check_crc();
      case (test_name)
        "workload": test_workload();
        "idle": test_idle();
        "pages": test_pages();
        "core_reset": test_core_reset();
        "ring_reset": test_ring_reset();
        "lock": test_lock();
        "credit": test_credit();
        "backpressure": test_backpressure();
        "calendars": test_calendars();
        "random": test_random();
        "contexts": test_contexts();
        "swap": test_swap();
        "fast_client": test_fast_client();
        "grant_read": test_grant_read();
        "idle_credit": test_idle_credit();
        "ring_pass": test_ring_pass();
        "short_reset": test_short_reset();
        "ring_drop": test_ring_drop();
        default: bench_fail($sformatf("unknown test %s", test_name));
      endcase
    endtask
  endclass

endpackage

module fgdmx_tb;
  import fgdmx_model::*;
  import fgdmx_tb_bench::*;

  real   core_period = 1.1448;
  string test_name = "workload";
  bench  tb;

  fgdmx_tb_if bus ();

  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [87:0]  scan_in = '0;
  wire  [87:0]  scan_out;

  fgdmx_top dut (
    .line0_data     (bus.line_data[0]),
    .line0_valid    (bus.line_valid[0]),
    .line0_sof      (bus.line_sof[0]),
    .line1_data     (bus.line_data[1]),
    .line1_valid    (bus.line_valid[1]),
    .line1_sof      (bus.line_sof[1]),
    .line2_data     (bus.line_data[2]),
    .line2_valid    (bus.line_valid[2]),
    .line2_sof      (bus.line_sof[2]),
    .line3_data     (bus.line_data[3]),
    .line3_valid    (bus.line_valid[3]),
    .line3_sof      (bus.line_sof[3]),
    .client0_data   (bus.client_data[0]),
    .client0_id     (bus.client_id[0]),
    .client0_valid  (bus.client_valid[0]),
    .client0_ready  (bus.client_ready[0]),
    .client1_data   (bus.client_data[1]),
    .client1_id     (bus.client_id[1]),
    .client1_valid  (bus.client_valid[1]),
    .client1_ready  (bus.client_ready[1]),
    .client2_data   (bus.client_data[2]),
    .client2_id     (bus.client_id[2]),
    .client2_valid  (bus.client_valid[2]),
    .client2_ready  (bus.client_ready[2]),
    .client3_data   (bus.client_data[3]),
    .client3_id     (bus.client_id[3]),
    .client3_valid  (bus.client_valid[3]),
    .client3_ready  (bus.client_ready[3]),
    .ring_in_data   (bus.ring_in_data),
    .ring_in_valid  (bus.ring_in_valid),
    .ring_in_start  (bus.ring_in_start),
    .ring_out_data  (bus.ring_out_data),
    .ring_out_valid (bus.ring_out_valid),
    .ring_out_start (bus.ring_out_start),
    .core_clk       (bus.core_clk),
    .ring_clk       (bus.ring_clk),
    .core_rst_n     (bus.core_rst_n),
    .ring_rst_n     (bus.ring_rst_n),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // inputs are driven from time 0
  initial begin
    for (int p = 0; p < PORTS; p++) begin
      bus.line_data[p] = '0;
      bus.line_valid[p] = 1'b0;
      bus.line_sof[p] = 1'b0;
      bus.client_ready[p] = 1'b1;
    end
    bus.ring_in_data = '0;
    bus.ring_in_valid = 1'b0;
    bus.ring_in_start = 1'b0;
  end

  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    void'($value$plusargs("test=%s", test_name));
    forever #(core_period / 2.0) bus.core_clk = ~bus.core_clk;
  end

  initial forever #5.0 bus.ring_clk = ~bus.ring_clk;

  // NBAs straight from the class members: copying them through variables of
  // this block delayed the line by one edge in Verilator
  always @(posedge bus.core_clk) begin
    if (tb != null) begin
      tb.core_step();
      for (int p = 0; p < PORTS; p++) begin
        bus.line_valid[p] <= tb.drive_valid[p];
        bus.line_sof[p] <= tb.drive_sof[p];
        bus.line_data[p] <= tb.drive_data[128 * p +: 128];
        bus.client_ready[p] <= tb.drive_ready[p];
      end
    end
  end

  // no ring byte reaches the pins before the intended edge after a ring reset
  int ring_pin_edge = 0;
  always @(posedge bus.ring_clk) begin
    ring_pin_edge = bus.ring_rst_n ? ring_pin_edge + 1 : 0;
    if (tb != null && bus.ring_rst_n && ring_pin_edge <= tb.ring_tx_from && bus.ring_in_valid)
      bench_fail($sformatf("bench: ring byte at edge %0d after the ring reset", ring_pin_edge));
  end

  // the first line word after a core reset is at the pins at the intended edge
  int pin_edge = 0;
  always @(posedge bus.core_clk) begin
    pin_edge = bus.core_rst_n ? pin_edge + 1 : 0;
    if (tb != null && bus.core_rst_n && pin_edge <= tb.line_first) begin
      for (int p = 0; p < PORTS; p++) begin
        if (bus.line_valid[p] != (pin_edge == tb.line_first && tb.gen_run[p]))
          bench_fail($sformatf("bench: line %0d valid is %0d at edge %0d after the core reset", p,
                               bus.line_valid[p], pin_edge));
      end
    end
  end

  always @(posedge bus.ring_clk) begin
    if (tb != null) begin
      tb.ring_step();
      bus.ring_in_valid <= tb.ring_drive[9];
      bus.ring_in_start <= tb.ring_drive[8];
      bus.ring_in_data <= tb.ring_drive[7:0];
    end
  end

  // +test=a+b runs the tests one after the other, each from both resets
  string test_names [$];

  initial begin
    string name;
    void'($value$plusargs("test=%s", test_name));
    name = "";
    foreach (test_name[i]) begin
      if (test_name[i] == "+") begin
        test_names.push_back(name);
        name = "";
      end else begin
        name = {name, string'(test_name[i])};
      end
    end
    test_names.push_back(name);
  end

  initial begin : watchdog
    real limit_us;
    #0.0001;
    limit_us = 600.0 * test_names.size();
    void'($value$plusargs("watchdog_us=%f", limit_us));
    #(limit_us * 1000.0);
    $display("BENCH FAIL watchdog after %0.0f us in test %s", limit_us, test_name);
    $fatal(1, "watchdog");
  end

  initial begin : main
    #0.001;
    foreach (test_names[i]) begin
      if (i > 0) begin
        @(posedge bus.core_clk);
        #(core_period * 0.37);
        bus.core_rst_n = 1'b0;
        bus.ring_rst_n = 1'b0;
        tb = null;
        #400.0;
      end
      tb = new(bus, core_period, test_names[i]);
      tb.run();
    end
    if (failures == 0)
      $display("BENCH PASS");
    $finish;
  end

endmodule
