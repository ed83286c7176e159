#!/usr/bin/env python3
# Scan shift simulation
import argparse
import json
import os
import random
import re
import subprocess
import sys
import threading
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CELL_MODELS = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/verilog/stdcell"
BENCH = ROOT / "tests/scan/scan_shift_tb.sv"
SRAM_MODEL = ROOT / "tb/fakeram7_64x256.sv"
CHAIN_COUNT = 9
EXTRA_SHIFTS = 128

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+\s|\w+)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]*)\s*\)")

started = time.monotonic()


def say(message):
    print(f"scan shift: {message}", flush=True)


def fail(message):
    say(f"FAIL {message}")
    sys.exit(1)


def plain(name):
    return name.strip().replace("\\", "")


def elapsed():
    return f"{time.monotonic() - started:.0f} s"


def read_chains(path):
    try:
        chains = json.loads(path.read_text())["chains"]
    except (OSError, ValueError, KeyError) as error:
        fail(f"cannot read the chains from {path}: {error}")
    chains = sorted(chains, key=lambda chain: chain["index"])
    if [chain["index"] for chain in chains] != list(range(CHAIN_COUNT)):
        fail(f"{path} must list chains 0 to {CHAIN_COUNT - 1}")
    seen = set()
    for chain in chains:
        index = chain["index"]
        if chain.get("scan_in") != f"scan_in[{index}]" or chain.get("scan_out") != f"scan_out[{index}]":
            fail(f"chain {index} does not run from scan_in[{index}] to scan_out[{index}]")
        if not chain["flops"]:
            fail(f"chain {index} is empty")
        for flop in chain["flops"]:
            if plain(flop) in seen:
                fail(f"flop {flop} is listed twice")
            seen.add(plain(flop))
    return chains


def read_instances(text):
    instances = {}
    for match in INSTANCE.finditer(text):
        pins = {pin: net for pin, net in CONNECTION.findall(match.group(3))}
        instances[plain(match.group(2))] = (match.group(1), pins, match.start(3), match.end(3))
    return instances


def check_flops(chains, instances):
    for chain in chains:
        for flop in chain["flops"]:
            cell = instances.get(plain(flop), ("",))[0]
            if not cell.startswith("SDFH"):
                fail(f"chain {chain['index']} flop {flop} is not an SDFH cell in the netlist ({cell or 'missing'})")


# Copy the cell models
# The LVT and SLVT copies rename the RVT models. The copies of the sequential
# models, RVT included, delay every flop output by 10 ps. The models have zero
# delay, so a gated clock that passes more buffers than a chain link would
# otherwise capture the new data in the same time step and skip a flop.
def model_copies(work):
    sources = sorted(CELL_MODELS.glob("asap7sc7p5t_*_RVT_TT_*.v"))
    if len(sources) != 5:
        fail(f"expected five RVT cell model files in {CELL_MODELS}, found {len(sources)}")
    models = []
    (work / "cells").mkdir(parents=True, exist_ok=True)
    for source in sources:
        sequential = "_SEQ_" in source.name
        if not sequential:
            models.append(source)
        for flavour in ("R", "L", "SL") if sequential else ("L", "SL"):
            copy = work / "cells" / source.name.replace("_RVT_", f"_{flavour}VT_")
            if not copy.exists() or copy.stat().st_mtime < max(source.stat().st_mtime, Path(__file__).stat().st_mtime):
                text = re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", source.read_text())
                if sequential:
                    text, delayed = re.subn(r"\bbuf \((QN?), (int_fwire_IQN?)\);", r"buf #0.01 (\1, \2);", text)
                    if delayed < 20:
                        fail(f"only {delayed} flop outputs found in {source}")
                copy.write_text(text)
            models.append(copy)
    return models


# Break one link of a chain in a copy of the netlist
# The SI of the flop in the middle of the chain is moved to the QN of the flop
# two places ahead, so the chain loses exactly one flop and its parity flips.
def plant_fault(text, instances, chains, work):
    chain = max(chains[:8], key=lambda candidate: len(candidate["flops"]))
    flops = chain["flops"]
    if len(flops) < 3:
        fail("no chain is long enough to break")
    position = len(flops) // 2
    victim = plain(flops[position])
    skipped = plain(flops[position - 1])
    source = plain(flops[position - 2])
    qn_net = instances[source][1].get("QN", "")
    pins, start, end = instances[victim][1:]
    if not qn_net or "SI" not in pins:
        fail(f"cannot rewire {victim}")
    body = text[start:end]
    rewired = CONNECTION.sub(lambda match: f".SI({qn_net})" if match.group(1) == "SI" else match.group(0), body)
    faulty = work / "fault.v"
    faulty.write_text(text[:start] + rewired + text[end:])
    say(f"fault: chain {chain['index']} flop {position} ({victim}) SI moved from {pins['SI'].strip()}"
        f" to {qn_net.strip()}, the QN of flop {position - 2}, so {skipped} is skipped")
    return faulty, chain["index"]


def write_pattern(path, shifts, seed):
    generator = random.Random(seed)
    rows = [[generator.getrandbits(1) for _ in range(CHAIN_COUNT)] for _ in range(shifts)]
    path.write_text("".join("".join(str(row[index]) for index in reversed(range(CHAIN_COUNT))) + "\n"
                            for row in rows))
    return rows


def run(command, log, timeout):
    output = open(log, "w")
    process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, cwd=ROOT)
    expired = threading.Event()

    def stop():
        expired.set()
        process.kill()

    timer = threading.Timer(timeout, stop)
    timer.start()
    for line in process.stdout:
        output.write(line)
        if line.startswith("scan shift:"):
            print(line.rstrip(), flush=True)
    process.wait()
    timer.cancel()
    output.close()
    if expired.is_set():
        fail(f"time-out after {timeout} s, see {log}")
    return process.returncode


