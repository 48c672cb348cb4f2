
  // mutant proof: grant_client as mutant 94 loads it, at every edge at which
  // the add stage's index names the port. Both registers power up alike,
  // because in the mutant they are one and the same flop.
  logic [3:0][8:0] mutant_client;
  logic            proof_started = 1'b0;

  always_ff @(posedge pacer_clk) begin
    proof_started <= 1'b1;
    for (int p = 0; p < 4; p++) begin
      if (add_index[1:0] == p[1:0]) begin
        mutant_client[p] <= add_index[10:2];
      end
    end
  end

  always_comb begin
    if (!proof_started) begin
      assume (mutant_client == grant_client);
    end
    for (int p = 0; p < 4; p++) begin
      if (grant_valid[p]) assert (mutant_client[p] == grant_client[p]);
    end
  end

