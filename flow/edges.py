import argparse
import sys
import tomllib
from collections import defaultdict

import klayout.db as db

LAYERS = {
    (1, 0): "NWELL", (2, 0): "FIN", (7, 0): "GATE", (10, 0): "GCUT", (11, 0): "ACTIVE",
    (12, 0): "NSELECT", (13, 0): "PSELECT", (16, 0): "LIG", (17, 0): "LISD", (88, 0): "SDT",
    (97, 0): "SLVT", (98, 0): "LVT", (18, 0): "V0", (19, 0): "M1", (21, 0): "V1", (20, 0): "M2",
    (25, 0): "V2", (30, 0): "M3", (35, 0): "V3", (40, 0): "M4", (45, 0): "V4", (50, 0): "M5",
    (55, 0): "V5", (60, 0): "M6", (65, 0): "V6", (70, 0): "M7", (75, 0): "V7", (80, 0): "M8", (85, 0): "V8", (90, 0): "M9",
    (95, 0): "V9", (100, 0): "BOUNDARY", (235, 0): "DIEAREA",
}
OUTLINE_LAYER = (235, 0)
EDGES = ("north", "south", "west", "east")


def layer_name(info):
    key = (info.layer, info.datatype)
    if key in LAYERS:
        return LAYERS[key]
    if info.datatype == 251 and (info.layer, 0) in LAYERS:
        return LAYERS[(info.layer, 0)] + ".PIN"
    if info.datatype == 2 and (info.layer, 0) in LAYERS:
        return LAYERS[(info.layer, 0)] + ".LABEL"
    return f"{info.layer}/{info.datatype}"


def read_gds(path, top_name):
    """A level's GDS, its top cell and that cell's outline."""
    layout = db.Layout()
    layout.read(path)
    cell = layout.cell(top_name)
    if cell is None:
        raise RuntimeError(f"edges: no cell {top_name} in {path}")
    return layout, cell, outline_of(layout, cell)


def outline_of(layout, cell):
    index = layout.find_layer(*OUTLINE_LAYER)
    if index is None or cell.shapes(index).is_empty():
        raise RuntimeError(f"edges: {cell.name} has no outline on layer {OUTLINE_LAYER[0]}/{OUTLINE_LAYER[1]}")
    return cell.shapes(index).each().__next__().bbox()


def beyond(layout, cell, outline):
    """Every shape of the cell's tree that reaches beyond the outline, as
    (edge, layer, owner, box in um, extent in um beyond the edge)."""
    far = 100000
    boxes = {
        "south": db.Box(outline.left - far, outline.bottom - far, outline.right + far, outline.bottom),
        "north": db.Box(outline.left - far, outline.top, outline.right + far, outline.top + far),
        "west": db.Box(outline.left - far, outline.bottom - far, outline.left, outline.top + far),
        "east": db.Box(outline.right, outline.bottom - far, outline.right + far, outline.top + far),
    }
    found = []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if (info.layer, info.datatype) == OUTLINE_LAYER:
            continue
        for edge, box in boxes.items():
            shapes = db.RecursiveShapeIterator(layout, cell, index, box, True)
            while not shapes.at_end():
                shape = shapes.shape()
                if not shape.is_text():
                    bbox = shape.bbox().transformed(shapes.trans())
                    extent = {
                        "south": outline.bottom - bbox.bottom,
                        "north": bbox.top - outline.top,
                        "west": outline.left - bbox.left,
                        "east": bbox.right - outline.right,
                    }[edge]
                    if extent > 0:
                        path = shapes.path()
                        owner = layout.cell(path[0].inst().cell_index).name if path else cell.name
                        found.append((edge, layer_name(info), owner, bbox, extent * layout.dbu))
                shapes.next()
    return found


def owner_kind(layout, owner, top):
    """Top-level wiring, a via, the partition or a library cell."""
    if owner == top:
        return "wire"
    if owner.startswith("VIA"):
        return "via"
    if layout.cell(owner) is not None and owner.startswith("tqr_"):
        return "block"
    return "cell"


