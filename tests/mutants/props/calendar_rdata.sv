
  // mutant proof: response_rdata as mutant 100 loads it, where
  // 'state == MERGE' is 1 for the target_word branch
  logic [31:0] mutant_rdata;
  logic        proof_started = 1'b0;
  logic        after_merge;

  always_ff @(posedge clk_soft) begin
    if (target_word) begin
      mutant_rdata <= standby_word;
    end else if (state == MERGE) begin
      if (target_odd) begin
        mutant_rdata <= {16'h0000, standby_word[31:16]};
      end else begin
        mutant_rdata <= {16'h0000, standby_word[15:0]};
      end
    end
  end

  always_ff @(posedge clk_soft) begin
    proof_started <= 1'b1;
    after_merge <= (state == MERGE);
  end

  always_comb begin
    if (!proof_started) begin
      assume (reset);
    end else begin
      if (state == COUNT) assert (target_write);
      if (response && !response_error && !after_merge) assert (target_write);
      if (after_merge) assert (mutant_rdata == response_rdata);
      if (response && !response_error && !target_write) assert (mutant_rdata == response_rdata);
    end
  end

