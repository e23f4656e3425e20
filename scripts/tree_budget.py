#!/usr/bin/env python3
"""Far-path budget of the core clock tree, at ss from the kit's Liberty tables."""
import bisect
import os
import re
import sys

LIBERTY = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"),
                       "sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib")

# met3 clock wire of the platform's RC settings (kohm and pF per um)
WIRE_RES = 1.567e-4
WIRE_CAP = 2.14962e-4

# Routed minus tree-stage latest arrival of run r14_release (4.361 - 4.048 ns)
ROUTING_ALLOWANCE = 0.3
TARGET = 3.5

# PHY clock port and mux output of run r14_release, in um
PORT = (2809.0, 978.0)
MUX = (1678.0, 838.0)


def fail(message):
    print("tree-budget: FAIL " + message)
    sys.exit(1)


def read_liberty():
    try:
        with open(LIBERTY) as handle:
            return handle.read()
    except OSError as error:
        fail("cannot read %s (%s)" % (LIBERTY, error))


TEXT = read_liberty()


def cell_text(cell):
    start = TEXT.find('cell ("sky130_fd_sc_hd__%s")' % cell)
    if start < 0:
        fail("cell %s is not in the Liberty" % cell)
    end = TEXT.find("\n    cell (", start + 10)
    return TEXT[start:end]


def table(text, kind):
    start = text.find(kind + " (")
    if start < 0:
        fail("no %s table" % kind)
    text = text[start:start + 4000]
    first = [float(v) for v in re.search(r'index_1\s*\("([^"]+)"\)', text).group(1).split(",")]
    second = [float(v) for v in re.search(r'index_2\s*\("([^"]+)"\)', text).group(1).split(",")]
    values = re.search(r"values\s*\((.*?)\);", text, re.S).group(1)
    rows = [[float(v) for v in row.split(",")] for row in re.findall(r'"([^"]+)"', values)]
    return first, second, rows


def lookup(grid, slew, load):
    first, second, rows = grid

    def bracket(axis, value):
        upper = max(1, min(len(axis) - 1, bisect.bisect_left(axis, value)))
        return upper - 1, upper

    a0, a1 = bracket(first, slew)
    b0, b1 = bracket(second, load)
    fa = (slew - first[a0]) / (first[a1] - first[a0])
    fb = (load - second[b0]) / (second[b1] - second[b0])
    low = rows[a0][b0] + (rows[a0][b1] - rows[a0][b0]) * fb
    high = rows[a1][b0] + (rows[a1][b1] - rows[a1][b0]) * fb
    return low + (high - low) * fa


def timing_arc(cell, output, related):
    text = cell_text(cell)
    text = text[text.find('pin ("%s")' % output):]
    for match in re.finditer(r"timing\s*\(\s*\)\s*\{", text):
        group = text[match.start():match.start() + 20000]
        if re.search(r'related_pin\s*:\s*"([^"]+)"', group).group(1) == related:
            return group
    fail("no arc %s to %s of %s" % (related, output, cell))


def pin_cap(cell, pin):
    text = cell_text(cell)
    text = text[text.find('pin ("%s")' % pin):]
    return float(re.search(r"\bcapacitance\s*:\s*([0-9.eE-]+)", text).group(1))


ARCS = {
    "clkbuf_16": ("X", "A"),
    "nand2_4": ("Y", "A"),
    "nand3_4": ("Y", "A"),
    "sdlclkp_4": ("GCLK", "CLK"),
}


def stage(cell, edge, slew, load):
    group = timing_arc(cell, *ARCS[cell])
    return (lookup(table(group, "cell_" + edge), slew, load),
            lookup(table(group, edge + "_transition"), slew, load))


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


# Leaves of the largest branch (1,856 prefetch registers in run r14_release, at most 20 a leaf)
BRANCH_LEAVES = 93


