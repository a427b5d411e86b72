"""Tables of doc/integration.rst, between its lines '.. generated NAME' and '.. end NAME'."""

import argparse
import re
import sys
from pathlib import Path

CORNER_NAMES = {"slow": "SS", "typical": "TT", "fast": "FF"}


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


def read(path):
    if not path.exists():
        fail(f"no report {path}")
    return path.read_text()


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def source_line(run, path):
    return [f"From run ``{run}`` ({path.name}).", ""]


def clock_tables(path, run):
    text = read(path)
    rows = []
    for line in text.splitlines():
        fields = line.split()
        if len(fields) >= 11 and fields[0] in ("slow", "fast") and fields[1].endswith("_clk") \
                and re.fullmatch(r"\d+", fields[2]):
            corner, clock, pins, macros, low, mean, high, skew = fields[:8]
            rows.append([clock, CORNER_NAMES[corner], pins, macros, low, mean, high, skew])
    if len(rows) != 12:
        fail(f"{path}: {len(rows)} clock rows, not 12 (six clocks at SS and FF); is the mean column there?")
    sram = []
    in_sram = False
    for line in text.splitlines():
        if line.startswith("SRAM clock pins"):
            in_sram = True
            continue
        if in_sram:
            fields = line.split()
            if not fields:
                if sram:
                    break
                continue
            if fields[0] in ("slow", "fast"):
                corner, clock, pins, low, mean, high = fields
                sram.append([clock, CORNER_NAMES[corner], pins, low, mean, high,
                             f"{float(high) - float(low):.1f}"])
    if not sram:
        fail(f"{path}: no SRAM clock pin rows")
    rows.sort(key=lambda row: (row[0] != "core_clk", row[0], row[1] != "SS"))
    sram.sort(key=lambda row: (row[0] != "core_clk", row[0], row[1] != "SS"))
    clocks = source_line(run, path) + table(
        ["Clock", "Corner", "Sinks", "SRAM pins", "Min (ps)", "Mean (ps)", "Max (ps)", "Skew (ps)"], rows)
    macros = source_line(run, path) + table(
        ["Clock", "Corner", "SRAM pins", "Min (ps)", "Mean (ps)", "Max (ps)", "Spread (ps)"], sram)
    return clocks, macros


def gray_table(path, run):
    text = read(path)
    rows = []
    header = re.compile(r"^Corner\s+Tap\s+Bus\s+Arr min")
    started = False
    for line in text.splitlines():
        if header.match(line):
            started = True
            continue
        if started:
            fields = line.split()
            if not fields:
                break
            if len(fields) < 10 or fields[0] not in ("slow", "fast"):
                fail(f"{path}: unparsed line: {line}")
            corner, tap, bus, _, _, spread, delay_min, delay_max, period = fields[:9]
            result = " ".join(fields[9:])
            margin = float(period) - float(delay_max)
            rows.append([CORNER_NAMES[corner], tap, bus.replace("_", " "), spread, delay_min, delay_max,
                         period, f"{margin:.1f}", result])
    if len(rows) != 32:
        fail(f"{path}: {len(rows)} bus rows, not 32 (four buses of four taps at SS and FF)")
    return source_line(run, path) + table(
        ["Corner", "Tap", "Bus", "Spread (ps)", "Bit delay min (ps)", "Bit delay max (ps)",
         "Period (ps)", "Left (ps)", "Result"], rows)


