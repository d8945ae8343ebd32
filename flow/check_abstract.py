#!/usr/bin/env python3
import re
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db


def read_layer_map(lyt_path):
    text = ElementTree.parse(lyt_path).getroot().find("reader-options/lefdef/layer-map").text
    layers = {}
    for name, layer, datatype in re.findall(r"'([\w.]+) : (\d+)/(\d+)'", text):
        layers[name] = (int(layer), int(datatype))
    return layers


def read_lef(lef_path):
    tokens = re.sub(r"#.*", "", open(lef_path).read()).replace(";", " ; ").split()
    macros = {}
    macro = None
    section = None
    layer = None
    position = 0
    while position < len(tokens):
        word = tokens[position]
        if word == "MACRO":
            macro = {"name": tokens[position + 1], "class": None, "size": None, "origin": (0.0, 0.0),
                     "pins": {}, "obs": []}
            macros[macro["name"]] = macro
            position += 2
            continue
        if macro is None:
            position += 1
            continue
        if word == "END" and section is None:
            if position + 1 < len(tokens) and tokens[position + 1] == macro["name"]:
                macro = None
                position += 2
                continue
        if word == "CLASS" and section is None:
            macro["class"] = tokens[position + 1]
        elif word == "SIZE" and section is None:
            macro["size"] = (float(tokens[position + 1]), float(tokens[position + 3]))
        elif word == "ORIGIN" and section is None:
            macro["origin"] = (float(tokens[position + 1]), float(tokens[position + 2]))
        elif word == "PIN" and section is None:
            section = ("pin", tokens[position + 1])
            macro["pins"][section[1]] = {"rects": []}
            position += 2
            continue
        elif word == "OBS" and section is None:
            section = ("obs", None)
        elif word == "END" and section is not None:
            following = tokens[position + 1] if position + 1 < len(tokens) else ""
            if section[0] == "obs":
                section = None
                layer = None
            elif following == section[1]:
                section = None
                layer = None
                position += 1
        elif word == "LAYER" and section is not None:
            layer = tokens[position + 1]
        elif word == "RECT" and section is not None:
            values = []
            step = position + 1
            if tokens[step] == "MASK":
                step += 2
            while tokens[step] != ";":
                values.append(float(tokens[step]))
                step += 1
            if len(values) != 4:
                raise ValueError(f"{lef_path}: RECT with {len(values)} numbers")
            rect = (layer, tuple(values))
            if section[0] == "pin":
                macro["pins"][section[1]]["rects"].append(rect)
            else:
                macro["obs"].append(rect)
            position = step
            continue
        elif word in ("POLYGON", "VIA", "PATH") and section is not None:
            raise ValueError(f"{lef_path}: {word} in {section[1] or 'OBS'} is not read by this check")
        position += 1
    return macros


def box(layout, values, origin):
    left, bottom, right, top = values
    return db.DBox(left - origin[0], bottom - origin[1], right - origin[0], top - origin[1]).to_itype(layout.dbu)


