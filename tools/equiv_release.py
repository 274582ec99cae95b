#!/usr/bin/env python3
# Release equivalence by unit

import argparse
import concurrent.futures
import json
import os
import re
import shutil
import signal
import subprocess
import sys
import threading
import time

TOOLS = os.path.dirname(os.path.abspath(__file__))
REPO = os.path.dirname(TOOLS)
KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
LIBRARIES = [
    f"{KIT}/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib",
    f"{KIT}/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib",
    f"{KIT}/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib",
]
THREADS = 4
PARALLEL = 2
BUDGET_S = 900
STEP_TIMEOUT_S = 900
# The checker is given its budget in the job and is killed 60 s after it.
KILL_AFTER_S = BUDGET_S + 60

# Units, clocks, resets and extra job lines
# These five units clear registers by their reset at a clock edge where the other release loads
# them. Without race: hold the checker reports a difference at the edge (capture: wr_index[9]).
HOLD = ["race: hold"]
CORE = ["clk"], {"rst_n": 0}
UNITS = {
    "capture": (*CORE, HOLD),
    "cordic_derot": (*CORE, HOLD),
    "ds_out": (*CORE, []),
    "hold_register": (*CORE, HOLD),
    "in_fifo": (["sample_clk", "core_clk"],
                {"power_up_sample_n": 0, "power_up_core_n": 0, "sample_rst_sync_n": 0,
                 "core_in_sample_n": 0, "core_rst_sync_n": 0, "sample_in_core_n": 0},
                ["control_rule: off"]),
    "lane_feed": (*CORE, []),
    "phase_accum": (*CORE, HOLD),
    "pkt_decoder": (*CORE, HOLD),
    "result_pack": (*CORE, []),
    "sample_history": (*CORE, []),
    "sequencer": (*CORE, []),
    "split_multiplier": (["clk"], {}, []),
    "update_unit": (*CORE, []),
}

# Nets renamed in the baseline's reference
# Release 1.2 moved the update unit's operand banks into the generate block g_operand, two units
# to a block. Under the old names the checker found no relation between the registers within its
# budget (exit 2 after 600 s). The renames change only names, never a connection, and each must
# match a net of the reference and land on a name that it does not use yet.
RENAMES = {
    "update_unit": [
        ("bank_a[0]", "g_operand[0].operand_a[0]"),
        ("bank_a[1]", "g_operand[0].operand_a[1]"),
        ("bank_a[2]", "g_operand[1].operand_a[0]"),
        ("bank_a[3]", "g_operand[1].operand_a[1]"),
        ("bank_a[4]", "g_operand[2].operand_a[0]"),
        ("bank_a[5]", "g_operand[2].operand_a[1]"),
        ("bank_a[6]", "g_operand[3].operand_a[0]"),
        ("bank_a[7]", "g_operand[3].operand_a[1]"),
        ("bank_b[0]", "g_operand[0].operand_b[0]"),
        ("bank_b[1]", "g_operand[0].operand_b[1]"),
        ("bank_b[2]", "g_operand[1].operand_b[0]"),
        ("bank_b[3]", "g_operand[1].operand_b[1]"),
        ("bank_b[4]", "g_operand[2].operand_b[0]"),
        ("bank_b[5]", "g_operand[2].operand_b[1]"),
        ("bank_b[6]", "g_operand[3].operand_b[0]"),
        ("bank_b[7]", "g_operand[3].operand_b[1]"),
    ],
}

print_lock = threading.Lock()


def say(text):
    with print_lock:
        print(f"equiv-release: {text}", flush=True)


class UnitFailure(Exception):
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


def ports(folder, sources, log):
    result = os.path.join(folder, "ports.json")
    command = ["gatesyn", "ports", "--threads", str(THREADS), "-o", result]
    for unit in UNITS:
        command += ["--top", unit]
    if run(command + sources, log, folder, STEP_TIMEOUT_S) != 0 or not os.path.isfile(result):
        raise UnitFailure(f"port listing failed, see {log}")
    modules = json.load(open(result))["modules"]
    return {unit: {name: (port["direction"], len(port["bits"]))
                   for name, port in modules[unit]["ports"].items()}
            for unit in UNITS if unit in modules}


def declaration(text, name):
    found = [line for line in text.splitlines()
             if re.match(rf"\s*(input|output|inout)\b.*\b{re.escape(name)}\s*(\[[^\]]*\]\s*)*,?\s*$", line)]
    if len(found) != 1 or "," in found[0].rstrip().rstrip(","):
        return None
    return found[0].rstrip().rstrip(",")


