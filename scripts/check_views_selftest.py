#!/usr/bin/env python3
"""Each view check run once on a bad copy of a good view, made here in a scratch folder; every one must fail.

Run from the project's root with the flow's environment (make check-views-selftest), after make check-views:
    scripts/check_views_selftest.py build/views build/flow SCRATCH
"""
import os
import re
import shutil
import subprocess
import sys

failures = []


def fail(message):
    print(f"check_views_selftest: FAIL, {message}")
    sys.exit(1)


def expect_failure(what, command, wanted):
    result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=3600)
    lines = result.stdout.splitlines()
    found = [line for line in lines if re.search(wanted, line)]
    if result.returncode != 0 and found:
        print(f"seen to fail: {what}: {found[0]}")
    else:
        print(f"MISS {what}: exit {result.returncode}, no line matching '{wanted}'; last: {lines[-2:]}")
        failures.append(what)


def edit(source, target, pattern, replacement, count=1):
    text = open(source).read()
    changed, made = re.subn(pattern, replacement, text, count=count, flags=re.S)
    if made != count:
        fail(f"{source}: the bad case's edit '{pattern}' matched {made} times")
    with open(target, "w") as handle:
        handle.write(changed)


def main():
    if len(sys.argv) != 4:
        fail("usage: check_views_selftest.py VIEWS_DIR FLOW_DIR SCRATCH")
    views, flow, scratch = sys.argv[1:]
    for name in ("demod_slice.lef", "demod_slice.v", "demod_slice_func.sdc", "demod_slice_slow.lib", "demod_slice_fast.lib"):
        if not os.path.isfile(os.path.join(views, name)):
            fail(f"no {name} in {views}")
    if os.path.exists(scratch):
        shutil.rmtree(scratch)
    bad_views = os.path.join(scratch, "views")
    os.makedirs(bad_views)
    python = sys.executable

    # LEF: fft_valid moved 5 um east along its edge, llr_valid moved to the west edge
    bad_lef = os.path.join(bad_views, "demod_slice.lef")
    edit(os.path.join(views, "demod_slice.lef"), bad_lef,
         r"(PIN fft_valid\n.*?RECT\s+)(\S+)(\s+\S+\s+)(\S+)",
         lambda match: f"{match.group(1)}{float(match.group(2)) + 5:.3f}{match.group(3)}{float(match.group(4)) + 5:.3f}")
    text = open(bad_lef).read()
    text = re.sub(r"(PIN llr_valid\n.*?LAYER )M4( ;\s+RECT\s+)\S+ (\S+) \S+ (\S+)",
                  lambda match: f"{match.group(1)}M4{match.group(2)}0 {match.group(3)} 0.084 {match.group(4)}", text,
                  count=1, flags=re.S)
    open(bad_lef, "w").write(text)
    expect_failure("LEF with a moved pin", [python, "scripts/check_views_lef.py", bad_lef,
                                             os.path.join(views, "demod_slice.v"), os.path.join(flow, "8_final.def")],
                   r"MISS pin shapes as in the database: 2 differ")
    expect_failure("LEF with a pin on the wrong edge", [python, "scripts/check_views_lef.py", bad_lef,
                                                        os.path.join(views, "demod_slice.v"),
                                                        os.path.join(flow, "8_final.def")],
                   r"MISS planned edges and layers: 1 off plan \['llr_valid")

    # Liberty: the setup arc of cfg_req left out, and the fast model offered as the slow one
    for name in ("demod_slice.v", "demod_slice_func.sdc"):
        os.symlink(os.path.abspath(os.path.join(views, name)), os.path.join(bad_views, name))
    bad_lib = os.path.join(bad_views, "demod_slice_slow.lib")
    edit(os.path.join(views, "demod_slice_slow.lib"), bad_lib,
         r'(pin\("cfg_req"\) \{.*?)timing\(\) \{\s*related_pin : "cfg_clk";\s*timing_type : setup_rising;.*?\n      \}\n',
         r"\1")
    expect_failure("Liberty with a missing arc", [python, "scripts/check_views_liberty.py", bad_lib, "slow", bad_views,
                                                  os.path.join(scratch, "work")],
                   r"MISS arcs: 1 ports off \[.cfg_req")
    expect_failure("Liberty at the wrong corner", [python, "scripts/check_views_liberty.py",
                                                   os.path.join(views, "demod_slice_fast.lib"), "slow", views,
                                                   os.path.join(scratch, "work")],
                   r"MISS nom_voltage: 0.77 \(kit SS: 0.63")

    # Timing: llr_valid's clock-to-output 20 ps later than the view's
    late_lib = os.path.join(scratch, "late_slow.lib")
    edit(os.path.join(views, "demod_slice_slow.lib"), late_lib,
         r'(pin\("llr_valid"\) \{.*?cell_fall\(template_\d+\) \{\s*index_1\("[^"]*"\);\s*values\(")([^"]*)',
         lambda match: match.group(1) + ",".join(f"{float(value) + 20:.5f}" for value in match.group(2).split(",")))
    timing_work = os.path.join(scratch, "timing")
    os.makedirs(timing_work)
    flat_file = os.path.join(views, "checks", "flat_slow.tsv")
    if os.path.isfile(flat_file):
        shutil.copy(flat_file, timing_work)
    expect_failure("model with a late clock-to-output", [python, "scripts/check_views_timing.py", "--views", views,
                                                         "--work", timing_work, "--corner", "slow",
                                                         "--model", late_lib, "--reuse-flat"],
                   r"MISS slow llr_valid latest")

    # Netlist: the functional SDC without llr_valid's output delays
    sdc_views = os.path.join(scratch, "sdc_views")
    os.makedirs(sdc_views)
    os.symlink(os.path.abspath(os.path.join(views, "demod_slice.v")), os.path.join(sdc_views, "demod_slice.v"))
    edit(os.path.join(views, "demod_slice_func.sdc"), os.path.join(sdc_views, "demod_slice_func.sdc"),
         r"set_output_delay [^\n]*\[get_ports \{llr_valid\}\]\n", "", count=2)
    expect_failure("SDC that leaves an output unconstrained", [python, "scripts/check_views_netlist.py", sdc_views,
                                                                os.path.join(flow, "1_synth.sync"),
                                                                os.path.join(scratch, "work"), "func"],
                   r"MISS func: .*llr_valid")

    if failures:
        fail(f"{len(failures)} bad cases passed: {', '.join(failures)}")
    print("check_views_selftest: every bad case failed its check")


if __name__ == "__main__":
    main()
