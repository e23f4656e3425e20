#!/usr/bin/env python3
"""Scan flush of every chain: stimulus, simulation and comparison at scan_out."""

import random
import re
import subprocess
import sys
from pathlib import Path

CHAINS = 8
MARKERS = [1] + [0] * 15 + [0] + [1] * 15


def fail(message):
    print(f"scan-flush: FAIL {message}")
    sys.exit(1)


def read_chains(path):
    chains = {}
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        fail(f"cannot read the chain list: {error}")
    for line in lines:
        head = re.fullmatch(r"chain (\d+) clock (\S+) length (\d+) inverted ([01])", line)
        if head:
            chains[int(head[1])] = {"clock": head[2], "length": int(head[3]), "inverted": int(head[4])}
        elif not re.fullmatch(r"flop \d+ [01] \S+", line):
            fail(f"unparsed line in {path}: {line}")
    if sorted(chains) != list(range(CHAINS)):
        fail(f"{path} lists chains {sorted(chains)}, not 0 to {CHAINS - 1}")
    for index, chain in chains.items():
        if chain["length"] == 0:
            fail(f"chain {index} has no flops")
    return chains


def main():
    if len(sys.argv) != 6:
        fail("usage: scan_flush.py CHAINS BENCH WORK_DIR TIMEOUT_S SEED")
    chains_file, bench, work_dir, timeout_s, seed = sys.argv[1:]
    chains = read_chains(chains_file)
    work = Path(work_dir)
    work.mkdir(parents=True, exist_ok=True)
    if not Path(bench).is_file():
        fail(f"no compiled bench at {bench}")

    # patterns
    # A lone one and a lone zero, then random bits for the whole length, so that every
    # flop holds pattern bits before the chain is flushed.
    patterns = {}
    for index, chain in chains.items():
        generator = random.Random(int(seed) * CHAINS + index)
        patterns[index] = MARKERS + [generator.randint(0, 1) for _ in range(chain["length"])]
    shifts = max(chain["length"] + len(patterns[index]) for index, chain in chains.items())
    filler = random.Random(int(seed) + 1000)
    stimulus = []
    for shift in range(shifts):
        value = 0
        for index in range(CHAINS):
            pattern = patterns[index]
            bit = pattern[shift] if shift < len(pattern) else filler.randint(0, 1)
            value |= bit << index
        stimulus.append(f"{value:02x}")
    stimulus_file = work / "stimulus.hex"
    stimulus_file.write_text("\n".join(stimulus) + "\n")

    # simulation
    log_file = work / "simulation.log"
    command = [bench, f"+stimulus={stimulus_file}", f"+shifts={shifts}"]
    try:
        run = subprocess.run(command, capture_output=True, text=True, timeout=float(timeout_s))
    except subprocess.TimeoutExpired:
        fail(f"simulation ran past {timeout_s} s")
    log_file.write_text(run.stdout + run.stderr)
    if run.returncode != 0:
        fail(f"simulation exited with {run.returncode}, see {log_file}")

    outputs = {}
    done = False
    for line in run.stdout.splitlines() + run.stderr.splitlines():
        match = re.fullmatch(r"shift (\d+) ([01xzXZ]{8})", line)
        if match:
            outputs[int(match[1])] = match[2].lower()
        elif re.fullmatch(rf"scan-flush: bench done after {shifts} shifts", line):
            done = True
        elif re.search(r"error|warning|fatal|scan-flush", line, re.IGNORECASE):
            fail(f"simulator: {line}")
    if not done or sorted(outputs) != list(range(1, shifts + 1)):
        fail(f"the simulation did not report all {shifts} shifts, see {log_file}")

    # comparison
    # scan_out is printed as bits [7:0], so chain N is character 7 - N.
    faults = []
    for index in range(CHAINS):
        chain = chains[index]
        length = chain["length"]
        expected = [bit ^ chain["inverted"] for bit in patterns[index]]
        seen = [outputs[shift][7 - index] for shift in range(1, shifts + 1)]
        wrong = [offset for offset, bit in enumerate(expected) if seen[length + offset - 1] != str(bit)]
        verdict = "pass" if not wrong else "FAIL"
        print(f"scan-flush: chain {index} clock {chain['clock']} length {length} {verdict}")
        if not wrong:
            continue
        first = wrong[0]
        detail = (f"bit {first} of the pattern expected {expected[first]} after {length + first} shifts, "
                  f"seen {seen[length + first - 1]}, {len(wrong)} of {len(expected)} bits wrong")
        text = "".join(str(bit) for bit in expected)
        found = [delay for delay in range(1, shifts - len(expected) + 2)
                 if "".join(seen[delay - 1:delay - 1 + len(expected)]) == text]
        if found:
            detail += f", the pattern appears after {found[0]} shifts"
        else:
            detail += ", the pattern never appears whole"
        faults.append(f"chain {index}: {detail}")

    print(f"scan-flush: {shifts} shifts at 40 ns, log {log_file}")
    if faults:
        for message in faults:
            print(f"scan-flush: FAIL {message}")
        sys.exit(1)
    print("scan-flush: PASS")


if __name__ == "__main__":
    main()
