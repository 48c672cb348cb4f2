// Client word packer over c8 and c9.
// The first stage places the slot bytes after the residue bytes in hand, and the second
// merges them with the residue and cuts a 16-byte word and the leftover. The residue is
// the leftover of the entry one or two ahead when that entry updated the same client,
// otherwise the word read from the slot store. Residue bytes beyond the count are masked
// so that the merge is a plain OR. Bytes beyond the bytes in hand are left as they come.
module fgdmx_packer (
  input  logic         clk,

  input  logic [111:0] slot_bytes,
  input  logic [3:0]   residue_count,

  input  logic         from_previous,
  input  logic         from_second,
  input  logic [119:0] stored_residue,
  input  logic         cut,
  output logic [127:0] word,
  output logic [119:0] leftover
);

  logic [231:0] placed;
  logic [3:0]   count;
  logic [119:0] keep;
  logic [119:0] previous;
  logic [119:0] second;
  logic [119:0] residue;
  logic [231:0] merged;

  // placement
  always_ff @(posedge clk) begin
    placed <= {slot_bytes, 120'd0} >> {residue_count, 3'b000};
    count  <= residue_count;
  end

  // leftovers of the two entries ahead
  always_ff @(posedge clk) begin
    previous <= leftover;
    second   <= previous;
  end

  // merge and cut
  assign keep     = ~({120{1'b1}} >> {count, 3'b000});
  assign residue  = from_previous ? previous : (from_second ? second : stored_residue);
  assign merged   = placed | {residue & keep, 112'd0};
  assign word     = merged[231:104];
  assign leftover = cut ? {merged[103:0], 16'd0} : merged[231:112];

endmodule