# LIST
def list_edges(args):
    layout, cell, outline = read_gds(args.gds, args.top)
    nets = net_lookup(args) if args.def_file else {}
    groups = defaultdict(lambda: [0, 0.0, None])
    for edge, layer, owner, bbox, extent in beyond(layout, cell, outline):
        kind = owner_kind(layout, owner, args.top)
        if kind == "via":
            kind = f"via {owner}"
        net = nets.get((layer, bbox.left, bbox.bottom, bbox.right, bbox.top), "")
        group = groups[(edge, layer, kind, net)]
        group[0] += 1
        group[1] = max(group[1], extent)
        group[2] = bbox if group[2] is None else group[2] + bbox
    print(f"edges: {args.top}, outline {outline.width() * layout.dbu:.3f} x {outline.height() * layout.dbu:.3f} um")
    for (edge, layer, kind, net), (count, extent, box) in sorted(groups.items()):
        span = box.transformed(db.CplxTrans(layout.dbu))
        print(f"{edge:5} {layer:8} {kind:38} {net or '-':4} {count:6} shapes, up to {extent:.3f} um, "
              f"x {span.left:.3f} to {span.right:.3f}, y {span.bottom:.3f} to {span.top:.3f}")
    if not groups:
        print("edges: no shape beyond the outline")


# CHECK
def check_edges(args):
    """Holds every shape beyond the outline to the classes that the level allows on its edge."""
    with open(args.rules, "rb") as stream:
        rules = tomllib.load(stream)
    if args.top not in rules:
        raise RuntimeError(f"edges: {args.rules} has no table for {args.top}")
    allowed = rules[args.top]
    layout, cell, outline = read_gds(args.gds, args.top)
    found = defaultdict(lambda: [0, 0.0])
    strays = defaultdict(list)
    for edge, layer, owner, bbox, extent in beyond(layout, cell, outline):
        kind = owner_kind(layout, owner, args.top)
        match = None
        for rule in allowed.get(edge, []):
            if layer in rule["layers"] and kind in rule["owners"] and extent <= rule["extent"] + 1e-6:
                match = rule["class"]
                break
        if match is None:
            strays[edge].append((layer, kind, owner, bbox, extent))
        else:
            found[(edge, match)][0] += 1
            found[(edge, match)][1] = max(found[(edge, match)][1], extent)
    failed = 0
    for edge in EDGES:
        classes = [rule["class"] for rule in allowed.get(edge, [])]
        stray = strays[edge]
        if stray:
            failed += 1
            layer, kind, owner, bbox, extent = max(stray, key=lambda item: item[4])
            span = bbox.transformed(db.CplxTrans(layout.dbu))
            detail = (f"{len(stray)} shapes beyond the edge outside its classes, the farthest {layer} of "
                      f"{owner} ({kind}) by {extent:.3f} um at x {span.left:.3f} to {span.right:.3f}, "
                      f"y {span.bottom:.3f} to {span.top:.3f}")
        elif classes:
            detail = ", ".join(f"{name} {found[(edge, name)][0]} shapes up to {found[(edge, name)][1]:.3f} um"
                               for name in classes)
        else:
            detail = "no shape beyond the edge"
        print(f"check {'FAIL' if stray else 'PASS':6} {'edge_' + edge:34} {detail}")
    return 1 if failed else 0


def read_def(def_file, top_name, lefs, lyt, nets=False):
    """The routed layout from its DEF and LEFs, with net names on the wires when asked."""
    technology = db.Technology()
    technology.load(lyt)
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = lefs.split()
    config.read_lef_with_def = False
    config.produce_regions = False
    config.produce_placement_blockages = False
    if nets:
        config.net_property_name = "net"
    options.lefdef_config = config
    layout = db.Layout()
    layout.read(def_file, options)
    top = layout.cell(top_name)
    if top is None:
        raise RuntimeError(f"edges: no cell {top_name} in {def_file}")
    return layout, top, outline_of(layout, top)


def net_lookup(args):
    """Net names of the routed shapes beyond the outline, by layer and box."""
    layout, cell, outline = read_def(args.def_file, args.top, args.lefs, args.lyt, nets=True)
    table = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        shapes = db.RecursiveShapeIterator(layout, cell, index)
        shapes.max_depth = 0
        while not shapes.at_end():
            shape = shapes.shape()
            bbox = shape.bbox().transformed(shapes.trans())
            net = shape.property("net")
            if not bbox.inside(outline) and net is not None:
                table[(layer_name(info), bbox.left, bbox.bottom, bbox.right, bbox.top)] = net
            shapes.next()
    return table


def main():
    parser = argparse.ArgumentParser()
    sub = parser.add_subparsers(dest="command", required=True)
    listing = sub.add_parser("list")
    listing.add_argument("gds")
    listing.add_argument("top")
    listing.add_argument("--def", dest="def_file")
    listing.add_argument("--lefs", default="")
    listing.add_argument("--lyt", default="")
    checking = sub.add_parser("check")
    checking.add_argument("gds")
    checking.add_argument("top")
    checking.add_argument("--rules", default="flow/edges.toml")
    args = parser.parse_args()
    if args.command == "list":
        return list_edges(args)
    return check_edges(args)


if __name__ == "__main__":
    sys.exit(main())
