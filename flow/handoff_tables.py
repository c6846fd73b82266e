"""Tables for the integration notes, read from the hand-off folders: pins from the LEF, clock tree
paths from the Liberty views, leakage and slack from the timing summaries, and power, drop and
clock arrival from the sign-off runs of each grade that each manifest names.

  handoff_tables.py HANDOFF_FOLDER > tables.rst
"""
import json
import re
import sys

folder = sys.argv[1]
DESIGNS = ("tqr_engine", "tqr_slice")
GRADES = ("1000", "900")
CORNERS = ("SS", "TT", "FF")
SLEW_PS = 20.0          # clock slew at the block's clk pin for the latency table

INTERFACES = [
    ("s_axis_", "Stream in"), ("m_axis_", "Stream out"), ("clk", "Clock"), ("rst_n", "Reset"),
    ("scan_", "Scan"), ("bank_rd_", "Bank read"), ("bank_wr_", "Bank write"), ("ctl_", "Control"),
    ("bcast_", "Broadcast"), ("part_", "Partials"), ("slice_id", "Slice number"),
]


def interface(name):
    for prefix, label in INTERFACES:
        if name.startswith(prefix):
            return label
    return "Other"


def table(header, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return "\n".join(lines) + "\n"


def spans(values, gap=20.0):
    """Ranges of sorted positions, split where neighbours lie more than gap apart."""
    values = sorted(values)
    ranges = [[values[0], values[0]]]
    for value in values[1:]:
        if value - ranges[-1][1] > gap:
            ranges.append([value, value])
        else:
            ranges[-1][1] = value
    return ", ".join(f"{low:.1f}" if high - low < 0.05 else f"{low:.1f} to {high:.1f}" for low, high in ranges)


# PINS FROM THE LEF
def read_lef(path):
    text = open(path).read()
    width, height = map(float, re.search(r"SIZE ([\d.]+) BY ([\d.]+)", text).groups())
    pins = {}
    for name, body in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1", text, re.S | re.M):
        direction = re.search(r"DIRECTION (\w+)", body)[1].lower()
        shapes = []
        for layer, rects in re.findall(r"LAYER (\S+) ;\n((?:\s+RECT[^;]*;\n)+)", body):
            for rect in re.findall(r"RECT\s+(\S+) (\S+) (\S+) (\S+)", rects):
                shapes.append((layer, *map(float, rect)))
        pins[name] = (direction, shapes)
    return width, height, pins


def pin_rows(path):
    width, height, pins = read_lef(path)
    edge = 0.1
    buses = {}
    for name, (direction, shapes) in pins.items():
        base = re.sub(r"\[\d+\]$", "", name)
        entry = buses.setdefault(base, {"direction": direction, "count": 0, "sides": {}, "layers": set()})
        entry["count"] += 1
        for layer, x0, y0, x1, y1 in shapes:
            entry["layers"].add(layer)
            if base in ("VDD", "VSS"):
                continue
            if y1 >= height - edge:
                side, position = "north", (x0 + x1) / 2
            elif y0 <= edge:
                side, position = "south", (x0 + x1) / 2
            elif x0 <= edge:
                side, position = "west", (y0 + y1) / 2
            elif x1 >= width - edge:
                side, position = "east", (y0 + y1) / 2
            else:
                side, position = "inside", (x0 + x1) / 2
            entry["sides"].setdefault(side, []).append(position)

    rows = []
    for base, entry in sorted(buses.items(), key=lambda item: (interface(item[0]), item[0])):
        layers = ", ".join(sorted(entry["layers"]))
        if base in ("VDD", "VSS"):
            continue
        for side, positions in sorted(entry["sides"].items()):
            axis = "x" if side in ("north", "south") else "y"
            rows.append([interface(base), f"``{base}``", entry["direction"], str(entry["count"]), side,
                         layers, f"{axis} {spans(positions)}"])
    supply = []
    for base in ("VDD", "VSS"):
        for layer in sorted({shape[0] for shape in pins.get(base, ("", []))[1]}):
            rects = [shape[1:] for shape in pins[base][1] if shape[0] == layer]
            if all(x1 <= edge or x0 >= width - edge for x0, _, x1, _ in rects):
                kind = "horizontal, pins at the west and east edges"
                centres = {round((y0 + y1) / 2, 3) for _, y0, _, y1 in rects}
            elif all(y1 - y0 >= 0.9 * height for _, y0, _, y1 in rects):
                kind = "vertical, full height"
                centres = {round((x0 + x1) / 2, 3) for x0, _, x1, _ in rects}
            else:
                kind = "other shapes"
                centres = {round((x0 + x1) / 2, 3) for x0, _, x1, _ in rects}
            centres = sorted(centres)
            pitch = min(b - a for a, b in zip(centres, centres[1:])) if len(centres) > 1 else 0.0
            supply.append([f"``{base}``", layer, kind, str(len(centres)), f"{pitch:.2f}"])
    return width, height, rows, supply


# CLOCK TREE PATHS FROM THE LIBERTY VIEWS
def tree_paths(path):
    text = open(path).read()
    templates = {name: [float(value) for value in index.split(",")] for name, index in
                 re.findall(r"lu_table_template\((\w+)\) \{\s*variable_1 : \w+;\s*index_1\(\"([^\"]+)\"\)", text)}
    found = {}
    for kind in ("min", "max"):
        group = re.search(rf"timing_type : {kind}_clock_tree_path;\s*cell_rise\((\w+)\) \{{\s*values\(\"([^\"]+)\"\)",
                          text)
        if not group:
            sys.exit(f"handoff_tables: no {kind}_clock_tree_path in {path}")
        index = templates[group[1]]
        values = [float(value) for value in group[2].split(",")]
        found[kind] = values[index.index(SLEW_PS)]
    return found


# SUMMARIES OF THE TIMING REPORTS
def summary(design, grade, mode, corner):
    text = open(f"{folder}/{design}/reports/{design}_{grade}_{mode}_{corner}.summary.rpt").read()
    figures = {}
    for key, pattern in (("setup", r"worst setup slack: (-?[\d.]+)"), ("hold", r"worst hold slack: (-?[\d.]+)"),
                         ("leakage", r"leakage power: ([\d.]+) mW"),
                         ("blocks", r"of which hard blocks ([\d.]+) mW")):
        figures[key] = float(re.search(pattern, text)[1])
    return figures


print("Pins\n----\n")
for design in DESIGNS:
    width, height, rows, supply = pin_rows(f"{folder}/{design}/{design}.lef")
    print(f"``{design}``, {width:.3f} x {height:.3f} um (positions in um from the lower left corner)\n")
    print(table(["Interface", "Pins", "Direction", "Count", "Side", "Layer", "Span (um)"], rows))
    print(table(["Supply", "Layer", "Straps", "Count", "Least pitch (um)"], supply))

# SIGN-OFF FIGURES
runs = {}
for design in DESIGNS:
    manifest = json.load(open(f"{folder}/{design}/manifest.json"))
    runs[design] = {}
    for grade in GRADES:
        entry = manifest["signoff"][grade]
        runs[design][grade] = (entry["run"], json.load(open(entry["report"]))["figures"])

print("Clock latency\n-------------\n")
rows = []
for design in DESIGNS:
    for corner in CORNERS:
        paths = tree_paths(f"{folder}/{design}/{design}_{corner}.lib")
        mean = runs[design][GRADES[0]][1][f"clock_arrival_clk_func_{corner}_ns"] * 1000
        rows.append([f"``{design}``", corner, f"{paths['min']:.1f}", f"{paths['max']:.1f}", f"{mean:.1f}"])
print(f"Liberty clock tree paths for a rising clock with {SLEW_PS:.0f} ps slew at ``clk``, and the mean arrival "
      "at the registers in the sign-off run\n")
print(table(["Level", "Corner", "Liberty min (ps)", "Liberty max (ps)", "Sign-off mean (ps)"], rows))

print("Power and drop\n--------------\n")
rows = []
for design in DESIGNS:
    for grade in GRADES:
        run, figures = runs[design][grade]
        rows.append([f"``{design}``", f"{grade} MHz", f"``{run}``", f"{figures['power_mw']:.2f}",
                     f"{figures['macro_power_mw']:.2f}", f"{figures['leakage_power_mw']:.3f}",
                     f"{figures['ir_drop_pct']:.2f}", f"{figures['ir_drop_mv']:.2f}"])
print(table(["Level", "Grade", "Sign-off run", "Workload power, TT (mW)", "Of it, blocks and SRAMs (mW)",
             "Leakage, TT (mW)", "Worst static drop (%)", "Worst static drop (mV)"], rows))

print("Leakage\n-------\n")
rows = []
for corner in CORNERS:
    top = summary("tqr_engine", GRADES[0], "func", corner)
    part = summary("tqr_slice", GRADES[0], "func", corner)
    rows.append([corner, f"{part['leakage']:.3f}", f"{top['leakage'] - top['blocks']:.3f}",
                 f"{top['blocks']:.3f}", f"{top['leakage'] + 8 * part['leakage']:.3f}"])
print(table(["Corner", "Partition (mW)", "Top's own cells (mW)", "SRAMs (mW)", "Engine (mW)"], rows))

print("Worst slack\n-----------\n")
rows = []
for design in DESIGNS:
    for grade in GRADES:
        for mode in ("func", "shift"):
            for corner in CORNERS:
                figures = summary(design, grade, mode, corner)
                rows.append([f"``{design}``", f"{grade} MHz", mode, corner, f"{figures['setup']:+.1f}",
                             f"{figures['hold']:+.1f}"])
print(table(["Level", "Grade", "Mode", "Corner", "Setup (ps)", "Hold (ps)"], rows))
