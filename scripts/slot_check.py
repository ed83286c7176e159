#!/usr/bin/env python3
# Slot cycle check
import argparse
import cmath
import json
import math
import random
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "tests"))
sys.path.insert(0, str(ROOT / "model"))
from gen_cases import Case, Scene, LANE_COUNTS, LAST_INDEX, PORTS, length_of  # noqa: E402
from nice_model import cycles  # noqa: E402

LANES = 2
THREADS = 4
SLOT_CYCLES = 500000
SEED = 138
NOISE_COUNTS = 2000
INTERFERER_COUNTS = 12000
CAPPED = ["square", "check", "update"] * 3
BENCH_LINE = re.compile(r"^(test |note|progress|params|throughput|schedule|FIGURE|summary|ERROR|BENCH)")


def say(text):
    print(f"slot-check: {text}", flush=True)


# Convert a deviation per part in counts to the power that Scene takes
def power(counts):
    return 2 * (counts / 32768) ** 2


# Write one slot with the interferer turning between two directions, or steady
def write_case(path, steady):
    phases = random.Random(SEED)
    directions = [[cmath.exp(1j * phases.uniform(0, 2 * math.pi)) for _ in range(PORTS)] for _ in range(2)]
    if steady:
        directions = directions[:1] * 2
    scenes = [Scene(power(NOISE_COUNTS), [(power(INTERFERER_COUNTS), direction)]) for direction in directions]
    case = Case("slot", SEED)
    case.limit(1000000)
    case.config(0, 0x200, 0x100, 3)
    case.note(f"one slot of 138 RBGs, interferer direction {'steady' if steady else 'alternating by index'}")
    for index in range(LAST_INDEX + 1):
        for carrier in (0, 1):
            case.rbg(carrier, index, scenes[index % 2])

    # Stamp the first accepted beat, then drain
    # The mark comes a quarter cycle after the accepting edge, so it rounds to the same ns as a tlast stamp.
    case.wait_input(case.inputs - 1)
    case.mark("first_beat_ns")
    case.drain()

    # Compare with the model's schedule
    sums = [sum(cycles(lanes, length_of(result["index"]), result["first"], result["path"])
                for result in case.results[1:]) for lanes in LANE_COUNTS]
    case.emit("params")
    case.emit("throughput", *sums)
    case.status()
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_text("\n".join(case.lines) + "\n")
    say(f"wrote {path}: {case.inputs} input beats, {case.outputs} output beats, {len(case.results)} RBGs")
    return case.results


def report_model(results):
    warm = [result for result in results if not result["first"]]
    restarts = sum(result["restart"] for result in results)
    capped = sum(result["iterations"] == 3 and not result["converged"] for result in results)
    say(f"model: {restarts} of {len(results)} RBGs restart ({len(warm)} warm), {capped} reach cap 3 unconverged")
    cold = cycles(LANES, 48, True, CAPPED)
    warm_capped = cycles(LANES, 48, False, CAPPED)
    restarted = cycles(LANES, 48, False, ["square", "check", "abandon", "restart"] + CAPPED)
    say(f"model at LANES {LANES}, 48 elements: cold {cold}, warm capped {warm_capped}, "
        f"restarted capped {restarted} cycles")

    # Add the first RBG's beats ahead of its formation and one idle cycle between RBGs
    total = sum(cycles(LANES, length_of(result["index"]), result["first"], result["path"]) for result in results)
    span = length_of(results[0]["index"]) + total + len(results) - 1
    say(f"model slot span: {span} cycles ({length_of(results[0]['index'])} input beats, {total} in RBG schedules, "
        f"{len(results) - 1} idle)")

    # Take the restarts out to find how many the slot can hold
    restart_cost = restarted - warm_capped
    saved = sum(cycles(LANES, length_of(result["index"]), result["first"], result["path"])
                - cycles(LANES, length_of(result["index"]), result["first"], result["path"][4:])
                for result in results if result["restart"])
    plain = span - saved
    say(f"model: without restarts the slot takes {plain} cycles, and each restart adds {restart_cost}, "
        f"so at most {(SLOT_CYCLES - plain) // restart_cost} restarts fit in {SLOT_CYCLES}")
    return span


# Compile the RTL and bench
def build(work):
    design = json.loads((ROOT / "design.json").read_text())
    sources = [ROOT / name for name in design["files"] + design["bench"]["files"]]
    # Take the clock gate cell from the power bench's zero-delay models, since the RTL instantiates it
    sources += [ROOT / "tb/fakeram7_64x256.sv", ROOT / "tests/power/asap7_sequential.sv"]
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--timescale", "1ns/1ps", "-j", str(THREADS), "--build-jobs", str(THREADS),
               "--top-module", design["bench"]["top"], "--Mdir", str(work / "obj"), "-o", "sim",
               *map(str, sources)]
    say(f"compiling with Verilator on {THREADS} threads, log in {work / 'verilator.log'}")
    started = time.time()
    with open(work / "verilator.log", "w") as log:
        code = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode
    if code != 0 or not (work / "obj/sim").exists():
        raise SystemExit(f"slot-check: Verilator failed with code {code}, see {work / 'verilator.log'}")
    say(f"compiled in {time.time() - started:.0f} s")
    return work / "obj/sim"


# Run the case and keep the bench's own lines
def simulate(binary, work):
    say(f"running +test=slot in {work}, log in {work / 'slot.log'}")
    started = time.time()
    lines = []
    with open(work / "slot.log", "w") as log:
        process = subprocess.Popen([str(binary), "+test=slot"], cwd=work, stdout=subprocess.PIPE,
                                   stderr=subprocess.STDOUT, text=True)
        for line in process.stdout:
            log.write(line)
            lines.append(line.rstrip())
            if BENCH_LINE.match(line):
                print(f"  {line.rstrip()}", flush=True)
        code = process.wait()
    say(f"simulated in {time.time() - started:.0f} s, exit code {code}")
    return code, lines


def main():
    parser = argparse.ArgumentParser(description="Cycles of one slot of 138 RBGs on the RTL")
    parser.add_argument("--work", default=str(ROOT / "build/slot-check"))
    parser.add_argument("--steady", action="store_true",
                        help="keep the interferer's direction, so that warm starts do not restart")
    arguments = parser.parse_args()
    work = Path(arguments.work).absolute() / ("steady" if arguments.steady else "turning")
    work.mkdir(parents=True, exist_ok=True)

    results = write_case(work / "tests/cases/slot.txt", arguments.steady)
    model_span = report_model(results)
    code, lines = simulate(build(work), work)

    # Measure from the first accepted beat to the last tlast
    figures = dict(re.findall(r"^FIGURE (\w+) (-?\d+)$", "\n".join(lines), re.M))
    if "first_beat_ns" not in figures or "load_end_ns" not in figures:
        say("FAIL: the bench printed no first-beat mark or last-tlast time")
        return 1
    span = int(figures["load_end_ns"]) - int(figures["first_beat_ns"])
    say(f"RTL slot span: {span} cycles from the first accepted beat to the last tlast, "
        f"model {model_span}, difference {span - model_span:+d}, slot {SLOT_CYCLES}")

    # Judge the bench and the span
    if code != 0 or "BENCH PASS" not in lines or "BENCH FAIL" in lines:
        say("FAIL: the bench did not pass")
        return 1
    if span > SLOT_CYCLES:
        say(f"FAIL: the slot takes {span} cycles, {span - SLOT_CYCLES} more than {SLOT_CYCLES}")
        return 1
    say(f"PASS: the slot takes {span} cycles, {SLOT_CYCLES - span} fewer than {SLOT_CYCLES}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
