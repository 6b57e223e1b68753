// Copy buffer: sixteen 128x64 register files, row = copy unit, group 0 holds beat 0 and group 1 beat 1
module copy_buffer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         write_valid,
  input  logic         write_group,
  input  logic [6:0]   write_unit,
  input  logic [511:0] write_data,

  input  logic         read_valid,
  input  logic         read_group,
  input  logic [6:0]   read_unit,
  input  logic         read_capture,
  output logic [511:0] read_data
);

  localparam int MACROS  = 16;
  localparam int COLUMNS = 8;

  logic         write_clk;
  logic [1:0]   write_enable_q;
  logic [6:0]   write_unit_q;
  logic [511:0] write_data_q;

  logic         read_clk;
  logic         read_group_q;
  logic [63:0]  macro_data [MACROS];
  logic [511:0] beat_data;

  // write register
  clock_gate u_clock_gate_write (
    .clk        (clk),
    .enable     (write_valid),
    .test_enable(scan_en),
    .gated_clk  (write_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_enable_q <= 2'b00;
    end else begin
      write_enable_q <= {write_valid & write_group, write_valid & ~write_group};
    end
  end

  always_ff @(posedge write_clk) begin
    write_unit_q <= write_unit;
    write_data_q <= write_data;
  end

  // macros
  for (genvar m = 0; m < MACROS; m++) begin : g_ram
    localparam int GROUP  = m / COLUMNS;
    localparam int COLUMN = m % COLUMNS;

    sram_128x64_1r1w u_ram (
      .clk          (clk),
      .read_enable  (read_valid && (read_group == GROUP[0])),
      .read_address (read_unit),
      .read_data    (macro_data[m]),
      .write_enable (write_enable_q[GROUP]),
      .write_address(write_unit_q),
      .write_data   (write_data_q[64*COLUMN +: 64])
    );
  end

  // read register
  always_ff @(posedge clk) begin
    read_group_q <= read_group;
  end

  always_comb begin
    for (int column = 0; column < COLUMNS; column++) begin
      beat_data[64*column +: 64] = read_group_q ? macro_data[COLUMNS + column] : macro_data[column];
    end
  end

  clock_gate u_clock_gate_read (
    .clk        (clk),
    .enable     (read_capture),
    .test_enable(scan_en),
    .gated_clk  (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_data <= beat_data;
  end

endmodule
