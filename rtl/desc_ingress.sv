// Descriptor intake register at the west edge, the desc_ready flop and the read credits
module desc_ingress
  import primula_pkg::*;
#(
  parameter int NUM_BANKS = 16
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              rst_pin_n,

  input  logic              desc_valid,
  output logic              desc_ready,
  input  logic [DESC_W-1:0] desc_data,

  input  logic              init_done,
  input  logic              stop,
  input  logic              read_credit_return,

  output logic              intake_valid,
  output logic              intake_config,
  output logic [DESC_W-1:0] intake_data,
  output logic              intake_write,
  output logic [15:0]       intake_vport_high,
  output logic [15:0]       intake_vport_low,
  output logic              accepted
);

  localparam int CREDIT_W = $clog2(READ_CREDITS + 1);

  logic                ready_q;
  logic                init_done_q;
  logic                accept;
  logic                is_config;
  logic                is_read;
  logic                read_taken;
  logic                credit_back;
  logic [CREDIT_W-1:0] reads_out;
  logic [CREDIT_W-1:0] reads_out_next;

  // The pin register takes ready down one cycle after rst_n falls, before this unit's own reset
  // stage does, and the acceptance below uses the gated value so nothing is taken in between.
  assign desc_ready = ready_q & rst_pin_n;
  assign accept = desc_valid & desc_ready;

  // Read credits. A register read, or a flow read of a bank that is built, takes one of the
  // READ_CREDITS credits when it is accepted, and its credit comes back once its response has left
  // on the rec port. desc_ready is low while every credit is out, so a read never waits for room
  // after its acceptance, and nothing accepted waits behind it. The return passes one register on
  // its way from the export end.
  assign is_read        = is_config & ((desc_data[3:0] == CFG_REG_READ)
                        | ((desc_data[3:0] == CFG_FLOW_READ) & (32'(desc_data[15:12]) < NUM_BANKS)));
  assign read_taken     = accept & is_read;
  assign reads_out_next = reads_out + CREDIT_W'(read_taken) - CREDIT_W'(credit_back);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_done_q  <= 1'b0;
      ready_q      <= 1'b0;
      intake_valid <= 1'b0;
      credit_back  <= 1'b0;
      reads_out    <= '0;
    end else begin
      init_done_q  <= init_done;
      ready_q      <= init_done_q & ~stop & (32'(reads_out_next) < READ_CREDITS);
      intake_valid <= accept;
      credit_back  <= read_credit_return;
      reads_out    <= reads_out_next;
      assert (rst_n !== 1'b1 || !(credit_back && reads_out == '0))
        else $error("read credit returned with none out");
    end
  end

  // Intake register. The register-write flag is decoded here to shorten the write enables, and
  // the vport is held again as two one-hot halves, so that the vport map lookup at the centre is
  // an AND-OR tree that does not share its fan-out with the hash.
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
