#!/usr/bin/env python3
"""Miter proofs that the surviving mutants change no output of their unit."""

import argparse
import os
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PACKAGE = "rtl/primula_pkg.sv"
RESET_CYCLES = 4

# A record slot entry counts only while it is held (from head, slot_count entries), because the
# slot is written in reset cycles from a power-up state, and the record port only while valid.
SLOT_QUALIFIERS = {
    "slot_(kind|row|tag|state)": "(i + SLOT_ENTRIES - o.slot_head) % SLOT_ENTRIES < o.slot_count",
    "record": "o.record_valid",
}

# Facts of the bank itself that hold once reset has acted: a stage's flags imply its valid, and
# the slot pointers stay in range. A closed gate holds any state, so induction needs them.
BANK_INVARIANTS = [
    "!(o.b1_command || o.b1_aging) || o.b1_valid",
    "!(o.b2_command || o.b2_aging || o.b2_supersedes) || o.b2_valid",
    "!(o.b3_command || o.b3_writes || o.b3_kill || o.b3_sample) || o.b3_valid",
    "o.slot_head < SLOT_ENTRIES",
    "o.slot_tail < SLOT_ENTRIES",
    "o.slot_count <= SLOT_ENTRIES",
    "(o.slot_head + o.slot_count) % SLOT_ENTRIES == o.slot_tail",
]

# Dispatch's credits keep the write buffer and the record slot from overflowing. The bank's own
# checks of that are taken as assumptions on the original copy; the testbench checks them.
BANK_ASSUMED = ("regular_overflow", "slot_overflow")

# Each proof names the mutated expression by the statement that assigns `target` and a pattern
# inside it, so that edits elsewhere in the file do not move it. `qualified` lists the outputs and
# registers that may differ while their condition (over the original copy o) is low; a condition
# of 1'b0 leaves the signal to the invariants. `invariants` are further assertions over o and the
# mutant copy m, which the induction step needs.
PROOFS = [
    {
        "name": "bank-gate",
        "survivor": 107,
        "file": "rtl/flow_bank.sv",
        "module": "flow_bank",
        "parameters": "#(.BANK(6))",
        "target": "bank_active",
        "pattern": r"slot_count\s*!=\s*'0",
        "replacement": "1'b1",
        # with the gate open, the data registers of an empty stage load while the bank is idle
        "qualified": {
            "b1_(row|request|from_\\w+|threshold_hit|copy)": "o.b1_valid",
            "b2_(row|request|from_loop|threshold_hit|data)": "o.b2_valid",
            "b3_row": "o.b3_valid",
            "b3_state": "o.b3_valid",
            **SLOT_QUALIFIERS,
        },
        "invariants": BANK_INVARIANTS,
        "assumed": BANK_ASSUMED,
    },
    {
        "name": "intake-gate",
        "survivor": 110,
        "file": "rtl/copy_fill.sv",
        "module": "copy_fill",
        "parameters": "",
        "target": "any_unit_open_next",
        "pattern": r"unit_state_next\[unit\]\s*!=\s*CLOSED",
        "replacement": "1'b1",
        "qualified": {
            "write_group": "o.write_valid",
            "write_unit": "o.write_valid",
            "write_data": "o.write_valid",
            "complete_unit": "o.complete_valid",
            "complete_session": "o.complete_valid",
            # read through the session lookup, so complete_session stands for it
            "meta_unit": "1'b0",
            "any_unit_open": "1'b0",
            "beat_valid": "1'b0",
            "beat_dropped": "1'b0",
            "beat_last": "o.beat_valid",
            "beat_unit": "o.beat_valid",
            "beat_data": "o.beat_valid",
        },
        # The mutant loads the intake register for a beat that the original counts as dropped. Such
        # a beat can only meet closed units, so it is counted as stale in both.
        "invariants": [
            "(o.beat_valid || o.beat_dropped) == (m.beat_valid || m.beat_dropped)",
            "!o.beat_valid || m.beat_valid",
            "!(m.beat_valid && !o.beat_valid) || !o.unit_open",
            "o.any_unit_open == o_any_open",
            "!o.any_unit_open || m.any_unit_open",
        ],
    },
]

# Consumers outside the unit, modelled in the miter so that a qualified output is read as the
# block reads it: the copy allocator looks the unit up in its session table.
CONSUMERS = {
    "copy_fill": {
        "meta_session": "session_table[2 * {copy}.meta_unit +: 2]",
    },
}
CONSUMER_INPUTS = {
    "copy_fill": ["input logic [255:0] session_table"],
}
CONSUMER_LOGIC = {
    "copy_fill": """
  logic o_any_open;
  always_comb begin
    o_any_open = 1'b0;
    for (int unit = 0; unit < primula_pkg::UNITS; unit++) begin
      o_any_open = o_any_open || o.unit_state[unit] != 2'd0;
    end
  end
""",
}


