// Slot datapath of one port: count and CRC verdicts, context update, residue and client words.
// Each entry (a slot, or a software access in a cycle without one) reads its client's context
// at c4, and from c4 to c7 we take over the update of any older entry of that client as it
// retires at c9, so only the entry one ahead is chosen inside the c8 update loop (credit
// subtraction, byte sum against 16, forwarded or held select). The count is checked at c5, the
// residue is read at c7, the packer places the slot bytes at c8 and cuts the word at c9, where
// the leftover and the context are written back. The client word leaves its pin flops at c10.
module fgdmx_justify (
  input  logic         clk,
  input  logic         clk_free,
  input  logic         reset,
  input  logic         sweep,
  // The sweep runs over 2,048 cycles and only the row bits are needed here.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [10:0]  sweep_index,
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic         s4_valid,
  input  logic [8:0]   s4_client,
  input  logic [3:0]   s4_nominal,
  // Byte 1 (the CRC) has already been checked into s4_crc_ok.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [127:0] s4_data,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         s4_crc_ok,

  input  logic         ctx_req_valid,
  input  logic         ctx_req_write,
  input  logic [8:0]   ctx_req_client,
  input  logic [1:0]   ctx_req_lane,
  input  logic [15:0]  ctx_req_wdata,
  output logic         ctx_req_ready,
  output logic         ctx_resp_valid,
  output logic [15:0]  ctx_resp_rdata,

  input  logic         grant_valid,
  input  logic [8:0]   grant_client,
  input  logic [13:0]  grant_total,

  output logic         word_valid,
  output logic [8:0]   word_client,
  output logic [127:0] word_data,

  output logic         crc_error,
  output logic         count_error,
  output logic         credit_drop,

  output logic         busy
);

  typedef struct packed {
    logic [13:0] used;
    logic [3:0]  count;
    logic        bank;
    logic [15:0] drops;
  } context_t;

  // c4: entry and older matches

  logic        access_pending;
  logic        take_access;
  logic        valid_c4;
  logic [8:0]  client_c4;
  logic [5:1]  near_c4;
  context_t    retire;

  logic        slot_c5, slot_c6, slot_c7, slot_c8, slot_c9;
  logic        sw_write_c5, sw_write_c6, sw_write_c7, sw_write_c8, sw_write_c9;
  logic        sw_read_c5, sw_read_c6, sw_read_c7, sw_read_c8;
  logic [8:0]  client_c5, client_c6, client_c7, client_c8, client_c9;
  logic        writes_c5, writes_c6, writes_c7, writes_c8, writes_c9;

  assign take_access = ctx_req_valid & ~access_pending & ~s4_valid & ~sweep;
  assign ctx_req_ready = take_access;
  assign valid_c4 = s4_valid | take_access;
  assign client_c4 = s4_valid ? s4_client : ctx_req_client;

  assign writes_c5 = slot_c5 | sw_write_c5;
  assign writes_c6 = slot_c6 | sw_write_c6;
  assign writes_c7 = slot_c7 | sw_write_c7;
  assign writes_c8 = slot_c8 | sw_write_c8;
  assign writes_c9 = slot_c9 | sw_write_c9;

  // older entries of the same client, by distance
  assign near_c4[1] = writes_c5 && client_c5 == client_c4;
  assign near_c4[2] = writes_c6 && client_c6 == client_c4;
  assign near_c4[3] = writes_c7 && client_c7 == client_c4;
  assign near_c4[4] = writes_c8 && client_c8 == client_c4;
  assign near_c4[5] = writes_c9 && client_c9 == client_c4;

  always_ff @(posedge clk) begin
    if (reset)
      access_pending <= 1'b0;
    else if (take_access)
      access_pending <= 1'b1;
    else if (ctx_resp_valid)
      access_pending <= 1'b0;
  end

  // context memories

  logic [3:0][63:0] lane_rdata;
  logic [63:0]      line_wdata [3];
  logic [63:0]      line_wmask;
  logic             line_wen;
  logic [6:0]       line_waddr;

  for (genvar lane = 0; lane < 3; lane++) begin : g_line_lane
    fgdmx_ram_context u_context (
      .rclk      (clk),
      .ren_in    (valid_c4),
      .raddr_in  (client_c4[8:2]),
      .rdata_out (lane_rdata[lane]),
      .wclk      (clk),
      .wen_in    (line_wen),
      .waddr_in  (line_waddr),
      .wdata_in  (line_wdata[lane]),
      .wmask_in  (line_wmask)
    );
  end

  // Lane 3 is written only by grants, on the ungated clock, so a grant is never missed
  // while the pipeline clock is stopped.
  fgdmx_ram_context u_context_granted (
    .rclk      (clk),
    .ren_in    (valid_c4),
    .raddr_in  (client_c4[8:2]),
    .rdata_out (lane_rdata[3]),
    .wclk      (clk_free),
    .wen_in    (sweep | grant_valid),
    .waddr_in  (sweep ? sweep_index[6:0] : grant_client[8:2]),
    .wdata_in  (sweep ? 64'd0 : {4{2'b00, grant_total}}),
    .wmask_in  (sweep ? {64{1'b1}} : 64'hffff << {grant_client[1:0], 4'b0000})
  );

  // The macro returns undefined bits when a grant writes the field being read, so such a
  // read takes the grant's G instead. The choice is made at c6, clear of the read data.
  logic grant_hit_c4;

  assign grant_hit_c4 = grant_valid & ~sweep & grant_client == client_c4;

  // c5: context read data

  logic         valid_c5;
  logic [1:0]   lane_c5;
  logic [15:0]  value_c5;
  logic [3:0]   nominal_c5;
  logic [7:0]   head_c5;
  logic [111:0] payload_c5;
  logic         crc_ok_c5;
  logic [4:1]   near_c5;
  logic         held_c5;
  context_t     forward_c5;
  logic         grant_hit_c5;
  logic [13:0]  grant_c5;

  always_ff @(posedge clk) begin
    if (reset) begin
      slot_c5     <= 1'b0;
      sw_write_c5 <= 1'b0;
      sw_read_c5  <= 1'b0;
    end else begin
      slot_c5     <= s4_valid;
      sw_write_c5 <= take_access & ctx_req_write;
      sw_read_c5  <= take_access & ~ctx_req_write;
    end
  end

  always_ff @(posedge clk) begin
    client_c5    <= client_c4;
    lane_c5      <= ctx_req_lane;
    value_c5     <= ctx_req_wdata;
    nominal_c5   <= s4_nominal;
    head_c5      <= s4_data[127:120];
    payload_c5   <= s4_data[111:0];
    crc_ok_c5    <= s4_crc_ok;
    near_c5      <= near_c4[4:1];
    held_c5      <= near_c4[5];
    forward_c5   <= retire;
    grant_hit_c5 <= grant_hit_c4;
    grant_c5     <= grant_total;
  end

  assign valid_c5 = slot_c5 | sw_write_c5 | sw_read_c5;

  // count check
  logic legal_count;

  assign legal_count = head_c5 <= 8'd14
                    && {1'b0, head_c5} + 9'd1 >= {5'd0, nominal_c5}
                    && {1'b0, head_c5} <= {5'd0, nominal_c5} + 9'd1;

  // c6: context in hand

  logic             valid_c6;
  logic [1:0]       lane_c6;
  logic [15:0]      value_c6;
  logic [111:0]     payload_c6;
  logic [3:0]       bytes_c6;
  logic             crc_bad_c6;
  logic             count_bad_c6;
  logic [3:1]       near_c6;
  logic             held_c6;
  context_t         forward_c6;
  logic [3:0][31:0] half_c6;
  logic             grant_hit_c6;
  logic [13:0]      grant_c6;

  always_ff @(posedge clk) begin
    if (reset) begin
      slot_c6     <= 1'b0;
      sw_write_c6 <= 1'b0;
      sw_read_c6  <= 1'b0;
    end else begin
      slot_c6     <= slot_c5;
      sw_write_c6 <= sw_write_c5;
      sw_read_c6  <= sw_read_c5;
    end
  end

  always_ff @(posedge clk) begin
    client_c6    <= client_c5;
    lane_c6      <= lane_c5;
    value_c6     <= value_c5;
    payload_c6   <= payload_c5;
    bytes_c6     <= (slot_c5 && crc_ok_c5 && legal_count) ? head_c5[3:0] : 4'd0;
    crc_bad_c6   <= ~crc_ok_c5;
    count_bad_c6 <= crc_ok_c5 & ~legal_count;
    near_c6      <= near_c5[3:1];
    held_c6      <= held_c5 | near_c5[4];
    forward_c6   <= near_c5[4] ? retire : forward_c5;
    grant_hit_c6 <= grant_hit_c5;
    grant_c6     <= grant_c5;
  end

  assign valid_c6 = slot_c6 | sw_write_c6 | sw_read_c6;

  // Context read data is registered with only the client's half select in front.
  for (genvar lane = 0; lane < 4; lane++) begin : g_half
    always_ff @(posedge clk) begin
      half_c6[lane] <= client_c5[0] ? {lane_rdata[lane][63:48], lane_rdata[lane][31:16]}
                                    : {lane_rdata[lane][47:32], lane_rdata[lane][15:0]};
    end
  end

  // stored context
  logic [3:0][15:0] lane_word;
  context_t         stored;
  context_t         resolved_c6;
  context_t         context_c6;

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane_word
    assign lane_word[lane] = client_c6[1] ? half_c6[lane][31:16] : half_c6[lane][15:0];
  end

  assign stored.used  = lane_word[0][13:0];
  assign stored.count = lane_word[1][3:0];
  assign stored.bank  = lane_word[1][4];
  assign stored.drops = lane_word[2];

  assign resolved_c6 = held_c6 ? forward_c6 : stored;
  assign context_c6 = near_c6[3] ? retire : resolved_c6;

  // residue location
  logic       relocate_c6;
  logic       residue_bank_c6;
  logic [3:0] residue_count_c6;

  assign relocate_c6 = sw_write_c6 && lane_c6 == 2'd1;
  assign residue_bank_c6 = relocate_c6 ? value_c6[4] : context_c6.bank;
  assign residue_count_c6 = relocate_c6 ? value_c6[3:0] : context_c6.count;

  // c7: residue read

  logic         valid_c7;
  logic [1:0]   lane_c7;
  logic [15:0]  value_c7;
  logic [111:0] payload_c7;
  logic [3:0]   bytes_c7;
  logic         crc_bad_c7;
  logic         count_bad_c7;
  logic [2:1]   near_c7;
  context_t     context_c7;
  logic [13:0]  granted_c7;
  logic         relocate_c7;
  logic         from_previous_c7;
  logic         from_second_c7;
  logic         residue_read_c7;
  logic         residue_pair_c7;
  logic [7:0]   residue_row_c7;
  logic         residue_bank_c7;

  always_ff @(posedge clk) begin
    if (reset) begin
      slot_c7         <= 1'b0;
      sw_write_c7     <= 1'b0;
      sw_read_c7      <= 1'b0;
      residue_read_c7 <= 1'b0;
    end else begin
      slot_c7         <= slot_c6;
      sw_write_c7     <= sw_write_c6;
      sw_read_c7      <= sw_read_c6;
      residue_read_c7 <= (writes_c6 && (relocate_c6 || !near_c6[1] && !near_c6[2])
                          && residue_count_c6 != 4'd0);
    end
  end

  always_ff @(posedge clk) begin
    client_c7        <= client_c6;
    lane_c7          <= lane_c6;
    value_c7         <= value_c6;
    payload_c7       <= payload_c6;
    bytes_c7         <= bytes_c6;
    crc_bad_c7       <= crc_bad_c6;
    count_bad_c7     <= count_bad_c6;
    near_c7          <= near_c6[2:1];
    context_c7       <= context_c6;
    granted_c7       <= grant_hit_c6 ? grant_c6 : lane_word[3][13:0];
    relocate_c7      <= relocate_c6;
    from_previous_c7 <= near_c6[1] & ~relocate_c6;
    from_second_c7   <= ~near_c6[1] & near_c6[2] & ~relocate_c6;
    residue_pair_c7  <= client_c6[8];
    residue_row_c7   <= client_c6[7:0];
    residue_bank_c7  <= residue_bank_c6;
  end

  assign valid_c7 = slot_c7 | sw_write_c7 | sw_read_c7;

  // The credit against the held context is prepared here, one cycle ahead of the update
  // loop that picks between it and the entry one ahead.
  context_t    held_c7;

  logic [1:0]  lane_c8;
  logic [15:0] value_c8;
  logic        near_c8;
  context_t    context_c8;

  assign held_c7 = near_c7[2] ? retire : context_c7;

  // c8: update loop

  logic         valid_c8;
  logic [111:0] payload_c8;
  logic [3:0]   bytes_c8;
  logic         crc_bad_c8;
  logic         count_bad_c8;
  logic [13:0]  granted_c8;
  logic [13:0]  credit_c8;
  logic [13:0]  used_step_c8;
  logic [13:0]  floor_c8;
  logic [13:0]  floor_step_c8;
  logic         relocate_c8;
  logic         from_previous_c8;
  logic         from_second_c8;

  always_ff @(posedge clk) begin
    if (reset) begin
      slot_c8     <= 1'b0;
      sw_write_c8 <= 1'b0;
      sw_read_c8  <= 1'b0;
    end else begin
      slot_c8     <= slot_c7;
      sw_write_c8 <= sw_write_c7;
      sw_read_c8  <= sw_read_c7;
    end
  end

  always_ff @(posedge clk) begin
    client_c8        <= client_c7;
    lane_c8          <= lane_c7;
    value_c8         <= value_c7;
    payload_c8       <= payload_c7;
    bytes_c8         <= bytes_c7;
    crc_bad_c8       <= crc_bad_c7;
    count_bad_c8     <= count_bad_c7;
    near_c8          <= near_c7[1];
    context_c8       <= held_c7;
    granted_c8       <= granted_c7;
    credit_c8        <= granted_c7 - held_c7.used;
    used_step_c8     <= held_c7.used + 14'd1;
    floor_c8         <= granted_c7 - 14'd4096;
    floor_step_c8    <= granted_c7 - 14'd4095;
    relocate_c8      <= relocate_c7;
    from_previous_c8 <= from_previous_c7;
    from_second_c8   <= from_second_c7;
  end

  assign valid_c8 = slot_c8 | sw_write_c8 | sw_read_c8;

  logic [13:0] used_in;
  logic [13:0] used_step;
  logic [13:0] credit;
  logic [3:0]  count_in;
  logic        bank_in;
  logic [15:0] drops_in;
  logic [4:0]  total;
  logic        cut;
  logic        over;
  logic        has_credit;
  logic        send;
  logic [13:0] used_next;
  logic [3:0]  count_next;
  logic        bank_next;
  logic [15:0] drops_next;
  logic [3:0]  packed_count;

  assign used_in   = near_c8 ? retire.used : context_c8.used;
  assign used_step = near_c8 ? retire.used + 14'd1 : used_step_c8;
  assign credit    = near_c8 ? granted_c8 - retire.used : credit_c8;
  assign count_in  = near_c8 ? retire.count : context_c8.count;
  assign bank_in   = near_c8 ? retire.bank : context_c8.bank;
  assign drops_in  = near_c8 ? retire.drops : context_c8.drops;

  assign total      = {1'b0, count_in} + {1'b0, bytes_c8};
  assign cut        = total[4];
  assign over       = credit > 14'd4096;
  assign has_credit = credit != 14'd0;
  assign send       = cut & has_credit;

  always_comb begin
    if (slot_c8) begin
      if (over)
        used_next = send ? floor_step_c8 : floor_c8;
      else
        used_next = send ? used_step : used_in;
    end else if (sw_write_c8 && lane_c8 == 2'd0) begin
      used_next = value_c8[13:0];
    end else begin
      used_next = used_in;
    end
  end

  // A slot's own credit drop is added to D only at c9, so the drop decision stays out of
  // this loop.
  assign count_next   = relocate_c8 ? value_c8[3:0] : total[3:0];
  assign bank_next    = relocate_c8 ? value_c8[4] : bank_in;
  assign drops_next   = (sw_write_c8 && lane_c8 == 2'd2) ? value_c8 : drops_in;
  assign packed_count = relocate_c8 ? value_c8[3:0] : count_in;

  // software access response
  logic [15:0] lane_value;

  always_comb begin
    case (lane_c8)
      2'd0:    lane_value = {2'b00, used_in};
      2'd1:    lane_value = {11'd0, bank_in, count_in};
      2'd2:    lane_value = drops_in;
      default: lane_value = {2'b00, granted_c8};
    endcase
  end

  always_ff @(posedge clk) begin
    if (reset)
      ctx_resp_valid <= 1'b0;
    else
      ctx_resp_valid <= sw_write_c8 | sw_read_c8;
  end

  always_ff @(posedge clk) begin
    if (sw_write_c8 && lane_c8 == 2'd0)
      ctx_resp_rdata <= {2'b00, value_c8[13:0]};
    else if (sw_write_c8)
      ctx_resp_rdata <= value_c8;
    else
      ctx_resp_rdata <= lane_value;
  end

  // event pulses
  always_ff @(posedge clk) begin
    if (reset) begin
      crc_error   <= 1'b0;
      count_error <= 1'b0;
      credit_drop <= 1'b0;
    end else begin
      crc_error   <= slot_c8 & crc_bad_c8;
      count_error <= slot_c8 & count_bad_c8;
      credit_drop <= slot_c8 & cut & ~has_credit;
    end
  end

  // c9: word, leftover and write-back

  logic        valid_c9;
  logic [13:0] used_c9;
  logic [3:0]  count_c9;
  logic        bank_c9;
  logic [15:0] drops_c9;
  logic        cut_c9;
  logic        send_c9;
  logic        from_previous_c9;
  logic        from_second_c9;

  always_ff @(posedge clk) begin
    if (reset) begin
      slot_c9     <= 1'b0;
      sw_write_c9 <= 1'b0;
    end else begin
      slot_c9     <= slot_c8;
      sw_write_c9 <= sw_write_c8;
    end
  end

  always_ff @(posedge clk) begin
    client_c9        <= client_c8;
    used_c9          <= used_next;
    count_c9         <= count_next;
    bank_c9          <= bank_next;
    drops_c9         <= drops_next;
    cut_c9           <= cut;
    send_c9          <= send;
    from_previous_c9 <= from_previous_c8;
    from_second_c9   <= from_second_c8;
  end

  assign valid_c9 = writes_c9;

  // packer and slot store
  logic [119:0] stored_residue;
  logic [119:0] leftover;
  logic [127:0] word;
  logic         home_bank;

  fgdmx_packer u_packer (
    .clk            (clk),
    .slot_bytes     (payload_c8),
    .residue_count  (packed_count),
    .from_previous  (from_previous_c9),
    .from_second    (from_second_c9),
    .stored_residue (stored_residue),
    .cut            (cut_c9),
    .word           (word),
    .leftover       (leftover)
  );

  // Client c keeps its residue in row c[7:0] of pair c[8].
  fgdmx_slot_store u_slot_store (
    .clk           (clk),
    .read_valid    (residue_read_c7),
    .read_pair     (residue_pair_c7),
    .read_row      (residue_row_c7),
    .read_bank     (residue_bank_c7),
    .read_residue  (stored_residue),
    .write_valid   (slot_c9),
    .write_pair    (client_c9[8]),
    .write_row     (client_c9[7:0]),
    .write_residue (leftover),
    .write_bank    (home_bank)
  );

  // retiring context
  assign retire.used  = used_c9;
  assign retire.count = count_c9;
  assign retire.bank  = slot_c9 ? home_bank : bank_c9;
  assign retire.drops = drops_c9 + {15'd0, credit_drop};

  // context write-back, or the sweep
  logic [63:0] retire_wmask;

  assign retire_wmask = 64'hffff << {client_c9[1:0], 4'b0000};
  assign line_wen     = sweep | valid_c9;
  assign line_waddr   = sweep ? sweep_index[6:0] : client_c9[8:2];
  assign line_wmask   = sweep ? {64{1'b1}} : retire_wmask;
  assign line_wdata[0] = sweep ? 64'd0 : {4{2'b00, retire.used}};
  assign line_wdata[1] = sweep ? 64'd0 : {4{11'd0, retire.bank, retire.count}};
  assign line_wdata[2] = sweep ? 64'd0 : {4{retire.drops}};

  // client word
  always_ff @(posedge clk) begin
    if (reset)
      word_valid <= 1'b0;
    else
      word_valid <= slot_c9 & send_c9;
  end

  always_ff @(posedge clk) begin
    if (slot_c9 && send_c9) begin
      word_client <= client_c9;
      word_data   <= word;
    end
  end

  assign busy = s4_valid | ctx_req_valid | access_pending
              | valid_c5 | valid_c6 | valid_c7 | valid_c8 | valid_c9
              | word_valid;

endmodule
