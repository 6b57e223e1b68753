// Descriptor intake register at the west edge and the desc_ready flop
module desc_ingress
  import primula_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              rst_pin_n,

  input  logic              desc_valid,
  output logic              desc_ready,
  input  logic [DESC_W-1:0] desc_data,

  input  logic              init_done,
  input  logic              stop,

  output logic              intake_valid,
  output logic              intake_config,
  output logic [DESC_W-1:0] intake_data,
  output logic              intake_write,
  output logic [15:0]       intake_vport_high,
  output logic [15:0]       intake_vport_low,
  output logic              accepted
);

  logic ready_q;
  logic init_done_q;
  logic accept;

  // The pin register takes ready down one cycle after rst_n falls, before this unit's own reset
  // stage does, and the acceptance below uses the gated value so nothing is taken in between.
  assign desc_ready = ready_q & rst_pin_n;
  assign accept = desc_valid & desc_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_done_q  <= 1'b0;
      ready_q      <= 1'b0;
      intake_valid <= 1'b0;
    end else begin
      init_done_q  <= init_done;
      ready_q      <= init_done_q & ~stop;
      intake_valid <= accept;
    end
  end

  // Intake register. The register-write flag is decoded here to shorten the write enables, and
  // the vport is held again as two one-hot halves, so that the vport map lookup at the centre is
  // an AND-OR tree that does not share its fan-out with the hash.
  logic is_config;

  assign is_config = desc_data[111:104] == CONFIG_VPORT;

  always_ff @(posedge clk) begin
    if (accept) begin
      intake_data       <= desc_data;
      intake_config     <= is_config;
      intake_write      <= is_config & (desc_data[3:0] == CFG_REG_WRITE);
      intake_vport_high <= 16'b1 << desc_data[111:108];
      intake_vport_low  <= 16'b1 << desc_data[107:104];
    end
  end

  assign accepted = intake_valid & ~intake_config;

endmodule
