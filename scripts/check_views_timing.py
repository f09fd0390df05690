#!/usr/bin/env python3
"""Port timing of the Liberty models against the routed block's flat timing, one corner a session.

Run from the project's root with the flow's environment (make check-views-timing):
    scripts/check_views_timing.py --views build/views --work build/views/checks [--corner slow] [--model LIB]
"""
import argparse
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_views_read import ViewError, netlist_ports, sdc_budgets  # noqa: E402

UNCONSTRAINED = 1e20
TOLERANCE = 5.0

# Known differences between the model and flat timing, each with its reason
# and the most (ps) by which the model may read better than flat timing at
# each corner. The bounds are the ninth pass's worst differences with about
# 5 ps added. A model that reads worse than flat timing by more than the
# tolerance is a miss, whatever the rule.
EXPLAINED = [
    ("input check", lambda port, field: port["direction"] == "input" and field in ("setup", "hold"),
     {"slow": 45, "fast": 30},
     "write_timing_model writes the checks without the SDC's derates, and a check arc takes no derate at the top, "
     "so an input's setup and hold read better by the 5% OCV on the block's own clock and data paths"),
    ("output early", lambda port, field: port["direction"] == "output" and field in ("hold", "earliest"),
     {"slow": 35, "fast": 25},
     "the model has one clock-to-output table an output, from the latest path; the early derate on it "
     "does not reach the earliest path, so hold at an output reads better"),
    ("output late", lambda port, field: port["direction"] == "output" and field in ("setup", "latest"),
     {"slow": 15, "fast": 10},
     "the model's arcs start from an ideal edge at the clock pin, while the SDC's BUFx2 on clk gives the flat "
     "clock root a slew of 70 to 90 ps at SS"),
    ("rst_n", lambda port, field: port["name"] == "rst_n" and field == "setup",
     {"slow": 500, "fast": 300},
     "the SDC bounds rst_n to 1000 ps without clock latency, which a Liberty check arc cannot hold, so the "
     "model's arc counts the clock latency that the exception ignores"),
]


def fail(message):
    print(f"check_views_timing: FAIL, {message}")
    sys.exit(1)


def group_of(name):
    return re.match(r"dil_rd|dil_wr|[a-z]+", name).group(0)


def run_side(side, corner, work, extra, threads):
    out = os.path.join(work, f"{side}_{corner}.tsv")
    log = os.path.join(work, f"{side}_{corner}.log")
    if os.path.exists(out):
        os.remove(out)
    environment = dict(os.environ, CHECK_SIDE=side, CHECK_CORNER=corner, CHECK_OUT=out, **extra)
    command = ["openroad", "-no_init", "-no_splash", "-threads", str(threads), "-exit", "scripts/check_views_timing.tcl"]
    try:
        with open(log, "w") as handle:
            result = subprocess.run(command, env=environment, stdout=handle, stderr=subprocess.STDOUT, timeout=3600)
    except (OSError, subprocess.TimeoutExpired) as error:
        fail(f"{side} side at {corner}: {error}")
    if result.returncode != 0 or not os.path.exists(out):
        tail = open(log).read().splitlines()[-10:]
        fail(f"{side} side at {corner} stopped (log {log}):\n" + "\n".join(tail))
    return read_side(out)


def read_side(path):
    references = {}
    ports = {}
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "reference" and len(fields) == 4:
                references[(fields[1], fields[2])] = float(fields[3])
            elif fields[0] == "port" and len(fields) == 7:
                values = [float(value) if value not in ("", "INF", "-INF") else None for value in fields[3:]]
                values = [None if value is not None and abs(value) > UNCONSTRAINED else value for value in values]
                ports[fields[1]] = dict(zip(("direction", "setup", "hold", "latest", "earliest"), [fields[2]] + values))
            else:
                fail(f"{path}: unparsed line '{line.strip()}'")
    if not ports:
        fail(f"{path}: no ports")
    return references, ports


