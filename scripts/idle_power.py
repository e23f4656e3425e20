#!/usr/bin/env python3
"""Idle against sustained-read standard-cell power, from two power results and their simulation logs."""

import re
import sys
from pathlib import Path

# Less than this share of the design's pins may go without activity from the VCD.
UNANNOTATED_LIMIT = 0.01


def read_result(path, faults):
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        faults.append(f"cannot read the power result {path}: {error}")
        return None
    result = dict(line.split(" ", 1) for line in lines if " " in line)
    try:
        for key in ("standard_cells", "macros", "annotated", "unannotated"):
            result[key] = float(result[key])
        result["parasitics"], result["vcd"]
    except (KeyError, ValueError):
        faults.append(f"the power result {path} lacks a figure")
        return None
    return result


def read_window(path, faults):
    try:
        text = Path(path).read_text()
    except OSError as error:
        faults.append(f"cannot read the simulation log {path}: {error}")
        return None
    found = re.findall(r"^idle-power: window (\S+) (\S+) ns samples (\d+) chip_selected (\d+) read_words (\d+) "
                       r"power_down (\d+) slow (\d+) errors (\d+)$", text, re.M)
    if len(found) != 1:
        faults.append(f"{path} has no window summary, so the simulation did not reach the end of its window")
        return None
    for line in text.splitlines():
        if re.match(r"(ERROR|%Error|%Warning)", line):
            faults.append(f"simulation {path}: {line}")
    keys = ("from_ns", "to_ns", "samples", "chip_selected", "read_words", "power_down", "slow", "errors")
    return dict(zip(keys, (float(value) for value in found[0])))


def check_window(name, window, idle, faults):
    samples = window["samples"]
    span = f"{name} window {window['from_ns']:.0f} to {window['to_ns']:.0f} ns"
    if samples == 0:
        faults.append(f"{span} has no hb_ck edge")
        return
    print(f"idle-power: {span}, at {samples:.0f} hb_ck edges: hb_cs_n low {window['chip_selected']:.0f}, "
          f"read word {window['read_words']:.0f}, DRAM in power-down {window['power_down']:.0f}, "
          f"slow mode {window['slow']:.0f}, bench errors {window['errors']:.0f}")
    if window["errors"]:
        faults.append(f"{span}: the bench counted {window['errors']:.0f} errors by its end")
    if window["slow"]:
        faults.append(f"{span} is not in fast mode throughout")
    if idle:
        if window["chip_selected"]:
            faults.append(f"{span} has hb_cs_n low at {window['chip_selected']:.0f} of {samples:.0f} edges")
        if window["power_down"] != samples:
            faults.append(f"{span} has the DRAM out of power-down at "
                          f"{samples - window['power_down']:.0f} of {samples:.0f} edges")
    else:
        if window["read_words"] < samples / 2:
            faults.append(f"{span} carries a read word at {window['read_words']:.0f} of {samples:.0f} edges, "
                          "under half")
        if window["power_down"]:
            faults.append(f"{span} has the DRAM in power-down")


def main():
    if len(sys.argv) != 6:
        print("idle-power: FAIL usage: idle_power.py IDLE_RESULT IDLE_LOG SUSTAINED_RESULT SUSTAINED_LOG LIMIT")
        sys.exit(1)
    idle_result, idle_log, sustained_result, sustained_log, limit = sys.argv[1:]
    limit = float(limit)
    faults = []

    results = {"idle": read_result(idle_result, faults), "sustained": read_result(sustained_result, faults)}
    windows = {"idle": read_window(idle_log, faults), "sustained": read_window(sustained_log, faults)}
    for name, window in windows.items():
        if window:
            check_window(name, window, name == "idle", faults)
    for name, result in results.items():
        if not result:
            continue
        pins = result["annotated"] + result["unannotated"]
        if pins == 0 or result["unannotated"] > UNANNOTATED_LIMIT * pins:
            faults.append(f"{name}: {result['unannotated']:.0f} of {pins:.0f} pins have no activity from the VCD")
        print(f"idle-power: {name} {result['standard_cells'] * 1e3:.3f} mW standard cells "
              f"(SRAM macros left out, {result['macros'] * 1e3:.3f} mW), {result['parasitics']}, {result['vcd']}")

    if results["idle"] and results["sustained"]:
        idle = results["idle"]["standard_cells"]
        sustained = results["sustained"]["standard_cells"]
        if sustained <= 0:
            faults.append("the sustained-read figure is not positive")
        else:
            ratio = idle / sustained
            print(f"idle-power: ratio {ratio:.4f} ({100 * ratio:.1f}%), limit {limit:.2f}")
            if ratio > limit:
                faults.append(f"ratio {ratio:.4f}: idle is {100 * ratio:.1f}% of sustained, over the limit of "
                              f"{100 * limit:.0f}%")
        estimated = [name for name, result in results.items() if not result["parasitics"].startswith("SPEF ")]
        if estimated:
            faults.append(f"no SPEF: the {' and '.join(estimated)} figures rest on a placement estimate, "
                          "which is never a pass")

    if faults:
        for message in faults:
            print(f"idle-power: FAIL {message}")
        sys.exit(1)
    print("idle-power: PASS")


if __name__ == "__main__":
    main()
