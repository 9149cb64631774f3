// Two copies of one FIFO slice as rtl/mrn_branch_fifo.sv builds it: a write and a
// read clock gate and the register file. The second copy holds the register
// file's write enable at 1, as the drawn mutant of the tile's slice 2 does
// (mutants.csv, number 4). 'differ' rises when the copies' read data part.
// SCAN_EN_HELD ties the gates' test enable low, as the functional mode does;
// without it the test enable is a free input.
module slice_write_miter (
  input  logic        clk,
  input  logic        write,
  input  logic [6:0]  write_addr,
  input  logic [63:0] write_data,
  input  logic        read,
  input  logic [6:0]  read_addr,
  input  logic        scan_en_in,
  output logic        differ
);

`ifdef SCAN_EN_HELD
  logic scan_en;
  assign scan_en = 1'b0;
`else
  logic scan_en;
  assign scan_en = scan_en_in;
`endif

  logic [63:0] data_ref;
  logic [63:0] data_mut;

  for (genvar copy = 0; copy < 2; copy++) begin : g_copy
    logic write_clk;
    logic read_clk;
    logic [63:0] read_data;

    mrn_clock_gate u_write_gate (
      .clk(clk),
      .enable(write),
      .test_enable(scan_en),
      .gated_clk(write_clk)
    );

    mrn_clock_gate u_read_gate (
      .clk(clk),
      .enable(read),
      .test_enable(scan_en),
      .gated_clk(read_clk)
    );

    mrn_sram_128x64 u_sram (
      .write_clk(write_clk),
      .write_enable(copy == 0 ? write : 1'b1),
      .write_addr(write_addr),
      .write_data(write_data),
      .read_clk(read_clk),
      .read_enable(read),
      .read_addr(read_addr),
      .read_data(read_data)
    );
  end

  assign data_ref = g_copy[0].read_data;
  assign data_mut = g_copy[1].read_data;
  assign differ = data_ref != data_mut;

endmodule