# Wrapper
def write_wrapper(path, module, ports):
    buses = {}
    for name, direction in ports.items():
        base, _, index = name.partition("[")
        entry = buses.setdefault(base, [direction, []])
        if index:
            entry[1].append(int(index[:-1]))
    lines = [f"module {module}_wrapper ({', '.join(buses)});"]
    for base, (direction, indices) in buses.items():
        width = f"[{max(indices)}:{min(indices)}] " if indices else ""
        lines.append(f"  {direction} {width}{base};")
    connections = ", ".join(f".{base}({base})" for base in buses)
    lines.append(f"  {module} u_block ({connections});")
    lines.append("endmodule")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def write_wrapper_sdc(path, budgets, references, sdc_path):
    """The block's port budgets, with the latency of the reference register that they count from added."""
    lines = []
    for clock, entry in budgets["clocks"].items():
        lines.append(f"create_clock -name {clock} -period {entry['period']} [get_ports {{{' '.join(entry['ports'])}}}]")
        for side in ("setup", "hold"):
            if (clock, side) in budgets["uncertainty"]:
                lines.append(f"set_clock_uncertainty -{side} {budgets['uncertainty'][(clock, side)]} [get_clocks {clock}]")
    lines.append("set_propagated_clock [all_clocks]")
    for port, cell in budgets["drivers"].items():
        lines.append(f"set_driving_cell -lib_cell {cell} -pin Y [get_ports {{{port}}}]")
    for port, load in budgets["loads"].items():
        lines.append(f"set_load {load} [get_ports {{{port}}}]")
    for kind, command, sign in (("inputs", "set_input_delay", 1), ("outputs", "set_output_delay", -1)):
        for port, entry in budgets[kind].items():
            clock = entry["clock"]
            for delay in ("max", "min"):
                latency = references[(clock, delay)] if entry["reference"] else 0.0
                value = entry[delay] + sign * latency
                lines.append(f"{command} {value:.3f} -clock {clock} -{delay} -add_delay [get_ports {{{port}}}]")

    # Derates, exceptions and case analysis on ports and clocks alone
    # write_timing_model leaves the derates out of the model, so the wrapper
    # applies the block's own, as the top will.
    with open(sdc_path) as handle:
        text = handle.read().replace("\\\n", " ")
    for line in text.splitlines():
        line = " ".join(line.split())
        if re.match(r"(set_max_delay|set_min_delay|set_false_path|set_multicycle_path|set_case_analysis|set_timing_derate)\b",
                    line) and not re.search(r"get_pins|get_cells|get_lib_cells", line):
            lines.append(line)
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def worst(values, pick):
    values = [value for value in values if value is not None]
    return pick(values) if values else None


def show(value):
    return "-" if value is None else f"{value:.1f}"


def compare(corner, flat, model, budgets):
    """Rows of worst figures per port group, and the ports that differ by more than the tolerance."""
    groups = {}
    misses = []
    explained = {}
    for name, figures in flat.items():
        figures["name"] = name
        if name in budgets["constants"]:
            continue
        if name not in model:
            misses.append(f"{name}: not in the model's wrapper")
            continue
        other = model[name]
        entry = budgets["inputs"].get(name) or budgets["outputs"].get(name)
        clock = entry["clock"] if entry else "none"
        key = (group_of(name), figures["direction"], clock)
        groups.setdefault(key, []).append(name)
        fields = ("setup", "hold") + (("latest", "earliest") if figures["direction"] == "output" else ())
        for field in fields:
            left, right = figures[field], other[field]
            if (left is None) != (right is None):
                misses.append(f"{name} {field}: flat {show(left)}, model {show(right)} (one side unconstrained)")
            elif left is not None and abs(right - left) > TOLERANCE:
                difference = right - left
                # a later output arrival is the pessimistic side, a larger slack or a later early arrival the optimistic
                optimism = -difference if field == "latest" else difference
                for label, matches, bounds, reason in EXPLAINED:
                    if matches(figures, field) and 0 < optimism <= bounds[corner]:
                        worst_seen = explained.get(label, (0, 0, reason))
                        explained[label] = (worst_seen[0] + 1, max(worst_seen[1], abs(difference), key=abs), reason)
                        break
                else:
                    misses.append(f"{name} {field}: flat {left:.1f}, model {right:.1f} ps")
    rows = []
    for key in sorted(groups):
        names = groups[key]
        row = [" ".join(key), str(len(names))]
        for field, pick in (("setup", min), ("hold", min), ("latest", max), ("earliest", min)):
            row.append(show(worst([flat[name][field] for name in names], pick)))
            row.append(show(worst([model[name][field] for name in names], pick)))
        differences = [abs(model[name][field] - flat[name][field]) for name in names
                       for field in ("setup", "hold", "latest", "earliest")
                       if flat[name][field] is not None and model[name][field] is not None]
        row.append(show(max(differences) if differences else None))
        rows.append(row)
    for label, (count, largest, reason) in explained.items():
        print(f"note {corner} {label}: {count} figures differ by up to {largest:.1f} ps: {reason}")
    return rows, misses


