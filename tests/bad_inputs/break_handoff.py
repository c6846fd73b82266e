#!/usr/bin/env python3
"""Bad input for the hand-off: a copy of a level's hand-off folder or sign-off run with one fault.

  break_handoff.py FAULT SOURCE DEST

A folder copy links every file that the fault leaves alone."""
import json
import os
import re
import sys

fault, source, dest = sys.argv[1:4]
design = os.path.basename(os.path.normpath(source))


def link_folder(source, dest):
    for root, _, names in os.walk(source):
        target = os.path.join(dest, os.path.relpath(root, source))
        os.makedirs(target, exist_ok=True)
        for name in names:
            os.symlink(os.path.abspath(os.path.join(root, name)), os.path.join(target, name))


def rewrite(path, change):
    with open(path) as file:
        text = file.read()
    os.remove(path)
    changed = change(text)
    if changed == text:
        sys.exit(f"break_handoff: {fault} changed nothing in {path}")
    with open(path, "w") as file:
        file.write(changed)


# SIGN-OFF RUNS
# A run that failed, and a passing run that judged another layout
if fault in ("verdict", "layout"):
    os.makedirs(dest, exist_ok=True)
    with open(os.path.join(source, "report.json")) as file:
        report = json.load(file)
    if fault == "verdict":
        report["verdict"] = "FAIL"
    else:
        layout = next(path for path in report["inputs"] if path.endswith("8_final.def"))
        report["inputs"][layout] = "0" * 64
    with open(os.path.join(dest, "report.json"), "w") as file:
        json.dump(report, file)
    sys.exit(0)

folder = os.path.join(dest, design)
link_folder(source, folder)

# HAND-OFF FOLDERS
if fault == "spef":
    os.remove(os.path.join(folder, f"{design}_SS.spef"))
elif fault == "sdc_name":
    # A load on a port that the design does not have
    rewrite(os.path.join(folder, "sdc", f"{design}_1000_func_SS.sdc"),
            lambda text: text + "set_load -pin_load 8.0000 [get_ports {scan_out_spare}]\n")
elif fault == "sdc_gap":
    # The scan outputs lose their output delays, so their paths end unconstrained
    rewrite(os.path.join(folder, "sdc", f"{design}_1000_func_SS.sdc"),
            lambda text: re.sub(r"^set_output_delay .*\[get_ports \{scan_out\[0\] scan_out\[1\]\}\]\n", "",
                                text, flags=re.M))
elif fault == "scan":
    # The first scan flop that the netlist lists takes its scan input from its own data input
    def cut(text):
        flop = re.search(r"\bSDFH\w+\s+(\S+)\s*\(([^;]*)\);", text)
        data = re.search(r"\.D\(([^)]*)\)", flop[2])[1]
        pins = re.sub(r"\.SI\([^)]*\)", f".SI({data})", flop[2])
        return text[:flop.start(2)] + pins + text[flop.end(2):]
    rewrite(os.path.join(folder, f"{design}.v"), cut)
else:
    sys.exit(f"break_handoff: unknown fault {fault}")
