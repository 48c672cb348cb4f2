
    // mutant proof: the counter matches a plain one, with the ones flags
    // exact except just after a byte has wrapped
    logic        proof_started = 1'b0;
    logic [31:0] drop_reference;

    always_ff @(posedge core_clk) begin
      proof_started <= 1'b1;
      if (reset) begin
        drop_reference <= '0;
      end else if (drop[p]) begin
        drop_reference <= drop_reference + 32'd1;
      end
    end

    always_comb begin
      if (!proof_started) begin
        assume (reset);
      end else begin
        assert (drop_count[p] == drop_reference);
        assert (ones[0] == (drop_count[p][7:0] == 8'hff));
        if (ones[1]) assert (drop_count[p][15:8] == 8'hff);
        if (drop_count[p][15:8] == 8'hff && drop_count[p][7:0] != 8'h00) assert (ones[1]);
        if (ones[2]) assert (drop_count[p][23:16] == 8'hff);
        if (drop_count[p][23:16] == 8'hff && drop_count[p][15:0] != 16'h0000) assert (ones[2]);
      end
    end