def port_table(path, run):
    text = read(path)
    rows = []
    header = re.compile(r"^Corner\s+Dir\s+Clock")
    started = False
    for line in text.splitlines():
        if header.match(line):
            started = True
            continue
        if started:
            fields = line.split()
            if not fields:
                break
            if len(fields) != 13:
                fail(f"{path}: unparsed line: {line}")
            corner, direction, clock, count, mean, budget_max, budget_min, setup, hold, \
                model_setup, model_hold, setup_port, hold_port = fields
            rows.append([CORNER_NAMES[corner], f"{count} {direction}{'' if count == '1' else 's'}", clock,
                         f"{float(budget_max):.0f} / {float(budget_min):.0f}", mean, setup,
                         f"``{setup_port}``", hold, f"``{hold_port}``", model_setup, model_hold])
    if not rows:
        fail(f"{path}: no port rows")
    if text.splitlines()[-1:] != ["PASS"]:
        fail(f"{path} does not end in PASS")
    order = {"SS": 0, "TT": 1, "FF": 2}
    rows.sort(key=lambda row: (row[2] != "core_clk", row[2], row[1].split()[1], order[row[0]]))
    return source_line(run, path) + table(
        ["Corner", "Ports", "Clock", "Budget max / min (ps)", "Mean clock (ps)", "Setup left (ps)", "at",
         "Hold left (ps)", "at", "Model setup (ps)", "Model hold (ps)"], rows)


def scan_table(path, run):
    text = read(path)
    rows = []
    for line in text.splitlines():
        match = re.match(r"^chain (\d+) (\S+) (\d+) (inverting|non-inverting)$", line)
        if match:
            chain, clock, length, sense = match.groups()
            rows.append([chain, f"``scan_in[{chain}]``", f"``scan_out[{chain}]``", clock, length,
                         "yes" if sense == "inverting" else "no",
                         f"{int(length) * 5.0 / 1000:.2f}"])
    if len(rows) != 16:
        fail(f"{path}: {len(rows)} chains, not 16")
    return source_line(run, path) + table(
        ["Chain", "In", "Out", "Domain", "Flops", "Inverts", "Load at 200 MHz (us)"], rows)


def read_lef(path):
    text = read(path)
    size = re.search(r"^\s*SIZE (\S+) BY (\S+) ;", text, re.M)
    if not size:
        fail(f"{path}: no SIZE")
    width, height = float(size.group(1)), float(size.group(2))
    pins = {}
    for match in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1$", text, re.M | re.S):
        name, body = match.groups()
        shapes = []
        layer = None
        for line in body.splitlines():
            line = line.strip()
            found = re.match(r"LAYER (\S+) ;", line)
            if found:
                layer = found.group(1)
            found = re.match(r"RECT\s+(\S+) (\S+) (\S+) (\S+) ;", line)
            if found:
                shapes.append((layer, *map(float, found.groups())))
        pins[name] = shapes
    if not pins:
        fail(f"{path}: no pins")
    return width, height, pins


def pin_tables(path, run):
    width, height, pins = read_lef(path)
    groups = {}
    for name, shapes in pins.items():
        if name in ("VDD", "VSS"):
            continue
        if len(shapes) != 1:
            fail(f"{path}: pin {name} has {len(shapes)} shapes")
        layer, x0, y0, x1, y1 = shapes[0]
        if x0 <= 0.0:
            edge, along = "west", (y0 + y1) / 2
        elif x1 >= width:
            edge, along = "east", (y0 + y1) / 2
        elif y0 <= 0.0:
            edge, along = "south", (x0 + x1) / 2
        elif y1 >= height:
            edge, along = "north", (x0 + x1) / 2
        else:
            fail(f"{path}: pin {name} lies on no edge")
        match = re.fullmatch(r"(.*)\[(\d+)\]", name)
        stem, bit = (match.group(1), int(match.group(2))) if match else (name, None)
        group = groups.setdefault((edge, stem), {"layer": set(), "bits": [], "along": []})
        group["layer"].add(layer)
        group["along"].append(along)
        if bit is not None:
            group["bits"].append(bit)
    order = {"north": 0, "west": 1, "south": 2, "east": 3}
    rows = []
    for (edge, stem), group in sorted(groups.items(), key=lambda item: (order[item[0][0]], min(item[1]["along"]))):
        name = f"``{stem}[{max(group['bits'])}:{min(group['bits'])}]``" if group["bits"] else f"``{stem}``"
        count = len(group["along"])
        rows.append([edge, name, count, ",".join(sorted(group["layer"])),
                     f"{min(group['along']):.3f}", f"{max(group['along']):.3f}"])
    counts = {edge: sum(row[2] for row in rows if row[0] == edge) for edge in order}
    summary = ", ".join(f"{edge} {counts[edge]}" for edge in order)
    pin_map = source_line(run, path) + [f"Block {width:.3f} x {height:.3f} um; signal pins by edge: {summary}. "
                                        "The position is the pin centre along its edge, from the south-west "
                                        "corner.", ""] + table(
        ["Edge", "Port", "Pins", "Layer", "From (um)", "To (um)"], rows)

    rows = []
    for net in ("VDD", "VSS"):
        for layer in ("M9", "M8"):
            shapes = [shape for shape in pins.get(net, []) if shape[0] == layer]
            if not shapes:
                fail(f"{path}: no {net} straps on {layer}")
            vertical = all(y1 - y0 > x1 - x0 for _, x0, y0, x1, y1 in shapes)
            if vertical:
                widths = {round(x1 - x0, 3) for _, x0, _, x1, _ in shapes}
                starts = sorted({round(x0, 3) for _, x0, _, _, _ in shapes})
            else:
                widths = {round(y1 - y0, 3) for _, _, y0, _, y1 in shapes}
                starts = sorted({round(y0, 3) for _, _, y0, _, _ in shapes})
            pitches = {round(b - a, 3) for a, b in zip(starts, starts[1:])}
            rows.append([net, layer, "north-south" if vertical else "east-west", len(starts),
                         "/".join(f"{w:g}" for w in sorted(widths)),
                         "/".join(f"{p:g}" for p in sorted(pitches)), f"{starts[0]:g}", f"{starts[-1]:g}"])
    supply = source_line(run, path) + table(
        ["Net", "Layer", "Runs", "Straps", "Width (um)", "Pitch (um)", "First at (um)", "Last at (um)"], rows)
    return pin_map, supply


