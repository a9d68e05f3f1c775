#!/usr/bin/env python3
"""Keep flow stages whose inputs have the same content as when they were built.

make judges stages by file dates, which a fresh checkout resets. 'save STAGE'
records a hash of the stage's inputs after it was built. 'restore' walks the
stages in order and, while each stage's recorded hash equals the hash of its
inputs now, makes its results newer than every input, so make keeps them.
"""
import glob
import hashlib
import os
import sys
import time

RESULTS = "build/flow/results/asap7/kewanee_trf/{}"
STAMPS = "build/flow/stamps"

# The routed ECO runs in the flow variant eco, the timing ECO in teco, the patch ECO in patch, the swap ECO and finish
# in final, the stages before them in base.
COMMON = ["flow/config.mk"]
STAGES = [
    ("synth", ["rtl/*.sv", "rtl/files.f", "flow/synth*.tcl", "flow/*.v", "constraints/*.sdc"], "1_", "base"),
    ("floorplan", ["flow/floorplan*.tcl", "flow/pins*.tcl", "flow/pdn*.tcl", "flow/macro*.tcl", "flow/tap*.tcl",
                   "flow/passthrough*.tcl", "flow/scan*.tcl"], "2_", "base"),
    ("place", ["flow/place*.tcl", "flow/*global_place*.tcl", "flow/scan*.tcl"], "3_", "base"),
    ("cts", ["flow/*cts*.tcl"], "4_", "base"),
    ("grt", ["flow/grt*.tcl", "flow/route*.tcl"], "5_1_", "base"),
    ("route", ["flow/route*.tcl", "flow/drt*.tcl"], "5_", "base"),
    ("eco", ["flow/eco*.tcl"], "5_", "eco"),
    ("timing_eco", ["flow/timing_eco*.tcl", "scripts/check_clock_arrival.tcl"], "5_", "teco"),
    ("patch_eco", ["flow/patch_eco*", "scripts/hold_buffer_slack.tcl", "scripts/select_hold_buffers.py",
                   "scripts/corner_liberty.tcl"], "5_", "patch"),
    ("swap_eco", ["flow/swap_eco*.tcl"], "5_", "final"),
    ("finish", ["flow/final*.tcl", "flow/fill*.tcl", "flow/layer_rc*.tcl"], "6_", "final"),
]


def digest(patterns, previous):
    hasher = hashlib.sha256(previous.encode())
    for pattern in COMMON + patterns:
        for path in sorted(glob.glob(pattern)):
            hasher.update(path.encode())
            with open(path, "rb") as handle:
                hasher.update(handle.read())
    return hasher.hexdigest()


def hashes():
    previous = ""
    for name, patterns, _, _ in STAGES:
        previous = digest(patterns, previous)
        yield name, previous


# Results that a stage writes under other names. ORFS writes clock_period.txt again whenever the SDC's date is
# newer, and a fresh copy of the tree then started synthesis over although no input had changed.
EXTRA = {"1_": ["clock_period.txt", "reset_sync_instances.txt"]}
# Targets that ORFS keeps outside the results. The final report's target is its log: left older than the results
# that restore had made newer, it ran the final report and the GDS merge again after sign-off (run r23).
LOGS = "build/flow/logs/asap7/kewanee_trf/{}"
EXTRA_LOGS = {"6_": ["6_report.log"]}


def outputs(prefix, variant):
    results = RESULTS.format(variant)
    logs = LOGS.format(variant)
    files = glob.glob(os.path.join(results, prefix + "*"))
    files += [os.path.join(results, name) for name in EXTRA.get(prefix, [])
              if os.path.exists(os.path.join(results, name))]
    files += [os.path.join(logs, name) for name in EXTRA_LOGS.get(prefix, [])
              if os.path.exists(os.path.join(logs, name))]
    return sorted(files)


def save(stage):
    os.makedirs(STAMPS, exist_ok=True)
    for name, value in hashes():
        if name == stage:
            with open(os.path.join(STAMPS, name + ".sha256"), "w") as handle:
                handle.write(value + "\n")
            return 0
    print(f"stage_cache: unknown stage {stage}", file=sys.stderr)
    return 1


def restore():
    now = time.time()
    for step, (name, value) in enumerate(hashes()):
        stamp = os.path.join(STAMPS, name + ".sha256")
        prefix, variant = next((p, v) for n, _, p, v in STAGES if n == name)
        files = outputs(prefix, variant)
        if not files or not os.path.exists(stamp):
            break
        with open(stamp) as handle:
            if handle.read().strip() != value:
                print(f"stage_cache: {name} inputs changed, rebuilt from here")
                break
        for path in files:
            os.utime(path, (now + step, now + step))
        print(f"stage_cache: {name} kept")
    return 0


if __name__ == "__main__":
    if len(sys.argv) == 2 and sys.argv[1] == "restore":
        sys.exit(restore())
    if len(sys.argv) == 3 and sys.argv[1] == "save":
        sys.exit(save(sys.argv[2]))
    print("usage: stage_cache.py restore | save STAGE", file=sys.stderr)
    sys.exit(2)
