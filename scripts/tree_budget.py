#!/usr/bin/env python3
"""Far-path budget of the core clock tree, at ss from the kit's Liberty tables."""
import bisect
import itertools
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

# Mux output (the core sinks' centroid) of the placement of flow variant core_region in run
# r16_tree, the farthest point of the channel east of the west region, where its core
# registers may stand, and w0's clk0 pin with its macro mirrored at the north row's west end
REGION_MUX = (1831.0, 920.0)
REGION_FAR = (740.0, 436.0)
REGION_SRAM = (712.6, 1385.0)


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
    "clkinv_16": ("Y", "A"),
    "clkinv_8": ("Y", "A"),
    "clkinv_4": ("Y", "A"),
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


# Inverting levels: the root gate drives splitters, each splitter drives split_runs run
# drivers beside it, each run driver a point-to-point run to its tap, each tap its leaves
# and each leaf 20 registers. A level is an inverter of three sizes or a clkbuf_16, with an
# even number of inverting levels so that the registers see the gate's edge.
LEVEL_CELLS = ("clkinv_16", "clkinv_8", "clkinv_4", "clkbuf_16")
SRAM_CLK_CAP = 0.0069


def inverting(cell):
    return cell.startswith("clkinv")


def input_cap(cell):
    return pin_cap(cell, "A")


def level_stage(cell, edge, slew, load):
    """Delay and output slew of a level whose input carries `edge`, and the output edge."""
    out = ("fall" if edge == "rise" else "rise") if inverting(cell) else edge
    delay, slew = stage(cell, out, slew, load)
    return delay, slew, out


def head(mux):
    """Port buffer to the root gate's clock pin, as in far_path, with the head's slew."""
    trunk = distance(PORT, mux)
    rows = []
    slew = 0.086
    load = trunk * WIRE_CAP + pin_cap("nand2_4", "A") + 0.007
    delay, slew = stage("clkbuf_16", "rise", slew, load)
    wire = WIRE_RES * trunk * (WIRE_CAP * trunk / 2 + pin_cap("nand2_4", "A"))
    slew = (slew ** 2 + (2 * wire) ** 2) ** 0.5
    rows.append(("port buffer, %.0f um trunk" % trunk, delay + wire))
    delay, slew = stage("nand2_4", "fall", slew, 0.013)
    rows.append(("NAND2 (fast input)", delay))
    delay, slew = stage("nand3_4", "rise", slew, 0.032)
    rows.append(("NAND3 (mux output), five gates", delay))
    return rows, slew


def run_wire(length, slew, load_cap):
    wire = WIRE_RES * length * (WIRE_CAP * length / 2 + load_cap)
    return wire, (slew ** 2 + (2 * wire) ** 2) ** 0.5