def print_table(corner, rows):
    header = ["group", "ports", "setup flat", "model", "hold flat", "model", "latest out flat", "model",
              "earliest out flat", "model", "max diff"]
    widths = [max(len(str(row[index])) for row in rows + [header]) for index in range(len(header))]
    print(f"\n{corner} corner, worst figures per port group (ps; slack at the ports, output arrival from the clock edge)")
    for row in [header] + rows:
        print("  ".join(str(cell).rjust(width) if index else str(cell).ljust(width)
                        for index, (cell, width) in enumerate(zip(row, widths))))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--corner", choices=["slow", "fast"], action="append")
    parser.add_argument("--model", help="a model to compare in place of the view (one corner)")
    parser.add_argument("--reuse-flat", action="store_true", help="take the flat side from an earlier run's file")
    parser.add_argument("--threads", type=int, default=int(os.environ.get("FLOW_THREADS", "4")))
    parser.add_argument("--tolerance", type=float, default=5.0)
    arguments = parser.parse_args()
    global TOLERANCE
    TOLERANCE = arguments.tolerance
    corners = arguments.corner or ["slow", "fast"]
    os.makedirs(arguments.work, exist_ok=True)

    try:
        module, ports = netlist_ports(os.path.join(arguments.views, "demod_slice.v"))
        budgets = sdc_budgets(os.path.join(arguments.views, "demod_slice_func.sdc"))
    except ViewError as error:
        fail(str(error))
    reference_ports = []
    for clock in budgets["clocks"]:
        outputs = [port for port, entry in budgets["outputs"].items() if entry["clock"] == clock]
        references = {entry["reference"] for kind in ("inputs", "outputs")
                      for entry in budgets[kind].values() if entry["clock"] == clock}
        if not outputs:
            fail(f"the functional SDC times no output against {clock}")
        if len(references) != 1:
            fail(f"the functional SDC counts the ports of {clock} from {len(references)} reference registers")
        reference_ports += [clock, outputs[0]]

    wrapper = os.path.join(arguments.work, "wrapper.v")
    write_wrapper(wrapper, module, ports)
    failed = []
    for corner in corners:
        flat_file = os.path.join(arguments.work, f"flat_{corner}.tsv")
        if arguments.reuse_flat and os.path.exists(flat_file):
            references, flat = read_side(flat_file)
        else:
            references, flat = run_side("flat", corner, arguments.work,
                                        {"VIEWS_DIR": arguments.views, "CHECK_REFERENCE": " ".join(reference_ports)},
                                        arguments.threads)
        wrapper_sdc = os.path.join(arguments.work, f"wrapper_{corner}.sdc")
        write_wrapper_sdc(wrapper_sdc, budgets, references, os.path.join(arguments.views, "demod_slice_func.sdc"))
        model_lib = arguments.model or os.path.join(arguments.views, f"demod_slice_{corner}.lib")
        _, model = run_side("model", corner, arguments.work,
                            {"VIEWS_DIR": arguments.views, "CHECK_LIB": model_lib,
                             "CHECK_LEF": os.path.join(arguments.views, "demod_slice.lef"),
                             "CHECK_WRAPPER": wrapper, "CHECK_WRAPPER_SDC": wrapper_sdc}, arguments.threads)
        print(f"{corner}: reference latencies " + ", ".join(f"{clock} {side} {value:.1f}"
                                                          for (clock, side), value in sorted(references.items())))
        rows, misses = compare(corner, flat, model, budgets)
        print_table(corner, rows)
        for miss in misses[:40]:
            print(f"MISS {corner} {miss}")
        if len(misses) > 40:
            print(f"MISS {corner} and {len(misses) - 40} more")
        if misses:
            failed.append(f"{corner}: {len(misses)} port figures differ by more than {TOLERANCE} ps")
    if failed:
        fail("; ".join(failed))
    print(f"check_views_timing: pass, {', '.join(corners)}: every port within {TOLERANCE} ps of flat timing "
          "or within an explained bound")


if __name__ == "__main__":
    main()
