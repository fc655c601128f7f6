#!/usr/bin/env python3
"""Print the bus plan's tables in reStructuredText from a bus plan run.

Usage: tables.py WORK

WORK is the output folder of scripts/bus_plan/run.sh. The script reads
bus_report.txt, the joined bus_slack.txt and each corner's
mean_arrival.txt there, and prints the tables of the bus plan document:
distances and repeaters, layer shares, setup and hold slack, time used
outside each engine, the hold side of the budgets, the mean clock arrivals
and the engine's pin order. It stops with an error on a missing file, a
missing row or a line that it cannot read.
"""

import os
import re
import sys

ENGINES = ["u_engine_0", "u_engine_1", "u_engine_2", "u_engine_3"]
CORNERS = ["ss_100C_1v60", "ff_n40C_1v95"]
NAMES = {
    "broadcast": "Broadcast",
    "load": "Load",
    "result": "Result",
    "ring_in": "Ring in",
    "ring_out": "Ring out",
    "clock": "Clock",
    "reset": "Reset",
    "scan": "Scan",
}


def fail(text):
    sys.exit("bus plan tables: " + text)


def read_lines(path):
    if not os.path.isfile(path):
        fail("missing " + path)
    with open(path) as handle:
        return handle.read().splitlines()


def read_report(path):
    """Rows of bus report legs, keyed by (bus, engine, leg), and pin lines."""
    legs = {}
    pins = []
    leg_line = re.compile(
        r"^(\w+)\s+(u_engine_\d)\s+(engine|feed)\s+(in|out|in/out)\s+(\d+)\s+"
        r"(\d+) to (\d+)\s+(\d+) to (\d+)\s+(.+?)\s+(\d+)\s+(\d+/\d+/\d+/\d+/\d+)\s+(\d+)$"
    )
    pin_line = re.compile(r"^pins (\w+)\s+(\d+)\s+x\s+([\d.]+) to\s+([\d.]+) um\s+(met\d)$")
    for line in read_lines(path):
        if line.startswith("bus ") or line.startswith("bus report:") or line.startswith("pin "):
            continue
        match = leg_line.match(line)
        if match:
            bus, engine, leg = match.group(1, 2, 3)
            legs[(bus, engine, leg)] = {
                "repeaters": (int(match.group(6)), int(match.group(7))),
                "distance": (int(match.group(8)), int(match.group(9))),
                "wire": int(match.group(11)),
                "layers": match.group(12),
                "in_row": int(match.group(13)),
            }
            continue
        match = pin_line.match(line)
        if match:
            pins.append((match.group(1), int(match.group(2)), float(match.group(3)),
                         float(match.group(4)), match.group(5)))
            continue
        fail("cannot read bus report line: " + line)
    return legs, pins


def read_slack(path):
    """Rows of the joined slack table, keyed by (bus, engine, leg)."""
    rows = {}
    verdict = None
    lines = read_lines(path)
    for line in lines:
        fields = line.split()
        if line.startswith("bus plan:"):
            verdict = line
            continue
        if not fields or fields[0] == "bus":
            continue
        if len(fields) < 14:
            fail("cannot read slack line: " + line)
        bus, engine, leg, direction = fields[0:4]
        names = ["bits", "setup", "hold_ss", "hold_ff", "used", "budget", "margin", "side_ss", "side_ff"]
        rows[(bus, engine, leg)] = dict(zip(names, fields[4:13]))
        rows[(bus, engine, leg)]["verdict"] = " ".join(fields[13:])
    if verdict is None:
        fail("no closing line in " + path)
    return rows, verdict


def read_means(work):
    means = {}
    for corner in CORNERS:
        for line in read_lines(os.path.join(work, corner, "mean_arrival.txt")):
            match = re.match(r"^mean (u_engine_\d)\s+(\w+)\s+([\d.]+) ns over (\d+) registers$", line)
            if not match:
                fail("cannot read mean arrival line: " + line)
            means[(corner, match.group(1), match.group(2))] = float(match.group(3))
    return means


