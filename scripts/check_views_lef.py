#!/usr/bin/env python3
"""Abstract LEF of demod_slice against the routed database's DEF, its netlist and the floorplan's pin plan.

Run from the project's root:
    scripts/check_views_lef.py build/views/demod_slice.lef build/views/demod_slice.v build/flow/8_final.def
"""
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_views_read import EDGE_NAMES, ViewError, netlist_ports, open_text, pin_plan  # noqa: E402

OBSTRUCTED_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
SUPPLY_LAYER = "M9"

misses = []


def report(ok, what, detail):
    print(f"{'ok  ' if ok else 'MISS'} {what}: {detail}")
    if not ok:
        misses.append(what)


def fail(message):
    print(f"check_views_lef: FAIL, {message}")
    sys.exit(1)


def read_lef(path):
    macro = {"pins": {}, "obstructions": {}}
    pin = None
    section = None
    layer = None
    with open_text(path) as handle:
        for line in handle:
            words = line.replace(";", " ; ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro["name"] = words[1]
            elif words[0] == "SIZE" and "name" in macro and pin is None:
                macro["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = {"name": words[1], "shapes": []}
                section = "pin"
            elif words[0] == "END" and pin is not None and len(words) > 1 and words[1] == pin["name"]:
                macro["pins"][pin["name"]] = pin
                pin = None
                section = None
            elif words[0] == "OBS":
                section = "obs"
            elif words[0] in ("DIRECTION", "USE") and pin is not None:
                pin[words[0].lower()] = words[1]
            elif words[0] == "LAYER" and section in ("pin", "obs"):
                layer = words[1]
            elif words[0] == "RECT" and section in ("pin", "obs"):
                box = tuple(float(value) for value in words[1:5])
                if section == "pin":
                    pin["shapes"].append((layer, box))
                else:
                    macro["obstructions"].setdefault(layer, []).append(box)
            elif words[0] == "END" and section == "obs" and len(words) == 1:
                section = None
    if "name" not in macro or "size" not in macro:
        raise ViewError(f"{path}: no MACRO with a SIZE")
    return macro


def read_def(path):
    """Die, signal pin shapes and SRAM boxes (um) of the routed database's DEF."""
    found = {"pins": {}, "srams": {}}
    units = None
    in_pins = in_components = False
    pin = None
    with open_text(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = float(words[3])
            elif words[0] == "DIEAREA":
                values = [float(value) / units for value in re.findall(r"-?\d+", line)]
                found["die"] = (values[2] - values[0], values[3] - values[1])
            elif words[0] == "COMPONENTS":
                in_components = True
            elif words[:2] == ["END", "COMPONENTS"]:
                in_components = False
            elif in_components and len(words) > 2 and words[2].startswith("fakeram"):
                role = re.search(r"(est_ram[01]|prof_ram[01])", words[1])
                location = re.search(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                if role and location:
                    found["srams"][role.group(1)] = float(location.group(1)) / units
            elif words[0] == "PINS":
                in_pins = True
            elif words[:2] == ["END", "PINS"]:
                break
            elif in_pins and words[0] == "-":
                pin = {"name": words[1].replace("\\", ""), "layers": [], "use": "SIGNAL"}
                found["pins"][pin["name"]] = pin
                if "USE" in words:
                    pin["use"] = words[words.index("USE") + 1]
            elif in_pins and pin is not None and "LAYER" in words:
                layer = words[words.index("LAYER") + 1]
                values = [float(value) / units for value in re.findall(r"-?\d+", line.split(layer, 1)[1])]
                pin["layers"].append((layer, tuple(values[:4])))
            elif in_pins and pin is not None and ("PLACED" in words or "FIXED" in words):
                values = re.search(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", line)
                if values.group(3) != "N":
                    raise ViewError(f"{path}: pin {pin['name']} has orientation {values.group(3)}")
                pin["origin"] = (float(values.group(1)) / units, float(values.group(2)) / units)
    if units is None or "die" not in found:
        raise ViewError(f"{path}: no UNITS or DIEAREA")
    if not found["pins"]:
        raise ViewError(f"{path}: no PINS")
    return found


def close(a, b):
    return abs(a - b) < 0.0015


def main():
    if len(sys.argv) != 4:
        fail("usage: check_views_lef.py LEF NETLIST DEF")
    lef_path, netlist_path, def_path = sys.argv[1:]
    for path in (lef_path, netlist_path, def_path):
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            fail(f"{path} is missing or empty")
    try:
        macro = read_lef(lef_path)
        module, ports = netlist_ports(netlist_path)
        layout = read_def(def_path)
        plan, horizontal, vertical = pin_plan()
    except (ViewError, ValueError, AttributeError, IndexError) as error:
        fail(str(error))
    width, height = macro["size"]

    # Outline
    report(macro["name"] == module, "macro name", f"{macro['name']} (netlist module {module})")
    report(close(width, layout["die"][0]) and close(height, layout["die"][1]), "size",
           f"{width:.2f} x {height:.2f} um (die {layout['die'][0]:.2f} x {layout['die'][1]:.2f} um)")

    # Signal pins against the netlist and the database
    signals = {name: pin for name, pin in macro["pins"].items() if pin.get("use") not in ("POWER", "GROUND")}
    missing = sorted(set(ports) - set(signals))
    extra = sorted(set(signals) - set(ports))
    report(not missing and not extra, "signal pins", f"{len(signals)} pins, {len(ports)} netlist ports; "
           f"missing {missing[:5]}, not in the netlist {extra[:5]}")
    directions = [name for name, pin in signals.items()
                  if name in ports and pin.get("direction", "").lower() != ports[name]]
    report(not directions, "pin directions", f"{len(directions)} differ from the netlist {directions[:5]}")
    moved = []
    for name, pin in signals.items():
        placed = layout["pins"].get(name)
        if placed is None or "origin" not in placed:
            moved.append(f"{name} not in the DEF")
            continue
        x, y = placed["origin"]
        expected = sorted((layer, (x + box[0], y + box[1], x + box[2], y + box[3])) for layer, box in placed["layers"])
        shapes = sorted(pin["shapes"])
        if len(expected) != len(shapes) or any(a[0] != b[0] or not all(close(p, q) for p, q in zip(a[1], b[1]))
                                               for a, b in zip(expected, shapes)):
            moved.append(f"{name} {shapes[:1]} (database {expected[:1]})")
    report(not moved, "pin shapes as in the database", f"{len(moved)} differ {moved[:3]}")

    # Edges and layers of the floorplan's plan
    def column(name):
        srams = layout["srams"]
        order = {"C2": ("est_ram1", "prof_ram0"), "C4": ("prof_ram1", None)}[name]
        if order[0] not in srams or (order[1] and order[1] not in srams) or SRAM_WIDTH is None:
            raise ViewError(f"SRAMs {sorted(srams)} do not bound column {name}")
        low = srams[order[0]] + SRAM_WIDTH
        high = srams[order[1]] if order[1] else width
        return low, high

    off_plan = []
    for name, pin in signals.items():
        for pattern, edge, column_name in plan:
            if re.match(pattern, name):
                break
        else:
            off_plan.append(f"{name} has no planned edge")
            continue
        side = EDGE_NAMES[edge]
        layers = vertical if side in ("north", "south") else horizontal
        if len(pin["shapes"]) != 1:
            off_plan.append(f"{name} has {len(pin['shapes'])} shapes")
            continue
        layer, (x1, y1, x2, y2) = pin["shapes"][0]
        touches = {"north": close(y2, height), "south": close(y1, 0), "east": close(x2, width), "west": close(x1, 0)}
        if not touches[side] or layer not in layers:
            off_plan.append(f"{name} on {layer} at ({x1:.2f}, {y1:.2f}), planned {side} on {'/'.join(layers)}")
            continue
        if column_name:
            try:
                low, high = column(column_name)
            except ViewError as error:
                fail(str(error))
            if not low <= (x1 + x2) / 2 <= high:
                off_plan.append(f"{name} at x {(x1 + x2) / 2:.2f}, planned in {column_name} ({low:.2f} to {high:.2f})")
    report(not off_plan, "planned edges and layers", f"{len(off_plan)} off plan {off_plan[:3]}")

    # Supply pins
    for net, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        pin = macro["pins"].get(net)
        layers = sorted({layer for layer, _ in pin["shapes"]}) if pin else []
        report(pin is not None and pin.get("use") == use and layers == [SUPPLY_LAYER] and len(pin["shapes"]) > 1,
               f"{net} pin", f"use {pin.get('use') if pin else None}, {len(pin['shapes']) if pin else 0} shapes "
               f"on {layers}")

    # Obstructions
    uncovered = []
    for layer in OBSTRUCTED_LAYERS:
        boxes = macro["obstructions"].get(layer, [])
        if not any(box[0] <= 0 and box[1] <= 0 and close(box[2], width) and close(box[3], height) for box in boxes):
            uncovered.append(layer)
    report(not uncovered, "obstructions", f"M1 to M7 over the whole block; not covered: {uncovered}; "
           f"layers obstructed {sorted(macro['obstructions'])}")

    print(f"check_views_lef: {len(misses)} misses" + (f": {', '.join(misses)}" if misses else ""))
    sys.exit(1 if misses else 0)


def sram_width():
    lef = os.path.join(os.environ.get("PLATFORM_DIR", os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7")),
                       "lef/fakeram7_256x256.lef")
    try:
        with open(lef) as handle:
            for line in handle:
                found = re.match(r"\s*SIZE\s+(\S+)\s+BY", line)
                if found:
                    return float(found.group(1))
    except OSError:
        fail(f"cannot read {lef}")
    fail(f"{lef} has no SIZE")


if __name__ == "__main__":
    SRAM_WIDTH = sram_width()
    main()
