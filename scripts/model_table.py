#!/usr/bin/env python3
import re
import sys
from pathlib import Path

INTERFACES = [
    ("intake", "in", ["desc_valid", r"desc_header\[\d+\]"], "core_clk"),
    ("intake", "out", ["desc_ready"], "core_clk"),
    ("completions", "in", ["cpl_valid", r"cpl_record\[\d+\]"], "core_clk"),
    ("completions", "out", ["cpl_credit"], "core_clk"),
    ("re-injection", "in", ["rel_ready"], "core_clk"),
    ("re-injection", "out", ["rel_valid", r"rel_data\[\d+\]"], "core_clk"),
    ("ring", "in", ["ring_in_valid", r"ring_in_data\[\d+\]"], "ring_clk"),
    ("ring", "out", ["ring_out_valid", r"ring_out_data\[\d+\]"], "ring_clk"),
    ("scan", "in", [r"scan_in\[\d+\]"], None),
    ("scan", "out", [r"scan_out\[\d+\]"], "core_clk"),
    ("resets", "in", ["core_rst_n", "ring_rst_n"], None),
]
# bounded by set_max_delay -ignore_clock_latency, which the model cannot carry, and scan_out is held low in func
NOT_MODELLED = {"scan", "resets"}
# held by case analysis in every mode, so no path starts at them
STATIC = ["test_mode", "scan_en"]
UNTIMED = 1e29

# one Liberty table serves both checks at an output, so each corner's model is made for one check only
SERVES = {"slow": "setup", "typical": "setup", "fast": "hold"}
PROCESS = {"slow": "SS", "typical": "TT", "fast": "FF"}

# model slack minus flat slack at one port, in ps. the tolerance covers rounding only
OPTIMISM_TOLERANCE = 0.1
PESSIMISM_LIMIT = 10.0


def read(path):
    if not path.exists():
        sys.exit(f"model_table: {path} is missing")
    references = {}
    ports = {}
    for line in path.read_text().splitlines():
        fields = line.split("\t")
        if fields[0] == "reference" and len(fields) == 4:
            references[fields[1]] = {"setup": float(fields[2]), "hold": float(fields[3])}
        elif fields[0] == "port" and len(fields) == 5:
            setup, hold = (float(value.replace("INF", "1e30")) for value in fields[3:5])
            ports[fields[1]] = (fields[2], setup, hold)
        else:
            sys.exit(f"model_table: unparsed line in {path}: {line}")
    return references, ports


def shifted(slack, direction, check, arrival):
    # the model's top counts port delays from the clock edge at its pin, the block from its reference register
    if slack > UNTIMED:
        return slack
    sign = {("in", "setup"): -1, ("in", "hold"): 1, ("out", "setup"): 1, ("out", "hold"): -1}
    return slack + sign[direction, check] * arrival


# flat and model slack at each port of each interface, for the check that the corner's model serves
def compare(folder, corner):
    check = SERVES[corner]
    column = 1 if check == "setup" else 2
    references, flat_ports = read(folder / f"flat_{corner}.tsv")
    model_ports = read(folder / f"model_{corner}.tsv")[1]
    groups = {}
    for index, (name, direction, patterns, clock) in enumerate(INTERFACES):
        names = [port for port in flat_ports if any(re.fullmatch(pattern, port) for pattern in patterns)]
        if not names:
            sys.exit(f"model_table: no port matches {patterns}")
        if clock and clock not in references:
            sys.exit(f"model_table: no reference arrival of {clock} at {corner}")
        arrival = references[clock][check] if clock else 0.0
        groups[index] = {}
        for port in names:
            if port not in model_ports:
                sys.exit(f"model_table: the model has no port {port}")
            if flat_ports[port][0] != direction + "put" or model_ports[port][0] != direction + "put":
                sys.exit(f"model_table: {port} is not an {direction}put on both sides")
            model = shifted(model_ports[port][column], direction, check, arrival)
            groups[index][port] = (flat_ports[port][column], model)

    claimed = {port for ports in groups.values() for port in ports}
    for port in STATIC:
        for ports in (flat_ports, model_ports):
            if port not in ports or any(slack != 0.0 and slack < UNTIMED for slack in ports[port][1:]):
                sys.exit(f"model_table: {port} is not static at {corner}")
    clocks = {"core_clk", "ring_clk", "VDD", "VSS"}
    left = set(flat_ports) - claimed - clocks - set(STATIC)
    if left:
        sys.exit(f"model_table: ports in no interface: {', '.join(sorted(left))}")
    return groups


def figure(slack):
    return "none" if slack > UNTIMED else f"{slack:.1f}"


def main():
    if len(sys.argv) < 3 or any(corner not in SERVES for corner in sys.argv[2:]):
        sys.exit(f"usage: model_table.py FOLDER CORNER... (corners {', '.join(SERVES)})")
    folder, corners = Path(sys.argv[1]), sys.argv[2:]
    results = {corner: compare(folder, corner) for corner in corners}

    rows = []
    failures = []
    for index, (name, direction, patterns, clock) in enumerate(INTERFACES):
        row = [name, direction]
        found = len(failures)
        for corner in corners:
            check = SERVES[corner]
            pairs = results[corner][index]
            timed = {port: model - flat for port, (flat, model) in pairs.items() if flat < UNTIMED and model < UNTIMED}
            half = [port for port, (flat, model) in pairs.items() if (flat > UNTIMED) != (model > UNTIMED)]
            row.append(figure(min(flat for flat, model in pairs.values())))
            row.append(figure(min(model for flat, model in pairs.values())))
            if half:
                row.append("one side untimed")
            elif timed:
                row.append(f"{min(timed.values()):.1f} to {max(timed.values()):.1f}")
            else:
                row.append("untimed")
            if name in NOT_MODELLED:
                continue

            where = f"{check} at {PROCESS[corner]}, {name} {direction}puts"

            # a functional group with no timed port is a broken run, not a pass
            if not timed:
                failures.append(f"{where}: no path")
            if half:
                failures.append(f"{where}: timed on one side only at {', '.join(half)}")
            optimistic = {port: value for port, value in timed.items() if value > OPTIMISM_TOLERANCE}
            if optimistic:
                worst = max(optimistic, key=optimistic.get)
                failures.append(f"{where}: {len(optimistic)} optimistic, worst {worst} by {optimistic[worst]:.1f} ps")
            pessimistic = {port: -value for port, value in timed.items() if value < -PESSIMISM_LIMIT}
            if pessimistic:
                worst = max(pessimistic, key=pessimistic.get)
                failures.append(f"{where}: {len(pessimistic)} pessimistic, worst {worst} by {pessimistic[worst]:.1f} ps")
        if name in NOT_MODELLED:
            row.append("not modelled")
        else:
            row.append("FAIL" if len(failures) > found else "pass")
        rows.append(row)
    rows.append(["test", "in"] + ["static"] * (3 * len(corners)) + ["static"])

    header = ["Interface", "Dir"]
    for corner in corners:
        header += [f"{SERVES[corner].capitalize()} {PROCESS[corner]}", "Model", "Model - flat"]
    header.append("Verdict")
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = " ".join("=" * width for width in widths)
    print(rule)
    print(" ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip())
    print(rule)
    for row in rows:
        print(" ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    print(rule)
    print()

    for failure in failures:
        print(f"model-check: {failure}")
    if failures:
        print("model-check: FAIL")
        sys.exit(1)
    print(f"model-check: PASS, every timed functional and ring port within {OPTIMISM_TOLERANCE} ps optimistic "
          f"and {PESSIMISM_LIMIT:.0f} ps pessimistic")


if __name__ == "__main__":
    main()
