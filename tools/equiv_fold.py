#!/usr/bin/env python3
# Equivalence of the folded RTL with release 1.4

import argparse
import concurrent.futures
import json
import os
import re
import shutil
import signal
import subprocess
import sys
import time

TOOLS = os.path.dirname(os.path.abspath(__file__))
REPO = os.path.dirname(TOOLS)
KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
LIBRARIES = [
    f"{KIT}/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib",
    f"{KIT}/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib",
    f"{KIT}/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib",
]
TOP = "fsync"
THREADS = 4
BUDGET_S = 1200
STEP_TIMEOUT_S = 1800
KILL_AFTER_S = BUDGET_S + 60
PATCHED_DESIGN = "build/eco/design.json"
# Units proved RTL against RTL beside the whole block, where a change of their logic shows at their
# ports within a few cycles
UNITS = ["update_unit", "sequencer"]


def say(text):
    print(f"equiv-fold: {text}", flush=True)


class Failure(Exception):
    pass


def run(command, log, cwd, timeout):
    with open(log, "w") as out:
        process = subprocess.Popen(command, cwd=cwd, stdout=out, stderr=subprocess.STDOUT,
                                   start_new_session=True)
        try:
            return process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            return None


def git(*words):
    return subprocess.run(["git", "-C", REPO, *words], check=True, capture_output=True,
                          text=True).stdout.strip()


def extract(commit, folder):
    if os.path.isdir(folder):
        shutil.rmtree(folder)
    os.makedirs(folder)
    archive = subprocess.Popen(["git", "-C", REPO, "archive", commit], stdout=subprocess.PIPE)
    subprocess.run(["tar", "-x", "-C", folder], stdin=archive.stdout, check=True)
    if archive.wait() != 0:
        raise Failure(f"git archive of {commit} failed")


def design_files(path, prefix):
    files = json.load(open(path))["files"]
    if not all(name.startswith(prefix) for name in files):
        raise Failure(f"{path} names files outside {prefix or 'its root'}")
    return [name[len(prefix):] for name in files]


def golden_x(found):
    text = open(found).read() if os.path.isfile(found) else ""
    return "dont_care" if re.search(r"^(x|undriven|full_case|parallel_case) ", text, re.M) else "free"


def alter(path, old, new):
    text = open(path).read()
    count = text.count(old)
    if count != 1:
        raise Failure(f"the alteration's text occurs {count} times in {path}, not once")
    open(path, "w").write(text.replace(old, new))


def job(reference, boxes, found, name):
    lines = [
        "input_paths:",
        f"  - ['{reference}', '{boxes}']",
        f"  - ['synth/{TOP}.v', '{boxes}']",
        f"verilog_design1_top: '{TOP}'",
        f"verilog_design2_top: '{TOP}'",
        "liberty_files: [" + ", ".join(f"'{library}'" for library in LIBRARIES) + "]",
        "mode: replace",
        f"golden_x: {golden_x(found)}",
        "coarse_cells: true",
        "clock: ['core_clk', 'sample_clk']",
        "control_rule: off",
        "reset: {core_rst_n: 0, sample_rst_n: 0}",
        "reset_cycles: 3",
        "hints: ['synth/stages']",
        f"threads: {THREADS}",
        f"budget_wall_s: {BUDGET_S}",
        f"report_json: {name}/report.json",
    ]
    return "\n".join(lines) + "\n"


def unit_job(unit, found):
    lines = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/net.v', 'in/ref.v.boxes']",
        f"verilog_design1_top: '{unit}'",
        f"verilog_design2_top: '{unit}'",
        "liberty_files: [" + ", ".join(f"'{library}'" for library in LIBRARIES) + "]",
        "mode: replace",
        f"golden_x: {golden_x(found)}",
        "coarse_cells: true",
        "clock: ['clk']",
        "reset: {rst_n: 0}",
        "reset_cycles: 3",
        "clock_gates: as_enables",
        "constants: {scan_en: 0}",
        "hints: ['in/stages']",
        f"threads: {THREADS}",
        f"budget_wall_s: {BUDGET_S}",
        "report_json: report.json",
    ]
    return "\n".join(lines) + "\n"


def verdict(folder, status, seconds):
    if status is None:
        return False, f"check killed after {KILL_AFTER_S} s"
    report = os.path.join(folder, "report.json")
    if not os.path.isfile(report):
        return False, f"check exit {status}, no report, {seconds:.0f} s"
    result = json.load(open(report))
    line = f"{result.get('verdict')}, exit {status}, {seconds:.0f} s"
    passed = status == 0 and result.get("exit_code") == 0 and result.get("verdict") == "EQUIVALENT"
    if not passed and result.get("why"):
        line += f", {result['why']}"
    return passed, line


