// Configuration ring node
//
// Packets are received whole, decided on, and handed to a byte-serial
// transmitter, so every packet that passes leaves a fixed number of cycles
// after it arrived. A request for this node is answered in place (ID, busy,
// error) or taken off the ring and carried to the core domain with a toggle
// handshake. The response is sent when the transmitter next finds nothing
// waiting, and the packet that completes meanwhile is held until it is done.
// A reset of either domain is passed to the other side of the handshake by a
// four-phase exchange of two levels, and each side keeps its part cleared
// until the other side has cleared its own and acknowledged.
module fgdmx_ring_node #(parameter logic [31:0] NODE_ID = 32'h0) (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        core_ready,
  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_valid,
  input  logic        ring_in_start,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_valid,
  output logic        ring_out_start,
  output logic        core_req_valid,
  output logic        core_req_write,
  output logic [15:0] core_req_address,
  output logic [31:0] core_req_wdata,
  input  logic        core_resp_valid,
  input  logic        core_resp_error,
  input  logic [31:0] core_resp_rdata
);

  localparam logic [3:0] OP_READ        = 4'd1;
  localparam logic [3:0] OP_WRITE       = 4'd2;
  localparam logic [2:0] STATUS_DONE    = 3'd0;
  localparam logic [2:0] STATUS_BUSY    = 3'd1;
  localparam logic [2:0] STATUS_ERROR   = 3'd2;
  localparam logic [2:0] STATUS_ABORTED = 3'd3;

  // Reset synchronizers
  logic ring_reset;
  logic core_reset;

  fgdmx_reset_sync u_ring_reset (
    .clk(ring_clk),
    .rst_n(ring_rst_n),
    .reset(ring_reset)
  );

  fgdmx_reset_sync u_core_reset (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .reset(core_reset)
  );

  // Reset exchange
  // A short reset pulse can be caught by one domain and missed by the other.
  // The side that caught it raises its clear request and stays cleared; the
  // other side clears its part while it sees the request and raises its clear
  // done. The request falls when done is seen, done falls when the request is
  // seen low, and each side stays cleared until both of its own levels and
  // both synchronized levels from the other side are low.
  logic ring_clear_request;
  logic ring_clear_done;
  logic core_clear_request;
  logic core_clear_done;
  logic core_clear_request_ring;
  logic core_clear_done_ring;
  logic ring_clear_request_core;
  logic ring_clear_done_core;
  logic ring_hold;
  logic core_hold;
  logic core_clear;

  fgdmx_sync_bit u_core_clear_request_sync (
    .clk(ring_clk),
    .reset(ring_reset),
    .d(core_clear_request),
    .q(core_clear_request_ring)
  );

  fgdmx_sync_bit u_core_clear_done_sync (
    .clk(ring_clk),
    .reset(ring_reset),
    .d(core_clear_done),
    .q(core_clear_done_ring)
  );

  fgdmx_sync_bit u_ring_clear_request_sync (
    .clk(core_clk),
    .reset(core_reset),
    .d(ring_clear_request),
    .q(ring_clear_request_core)
  );

  fgdmx_sync_bit u_ring_clear_done_sync (
    .clk(core_clk),
    .reset(core_reset),
    .d(ring_clear_done),
    .q(ring_clear_done_core)
  );

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      ring_clear_request <= 1'b1;
      ring_clear_done <= 1'b0;
    end else begin
      if (core_clear_done_ring) begin
        ring_clear_request <= 1'b0;
      end
      ring_clear_done <= core_clear_request_ring;
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      core_clear_request <= 1'b1;
      core_clear_done <= 1'b0;
    end else begin
      if (ring_clear_done_core) begin
        core_clear_request <= 1'b0;
      end
      core_clear_done <= ring_clear_request_core;
    end
  end

  assign ring_hold = ring_clear_request | ring_clear_done | core_clear_request_ring | core_clear_done_ring;
  assign core_hold = core_clear_request | core_clear_done | ring_clear_request_core | ring_clear_done_core;
  assign core_clear = core_reset | core_hold;

  // Receiver
  logic [2:0]  rx_count;
  logic        rx_open;
  logic        rx_done;
  logic [63:0] rx_packet;

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      rx_open <= 1'b0;
      rx_count <= '0;
      rx_done <= 1'b0;
    end else begin
      rx_done <= 1'b0;
      if (ring_in_valid && ring_in_start) begin
        rx_open <= 1'b1;
        rx_count <= 3'd1;
      end else if (ring_in_valid && rx_open) begin
        rx_count <= rx_count + 3'd1;
        if (rx_count == 3'd7) begin
          rx_open <= 1'b0;
          rx_done <= 1'b1;
        end
      end else begin
        rx_open <= 1'b0;
      end
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_in_valid) begin
      rx_packet <= {rx_packet[55:0], ring_in_data};
    end
  end

  // Packet fields
  logic        rx_request;
  logic [3:0]  rx_operation;
  logic [7:0]  rx_hops;
  logic [15:0] rx_address;
  logic [31:0] rx_data;
  logic        rx_known;

  assign rx_request = ~rx_packet[63];
  assign rx_operation = rx_packet[59:56];
  assign rx_hops = rx_packet[55:48];
  assign rx_address = rx_packet[47:32];
  assign rx_data = rx_packet[31:0];
  assign rx_known = (rx_operation == OP_READ) || (rx_operation == OP_WRITE);

  // Decision on a complete packet
  logic        node_busy;
  logic        take;
  logic [63:0] pass_packet;

  always_comb begin
    take = 1'b0;
    pass_packet = rx_packet;
    if (rx_request && rx_hops != 8'd0) begin
      pass_packet[55:48] = rx_hops - 8'd1;
    end else if (rx_request) begin
      if (!rx_known) begin
        pass_packet[63:56] = {1'b1, STATUS_ERROR, rx_operation};
      end else if (rx_address == 16'h0000 && rx_operation == OP_READ) begin
        pass_packet[63:56] = {1'b1, STATUS_DONE, rx_operation};
        pass_packet[31:0] = NODE_ID;
      end else if (rx_address == 16'h0000) begin
        pass_packet[63:56] = {1'b1, STATUS_ERROR, rx_operation};
      end else if (node_busy) begin
        pass_packet[63:56] = {1'b1, STATUS_BUSY, rx_operation};
      end else begin
        take = rx_done;
      end
    end
  end

  // Held packet
  // Together with the transmitter this is the two-packet buffer. Packets
  // complete at most once in 8 cycles and a transmission takes 8, so a
  // packet is never pushed while another one still waits.
  logic [63:0] held_packet;
  logic        held_valid;
  logic        held_push;
  logic        held_pop;
  logic        tx_free;

  assign held_push = rx_done & ~take;
  assign held_pop = tx_free & held_valid;

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      held_valid <= 1'b0;
    end else begin
      held_valid <= held_push | held_valid & ~held_pop;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (held_push) begin
      held_packet <= pass_packet;
    end
  end

  // Response held for the next gap
  logic        response_ready;
  logic        response_write;
  logic [2:0]  response_status;
  logic [15:0] response_address;
  logic [31:0] response_data;
  logic [63:0] response_packet;
  logic        response_send;

  assign response_packet = {1'b1, response_status, response_write ? OP_WRITE : OP_READ,
                            8'd0, response_address, response_data};
  assign response_send = tx_free & ~held_valid & response_ready;

  // Transmitter
  logic [2:0]  tx_count;
  logic [63:0] tx_packet;

  assign tx_free = (tx_count == 3'd0);

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      tx_count <= '0;
      ring_out_valid <= 1'b0;
      ring_out_start <= 1'b0;
    end else if (!tx_free) begin
      tx_count <= tx_count + 3'd1;
      ring_out_valid <= 1'b1;
      ring_out_start <= 1'b0;
    end else if (held_pop || response_send) begin
      tx_count <= 3'd1;
      ring_out_valid <= 1'b1;
      ring_out_start <= 1'b1;
    end else begin
      ring_out_valid <= 1'b0;
      ring_out_start <= 1'b0;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!tx_free) begin
      ring_out_data <= tx_packet[63:56];
      tx_packet <= {tx_packet[55:0], 8'd0};
    end else if (held_pop) begin
      ring_out_data <= held_packet[63:56];
      tx_packet <= {held_packet[55:0], 8'd0};
    end else begin
      ring_out_data <= response_packet[63:56];
      tx_packet <= {response_packet[55:0], 8'd0};
    end
  end

  // Handshake, ring side
  logic        request_toggle;
  logic        waiting;
  logic        ack_seen;
  logic        ack_sync;
  logic        core_ok_ring;
  logic        ack_toggle;
  logic        core_ok;
  logic        response_error_core;
  logic [31:0] response_data_core;

  fgdmx_sync_bit u_ack_sync (
    .clk(ring_clk),
    .reset(ring_reset),
    .d(ack_toggle),
    .q(ack_sync)
  );

  fgdmx_sync_bit u_core_ok_sync (
    .clk(ring_clk),
    .reset(ring_reset),
    .d(core_ok),
    .q(core_ok_ring)
  );

  assign node_busy = waiting | response_ready | ring_hold | ~core_ok_ring;

  // The toggle is read by the core side, so a ring reset alone leaves it. It
  // returns to 0 under the hold, a cycle after the clear request has gone out,
  // so the core side never sees it move before the request. The hold takes
  // priority over the ring reset so that synthesis keeps a plain 0 as the
  // next state under the hold. Behind the reset, the clear was mapped as
  // QN | ~QN, which stays X from power-up in a four-state netlist run.
  always_ff @(posedge ring_clk) begin
    if (ring_hold) begin
      request_toggle <= 1'b0;
    end else if (take && !ring_reset) begin
      request_toggle <= ~request_toggle;
    end
  end

  // The request fields are read by the core side too, so a ring reset leaves
  // them alone. They keep the last request because the aborted response
  // carries its address and data.
  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      ack_seen <= 1'b0;
      waiting <= 1'b0;
      response_ready <= 1'b0;
      response_status <= STATUS_DONE;
    end else if (ring_hold) begin
      ack_seen <= 1'b0;
      waiting <= 1'b0;
      if (waiting) begin
        response_ready <= 1'b1;
        response_status <= STATUS_ABORTED;
      end else if (response_send) begin
        response_ready <= 1'b0;
      end
    end else begin
      if (take) begin
        waiting <= 1'b1;
        response_write <= (rx_operation == OP_WRITE);
        response_address <= rx_address;
        response_data <= rx_data;
      end else if (waiting && ack_sync != ack_seen) begin
        ack_seen <= ack_sync;
        waiting <= 1'b0;
        response_ready <= 1'b1;
        response_status <= response_error_core ? STATUS_ERROR : STATUS_DONE;
        if (!response_write) begin
          response_data <= response_data_core;
        end
      end else if (response_send) begin
        response_ready <= 1'b0;
      end
    end
  end

  // Handshake, core side
  logic request_sync;
  logic request_seen;
  logic core_active;

  fgdmx_sync_bit u_request_sync (
    .clk(core_clk),
    .reset(core_reset),
    .d(request_toggle),
    .q(request_sync)
  );

  // A request toggle seen before the core is ready waits for it. The ring
  // side has returned its toggle to 0 before the clear is released here, so
  // a request cut off by a reset is never run again. Like the ring side, we
  // return the acknowledge toggle to 0 only under the hold, and leave the
  // response fields alone.
  always_ff @(posedge core_clk) begin
    if (core_clear) begin
      request_seen <= 1'b0;
      core_active <= 1'b0;
      core_ok <= 1'b0;
      if (core_hold) begin
        ack_toggle <= 1'b0;
      end
    end else begin
      core_ok <= core_ready;
      if (!core_active && core_ready && request_sync != request_seen) begin
        request_seen <= request_sync;
        core_active <= 1'b1;
      end else if (core_active && core_resp_valid) begin
        core_active <= 1'b0;
        ack_toggle <= ~ack_toggle;
        response_error_core <= core_resp_error;
        response_data_core <= core_resp_rdata;
      end
    end
  end

  // Request fields cross as held data, stable while the request is active
  assign core_req_valid = core_active & ~core_clear;
  assign core_req_write = response_write;
  assign core_req_address = response_address;
  assign core_req_wdata = response_data;

endmodule
