#!/usr/bin/env python3
"""Holds the testbench's latency run to the verdict bound of every bank."""

import argparse
import re
import sys
import tempfile

LATENCY_BOUND = 14


def judge(log_path):
    text = open(log_path, errors="replace").read()
    misses = []

    found = re.search(r"design has (\d+) banks", text)
    banks = int(found.group(1)) if found else 0
    if not banks:
        misses.append("the log does not give the bank count")

    latency = {int(b): int(c) for b, c in re.findall(r"^bank\s+(\d+): verdict latency (\d+) cycles", text, re.M)}
    for bank in range(banks):
        if bank not in latency:
            misses.append("bank %d has no measured latency" % bank)
        elif latency[bank] > LATENCY_BOUND:
            misses.append("bank %d takes %d cycles" % (bank, latency[bank]))
        else:
            print("bank %2d  %2d cycles" % (bank, latency[bank]))

    figure = re.search(r"^FIGURE verdict_latency_cycles (\d+)", text, re.M)
    if not figure:
        misses.append("no FIGURE verdict_latency_cycles")
    elif latency and int(figure.group(1)) != max(latency.values()):
        misses.append("FIGURE verdict_latency_cycles %s is not the largest bank figure" % figure.group(1))
    if not re.search(r"^simulator exit 0$", text, re.M):
        misses.append("the simulator did not end with exit 0")
    if not re.search(r"^BENCH PASS$", text, re.M) or re.search(r"BENCH FAIL", text):
        misses.append("the run did not end with BENCH PASS")

    for miss in misses:
        print("MISS %s" % miss)
    largest = max(latency.values()) if latency else -1
    print("latency check: %s, largest %d cycles over %d banks, bound %d" % (
        "PASS" if not misses else "FAIL", largest, banks, LATENCY_BOUND))
    return not misses


# Bad inputs for the self-test, made from a good log.
def slow_bank(text):
    return re.subn(r"^(bank\s+5: verdict latency )\d+", r"\g<1>%d" % (LATENCY_BOUND + 1), text, count=1, flags=re.M)


def lost_bank(text):
    return re.subn(r"^bank\s+3: verdict latency .*\n", "", text, count=1, flags=re.M)


def selftest(log_path):
    text = open(log_path, errors="replace").read()
    caught = 0
    for name, change in (("slow_bank", slow_bank), ("lost_bank", lost_bank)):
        bad_text, count = change(text)
        with tempfile.NamedTemporaryFile("w", suffix=".log") as bad:
            bad.write(bad_text)
            bad.flush()
            print("== case %s (%d changes)" % (name, count))
            good = count and not judge(bad.name)
        print("== case %s: %s" % (name, "caught" if good else "NOT caught"))
        caught += bool(good)
    return caught == 2


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("log")
    parser.add_argument("--selftest", action="store_true")
    args = parser.parse_args()
    if args.selftest:
        good = selftest(args.log)
        print("latency check self-test: %s" % ("PASS" if good else "FAIL"))
        sys.exit(0 if good else 1)
    sys.exit(0 if judge(args.log) else 1)


if __name__ == "__main__":
    main()