def prove_unit(out, unit, reference_sources, fold_sources):
    folder = os.path.join(out, f"unit-{unit}")
    if os.path.isdir(folder):
        shutil.rmtree(folder)
    os.makedirs(os.path.join(folder, "in"))
    say(f"{unit}: release 1.4's {unit} against the folded one synthesized alone, logs in {folder}")
    start = time.time()

    # Write release 1.4's reference of the unit
    command = ["gatesyn", "ref", "--top", unit, "--threads", str(THREADS)]
    for library in LIBRARIES:
        command += ["--lib", library]
    command += ["-o", "in/ref.v", "--findings", "in/ref.found", *reference_sources]
    status = run(command, os.path.join(folder, "ref.log"), folder, STEP_TIMEOUT_S)
    if status != 0:
        return False, "reference " + ("timed out" if status is None else f"exit {status}")

    # Synthesize the folded unit
    command = ["gatesyn", os.path.join(TOOLS, "equiv_unit.tcl"), unit, "in", *fold_sources]
    status = run(command, os.path.join(folder, "synth.log"), folder, STEP_TIMEOUT_S)
    if status != 0 or not os.path.isfile(os.path.join(folder, "in", "net.v")):
        return False, "synthesis " + ("timed out" if status is None else f"exit {status}")

    # Prove the unit
    open(os.path.join(folder, "job.yaml"), "w").write(unit_job(unit, os.path.join(folder, "in", "ref.found")))
    status = run(["eqcheck", "--config", "job.yaml"], os.path.join(folder, "equiv.log"), folder, KILL_AFTER_S)
    return verdict(folder, status, time.time() - start)