def simulate(netlist, models, shifts, work, timeout):
    program = work / "scan_shift.vvp"
    command = ["iverilog", "-g2012", "-o", str(program), "-s", "scan_shift_tb", f"-Pscan_shift_tb.SHIFTS={shifts}",
               str(BENCH), str(SRAM_MODEL), *map(str, models), str(netlist)]
    say(f"compiling {netlist} with Icarus ({elapsed()})")
    if program.exists():
        program.unlink()
    if run(command, work / "compile.log", timeout) != 0 or not program.exists():
        errors = [line for line in (work / "compile.log").read_text().splitlines() if "error" in line.lower()]
        print("\n".join(errors[:20]))
        fail(f"compile error, see {work / 'compile.log'}")
    say(f"compiled ({elapsed()}), shifting {shifts} times")

    trace = work / "trace.txt"
    if trace.exists():
        trace.unlink()
    command = ["vvp", "-n", str(program), f"+pattern={work / 'pattern.txt'}", f"+trace={trace}"]
    if run(command, work / "simulation.log", timeout) != 0:
        fail(f"simulation stopped with an error, see {work / 'simulation.log'}")
    samples = trace.read_text().split() if trace.exists() else []
    if len(samples) != shifts + 1:
        fail(f"the trace holds {len(samples)} samples instead of {shifts + 1}")
    say(f"simulated ({elapsed()})")
    return samples


# Compare scan_out with scan_in delayed by the chain length
# Sample m + L must equal input bit m, inverted when L is odd. The flops power up
# unknown, so the first known sample also marks where the chain was flushed.
def judge(chain, rows, samples):
    index = chain["index"]
    length = len(chain["flops"])
    shifts = len(rows)
    column = CHAIN_COUNT - 1 - index
    inputs = [row[index] for row in rows]
    outputs = [sample[column] for sample in samples]
    problems = []

    unknown = [sample for sample in range(length, shifts + 1) if outputs[sample] not in "01"]
    if unknown:
        problems.append(f"{len(unknown)} unknown samples after the flush, first {outputs[unknown[0]]}"
                        f" at shift {unknown[0]}")

    def matches(delay, sample):
        return outputs[sample] == str(inputs[sample - delay] ^ (delay & 1))

    wrong = [sample for sample in range(length, shifts + 1) if not matches(length, sample)]
    if wrong:
        problems.append(f"{len(wrong)} of {shifts + 1 - length} samples differ from the input delayed by {length},"
                        f" first at shift {wrong[0]}")

    observed = next((delay for delay in range(1, shifts + 1 - 64)
                     if all(matches(delay, sample) for sample in range(delay, shifts + 1))), None)
    if observed != length:
        problems.append(f"observed length {observed if observed else 'none'}, the chain lists {length}")
    first_known = next((sample for sample, value in enumerate(outputs) if value in "01"), None)
    if first_known is None:
        problems.append("scan_out never became known")
    elif first_known != length:
        problems.append(f"first known value after {first_known} shifts, expected {length}")
    return problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", type=Path, default=ROOT / "build/flow/results/final.v")
    parser.add_argument("--chains", type=Path, default=ROOT / "build/flow/results/scan_chains.json")
    parser.add_argument("--work", type=Path, default=ROOT / "build/scan-shift")
    parser.add_argument("--fault", action="store_true", help="break one chain link in a copy, which must fail")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=900, help="seconds for each tool run")
    arguments = parser.parse_args()

    # Read the netlist and the chains
    for path in (arguments.netlist, arguments.chains, BENCH, SRAM_MODEL):
        if not path.is_file():
            fail(f"missing file {path}")
    work = arguments.work.resolve()
    if arguments.fault:
        work = work / "fault"
    work.mkdir(parents=True, exist_ok=True)
    chains = read_chains(arguments.chains)
    say(f"{len(chains)} chains, lengths {' '.join(str(len(chain['flops'])) for chain in chains)}")
    text = arguments.netlist.read_text()
    instances = read_instances(text)
    check_flops(chains, instances)
    say(f"{len(instances)} instances in {arguments.netlist}, every chain flop found ({elapsed()})")

    # Plant the fault
    netlist = arguments.netlist.resolve()
    broken_chain = None
    if arguments.fault:
        netlist, broken_chain = plant_fault(text, instances, chains, work)

    # Shift a random pattern through every chain
    models = model_copies(arguments.work.resolve())
    shifts = max(len(chain["flops"]) for chain in chains) + EXTRA_SHIFTS
    rows = write_pattern(work / "pattern.txt", shifts, arguments.seed)
    samples = simulate(netlist, models, shifts, work, arguments.timeout)

    # Judge each chain
    failed = []
    for chain in chains:
        problems = judge(chain, rows, samples)
        name = f"chain {chain['index']} ({chain.get('clock', 'no clock listed')})"
        if problems:
            failed.append(chain["index"])
            for problem in problems:
                say(f"FAIL {name}: {problem}")
        else:
            say(f"PASS {name} length {len(chain['flops'])}")

    # Report
    flops = sum(len(chain["flops"]) for chain in chains)
    if arguments.fault:
        if broken_chain in failed:
            say(f"fault run: the broken link in chain {broken_chain} was detected, as it must be ({elapsed()})")
            return
        fail(f"fault run: the broken link in chain {broken_chain} was not detected")
    if failed:
        fail(f"{len(failed)} of {len(chains)} chains failed ({elapsed()})")
    say(f"PASS {len(chains)} chains, {flops} flops, {shifts} shifts ({elapsed()})")


if __name__ == "__main__":
    main()
