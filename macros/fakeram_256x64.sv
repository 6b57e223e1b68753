// Simulation model of the kit's fakeram_256x64, written from its LEF and Liberty pins.
// A write replaces the word, and read data is unknown after a cycle without an access.

// Rows that the testbench loads into the flow-state macros, by bank and half (0 for u_ram_lo,
// 1 for u_ram_hi). The bench sets word, load and pending, and the macro takes the rows at its
// next clock edge and clears the flags.
package fakeram_backdoor;
  bit          load [16][2][256] = '{default: '{default: '{default: 1'b0}}};
  logic [63:0] word [16][2][256];
  bit          pending [16][2] = '{default: '{default: 1'b0}};
endpackage

module fakeram_256x64 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [7:0]  addr_in,
  input  logic [63:0] wd_in,
  output logic [63:0] rd_out
);

  logic [63:0] mem [0:255];

  // The instance finds its bank and half in its own name. The RTL, the flattened design and the
  // netlists all keep g_bank[b] and u_ram_lo or u_ram_hi in it, so the bench names no path.
  int bank = -1;
  int half = -1;

  initial begin
    string path;
    path = $sformatf("%m");
    for (int i = 0; i + 8 <= path.len(); i++) begin
      if (path.substr(i, i + 6) == "g_bank[") begin
        bank = 0;
        for (int j = i + 7; j < path.len() && path[j] >= "0" && path[j] <= "9"; j++) bank = 10 * bank + int'(path[j] - "0");
      end
      if (path.substr(i, i + 7) == "u_ram_lo") half = 0;
      if (path.substr(i, i + 7) == "u_ram_hi") half = 1;
    end
    if (bank < 0 || bank > 15 || half < 0) begin
      bank = -1;
      half = -1;
    end
  end

  // The bench loads rows only while the bank leaves its macros idle.
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= 'x;
    end
    if (bank >= 0 && fakeram_backdoor::pending[bank][half]) begin
      for (int row = 0; row < 256; row++) begin
        if (fakeram_backdoor::load[bank][half][row]) begin
          mem[row] <= fakeram_backdoor::word[bank][half][row];
          fakeram_backdoor::load[bank][half][row] = 1'b0;
        end
      end
      fakeram_backdoor::pending[bank][half] = 1'b0;
    end
  end

endmodule
