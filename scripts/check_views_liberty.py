#!/usr/bin/env python3
"""Liberty model of demod_slice at one corner: ports, arcs by clock, corner, and reading in OpenSTA and Yosys.

Run from the project's root with the flow's environment (make check-views-liberty):
    scripts/check_views_liberty.py build/views/demod_slice_slow.lib slow build/views [WORK]
"""
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_views_read import ViewError, liberty_pins, netlist_ports, read_liberty, sdc_budgets, sdc_commands  # noqa: E402
from check_views_timing import write_wrapper  # noqa: E402

KIT_CORNER = {"slow": "SS", "fast": "FF"}
# Pins that write_timing_model adds beside the netlist's ports
SUPPLY_PINS = {"VDD", "VSS"}

misses = []


def report(ok, what, detail):
    print(f"{'ok  ' if ok else 'MISS'} {what}: {detail}")
    if not ok:
        misses.append(what)


def fail(message):
    print(f"check_views_liberty: FAIL, {message}")
    sys.exit(1)


def run(command, what, work):
    log = os.path.join(work, f"{what}.log")
    try:
        with open(log, "w") as handle:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=600)
    except (OSError, subprocess.TimeoutExpired) as error:
        fail(f"{what}: {error}")
    text = open(log).read()
    return result.returncode, text


