#!/usr/bin/env python3
# LEF abstract against the GDS, the DEF and the pin plan

import argparse
import re
import sys

import klayout.db as kdb

DBU = 1000
SIGNAL_LAYERS = ("met1", "met2", "met3", "met4")
GDS_LAYERS = {"met1": 68, "met2": 69, "met3": 70, "met4": 71, "met5": 72}
PIN, LABEL, DRAWING = 16, 5, 20

# Pin plan: edge, layer, pin size and pitch, and the chip's met5 strap tracks
PLAN = {
    "west": {"layer": "met3", "size": (2.0, 0.3), "pitch": 2.72},
    "east": {"layer": "met3", "size": (2.0, 0.3), "pitch": 2.72},
    "north": {"layer": "met2", "size": (0.14, 2.0), "pitch": 2.76},
}
STRAP_WIDTH = 3.1
STRAP_PITCH = 90.0
STRAP_CENTERS = {"VPWR": 22.5, "VGND": 67.5}

# Positions that the integration notes state
STATED = {"core_clk": 945.54, "hit_valid": 946.90, "hit_ready": 944.18, "fab_clk": 2161.77}

failures = []


def log(message):
    print(message, flush=True)


def check(ok, message):
    log(f"{'PASS' if ok else 'FAIL'} {message}")
    if not ok:
        failures.append(message)


def units(value):
    return int(round(float(value) * DBU))


def bus_order(names, prefix, reverse=False):
    ports = sorted((name for name in names if name.startswith(prefix + "[")),
                   key=lambda name: int(re.search(r"\[(\d+)\]", name).group(1)))
    return ports[::-1] if reverse else ports


def read_lef(path):
    text = open(path).read()
    size = tuple(units(value) for value in re.search(r"SIZE (\S+) BY (\S+) ;", text).groups())
    pins = {}
    for match in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1$", text, re.M | re.S):
        name, body = match.groups()
        rects = []
        layer = None
        for line in body.splitlines():
            found = re.match(r"\s*LAYER (\S+) ;", line)
            if found:
                layer = found.group(1)
            found = re.match(r"\s*RECT\s+(\S+) (\S+) (\S+) (\S+) ;", line)
            if found:
                rects.append((layer, tuple(units(value) for value in found.groups())))
        use = re.search(r"USE (\w+) ;", body).group(1)
        pins[name] = {"use": use, "rects": rects}
    obstructions = {}
    obs = re.search(r"^  OBS\n(.*?)^  END$", text, re.M | re.S)
    layer = None
    for line in (obs.group(1).splitlines() if obs else []):
        found = re.match(r"\s*LAYER (\S+) ;", line)
        if found:
            layer = found.group(1)
            obstructions[layer] = []
        found = re.match(r"\s*RECT\s+(\S+) (\S+) (\S+) (\S+) ;", line)
        if found:
            obstructions[layer].append(tuple(units(value) for value in found.groups()))
    return size, pins, obstructions


def transform(box, x, y, orient):
    x0, y0, x1, y1 = box
    corners = [(x0, y0), (x1, y1)]
    turn = {"N": lambda a, b: (a, b), "S": lambda a, b: (-a, -b), "E": lambda a, b: (b, -a),
            "W": lambda a, b: (-b, a), "FN": lambda a, b: (-a, b), "FS": lambda a, b: (a, -b),
            "FE": lambda a, b: (b, a), "FW": lambda a, b: (-b, -a)}[orient]
    points = [turn(a, b) for a, b in corners]
    xs = [point[0] + x for point in points]
    ys = [point[1] + y for point in points]
    return (min(xs), min(ys), max(xs), max(ys))


def read_def(path):
    # Die area and pin shapes from the head of the DEF, up to the end of PINS
    die = None
    pins = {}
    name = None
    pending = []
    with open(path) as handle:
        inside = False
        for line in handle:
            if line.startswith("DIEAREA"):
                values = [int(value) for value in re.findall(r"-?\d+", line)]
                die = (values[0], values[1], values[2], values[3])
            if line.startswith("PINS"):
                inside = True
                continue
            if line.startswith("END PINS"):
                break
            if not inside:
                continue
            found = re.match(r"\s*- (\S+) ", line)
            if found:
                name = found.group(1)
                pins.setdefault(name, [])
                pending = []
            found = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
            if found:
                pending.append((found.group(1), tuple(int(value) for value in found.groups()[1:])))
            found = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)", line)
            if found:
                x, y, orient = int(found.group(1)), int(found.group(2)), found.group(3)
                pins[name] += [(layer, transform(box, x, y, orient)) for layer, box in pending]
                pending = []
    return die, pins


