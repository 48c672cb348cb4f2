// Time-shared sigma-delta pacer for the 2,048 clients of the four ports
//
// Every visit takes two cycles. The contexts are read in the first cycle and
// the previous visit is written back in the second, so each single-port
// memory alternates between a read and a write. A visit runs through read,
// capture (where a software write is merged), fraction add and the G add that
// feeds the write-back and the grant flops. The root clock gate stops the
// pacer while no context is enabled and nothing is in flight.
module fgdmx_pacer (
  input  logic             clk,
  input  logic             reset,
  input  logic             sweep,
  input  logic [10:0]      sweep_index,
  input  logic             scan_en,
  input  logic             test_mode,
  input  logic [3:0]       locked,
  input  logic             req_valid,
  input  logic             req_write,
  input  logic             req_fill,
  input  logic             req_state,
  input  logic [10:0]      req_index,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]      req_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic             resp_valid,
  output logic [31:0]      resp_rdata,
  output logic [11:0]      enabled_count,
  output logic [3:0]       grant_valid,
  output logic [3:0][8:0]  grant_client,
  output logic [3:0][13:0] grant_total
);

  // Root clock gate
  logic gate_enable;
  logic in_flight;
  logic pacer_clk;

  assign gate_enable = reset | sweep | req_valid | (enabled_count != 12'd0) | in_flight;

  fgdmx_clock_gate u_gate (
    .clk(clk),
    .enable(gate_enable),
    .test_enable(scan_en | test_mode),
    .gclk(pacer_clk)
  );

  // Visit sequence
  logic        run;
  logic        phase;
  logic [10:0] visit;
  logic        read_done;

  assign run = ~reset & ~sweep;

  always_ff @(posedge pacer_clk) begin
    if (!run) begin
      phase <= 1'b0;
      visit <= '0;
      read_done <= 1'b0;
    end else begin
      phase <= ~phase;
      read_done <= ~phase;
      if (phase) begin
        visit <= visit + 11'd1;
      end
    end
  end

  // Stage registers
  logic        capture_valid;
  logic        capture_respond;
  logic        capture_config_write;
  logic        capture_old_enable;
  logic        capture_lock;
  logic [10:0] capture_index;
  logic        capture_enable;
  logic [27:0] capture_increment;
  logic [13:0] capture_total;
  logic [15:0] capture_fraction;

  logic        add_active;
  logic        add_respond;
  logic        add_config_write;
  logic [10:0] add_index;
  logic        add_enable;
  logic [27:0] add_increment;
  logic [13:0] add_total;
  logic [12:0] add_due;
  logic [15:0] add_fraction;

  // Context memories
  // config word {enable, increment[27:0]}, state word {G[13:0], fraction[15:0]}
  logic        config_ce;
  logic        config_we;
  logic [10:0] config_address;
  logic [38:0] config_wdata;
  logic        state_ce;
  logic        state_we;
  logic [10:0] state_address;
  logic [38:0] state_wdata;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [38:0] config_rdata;
  logic [38:0] state_rdata;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [13:0] total_next;

  assign total_next = add_total + {1'b0, add_due};

  always_comb begin
    config_ce = 1'b0;
    config_we = 1'b0;
    config_address = visit;
    config_wdata = '0;
    state_ce = 1'b0;
    state_we = 1'b0;
    state_address = visit;
    state_wdata = '0;
    if (sweep) begin
      config_ce = 1'b1;
      config_we = 1'b1;
      config_address = sweep_index;
      state_ce = 1'b1;
      state_we = 1'b1;
      state_address = sweep_index;
    end else if (run && !phase) begin
      config_ce = 1'b1;
      state_ce = 1'b1;
    end else if (run) begin
      config_ce = add_config_write;
      config_we = 1'b1;
      config_address = add_index;
      config_wdata = {10'd0, add_enable, add_increment};
      state_ce = add_active;
      state_we = 1'b1;
      state_address = add_index;
      state_wdata = {9'd0, total_next, add_fraction};
    end
  end

  fgdmx_ram_pacer u_config (
    .clk(pacer_clk),
    .ce_in(config_ce),
    .we_in(config_we),
    .addr_in(config_address),
    .wd_in(config_wdata),
    .rd_out(config_rdata)
  );

  fgdmx_ram_pacer u_state (
    .clk(pacer_clk),
    .ce_in(state_ce),
    .we_in(state_we),
    .addr_in(state_address),
    .wd_in(state_wdata),
    .rd_out(state_rdata)
  );

  // Software request
  logic        served;
  logic [10:0] fill_count;
  logic        request_open;
  logic        single_hit;
  logic        fill_hit;
  logic        fill_last;
  logic        merge;

  assign request_open = req_valid & ~served;
  assign single_hit = request_open & ~req_fill & (req_index == visit);
  assign fill_hit = request_open & req_fill;
  assign fill_last = fill_hit & (fill_count == 11'd2047);
  assign merge = single_hit & req_write | fill_hit;

  always_ff @(posedge pacer_clk) begin
    if (!run || !req_valid) begin
      served <= 1'b0;
      fill_count <= '0;
    end else if (phase && read_done) begin
      if (single_hit || fill_last) begin
        served <= 1'b1;
      end
      if (fill_hit) begin
        fill_count <= fill_count + 11'd1;
      end
    end
  end

  // Capture, with the software value merged in place of the read one
  always_ff @(posedge pacer_clk) begin
    if (!run) begin
      capture_valid <= 1'b0;
      capture_respond <= 1'b0;
      capture_config_write <= 1'b0;
    end else if (phase) begin
      capture_valid <= read_done;
      capture_respond <= read_done & (single_hit | fill_last);
      capture_config_write <= read_done & merge;
    end
  end

  // These flops load in every cycle so that the read data meets no more
  // than the merge mux. The add stage only samples them at the end of the
  // cycle after a capture.
  always_ff @(posedge pacer_clk) begin
    capture_old_enable <= config_rdata[28];
    capture_lock <= locked[visit[1:0]];
    capture_index <= visit;
    capture_total <= state_rdata[29:16];
    capture_fraction <= state_rdata[15:0];
    if (merge) begin
      capture_enable <= req_wdata[31];
      capture_increment <= req_wdata[27:0];
    end else begin
      capture_enable <= config_rdata[28];
      capture_increment <= config_rdata[27:0];
    end
  end

  // Fraction add
  logic        capture_active;
  logic [28:0] fraction_sum;

  assign capture_active = capture_valid & capture_enable & capture_lock;
  assign fraction_sum = {13'd0, capture_fraction} + {1'b0, capture_increment};

  always_ff @(posedge pacer_clk) begin
    if (!run) begin
      add_active <= 1'b0;
      add_respond <= 1'b0;
      add_config_write <= 1'b0;
    end else if (!phase) begin
      add_active <= capture_active;
      add_respond <= capture_respond;
      add_config_write <= capture_config_write;
    end
  end

  always_ff @(posedge pacer_clk) begin
    if (!phase) begin
      add_index <= capture_index;
      add_enable <= capture_enable;
      add_increment <= capture_increment;
      add_total <= capture_total;
      if (capture_active) begin
        add_due <= fraction_sum[28:16];
        add_fraction <= fraction_sum[15:0];
      end else begin
        add_due <= '0;
        add_fraction <= capture_fraction;
      end
    end
  end

  // Enabled count
  always_ff @(posedge pacer_clk) begin
    if (reset || sweep) begin
      enabled_count <= '0;
    end else if (!phase && capture_config_write) begin
      enabled_count <= enabled_count + {11'd0, capture_enable} - {11'd0, capture_old_enable};
    end
  end

  // Grants and response
  always_ff @(posedge pacer_clk) begin
    for (int p = 0; p < 4; p++) begin
      if (!run) begin
        grant_valid[p] <= 1'b0;
      end else begin
        grant_valid[p] <= phase & add_active & (add_index[1:0] == p[1:0]);
      end
      if (phase && add_active && add_index[1:0] == p[1:0]) begin
        grant_client[p] <= add_index[10:2];
        grant_total[p] <= total_next;
      end
    end
  end

  always_ff @(posedge pacer_clk) begin
    if (!run) begin
      resp_valid <= 1'b0;
    end else begin
      resp_valid <= phase & add_respond & req_valid;
    end
  end

  always_ff @(posedge pacer_clk) begin
    if (phase && add_respond) begin
      if (req_state) begin
        resp_rdata <= {2'd0, total_next, add_fraction};
      end else begin
        resp_rdata <= {add_enable, 3'd0, add_increment};
      end
    end
  end

  // Pipeline contents that must drain before the gate closes. The response
  // flags are included because a request dropped by a ring reset would
  // otherwise leave one behind the closed gate for the next request. The
  // served flag and the fill count are included so that they clear once the
  // request has gone, or the next request would find them set.
  assign in_flight = capture_valid & capture_enable | add_active | (|grant_valid) |
                     capture_respond | add_respond | resp_valid | served | (|fill_count);

endmodule