def far_path(far, region_wire, leaves):
    """Stages from the port to a sink below the tap nearest `far`, as (name, delay) rows."""
    buffer_cap = pin_cap("clkbuf_16", "A")
    trunk = distance(PORT, MUX)
    run = distance(MUX, far)
    rows = []
    slew = 0.086

    # port buffer and trunk to the mux, with the NAND and four synchronizer flops
    load = trunk * WIRE_CAP + pin_cap("nand2_4", "A") + 0.007
    delay, slew = stage("clkbuf_16", "rise", slew, load)
    wire = WIRE_RES * trunk * (WIRE_CAP * trunk / 2 + pin_cap("nand2_4", "A"))
    slew = (slew ** 2 + (2 * wire) ** 2) ** 0.5
    rows.append(("port buffer, %.0f um trunk" % trunk, delay + wire))

    delay, slew = stage("nand2_4", "fall", slew, 0.013)
    rows.append(("NAND2 (fast input)", delay))
    delay, slew = stage("nand3_4", "rise", slew, 0.032)
    rows.append(("NAND3 (mux output), five gates", delay))

    # root gate beside the mux, one clkbuf_16 for each run, with a splitter level when
    # that is faster
    runs = -(-BRANCH_LEAVES // leaves)
    direct = stage("sdlclkp_4", "rise", slew, runs * buffer_cap + 0.01)
    splitters = -(-runs // 8)
    gate = stage("sdlclkp_4", "rise", slew, splitters * buffer_cap + 0.01)
    split = stage("clkbuf_16", "rise", gate[1], 8 * buffer_cap + 0.02)
    if splitters > 1 and gate[0] + split[0] < direct[0]:
        rows.append(("root gate, %d splitters" % splitters, gate[0]))
        rows.append(("splitter, 8 run drivers", split[0]))
        slew = split[1]
    else:
        rows.append(("root gate, %d run drivers" % runs, direct[0]))
        slew = direct[1]

    # run: one clkbuf_16 driving a point-to-point wire to the tap
    load = run * WIRE_CAP + buffer_cap
    delay, slew = stage("clkbuf_16", "rise", slew, load)
    wire = WIRE_RES * run * (WIRE_CAP * run / 2 + buffer_cap)
    slew = (slew ** 2 + (2 * wire) ** 2) ** 0.5
    rows.append(("run driver, %.0f um run" % run, delay + wire))

    # tap: leaves of the region
    load = region_wire * WIRE_CAP + leaves * buffer_cap
    delay, slew = stage("clkbuf_16", "rise", slew, load)
    rows.append(("tap, %d leaves on %.0f um" % (leaves, region_wire), delay))

    # leaf: at most 20 registers within 180 um (0.075 pF in run r14_release)
    delay, slew = stage("clkbuf_16", "rise", slew, 0.075)
    rows.append(("leaf, 20 registers", delay))
    return rows


# Far sink of each floorplan, in um, with the reason
FLOORPLANS = [
    ("present (r14_release)", (17.0, 174.0),
     "prefetch registers at the west edge of the south-west pocket"),
    ("macros mirrored, clk0 to the east", (17.0, 174.0),
     "same registers; only the SRAM clock pins move"),
    ("core registers east of the hb_ck region, pocket closed", (30.0, 1340.0),
     "data registers of the westmost macro of the north row, which stays at the west end"),
    ("both rows moved east by half the spare width, mirrored, core registers east", (350.0, 450.0),
     "data registers of the westmost macro when both rows share the 620 um of spare width"),
    ("bound: every core sink within 1,000 um of the mux", (MUX[0] - 700.0, MUX[1] - 300.0),
     "not a floorplan; the head and the levels alone"),
]


def main():
    print("tree-budget: ss_100C_1v60, clkbuf_16 input %.4f pF, met3 %.3f fF/um %.3f ohm/um"
          % (pin_cap("clkbuf_16", "A"), WIRE_CAP * 1e3, WIRE_RES * 1e3))
    for name, far, reason in FLOORPLANS:
        for region_wire, leaves in ((800.0, 12), (600.0, 8), (300.0, 4)):
            rows = far_path(far, region_wire, leaves)
            total = sum(delay for _, delay in rows)
            print("tree-budget: %s, far sink (%.0f, %.0f) um, %s" % (name, far[0], far[1], reason))
            for label, delay in rows:
                print("  %-40s %6.3f ns" % (label, delay))
            verdict = "meets" if total + ROUTING_ALLOWANCE <= TARGET else "misses"
            print("  %-40s %6.3f ns, %.3f ns with %.1f ns for routing, %s %.1f ns"
                  % ("tree stage", total, total + ROUTING_ALLOWANCE, ROUTING_ALLOWANCE, verdict, TARGET))


if __name__ == "__main__":
    main()
