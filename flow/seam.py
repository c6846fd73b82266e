import argparse
import os
import subprocess
import sys
import time
from collections import Counter, defaultdict
from concurrent.futures import ThreadPoolExecutor

import klayout.db as db
import klayout.rdb as rdb

from edges import layer_name, read_def, read_gds

NET_LAYERS = ("M1", "V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7",
              "V7", "M8", "V8", "M9")
ZONE = 0.5  # um each side of the seam, for the nets that meet
MARKER_DBU = 0.00025
# The latch-up rule looks for a tap up to 30 um away, far past a window's border, so it marks most
# windows of the engine alone and of the pair alike. It is counted and not judged.
UNJUDGED = {"ACTIVE.LUP.1": "looks 30 um for a tap, beyond the window's border"}


def neighbour_trans(args, outline):
    """The neighbour's placement in the engine's frame, in dbu."""
    if args.neighbour == "MX":
        return db.Trans(db.Trans.M0, args.shift, 2 * outline.bottom)
    return db.Trans(db.Trans.R0, args.shift, -outline.height())


# WINDOWS
# The band is cut into windows that the deck judges one by one, side by side. Each window is read
# with a border of BORDER um on every side, and only markers whose centre lies inside it count,
# so that no marker comes from the cut.
BORDER = 1.0


def write_windows(args, layout, top, outline, neighbour):
    dbu = layout.dbu
    step = round(args.window / dbu)
    band = round(args.band / dbu)
    border = round(BORDER / dbu)
    holders = {}
    for name, placements in (("single", [db.Trans()]), ("pair", [db.Trans(), neighbour])):
        holder = layout.create_cell(f"seam_{name}")
        for trans in placements:
            holder.insert(db.CellInstArray(top.cell_index(), trans))
        holders[name] = holder
    windows = []
    left = outline.left
    while left < outline.right:
        core = db.Box(left, outline.bottom - band, min(left + step, outline.right), outline.bottom + band)
        files = {}
        for name, holder in holders.items():
            # Flat, because the deck reports a marker inside a cell once, in that cell's frame
            clipped = layout.clip(holder.cell_index(), core.enlarged(border, border))
            window = db.Layout()
            window.dbu = dbu
            flat = window.create_cell(f"seam_{name}_{len(windows)}")
            flat.copy_tree(layout.cell(clipped))
            flat.flatten(True)
            layout.prune_cell(clipped, -1)
            options = db.SaveLayoutOptions()
            options.gds2_write_timestamps = False
            options.select_cell(flat.cell_index())
            files[name] = os.path.join(args.out, f"{name}_{len(windows)}.gds")
            window.write(files[name], options)
        windows.append((core.transformed(db.CplxTrans(dbu)), files))
        left += step
    return windows


def run_deck(args, gds):
    # The deck takes a relative report path from the input's folder, and KLayout can exit 0 after
    # an error, so the paths are absolute and the report must exist.
    gds = os.path.abspath(gds)
    report = gds.replace(".gds", ".lyrdb")
    log = gds.replace(".gds", ".log")
    with open(log, "w") as stream:
        status = subprocess.call(["klayout", "-b", "-r", args.deck, "-rd", f"in_gds={gds}",
                                  "-rd", f"report_file={report}"], stdout=stream, stderr=subprocess.STDOUT)
    with open(log) as stream:
        errors = [line for line in stream if line.startswith("ERROR")]
    if status != 0 or errors or not os.path.exists(report):
        raise RuntimeError(f"seam: the DRC deck failed on {gds} (status {status}), see {log}")
    return report


def read_markers(report, core, markers):
    """Adds the markers centred in the window's core, by rule. The core is closed at the band's
    edges, so that a marker on one edge has its mirror image on the other."""
    database = rdb.ReportDatabase()
    database.load(report)
    for category in database.each_category():
        for item in database.each_item_per_category(category.rdb_id()):
            for value in item.each_value():
                centre = marker_box(value).center()
                if core.left <= centre.x < core.right and core.bottom <= centre.y <= core.top:
                    markers[rule_name(category)].append(value)


def rule_name(category):
    """The rule's name, also where the deck names a category by its description or twice."""
    name = category.name().strip("'")
    if not name.strip():
        name = category.description.split(" :")[0]
    name = name.split(" : ")[0]
    half = len(name) // 2
    if len(name) % 2 == 0 and name[:half] == name[half:]:
        name = name[:half]
    return name


def marker_box(value):
    if value.is_edge_pair():
        return value.edge_pair().bbox()
    if value.is_edge():
        return value.edge().bbox()
    if value.is_polygon():
        return value.polygon().bbox()
    if value.is_box():
        return value.box()
    raise RuntimeError(f"seam: marker of unknown kind {value.to_s()}")