def read_gds(path):
    layout = kdb.Layout()
    layout.read(path)
    top = layout.top_cell()
    boundary = layout.find_layer(235, 4)
    outline = top.bbox_per_layer(boundary) if boundary is not None else None
    shapes = {}
    labels = []
    drawn = {}
    for layer, number in GDS_LAYERS.items():
        index = layout.find_layer(number, PIN)
        if index is not None:
            for shape in top.shapes(index).each():
                box = shape.bbox()
                shapes.setdefault(layer, []).append((box.left, box.bottom, box.right, box.top))
        index = layout.find_layer(number, LABEL)
        if index is not None:
            for shape in top.shapes(index).each():
                if shape.is_text():
                    labels.append((layer, shape.text.string, shape.text.x, shape.text.y))
        index = layout.find_layer(number, DRAWING)
        if index is not None:
            boxes = []
            iterator = top.begin_shapes_rec(index)
            while not iterator.at_end():
                box = iterator.shape().bbox().transformed(iterator.trans())
                boxes.append((box.left, box.bottom, box.right, box.top))
                iterator.next()
            drawn[layer] = boxes
    return outline, shapes, labels, drawn


def contains(box, x, y):
    return box[0] <= x <= box[2] and box[1] <= y <= box[3]


def inside(inner, outer):
    return outer[0] <= inner[0] and outer[1] <= inner[1] and inner[2] <= outer[2] and inner[3] <= outer[3]


def edge_of(box, size):
    width, height = size
    if box[0] == 0:
        return "west"
    if box[2] == width:
        return "east"
    if box[3] == height:
        return "north"
    if box[1] == 0:
        return "south"
    return "inside"


