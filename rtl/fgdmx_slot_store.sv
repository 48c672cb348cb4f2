// Residue store of the port: SLOT_BANKS banks of 256 words, used as bank pairs.
// Every cycle has at most one residue read and one leftover write. The write goes to the
// bank of its pair that the read of the same cycle leaves free, and that bank is reported
// back so that the context can record it. Read data is captured per pair behind a 2:1 bank
// select and comes out two cycles after the read.
module fgdmx_slot_store #(
  parameter int SLOT_BANKS = 4
) (
  input  logic                              clk,

  input  logic                              read_valid,
  input  logic [$clog2(SLOT_BANKS/2)-1:0]   read_pair,
  input  logic [7:0]                        read_row,
  input  logic                              read_bank,
  output logic [119:0]                      read_residue,

  input  logic                              write_valid,
  input  logic [$clog2(SLOT_BANKS/2)-1:0]   write_pair,
  input  logic [7:0]                        write_row,
  input  logic [119:0]                      write_residue,
  output logic                              write_bank
);

  localparam int PAIRS = SLOT_BANKS / 2;
  localparam int PAIR_BITS = $clog2(PAIRS);

  logic                 read_bank_held;
  logic [PAIR_BITS-1:0] read_pair_held;
  logic [PAIR_BITS-1:0] read_pair_out;
  logic [127:0]         bank_rdata [SLOT_BANKS];
  logic [119:0]         pair_rdata [PAIRS];

  // bank choice
  assign write_bank = (read_valid && read_pair == write_pair) ? ~read_bank : 1'b0;

  // banks
  for (genvar bank = 0; bank < SLOT_BANKS; bank++) begin : g_bank
    localparam logic [PAIR_BITS-1:0] PAIR = PAIR_BITS'(bank / 2);
    localparam logic SIDE = 1'(bank % 2);

    logic reading;
    logic writing;

    assign reading = read_valid && read_pair == PAIR && read_bank == SIDE;
    assign writing = write_valid && write_pair == PAIR && write_bank == SIDE;

    fgdmx_ram_slot u_bank (
      .clk     (clk),
      .ce_in   (reading | writing),
      .we_in   (writing),
      .addr_in (writing ? write_row : read_row),
      .wd_in   ({write_residue, 8'h00}),
      .rd_out  (bank_rdata[bank])
    );
  end

  // read data
  always_ff @(posedge clk) begin
    read_bank_held <= read_bank;
    read_pair_held <= read_pair;
    read_pair_out  <= read_pair_held;
  end

  for (genvar pair = 0; pair < PAIRS; pair++) begin : g_pair
    always_ff @(posedge clk) begin
      pair_rdata[pair] <= read_bank_held ? bank_rdata[2 * pair + 1][127:8] : bank_rdata[2 * pair][127:8];
    end
  end

  assign read_residue = pair_rdata[read_pair_out];

endmodule