def marker_polygon(value):
    return value.polygon() if value.is_polygon() else db.DPolygon(value.box())


def marker_key(value, trans):
    """An edge marker's place, the same whichever way round its edges run."""
    if value.is_edge_pair():
        pair = value.edge_pair().transformed(trans)
        edges = [pair.first, pair.second]
    else:
        edges = [value.edge().transformed(trans)]
    return tuple(sorted(tuple(sorted(((round(e.p1.x, 4), round(e.p1.y, 4)), (round(e.p2.x, 4), round(e.p2.y, 4)))))
                        for e in edges))


def seam_markers(single, pair, neighbour_um):
    """Markers of the pair that neither the engine alone nor its placed copy has. Edge markers
    are matched one by one. Polygon markers are areas, and only the part of the pair's area
    outside the engine's own and its copy's counts, since areas of the two merge at the seam."""
    found = {}
    identity = db.DCplxTrans()
    for rule, values in pair.items():
        if rule in UNJUDGED:
            continue
        known = Counter()
        area = db.Region()
        for value in single.get(rule, []):
            if value.is_polygon() or value.is_box():
                for trans in (identity, neighbour_um):
                    area.insert(marker_polygon(value).transformed(trans).to_itype(MARKER_DBU))
            else:
                known[marker_key(value, identity)] += 1
                known[marker_key(value, neighbour_um)] += 1
        extra = []
        for value in values:
            if value.is_polygon() or value.is_box():
                if not (db.Region(marker_polygon(value).to_itype(MARKER_DBU)) - area).is_empty():
                    extra.append(value)
            elif not known[marker_key(value, identity)]:
                extra.append(value)
        if extra:
            found[rule] = extra
    return found


# NETS AT THE SEAM
def seam_nets(args, neighbour):
    """Shapes of the engine's nets near its south edge, and those of the neighbour placed by the
    same transformation, by layer and net. Vias take the net of the wires that they land on."""
    layout, top, outline = read_def(args.def_file, args.top, args.lefs, args.lyt, nets=True)
    zone = round(ZONE / layout.dbu)
    south = db.Box(outline.left - zone, outline.bottom - zone, outline.right + zone, outline.bottom + zone)
    north = db.Box(outline.left - zone, outline.top - zone, outline.right + zone, outline.top + zone)
    wires = defaultdict(lambda: defaultdict(db.Region))
    vias = []
    for index in layout.layer_indexes():
        name = layer_name(layout.get_info(index))
        if name not in NET_LAYERS:
            continue
        for area in (south, north):
            shapes = db.RecursiveShapeIterator(layout, top, index, area, False)
            shapes.max_depth = 1
            while not shapes.at_end():
                shape = shapes.shape()
                path = shapes.path()
                if shape.is_box() or shape.is_path() or shape.is_polygon():
                    polygon = shape.polygon.transformed(shapes.trans())
                    if not path:
                        if shape.property("net") is not None:
                            wires[name][shape.property("net")].insert(polygon)
                    elif path[0].inst().cell.name.startswith("VIA"):
                        vias.append((name, polygon, path[0].inst().cell.name, path[0].inst().trans))
                shapes.next()

    # Vias: each instance's shapes join the net of the wires that its metal meets
    by_instance = defaultdict(list)
    for name, polygon, cell, trans in vias:
        by_instance[(cell, str(trans))].append((name, polygon))
    unlabelled = []
    for shapes in by_instance.values():
        nets = set()
        for name, polygon in shapes:
            for net, region in wires[name].items():
                if not region.interacting(db.Region(polygon)).is_empty():
                    nets.add(net)
        if len(nets) != 1:
            name, polygon = shapes[0]
            centre = polygon.bbox().center()
            unlabelled.append(f"via at ({centre.x * layout.dbu:.3f}, {centre.y * layout.dbu:.3f}) "
                              f"meets {len(nets)} nets {' '.join(sorted(nets))}")
            # Unknown to the check, so it may touch nothing of the neighbour
            nets = {f"unknown via {len(unlabelled)}"}
        net = nets.pop()
        for name, polygon in shapes:
            wires[name][net].insert(polygon)

    ours = {name: {net: region.merged() for net, region in nets.items()} for name, nets in wires.items()}
    theirs = {name: {net: region.transformed(neighbour).merged() for net, region in nets.items()}
              for name, nets in wires.items()}
    return layout.dbu, outline, ours, theirs, unlabelled


