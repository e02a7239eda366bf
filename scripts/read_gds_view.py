#!/usr/bin/env python3
"""Read the hand-off GDS back and compare it with the LEF abstract and the layout's DEF."""
import argparse
import glob
import os
import re
import sys
from collections import defaultdict

import klayout.db as db


def layer_map(lyt_file):
    """GDS layer and datatype of each LEF/DEF layer name, from the kit's KLayout technology."""
    text = open(lyt_file).read()
    block = re.search(r"<lefdef>.*?<layer-map>layer_map\((.*?)\)</layer-map>", text, re.S)
    if not block:
        sys.exit(f"read_gds_view: no LEF/DEF layer map in {lyt_file}")
    return {name: (int(number), int(datatype))
            for name, number, datatype in re.findall(r"'(\S+) : (\d+)/(\d+)'", block.group(1))}


def abstract_pins(lef_file):
    """Pin rectangles of the abstract, in um, by pin name, and the lines that were not understood."""
    pins = defaultdict(list)
    problems = []
    pin = None
    layer = None
    for number, line in enumerate(open(lef_file), 1):
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "PIN":
            pin = words[1]
        elif words[0] == "OBS":
            pin = None
        elif pin and words[0] == "END" and words[1:] == [pin]:
            pin = None
        elif pin and words[0] == "LAYER":
            layer = words[1]
        elif pin and words[0] == "RECT":
            pins[pin].append((layer, *(float(value) for value in words[1:5])))
        elif pin and words[0] in ("POLYGON", "VIA", "PATH"):
            problems.append(f"{lef_file} line {number}: {words[0]} in pin {pin}")
    return pins, problems


def tech_layers_and_vias(tech_lef):
    """Layer names and types of the technology LEF and the layers of each of its fixed vias."""
    layers = {}
    vias = {}
    layer = None
    via = None
    for line in open(tech_lef):
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "LAYER" and via is None and len(words) == 2 and line.startswith("LAYER"):
            layer = words[1]
            layers[layer] = None
        elif layer and words[0] == "TYPE" and layers[layer] is None:
            layers[layer] = words[1]
        elif layer and words[0] == "END" and words[1:] == [layer]:
            layer = None
        elif words[0] == "VIA" and line.startswith("VIA "):
            via = words[1]
            vias[via] = set()
        elif via and words[0] == "LAYER":
            vias[via].add(words[1])
        elif via and words[0] == "END" and words[1:] == [via]:
            via = None
    return layers, vias


def def_usage(def_file, layers, tech_vias):
    """Layers of the DEF's wiring, the vias it places, the masters of its components and whether it has an
    outline, with the words that were not understood."""
    wire_layers = set()
    used_vias = set()
    masters = set()
    vias = dict(tech_vias)
    problems = []
    has_outline = False
    section = None
    via = None
    previous = ""
    expect = None
    skip_after_point = {"(", ")", "RECT", "NEW", "+", ";", "-", "MASK", "VIRTUAL"}
    for line in open(def_file):
        words = line.split()
        if not words:
            continue
        if section is None:
            if words[0] == "DIEAREA":
                has_outline = True
            if words[0] in ("VIAS", "COMPONENTS", "NETS", "SPECIALNETS"):
                section = words[0]
                previous = ""
            continue
        if words[0] == "END" and words[1:] == [section]:
            section = None
            continue
        if section == "VIAS":
            if words[0] == "-":
                via = words[1]
                vias[via] = set()
            for index, word in enumerate(words):
                if word == "LAYERS":
                    vias[via].update(words[index + 1:index + 4])
                elif word in ("RECT", "POLYGON"):
                    vias[via].add(words[index + 1])
        elif section == "COMPONENTS":
            if words[0] == "-":
                masters.add(words[2])
        else:
            for word in words:
                if expect == "layer":
                    if word not in layers:
                        problems.append(f"{def_file}: layer {word} of {section} is not in the technology LEF")
                    wire_layers.add(word)
                    expect = None
                elif expect == "shield net":
                    expect = "layer"
                elif expect == "shape layer":
                    if word != "(":
                        if word not in layers:
                            problems.append(f"{def_file}: layer {word} of {section} is not in the technology LEF")
                        wire_layers.add(word)
                    expect = None
                elif expect == "via":
                    used_vias.add(word)
                    expect = None
                elif word in ("ROUTED", "NEW", "FIXED", "COVER"):
                    expect = "layer"
                elif word == "SHIELD":
                    expect = "shield net"
                elif word in ("RECT", "POLYGON"):
                    expect = "shape layer"
                elif word == "VIA" and previous == "+":
                    expect = "via"
                elif previous == ")" and word not in skip_after_point:
                    used_vias.add(word)
                previous = word
    via_layers = set()
    for name in sorted(used_vias):
        if name not in vias:
            problems.append(f"{def_file}: via {name} is defined neither in the DEF nor in the technology LEF")
            continue
        via_layers.update(vias[name])
    return wire_layers, via_layers, used_vias, masters, has_outline, problems


