#!/usr/bin/env python3
# =============================================================================
# power_budget.py : power by unit, kind and register group
# =============================================================================
"""Reads one sign-off run's power and activity files and prints the budget
of its level as reStructuredText tables.

Usage: power_budget.py RUN_FOLDER [--groups N] [--hold-rate R] [--netlist FINAL.v]

A register's load rate is the toggle rate of its Q pin per clock cycle of
its own clock. A register whose clock pin sees fewer edges than any clock
is counted as gated from the fastest clock. A load of the value already held does not toggle Q, so the
rate is a lower bound of the fraction of cycles on which the register is
written. A group's rate is that of its busiest bit.

With the routed netlist, the clock network's power is also split into the
leaf cells of the free-running trees, whose every load is a register's
clock pin, and the cells behind gates, each per register clock pin.
"""

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

KINDS = ["clock network", "registers that load", "registers that hold",
         "registers behind a gate", "combinational", "SRAMs", "slices"]


class ReadError(Exception):
    pass


def read_activity(path):
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    activity = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if not line:
                continue
            if line.startswith("foreach "):
                break
            match = pattern.match(line)
            if not match:
                raise ReadError(f"{path}:{number}: unparsed line")
            name = match.group(1).replace("\\", "")
            activity[name] = (float(match.group(2)), float(match.group(3)))
    if not activity:
        raise ReadError(f"{path}: no activity")
    return activity


def read_clocks(path):
    clock_cells = set()
    sequential = set()
    clocks = {}
    finished = False
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "GROUP" and len(fields) == 3:
                (clock_cells if fields[1] == "clock" else sequential).add(fields[2])
            elif fields[0] == "CLOCK" and len(fields) == 4:
                clocks[fields[1]] = float(fields[2]) * 1e9
            elif fields[0] == "SCRIPT" and fields[1:] == ["FINISHED"]:
                finished = True
    if not finished or not clocks:
        raise ReadError(f"{path}: unfinished, or no clock")
    return clock_cells, sequential, clocks


def read_instances(path):
    rows = []
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:2] != ["instance", "cell"] or header[-1] != "total_w":
            raise ReadError(f"{path}: unexpected header")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                raise ReadError(f"{path}:{number}: {len(fields)} fields")
            rows.append((fields[0], fields[1], float(fields[-1])))
    return rows


def read_netlist(path):
    statement = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\((.*?)\);", re.S | re.M)
    connection = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)")
    with open(path) as handle:
        text = handle.read()
    instances = {}
    for match in statement.finditer(text):
        cell, name, body = match.groups()
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {pin: net.strip().lstrip("\\") for pin, net in connection.findall(body)}
        instances[name.strip().lstrip("\\")] = (cell, pins)
    if not instances:
        raise ReadError(f"{path}: no instance")
    return instances


OUTPUTS = ("X", "Y", "GCLK", "Q")
CLOCK_INPUTS = ("A", "CLK")
REGISTER_CLOCKS = ("CLK", "GATE_N", "GATE")


def clock_shares(netlist, clock_cells, sequential, power):
    """Power per register clock pin of the free leaves and of the gated trees."""
    loads = defaultdict(list)
    driver = {}
    for name, (cell, pins) in netlist.items():
        for pin, net in pins.items():
            if pin in OUTPUTS:
                driver[net] = name
            else:
                loads[net].append((name, pin))

    def is_gate(name):
        return "lgcp" in netlist[name][0]

    gated = {}

    def behind_gate(name):
        if name in gated:
            return gated[name]
        gated[name] = False
        cell, pins = netlist[name]
        source = next((pins[p] for p in CLOCK_INPUTS if p in pins), None)
        upstream = driver.get(source)
        result = upstream is not None and upstream in clock_cells and upstream in netlist and \
            (is_gate(upstream) or behind_gate(upstream))
        gated[name] = result
        return result

    free_mw = free_pins = gated_mw = gated_pins = 0.0
    for name in clock_cells:
        if name not in netlist or is_gate(name):
            continue
        cell, pins = netlist[name]
        output = next((pins[p] for p in OUTPUTS if p in pins), None)
        sinks = loads.get(output, [])
        registers = [1 for load, pin in sinks if load in sequential and pin in REGISTER_CLOCKS]
        if behind_gate(name):
            gated_mw += power.get(name, 0.0)
            gated_pins += len(registers)
        elif sinks and len(registers) == len(sinks):
            free_mw += power.get(name, 0.0)
            free_pins += len(registers)
    return free_mw, free_pins, gated_mw, gated_pins


def group_name(instance):
    name = re.sub(r"\$_.*$", "", instance)
    return re.sub(r"\[\d+\]", "[]", name)


def unit_name(instance):
    return instance.split(".", 1)[0] if "." in instance else "(level's own)"


