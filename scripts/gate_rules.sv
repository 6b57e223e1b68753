// Clock-gate rules of the bank gates and the copy fill's intake gate, checked beside the testbench
`timescale 1ns/1ps

// The probe is bound to the kit's gate cell rather than to the clock_gate wrapper, so it finds
// the same gates in a flattened netlist. Each probe tells its gate from its own instance name.
// Probes are counted for more banks than any configuration has, so that a missing gate shows.
package gate_probe;
  localparam int BANK_SLOTS = 32;
  int     bank_gates = 0;
  int     intake_gates = 0;
  int     other_gates = 0;
  int     bank_probes [BANK_SLOTS] = '{default: 0};
  longint bank_edges [BANK_SLOTS] = '{default: 0};
  longint intake_edges = 0;
endpackage

module gate_cell_probe (
  input wire gated_clock
);

  int bank = -1;
  bit intake = 1'b0;

  initial begin
    string path;
    path = $sformatf("%m");
    for (int i = 0; i + 7 <= path.len(); i++) begin
      if (path.substr(i, i + 6) == "g_bank[") begin
        bank = 0;
        for (int j = i + 7; j < path.len() && path[j] >= "0" && path[j] <= "9"; j++)
          bank = 10 * bank + int'(path[j] - "0");
      end
      if (i + 19 <= path.len() && path.substr(i, i + 18) == "u_clock_gate_intake") intake = 1'b1;
    end
    if (bank >= gate_probe::BANK_SLOTS || (bank >= 0 && intake)) bank = -1;
    if (bank >= 0) begin
      gate_probe::bank_gates++;
      gate_probe::bank_probes[bank]++;
    end else if (intake) begin
      gate_probe::intake_gates++;
    end else begin
      gate_probe::other_gates++;
    end
  end

  always @(posedge gated_clock) begin
    if (bank >= 0) gate_probe::bank_edges[bank]++;
    else if (intake) gate_probe::intake_edges++;
  end

endmodule

module gate_rules (
  input logic         clk,
  input logic         rst_n,
  input logic         desc_valid,
  input logic         desc_ready,
  input logic [191:0] desc_data,
  input logic         pb_req_valid,
  input logic         pb_req_ready,
  input logic         rec_tvalid
);

  // A bank is quiet once no verdict is owed, aging is off and the export stream is empty. After
  // GATE_SETTLE such cycles its last operation, buffer drain and records are long gone. The bank's
  // reset ends two cycles after rst_n, and its sweep then takes 256 gated edges, so the gate must
  // stay open for at least GATE_SWEEP cycles after rst_n rises.
  localparam int GATE_SETTLE  = 24;
  localparam int GATE_SWEEP   = 250;
  localparam int GATE_REPORTS = 5;

  // The self-test tells the rules of a bank more than the testbench has.
  int extra_banks = 0;

  initial begin
    if (!$value$plusargs("gate_extra_banks=%d", extra_banks)) extra_banks = 0;
  end

  // aging timeout as written through the descriptor port, cleared by reset
  logic [20:0] aging_timeout = '0;

  always @(posedge clk) begin
    if (!rst_n) aging_timeout <= '0;
    else if (desc_valid && desc_ready && desc_data[111:104] == 8'hFF && desc_data[3:0] == 4'd1
             && desc_data[19:4] == 16'h0300)
      aging_timeout <= desc_data[40:20];
  end

  longint request_edge = -8;

  always @(posedge clk) begin
    if (rst_n && pb_req_valid && pb_req_ready) request_edge <= primula_tb.cycle;
  end

  bit     gates_known = 1'b0;
  bit     gates_attached = 1'b0;
  bit     banks_compared = 1'b0;
  int     banks = 0;
  int     faults = 0;
  int     bank_quiet = 0;
  int     high_edges = 0;
  bit     sweep_armed = 1'b0;
  longint bank_seen [gate_probe::BANK_SLOTS] = '{default: 0};
  int     bank_open_faults [gate_probe::BANK_SLOTS] = '{default: 0};
  int     bank_closed_faults [gate_probe::BANK_SLOTS] = '{default: 0};
  longint intake_seen = 0;
  longint bank_open_cycles = 0;
  longint bank_closed_cycles = 0;
  longint intake_open_cycles = 0;
  longint intake_closed_cycles = 0;
  bit     request_now = 1'b0;
  bit     request_before = 1'b0;
  int     waiting_before = 0;
  int     waiting_earlier = 0;

  function automatic string bank_list(input int counts [gate_probe::BANK_SLOTS]);
    string banks_seen = "";
    for (int b = 0; b < gate_probe::BANK_SLOTS; b++)
      if (counts[b] > 0) banks_seen = {banks_seen, $sformatf(" %0d", b)};
    return banks_seen == "" ? " none" : banks_seen;
  endfunction

  task automatic fault(input string message);
    if (faults++ < GATE_REPORTS) $error("gate rule: %s", message);
  endtask

  // The probes count gated edges at the rising clock edge, so the rules are judged at the falling
  // edge, when those counts and the testbench's state of that edge have settled.
  always @(negedge clk) begin
    int  bank_step [gate_probe::BANK_SLOTS];
    int  intake_step;
    int  waiting;
    bit  intake_due;

    for (int b = 0; b < gate_probe::BANK_SLOTS; b++) begin
      bank_step[b] = int'(gate_probe::bank_edges[b] - bank_seen[b]);
      bank_seen[b] = gate_probe::bank_edges[b];
    end
    intake_step = int'(gate_probe::intake_edges - intake_seen);
    intake_seen = gate_probe::intake_edges;

    // probes against the design's gates
    if (primula_tb.loaded && primula_tb.cycle >= 2 && !gates_known) begin
      gates_known = 1'b1;
      gates_attached = gate_probe::intake_gates == 1 && gate_probe::bank_gates > 0;
      for (int b = 0; b < gate_probe::BANK_SLOTS; b++) if (gate_probe::bank_probes[b] > 1) gates_attached = 1'b0;
      $display("gate checks: probes in %0d bank gates, %0d intake gate and %0d other gates",
               gate_probe::bank_gates, gate_probe::intake_gates, gate_probe::other_gates);
    end

    // The bank count is known once the run's first command has set it, so the probes are
    // compared with it when the first sweep ends.
    if (primula_tb.running && !banks_compared) begin
      banks_compared = 1'b1;
      banks = primula_tb.case_banks + extra_banks;
      for (int b = 0; b < gate_probe::BANK_SLOTS; b++)
        if (gate_probe::bank_probes[b] != (b < banks ? 1 : 0)) gates_attached = 1'b0;
      if (!gates_attached)
        fault($sformatf("probes can't attach: %0d bank gates and %0d intake gate carry one, expected %0d and 1",
                        gate_probe::bank_gates, gate_probe::intake_gates, banks));
    end

    // reset and sweep
    if (primula_tb.low_count > 0) begin
      high_edges = 0;
      if (primula_tb.low_count >= 4) sweep_armed = 1'b1;
    end else begin
      high_edges++;
      if (high_edges > GATE_SWEEP) sweep_armed = 1'b0;
    end

    // Bank gates are open in reset and the sweep, and closed once quiet. From the fifth edge with
    // rst_n low the bank's own reset, two stations later, has reached its gate's latch.
    if (gates_attached) begin
      if (primula_tb.low_count >= 5 || (sweep_armed && high_edges >= 1)) begin
        bank_open_cycles++;
        for (int b = 0; b < gate_probe::BANK_SLOTS; b++)
          if (gate_probe::bank_probes[b] == 1 && bank_step[b] != 1) begin
            bank_closed_faults[b]++;
            fault($sformatf("bank %0d gate closed at cycle %0d, %0d cycles into %s", b, primula_tb.cycle,
                            primula_tb.low_count > 0 ? primula_tb.low_count : high_edges,
                            primula_tb.low_count > 0 ? "reset" : "the init sweep"));
          end
      end else if (bank_quiet >= GATE_SETTLE) begin
        bank_closed_cycles++;
        for (int b = 0; b < gate_probe::BANK_SLOTS; b++)
          if (gate_probe::bank_probes[b] == 1 && bank_step[b] != 0) begin
            bank_open_faults[b]++;
            fault($sformatf("bank %0d gate open at cycle %0d, after %0d cycles with no verdict owed, aging off and no record",
                            b, primula_tb.cycle, bank_quiet));
          end
      end
    end
    if (primula_tb.running && primula_tb.low_count == 0 && primula_tb.owed.size() == 0 && aging_timeout == 0
        && !rec_tvalid)
      bank_quiet++;
    else
      bank_quiet = 0;

    // The intake gate opens at the edge after a request is taken. A unit still waiting for data
    // after an edge keeps it open two edges later, once the unit's state has been registered.
    waiting = 0;
    for (int u = 0; u < 128; u++) waiting += int'(primula_tb.unit_waiting[u]);
    request_before = request_now;
    request_now = request_edge == primula_tb.cycle - 1;
    if (gates_attached && primula_tb.running && primula_tb.low_count == 0 && high_edges > 4) begin
      intake_due = waiting_earlier > 0 || request_before;
      if (intake_due) intake_open_cycles++;
      else intake_closed_cycles++;
      if (intake_step != int'(intake_due))
        fault($sformatf("intake gate %s at cycle %0d with %0d units waiting two cycles before and %0d requests one cycle before",
                        intake_step != 0 ? "open" : "closed", primula_tb.cycle, waiting_earlier, request_before));
    end
    waiting_earlier = waiting_before;
    waiting_before = waiting;
  end

  // summary, after the testbench's own verdict
  final begin
    $display("gate checks: %0d bank gates open in %0d reset and sweep cycles, closed in %0d quiet cycles",
             banks, bank_open_cycles, bank_closed_cycles);
    $display("gate checks: intake gate open in %0d cycles and closed in %0d cycles",
             intake_open_cycles, intake_closed_cycles);
    $display("gate checks: bank gates found open when quiet:%s", bank_list(bank_open_faults));
    $display("gate checks: bank gates found closed in reset or sweep:%s", bank_list(bank_closed_faults));
    if (!banks_compared) begin
      faults++;
      $error("gate rule: the run ended before the init sweep, so no gate was checked");
    end
    if (bank_open_cycles == 0 || bank_closed_cycles == 0) begin
      faults++;
      $error("gate rule: the run had no reset or no quiet period with aging off for the bank gates");
    end
    if (intake_closed_cycles == 0) begin
      faults++;
      $error("gate rule: the run had no cycle in which the intake gate must be closed");
    end
    if (faults == 0) $display("GATE PASS");
    else $display("GATE FAIL, %0d faults", faults);
  end

endmodule

bind ICGx1_ASAP7_75t_R gate_cell_probe u_gate_probe (.gated_clock(GCLK));

bind primula_tb gate_rules u_gate_rules (
  .clk         (clk),
  .rst_n       (rst_n),
  .desc_valid  (desc_valid),
  .desc_ready  (desc_ready),
  .desc_data   (desc_data),
  .pb_req_valid(pb_req_valid),
  .pb_req_ready(pb_req_ready),
  .rec_tvalid  (rec_tvalid)
);