def inverting_path(mux, far, tap_leaves, tap_wire, split_runs, cells):
    """Stages of the inverting tree from the root gate to a register below the far tap."""
    split, runner, tap, leaf = cells
    taps = -(-BRANCH_LEAVES // tap_leaves)
    splitters = -(-taps // split_runs)
    run = distance(mux, far)
    rows, slew = head(mux)
    edge = "rise"
    delay, slew = stage("sdlclkp_4", "rise", slew, splitters * input_cap(split) + 0.01)
    rows.append(("root gate, %d splitters" % splitters, delay))
    delay, slew, edge = level_stage(split, edge, slew, split_runs * input_cap(runner) + 0.02)
    rows.append(("splitter %s, %d run drivers" % (split, split_runs), delay))
    load = run * WIRE_CAP + input_cap(tap)
    delay, slew, edge = level_stage(runner, edge, slew, load)
    wire, slew = run_wire(run, slew, input_cap(tap))
    rows.append(("run driver %s, %.0f um run" % (runner, run), delay + wire))
    delay, slew, edge = level_stage(tap, edge, slew, tap_wire * WIRE_CAP + tap_leaves * input_cap(leaf))
    rows.append(("tap %s, %d leaves on %.0f um" % (tap, tap_leaves, tap_wire), delay))
    delay, slew, edge = level_stage(leaf, edge, slew, 0.075)
    rows.append(("leaf %s, 20 registers" % leaf, delay))
    if edge != "rise":
        fail("odd number of inversions in %s" % (cells,))
    return rows


def sram_path(mux, pin, gates, cells):
    """Root gate, SRAM splitter and run driver, SRAM gate at its macro's clk0 pin."""
    split, runner = cells
    run = distance(mux, pin)
    rows, slew = head(mux)
    edge = "rise"
    delay, slew = stage("sdlclkp_4", "rise", slew, 4 * input_cap(split) + 0.01)
    rows.append(("root gate, 4 splitters", delay))
    delay, slew, edge = level_stage(split, edge, slew, gates * input_cap(runner) + 0.02)
    rows.append(("SRAM splitter %s, %d gates" % (split, gates), delay))
    load = run * WIRE_CAP + pin_cap("sdlclkp_4", "CLK")
    delay, slew, edge = level_stage(runner, edge, slew, load)
    wire, slew = run_wire(run, slew, pin_cap("sdlclkp_4", "CLK"))
    rows.append(("run driver %s, %.0f um run" % (runner, run), delay + wire))
    delay, slew = stage("sdlclkp_4", "rise", slew, SRAM_CLK_CAP + 0.01)
    rows.append(("SRAM gate at clk0", delay))
    if edge != "rise":
        fail("odd number of inversions before an SRAM gate")
    return rows


def best_inverting(mux, far, accept=lambda cells: True):
    best = None
    for tap_leaves, tap_wire in ((12, 800.0), (8, 600.0), (4, 300.0)):
        for split_runs in (2, 4, 8):
            for cells in itertools.product(LEVEL_CELLS, repeat=4):
                if sum(inverting(cell) for cell in cells) % 2 or not accept(cells):
                    continue
                rows = inverting_path(mux, far, tap_leaves, tap_wire, split_runs, cells)
                total = sum(delay for _, delay in rows)
                if best is None or total < best[0]:
                    best = (total, rows, cells)
    return best


# Levels of the tree that flow/cts_inverting.tcl builds: leaves a tap, tap wire (um), runs
# a splitter (four splitters share the 24 taps), and the splitter, run driver, tap and leaf
# cells
BUILT_LEVELS = (4, 300.0, 6, ("clkbuf_16", "clkbuf_16", "clkinv_16", "clkinv_8"))

# Floorplans for the inverting tree: the mux, the far register and the far SRAM clk0 pin
# (um). The core-register region's mux and far register are those of the placement of
# flow variant core_region; its west macros are mirrored, so their clk0 pins face east.
INVERTING_FLOORPLANS = [
    ("present (r15_release)", MUX, (17.0, 174.0), (59.3, 1362.3),
     "prefetch registers in the south-west pocket; mask macro clk0 at its west corner"),
    ("core registers east of the hb_ck region, west macros mirrored", REGION_MUX, REGION_FAR,
     REGION_SRAM, "far core register at the west region's edge; w0 clk0 facing east"),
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
    for name, mux, far, pin, reason in INVERTING_FLOORPLANS:
        total, rows, cells = best_inverting(mux, far)
        print("tree-budget: levels, %s, mux (%.0f, %.0f), far register (%.0f, %.0f) um, %s"
              % (name, mux[0], mux[1], far[0], far[1], reason))
        for label, delay in rows:
            print("  %-40s %6.3f ns" % (label, delay))
        verdict = "meets" if total + ROUTING_ALLOWANCE <= TARGET else "misses"
        print("  %-40s %6.3f ns, %.3f ns with %.1f ns for routing, %s %.1f ns"
              % ("tree stage", total, total + ROUTING_ALLOWANCE, ROUTING_ALLOWANCE, verdict, TARGET))
        for label, accept in (("every level an inverter", lambda c: all(map(inverting, c))),
                              ("every level a clkbuf_16", lambda c: not any(map(inverting, c)))):
            other = best_inverting(mux, far, accept)
            print("  %-40s %6.3f ns (%s)" % (label, other[0], ", ".join(other[2])))
        tap_leaves, tap_wire, split_runs, built = BUILT_LEVELS
        rows = inverting_path(mux, far, tap_leaves, tap_wire, split_runs, built)
        print("  %-40s %6.3f ns (%s)" % ("levels built by flow/cts_inverting.tcl",
                                         sum(delay for _, delay in rows), ", ".join(built)))
        rows = sram_path(mux, pin, 3, built[:2])
        print("tree-budget: levels, %s, far SRAM clk0 (%.0f, %.0f) um" % (name, pin[0], pin[1]))
        for label, delay in rows:
            print("  %-40s %6.3f ns" % (label, delay))
        print("  %-40s %6.3f ns" % ("tree stage", sum(delay for _, delay in rows)))

if __name__ == "__main__":
    main()
