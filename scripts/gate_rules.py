#!/usr/bin/env python3
"""Clock-gate rules in every testbench run, on the RTL and on the two surviving mutants."""

import argparse
import json
import os
import re
import shlex
import shutil
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from mutant_proofs import PROOFS, mutation_hits, survivor_label  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
RULES = "scripts/gate_rules.sv"
RUN_TIMEOUT = 300

# each mutant must be caught by its own gate's rule
CAUGHT_BY = {
    "bank-gate": r"bank \d+ gate open at cycle",
    "intake-gate": r"intake gate open at cycle",
}


def fail(message):
    print("gate rules: FAIL, " + message)
    sys.exit(1)


def mutate(text, proof):
    hits = mutation_hits(text, proof)
    if len(hits) != 1:
        fail("%s: pattern %r found %d times in the statements that assign %s, not once"
             % (proof["name"], proof["pattern"], len(hits), proof["target"]))
    start, end = hits[0]
    return text[:start] + proof["replacement"] + text[end:], text[start:end]


def mutant_rtl(work, proof, rtl_files):
    folder = os.path.join(work, "mutant-" + proof["name"])
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(folder)
    shutil.copytree(os.path.join(ROOT, "rtl"), os.path.join(folder, "rtl"))
    path = os.path.join(folder, proof["file"])
    text, found = mutate(open(path).read(), proof)
    open(path, "w").write(text)
    return [os.path.join(folder, name) for name in rtl_files], found


def simulate(command, files, plusargs, log_path):
    start = time.time()
    with open(log_path, "w") as log:
        try:
            status = subprocess.run(command + files + plusargs, cwd=ROOT, stdout=log,
                                    stderr=subprocess.STDOUT, timeout=RUN_TIMEOUT).returncode
        except subprocess.TimeoutExpired:
            status = "time-out after %d s" % RUN_TIMEOUT
    return status, time.time() - start, open(log_path, errors="replace").read()


def figures(text):
    """The probe count and the cycles in which each rule was held, from the run's summary."""
    probes = re.search(r"^gate checks: probes in (\d+) bank gates, (\d+) intake gate and (\d+) other gates$",
                       text, re.M)
    banks = re.search(r"^gate checks: (\d+) bank gates open in (\d+) reset and sweep cycles, "
                      r"closed in (\d+) quiet cycles$", text, re.M)
    intake = re.search(r"^gate checks: intake gate open in (\d+) cycles and closed in (\d+) cycles$", text, re.M)
    design = re.search(r"design has (\d+) banks", text)
    found_open = re.search(r"^gate checks: bank gates found open when quiet:((?: \d+)+| none)$", text, re.M)
    found_closed = re.search(r"^gate checks: bank gates found closed in reset or sweep:((?: \d+)+| none)$",
                             text, re.M)
    if not (probes and banks and intake and design and found_open and found_closed):
        return None
    return {
        "found_open": [int(bank) for bank in found_open.group(1).split() if bank != "none"],
        "found_closed": [int(bank) for bank in found_closed.group(1).split() if bank != "none"],
        "design_banks": int(design.group(1)),
        "bank_probes": int(probes.group(1)),
        "intake_probes": int(probes.group(2)),
        "other_probes": int(probes.group(3)),
        "bank_open": int(banks.group(2)),
        "bank_closed": int(banks.group(3)),
        "intake_open": int(intake.group(1)),
        "intake_closed": int(intake.group(2)),
    }


def gate_faults(text):
    return re.findall(r"gate rule: (.*)$", text, re.M)


def other_errors(text):
    return [line for line in re.findall(r"^.*\berror\b.*$", text, re.M | re.I)
            if "gate rule:" not in line and "gate checks:" not in line]


def judge_clean(status, text, banks):
    """A run of the unmutated RTL: the testbench and every gate rule pass."""
    misses = ["gate rule: " + fault for fault in gate_faults(text)]
    if not misses and not re.search(r"^GATE PASS$", text, re.M):
        misses.append("no GATE PASS line")
    if not re.search(r"^BENCH PASS$", text, re.M):
        misses.append("the testbench did not pass")
    if status != 0:
        misses.append("simulator exit %s" % status)
    seen = figures(text)
    if seen is None:
        misses.append("the gate summary or the bank count is missing from the log")
    elif seen["design_banks"] != banks:
        misses.append("the testbench ran %d banks, the configuration has %d" % (seen["design_banks"], banks))
    elif seen["bank_probes"] != banks or seen["intake_probes"] != 1:
        misses.append("probes in %d bank gates and %d intake gates, the design has %d banks" % (
            seen["bank_probes"], seen["intake_probes"], banks))
    elif min(seen["bank_open"], seen["bank_closed"], seen["intake_closed"]) == 0:
        misses.append("a rule had no cycle to judge")
    if misses:
        return False, "; ".join(misses)
    return True, ("%d bank gates open in %d cycles and closed in %d quiet cycles, intake gate open in %d "
                  "and closed in %d" % (seen["bank_probes"], seen["bank_open"], seen["bank_closed"],
                                        seen["intake_open"], seen["intake_closed"]))


