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
        result["corner"], result["parasitics"], result["vcd"]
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
    commands = re.findall(r"^idle-power: dram refreshes (\d+) model_refreshes (\d+) precharges (\d+) "
                          r"other_commands (\d+) power_down_exits (\d+) power_down_entries (\d+)$", text, re.M)
    if len(found) != 1 or len(commands) != 1:
        faults.append(f"{path} has no window summary, so the simulation did not reach the end of its window")
        return None
    for line in text.splitlines():
        if re.match(r"(ERROR|%Error|%Warning)", line):
            faults.append(f"simulation {path}: {line}")
    keys = ("from_ns", "to_ns", "samples", "chip_selected", "read_words", "power_down", "slow", "errors",
            "refreshes", "model_refreshes", "precharges", "other_commands", "power_down_exits", "power_down_entries")
    window = dict(zip(keys, (float(value) for value in found[0] + commands[0])))
    window["events"] = [(float(time), name) for name, time in
                        re.findall(r"^idle-power: event (\w+)(?: [01]+)? (\S+) ns$", text, re.M)]
    return window


def check_refresh(span, window, refresh_ns, faults):
    """The idle window must hold a whole refresh: power-down exit, REF, power-down entry."""
    length = window["to_ns"] - window["from_ns"]
    if length < refresh_ns:
        faults.append(f"{span} lasts {length:.0f} ns, shorter than the refresh interval of {refresh_ns:.0f} ns")
    if window["refreshes"] < 1:
        faults.append(f"{span} has no REFRESH command")
    if window["refreshes"] != window["model_refreshes"]:
        faults.append(f"{span}: {window['refreshes']:.0f} REFRESH commands at the DFI outputs, "
                      f"{window['model_refreshes']:.0f} in the PHY model")
    if window["power_down_exits"] < 1 or window["power_down_entries"] < 1:
        faults.append(f"{span} has {window['power_down_exits']:.0f} power-down exits and "
                      f"{window['power_down_entries']:.0f} entries, so no refresh was made from power-down")
    if window["other_commands"]:
        faults.append(f"{span} has {window['other_commands']:.0f} DRAM commands other than PRE and REF")

    # The DRAM may leave power-down only to refresh, and must be back in power-down at the end.
    powered_down = True
    refreshed = False
    for time, name in window["events"]:
        if name == "power_down_exit" and powered_down:
            powered_down = False
            refreshed = False
        elif name == "refresh" and not powered_down:
            refreshed = True
        elif name == "power_down_entry" and not powered_down and refreshed:
            powered_down = True
        elif name != "precharge" or powered_down:
            faults.append(f"{span}: {name.replace('_', ' ')} at {time:.1f} ns is out of the order "
                          "power-down exit, REFRESH, power-down entry")
            return
    if not powered_down:
        faults.append(f"{span} ends with the DRAM out of power-down")


def check_window(name, window, idle, refresh_ns, faults):
    samples = window["samples"]
    span = f"{name} window {window['from_ns']:.0f} to {window['to_ns']:.0f} ns"
    if samples == 0:
        faults.append(f"{span} has no hb_ck edge")
        return
    print(f"idle-power: {span} ({window['to_ns'] - window['from_ns']:.0f} ns), at {samples:.0f} hb_ck edges: "
          f"hb_cs_n low {window['chip_selected']:.0f}, read word {window['read_words']:.0f}, "
          f"DRAM in power-down {window['power_down']:.0f}, slow mode {window['slow']:.0f}, "
          f"bench errors {window['errors']:.0f}")
    if window["errors"]:
        faults.append(f"{span}: the bench counted {window['errors']:.0f} errors by its end")
    if window["slow"]:
        faults.append(f"{span} is not in fast mode throughout")
    if idle:
        events = ", ".join(f"{event.replace('_', ' ')} {time:.1f}" for time, event in window["events"])
        print(f"idle-power: {span}: {window['refreshes']:.0f} REFRESH, {window['power_down_exits']:.0f} "
              f"power-down exits, {window['power_down_entries']:.0f} entries (ns: {events or 'none'})")
        if window["chip_selected"]:
            faults.append(f"{span} has hb_cs_n low at {window['chip_selected']:.0f} of {samples:.0f} edges")
        check_refresh(span, window, refresh_ns, faults)
    else:
        if window["read_words"] < samples / 2:
            faults.append(f"{span} carries a read word at {window['read_words']:.0f} of {samples:.0f} edges, "
                          "under half")
        if window["power_down"]:
            faults.append(f"{span} has the DRAM in power-down")


def main():
    if len(sys.argv) != 7:
        print("idle-power: FAIL usage: idle_power.py IDLE_RESULT IDLE_LOG SUSTAINED_RESULT SUSTAINED_LOG LIMIT "
              "REFRESH_NS")
        sys.exit(1)
    idle_result, idle_log, sustained_result, sustained_log, limit, refresh_ns = sys.argv[1:]
    limit = float(limit)
    refresh_ns = float(refresh_ns)
    faults = []

    results = {"idle": read_result(idle_result, faults), "sustained": read_result(sustained_result, faults)}
    windows = {"idle": read_window(idle_log, faults), "sustained": read_window(sustained_log, faults)}
    for name, window in windows.items():
        if window:
            check_window(name, window, name == "idle", refresh_ns, faults)
    for name, result in results.items():
        if not result:
            continue
        pins = result["annotated"] + result["unannotated"]
        if pins == 0 or result["unannotated"] > UNANNOTATED_LIMIT * pins:
            faults.append(f"{name}: {result['unannotated']:.0f} of {pins:.0f} pins have no activity from the VCD")
        print(f"idle-power: {name} {result['standard_cells'] * 1e3:.3f} mW standard cells "
              f"(SRAM macros left out, {result['macros'] * 1e3:.3f} mW), {result['corner']}, {result['parasitics']}, "
              f"{result['vcd']}")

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
