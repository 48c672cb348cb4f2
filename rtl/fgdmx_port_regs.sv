// Core-domain registers of the partition. We take one request at a time from the
// ring node, answer status, control and counters here and pass calendar and
// context accesses on, then wait for the node to drop its request. Event pulses
// from the pipeline clock only count when that clock ran at the edge before.
module fgdmx_port_regs (
  input  logic         clk,
  input  logic         reset,
  input  logic         sweep,
  input  logic         gate_open,

  // ring node core port
  input  logic         core_req_valid,
  input  logic         core_req_write,
  input  logic [15:0]  core_req_address,
  input  logic [31:0]  core_req_wdata,
  output logic         core_resp_valid,
  output logic         core_resp_error,
  output logic [31:0]  core_resp_rdata,

  // status
  input  logic         locked,
  input  logic         active_page,
  input  logic         switch_pending,
  input  logic [9:0]   active_enabled,

  // events on the free clock
  input  logic         discarded,
  input  logic         lock_lost,

  // events on the pipeline clock
  input  logic         crc_error,
  input  logic         count_error,
  input  logic         credit_drop,
  input  logic         word_valid,

  // calendar
  output logic         cal_request,
  output logic         cal_write,
  output logic         cal_word,
  output logic [8:0]   cal_index,
  output logic [31:0]  cal_wdata,
  input  logic         cal_response,
  input  logic         cal_error,
  input  logic [31:0]  cal_rdata,
  output logic         switch_request,

  // context
  output logic         ctx_req_valid,
  output logic         ctx_req_write,
  output logic [8:0]   ctx_req_client,
  output logic [1:0]   ctx_req_lane,
  output logic [15:0]  ctx_req_wdata,
  input  logic         ctx_req_ready,
  input  logic         ctx_resp_valid,
  input  logic [15:0]  ctx_resp_rdata,

  // clock gate
  output logic         busy
);

  localparam int COUNTERS = 6;

  // register classes
  typedef enum logic [2:0] {
    CLASS_STATUS,
    CLASS_CONTROL,
    CLASS_COUNTER,
    CLASS_ENTRY,
    CLASS_WORD,
    CLASS_CONTEXT,
    CLASS_GRANTED,
    CLASS_NONE
  } register_class_t;

  typedef enum logic [2:0] {
    IDLE,
    DECODE,
    CALENDAR,
    CONTEXT,
    SWITCH_SET,
    SWITCH_ARM,
    RELEASE
  } access_state_t;

  // counters of 0x0010 to 0x0016, with none at 0x0014
  logic [COUNTERS-1:0] events;
  logic [31:0]         counter [COUNTERS];

  always_ff @(posedge clk) begin
    if (reset) begin
      events <= '0;
    end else begin
      events[0] <= discarded;
      events[1] <= crc_error & gate_open;
      events[2] <= count_error & gate_open;
      events[3] <= credit_drop & gate_open;
      events[4] <= word_valid & gate_open;
      events[5] <= lock_lost;
    end
  end

  // counters
  for (genvar i = 0; i < COUNTERS; i++) begin : g_counter
    always_ff @(posedge clk) begin
      if (reset) begin
        counter[i] <= 32'd0;
      end else if (events[i]) begin
        counter[i] <= counter[i] + 32'd1;
      end
    end
  end

  // address decode
  register_class_t request_class;

  always_comb begin
    request_class = CLASS_NONE;
    if (core_req_address == 16'h0001) begin
      request_class = CLASS_STATUS;
    end else if (core_req_address == 16'h0002) begin
      request_class = CLASS_CONTROL;
    end else if (core_req_address[15:3] == 13'h0002 && core_req_address[2:0] != 3'd4
                 && core_req_address[2:0] != 3'd7) begin
      request_class = CLASS_COUNTER;
    end else if (core_req_address[15:9] == 7'h08) begin
      request_class = CLASS_ENTRY;
    end else if (core_req_address[15:8] == 8'h12) begin
      request_class = CLASS_WORD;
    end else if (core_req_address[15:11] == 5'h04 && core_req_address[1:0] == 2'd3) begin
      request_class = CLASS_GRANTED;
    end else if (core_req_address[15:11] == 5'h04) begin
      request_class = CLASS_CONTEXT;
    end
  end

  // access sequence
  access_state_t   state;
  register_class_t access_class;
  logic            access_write;
  logic [10:0]     access_address;
  logic [31:0]     access_wdata;
  logic            finish;
  logic            finish_error;
  logic [31:0]     finish_rdata;
  logic [31:0]     status_word;
  logic [2:0]      counter_index;

  assign status_word = {6'd0, active_enabled, 13'd0, switch_pending, active_page, locked};
  assign counter_index = access_address[2] ? access_address[2:0] - 3'd1 : access_address[2:0];

  always_ff @(posedge clk) begin
    if (state == IDLE) begin
      access_class <= request_class;
      access_write <= core_req_write;
      access_address <= core_req_address[10:0];
      access_wdata <= core_req_wdata;
    end
  end

  always_comb begin
    finish = 1'b0;
    finish_error = 1'b0;
    finish_rdata = access_write ? access_wdata : 32'd0;
    case (state)
      DECODE: begin
        case (access_class)
          CLASS_STATUS: begin
            finish = 1'b1;
            finish_error = access_write;
            if (!access_write) begin
              finish_rdata = status_word;
            end
          end
          CLASS_CONTROL: begin
            finish = ~(access_write & access_wdata[0]);
            if (!access_write) begin
              finish_rdata = {31'd0, switch_pending};
            end
          end
          CLASS_COUNTER: begin
            finish = 1'b1;
            finish_error = access_write;
            if (!access_write) begin
              finish_rdata = counter[counter_index];
            end
          end
          CLASS_GRANTED: begin
            finish = access_write;
            finish_error = access_write;
          end
          CLASS_NONE: begin
            finish = 1'b1;
            finish_error = 1'b1;
          end
          default: begin
          end
        endcase
      end
      CALENDAR: begin
        finish = cal_response;
        finish_error = cal_error;
        if (!access_write) begin
          finish_rdata = cal_rdata;
        end
      end
      CONTEXT: begin
        finish = ctx_resp_valid;
        if (!access_write) begin
          finish_rdata = {16'd0, ctx_resp_rdata};
        end
      end
      SWITCH_ARM: begin
        finish = 1'b1;
      end
      default: begin
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      state <= IDLE;
      cal_request <= 1'b0;
      switch_request <= 1'b0;
      ctx_req_valid <= 1'b0;
      core_resp_valid <= 1'b0;
      core_resp_error <= 1'b0;
    end else begin
      cal_request <= 1'b0;
      switch_request <= 1'b0;
      core_resp_valid <= 1'b0;
      core_resp_error <= 1'b0;
      case (state)
        IDLE: begin
          if (core_req_valid & ~sweep) begin
            state <= DECODE;
          end
        end
        DECODE: begin
          if (access_class == CLASS_ENTRY || access_class == CLASS_WORD) begin
            state <= CALENDAR;
            cal_request <= 1'b1;
          end else if (access_class == CLASS_CONTEXT || (access_class == CLASS_GRANTED && !access_write)) begin
            state <= CONTEXT;
            ctx_req_valid <= 1'b1;
          end else if (access_class == CLASS_CONTROL && access_write && access_wdata[0]) begin
            state <= SWITCH_SET;
            switch_request <= 1'b1;
          end else begin
            state <= RELEASE;
          end
        end
        // The answer waits until the calendar has armed the switch, so every
        // slot 0 read after it switches pages.
        SWITCH_SET: begin
          state <= SWITCH_ARM;
        end
        SWITCH_ARM: begin
          state <= RELEASE;
        end
        CALENDAR: begin
          if (cal_response) begin
            state <= RELEASE;
          end
        end
        // A context access waits for a c4 cycle without a slot, which can take
        // longer than the node's reset exchange. If the node withdraws the
        // request before the justification stage takes it, we cancel it. Once
        // taken it ends within five cycles, and every calendar access within
        // six, while the node keeps its request low for longer than that under
        // the exchange, two synchronizers each way. So no access outlives it.
        CONTEXT: begin
          if (ctx_req_ready) begin
            ctx_req_valid <= 1'b0;
          end
          if (ctx_resp_valid) begin
            state <= RELEASE;
          end else if (!core_req_valid && ctx_req_valid && !ctx_req_ready) begin
            state <= IDLE;
            ctx_req_valid <= 1'b0;
          end
        end
        RELEASE: begin
          if (!core_req_valid) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase

      // A request the node has dropped meanwhile gets no answer.
      if (finish & core_req_valid) begin
        core_resp_valid <= 1'b1;
        core_resp_error <= finish_error;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (finish) begin
      core_resp_rdata <= finish_rdata;
    end
  end

  // held request fields
  assign cal_write = access_write;
  assign cal_word = access_class == CLASS_WORD;
  assign cal_index = access_address[8:0];
  assign cal_wdata = access_wdata;

  assign ctx_req_write = access_write;
  assign ctx_req_client = access_address[10:2];
  assign ctx_req_lane = access_address[1:0];
  assign ctx_req_wdata = access_wdata[15:0];

  assign busy = state != IDLE || events != '0;

endmodule
