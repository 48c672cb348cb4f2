
  // mutant proof: a non-empty buffer always has a valid output word
  logic proof_started = 1'b0;

  always_ff @(posedge clk) begin
    proof_started <= 1'b1;
  end

  always_comb begin
    if (!proof_started) begin
      assume (reset);
    end else begin
      assert (buffer_empty || out_valid);
      assert (gate_enable == (reset | word_valid | in_valid | out_valid | drop));
    end
  end