def main(lef_path, gds_path, lyt_path):
    layers = read_layer_map(lyt_path)
    metals = sorted(name for name in layers if re.fullmatch(r"M\d+", name))
    macros = read_lef(lef_path)
    layout = db.Layout()
    layout.read(gds_path)
    failures = []

    def report(item, problems):
        if problems:
            failures.append(item)
            print(f"FAIL {item}")
            for problem in problems[:10]:
                print(f"     {problem}")
            if len(problems) > 10:
                print(f"     and {len(problems) - 10} more")
        else:
            print(f"pass {item}")

    # MACRO AND TOP CELL
    tops = [cell.name for cell in layout.top_cells()]
    problems = []
    if len(macros) != 1:
        problems.append(f"{len(macros)} macros in the LEF")
    if len(tops) != 1:
        problems.append(f"top cells in the GDS: {' '.join(tops)}")
    report("macro", problems)
    if problems:
        return 1
    macro = next(iter(macros.values()))
    name = macro["name"]
    top = layout.top_cell()
    report("name", [] if name == top.name else [f"LEF macro {name}, GDS top cell {top.name}"])
    report("class", [] if macro["class"] == "BLOCK" else [f"CLASS {macro['class']}"])

    # SIZE
    problems = []
    if macro["size"] is None:
        problems.append("no SIZE")
    else:
        outline = db.DBox(0, 0, *macro["size"])
        extent = top.dbbox()
        if not outline.contains(extent.p1) or not outline.contains(extent.p2):
            problems.append(f"layout {extent} reaches outside SIZE {outline}")
    report("size", problems)

    def drawn(layer_name):
        index = layout.find_layer(*layers[layer_name])
        if index is None:
            return db.Region()
        region = db.Region(top.begin_shapes_rec(index))
        region.merge()
        return region

    metal = {layer_name: drawn(layer_name) for layer_name in metals}

    # PINS ON THEIR OWN NETS
    # Nets are traced through the metal and via stack and named by the GDS labels. The GDS
    # carries a DEF pin on the pin purpose alone, not as drawn metal, so a port shape must
    # touch drawn metal of the net that holds its own label, and of no other.
    netlist = db.LayoutToNetlist(db.RecursiveShapeIterator(layout, top, []))
    traced = {}
    for layer_name in metals:
        traced[layer_name] = netlist.make_layer(layout.layer(*layers[layer_name]), layer_name)
        netlist.connect(traced[layer_name])
    for lower, upper in zip(metals, metals[1:]):
        via_name = "V" + lower[1:]
        via = netlist.make_layer(layout.layer(*layers[via_name]), via_name)
        netlist.connect(via)
        netlist.connect(traced[lower], via)
        netlist.connect(via, traced[upper])
    netlist.extract_netlist()

    def net_at(layer_name, point):
        net = netlist.probe_net(traced[layer_name], point)
        return None if net is None else (net.circuit().name, net.cluster_id)

    labelled = {}
    for layer_name in metals:
        index = layout.find_layer(*layers[layer_name + ".LABEL"])
        if index is None:
            continue
        for shape in top.shapes(index).each():
            if shape.is_text():
                net = net_at(layer_name, shape.text_dpos)
                labelled.setdefault(net, set()).add(shape.text_string)
    problems = []
    if None in labelled:
        problems.append("labels on no metal: " + " ".join(sorted(labelled[None])))
    shapes = 0
    short = 0
    for pin_name, pin in sorted(macro["pins"].items()):
        if not pin["rects"]:
            problems.append(f"{pin_name}: no port shape")
        for layer_name, values in pin["rects"]:
            if layer_name not in metal:
                problems.append(f"{pin_name}: layer {layer_name} is no metal of the kit")
                continue
            shapes += 1
            port = db.Region(box(layout, values, macro["origin"]))
            if not (port - metal[layer_name]).is_empty():
                short += 1
            names = set()
            for piece in (port & metal[layer_name]).decompose_trapezoids_to_region().each():
                net = net_at(layer_name, piece.bbox().center().to_dtype(layout.dbu))
                names |= labelled.get(net, {"an unlabelled net"})
            if names != {pin_name}:
                found = ", ".join(sorted(names)) or "no metal"
                problems.append(f"{pin_name}: {layer_name} {values} lies on {found}")
    for names in labelled.values():
        for label_name in sorted(names - set(macro["pins"])):
            problems.append(f"{label_name}: labelled in the GDS, no LEF pin")
    report("pins", problems)
    if short:
        print(f"note: {short} of {shapes} port shapes reach past the drawn metal under them")

    # METAL UNDER PIN OR OBS
    for layer_name in metals:
        cover = db.Region([box(layout, values, macro["origin"]) for layer, values in macro["obs"]
                           if layer == layer_name])
        for pin in macro["pins"].values():
            for layer, values in pin["rects"]:
                if layer == layer_name:
                    cover.insert(box(layout, values, macro["origin"]))
        bare = metal[layer_name] - cover
        problems = [f"{layer_name} {polygon.bbox().to_dtype(layout.dbu)}" for polygon in bare.each_merged()]
        report(f"covered/{layer_name}", problems)

    print(f"abstract {'FAIL' if failures else 'PASS'} {name}")
    return 1 if failures else 0


if __name__ == "__main__":
    if len(sys.argv) != 4:
        sys.exit("usage: check_abstract.py LEF GDS LYT")
    sys.exit(main(*sys.argv[1:]))