def kit_cell_layers(gds_files):
    """Layers of each cell of the kit's GDS libraries, with the cells below it."""
    found = {}
    for gds_file in gds_files:
        kit = db.Layout()
        kit.read(gds_file)
        for cell in kit.each_cell():
            found[cell.name] = {(kit.get_info(index).layer, kit.get_info(index).datatype)
                                for index in kit.layer_indexes() if not cell.bbox_per_layer(index).empty()}
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("lef")
    parser.add_argument("report")
    parser.add_argument("--def", dest="def_file", required=True, help="the layout's DEF, from which the GDS was built")
    parser.add_argument("--top", default="fersmite_vp")
    args = parser.parse_args()
    platform = os.environ["PLATFORM_DIR"]

    lines = []
    failures = 0

    def note(text):
        lines.append(text)
        print(text)

    def verdict(ok, text):
        nonlocal failures
        note(f"readback {'PASS' if ok else 'FAIL'} {text}")
        failures += not ok

    layout = db.Layout()
    layout.read(args.gds)
    tops = [cell.name for cell in layout.top_cells()]
    verdict(tops == [args.top], f"top cells of {args.gds}: {', '.join(tops)}")
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", open(args.lef).read(), re.M)
    verdict(size is not None, f"outline in {args.lef}")
    if tops != [args.top] or not size:
        finish(args.report, lines, 1)
    top = layout.top_cells()[0]
    box = top.dbbox()
    width, height = float(size.group(1)), float(size.group(2))
    same = abs(box.left) < 1e-3 and abs(box.bottom) < 1e-3 \
        and abs(box.width() - width) < 1e-3 and abs(box.height() - height) < 1e-3
    verdict(same, f"GDS outline {box.width():.3f} x {box.height():.3f} um from ({box.left:.3f}, {box.bottom:.3f}), "
                  f"abstract {width:.3f} x {height:.3f} um")
    verdict(layout.cells() > 1, f"{layout.cells()} cells in the GDS")

    names = layer_map(os.path.join(platform, "KLayout", "asap7.lyt"))
    layer_names = {}
    for name, number in sorted(names.items(), key=lambda item: len(item[0]), reverse=True):
        layer_names[number] = name

    def layer_text(number):
        name = layer_names.get(number)
        return f"{name} {number[0]}/{number[1]}" if name else f"{number[0]}/{number[1]}"

    # pin labels
    pins, problems = abstract_pins(args.lef)
    verdict(not problems, f"{len(problems)} pin shapes of {args.lef} not understood {problems[:3]}")
    labels = []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        for shape in top.shapes(index).each(db.Shapes.STexts):
            text = shape.dtext
            labels.append((text.string, (info.layer, info.datatype), text.x, text.y))
    tolerance = layout.dbu / 2
    labelled = set()
    stray = []
    for name, number, x, y in labels:
        on_pin = [rect for rect in pins.get(name, ())
                  if names.get(f"{rect[0]}.LABEL") == number
                  and rect[1] - tolerance <= x <= rect[3] + tolerance and rect[2] - tolerance <= y <= rect[4] + tolerance]
        if on_pin:
            labelled.add(name)
        else:
            stray.append(f"{name} on {layer_text(number)} at ({x:.3f}, {y:.3f})")
    unlabelled = sorted(set(pins) - labelled)
    for name in unlabelled:
        lines.append(f"  no label on a pin shape: {name}, pin shapes "
                     + ", ".join(f"{rect[0]} ({rect[1]}, {rect[2]}) ({rect[3]}, {rect[4]})" for rect in pins[name][:3]))
    for text in stray:
        lines.append(f"  label off its pin: {text}")
    verdict(len(pins) > 0, f"{len(pins)} pins in {args.lef}, {len(labels)} labels in the top cell of the GDS")
    verdict(not unlabelled, f"{len(unlabelled)} of {len(pins)} pins without a label on one of their shapes "
                            f"{' '.join(unlabelled[:4])}")
    verdict(not stray, f"{len(stray)} of {len(labels)} labels not on a shape of their pin on the pin's label layer"
                       + (f": {'; '.join(stray[:4])}" if stray else ""))

    # layers
    # The DEF's wires, the pins and the outline are drawn in the top cell itself, so their layers must carry shapes
    # there. Vias and cells are placed as instances, so their layers only need shapes somewhere below the top.
    tech_layers, tech_vias = tech_layers_and_vias(os.path.join(platform, "lef", "asap7_tech_1x_201209.lef"))
    wire_layers, via_layers, used_vias, masters, has_outline, problems = def_usage(args.def_file, tech_layers,
                                                                                    tech_vias)
    verdict(not problems, f"{len(problems)} words of {args.def_file} not understood {problems[:3]}")
    kit_files = sorted(glob.glob(os.path.join(platform, "gds", "*.gds")))
    kit_layers = kit_cell_layers(kit_files)

    unmapped = set()

    def mapped(name):
        if name not in names:
            unmapped.add(name)
            return None
        return names[name]

    in_top = defaultdict(set)
    below = defaultdict(set)
    for name in wire_layers:
        in_top[mapped(name)].add(f"wires on {name}")
    pin_layers = {rect[0] for rects in pins.values() for rect in rects}
    for name in pin_layers:
        in_top[mapped(f"{name}.PIN")].add(f"pins on {name}")
        in_top[mapped(f"{name}.LABEL")].add(f"pin labels on {name}")
    if has_outline:
        in_top[mapped("DIEAREA")].add("outline")
    for name in via_layers:
        below[mapped(name)].add(f"vias on {name}")
    cut_layers = sorted(name for name in via_layers if tech_layers.get(name) == "CUT")
    abstract_only = sorted(master for master in masters if master not in kit_layers)
    for master in masters:
        for number in kit_layers.get(master, {mapped("DIEAREA")}):
            below[number].add("cells")
    in_top.pop(None, None)
    below.pop(None, None)
    verdict(not unmapped, f"{len(unmapped)} layers without a GDS number in the kit's layer map {sorted(unmapped)}")

    top_layers = set()
    all_layers = set()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        number = (info.layer, info.datatype)
        if not top.shapes(index).is_empty():
            top_layers.add(number)
        if not top.bbox_per_layer(index).empty():
            all_layers.add(number)
    reference = set(in_top) | set(below)
    missing_top = sorted(number for number in in_top if number not in top_layers)
    missing = sorted(number for number in below if number not in all_layers and number not in in_top)
    extra = sorted(all_layers - reference)
    note(f"reference layers: {len(in_top)} in the top cell, for the DEF's wires on {len(wire_layers)} layers, the "
         f"pins on {len(pin_layers)} layers and the outline, and {len(reference - set(in_top))} more below it, for "
         f"the DEF's {len(used_vias)} vias with cuts on {' '.join(cut_layers)}, and the kit's layouts of "
         f"{len(masters) - len(abstract_only)} masters ({len(kit_files)} kit GDS files); "
         f"{len(abstract_only)} masters have no kit layout and carry their outline only: {' '.join(abstract_only)}")
    for number in sorted(reference):
        where = "top" if number in in_top else "below"
        found = "found" if number in (top_layers if number in in_top else all_layers) else "MISSING"
        sources = in_top.get(number, set()) | below.get(number, set())
        note(f"  {layer_text(number):16} {where:6} {found:8} {', '.join(sorted(sources))}")
    verdict(not missing_top, f"layers in the top cell: {len(in_top)} of the reference, {len(missing_top)} without a "
                             f"shape there" + (f": {', '.join(layer_text(number) for number in missing_top)}"
                                               if missing_top else ""))
    verdict(not missing, f"layers below the top cell: {len(reference) - len(in_top)} of the reference, "
                         f"{len(missing)} without a shape" + (f": {', '.join(layer_text(number) for number in missing)}"
                                                              if missing else ""))
    verdict(not extra, f"{len(all_layers)} layers in the GDS, {len(extra)} that the reference does not call for"
                       + (f": {', '.join(layer_text(number) for number in extra)}" if extra else ""))

    finish(args.report, lines, failures)


def finish(report, lines, failures):
    with open(report, "w") as out:
        out.write("\n".join(lines) + "\n")
    sys.exit(1 if failures else 0)


main()