# one data bit of an output inverted, for the self-test
OBSERVABLE = {
    "flow_bank": (r"assign\s+result\.sample\s*=\s*b3_sample\s*;", "assign result.sample = !b3_sample;"),
    "copy_fill": (r"assign\s+write_data\s*=\s*beat_data\s*;", "assign write_data = beat_data ^ 512'd1;"),
}


def fail(message):
    print("mutant proofs: FAIL, " + message)
    sys.exit(1)


def statement_span(text, target):
    """Spans of the statements that assign target (continuous or blocking)."""
    spans = []
    for found in re.finditer(r"(?:assign\s+)?\b%s\b(?:\[[^\]]*\])?\s*=(?!=)" % re.escape(target), text):
        end = text.index(";", found.end())
        spans.append((found.start(), end + 1))
    return spans


def mutation_hits(text, proof):
    hits = []
    for start, end in statement_span(text, proof["target"]):
        for found in re.finditer(proof["pattern"], text[start:end]):
            hits.append((start + found.start(), start + found.end()))
    return hits


def apply_mutation(text, proof):
    hits = mutation_hits(text, proof)
    if len(hits) != 1:
        fail("%s: pattern %r found %d times in the statements that assign %s, not once"
             % (proof["name"], proof["pattern"], len(hits), proof["target"]))
    start, end = hits[0]
    print("  mutation: '%s' -> '%s'" % (text[start:end], proof["replacement"]))
    return text[:start] + proof["replacement"] + text[end:]


def gates_as_enables(text, name):
    """Turns each clock_gate instance into an enable on the free clock."""
    instances = list(re.finditer(r"clock_gate\s+(\w+)\s*\((.*?)\);", text, re.S))
    if not instances:
        fail("%s: no clock gate found" % name)
    for instance in reversed(instances):
        pins = dict(re.findall(r"\.(\w+)\s*\(([^()]*)\)", instance.group(2)))
        if pins.get("clk", "").strip() != "clk":
            fail("%s: gate %s is not on clk" % (name, instance.group(1)))
        enable = "(%s) || (%s)" % (pins["enable"].strip(), pins["test_enable"].strip())
        gated = pins["gated_clk"].strip()
        text = text[:instance.start()] + text[instance.end():]
        text, count = re.subn(r"@\(\s*posedge\s+%s\s*\)" % re.escape(gated),
                              "@(posedge clk) if (%s)" % enable, text)
        if count == 0:
            fail("%s: no register on gated clock %s" % (name, gated))
    return text


def strip_assertions(text, assumed=()):
    """Drops the unit's own assertions, or keeps the named ones as assumptions on its inputs."""
    def edit(found):
        if found.group(1) not in assumed:
            return ""
        return "%s: assume property %s;" % (found.group(1), found.group(2).strip())
    text, _ = re.subn(r"\b(\w+)\s*:\s*assert\s+property\b(.*?)(?:\belse\b[^;]*)?;", edit, text, flags=re.S)
    for name in assumed:
        if not re.search(r"\b%s: assume property" % name, text):
            fail("assertion %s not found" % name)
    return text


def unit_macros(text):
    return re.findall(r"^\s*(sram_\w+)\s+(\w+)\s*\((.*?)\);", text, re.M | re.S)


def registers(text):
    """Names assigned with <= in always_ff blocks, and which of them are unpacked arrays."""
    names = []
    for line in text.splitlines():
        found = re.match(r"\s*(\{[^}]*\}|[A-Za-z_]\w*(?:\[[^\]]*\])*(?:\.\w+)?)\s*<=", line)
        if not found:
            continue
        for part in found.group(1).strip("{}").split(","):
            base = re.match(r"\s*([A-Za-z_]\w*)", part).group(1)
            if base not in names:
                names.append(base)
    arrays = {}
    for name in names:
        found = re.search(r"^\s*(?:logic|\w+_t)\b[^;]*?\b%s\s*\[([^\]]+)\]\s*;" % name, text, re.M)
        if found:
            arrays[name] = found.group(1)
    return names, arrays


def ports(text):
    found = re.findall(r"^\s*(input|output)\s+((?:logic|\w+_t)\s*(?:\[[^\]]*\])?)\s*(\w+)\s*,?\s*$",
                       text, re.M)
    return [(direction, kind.strip(), name) for direction, kind, name in found]


def qualifier(proof, name):
    for pattern, condition in proof["qualified"].items():
        if re.fullmatch(pattern, name):
            return condition
    return None


