import argparse
import datetime
import hashlib
import json
import os
import re
import subprocess
import sys


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def load_run(run):
    path = os.path.join(run, "report.json")
    if not os.path.exists(path):
        sys.exit(f"handoff: no sign-off run in {run}")
    with open(path) as file:
        return json.load(file)


def changed_inputs(report):
    """Inputs of the run whose content is no longer the one it judged, with a missing one as changed."""
    changed = []
    for path, digest in sorted(report["inputs"].items()):
        if not os.path.exists(path) or sha256(path) != digest:
            changed.append(path)
    return changed


# GATE
# The views are taken only from a passing run on the current layout. A layout or constraint that
# changed since the run fails the gate, while other sources that changed are only listed in the
# manifest, because the views do not depend on them.
def gate(args):
    report = load_run(args.run)
    if report.get("verdict") != "PASS":
        sys.exit(f"handoff: the sign-off verdict in {args.run} is {report.get('verdict')}, not PASS")
    changed = changed_inputs(report)
    binding = [path for path in changed if path.startswith(("build/", "constraints/"))]
    if binding:
        sys.exit(f"handoff: {args.run} judged other versions of {', '.join(binding)}; run make signoff")
    print(f"handoff: {args.run} passed on the current layout ({len(report['inputs'])} inputs unchanged"
          + (f", other sources changed: {', '.join(changed)})" if changed else ")"))


def git(*words):
    return subprocess.run(["git", *words], capture_output=True, text=True, check=True).stdout.strip()


def worst_slacks(folder, design):
    """{(grade, mode, corner): (setup ps, hold ps)} from the summary reports of the folder."""
    slacks = {}
    reports = os.path.join(folder, "reports")
    for name in sorted(os.listdir(reports)):
        found = re.fullmatch(rf"{design}_(\d+)_(\w+)_(SS|TT|FF)\.summary\.rpt", name)
        if not found:
            continue
        with open(os.path.join(reports, name)) as file:
            text = file.read()
        setup = re.search(r"worst setup slack: (-?[\d.]+) ps", text)
        hold = re.search(r"worst hold slack: (-?[\d.]+) ps", text)
        if not setup or not hold:
            sys.exit(f"handoff: no worst slack in {name}")
        slacks[(found[1], found[2], found[3])] = (float(setup[1]), float(hold[1]))
    return slacks


# MANIFEST
def run_entry(run):
    report = load_run(run)
    report_path = os.path.join(run, "report.json")
    return report, {
        "run": run,
        "report": report_path,
        "report_sha256": sha256(report_path),
        "report_time": datetime.datetime.fromtimestamp(
            os.path.getmtime(report_path), datetime.timezone.utc).isoformat(timespec="seconds"),
        "verdict": report.get("verdict"),
        "version": report.get("version"),
        "sources_changed_since": changed_inputs(report),
    }


def manifest(args):
    folder = args.folder
    files = []
    for root, _, names in os.walk(folder):
        for name in sorted(names):
            path = os.path.join(root, name)
            relative = os.path.relpath(path, folder)
            if relative == "manifest.json":
                continue
            files.append({"path": relative, "bytes": os.path.getsize(path), "sha256": sha256(path)})
    files.sort(key=lambda entry: entry["path"])

    runs = {}
    figures = {}
    for item in args.run:
        grade, _, run = item.partition("=")
        report, runs[grade] = run_entry(run)
        figures[grade] = report.get("figures", {})

    timing = {}
    for (grade, mode, corner), (setup, hold) in worst_slacks(folder, args.design).items():
        if grade not in runs:
            sys.exit(f"handoff: timing reports of the {grade} MHz grade, but no sign-off run of it")
        entry = {"setup_ps": setup, "hold_ps": hold}
        for check in ("setup", "hold"):
            signed = figures[grade].get(f"{check}_slack_{mode}_{corner}_ns")
            if signed is not None:
                entry[f"signoff_{check}_ps"] = round(signed * 1000, 2)
        timing[f"{grade}_{mode}_{corner}"] = entry
    missing = [grade for grade in runs if not any(key.startswith(f"{grade}_") for key in timing)]
    if missing:
        sys.exit(f"handoff: no timing reports of the {', '.join(missing)} MHz grade")

    content = {
        "design": args.design,
        "written_by": "flow/handoff.py (make handoff)",
        "commit": git("rev-parse", "HEAD"),
        "tree_clean": git("status", "--porcelain") == "",
        "signoff": runs,
        "timing": timing,
        "files": files,
    }
    with open(os.path.join(folder, "manifest.json"), "w") as file:
        json.dump(content, file, indent=2)
        file.write("\n")
    print(f"handoff: {folder}/manifest.json, {len(files)} files, commit {content['commit'][:7]}"
          + ("" if content["tree_clean"] else " with local changes"))


parser = argparse.ArgumentParser(description="Gate and manifest of a level's hand-off folder")
commands = parser.add_subparsers(dest="command", required=True)
gate_command = commands.add_parser("gate")
gate_command.add_argument("run")
gate_command.set_defaults(handler=gate)
manifest_command = commands.add_parser("manifest")
manifest_command.add_argument("design")
manifest_command.add_argument("folder")
manifest_command.add_argument("--run", action="append", required=True, help="GRADE=FOLDER of a sign-off run")
manifest_command.set_defaults(handler=manifest)
arguments = parser.parse_args()
arguments.handler(arguments)
