// One line port. The pin registers that feed the aligner run on the free core
// clock. The rest of the line word, the calendar lookup, CRC check and
// justification run behind a root clock gate that stops them while neither
// calendar page has an enabled entry and nothing is in flight. After the core
// reset we sweep the memories for 2,048 cycles before the first line word is
// taken.
module fgdmx_port (
  input  logic [127:0] line_data,
  input  logic         line_valid,
  input  logic         line_sof,
  output logic [127:0] word_data,
  output logic [8:0]   word_client,
  output logic         word_valid,
  input  logic [8:0]   grant_client,
  input  logic [13:0]  grant_total,
  input  logic         grant_valid,
  output logic         locked,
  input  logic [7:0]   ring_in_data,
  input  logic         ring_in_valid,
  input  logic         ring_in_start,
  output logic [7:0]   ring_out_data,
  output logic         ring_out_valid,
  output logic         ring_out_start,
  input  logic         core_clk,
  input  logic         ring_clk,
  input  logic         core_rst_n,
  input  logic         ring_rst_n,
  input  logic         scan_en,
  input  logic         test_mode,
  // scan chains are stitched after synthesis
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]  scan_out
);

  localparam logic [10:0] SWEEP_LAST = 11'd2047;

  assign scan_out = 16'h0000;

  // core reset and sweep
  logic        reset;
  logic        sweep_run;
  logic        sweep;
  logic [10:0] sweep_index;
  logic        core_ready;

  fgdmx_reset_sync u_core_reset (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .reset(reset)
  );

  // The sweep flop is set during reset so that it is already high at the first
  // edge out of reset. The sweep output is masked with reset, so it is high for
  // exactly 2,048 cycles.
  always_ff @(posedge core_clk) begin
    if (reset) begin
      sweep_run <= 1'b1;
      sweep_index <= 11'd0;
    end else if (sweep_run) begin
      sweep_index <= sweep_index + 11'd1;
      if (sweep_index == SWEEP_LAST) begin
        sweep_run <= 1'b0;
      end
    end
  end

  assign sweep = sweep_run & ~reset;

  always_ff @(posedge core_clk) begin
    if (reset) begin
      core_ready <= 1'b0;
    end else begin
      core_ready <= ~sweep_run;
    end
  end

  // pin registers
  logic [127:0] line_data_q;
  logic [8:0]   line_slot_q;
  logic [127:9] line_upper_q;
  logic         line_valid_q;
  logic         line_sof_q;
  logic         line_open;
  logic [8:0]   grant_client_q;
  logic [13:0]  grant_total_q;
  logic         grant_valid_q;
  logic         pipe_clk;

  // Only the slot field feeds the aligner, so the rest of the line word is
  // taken on the pipeline clock and holds while the pipeline is stopped.
  always_ff @(posedge pipe_clk) begin
    line_upper_q <= line_data[127:9];
  end

  always_ff @(posedge core_clk) begin
    line_slot_q <= line_data[8:0];
    line_valid_q <= line_valid;
    line_sof_q <= line_sof;
    grant_client_q <= grant_client;
    grant_total_q <= grant_total;
    grant_valid_q <= grant_valid;
  end

  assign line_data_q = {line_upper_q, line_slot_q};

  // the word sampled alongside is taken only once the sweep is over
  always_ff @(posedge core_clk) begin
    line_open <= ~reset & ~sweep_run;
  end

  // multiframe aligner
  logic        slot_valid;
  logic [8:0]  slot_number;
  logic        slot_first;
  logic        discarded;
  logic        lock_lost;

  fgdmx_aligner u_aligner (
    .clk(core_clk),
    .reset(reset),
    .line_open(line_open),
    .line_valid(line_valid_q),
    .line_sof(line_sof_q),
    .line_slot(line_data_q[8:0]),
    .locked(locked),
    .slot_valid(slot_valid),
    .slot_number(slot_number),
    .slot_first(slot_first),
    .discarded(discarded),
    .lock_lost(lock_lost)
  );

  // pipeline clock gate
  // A line word is taken into line_upper_q at one edge and into c1_data at the
  // next, so the gate must be open for two cycles before the word's lookup.
  // The word matters only if the page it reads has an enabled entry, and the
  // two calendar terms keep the gate open while either page has one. A count
  // rises only through a write to the standby page, which the line reads only
  // from a page switch that comes many cycles later, so both cycles are
  // covered. Reset and the sweep precede any write, a context access enters
  // at c4, and the busy terms only drain words already past c1.
  logic test_enable;
  logic gate_enable;
  logic gate_open;
  logic calendar_live;
  logic calendar_standby;
  logic calendar_busy;
  logic justify_busy;
  logic ctx_req_valid;
  logic register_clk;
  logic registers_busy;

  assign test_enable = scan_en | test_mode;
  assign gate_enable = reset | sweep_run | calendar_live | calendar_standby | calendar_busy | ctx_req_valid
                     | justify_busy;

  fgdmx_clock_gate u_clock_gate (
    .clk(core_clk),
    .enable(gate_enable),
    .test_enable(test_enable),
    .gclk(pipe_clk)
  );

  always_ff @(posedge core_clk) begin
    gate_open <= gate_enable | test_enable;
  end

  // calendar and CRC
  logic         cal_request;
  logic         cal_write;
  logic         cal_word;
  logic [8:0]   cal_index;
  logic [31:0]  cal_wdata;
  logic         cal_response;
  logic         cal_error;
  logic [31:0]  cal_rdata;
  logic         switch_request;
  logic         active_page;
  logic         switch_pending;
  logic [9:0]   active_enabled;
  logic         s4_valid;
  logic [8:0]   s4_client;
  logic [3:0]   s4_nominal;
  logic [127:0] s4_data;
  logic         s4_crc_ok;

  fgdmx_calendar u_calendar (
    .clk(pipe_clk),
    .clk_free(core_clk),
    .clk_soft(register_clk),
    .reset(reset),
    .sweep(sweep),
    .sweep_index(sweep_index),
    .line_data(line_data_q),
    .slot_valid(slot_valid),
    .slot_number(slot_number),
    .slot_first(slot_first),
    .request(cal_request),
    .request_write(cal_write),
    .request_word(cal_word),
    .request_index(cal_index),
    .request_wdata(cal_wdata),
    .response(cal_response),
    .response_error(cal_error),
    .response_rdata(cal_rdata),
    .switch_request(switch_request),
    .active_page(active_page),
    .switch_pending(switch_pending),
    .active_enabled(active_enabled),
    .live(calendar_live),
    .standby_any(calendar_standby),
    .busy(calendar_busy),
    .s4_valid(s4_valid),
    .s4_client(s4_client),
    .s4_nominal(s4_nominal),
    .s4_data(s4_data),
    .s4_crc_ok(s4_crc_ok)
  );

  // justification, residue and credit
  logic        ctx_req_write;
  logic [8:0]  ctx_req_client;
  logic [1:0]  ctx_req_lane;
  logic [15:0] ctx_req_wdata;
  logic        ctx_req_ready;
  logic        ctx_resp_valid;
  logic [15:0] ctx_resp_rdata;
  logic        crc_error;
  logic        count_error;
  logic        credit_drop;

  fgdmx_justify u_justify (
    .clk(pipe_clk),
    .clk_free(core_clk),
    .reset(reset),
    .sweep(sweep),
    .sweep_index(sweep_index),
    .s4_valid(s4_valid),
    .s4_client(s4_client),
    .s4_nominal(s4_nominal),
    .s4_data(s4_data),
    .s4_crc_ok(s4_crc_ok),
    .ctx_req_valid(ctx_req_valid),
    .ctx_req_write(ctx_req_write),
    .ctx_req_client(ctx_req_client),
    .ctx_req_lane(ctx_req_lane),
    .ctx_req_wdata(ctx_req_wdata),
    .ctx_req_ready(ctx_req_ready),
    .ctx_resp_valid(ctx_resp_valid),
    .ctx_resp_rdata(ctx_resp_rdata),
    .grant_valid(grant_valid_q),
    .grant_client(grant_client_q),
    .grant_total(grant_total_q),
    .word_valid(word_valid),
    .word_client(word_client),
    .word_data(word_data),
    .crc_error(crc_error),
    .count_error(count_error),
    .credit_drop(credit_drop),
    .busy(justify_busy)
  );

  // configuration ring
  logic        core_req_valid;
  logic        core_req_write;
  logic [15:0] core_req_address;
  logic [31:0] core_req_wdata;
  logic        core_resp_valid;
  logic        core_resp_error;
  logic [31:0] core_resp_rdata;

  fgdmx_ring_node #(
    .NODE_ID(32'h46470200)
  ) u_ring_node (
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .core_ready(core_ready),
    .ring_in_data(ring_in_data),
    .ring_in_valid(ring_in_valid),
    .ring_in_start(ring_in_start),
    .ring_out_data(ring_out_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_start(ring_out_start),
    .core_req_valid(core_req_valid),
    .core_req_write(core_req_write),
    .core_req_address(core_req_address),
    .core_req_wdata(core_req_wdata),
    .core_resp_valid(core_resp_valid),
    .core_resp_error(core_resp_error),
    .core_resp_rdata(core_resp_rdata)
  );

  // registers and counters
  fgdmx_port_regs u_regs (
    .clk(register_clk),
    .reset(reset),
    .sweep(sweep),
    .gate_open(gate_open),
    .core_req_valid(core_req_valid),
    .core_req_write(core_req_write),
    .core_req_address(core_req_address),
    .core_req_wdata(core_req_wdata),
    .core_resp_valid(core_resp_valid),
    .core_resp_error(core_resp_error),
    .core_resp_rdata(core_resp_rdata),
    .locked(locked),
    .active_page(active_page),
    .switch_pending(switch_pending),
    .active_enabled(active_enabled),
    .discarded(discarded),
    .lock_lost(lock_lost),
    .crc_error(crc_error),
    .count_error(count_error),
    .credit_drop(credit_drop),
    .word_valid(word_valid),
    .cal_request(cal_request),
    .cal_write(cal_write),
    .cal_word(cal_word),
    .cal_index(cal_index),
    .cal_wdata(cal_wdata),
    .cal_response(cal_response),
    .cal_error(cal_error),
    .cal_rdata(cal_rdata),
    .switch_request(switch_request),
    .ctx_req_valid(ctx_req_valid),
    .ctx_req_write(ctx_req_write),
    .ctx_req_client(ctx_req_client),
    .ctx_req_lane(ctx_req_lane),
    .ctx_req_wdata(ctx_req_wdata),
    .ctx_req_ready(ctx_req_ready),
    .ctx_resp_valid(ctx_resp_valid),
    .ctx_resp_rdata(ctx_resp_rdata),
    .busy(registers_busy)
  );

  // register clock gate
  // The port registers and the calendar's software side only move for a ring
  // access, a counter event, a page switch, the reset and the sweep. An access
  // opens the gate with core_req_valid at the edge that leaves IDLE, and the
  // register state keeps it open until the node drops the request. Every
  // calendar access lies inside a register access that waits for its answer,
  // so only the pending page switch needs a term of its own. An event pulse
  // is taken through the events register, which stays open until it is
  // counted, and gate_open covers every pipeline event. When the gate closes
  // the access state is IDLE, the RAM enables are low and no pulse is left
  // high, so holding the rest is correct.
  logic register_enable;

  assign register_enable = reset | sweep_run | core_req_valid | registers_busy | switch_pending | discarded
                         | lock_lost | gate_open;

  fgdmx_clock_gate u_register_gate (
    .clk(core_clk),
    .enable(register_enable),
    .test_enable(test_enable),
    .gclk(register_clk)
  );

endmodule