def add_port(path, candidate_path, name, order):
    text = open(path).read()
    candidate = open(candidate_path).read()
    if re.search(rf"\b{re.escape(name)}\b", text):
        raise UnitFailure(f"{name} is already a name in the baseline")
    line = declaration(candidate, name)
    if line is None:
        raise UnitFailure(f"{name} is not declared alone on a line")

    # Insert ahead of the next port that both releases have
    following = order[order.index(name) + 1:]
    for after in following:
        old = declaration(text, after)
        if old is not None:
            position = text.index(old)
            start = text.rindex("\n", 0, position) + 1
            open(path, "w").write(text[:start] + line + ",\n" + text[start:])
            return
    raise UnitFailure(f"no place for {name} in the baseline's port list")


def rename_nets(reference, renamed, pairs):
    text = open(reference).read()
    for old, new in pairs:
        pattern = re.compile(r"\\" + re.escape(old) + r"(?=\s)")
        if re.search(r"\\" + re.escape(new) + r"(?=\s)", text):
            raise UnitFailure(f"rename {old} to {new}: {new} is in use")
        text, count = pattern.subn(lambda match: "\\" + new, text)
        if count == 0:
            raise UnitFailure(f"rename {old} to {new}: no net {old}")
    open(renamed, "w").write(text)


def job(unit, reference):
    clocks, resets, extra = UNITS[unit]
    lines = [
        "input_paths:",
        f"  - ['in/{reference}', 'in/ref.v.boxes']",
        "  - ['in/net.v', 'in/ref.v.boxes']",
        f"verilog_design1_top: '{unit}'",
        f"verilog_design2_top: '{unit}'",
        "liberty_files: [" + ", ".join(f"'{library}'" for library in LIBRARIES) + "]",
        "mode: replace",
        "golden_x: free",
        "coarse_cells: true",
        "clock: [" + ", ".join(f"'{clock}'" for clock in clocks) + "]",
    ]
    if resets:
        lines.append("reset: {" + ", ".join(f"{port}: {value}" for port, value in resets.items()) + "}")
        lines.append("reset_cycles: 3")
    lines += [
        "clock_gates: as_enables",
        "constants: {scan_en: 0}",
        "hints: ['in/stages']",
        f"threads: {THREADS}",
        f"budget_wall_s: {BUDGET_S}",
        "report_json: report.json",
        *extra,
    ]
    return "\n".join(lines) + "\n"


def check(unit, out, baseline_sources, candidate_sources):
    folder = os.path.join(out, unit)
    inputs = os.path.join(folder, "in")
    os.makedirs(inputs)
    say(f"{unit}: started")

    # Write the baseline's reference
    command = ["gatesyn", "ref", "--top", unit, "--threads", str(THREADS)]
    for library in LIBRARIES:
        command += ["--lib", library]
    command += ["-o", "in/ref.v", "--findings", "in/ref.found", *baseline_sources]
    status = run(command, os.path.join(folder, "ref.log"), folder, STEP_TIMEOUT_S)
    if status != 0:
        raise UnitFailure("reference " + ("timed out" if status is None else f"exit {status}"))

    # Synthesize the candidate unit
    command = ["gatesyn", os.path.join(TOOLS, "equiv_unit.tcl"), unit, "in", *candidate_sources]
    status = run(command, os.path.join(folder, "synth.log"), folder, STEP_TIMEOUT_S)
    if status != 0 or not os.path.isfile(os.path.join(inputs, "net.v")):
        raise UnitFailure("synthesis " + ("timed out" if status is None else f"exit {status}"))

    # Rename moved nets
    reference = "ref.v"
    if unit in RENAMES:
        reference = "ref-renamed.v"
        rename_nets(os.path.join(inputs, "ref.v"), os.path.join(inputs, reference), RENAMES[unit])
        say(f"{unit}: {len(RENAMES[unit])} nets renamed in the reference")

    # Prove the unit
    open(os.path.join(folder, "job.yaml"), "w").write(job(unit, reference))
    status = run(["eqcheck", "--config", "job.yaml"], os.path.join(folder, "equiv.log"), folder,
                 KILL_AFTER_S)
    if status is None:
        raise UnitFailure(f"check killed after {KILL_AFTER_S} s")
    report = os.path.join(folder, "report.json")
    if not os.path.isfile(report):
        raise UnitFailure(f"check exit {status}, no report")
    result = json.load(open(report))
    verdict = f"{result.get('verdict')}, exit {status}"
    if status != 0 or result.get("exit_code") != 0 or result.get("verdict") != "EQUIVALENT":
        raise UnitFailure(verdict + (f", {result['why']}" if result.get("why") else ""))
    return verdict


