#!/usr/bin/env python3
"""Release 1.4 test cases against release 1.3's."""

import argparse
import os
import sys

RESULT_WORDS = 19
TAPS_SATURATED = 1 << 9


def read_hex(path):
    with open(path) as stream:
        return [int(line, 16) for line in stream if line.strip() and not line.startswith("//")]


def results(path):
    """Frame number to its (mask, word) pairs, in the file's order."""
    values = read_hex(path)
    frames = {}
    for index in range(values[0]):
        entry = values[1 + index * (RESULT_WORDS + 1):1 + (index + 1) * (RESULT_WORDS + 1)]
        frames[entry[0]] = [(value >> 64, value & ((1 << 64) - 1)) for value in entry[1:]]
    return frames


def compare(name, base, patched):
    """Print how run `name` differs; return the faults found."""
    faults = []

    # Stimulus and derotated samples, entry by entry, up to the end of the base run
    for suffix in (".stim.hex", ".ds.hex"):
        old = read_hex(os.path.join(base, name + suffix))
        new = read_hex(os.path.join(patched, name + suffix))
        if old == new:
            continue
        if name in grown_runs and new[0] >= old[0]:
            changed = [index for index in range(1, old[0] + 1) if old[index] != new[index]]
            if changed:
                faults.append(f"{name}{suffix}: {len(changed)} entries of the base run changed")
            else:
                print(f"{name}{suffix}: base run unchanged, {new[0] - old[0]} entries added")
            continue
        faults.append(f"{name}{suffix} differs")

    # Results: only bit 9 of word 0 may differ
    old = results(os.path.join(base, name + ".est.hex"))
    new = results(os.path.join(patched, name + ".est.hex"))
    flagged = []
    for frame, words in old.items():
        if frame not in new:
            faults.append(f"{name}: frame {frame} is no longer expected")
            continue
        for index, ((old_mask, old_word), (new_mask, new_word)) in enumerate(zip(words, new[frame])):
            allowed = TAPS_SATURATED if index == 0 else 0
            if (old_mask ^ new_mask) or (old_word ^ new_word) & ~allowed:
                faults.append(f"{name}: frame {frame} word {index} differs beyond bit 9 of word 0, "
                              f"{old_mask:016x}/{old_word:016x} against {new_mask:016x}/{new_word:016x}")
            elif old_word ^ new_word:
                flagged.append(frame)
        if words[0][1] & TAPS_SATURATED:
            faults.append(f"{name}: frame {frame} has bit 9 set in the base vectors")
    added = [frame for frame in new if frame not in old]
    if added and name not in grown_runs:
        faults.append(f"{name}: frames {added} added")
    set_frames = [frame for frame in new if new[frame][0][1] & TAPS_SATURATED]
    print(f"{name}: {len(old)} base frames, {len(flagged)} with only bit 9 changed {flagged}, "
          f"{len(added)} added {added}; taps_saturated set in frames {set_frames}")
    return faults


parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--base", required=True, help="release 1.3's tests/cases")
parser.add_argument("--patched", required=True, help="the cases written by the patched generator")
parser.add_argument("--grown", action="append", default=[],
                    help="a run that the patch extends with frames after its base ones")
parser.add_argument("runs", nargs="+")
arguments = parser.parse_args()
grown_runs = set(arguments.grown)

faults = []
for run in arguments.runs:
    try:
        faults += compare(run, arguments.base, arguments.patched)
    except (OSError, ValueError, IndexError) as error:
        faults.append(f"{run}: {error}")
for fault in faults:
    print(f"compare cases: FAIL {fault}")
if faults:
    sys.exit(1)
print(f"compare cases: pass, {len(arguments.runs)} runs differ from release 1.3 only in bit 9 of word 0 "
      "and in the frames added")
