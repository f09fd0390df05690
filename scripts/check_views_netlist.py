#!/usr/bin/env python3
"""Hand-off netlist with the written SDC of each mode: links with the kit and the SRAM views, no unconstrained endpoint.

Run from the project's root with the flow's environment (make check-views-netlist):
    scripts/check_views_netlist.py build/views build/flow/1_synth.sync [WORK] [func shift]

A synchronizer's first stage (listed by synthesis) takes an asynchronous input
that the SDC bounds by set_max_delay alone; check_setup lists it and its port
apart, as the placement stage's constraint check does, and they are not misses.
"""
import os
import re
import subprocess
import sys


def fail(message):
    print(f"check_views_netlist: FAIL, {message}")
    sys.exit(1)


def main():
    if len(sys.argv) < 3:
        fail("usage: check_views_netlist.py VIEWS_DIR SYNC_LIST [WORK] [MODE ...]")
    views, sync_list = sys.argv[1:3]
    work = sys.argv[3] if len(sys.argv) > 3 else os.path.join(views, "checks")
    modes = sys.argv[4:] or ["func", "shift"]
    os.makedirs(work, exist_ok=True)
    try:
        first_stages = [line.strip() for line in open(sync_list) if line.strip()]
    except OSError as error:
        fail(f"no list of synchronizer stages: {error}")
    if not first_stages:
        fail(f"{sync_list} lists no synchronizer stage")
    failed = []
    for mode in modes:
        log = os.path.join(work, f"netlist_{mode}.log")
        environment = dict(os.environ, CHECK_MODE=mode, VIEWS_DIR=views)
        command = ["openroad", "-no_init", "-no_splash", "-threads", os.environ.get("FLOW_THREADS", "4"), "-exit",
                   "scripts/check_views_netlist.tcl"]
        try:
            with open(log, "w") as handle:
                result = subprocess.run(command, env=environment, stdout=handle, stderr=subprocess.STDOUT, timeout=1800)
        except (OSError, subprocess.TimeoutExpired) as error:
            fail(f"{mode}: {error}")
        lines = open(log).read().splitlines()
        if result.returncode != 0 or "check_views_netlist: checks done" not in lines:
            failed.append(mode)
            print(f"MISS {mode}: stopped (log {log}): " + " | ".join(lines[-3:]))
            continue
        start = lines.index(f"check_views_netlist: reading {views}/demod_slice_{mode}.sdc")
        end = lines.index("check_views_netlist: checks done")
        bounded_ports = set()
        sdc_text = open(os.path.join(views, f"demod_slice_{mode}.sdc")).read().replace("\\\n", " ")
        for found in re.finditer(r"set_max_delay[^\n]*-from \[get_ports \{([^}]*)\}\]", sdc_text):
            bounded_ports.update(found.group(1).split())
        sdc_problems = []
        accepted = []
        section = lines[start + 1:end]
        for index, line in enumerate(section):
            if not re.search(r"warning|error", line, re.I):
                continue
            listed = []
            for item in section[index + 1:]:
                if not item.startswith("  "):
                    break
                listed.append(item.strip())
            if re.search(r"unconstrained endpoints?\.$", line) and listed \
                    and all(any(item.startswith(stage + "_reg/") for stage in first_stages) for item in listed):
                accepted.append(f"{line} {listed}")
            elif re.search(r"missing set_input_delay\.$", line) and listed \
                    and all(item in bounded_ports for item in listed):
                accepted.append(f"{line} {listed}")
            else:
                sdc_problems.append(f"{line} {listed[:4]}")
        for line in accepted:
            print(f"note {mode}: synchronizer input bounded by set_max_delay alone: {line}")
        linked = [line for line in lines if line.startswith("check_views_netlist: ") and "instances" in line]
        print(f"{'ok  ' if not sdc_problems else 'MISS'} {mode}: {linked[0][21:] if linked else ''}; "
              f"{len(sdc_problems)} warnings from the SDC and check_setup {sdc_problems[:4]}")
        if sdc_problems:
            failed.append(mode)
    if failed:
        fail(f"{', '.join(failed)}")
    print(f"check_views_netlist: pass, {', '.join(modes)}: linked, SDC read clean, "
          "no unconstrained endpoint but synchronizer first stages")


if __name__ == "__main__":
    main()