def table(title_row, rows, widths=None):
    cells = [title_row] + rows
    widths = [max(len(str(row[i])) for row in cells) for i in range(len(title_row))]
    rule = "  ".join("=" * w for w in widths)
    lines = [rule, "  ".join(str(c).ljust(w) for c, w in zip(title_row, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(c).ljust(w) for c, w in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run")
    parser.add_argument("--groups", type=int, default=30)
    parser.add_argument("--hold-rate", type=float, default=0.05)
    parser.add_argument("--netlist")
    args = parser.parse_args()
    run = Path(args.run)

    try:
        activity = read_activity(run / "activity" / "activity.tcl")
        clock_cells, sequential, clocks = read_clocks(run / "power" / "clocks.log")
        instances = read_instances(run / "power" / "instances.tsv")
    except (OSError, ReadError) as error:
        print(f"power_budget: {error}", file=sys.stderr)
        return 1

    # Edges per second of each clock at its source
    edge_rate = {}
    for name, period in clocks.items():
        if name not in activity:
            print(f"power_budget: no activity for clock {name}", file=sys.stderr)
            return 1
        edge_rate[name] = activity[name][0] / 2.0

    by_kind = defaultdict(float)
    by_unit = defaultdict(lambda: defaultdict(float))
    groups = defaultdict(lambda: {"flops": 0, "mw": 0.0, "rate": 0.0, "clocked": 0.0,
                                  "clock": "", "kind": ""})
    missing = 0
    power = {}
    for instance, cell, watts in instances:
        mw = watts * 1e3
        power[instance] = mw
        if cell == "plj_slice":
            kind = "slices"
        elif cell.startswith("RM_IHPSG13"):
            kind = "SRAMs"
        elif instance in sequential:
            clock_pin = next((activity[instance + "." + pin] for pin in ("CLK", "GATE", "GATE_N")
                              if instance + "." + pin in activity), None)
            q_pin = activity.get(instance + ".Q")
            if clock_pin is None or q_pin is None:
                missing += 1
                continue
            # A pin that sees every edge of a clock is on that clock. One that
            # sees fewer than any clock is taken as gated from the fastest.
            edges = clock_pin[0] / 2.0
            clock = min(edge_rate, key=lambda c: abs(edges / edge_rate[c] - 1.0))
            if abs(edges / edge_rate[clock] - 1.0) > 0.01:
                clock = max(edge_rate, key=edge_rate.get)
            clocked = edges / edge_rate[clock]
            rate = q_pin[0] / edge_rate[clock]
            if clocked < 0.99:
                kind = "registers behind a gate"
            elif rate < args.hold_rate:
                kind = "registers that hold"
            else:
                kind = "registers that load"
            group = groups[group_name(instance)]
            group["flops"] += 1
            group["mw"] += mw
            group["rate"] = max(group["rate"], rate)
            group["clocked"] = max(group["clocked"], clocked)
            group["clock"] = clock
        elif instance in clock_cells:
            kind = "clock network"
        else:
            kind = "combinational"
        by_kind[kind] += mw
        by_unit[unit_name(instance)][kind] += mw

    if missing:
        print(f"power_budget: {missing} registers without activity on CLK or Q", file=sys.stderr)
        return 1

    total = sum(by_kind.values())
    kinds = [k for k in KINDS if by_kind.get(k, 0.0) > 0.0]
    print(f"Run folder {run}, total {total:.2f} mW\n")
    rows = [[k, f"{by_kind[k]:.2f}", f"{100.0 * by_kind[k] / total:.1f}%"] for k in kinds]
    print(table(["Kind", "mW", "Share"], rows))
    print()

    rows = []
    for unit in sorted(by_unit, key=lambda u: -sum(by_unit[u].values())):
        row = [unit] + [f"{by_unit[unit].get(k, 0.0):.2f}" for k in kinds]
        row.append(f"{sum(by_unit[unit].values()):.2f}")
        rows.append(row)
    print(table(["Unit"] + kinds + ["Total"], rows))
    print()

    rows = []
    ranked = sorted(groups.items(), key=lambda item: -item[1]["mw"])
    for name, group in ranked[:args.groups]:
        rows.append([name, group["clock"], group["flops"], f"{group['clocked']:.3f}",
                     f"{group['rate']:.4f}", f"{group['mw']:.3f}"])
    print(table(["Register group", "Clock", "Flops", "Clocked", "Load rate", "mW"], rows))

    if args.netlist:
        try:
            netlist = read_netlist(args.netlist)
        except (OSError, ReadError) as error:
            print(f"power_budget: {error}", file=sys.stderr)
            return 1
        free_mw, free_pins, gated_mw, gated_pins = clock_shares(netlist, clock_cells, sequential, power)
        if not free_pins:
            print("power_budget: no free leaf of a clock tree found", file=sys.stderr)
            return 1
        print()
        rows = [["free leaves", f"{free_mw:.3f}", int(free_pins), f"{1e3 * free_mw / free_pins:.2f}"]]
        if gated_pins:
            rows.append(["behind gates", f"{gated_mw:.3f}", int(gated_pins), f"{1e3 * gated_mw / gated_pins:.2f}"])
        print(table(["Clock cells", "mW", "Register pins", "uW a pin"], rows))
    return 0


if __name__ == "__main__":
    sys.exit(main())