def miter(proof, original, strict):
    module = proof["module"]
    port_list = ports(original)
    names, arrays = registers(original)
    consumers = CONSUMERS.get(module, {})

    lines = ["module miter", "  import primula_pkg::*;", "(", "  input logic clk,"]
    for direction, kind, name in port_list:
        if direction == "input" and name != "clk" and name not in consumers:
            lines.append("  input %s %s_in," % (kind, name))
    lines += ["  " + extra + "," for extra in CONSUMER_INPUTS.get(module, [])]
    for kind, instance, _ in unit_macros(original):
        lines.append("  input logic %s %s_read_data," % (read_width(kind), instance))
    lines[-1] = lines[-1].rstrip(",")
    lines += [");", ""]

    for copy, module_name in (("o", module), ("m", module + "_mutant")):
        connections = []
        for direction, _, name in port_list:
            if name == "clk":
                connections.append(".clk(clk)")
            elif name in consumers:
                connections.append(".%s(%s)" % (name, consumers[name].format(copy=copy)))
            elif direction == "input":
                connections.append(".%s(%s_in)" % (name, name))
            else:
                connections.append(".%s()" % name)
        lines.append("  %s %s %s (%s);" % (module_name, proof["parameters"], copy, ", ".join(connections)))
    lines.append(CONSUMER_LOGIC.get(module, ""))

    # the unit's own sizes of its arrays
    for size in sorted(set(arrays.values())):
        for word in re.findall(r"[A-Za-z_]\w*", size):
            found = re.search(r"^\s*localparam\s+int\s+%s\s*=[^;]*;" % word, original, re.M)
            if found:
                lines.append("  " + found.group(0).strip())
    lines.append("")

    # reset sequence from a common start
    lines += [
        "  logic [3:0] cycle = '0;",
        "  always_ff @(posedge clk) begin",
        "    if (cycle != 4'hF) cycle <= cycle + 4'd1;",
        "  end",
        "",
        "  always_comb begin",
        "    if (cycle < 4'd%d) assume (!rst_n_in);" % RESET_CYCLES,
        "  end",
        "",
    ]
    starts = []
    checks = []
    for name in names:
        condition = qualifier(proof, name)
        if name in arrays:
            starts.append("    for (int i = 0; i < %s; i++) assume (o.%s[i] == m.%s[i]);"
                          % (arrays[name], name, name))
            check = "    for (int i = 0; i < %s; i++) assert (%s(o.%s[i] == m.%s[i]));"
            checks.append(check % (arrays[name], "" if condition is None else "!(%s) || " % condition,
                                   name, name))
        else:
            starts.append("    assume (o.%s == m.%s);" % (name, name))
            checks.append("    assert (%s(o.%s == m.%s));"
                          % ("" if condition is None else "!(%s) || " % condition, name, name))

    outputs = [name for direction, _, name in port_list if direction == "output"]
    for name in outputs:
        condition = None if strict else qualifier(proof, name)
        checks.append("    output_%s: assert (%s(o.%s == m.%s));"
                      % (name, "" if condition is None else "!(%s) || " % condition, name, name))
    for invariant in proof["invariants"]:
        checks.append("    assert (%s);" % invariant)

    # common power-up state
    lines += ["  always_comb begin", "    if (cycle == 4'd0) begin"] + ["  " + s for s in starts]
    lines += ["    end", "  end", ""]
    lines += ["  always_comb begin", "    if (cycle >= 4'd1) begin"] + ["  " + c for c in checks]
    lines += ["    end", "  end", ""]

    # The macros are cut: both copies read the same data, and their pins must match.
    macros = unit_macros(original)
    for kind, instance, body in macros:
        pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\s*\(([^()]*)\)", body)}
        pair = lambda pin: ("o." + pins[pin], "m." + pins[pin])
        lines += [
            "  // %s" % instance,
            "  always_comb begin",
            "    if (cycle >= 4'd1) begin",
            "      assert (%s == %s);" % pair("enable"),
            "      assert (!%s || %s == %s);" % ((pair("enable")[0],) + pair("write")),
            "      assert (!%s || %s == %s);" % ((pair("enable")[0],) + pair("address")),
            "      assert (!(%s && %s) || %s == %s);"
            % ((pair("enable")[0], pair("write")[0]) + pair("write_data")),
            "    end",
            "  end",
            "",
        ]
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def read_width(kind):
    text = open(os.path.join(ROOT, "rtl", kind + ".sv")).read()
    return re.search(r"output\s+logic\s*(\[[^\]]*\])\s*read_data", text).group(1)


def macro_stubs(macros):
    """One stub per macro instance, whose read data is an input of the miter that both copies share."""
    stubs = []
    for kind, instance, _ in macros:
        text = open(os.path.join(ROOT, "rtl", kind + ".sv")).read()
        header = re.search(r"module\s+%s\s*\((.*?)\);" % kind, text, re.S).group(0)
        header = header.replace("module " + kind, "module %s_%s" % (kind, instance), 1)
        stubs.append(header + "\n  assign read_data = miter.%s_read_data;\nendmodule\n" % instance)
    return "\n".join(stubs)