def table(header, rows, widths=None):
    columns = list(zip(*([header] + rows)))
    widths = [max(len(cell) for cell in column) for column in columns]
    rule = "  ".join("=" * width for width in widths)
    out = [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        out.append("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    out.append(rule)
    return "\n".join(out)


def ns(text):
    """A figure of the slack table with three decimals, or a dash."""
    if text == "-":
        return text
    try:
        return "%.3f" % float(text)
    except ValueError:
        fail("cannot read figure " + text)


def need(rows, key):
    if key not in rows:
        fail("no row for " + " ".join(key))
    return rows[key]


def main():
    if len(sys.argv) != 2:
        fail("usage: tables.py WORK")
    work = sys.argv[1]
    legs, pins = read_report(os.path.join(work, "bus_report.txt"))
    slack, verdict = read_slack(os.path.join(work, "bus_slack.txt"))
    means = read_means(work)
    header = ["Bus and leg"] + ENGINES
    sections = []

    rows = []
    for bus in ["broadcast", "load", "result", "ring_in", "ring_out", "clock", "reset", "scan"]:
        for leg in (["feed", "engine"] if bus in ("broadcast", "load") else ["engine"]):
            label = NAMES[bus] + (", " + leg if bus in ("broadcast", "load") else "")
            cells = []
            for engine in ENGINES:
                row = need(legs, (bus, engine, leg))
                cells.append("%d to %d / %d to %d" % (row["distance"] + row["repeaters"]))
            rows.append([label] + cells)
    sections.append(("Distance in um and repeaters per bit, least to most", table(header, rows)))

    rows = []
    for bus in ["broadcast", "load", "result", "ring_in", "ring_out", "clock", "reset", "scan"]:
        for leg in (["feed", "engine"] if bus in ("broadcast", "load") else ["engine"]):
            label = NAMES[bus] + (", " + leg if bus in ("broadcast", "load") else "")
            rows.append([label] + [need(legs, (bus, engine, leg))["layers"] for engine in ENGINES])
    sections.append(("Share of routed length on met1/met2/met3/met4/met5 in percent", table(header, rows)))

    rows = []
    for bus in ["broadcast", "load", "result", "ring_in", "ring_out", "reset"]:
        for leg in (["feed", "engine"] if bus in ("broadcast", "load") else ["engine"]):
            label = NAMES[bus] + (", " + leg if bus in ("broadcast", "load") else "")
            rows.append([label] + [ns(need(slack, (bus, engine, leg))["setup"]) for engine in ENGINES])
    sections.append(("Setup slack at ss in ns", table(header, rows)))

    rows = []
    for bus in ["broadcast", "load", "result", "ring_in", "ring_out"]:
        for leg in (["feed", "engine"] if bus in ("broadcast", "load") else ["engine"]):
            label = NAMES[bus] + (", " + leg if bus in ("broadcast", "load") else "")
            rows.append([label] + ["%s / %s" % (ns(need(slack, (bus, engine, leg))["hold_ss"]),
                                                 ns(slack[(bus, engine, leg)]["hold_ff"])) for engine in ENGINES])
    sections.append(("Hold slack at ss and at ff in ns", table(header, rows)))

    rows = []
    for bus in ["broadcast", "load", "result", "ring_in", "ring_out"]:
        budget = "%.1f" % float(need(slack, (bus, ENGINES[0], "engine"))["budget"])
        rows.append([NAMES[bus], budget] + [ns(need(slack, (bus, engine, "engine"))["used"]) for engine in ENGINES])
    sections.append(("Time used outside the engine at ss in ns, against the budget",
                     table(["Bus", "Budget"] + ENGINES, rows)))

    rows = []
    for bus in ["broadcast", "load", "result", "ring_in", "ring_out"]:
        rows.append([NAMES[bus]] + ["%s / %s" % (ns(need(slack, (bus, engine, "engine"))["side_ss"]),
                                                  ns(slack[(bus, engine, "engine")]["side_ff"])) for engine in ENGINES])
    sections.append(("Hold side of the budget at ss and at ff in ns", table(["Bus"] + ENGINES, rows)))

    rows = []
    for corner in CORNERS:
        for clock in ["clk", "ring_clk"]:
            key = [(corner, engine, clock) for engine in ENGINES]
            for item in key:
                if item not in means:
                    fail("no mean arrival for " + " ".join(item))
            rows.append([corner.split("_")[0], "``%s``" % clock] + ["%.3f" % means[item] for item in key])
    sections.append(("Mean clock arrival at each engine's registers in ns",
                     table(["Corner", "Clock"] + ENGINES, rows)))

    rows = []
    for name, count, first, last, layer in pins:
        place = "%.2f" % first if count == 1 else "%.2f to %.2f" % (first, last)
        rows.append(["``%s``" % name, str(count), place, layer])
    if not rows:
        fail("no pin order in the bus report")
    sections.append(("Engine pin order, west to east", table(["Port", "Pins", "x (um)", "Layer"], rows)))

    misses = [" ".join(key) + ": " + row["verdict"] for key, row in slack.items()
              if row["verdict"] not in ("holds", "shift mode, not judged")]
    for title, text in sections:
        print(title + ":\n\n" + text + "\n")
    print("Closing line: " + verdict)
    for miss in misses:
        print("Miss: " + miss)


if __name__ == "__main__":
    main()
