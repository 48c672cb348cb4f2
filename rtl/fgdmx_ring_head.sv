// Ring head of the top level with its node, core reset, sweep and registers
//
// The head owns the top's core reset synchronizer and the 2,048-cycle sweep
// that follows it. Requests that the node hands over are answered here one
// cycle later, except the pacer contexts and PACER_FILL, which are passed to
// the pacer and answered when it is done.
module fgdmx_ring_head (
  input  logic        core_clk,
  input  logic        ring_clk,
  input  logic        core_rst_n,
  input  logic        ring_rst_n,
  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_valid,
  input  logic        ring_in_start,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_valid,
  output logic        ring_out_start,
  output logic        reset,
  output logic        sweep,
  output logic [10:0] sweep_index,
  input  logic [3:0]  locked,
  input  logic [3:0]  drop,
  output logic        pacer_req_valid,
  output logic        pacer_req_write,
  output logic        pacer_req_fill,
  output logic        pacer_req_state,
  output logic [10:0] pacer_req_index,
  output logic [31:0] pacer_req_wdata,
  input  logic        pacer_resp_valid,
  input  logic [31:0] pacer_resp_rdata,
  input  logic [11:0] pacer_enabled
);

  // Core reset and sweep
  fgdmx_reset_sync u_core_reset (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .reset(reset)
  );

  // The sweep flop is set during reset and qualified with it, so the sweep
  // is high for exactly the 2,048 cycles after the synchronizer releases.
  logic sweep_run;

  always_ff @(posedge core_clk) begin
    if (reset) begin
      sweep_run <= 1'b1;
      sweep_index <= '0;
    end else if (sweep_run) begin
      sweep_index <= sweep_index + 11'd1;
      if (sweep_index == 11'd2047) begin
        sweep_run <= 1'b0;
      end
    end
  end

  assign sweep = sweep_run & ~reset;

  logic core_ready;

  assign core_ready = ~reset & ~sweep;

  // Ring node
  logic        req_valid;
  logic        req_write;
  logic [15:0] req_address;
  logic [31:0] req_wdata;
  logic        resp_valid;
  logic        resp_error;
  logic [31:0] resp_rdata;

  fgdmx_ring_node #(.NODE_ID(32'h46470100)) u_node (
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
    .core_req_valid(req_valid),
    .core_req_write(req_write),
    .core_req_address(req_address),
    .core_req_wdata(req_wdata),
    .core_resp_valid(resp_valid),
    .core_resp_error(resp_error),
    .core_resp_rdata(resp_rdata)
  );

  // Drop counters
  // Each counter keeps a flag per low byte that the byte is all ones, so the
  // carry into a byte is a short AND of flags instead of a 32-bit chain.
  logic [3:0][31:0] drop_count;

  for (genvar p = 0; p < 4; p++) begin : g_drop
    logic [2:0] ones;
    logic [3:0] carry;

    assign carry = {&ones, &ones[1:0], ones[0], 1'b1};

    always_ff @(posedge core_clk) begin
      if (reset) begin
        drop_count[p] <= '0;
        ones <= '0;
      end else if (drop[p]) begin
        for (int b = 0; b < 4; b++) begin
          drop_count[p][8*b +: 8] <= drop_count[p][8*b +: 8] + {7'd0, carry[b]};
        end
        for (int b = 0; b < 3; b++) begin
          ones[b] <= carry[b] ? (drop_count[p][8*b +: 8] == 8'hfe) : (drop_count[p][8*b +: 8] == 8'hff);
        end
      end
    end
  end

  // Address decode
  logic is_status;
  logic is_drop;
  logic is_fill;
  logic is_enabled;
  logic is_context;
  logic to_pacer;

  assign is_status = (req_address == 16'h0001);
  assign is_drop = (req_address[15:2] == 14'h0004);
  assign is_fill = (req_address == 16'h0020);
  assign is_enabled = (req_address == 16'h0021);
  assign is_context = (req_address[15:12] == 4'h4);
  assign to_pacer = is_context & ~(req_address[0] & req_write) | is_fill & req_write;

  assign pacer_req_valid = req_valid & to_pacer;
  assign pacer_req_write = req_write;
  assign pacer_req_fill = is_fill;
  assign pacer_req_state = req_address[0];
  assign pacer_req_index = req_address[11:1];
  assign pacer_req_wdata = req_wdata;

  // Local registers
  logic        local_valid;
  logic        local_error;
  logic [31:0] local_rdata;
  logic [31:0] read_value;
  logic        read_known;

  always_comb begin
    read_value = '0;
    read_known = 1'b1;
    if (is_status) begin
      read_value[3:0] = locked;
    end else if (is_drop) begin
      read_value = drop_count[req_address[1:0]];
    end else if (is_enabled) begin
      read_value[11:0] = pacer_enabled;
    end else if (!is_fill) begin
      read_known = 1'b0;
    end
  end

  // The node holds its request until the cycle after the response, so a
  // response just sent must not be taken as a new request.
  always_ff @(posedge core_clk) begin
    if (reset) begin
      local_valid <= 1'b0;
    end else begin
      local_valid <= req_valid & ~to_pacer & ~local_valid;
    end
  end

  // Sampled only when a request is taken, because the address and write
  // fields are held data from the ring domain.
  always_ff @(posedge core_clk) begin
    if (req_valid & ~to_pacer & ~local_valid) begin
      local_error <= req_write | ~read_known;
      local_rdata <= read_value;
    end
  end

  assign resp_valid = local_valid | pacer_resp_valid;
  assign resp_error = local_valid & local_error;
  assign resp_rdata = local_valid ? local_rdata : pacer_resp_rdata;

endmodule