def cut_macros(text, macros):
    for kind, instance, _ in macros:
        text = re.sub(r"^(\s*)%s(\s+%s\s*\()" % (kind, instance), r"\g<1>%s_%s\2" % (kind, instance),
                      text, flags=re.M)
    return text


def run_proof(proof, work, depth, timeout, solver, strict, observable):
    print("proof %s (survivor %d, %s)" % (proof["name"], proof["survivor"], proof["file"]))
    folder = os.path.join(work, proof["name"] + ("-strict" if strict else "")
                          + ("-observable" if observable else ""))
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(folder)

    source = open(os.path.join(ROOT, proof["file"])).read()
    original = strip_assertions(source, proof.get("assumed", ()))
    mutant = apply_mutation(strip_assertions(source), proof)
    if observable:
        # a mutation that the outputs must show, to see the proof fail
        pattern, replacement = OBSERVABLE[proof["module"]]
        mutant, count = re.subn(pattern, replacement, mutant)
        if count != 1:
            fail("%s: observable mutation found %d times" % (proof["name"], count))
        print("  observable mutation: %s" % replacement)
    mutant = re.sub(r"\bmodule\s+%s\b" % proof["module"], "module %s_mutant" % proof["module"], mutant)
    macros = unit_macros(source)
    original = cut_macros(gates_as_enables(original, proof["name"]), macros)
    mutant = cut_macros(gates_as_enables(mutant, proof["name"]), macros)
    text = miter(proof, source, strict)
    files = {
        "original.sv": original,
        "mutant.sv": mutant,
        "miter.sv": text,
        "macros.sv": macro_stubs(macros),
        "primula_pkg.sv": open(os.path.join(ROOT, PACKAGE)).read(),
    }
    for name, content in files.items():
        with open(os.path.join(folder, name), "w") as handle:
            handle.write(content)

    order = ["primula_pkg.sv", "macros.sv", "original.sv", "mutant.sv", "miter.sv"]
    with open(os.path.join(folder, "proof.sby"), "w") as handle:
        handle.write("\n".join([
            "[options]",
            "mode prove",
            "depth %d" % depth,
            "timeout %d" % timeout,
            "",
            "[engines]",
            "smtbmc %s" % solver,
            "",
            "[script]",
            "read_slang %s --top miter" % " ".join(order),
            "prep -top miter",
            "flatten",
            "memory_map",
            "opt_clean",
            "setundef -undriven -anyseq",
            "",
            "[files]",
        ] + order) + "\n")

    started = time.time()
    result = subprocess.run(["sby", "-f", "proof.sby"], cwd=folder, capture_output=True, text=True)
    seconds = time.time() - started
    with open(os.path.join(folder, "sby.log"), "w") as handle:
        handle.write(result.stdout + result.stderr)
    status = re.findall(r"DONE \((\w+), rc=\d+\)", result.stdout)
    verdict = status[-1] if status else "ERROR"
    if verdict != "PASS":
        for line in result.stdout.splitlines():
            if re.search(r"Assert failed|failed assertion|summary: engine|ERROR|Unreached|counterexample",
                         line):
                print("  " + line.split("] ", 1)[-1])
    print("  %s in %.0f s (k-induction, depth %d, %s; %s)" % (verdict, seconds, depth, solver, folder))
    return verdict


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "mutant-proofs"))
    parser.add_argument("--only", nargs="*", help="proof names")
    parser.add_argument("--depth", type=int, default=10)
    parser.add_argument("--timeout", type=int, default=300)
    parser.add_argument("--solver", default="yices")
    parser.add_argument("--strict", action="store_true",
                        help="compare every output in every cycle, valid or not")
    parser.add_argument("--observable", action="store_true",
                        help="add an observable mutation; every proof must then fail")
    args = parser.parse_args()

    if not shutil.which("sby"):
        fail("sby not found")
    chosen = [p for p in PROOFS if not args.only or p["name"] in args.only]
    if not chosen:
        fail("no proof chosen")
    verdicts = {}
    for proof in chosen:
        verdicts[proof["name"]] = run_proof(proof, args.work, args.depth, args.timeout, args.solver,
                                            args.strict, args.observable)

    for name, verdict in verdicts.items():
        print("%-16s %s" % (name, verdict))
    if args.observable:
        if any(verdict != "FAIL" for verdict in verdicts.values()):
            fail("an observable mutation was not caught")
        print("mutant proofs self-test: PASS (every observable mutation failed its proof)")
        return
    if any(verdict != "PASS" for verdict in verdicts.values()):
        fail("%d of %d proofs did not pass" % (sum(v != "PASS" for v in verdicts.values()), len(verdicts)))
    print("mutant proofs: PASS (%d proofs)" % len(verdicts))


if __name__ == "__main__":
    main()
