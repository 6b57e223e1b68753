#!/usr/bin/env python3
"""Miter proofs that the surviving mutants change no output of their unit."""

import argparse
import json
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
# inside it, so that edits elsewhere in the file do not move it. `survivors` gives the mutant's
# number in sign-off's mutant check at each bank count, or None where it was not drawn, and `bank`
# the bank index that the proof builds (the drawn bank at eight banks, the last one at 16).
# `qualified` lists the outputs and registers that may differ while their condition (over the
# original copy o) is low; a condition of 1'b0 leaves the signal to the invariants. `invariants`
# are further assertions over o and the mutant copy m, which the induction step needs.
PROOFS = [
    {
        "name": "bank-gate",
        "survivors": {8: 106, 16: None},
        "bank": {8: 6, 16: 15},
        "file": "rtl/flow_bank.sv",
        "module": "flow_bank",
        "parameters": "#(.BANK({bank}))",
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
        "survivors": {8: 110, 16: 112},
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


# Changes that the outputs show, for the self-test. The byte-count change drops the carry from
# bit 31 into bit 32 of the 40-bit add, so the solver is seen to decide a wide sum.
OBSERVABLE = [
    ("bank-gate", "sample", r"assign\s+result\.sample\s*=\s*b3_sample\s*;",
     "assign result.sample = !b3_sample;"),
    ("bank-gate", "byte-carry", r"old_state\.bytes\s*\+\s*40'\(b2_request\.length\)",
     "{old_state.bytes[39:32], old_state.bytes[31:0] + 32'(b2_request.length)}"),
    ("intake-gate", "write-data", r"assign\s+write_data\s*=\s*beat_data\s*;",
     "assign write_data = beat_data ^ 512'd1;"),
]

# The proofs never run on Yices, which can pass a false property on a wide sum. k-induction on
# z3 decides both. PDR works on the bit-blasted miter and needs z3 only to replay a trace, but it
# left the bank's proof undecided after 20 minutes.
ENGINES = {
    "smtbmc": {"engine": "smtbmc z3", "options": [], "method": "k-induction, depth {depth}, smtbmc z3"},
    "pdr": {"engine": "abc pdr", "options": ["aigsmt z3"], "method": "PDR, abc pdr, traces on z3"},
}


def fail(message):
    print("mutant proofs: FAIL, " + message)
    sys.exit(1)


def survivor_label(proof, banks):
    number = proof["survivors"][banks]
    if number is None:
        return "not drawn at %d banks" % banks
    return "survivor %d at %d banks" % (number, banks)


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


def run_proof(proof, work, settings, strict, observable):
    banks = settings["banks"]
    label = survivor_label(proof, banks)
    if "bank" in proof:
        proof = dict(proof, parameters=proof["parameters"].format(bank=proof["bank"][banks]))
        label += ", bank %d" % proof["bank"][banks]
    print("proof %s (%s, %s)" % (proof["name"], label, proof["file"]))
    folder = os.path.join(work, proof["name"] + ("-strict" if strict else "")
                          + ("-" + observable[0] if observable else ""))
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(folder)

    source = open(os.path.join(ROOT, proof["file"])).read()
    original = strip_assertions(source, proof.get("assumed", ()))
    mutant = apply_mutation(strip_assertions(source), proof)
    if observable:
        # a change that the outputs must show, to see the proof fail
        label, pattern, replacement = observable
        mutant, count = re.subn(pattern, lambda found: replacement, mutant)
        if count != 1:
            fail("%s: observable change %s found %d times" % (proof["name"], label, count))
        print("  observable change %s: %s" % (label, replacement))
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

    engine = ENGINES[settings["engine"]]
    defines = "".join(" -D " + define for define in settings["defines"])
    order = ["primula_pkg.sv", "macros.sv", "original.sv", "mutant.sv", "miter.sv"]
    with open(os.path.join(folder, "proof.sby"), "w") as handle:
        handle.write("\n".join([
            "[options]",
            "mode prove",
            "depth %d" % settings["depth"],
            "timeout %d" % settings["timeout"],
        ] + engine["options"] + [
            "",
            "[engines]",
            engine["engine"],
            "",
            "[script]",
            "read_slang%s %s --top miter" % (defines, " ".join(order)),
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
    method = engine["method"].format(depth=settings["depth"])
    print("  %s in %.0f s (%s; %s)" % (verdict, seconds, method, folder))
    return verdict, seconds


def design_defines(path):
    defines = json.load(open(path)).get("defines") or []
    for define in defines:
        if not re.fullmatch(r"\w+(=\w+)?", define):
            fail("%s: define %r can't be passed on" % (path, define))
    return defines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "mutant-proofs"))
    parser.add_argument("--design", default=os.path.join(ROOT, "design.json"),
                        help="design file whose defines the proofs read the RTL with")
    parser.add_argument("--banks", type=int, required=True, help="bank count of the configuration")
    parser.add_argument("--only", nargs="*", help="proof names")
    # Both inductions close at depth 6, but the self-test's counterexamples lie at steps 6 and 8.
    # The intake gate's base case then takes z3 about 15 minutes.
    parser.add_argument("--depth", type=int, default=10)
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--engine", choices=sorted(ENGINES), default="smtbmc")
    parser.add_argument("--strict", action="store_true",
                        help="compare every output in every cycle, valid or not")
    parser.add_argument("--observable", action="store_true",
                        help="add each change that the outputs show; every proof must then fail")
    args = parser.parse_args()

    for tool in ("sby", "z3"):
        if not shutil.which(tool):
            fail(tool + " not found")
    if not os.path.isfile(args.design):
        fail(args.design + " is missing")
    if any(args.banks not in proof["survivors"] for proof in PROOFS):
        fail("no mutant draw is known at %d banks" % args.banks)
    settings = {"depth": args.depth, "timeout": args.timeout, "engine": args.engine, "banks": args.banks,
                "defines": design_defines(args.design)}
    print("design %s, %d banks, defines: %s" % (os.path.relpath(args.design, ROOT), args.banks,
                                                " ".join(settings["defines"]) or "none"))

    chosen = [p for p in PROOFS if not args.only or p["name"] in args.only]
    if not chosen:
        fail("no proof chosen")
    cases = []
    for proof in chosen:
        if args.observable:
            cases += [(proof, "%s %s" % (proof["name"], change[1]), change[1:])
                      for change in OBSERVABLE if change[0] == proof["name"]]
        else:
            cases.append((proof, proof["name"], None))
    results = []
    for proof, name, observable in cases:
        verdict, seconds = run_proof(proof, args.work, settings, args.strict, observable)
        results.append((name, verdict, seconds))

    for name, verdict, seconds in results:
        print("%-24s %-8s %6.0f s" % (name, verdict, seconds))
    if args.observable:
        missed = [name for name, verdict, _ in results if verdict != "FAIL"]
        if missed:
            fail("not shown to fail: " + ", ".join(missed))
        print("mutant proofs self-test: PASS (every observable change failed its proof, %s)" % args.engine)
        return
    missed = [name for name, verdict, _ in results if verdict != "PASS"]
    if missed:
        fail("%d of %d proofs did not pass: %s" % (len(missed), len(results), ", ".join(missed)))
    print("mutant proofs: PASS (%d proofs, %s)" % (len(results), args.engine))


if __name__ == "__main__":
    main()