def main():
    parser = argparse.ArgumentParser(description="Check the LEF abstract against the GDS, the DEF and the pin plan.")
    parser.add_argument("--results", required=True, help="folder of 6_final.lef, .def and .gds")
    args = parser.parse_args()
    base = f"{args.results}/6_final"

    log(f"abstract: reading {base}.lef")
    size, lef_pins, obstructions = read_lef(f"{base}.lef")
    log(f"abstract: reading the pins of {base}.def")
    die, def_pins = read_def(f"{base}.def")
    log(f"abstract: reading {base}.gds")
    outline, gds_shapes, gds_labels, gds_drawn = read_gds(f"{base}.gds")

    # Check the outline
    check(die == (0, 0) + size, f"LEF size {size[0] / DBU} x {size[1] / DBU} um equals the DEF die area")
    check(outline is not None and (outline.left, outline.bottom, outline.right, outline.top) == (0, 0) + size,
          f"GDS boundary {outline} equals the LEF size")

    # Compare the pins with the DEF, shape for shape
    signals = {name: pin for name, pin in lef_pins.items() if pin["use"] == "SIGNAL"}
    supplies = {name: pin for name, pin in lef_pins.items() if pin["use"] in ("POWER", "GROUND")}
    check(sorted(lef_pins) == sorted(def_pins), f"{len(lef_pins)} LEF pins, {len(def_pins)} DEF pins, same names")
    differ = [name for name in lef_pins if sorted(lef_pins[name]["rects"]) != sorted(def_pins.get(name, []))]
    check(not differ, f"every LEF pin shape equals the DEF's ({len(differ)} differ: {differ[:5]})")

    # Compare the signal pins with the GDS labels and pin shapes
    gds_pins = {}
    for layer, text, x, y in gds_labels:
        for box in gds_shapes.get(layer, []):
            if contains(box, x, y):
                gds_pins.setdefault(text, set()).add((layer, box))
    differ = [name for name, pin in signals.items() if set(pin["rects"]) != gds_pins.get(name, set())]
    check(not differ, f"{len(signals)} signal pins: LEF layer and rectangle equal the GDS pin shape under "
                      f"each label ({len(differ)} differ: {differ[:5]})")
    gds_signal_count = sum(len(gds_shapes.get(layer, [])) for layer in ("met2", "met3"))
    check(gds_signal_count == len(signals), f"GDS has {gds_signal_count} pin shapes on met2 and met3 "
                                            f"for {len(signals)} LEF signal pins")

    # Compare the supply pins with the GDS, layer by layer
    for layer in ("met4", "met5"):
        lef_boxes = sorted(box for pin in supplies.values() for shape_layer, box in pin["rects"] if shape_layer == layer)
        gds_boxes = sorted(gds_shapes.get(layer, []))
        check(lef_boxes == gds_boxes, f"{len(lef_boxes)} LEF supply shapes on {layer} equal the GDS's {len(gds_boxes)}")
    for layer, text, x, y in gds_labels:
        if text in supplies:
            hit = any(contains(box, x, y) for shape_layer, box in supplies[text]["rects"] if shape_layer == layer)
            check(hit, f"GDS label {text} on {layer} lies on a LEF shape of {text}")

    # Keep met5 to the chip's strap tracks, with nothing else of the block on it
    for name, pin in supplies.items():
        boxes = [box for layer, box in pin["rects"] if layer == "met5"]
        off = [box for box in boxes
               if box[3] - box[1] != units(STRAP_WIDTH)
               or ((box[1] + box[3]) / 2 / DBU - STRAP_CENTERS[name]) % STRAP_PITCH > 1e-6]
        check(boxes and not off, f"{name}: {len(boxes)} met5 segments, each {STRAP_WIDTH} um wide on "
                                 f"y = {STRAP_CENTERS[name]} + {STRAP_PITCH:g} k ({len(off)} off track)")
    segments = [box for pin in supplies.values() for layer, box in pin["rects"] if layer == "met5"]
    stray = [box for box in gds_drawn.get("met5", []) if not any(inside(box, segment) for segment in segments)]
    check(not stray, f"{len(gds_drawn.get('met5', []))} met5 shapes in the GDS hierarchy, all inside the "
                     f"supply segments ({len(stray)} outside, first {stray[:2]})")

    # Check the obstructions of every signal layer, and none on met5
    log(f"abstract: obstructed layers {', '.join(obstructions) or 'none'}")
    check("met5" not in obstructions, "met5 carries no obstruction, so the chip's straps keep their tracks")
    for layer in SIGNAL_LAYERS:
        boxes = obstructions.get(layer, [])
        drawn = gds_drawn.get(layer, [])
        if not boxes or not drawn:
            check(False, f"{layer}: {len(boxes)} obstructions and {len(drawn)} GDS shapes")
            continue
        cover = (min(box[0] for box in boxes), min(box[1] for box in boxes),
                 max(box[2] for box in boxes), max(box[3] for box in boxes))
        extent = (min(box[0] for box in drawn), min(box[1] for box in drawn),
                  max(box[2] for box in drawn), max(box[3] for box in drawn))
        pins_on_layer = [box for pin in lef_pins.values() for shape_layer, box in pin["rects"] if shape_layer == layer]
        outside = [box for box in drawn if not inside(box, cover) and not any(inside(box, pin) for pin in pins_on_layer)]
        check(len(boxes) == 1 and not outside,
              f"{layer}: obstruction {[value / DBU for value in cover]} covers the GDS extent "
              f"{[value / DBU for value in extent]} ({len(outside)} shapes outside it and the pins)")

    # Check each edge against the pin plan
    names = list(signals)
    plan_order = {
        "west": ([name for name in reversed(bus_order(names, "scan_in"))] + ["scan_mode", "scan_en", "core_rst_n"]
                 + ["core_clk"] + ["smp_valid"] + bus_order(names, "smp_channel") + bus_order(names, "smp_data")),
        "east": (bus_order(names, "hit_data", True)[:32] + ["hit_valid", "hit_ready"]
                 + bus_order(names, "hit_data", True)[32:] + bus_order(names, "scan_out", True)),
        "north": (bus_order(names, "ahb_hrdata", True) + ["ahb_hresp", "ahb_hreadyout", "fab_clk", "fab_rst_n",
                  "ahb_hsel", "ahb_hready"] + bus_order(names, "ahb_htrans") + ["ahb_hwrite"]
                  + bus_order(names, "ahb_hsize") + bus_order(names, "ahb_haddr") + bus_order(names, "ahb_hwdata")),
    }
    position = {}
    for edge, order in plan_order.items():
        rule = PLAN[edge]
        wrong = []
        for name in order:
            rects = signals.get(name, {}).get("rects", [])
            if len(rects) != 1:
                wrong.append(f"{name} has {len(rects)} shapes")
                continue
            layer, box = rects[0]
            width, height = (box[2] - box[0]) / DBU, (box[3] - box[1]) / DBU
            if edge_of(box, size) != edge or layer != rule["layer"] or (width, height) != rule["size"]:
                wrong.append(f"{name} on {edge_of(box, size)} {layer} {width} x {height}")
            position[name] = (box[1] + box[3]) / 2 / DBU if edge != "north" else (box[0] + box[2]) / 2 / DBU
        check(not wrong, f"{edge}: {len(order)} pins on {rule['layer']}, {rule['size'][0]} x {rule['size'][1]} um, "
                         f"on the {edge} edge ({wrong[:3]})")
        steps = [round(position[order[index]] - position[order[index + 1]], 3) for index in range(len(order) - 1)
                 if order[index] in position and order[index + 1] in position]
        if edge == "north":
            steps = [-step for step in steps]
        expected = [rule["pitch"]] * len(steps)
        if edge == "west":
            clock = order.index("core_clk")
            expected[clock - 1] = expected[clock] = 2 * rule["pitch"]
        bad = [index for index, (step, want) in enumerate(zip(steps, expected)) if abs(step - want) > 1e-6]
        check(not bad, f"{edge}: pins in the planned order, {rule['pitch']} um apart"
                       f"{', two pitches around core_clk' if edge == 'west' else ''} ({len(bad)} steps off)")
    extra = sorted(set(signals) - {name for order in plan_order.values() for name in order})
    check(not extra, f"no signal pin outside the plan ({extra[:5]})")
    for name, value in STATED.items():
        check(abs(position.get(name, -1) - value) < 1e-6, f"{name} at {position.get(name)} um, stated {value} um")

    log(f"abstract: {'FAIL, ' + str(len(failures)) + ' items' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
