// Mutant 107: the real pacer alone (COUNT, ZERO) or beside a copy with the mutant
module pacer_write_back_miter (
  input logic        step_clock,
  input logic        reset,
  input logic        scan_en,
  input logic        test_mode,
  input logic [3:0]  locked,
  input logic        req_valid,
  input logic        req_write,
  input logic        req_fill,
  input logic        req_state,
  input logic [10:0] req_index,
  input logic [31:0] req_wdata
);

  // Clock
  // One step is half a core cycle. prove.py turns the step register into a
  // flop of the solver's own clock, so step_clock itself is never read.
  logic step_core_clk = 1'b0;
  logic clk;

  always_ff @(posedge step_clock) begin
    step_core_clk <= ~step_core_clk;
  end

  assign clk = step_core_clk;

  // Sweep, as the ring head makes it
`ifdef AFTER_SWEEP
  localparam bit START_SWEPT = 1'b1;
`else
  localparam bit START_SWEPT = 1'b0;
`endif
  logic        started = START_SWEPT;
  logic        swept = START_SWEPT;
  logic        head_sweep_run;
  logic [10:0] head_sweep_index;
  logic        sweep;
  logic [10:0] sweep_index;

  always_ff @(posedge clk) begin
    started <= 1'b1;
    if (reset) begin
      head_sweep_run <= 1'b1;
      head_sweep_index <= '0;
      swept <= 1'b0;
    end else if (head_sweep_run) begin
      head_sweep_index <= head_sweep_index + 11'd1;
      if (head_sweep_index == 11'd2047) begin
        head_sweep_run <= 1'b0;
        swept <= 1'b1;
      end
    end
  end

  assign sweep = head_sweep_run & ~reset;
  assign sweep_index = head_sweep_index;

  always_comb begin
    if (!started) assume (reset);
  end

  // Real pacer
  logic             real_resp_valid;
  logic [31:0]      real_resp_rdata;
  logic [11:0]      real_enabled_count;
  logic [3:0]       real_grant_valid;
  logic [3:0][8:0]  real_grant_client;
  logic [3:0][13:0] real_grant_total;

  fgdmx_pacer u_real (
    .clk(clk),
    .reset(reset),
    .sweep(sweep),
    .sweep_index(sweep_index),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .locked(locked),
    .req_valid(req_valid),
    .req_write(req_write),
    .req_fill(req_fill),
    .req_state(req_state),
    .req_index(req_index),
    .req_wdata(req_wdata),
    .resp_valid(real_resp_valid),
    .resp_rdata(real_resp_rdata),
    .enabled_count(real_enabled_count),
    .grant_valid(real_grant_valid),
    .grant_client(real_grant_client),
    .grant_total(real_grant_total)
  );

  // Configuration memory of the real pacer
  // The macro is cut out. The enable bits are kept as registers, so that they
  // can be counted, and the increments as an array. Bits 38:29 are never read.
  logic          real_clk;
  logic [2047:0] model_enable;
  logic [27:0]   model_increment [0:2047];
  logic          model_read_enable;
  logic [27:0]   model_read_increment;

  assign real_clk = u_real.pacer_clk;

  always_ff @(posedge real_clk) begin
    if (u_real.config_ce) begin
      if (u_real.config_we) begin
        model_enable[u_real.config_address] <= u_real.config_wdata[28];
        model_increment[u_real.config_address] <= u_real.config_wdata[27:0];
      end
      model_read_enable <= model_enable[u_real.config_address];
      model_read_increment <= model_increment[u_real.config_address];
    end
  end

  always_comb begin
    assume (u_real.config_rdata[28:0] == {model_read_enable, model_read_increment});
  end

  // Facts of the real pacer
  // The write-back of the add stage is pending in the second cycle of a
  // visit, after the count has already taken it.
  logic        real_phase;
  logic [10:0] real_visit;
  logic        real_pending;
  logic        sweep_clear;
  logic        count_zero_ok;
  logic        capture_word_ok;
  logic        add_word_ok;

  assign real_phase = u_real.phase;
  assign real_visit = u_real.visit;
  assign real_pending = real_phase & u_real.add_config_write;

  always_comb begin
    sweep_clear = 1'b1;
    count_zero_ok = 1'b1;
    for (int c = 0; c < 2048; c++) begin
      if (c < head_sweep_index && model_enable[c]) sweep_clear = 1'b0;
      if (model_enable[c] && !(real_pending && c == u_real.add_index && !u_real.add_enable)) count_zero_ok = 1'b0;
    end
  end

  assign capture_word_ok = u_real.capture_config_write ||
      {u_real.capture_enable, u_real.capture_increment} ==
      {model_enable[u_real.capture_index], model_increment[u_real.capture_index]};
  assign add_word_ok = u_real.add_config_write ||
      {u_real.add_enable, u_real.add_increment} ==
      {model_enable[u_real.add_index], model_increment[u_real.add_index]};

  logic fact_sweep;
  logic fact_stage;
  logic fact_read;
  logic fact_capture;
  logic fact_add;
  logic fact_first;
  logic fact_zero;

  assign fact_sweep = !started || (head_sweep_run ?
      !swept && real_enabled_count == 12'd0 && sweep_clear : swept);
  assign fact_stage = !swept ||
      !head_sweep_run && u_real.read_done == real_phase &&
      (!u_real.capture_config_write || u_real.capture_valid);
  assign fact_read = !swept || !real_phase ||
      {model_read_enable, model_read_increment} ==
      {model_enable[real_visit], model_increment[real_visit]};
  assign fact_capture = !swept || real_phase || !u_real.capture_valid ||
      u_real.capture_index == real_visit - 11'd1 &&
      u_real.capture_old_enable == model_enable[u_real.capture_index] && capture_word_ok;
  assign fact_add = !swept || !real_phase || !u_real.capture_valid ||
      u_real.add_index == real_visit - 11'd1 && add_word_ok;
  assign fact_first = !swept || u_real.capture_valid ||
      real_visit == 11'd0 && !u_real.add_config_write && model_enable == '0;
  assign fact_zero = !swept || real_enabled_count != 12'd0 || count_zero_ok;

`ifdef AFTER_SWEEP
  // Bad cases start where the end of a sweep leaves the pacer, so that a
  // bounded run reaches a running pacer without the 2,048 cycles of the
  // sweep. The increments in the memory are left free.
  logic first_step = 1'b1;

  always_ff @(posedge clk) begin
    first_step <= 1'b0;
  end

  always_comb begin
    if (first_step) begin
      assume (!head_sweep_run && head_sweep_index == 11'd0 && !reset);
      assume (model_enable == '0);
      assume (!real_phase && real_visit == 11'd0 && !u_real.read_done);
      assume (!u_real.capture_valid && !u_real.capture_respond && !u_real.capture_config_write);
      assume (!u_real.add_active && !u_real.add_respond && !u_real.add_config_write && u_real.add_due == '0);
      assume (u_real.capture_index == 11'd0 && u_real.add_index == 11'd0);
      assume (real_enabled_count == '0 && real_grant_valid == '0 && !real_resp_valid);
      assume (!u_real.served && u_real.fill_count == '0);
    end
  end
`endif

  // Writes of the real pacer
  logic        write_enable;
  logic [11:0] write_delta;
  logic        sweep_end;

  assign write_enable = u_real.config_ce & u_real.config_we;
  assign write_delta = {11'd0, u_real.config_wdata[28]} - {11'd0, model_enable[u_real.config_address]};
  assign sweep_end = sweep & (sweep_index == 11'd2047);

`ifdef COUNT
  // The tree of partial counts has 2**L sums at level L, each of the
  // contexts below it, and the enable bits at level 11. Only the sums on the
  // path to one context, picked freely and the same in every cycle, are kept
  // here, with the sums beside that path. Every sum takes the change of each
  // write below it, modulo 4,096, and the end of the sweep clears them with
  // the enable bits. Each node then stays equal to the sum of its children
  // without a look further down, and since the pick is free, that holds for
  // every node of the tree.
  logic [10:0]       pick;
  logic [10:0][11:0] path_sum;
  logic [10:0][11:0] side_sum;
  logic [11:0]       path_leaf;
  logic [11:0]       side_leaf;

  always_ff @(posedge clk) begin
    pick <= pick;
  end

`ifdef AFTER_SWEEP
  always_comb begin
    if (first_step) assume (path_sum == '0 && side_sum == '0);
  end
`endif

  for (genvar level = 0; level < 11; level++) begin : g_path
    logic [10:0] path_node;
    logic [10:0] side_node;

    assign path_node = pick >> (11 - level);
    assign side_node = (pick >> (11 - level)) ^ 11'd1;

    always_ff @(posedge real_clk) begin
      if (sweep_end) begin
        path_sum[level] <= '0;
        side_sum[level] <= '0;
      end else if (write_enable) begin
        if ((u_real.config_address >> (11 - level)) == path_node) path_sum[level] <= path_sum[level] + write_delta;
        if ((u_real.config_address >> (11 - level)) == side_node) side_sum[level] <= side_sum[level] + write_delta;
      end
    end
  end

  assign path_leaf = {11'd0, model_enable[pick]};
  assign side_leaf = {11'd0, model_enable[pick ^ 11'd1]};

  logic [11:0] enabled_total;
  logic        count_ok;

  assign enabled_total = path_sum[0];
  assign count_ok = !swept || real_enabled_count == enabled_total +
      (real_pending ? {11'd0, u_real.add_enable} - {11'd0, model_enable[u_real.add_index]} : 12'd0);

  always_comb begin
    if (swept) begin
      for (int level = 0; level < 10; level++) begin
        assert (path_sum[level] == path_sum[level+1] + side_sum[level+1]);
      end
      assert (path_sum[10] == path_leaf + side_leaf);
    end
    assert (fact_sweep);
    assert (fact_stage);
    assert (fact_read);
    assert (fact_capture);
    assert (fact_add);
    assert (fact_first);
    assert (count_ok);
  end
`endif

`ifdef ZERO
  // Any tree of sums modulo 4,096 in which every node equals the sum of its
  // two children, as COUNT shows of the partial counts. The sums are left
  // without a driver, so they read freely. With the count relation, a zero
  // count then leaves no context enabled but the one whose disable is
  // pending, because no sum can wrap below 2,048 contexts.
  for (genvar level = 0; level < 11; level++) begin : g_level
    logic [2**level-1:0][11:0] sum;
    logic [2**level-1:0][11:0] children;

    for (genvar node = 0; node < 2**level; node++) begin : g_node
      if (level == 10) begin : g_leaf
        assign children[node] = {11'd0, model_enable[2*node]} + {11'd0, model_enable[2*node+1]};
      end else begin : g_inner
        assign children[node] = g_level[level+1].sum[2*node] + g_level[level+1].sum[2*node+1];
      end
    end

    always_comb begin
      if (swept) assume (sum == children);
    end
  end

  always_comb begin
    if (swept) begin
      assume (real_enabled_count == g_level[0].sum[0] +
          (real_pending ? {11'd0, u_real.add_enable} - {11'd0, model_enable[u_real.add_index]} : 12'd0));
    end
    assert (fact_zero);
  end
`endif

`ifdef MITER
  // Mutant pacer
  logic             mutant_resp_valid;
  logic [31:0]      mutant_resp_rdata;
  logic [11:0]      mutant_enabled_count;
  logic [3:0]       mutant_grant_valid;
  logic [3:0][8:0]  mutant_grant_client;
  logic [3:0][13:0] mutant_grant_total;

  mutant_fgdmx_pacer u_mutant (
    .clk(clk),
    .reset(reset),
    .sweep(sweep),
    .sweep_index(sweep_index),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .locked(locked),
    .req_valid(req_valid),
    .req_write(req_write),
    .req_fill(req_fill),
    .req_state(req_state),
    .req_index(req_index),
    .req_wdata(req_wdata),
    .resp_valid(mutant_resp_valid),
    .resp_rdata(mutant_resp_rdata),
    .enabled_count(mutant_enabled_count),
    .grant_valid(mutant_grant_valid),
    .grant_client(mutant_grant_client),
    .grant_total(mutant_grant_total)
  );

  // Requests, as the ring head passes them on
  // A request is never raised under reset or the sweep, and its fields hold
  // while it stays. It ends in the cycle after its response, with a core
  // reset, or, dropped by a ring reset, after at least REQUEST_CYCLES.
  localparam int REQUEST_CYCLES = 7;
  logic [3:0]  request_age;
  logic        request_answered;
  logic        request_held;
  logic [46:0] request_fields;

  always_ff @(posedge clk) begin
    request_age <= !req_valid ? 4'd0 : (request_age == 4'd15) ? 4'd15 : request_age + 4'd1;
    request_answered <= real_resp_valid;
    request_held <= req_valid;
    request_fields <= {req_write, req_fill, req_state, req_index, req_wdata};
  end

  // Functional mode, so the clock gates open on their enables alone
  always_comb begin
    assume (!scan_en && !test_mode);
  end

  always_comb begin
    if (reset || sweep) assume (!req_valid);
    if (request_age != 4'd0 && request_age < REQUEST_CYCLES && !request_answered && !reset) assume (req_valid);
    if (req_valid && request_held) assume ({req_write, req_fill, req_state, req_index, req_wdata} == request_fields);
  end

  // Facts of the real pacer, proved with COUNT and ZERO
  always_comb begin
    assume (fact_sweep);
    assume (fact_stage);
    assume (fact_read);
    assume (fact_capture);
    assume (fact_add);
    assume (fact_first);
    assume (fact_zero);
  end

  // Memories of the mutant
  // The state macros of both see the same accesses (checked below), so they
  // return the same words. The mutant's configuration macro holds the real
  // one's words except at context 0, where the first write-back after the
  // sweep leaves another word until the next one. Only the enable bit of
  // that word is kept. The read data of the two is the same after both read
  // the same context in the same cycle, and only its enable bit is known
  // otherwise.
  logic       mutant_clk;
  logic       mutant_write;
  logic       real_write;
  logic       write_back_ok;
  logic       mutant_old_enable;
  logic       overlay_valid;
  logic       overlay_enable;
  logic       mutant_read_enable;
  logic       mutant_read_same;

  assign mutant_clk = u_mutant.pacer_clk;
  assign mutant_write = u_mutant.config_ce & u_mutant.config_we;
  assign real_write = u_real.config_ce & u_real.config_we;

  // the real pacer holds the word that the mutant writes back (fact_add)
  assign write_back_ok = swept && real_phase && u_real.capture_valid && !u_real.add_config_write &&
      u_mutant.config_address == u_real.add_index &&
      u_mutant.config_wdata[28:0] == {u_real.add_enable, u_real.add_increment};
  assign mutant_old_enable = (overlay_valid && u_mutant.config_address == 11'd0) ?
      overlay_enable : model_enable[u_mutant.config_address];

  always_ff @(posedge mutant_clk) begin
    if (u_mutant.config_ce) begin
      mutant_read_enable <= mutant_old_enable;
      mutant_read_same <= !(overlay_valid && u_mutant.config_address == 11'd0) && u_real.config_ce &&
          u_real.config_address == u_mutant.config_address;
    end
    if (mutant_write && u_mutant.config_address == 11'd0) begin
      if (real_write && u_real.config_address == 11'd0 &&
          u_real.config_wdata[28:0] == u_mutant.config_wdata[28:0] || write_back_ok) begin
        overlay_valid <= 1'b0;
      end else begin
        overlay_valid <= 1'b1;
        overlay_enable <= u_mutant.config_wdata[28];
      end
    end else if (real_write && u_real.config_address == 11'd0) begin
      overlay_valid <= 1'b1;
      overlay_enable <= mutant_old_enable;
    end
  end

  always_comb begin
    assume (u_mutant.config_rdata[28] == mutant_read_enable);
    if (mutant_read_same) assume (u_mutant.config_rdata == u_real.config_rdata);
    assume (u_mutant.state_rdata == u_real.state_rdata);
  end

  // Writes of the mutant away from context 0 leave its words equal. The
  // mutant must access its macro whenever the real pacer does, or its read
  // data would be taken as the real one's after the real macro moved on.
  always_comb begin
    assert (!u_real.config_ce || u_mutant.config_ce);
    if (real_write && u_real.config_address != 11'd0) begin
      assert (mutant_write && u_mutant.config_address == u_real.config_address &&
          u_mutant.config_wdata[28:0] == u_real.config_wdata[28:0]);
    end
    if (mutant_write && u_mutant.config_address != 11'd0) begin
      assert (real_write && u_real.config_address == u_mutant.config_address &&
          u_real.config_wdata[28:0] == u_mutant.config_wdata[28:0] || write_back_ok);
    end
    assert (u_mutant.state_ce == u_real.state_ce);
    if (u_real.state_ce) begin
      assert (u_mutant.state_we == u_real.state_we && u_mutant.state_address == u_real.state_address &&
          u_mutant.state_wdata == u_real.state_wdata);
    end
  end

  // Both copies power up alike
`define PACER_STATE(check) \
    check (u_mutant.phase == u_real.phase); \
    check (u_mutant.visit == u_real.visit); \
    check (u_mutant.read_done == u_real.read_done); \
    check (u_mutant.capture_valid == u_real.capture_valid); \
    check (u_mutant.capture_respond == u_real.capture_respond); \
    check (u_mutant.capture_config_write == u_real.capture_config_write); \
    check (u_mutant.capture_lock == u_real.capture_lock); \
    check (u_mutant.capture_index == u_real.capture_index); \
    check (u_mutant.capture_total == u_real.capture_total); \
    check (u_mutant.capture_fraction == u_real.capture_fraction); \
    check (u_mutant.add_active == u_real.add_active); \
    check (u_mutant.add_respond == u_real.add_respond); \
    check (u_mutant.add_config_write == u_real.add_config_write); \
    check (u_mutant.add_index == u_real.add_index); \
    check (u_mutant.add_total == u_real.add_total); \
    check (u_mutant.add_due == u_real.add_due); \
    check (u_mutant.add_fraction == u_real.add_fraction); \
    check (u_mutant.enabled_count == u_real.enabled_count); \
    check (u_mutant.grant_valid == u_real.grant_valid); \
    check (u_mutant.grant_client == u_real.grant_client); \
    check (u_mutant.grant_total == u_real.grant_total); \
    check (u_mutant.resp_valid == u_real.resp_valid); \
    check (u_mutant.resp_rdata == u_real.resp_rdata); \
    check (u_mutant.served == u_real.served); \
    check (u_mutant.fill_count == u_real.fill_count); \
    check (u_mutant.u_gate.u_icg.enable_latch == u_real.u_gate.u_icg.enable_latch);

`define PACER_DATA(check) \
    check (u_mutant.capture_old_enable == u_real.capture_old_enable); \
    check (u_mutant.capture_enable == u_real.capture_enable); \
    check (u_mutant.capture_increment == u_real.capture_increment);

`define PACER_ADD(check) \
    check (u_mutant.add_enable == u_real.add_enable); \
    check (u_mutant.add_increment == u_real.add_increment);

  always_comb begin
    if (!started) begin
      `PACER_STATE(assume)
      `PACER_DATA(assume)
      `PACER_ADD(assume)
      assume (!overlay_valid);
      assume (mutant_read_same);
    end
  end


  // Pins and gate
  always_comb begin
    assert (u_mutant.gate_enable == u_real.gate_enable);
    assert (mutant_resp_valid == real_resp_valid);
    assert (mutant_resp_rdata == real_resp_rdata);
    assert (mutant_enabled_count == real_enabled_count);
    assert (mutant_grant_valid == real_grant_valid);
    assert (mutant_grant_client == real_grant_client);
    assert (mutant_grant_total == real_grant_total);
  end

  // Induction invariants
  // The first round after the sweep, up to the capture of the word that the
  // first write-back left in context 0
  logic round_one;
  logic keep_open;

  always_ff @(posedge real_clk) begin
    if (reset) begin
      round_one <= 1'b0;
    end else if (sweep_end) begin
      round_one <= 1'b1;
    end else if (real_phase && real_visit == 11'd2) begin
      round_one <= 1'b0;
    end
  end

  assign keep_open = real_enabled_count != 12'd0 || u_real.add_active || u_real.add_respond ||
      u_real.served || u_real.fill_count != 11'd0 || u_real.capture_respond || real_resp_valid ||
      real_grant_valid != 4'd0 || request_age != 4'd0 && request_age < REQUEST_CYCLES && !request_answered;

  always_comb begin
    if (swept && u_real.capture_valid && !real_phase) begin
      assert (u_real.add_index == ((round_one && real_visit == 11'd1) ? 11'd0 : real_visit - 11'd2));
      if (round_one && real_visit == 11'd2) begin
        assert (mutant_read_enable == overlay_enable);
      end else if (u_real.add_config_write) begin
        assert (mutant_read_same);
      end else begin
        assert (mutant_read_enable == model_enable[u_real.add_index]);
      end
      if (!u_real.add_config_write) begin
        assert (model_read_enable == model_enable[u_real.capture_index]);
      end
    end
    if (swept && u_real.capture_valid && real_phase && u_mutant.capture_enable != u_real.capture_enable) begin
      assert (keep_open);
    end
    if (started && round_one) begin
      assert (swept && real_visit <= 11'd2 && u_real.capture_valid == (real_visit != 11'd0) &&
          overlay_valid == (real_visit == 11'd1));
    end
    if (swept && !u_real.capture_valid) begin
      assert (round_one);
    end
  end

  always_comb begin
    if (started) begin
      `PACER_STATE(assert)
    end
    if (swept && !real_phase || started && head_sweep_run && head_sweep_index >= 11'd3) begin
      `PACER_DATA(assert)
    end
    if (swept || started && head_sweep_run && head_sweep_index >= 11'd4) begin
      `PACER_ADD(assert)
    end
    if (swept && real_phase || started && head_sweep_run && head_sweep_index >= 11'd2) begin
      assert (mutant_read_same);
    end
    if (started && head_sweep_run && head_sweep_index >= 11'd1) begin
      assert (!overlay_valid);
    end
    if (started && overlay_valid) begin
      assert (swept ? round_one && real_visit == 11'd1 && u_real.add_index == 11'd0 && u_real.capture_valid :
          head_sweep_run && head_sweep_index == 11'd0);
    end
    if (swept && !u_real.capture_valid) begin
      assert (!overlay_valid && u_real.add_index == 11'd0 && (real_phase || u_real.capture_index == 11'd0));
    end
  end

  // The mutant takes effect: its capture stage holds another enable than the
  // real one. From the end of the sweep, that takes the stale word of the
  // first write-back, because two neighbouring contexts read at different
  // enables only come round again after 2,048 visits.
`ifdef COVER
  always_comb begin
    cover (real_phase && u_mutant.capture_enable != u_real.capture_enable);
  end
`endif

`ifdef AFTER_SWEEP
  always_comb begin
    if (first_step) begin
      `PACER_STATE(assume)
      `PACER_DATA(assume)
      `PACER_ADD(assume)
      assume (!overlay_valid && mutant_read_same && mutant_read_enable == model_read_enable);
      assume (round_one && request_age == '0 && !request_answered && !request_held);
    end
  end
`endif
`endif

endmodule

// The configuration and state macros are cut out: the read data is a free
// value in every cycle, and the proofs constrain it where they need it.
module fakeram7_2048x39 (rd_out, addr_in, we_in, wd_in, clk, ce_in);
  output logic [38:0] rd_out;
  input  logic [10:0] addr_in;
  input  logic        we_in;
  input  logic [38:0] wd_in;
  input  logic        clk;
  input  logic        ce_in;
endmodule
