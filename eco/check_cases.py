#!/usr/bin/env python3
# ECO case comparison

import argparse
import pathlib
import shutil
import sys
import tempfile

STATUS_ADDRESS = 0x014
CAPPED_FIELD = 0xFE000000


def outside_field(base, patched):
    return (int(base, 16) ^ int(patched, 16)) & ~CAPPED_FIELD & 0xFFFFFFFF


def compare_line(base, patched):
    if base == patched:
        return None
    old = base.split()
    new = patched.split()
    if len(old) != len(new) or old[0] != new[0]:
        return "record changed"

    # STATUS reads may differ in bits 31:25 of their value and mask
    if old[0] == "read" and old[1] == new[1] and int(old[1], 16) & ~0x3 == STATUS_ADDRESS:
        if any(outside_field(a, b) for a, b in zip(old[2:], new[2:])):
            return "STATUS read differs outside bits 31:25"
        return None

    # So may the snapshot of a core reset during a STATUS read
    if old[0] == "status_reset" and old[1:3] == new[1:3] and old[4:] == new[4:]:
        if outside_field(old[3], new[3]):
            return "STATUS snapshot differs outside bits 31:25"
        return None
    return "line changed"


def compare_file(base_path, patched_path):
    base = base_path.read_text().splitlines()
    patched = patched_path.read_text().splitlines()
    faults = []
    if len(patched) < len(base):
        faults.append(f"{len(patched)} lines, fewer than the base's {len(base)}")
    changed = 0
    for number, (old, new) in enumerate(zip(base, patched), 1):
        reason = compare_line(old, new)
        if reason:
            faults.append(f"line {number}: {reason}: '{old}' became '{new}'")
        elif old != new:
            changed += 1
    appended = patched[len(base):]
    inputs = sum(line.startswith("I ") for line in appended)
    rbgs = sum(line.startswith("O 1 ") for line in appended)
    return faults, f"{changed} STATUS expectations changed, {len(appended)} lines appended " \
                   f"({inputs} input beats, {rbgs} RBGs)"


def compare(base_folder, patched_folder, quiet=False):
    base_names = sorted(path.name for path in base_folder.glob("*.txt"))
    patched_names = sorted(path.name for path in patched_folder.glob("*.txt"))
    if not base_names:
        print(f"check_cases: no case file in {base_folder}")
        return False
    passed = True
    for name in sorted(set(base_names) ^ set(patched_names)):
        print(f"check_cases: {name} is in only one of the two folders")
        passed = False
    for name in base_names:
        if name not in patched_names:
            continue
        faults, summary = compare_file(base_folder / name, patched_folder / name)
        if faults:
            passed = False
            print(f"check_cases: {name}: FAIL, {len(faults)} faults")
            for fault in faults[:3]:
                print(f"  {fault}")
        elif not quiet:
            print(f"check_cases: {name}: base stimulus kept, {summary}")
    return passed


# Planted faults: each one alone must fail

def change_stimulus(lines):
    number = next(k for k, line in enumerate(lines) if line.startswith("I "))
    fields = lines[number].split()
    fields[-1] = f"{int(fields[-1], 16) ^ 1:0{len(fields[-1])}x}"
    lines[number] = " ".join(fields)


def change_busy(lines):
    number = next(k for k, line in enumerate(lines) if line.startswith("read 014 "))
    fields = lines[number].split()
    fields[2] = f"{int(fields[2], 16) ^ 0x01000000:08x}"
    lines[number] = " ".join(fields)


def change_other_read(lines):
    number = next(k for k, line in enumerate(lines) if line.startswith("read 010 "))
    fields = lines[number].split()
    fields[3] = f"{int(fields[3], 16) & ~CAPPED_FIELD:08x}"
    lines[number] = " ".join(fields)


def change_output(lines):
    number = next(k for k, line in enumerate(lines) if line.startswith("O "))
    fields = lines[number].split()
    fields[2] = f"{int(fields[2], 16) ^ (1 << 17):05x}"
    lines[number] = " ".join(fields)


def insert_beat(lines):
    number = next(k for k, line in enumerate(lines) if line.startswith("I "))
    lines.insert(number, lines[number])


def change_snapshot(lines):
    number = next(k for k, line in enumerate(lines) if line.startswith("status_reset "))
    fields = lines[number].split()
    fields[3] = f"{int(fields[3], 16) ^ 0x00010000:08x}"
    lines[number] = " ".join(fields)


FAULTS = [
    ("an input beat changed", "limits.txt", change_stimulus),
    ("an input beat inserted", "registers.txt", insert_beat),
    ("a STATUS read changed in bit 24", "registers.txt", change_busy),
    ("a CAP read masked in bits 31:25", "limits.txt", change_other_read),
    ("an output beat's converged bit flipped", "workload.txt", change_output),
    ("a STATUS snapshot changed in bit 16", "status_reset.txt", change_snapshot),
    ("a case file removed", "interferer.txt", None),
]


def planted(base_folder, patched_folder):
    caught = 0
    for text, name, plant in FAULTS:
        with tempfile.TemporaryDirectory() as folder:
            bad = pathlib.Path(folder)
            for path in patched_folder.glob("*.txt"):
                shutil.copy(path, bad / path.name)
            if plant is None:
                (bad / name).unlink()
            else:
                lines = (bad / name).read_text().splitlines()
                plant(lines)
                (bad / name).write_text("\n".join(lines) + "\n")
            print(f"check_cases: planted fault, {text} in {name}")
            if compare(base_folder, bad, quiet=True):
                print(f"check_cases: planted fault passed: {text}")
            else:
                caught += 1
    print(f"check_cases: {caught} of {len(FAULTS)} planted faults failed")
    return caught == len(FAULTS)


def main():
    parser = argparse.ArgumentParser(description="Check that patched cases keep the base stimulus")
    parser.add_argument("base", help="folder of the base case files")
    parser.add_argument("patched", help="folder of the patched case files")
    parser.add_argument("--fault", action="store_true", help="plant faults in copies of the patched files")
    arguments = parser.parse_args()
    base_folder = pathlib.Path(arguments.base)
    patched_folder = pathlib.Path(arguments.patched)

    # Compare the real files first, so that a planted fault is the only fault
    if not compare(base_folder, patched_folder):
        sys.exit("check_cases: FAIL")
    if not arguments.fault:
        print("check_cases: PASS")
        return

    if not planted(base_folder, patched_folder):
        sys.exit("check_cases: a planted fault passed, so the check is broken")
    print("check_cases: every planted fault failed, as it must")


if __name__ == "__main__":
    main()