def prove(out, name, reference, boxes, found):
    folder = os.path.join(out, name)
    os.makedirs(folder, exist_ok=True)
    open(os.path.join(folder, "job.yaml"), "w").write(job(reference, boxes, found, name))
    say(f"{name}: netlist synth/{TOP}.v against {reference}, log in {folder}/equiv.log")
    start = time.time()
    status = run(["eqcheck", "--config", f"{name}/job.yaml"], os.path.join(folder, "equiv.log"), out,
                 KILL_AFTER_S)
    seconds = time.time() - start
    return verdict(folder, status, seconds)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reference", default="6753113")
    parser.add_argument("--fold", default="bd3dda1")
    parser.add_argument("--out", required=True)
    parser.add_argument("--alter", nargs=3, metavar=("FILE", "OLD", "NEW"))
    parser.add_argument("--unit", action="append", help=f"a unit to prove alone (default: {' '.join(UNITS)})")
    arguments = parser.parse_args()
    arguments.unit = arguments.unit or UNITS
    began = time.time()

    # The checker refuses a path through a symbolic link
    out = os.path.abspath(arguments.out)
    if os.path.realpath(out) != out:
        say(f"FAIL, {out} lies behind a symbolic link")
        return 1
    os.makedirs(out, exist_ok=True)

    try:
        reference_commit = git("rev-parse", "--verify", arguments.reference + "^{commit}")
        fold_commit = git("rev-parse", "--verify", arguments.fold + "^{commit}")
        fold_tree = git("rev-parse", fold_commit + "^{tree}")
    except subprocess.CalledProcessError:
        say("FAIL, a commit is missing from the history")
        return 1
    say(f"reference: release 1.4 at {reference_commit[:12]}, patched by its make eco-patch")
    say(f"candidate: the folded RTL at {fold_commit[:12]}")
    say(f"units proved alone: {' '.join(arguments.unit)}")

    try:
        # Build release 1.4's patched copy with a build folder of its own
        release = os.path.join(out, "release-1.4-source")
        extract(reference_commit, release)
        os.makedirs(os.path.join(release, "build"))
        say(f"release 1.4: make eco-patch in {release}, log in {out}/eco-patch.log")
        status = run(["make", "--no-print-directory", "eco-patch"], os.path.join(out, "eco-patch.log"),
                     release, STEP_TIMEOUT_S)
        patched_design = os.path.join(release, PATCHED_DESIGN)
        if status != 0 or not os.path.isfile(patched_design):
            raise Failure("make eco-patch " + ("timed out" if status is None else f"exit {status}"))
        patched_root = os.path.join(release, "build", "eco", "src")
        patched_files = design_files(patched_design, "build/eco/src/")

        # Take the folded sources
        fold = os.path.join(out, "fold")
        extract(fold_commit, fold)
        fold_files = design_files(os.path.join(fold, "design.json"), "")

        # Alter the reference for a check that must fail
        if arguments.alter:
            path, old, new = arguments.alter
            alter(os.path.join(patched_root, path), old, new)
            say(f"reference ALTERED in {path}: '{old}' made '{new}'")

        # Compare the RTL file by file
        if sorted(patched_files) != sorted(fold_files):
            say(f"design files differ: {sorted(set(patched_files) ^ set(fold_files))}")
        same = [name for name in fold_files if name in patched_files
                and open(os.path.join(fold, name), "rb").read()
                == open(os.path.join(patched_root, name), "rb").read()]
        differ = [name for name in fold_files if name not in same]
        say(f"{len(same)} of {len(fold_files)} RTL files of the folded design byte-identical to the "
            f"patched copy's" + (f"; differing: {' '.join(differ)}" if differ else ""))

        # Synthesize the folded RTL with its own script and constraints, unless already done
        synth = os.path.join(out, "synth")
        version = subprocess.run(["gatesyn", "--version"], capture_output=True, text=True).stdout.strip()
        stamp = f"{fold_tree} {version}\n"
        record = os.path.join(synth, "run.json")
        reused = (os.path.isfile(os.path.join(synth, "stamp")) and open(os.path.join(synth, "stamp")).read() == stamp
                  and os.path.isfile(record) and json.load(open(record)).get("exit_code") == 0)
        if reused:
            say(f"synthesis: {synth}/{TOP}.v reused, made from tree {fold_tree[:12]} by {version}")
        else:
            if os.path.isdir(synth):
                shutil.rmtree(synth)
            os.makedirs(synth)
            say(f"synthesis: the folded RTL with its own tools/synth.tcl, log in {synth}/synth.log")
            start = time.time()
            status = run(["gatesyn", "--run-record", "../synth/run.json", "tools/synth.tcl", TOP, "../synth",
                          "constraints/func.sdc", "main", *fold_files], os.path.join(synth, "synth.log"), fold,
                         STEP_TIMEOUT_S)
            if status != 0 or json.load(open(record)).get("exit_code") != 0:
                raise Failure("synthesis " + ("timed out" if status is None else f"exit {status}"))
            open(os.path.join(synth, "stamp"), "w").write(stamp)
            say(f"synthesis: done in {time.time() - start:.0f} s")

        # Write release 1.4's reference
        reference = os.path.join(out, "reference-1.4")
        if os.path.isdir(reference):
            shutil.rmtree(reference)
        os.makedirs(reference)
        command = ["gatesyn", "ref", "--top", TOP, "--threads", str(THREADS)]
        for library in LIBRARIES:
            command += ["--lib", library]
        command += ["-o", f"{reference}/{TOP}.v", "--findings", f"{reference}/{TOP}.found",
                    *[os.path.join(patched_root, name) for name in patched_files]]
        say(f"reference: release 1.4's patched RTL, log in {reference}/ref.log")
        status = run(command, os.path.join(reference, "ref.log"), reference, STEP_TIMEOUT_S)
        if status != 0 or not os.path.isfile(f"{reference}/{TOP}.v"):
            raise Failure("reference " + ("timed out" if status is None else f"exit {status}"))
    except (Failure, OSError, subprocess.CalledProcessError, json.JSONDecodeError) as failure:
        say(f"FAIL, {failure}")
        return 1

    # Prove the netlist against both references, and the units, two at a time
    proofs = {
        "fold": (f"synth/reference/{TOP}.v", f"synth/reference/{TOP}.v.boxes",
                 os.path.join(synth, "reference", f"{TOP}.found")),
        "release-1.4": (f"reference-1.4/{TOP}.v", f"reference-1.4/{TOP}.v.boxes",
                        os.path.join(reference, f"{TOP}.found")),
    }
    reference_sources = [os.path.join(patched_root, name) for name in patched_files]
    fold_sources = [os.path.join(fold, name) for name in fold_files]
    with concurrent.futures.ThreadPoolExecutor(max_workers=2) as pool:
        futures = {name: pool.submit(prove, out, name, *paths) for name, paths in proofs.items()}
        for unit in arguments.unit:
            futures[unit] = pool.submit(prove_unit, out, unit, reference_sources, fold_sources)
        results = {name: future.result() for name, future in futures.items()}

    # Summarize
    print(flush=True)
    for name, (passed, line) in results.items():
        say(f"{name:<12} {'PASS' if passed else 'FAIL'}  {line}")
    say(f"{time.time() - began:.0f} s in all")
    if all(passed for passed, _ in results.values()):
        say("PASS, the folded RTL's netlist is equal to the folded RTL and to release 1.4's patched RTL, "
            "and each unit alone to release 1.4's")
        return 0
    say("FAIL")
    return 1


if __name__ == "__main__":
    sys.exit(main())