def judge_mutant(status, text, expected, banks):
    """A mutant run: the testbench passes, and the mutated gate's rule alone fails.

    The bank mutant is in every bank's copy of the RTL, so the rule must find every bank's gate
    open, the banks above eight included in the 16-bank derivative.
    """
    if isinstance(status, str):
        return False, status
    if not re.search(r"^BENCH PASS$", text, re.M):
        return False, "the testbench failed, so the run did not fail on the gate rule alone"
    others = other_errors(text)
    if others:
        return False, "an error other than a gate rule: %s" % others[0].strip()
    faults = gate_faults(text)
    if not faults or not re.search(r"^GATE FAIL", text, re.M):
        return False, "not caught, every gate rule held"
    wrong = [fault for fault in faults if not re.search(expected, fault)]
    if wrong:
        return False, "caught by another rule: %s" % wrong[0]
    seen = figures(text)
    if seen is None:
        return False, "the gate summary or the bank count is missing from the log"
    if seen["design_banks"] != banks:
        return False, "the testbench ran %d banks, the configuration has %d" % (seen["design_banks"], banks)
    if expected == CAUGHT_BY["bank-gate"]:
        if seen["found_open"] != list(range(banks)):
            return False, "bank gates found open in banks %s of 0 to %d" % (
                " ".join(map(str, seen["found_open"])) or "none", banks - 1)
        return True, "caught in all %d banks, %s" % (banks, faults[0])
    return True, "caught, " + faults[0]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--sim", required=True, help="simulator command line of the clean runs")
    parser.add_argument("--mutant-sim", required=True, help="simulator command line of the mutant runs")
    parser.add_argument("--models", nargs="+", required=True, help="macro and gate cell models")
    parser.add_argument("--design", default=os.path.join(ROOT, "design.json"))
    parser.add_argument("--banks", type=int, required=True, help="bank count of the configuration")
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "checks", "gate-rules"))
    parser.add_argument("--selftest", action="store_true",
                        help="tell the rules of one bank more; every run must then fail")
    args = parser.parse_args()

    design = json.load(open(args.design))
    rtl_files = design["files"]
    bench = design["bench"]["files"] + [RULES]
    runs = [shlex.split(entry) for entry in design["bench"]["plusargs"]]
    defines = ["+define+" + define for define in design.get("defines") or []]
    period = "+period_ns=%s" % design["clocks"][0]["period_ns"]
    top = ["--top", design["bench"]["top"]]
    for name in rtl_files + bench + args.models:
        if not os.path.isfile(os.path.join(ROOT, name)):
            fail("%s is missing" % name)
    if not runs:
        fail("%s lists no testbench runs" % args.design)
    names = []
    for words in runs:
        tests = [word.split("=", 1)[1] for word in words if word.startswith("+test=")]
        if len(tests) != 1:
            fail("testbench run %r names no single test" % " ".join(words))
        names.append(tests[0])
    if len(set(names)) != len(names):
        fail("two testbench runs share the test name")

    os.makedirs(args.work, exist_ok=True)
    clean = shlex.split(args.sim) + top + defines
    mutant = shlex.split(args.mutant_sim) + top + defines
    print("design %s, %d banks, defines: %s" % (args.design, args.banks, " ".join(defines) or "none"))

    cases = []
    if args.selftest:
        cases.append(("one bank too many", clean, rtl_files, ["+gate_extra_banks=1"], None))
    else:
        cases.append(("rtl", clean, rtl_files, [], None))
        for proof in PROOFS:
            if args.banks not in proof["survivors"]:
                fail("no mutant draw is known at %d banks" % args.banks)
            files, found = mutant_rtl(args.work, proof, rtl_files)
            print("mutant %s (%s): '%s' -> '%s' in %s" % (proof["name"], survivor_label(proof, args.banks), found,
                                                         proof["replacement"], proof["file"]))
            cases.append(("mutant " + proof["name"], mutant, files, [], CAUGHT_BY[proof["name"]]))

    start = time.time()
    missed = []
    selftest_hits = 0
    for name, command, files, extra, expected in cases:
        for run, words in zip(names, runs):
            log_path = os.path.join(args.work, "%s-%s.log" % (name.replace(" ", "-"), run))
            status, seconds, text = simulate(command, files + args.models + bench, words + [period] + extra,
                                             log_path)
            if expected is None:
                passed, detail = judge_clean(status, text, args.banks)
            else:
                passed, detail = judge_mutant(status, text, expected, args.banks)
            if args.selftest:
                hit = not passed and "probes can't attach" in detail
                selftest_hits += int(hit)
                verdict = "failed on the probe count" if hit else "did not fail on the probe count"
                print("%s %s: %s, %s (%.1f s)" % (name, run, verdict, detail.split("; ")[0], seconds))
                continue
            print("%s %s: %s, %s (%.1f s)" % (name, run, "PASS" if passed else "FAIL", detail, seconds))
            if not passed:
                missed.append("%s %s" % (name, run))

    minutes = (time.time() - start) / 60
    if args.selftest:
        if selftest_hits != len(runs):
            print("gate rules self-test: FAIL, %d of %d runs failed on the probe count" % (selftest_hits, len(runs)))
            sys.exit(1)
        print("gate rules self-test: PASS (every run failed on the probe count, %.1f minutes)" % minutes)
        return
    if missed:
        print("gate rules: FAIL, %d of %d cases: %s" % (len(missed), len(cases) * len(runs), ", ".join(missed)))
        sys.exit(1)
    print("gate rules: PASS (%d banks, %d runs on the RTL, %d on each mutant, %.1f minutes)" % (
        args.banks, len(runs), len(runs), minutes))


if __name__ == "__main__":
    main()
