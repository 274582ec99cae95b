#!/usr/bin/env python3
# Scan shift simulation of the placed design
import argparse
import hashlib
import os
import re
import subprocess
import sys
import time

from scan_trace import Netlist, cell_outputs

HERE = os.path.dirname(os.path.abspath(__file__))
CHAINS = 8
MARKER_BITS = 64


def fail(message):
    print(f"scan: FAIL {message}")
    sys.exit(1)


def run(command, log_path, timeout):
    print(f"scan: running {os.path.basename(command[0])}, log in {log_path}")
    with open(log_path, "w") as log:
        try:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            fail(f"{command[0]} ran past {timeout} s")
    if result.returncode != 0:
        fail(f"{command[0]} exited with {result.returncode}, see {log_path}")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def lfsr_bits(seed, count):
    state = (seed * 0x9E3779B9 + 0x1234567) & 0xFFFFFFFF or 1
    bits = []
    for _ in range(count):
        bit = ((state >> 31) ^ (state >> 21) ^ (state >> 1) ^ state) & 1
        state = ((state << 1) | bit) & 0xFFFFFFFF
        bits.append(bit)
    return bits


def chain_pattern(index, length):
    """Marker, alternating bits, walking one, walking zero, then pseudo-random fill"""
    bits = lfsr_bits(index + 1, MARKER_BITS)
    bits += [position % 2 for position in range(64)]
    bits += [int(position % 9 == 0) for position in range(72)]
    bits += [int(position % 9 != 0) for position in range(72)]
    bits += lfsr_bits(index + 101, max(0, length - len(bits)))
    return bits[:length]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", help="placed DEF with the chains stitched")
    parser.add_argument("--stage-log", help="stage log whose DEF checksum must match")
    parser.add_argument("--netlist", help="gate netlist to use in place of the DEF")
    parser.add_argument("--work", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    started = time.time()
    os.makedirs(args.work, exist_ok=True)
    work = os.path.abspath(args.work)

    # Kit views from the flow settings
    for name in ("TECH_LEF", "SC_LEF", "ADDITIONAL_LEFS", "SLOW_LIB_FILES"):
        if not os.environ.get(name):
            fail(f"{name} is not set; run through make")
    libraries = os.environ["SLOW_LIB_FILES"].split()

    # Gate netlist from the DEF
    netlist_path = os.path.join(work, "fsync.v")
    if args.netlist:
        netlist_path = os.path.abspath(args.netlist)
        if not os.path.isfile(netlist_path):
            fail(f"no netlist {netlist_path}")
    else:
        if not args.def_file or not os.path.isfile(args.def_file):
            fail(f"no DEF {args.def_file}")
        def_copy = os.path.join(work, "placed.def")
        subprocess.run(["cp", args.def_file, def_copy], check=True)
        if args.stage_log:
            if not os.path.isfile(args.stage_log):
                fail(f"no stage log {args.stage_log}")
            written = re.findall(r"^wrote \S*?" + re.escape(os.path.basename(args.def_file)) + r" sha256=(\w+)",
                                 open(args.stage_log).read(), re.M)
            if not written:
                fail(f"{args.stage_log} has no checksum of the DEF")
            if written[-1] != sha256(def_copy):
                fail(f"{args.def_file} differs from the one its stage wrote, the stage may be running")
            print("scan: DEF checksum matches the stage log")
        environment = dict(os.environ, NETLIST_DEF=def_copy, NETLIST_OUT=netlist_path)
        command = ["openroad", "-no_init", "-no_splash", "-exit", os.path.join(HERE, "write_netlist.tcl")]
        print("scan: writing the gate netlist from the DEF")
        with open(os.path.join(work, "netlist.log"), "w") as log:
            result = subprocess.run(command, env=environment, stdout=log, stderr=subprocess.STDOUT,
                                    timeout=600)
        if result.returncode != 0 or not os.path.isfile(netlist_path):
            fail(f"netlist not written, see {work}/netlist.log")

    # Cell models from the Liberty
    models_path = os.path.join(work, "cells.v")
    run([sys.executable, os.path.join(HERE, "cell_models.py"), "--cells", libraries[0],
         "--macros", *libraries[1:], "--out", models_path], os.path.join(work, "cell_models.log"), 300)

    # Chains and scan enables from the netlist
    print(f"scan: tracing chains in {netlist_path}")
    try:
        netlist = Netlist(open(netlist_path).read(), cell_outputs(open(models_path).read()))
    except ValueError as error:
        fail(str(error))
    flops = netlist.scan_flops()
    enabled = 0
    for name in flops:
        source, inverted = netlist.source(netlist.pins[name].get("SCE", ""))
        if source == "scan_en" and not inverted:
            enabled += 1
    print(f"scan: {len(flops)} scan flops, {enabled} with SE from scan_en")
    if enabled != len(flops):
        fail(f"{len(flops) - enabled} scan flops take SE from elsewhere")
    traced = []
    inversions = []
    for index in range(CHAINS):
        try:
            chain, inverted = netlist.trace_chain(index)
        except ValueError as error:
            fail(str(error))
        traced.append(len(chain))
        inversions.append(inverted)
        print(f"scan: chain {index} traced through {len(chain)} flops{', inverting' if inverted else ''}")
    if sum(traced) != len(flops):
        fail(f"chains hold {sum(traced)} of {len(flops)} scan flops")

    # Patterns at least 32 bits longer than the longest chain
    pattern_length = max(traced) + 288
    cycles = pattern_length + max(traced) + 1
    patterns = [chain_pattern(index, cycles) for index in range(CHAINS)]
    pattern_path = os.path.join(work, "pattern.txt")
    with open(pattern_path, "w") as handle:
        for cycle in range(cycles):
            handle.write("".join(str(patterns[index][cycle]) for index in reversed(range(CHAINS))) + "\n")
    print(f"scan: {pattern_length} pattern bits a chain, {cycles} shift cycles")

    # Simulator build, reused while its inputs are unchanged
    bench = os.path.join(HERE, "scan_shift_tb.sv")
    build = os.path.join(work, "obj")
    stamp = os.path.join(build, "inputs.sha256")
    inputs_hash = "".join(sha256(path) for path in (models_path, netlist_path, bench))
    binary = os.path.join(build, "Vscan_shift_tb")
    if os.path.isfile(binary) and os.path.isfile(stamp) and open(stamp).read() == inputs_hash:
        print("scan: simulator inputs unchanged, build reused")
    else:
        if os.path.isfile(stamp):
            os.remove(stamp)
        run(["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN",
             "--top-module", "scan_shift_tb", "--x-assign", "unique", "--x-initial", "unique",
             "-j", str(args.threads), "-Mdir", build, models_path, netlist_path, bench],
            os.path.join(work, "verilator.log"), 1800)
        with open(stamp, "w") as handle:
            handle.write(inputs_hash)

    # Shift from a random start state
    observed_path = os.path.join(work, "observed.txt")
    if os.path.exists(observed_path):
        os.remove(observed_path)
    run([binary, f"+pattern={pattern_path}", f"+observed={observed_path}", f"+cycles={cycles}",
         "+verilator+rand+reset+2", f"+verilator+seed+{args.seed}"], os.path.join(work, "simulation.log"), 600)
    lines = open(observed_path).read().split() if os.path.isfile(observed_path) else []
    if len(lines) != cycles - 1 or any(not re.fullmatch(r"[01]{8}", line) for line in lines):
        fail(f"{observed_path} does not hold {cycles - 1} lines of 8 bits")

    # Compare each scan_out with its pattern
    failures = 0
    for index in range(CHAINS):
        observed = [None] + [int(line[CHAINS - 1 - index]) for line in lines]
        expected = [bit ^ inversions[index] for bit in patterns[index][:pattern_length]]
        marker = expected[:MARKER_BITS]
        measured = next((delay for delay in range(1, cycles - pattern_length + 1)
                         if observed[delay:delay + MARKER_BITS] == marker), None)
        if measured is None:
            print(f"scan: chain {index} FAIL, the marker never reached scan_out[{index}]")
            failures += 1
            continue
        wrong = sum(observed[measured + position] != expected[position] for position in range(pattern_length))
        ok = wrong == 0 and measured == traced[index]
        print(f"scan: chain {index} {'pass' if ok else 'FAIL'}, {measured} cycles from scan_in[{index}] to "
              f"scan_out[{index}] against {traced[index]} traced flops, {wrong} of {pattern_length} bits wrong")
        failures += not ok

    elapsed = time.time() - started
    if failures:
        fail(f"{failures} of {CHAINS} chains, {elapsed:.0f} s")
    print(f"scan: PASS, {CHAINS} chains and {sum(traced)} flops shifted in {elapsed:.0f} s")


if __name__ == "__main__":
    main()