def main():
    if len(sys.argv) not in (4, 5):
        fail("usage: check_views_liberty.py LIB slow|fast VIEWS_DIR [WORK]")
    lib_path, corner, views = sys.argv[1:4]
    work = sys.argv[4] if len(sys.argv) == 5 else os.path.join(views, "checks")
    os.makedirs(work, exist_ok=True)
    if corner not in KIT_CORNER:
        fail(f"unknown corner {corner}")
    netlist = os.path.join(views, "demod_slice.v")
    sdc = os.path.join(views, "demod_slice_func.sdc")
    for path in (lib_path, netlist, sdc):
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            fail(f"{path} is missing or empty")
    kit_dir = os.path.join(os.environ.get("PLATFORM_DIR", os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7")),
                           "lib/NLDM")
    kit_lib = os.path.join(kit_dir, f"asap7sc7p5t_SEQ_LVT_{KIT_CORNER[corner]}_nldm_220123.lib")
    try:
        library = read_liberty(lib_path)
        kit = read_liberty(kit_lib, header_only=True)
        module, ports = netlist_ports(netlist)
        budgets = sdc_budgets(sdc)
        hold_free = set()
        for line in sdc_commands(sdc):
            found = re.match(r"set_false_path -hold -from \[get_ports \{([^}]*)\}\]$", " ".join(line.split()))
            if found:
                hold_free.update(found.group(1).split())
    except ViewError as error:
        fail(str(error))

    # Library and corner
    cells = library.find("cell")
    report(len(cells) == 1 and cells[0].args == [module], "cell", f"{[cell.args for cell in cells]} (netlist {module})")
    if len(cells) != 1:
        fail("no single cell to check")
    cell = cells[0]
    report(library.args == [f"demod_slice_{corner}"], "library name", library.args)
    conditions = {group.args[0]: group.attributes for group in kit.find("operating_conditions")}
    default = conditions.get(kit.get("default_operating_conditions"), {})
    for name, kit_name in (("nom_voltage", "voltage"), ("nom_temperature", "temperature"), ("nom_process", "process")):
        model_value = library.get(name)
        kit_value = kit.get(name)
        same = model_value is not None and kit_value is not None and float(model_value) == float(kit_value) \
            and (kit_name not in default or float(default[kit_name]) == float(model_value))
        report(same, name, f"{model_value} (kit {KIT_CORNER[corner]}: {kit_value}, "
               f"operating conditions {kit.get('default_operating_conditions')} {default.get(kit_name)})")

    # Ports
    pins = liberty_pins(cell)
    missing = sorted(set(ports) - set(pins))
    extra = sorted(set(pins) - set(ports) - SUPPLY_PINS)
    report(not missing and not extra, "ports", f"{len(ports)} netlist ports; missing {missing[:5]}, extra {extra[:5]}")
    wrong = [name for name in ports if name in pins and pins[name].get("direction") != ports[name]]
    report(not wrong, "directions", f"{len(wrong)} differ {wrong[:5]}")
    supplies = [name for name in SUPPLY_PINS if name in pins and pins[name].find("timing")]
    report(not supplies, "supply pins", f"{sorted(SUPPLY_PINS & set(pins))} present without arcs (as input pins, "
           f"not pg_pin); with arcs: {supplies}")

    # Arcs by clock
    clock_ports = {port: clock for clock, entry in budgets["clocks"].items() for port in entry["ports"]}
    arc_misses = []
    counts = {}
    for name, direction in ports.items():
        pin = pins.get(name)
        if pin is None:
            continue
        arcs = {(timing.get("timing_type"), timing.get("related_pin")) for timing in pin.find("timing")}
        if name in clock_ports:
            expected = {("min_clock_tree_path", None), ("max_clock_tree_path", None)}
            if pin.get("clock") != "true":
                arc_misses.append(f"{name} is no clock")
        elif name in budgets["constants"]:
            expected = set()
        elif direction == "input":
            clock = budgets["inputs"][name]["clock"] if name in budgets["inputs"] else "clk"
            expected = {("setup_rising", clock)} | (set() if name in hold_free else {("hold_rising", clock)})
        else:
            if name not in budgets["outputs"]:
                arc_misses.append(f"{name} has no output delay in the SDC")
                continue
            expected = {("rising_edge", budgets["outputs"][name]["clock"])}
        if arcs != expected:
            arc_misses.append(f"{name}: {sorted(arcs, key=str)}, expected {sorted(expected, key=str)}")
        for kind, clock in arcs:
            counts[(kind, clock)] = counts.get((kind, clock), 0) + 1
    report(not arc_misses, "arcs", f"{len(arc_misses)} ports off {arc_misses[:4]}; "
           + ", ".join(f"{kind} {clock or ''} {count}" for (kind, clock), count in sorted(counts.items(), key=str)))

    # Readers
    wrapper = os.path.join(work, f"liberty_{corner}_wrapper.v")
    write_wrapper(wrapper, module, ports)
    script = os.path.join(work, f"liberty_{corner}.tcl")
    with open(script, "w") as handle:
        handle.write(f"read_liberty {lib_path}\nread_verilog {wrapper}\nlink_design {module}_wrapper\n"
                     f"puts \"pins [llength [get_pins u_block/*]]\"\n")
    code, text = run(["sta", "-no_splash", "-exit", script], f"liberty_{corner}_sta", work)
    found = re.search(r"^pins (\d+)$", text, re.M)
    problems = [line for line in text.splitlines() if re.search(r"error|warning", line, re.I)]
    expected_pins = len(ports) + len(SUPPLY_PINS & set(pins))
    report(code == 0 and found and int(found.group(1)) == expected_pins and not problems, "OpenSTA",
           f"exit {code}, {found.group(1) if found else 'no'} pins linked of {expected_pins}, {problems[:2]}")
    code, text = run(["yosys", "-q", "-p", f"read_liberty -lib {lib_path}; read_verilog {wrapper}; "
                      f"hierarchy -check -top {module}_wrapper"], f"liberty_{corner}_yosys", work)
    problems = [line for line in text.splitlines() if re.search(r"error", line, re.I)]
    report(code == 0 and not problems, "Yosys", f"exit {code}, {problems[:2]}")

    print(f"check_views_liberty: {corner}, {len(misses)} misses" + (f": {', '.join(misses)}" if misses else ""))
    sys.exit(1 if misses else 0)


if __name__ == "__main__":
    main()