def check_nets(args, neighbour):
    dbu, outline, ours, theirs, unlabelled = seam_nets(args, neighbour)
    faults = []
    crossing = 0
    below = db.Region(db.Box(outline.left - 10**7, outline.bottom - 10**7, outline.right + 10**7, outline.bottom))
    for layer in NET_LAYERS:
        for net, region in ours.get(layer, {}).items():
            # Where different nets of the two engines touch
            for other, neighbour_region in theirs.get(layer, {}).items():
                if other == net:
                    continue
                touching = region.interacting(neighbour_region)
                if not touching.is_empty():
                    overlap = region & neighbour_region
                    box = (touching if overlap.is_empty() else overlap).bbox()
                    faults.append(f"short {layer} {net} to the neighbour's {other} near "
                                  f"({box.center().x * dbu:.3f}, {box.center().y * dbu:.3f})")
            # Each shape beyond the south edge meets the neighbour's shape of the same net
            for polygon in region.interacting(below).each():
                if polygon.bbox().bottom >= outline.bottom:
                    continue
                crossing += 1
                same = theirs.get(layer, {}).get(net)
                if same is None or db.Region(polygon).interacting(same).is_empty():
                    box = polygon.bbox()
                    faults.append(f"unmatched {layer} {net} at x {box.left * dbu:.3f} to {box.right * dbu:.3f}, "
                                  f"{(outline.bottom - box.bottom) * dbu:.3f} um beyond the south edge")
    return crossing, unlabelled, faults


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("top")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lefs", required=True)
    parser.add_argument("--lyt", required=True)
    parser.add_argument("--deck", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--band", type=float, default=3.0, help="um each side of the seam")
    parser.add_argument("--window", type=float, default=10.0, help="um along the seam")
    parser.add_argument("--jobs", type=int, default=12)
    parser.add_argument("--neighbour", choices=("MX", "R0"), default="MX")
    parser.add_argument("--shift", type=float, default=0.0, help="neighbour's x offset in um")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    start = time.time()

    layout, top, outline = read_gds(args.gds, args.top)
    args.shift = round(args.shift / layout.dbu)
    neighbour = neighbour_trans(args, outline)
    neighbour_um = db.DCplxTrans(neighbour.to_dtype(layout.dbu))

    # DRC
    windows = write_windows(args, layout, top, outline, neighbour)
    jobs = [(name, core, gds) for core, files in windows for name, gds in files.items()]
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        reports = list(pool.map(lambda job: run_deck(args, job[2]), jobs))
    markers = {"single": defaultdict(list), "pair": defaultdict(list)}
    for (name, core, gds), report in zip(jobs, reports):
        read_markers(report, core, markers[name])
    extra = seam_markers(markers["single"], markers["pair"], neighbour_um)

    # NETS
    crossing, unlabelled, faults = check_nets(args, neighbour)

    lines = []
    lines.append(f"seam: {args.top} with its neighbour in {args.neighbour}"
                 + (f" shifted {args.shift * layout.dbu:.3f} um" if args.shift else "")
                 + f", {len(windows)} windows of {args.window:g} um along the south edge, y {-args.band:g} to "
                 f"{args.band:g} um, each read with a {BORDER:g} um border")
    rules = sorted(set(markers["single"]) | set(markers["pair"]))
    lines.append(f"{'rule':20} {'alone':>8} {'pair':>8} {'seam':>6}")
    for rule in rules:
        seam = "-" if rule in UNJUDGED else str(len(extra.get(rule, [])))
        lines.append(f"{rule:20} {len(markers['single'].get(rule, [])):8} {len(markers['pair'].get(rule, [])):8} "
                     f"{seam:>6}")
    for rule, reason in UNJUDGED.items():
        lines.append(f"not judged: {rule}, which {reason}")
    for rule, values in sorted(extra.items()):
        for value in values[:5]:
            lines.append(f"seam marker {rule}: {value.to_s()}")
    lines.append(f"nets: {crossing} shapes beyond the south edge, {len(unlabelled)} vias near an edge "
                 "without one net, judged as nets of their own")
    shorts = [fault for fault in faults if fault.startswith("short")]
    unmatched = [fault for fault in faults if fault.startswith("unmatched")]
    lines.append(f"nets: {len(shorts)} shorts to the neighbour, {len(unmatched)} shapes beyond the south edge "
                 "that meet no shape of their net")
    lines.extend(shorts[:20] + unmatched[:20])
    seam_count = sum(len(values) for values in extra.values())
    passed = seam_count == 0 and not faults
    lines.append(f"seam {'PASS' if passed else 'FAIL'}: {seam_count} seam markers, {len(faults)} net faults, "
                 f"{time.time() - start:.0f} s")
    text = "\n".join(lines)
    print(text)
    with open(os.path.join(args.out, "seam.rpt"), "w") as stream:
        stream.write(text + "\n")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