def guarded(unit, out, baseline_sources, candidate_sources):
    start = time.time()
    try:
        line = check(unit, out, baseline_sources, candidate_sources)
        passed = True
    except UnitFailure as failure:
        line = str(failure)
        passed = False
    except Exception as error:
        line = f"crashed: {error!r}"
        passed = False
    line += f", {time.time() - start:.0f} s"
    say(f"{unit}: {'PASS' if passed else 'FAIL'}, {line}")
    return passed, line


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--baseline", default="2a1cbc8")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    began = time.time()

    # The checker refuses a path through a symbolic link
    out = os.path.abspath(arguments.out)
    if os.path.realpath(out) != out:
        say(f"FAIL, {out} lies behind a symbolic link")
        return 1
    if os.path.isdir(out):
        shutil.rmtree(out)
    os.makedirs(out)

    # Take the baseline's RTL from the history
    try:
        baseline = git("rev-parse", "--verify", arguments.baseline + "^{commit}")
    except subprocess.CalledProcessError:
        say(f"FAIL, no commit {arguments.baseline}")
        return 1
    head = git("rev-parse", "HEAD")
    changed = git("status", "--porcelain", "--", "rtl")
    say(f"baseline {baseline[:12]}, candidate rtl/ of the checkout at {head[:12]}"
        + (" with local changes" if changed else ""))
    baseline_root = os.path.join(out, "baseline")
    os.makedirs(baseline_root)
    archive = subprocess.Popen(["git", "-C", REPO, "archive", baseline, "rtl"], stdout=subprocess.PIPE)
    subprocess.run(["tar", "-x", "-C", baseline_root], stdin=archive.stdout, check=True)
    if archive.wait() != 0:
        say("FAIL, git archive of the baseline failed")
        return 1
    candidate_root = os.path.join(out, "candidate")
    shutil.copytree(os.path.join(REPO, "rtl"), os.path.join(candidate_root, "rtl"))
    baseline_sources = sorted(os.path.join(baseline_root, "rtl", name)
                              for name in os.listdir(os.path.join(baseline_root, "rtl")) if name.endswith(".sv"))
    candidate_sources = sorted(os.path.join(candidate_root, "rtl", name)
                               for name in os.listdir(os.path.join(candidate_root, "rtl")) if name.endswith(".sv"))

    # Compare ports and add the candidate's new inputs to the baseline
    results = {}
    try:
        baseline_ports = ports(baseline_root, baseline_sources, os.path.join(out, "ports-baseline.log"))
        candidate_ports = ports(candidate_root, candidate_sources, os.path.join(out, "ports-candidate.log"))
    except UnitFailure as failure:
        say(f"FAIL, {failure}")
        return 1
    for unit in UNITS:
        if unit not in baseline_ports or unit not in candidate_ports:
            results[unit] = (False, "module missing in " + ("the baseline" if unit not in baseline_ports else "the candidate"))
            continue
        old, new = baseline_ports[unit], candidate_ports[unit]
        problems = [f"{name} {old[name]} against {new.get(name)}" for name in old if old[name] != new.get(name)]
        added = [name for name in new if name not in old]
        problems += [f"{name} is a new {new[name][0]}" for name in added if new[name][0] != "input"]
        if problems:
            results[unit] = (False, "ports differ: " + "; ".join(problems))
            continue
        try:
            for name in added:
                add_port(os.path.join(baseline_root, "rtl", f"{unit}.sv"),
                         os.path.join(candidate_root, "rtl", f"{unit}.sv"), name, list(new))
                say(f"{unit}: {name} added to the baseline as an unused input")
        except UnitFailure as failure:
            results[unit] = (False, str(failure))

    # Confirm the patched ports
    if any(name for unit in UNITS for name in candidate_ports.get(unit, {}) if name not in baseline_ports.get(unit, {})):
        try:
            patched = ports(baseline_root, baseline_sources, os.path.join(out, "ports-patched.log"))
        except UnitFailure as failure:
            say(f"FAIL, {failure}")
            return 1
        for unit in UNITS:
            if unit not in results and patched.get(unit) != candidate_ports[unit]:
                results[unit] = (False, "ports still differ after the added inputs")
    for unit, (_, line) in results.items():
        say(f"{unit}: FAIL, {line}")

    # Prove the units, two at a time
    with concurrent.futures.ThreadPoolExecutor(max_workers=PARALLEL) as pool:
        futures = {unit: pool.submit(guarded, unit, out, baseline_sources, candidate_sources)
                   for unit in UNITS if unit not in results}
        for unit, future in futures.items():
            results[unit] = future.result()

    # Summarize
    width = max(len(unit) for unit in UNITS)
    print(flush=True)
    for unit in UNITS:
        passed, line = results[unit]
        say(f"{unit:<{width}}  {'PASS' if passed else 'FAIL'}  {line}")
    passed = all(results[unit][0] for unit in UNITS)
    failed = sum(not results[unit][0] for unit in UNITS)
    say(f"{len(UNITS)} units against {baseline[:12]} in {time.time() - began:.0f} s")
    say("PASS" if passed else f"FAIL, {failed} of {len(UNITS)} units")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