def replace_block(text, name, lines):
    pattern = re.compile(rf"(^\.\. generated {re.escape(name)}\n)(.*?)(^\.\. end {re.escape(name)}\n)", re.M | re.S)
    if not pattern.search(text):
        fail(f"no block '{name}' in the document")
    body = "\n" + "\n".join(lines) + "\n\n"
    return pattern.sub(lambda match: match.group(1) + body + match.group(3), text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default="build/pie", type=Path)
    parser.add_argument("--doc", default="doc/integration.rst", type=Path)
    parser.add_argument("--lef", default="views/pie.lef", type=Path)
    parser.add_argument("--pending", default="signoff/pending", type=Path)
    parser.add_argument("--run", action="append", default=[], metavar="REPORT=RUN",
                        help="run name of a report: clocks, gray, views, scan, lef")
    arguments = parser.parse_args()

    runs = dict(item.split("=", 1) for item in arguments.run)
    for report in ("clocks", "gray", "views", "scan", "lef"):
        if report not in runs:
            fail(f"no run name for the {report} report (--run {report}=NAME)")

    checks = arguments.build / "checks"
    clocks, macros = clock_tables(checks / "check_clocks.log", runs["clocks"])
    pin_map, supply = pin_tables(arguments.lef, runs["lef"])
    blocks = {
        "clocks": clocks,
        "sram-clocks": macros,
        "ports": port_table(checks / "check_views.rpt", runs["views"]),
        "gray": gray_table(checks / "check_gray.log", runs["gray"]),
        "scan": scan_table(arguments.build / "cts" / "scan_chains.txt", runs["scan"]),
        "pins": pin_map,
        "supply": supply,
    }

    text = read(arguments.doc)
    for name, lines in blocks.items():
        text = replace_block(text, name, lines)

    # Every open item of the sign-off must stand among the known limits
    limits = text.split("\nKnown limits\n", 1)
    if len(limits) != 2:
        fail(f"{arguments.doc} has no section Known limits")
    for line in read(arguments.pending).splitlines():
        key = line.split()[0] if line.strip() else ""
        if key and not key.startswith("#") and f"(``{key}``)" not in limits[1]:
            fail(f"pending row {key} is not among the known limits of {arguments.doc}")
    arguments.doc.write_text(text)
    print(f"wrote {len(blocks)} tables into {arguments.doc}")


if __name__ == "__main__":
    main()
