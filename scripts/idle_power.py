#!/usr/bin/env python3
# Idle power check
import argparse
import concurrent.futures
import hashlib
import json
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
RESULTS = ROOT / "build/flow/results"
WORK = ROOT / "build/idle-power"
PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7"
THREADS = 3
LIMIT = 0.15
UNANNOTATED_LIMIT = 0.02
PARASITIC_LIMIT = 0.005
LOAD_CHUNKS = 3
IDLE_SKIP = 300
BUSY_SKIP = 100
WINDOW_CYCLES = 4800
POWER_GROUPS = ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total")


class CheckError(Exception):
    pass


def say(text):
    print(f"idle power: {text}", flush=True)


def run(command, log, timeout=None):
    with open(log, "w") as stream:
        finished = subprocess.run(command, cwd=ROOT, stdout=stream, stderr=subprocess.STDOUT, timeout=timeout)
    return finished.returncode


# Workload size from the case file
def workload_size():
    words = (ROOT / "tests/cases/workload.txt").read_text().split()
    beats = 0
    rbgs = 0
    for index, word in enumerate(words):
        if word == "I":
            beats += 1
        elif word == "O" and words[index + 1] == "1":
            rbgs += 1
    if beats == 0 or rbgs < 2 * LOAD_CHUNKS:
        raise CheckError("tests/cases/workload.txt holds no sustained workload")
    return beats, rbgs


# Cell models for every threshold voltage
def write_cell_models(path):
    stdcell = PLATFORM / "verilog/stdcell"
    sources = [stdcell / f"asap7sc7p5t_{group}_RVT_TT_201020.v" for group in ("AO", "INVBUF", "OA", "SIMPLE")]
    sources.append(ROOT / "tests/power/asap7_sequential.sv")
    parts = []
    for source in sources:
        if not source.exists():
            raise CheckError(f"cell models missing: {source}")
        text = re.sub(r"^primitive\b.*?^endprimitive\b", "", source.read_text(), flags=re.S | re.M)
        for flavour in ("R", "L", "SL"):
            parts.append(re.sub(r"_ASAP7_75t_R\b", "_ASAP7_75t_" + flavour, text))
    path.write_text("\n".join(parts))


def output_pins(models):
    outputs = {"fakeram7_64x256": {"rd_out"}}
    macros = {}
    module = None
    for line in models.read_text().splitlines():
        defined = re.match(r"`define\s+(\w+)\(", line)
        if defined:
            module = defined.group(1)
            macros[module] = set()
        if module in macros:
            macros[module].update(re.findall(r"output\s+logic\s+(\w+)", line))
        used = re.match(r"`(\w+)\((\w+)", line)
        if used and used.group(1) in macros:
            outputs[used.group(2)] = macros[used.group(1)]
            continue
        header = re.match(r"\s*module\s+(\w+)", line)
        if header:
            module = header.group(1)
            outputs.setdefault(module, set())
            continue
        declared = re.match(r"\s*output\s+([\w\s,]+);", line)
        if declared and module in outputs:
            outputs[module].update(name.strip() for name in declared.group(1).split(","))
    return outputs


# Driving pin of every net
def unescape(name):
    return name[1:] if name.startswith("\\") else name


def read_drivers(netlist, outputs):
    text = netlist.read_text()
    body = re.search(r"^module\s+nice\b(.*?)^endmodule", text, re.S | re.M)
    if body is None:
        raise CheckError(f"{netlist} has no module nice")
    inputs = set()
    for declared in re.finditer(r"^\s*input\s+(?:\[(\d+):(\d+)\]\s+)?(\w+);", body.group(1), re.M):
        if declared.group(1) is None:
            inputs.add(declared.group(3))
        else:
            low, high = sorted((int(declared.group(1)), int(declared.group(2))))
            inputs.update(f"{declared.group(3)}[{bit}]" for bit in range(low, high + 1))
    drivers = {}
    cells = {}
    unknown = set()
    clock_tree = False
    statement = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);\s*$", re.S | re.M)
    for found in statement.finditer(body.group(1)):
        cell, instance, connections = found.groups()
        if cell in ("input", "output", "wire", "inout", "assign"):
            continue
        if cell not in outputs:
            unknown.add(cell)
            continue
        instance = unescape(instance)
        cells[instance] = cell
        if cell.startswith(("BUF", "INV", "CKINV")) and re.search(r"\.A\(core_clk\)", connections):
            clock_tree = True
        for pin, expression in re.findall(r"\.(\w+)\s*\(((?:[^()]|\{[^}]*\})*)\)", connections):
            if pin not in outputs[cell] or not expression.strip():
                continue
            expression = expression.strip()
            if expression.startswith("{"):
                names = re.findall(r"\\\S+|\d+'[bdh][0-9a-fA-FxXzZ_]+|[A-Za-z_][\w$]*(?:\[\d+\])?", expression[1:-1])
            else:
                names = [expression]
            for position, name in enumerate(names):
                if re.fullmatch(r"\d+'[bdh].*", name):
                    continue
                bit = f"{pin}[{len(names) - 1 - position}]" if len(names) > 1 else pin
                drivers[unescape(name)] = f"{instance}/{bit}"
    if unknown:
        raise CheckError(f"no simulation model for cells {', '.join(sorted(unknown))}")
    if re.search(r"^\s*assign\b", body.group(1), re.M):
        raise CheckError(f"{netlist} contains assign statements, which this check does not map")
    return drivers, inputs, cells, clock_tree


# Compile the netlist and bench in Verilator, reusing an identical build
def build_simulator(netlist, work):
    models = work / "cells.v"
    write_cell_models(models)
    control = work / "trace.vlt"
    control.write_text('`verilator_config\ntracing_off -file "*/cells.v"\ntracing_off -file "*/fakeram7_64x256.sv"\n')
    sources = [ROOT / "tests/power/idle_power_tb.sv", ROOT / "tb/nice_tb.sv", ROOT / "tb/fakeram7_64x256.sv",
               models, netlist]
    hasher = hashlib.sha256(subprocess.run(["verilator", "--version"], capture_output=True, text=True).stdout.encode())
    for source in sources + [control]:
        hasher.update(source.read_bytes())
    stamp = hasher.hexdigest()
    binary = work / "obj/sim"
    stamp_file = work / "obj/stamp"
    if binary.exists() and stamp_file.exists() and stamp_file.read_text() == stamp:
        say("simulator is up to date with the netlist")
        return binary, stamp, models
    shutil.rmtree(work / "obj", ignore_errors=True)
    say(f"compiling {netlist} with Verilator on {THREADS} threads")
    started = time.time()
    command = ["verilator", "--binary", "--timing", "--trace-saif", "--trace-underscore", "-Wno-fatal", "-Wno-lint",
               "-Wno-style", "-Wno-SPECIFYIGN", "-Wno-COMBDLY", "-Wno-ZERODLY", "--timescale", "1ns/1ps",
               "-j", str(THREADS), "--build-jobs", str(THREADS), "--top-module", "idle_power_tb",
               "--Mdir", str(work / "obj"), "-o", "sim", str(control), *map(str, sources)]
    if run(command, work / "verilator.log") != 0 or not binary.exists():
        raise CheckError(f"Verilator failed, see {work / 'verilator.log'}")
    stamp_file.write_text(stamp)
    say(f"compiled in {time.time() - started:.0f} s")
    return binary, stamp, models


# Window plan
# Each window is measured by two runs that open their dumps at the same cycle. The head run closes at the
# window start and the whole run at its end, so that their difference holds exactly the window. The
# difference also removes the toggle that the SAIF writer counts for every net found high at the opening.
def plan_windows(beats, rbgs, fault):
    bounds = [1 + (rbgs - 1) * chunk // LOAD_CHUNKS for chunk in range(LOAD_CHUNKS + 1)]
    pairs = []
    for chunk in range(LOAD_CHUNKS):
        start, stop = bounds[chunk], bounds[chunk + 1]
        opening = ("input", 1, 0) if chunk == 0 else ("output", start - 1, 0)
        pairs.append((f"load{chunk}", opening, ("output", start, 0), ("output", stop, 0)))
    if fault:
        anchor = ("input", beats)
        pairs.append(("busy", (*anchor, 0), (*anchor, BUSY_SKIP), (*anchor, BUSY_SKIP + WINDOW_CYCLES)))
    else:
        anchor = ("output", rbgs)
        pairs.append(("idle", (*anchor, 0), (*anchor, IDLE_SKIP), (*anchor, IDLE_SKIP + WINDOW_CYCLES)))
    return pairs


def simulate(binary, work, name, opening, closing):
    dump = work / f"{name}.saif"
    log = work / f"{name}.log"
    command = [str(binary), "+test=workload", f"+dump={dump}",
               f"+open_kind={opening[0]}", f"+open_count={opening[1]}", f"+open_delay={opening[2]}",
               f"+close_kind={closing[0]}", f"+close_count={closing[1]}", f"+close_delay={closing[2]}"]
    started = time.time()
    dump.unlink(missing_ok=True)
    code = run(command, log, timeout=3600)
    text = log.read_text()
    figures = {"seconds": round(time.time() - started, 1)}
    for key, cycle, moment in re.findall(r"^POWER (OPEN|CLOSE) (\d+) ([\d.]+)", text, re.M):
        figures[key.lower()] = [int(cycle), float(moment)]
    for key, value in re.findall(r"^POWER (LAST PORT ACTIVITY|BENCH ERRORS) (\d+)", text, re.M):
        figures[key.lower().replace(" ", "_")] = int(value)
    if code != 0 or "close" not in figures or not dump.exists() or "POWER ERROR" in text:
        raise CheckError(f"run {name} did not reach the end of its window, see {log}")
    if figures["open"][0] == 0:
        raise CheckError(f"run {name} never opened its dump, see {log}")
    if figures.get("bench_errors") != 0 or re.search(r"^ERROR", text, re.M):
        raise CheckError(f"run {name}: the testbench reported errors, see {log}")
    say(f"run {name}: dump from cycle {figures['open'][0]} to {figures['close'][0]}, {figures['seconds']:.0f} s")
    return figures


# Run the whole workload once without a dump, as the testbench's own check of the netlist
def run_bench(binary, work):
    log = work / "bench.log"
    started = time.time()
    code = run([str(binary), "+test=workload", "+open_kind=none", "+close_kind=none"], log, timeout=3600)
    text = log.read_text()
    figures = {"seconds": round(time.time() - started, 1)}
    for key, value in re.findall(r"^FIGURE (\w+) (\d+)", text, re.M):
        figures[key] = int(value)
    if code != 0 or "BENCH PASS" not in text or "load_end_ns" not in figures:
        raise CheckError(f"the workload fails on the netlist, see {log}")
    say(f"run bench: BENCH PASS on the netlist, load from {figures['load_start_ns']} ns to "
        f"{figures['load_end_ns']} ns, {figures['seconds']:.0f} s")
    return figures


def simulate_all(binary, stamp, work, pairs):
    cache = work / "runs.json"
    known = json.loads(cache.read_text()) if cache.exists() else {}
    jobs = []
    for name, opening, head_end, whole_end in pairs:
        jobs.append((f"{name}_head", opening, head_end, False))
        jobs.append((name, opening, whole_end, True))
    results = {}
    pending = []
    if known.get("bench", {}).get("key") == stamp:
        results["bench"] = known["bench"]["figures"]
    else:
        pending.append(("bench", None, None, False, stamp))
    for name, opening, closing, whole in jobs:
        key = f"{stamp} {opening} {closing}"
        if known.get(name, {}).get("key") == key and (work / f"{name}.saif").exists():
            results[name] = known[name]["figures"]
        else:
            pending.append((name, opening, closing, whole, key))
    if len(pending) < len(jobs) + 1:
        say(f"{len(jobs) + 1 - len(pending)} runs are up to date")
    say(f"simulating {len(pending)} runs of the workload on {THREADS} threads")

    # Start the long runs first
    pending.sort(key=lambda job: not job[3])
    with concurrent.futures.ThreadPoolExecutor(max_workers=THREADS) as pool:
        futures = []
        for name, opening, closing, whole, key in pending:
            if name == "bench":
                futures.append((name, key, pool.submit(run_bench, binary, work)))
            else:
                futures.append((name, key, pool.submit(simulate, binary, work, name, opening, closing)))
        for name, key, future in futures:
            results[name] = future.result()
            known[name] = {"key": key, "figures": results[name]}
            cache.write_text(json.dumps(known, indent=1))
    return results


# Activity of the design's nets from a Verilator SAIF
def read_activity(path):
    nets = {}
    depth = 0
    scope = None
    duration = None
    record = re.compile(r"\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TZ 0\) \(TX 0\) \(TB 0\) \(TC (\d+)\)\)")
    with open(path) as stream:
        for line in stream:
            text = line.strip()
            if text.startswith("(DURATION"):
                duration = int(text.split()[1].rstrip(")"))
            elif text.startswith("(INSTANCE") or text == "(NET":
                depth += 1
                if text == "(INSTANCE dut" and scope is None:
                    scope = depth
            elif text == ")":
                if scope is not None and depth == scope:
                    scope = -1
                depth -= 1
            elif scope is not None and scope > 0 and depth == scope + 1:
                found = record.fullmatch(text)
                if found is None:
                    raise CheckError(f"{path}: unparsed line {text}")
                nets[found.group(1).replace("\\", "")] = (int(found.group(3)), int(found.group(4)))
    if not nets or duration is None:
        raise CheckError(f"{path} holds no activity of the design")
    return nets, duration


def window_activity(work, name, runs):
    head = runs[f"{name}_head"]
    whole = runs[name]
    if head["open"][0] != whole["open"][0] or head["close"][0] >= whole["close"][0]:
        raise CheckError(f"runs {name}_head and {name} do not share their opening")
    first, first_duration = read_activity(work / f"{name}_head.saif")
    second, second_duration = read_activity(work / f"{name}.saif")
    if set(first) != set(second):
        raise CheckError(f"runs {name}_head and {name} hold different nets")
    if abs(second_duration - whole["close"][1] * 1000) > 1 or abs(first_duration - head["close"][1] * 1000) > 1:
        raise CheckError(f"SAIF durations of {name} do not match the run times")
    activity = {}
    for net, (high, toggles) in second.items():
        head_high, head_toggles = first[net]
        if high < head_high or toggles < head_toggles:
            raise CheckError(f"net {net} has less activity in {name} than in {name}_head, so the runs differ")
        activity[net] = (high - head_high, toggles - head_toggles)
    start = head["close"]
    stop = whole["close"]
    return activity, start, stop


def add_activity(total, part):
    for net, (high, toggles) in part.items():
        old_high, old_toggles = total.get(net, (0, 0))
        total[net] = (old_high + high, old_toggles + toggles)


# Activity file for OpenROAD, one driving pin per net
def write_annotation(path, activity, duration_ps, drivers, inputs):
    lines = []
    unmapped = 0
    for net, (high, toggles) in sorted(activity.items()):
        pin = net if net in inputs else drivers.get(net)
        if pin is None:
            unmapped += 1
            continue
        if re.search(r"[{}\\\s]", pin):
            raise CheckError(f"pin name {pin} cannot be passed to OpenROAD")
        lines.append(f"{{{pin}}} {toggles / (duration_ps * 1e-12):.8g} {high / duration_ps:.8g}")
    path.write_text("set activity {\n" + "\n".join(lines) + "\n}\n")
    return unmapped


POWER_SCRIPT = """\
# Typical-corner power
suppress_message STA 1212
set platform {platform}
foreach vt {{LVT RVT SLVT}} {{
    foreach group {{AO OA SIMPLE}} {{
        read_liberty $platform/lib/NLDM/asap7sc7p5t_${{group}}_${{vt}}_TT_nldm_211120.lib.gz
    }}
    read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${{vt}}_TT_nldm_220122.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${{vt}}_TT_nldm_220123.lib
}}
read_liberty $platform/lib/NLDM/fakeram7_64x256.lib

# Design and parasitics
read_db {odb}
set clock_tree_built {propagated}
read_sdc constraints/func.sdc
source $platform/setRC.tcl
{parasitics}

# Annotate every driving pin
source {activity}
set annotated 0
set missing 0
foreach {{path density duty}} $activity {{
    set pin [sta::find_pin $path]
    if {{$pin eq "NULL" || $pin eq ""}} {{
        incr missing
        continue
    }}
    sta::set_power_pin_activity $pin $density $duty
    incr annotated
}}
puts "POWER PINS $annotated $missing"

# Report
puts "POWER ANNOTATION BEGIN"
report_activity_annotation -report_unannotated
puts "POWER ANNOTATION END"
puts "POWER REPORT BEGIN"
report_power
puts "POWER REPORT END"
"""


def measure_power(work, name, odb, spef, clock_tree, activity_file):
    script = work / f"{name}_power.tcl"
    if spef:
        parasitics = (f"read_spef {spef}\nputs \"POWER PARASITICS BEGIN\"\n"
                      "report_parasitic_annotation -report_unannotated\nputs \"POWER PARASITICS END\"")
    else:
        parasitics = "estimate_parasitics -placement"
    script.write_text(POWER_SCRIPT.format(platform=PLATFORM, odb=odb, propagated=int(clock_tree),
                                          parasitics=parasitics, activity=activity_file))
    log = work / f"{name}_power.log"
    started = time.time()
    code = run(["openroad", "-no_init", "-threads", "1", "-exit", str(script)], log, timeout=3600)
    text = log.read_text()
    if code != 0 or re.search(r"^\[?ERROR|^Error", text, re.M):
        raise CheckError(f"OpenROAD failed on the {name} window, see {log}")
    say(f"power of the {name} window in {time.time() - started:.0f} s")
    return text, log


def parse_power(text, log, drivers, inputs, cells, outputs):
    pins = re.search(r"^POWER PINS (\d+) (\d+)$", text, re.M)
    annotation = re.search(r"^POWER ANNOTATION BEGIN\n(.*?)^POWER ANNOTATION END", text, re.S | re.M)
    report = re.search(r"^POWER REPORT BEGIN\n(.*?)^POWER REPORT END", text, re.S | re.M)
    if not pins or not annotation or not report:
        raise CheckError(f"{log} lacks the annotation or the power report")
    annotated, missing = int(pins.group(1)), int(pins.group(2))

    # Check the extracted parasitics
    # Outputs without a net, such as the clock tree's dummy loads, switch nothing and are left out.
    driving = set(drivers.values()) | inputs
    extraction = re.search(r"^POWER PARASITICS BEGIN\n(.*?)^POWER PARASITICS END", text, re.S | re.M)
    unextracted = 0
    if extraction:
        for line in extraction.group(1).splitlines():
            if re.fullmatch(r"Found \d+ (partially )?unannotated drivers\.", line):
                continue
            if not re.fullmatch(r" \S+", line):
                raise CheckError(f"{log}: unparsed parasitic annotation line: {line}")
            unextracted += line.strip().replace("\\", "") in driving
        if unextracted > PARASITIC_LIMIT * len(driving):
            raise CheckError(f"{log}: {unextracted} of {len(driving)} driving pins lack extracted parasitics")

    # Count driving pins left without activity
    unannotated = 0
    unconnected = 0
    listing = False
    for line in annotation.group(1).splitlines():
        if not line.strip():
            continue
        if line == "Unannotated pins:":
            listing = True
        elif listing and re.fullmatch(r" \S+", line):
            name = line.strip().replace("\\", "")
            instance, _, pin = name.rpartition("/")
            if name in driving:
                unannotated += 1
            elif instance in cells and pin.split("[")[0] in outputs[cells[instance]]:
                unconnected += 1
        elif not listing and re.fullmatch(r"[A-Za-z][\w ]*?\s+\d+", line):
            continue
        else:
            raise CheckError(f"{log}: unparsed annotation line: {line}")

    # Read the group table
    groups = {}
    for line in report.group(1).splitlines():
        if not line.strip() or re.fullmatch(r"-+", line.strip()):
            continue
        if re.fullmatch(r"\s*Group\s+Internal\s+Switching\s+Leakage\s+Total", line):
            continue
        if re.fullmatch(r"\s*Power\s+Power\s+Power\s+Power \(Watts\)", line):
            continue
        if re.fullmatch(r"\s*([\d.]+%\s*)+", line):
            continue
        row = re.fullmatch(r"(\w+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+[\d.]+%", line.strip())
        if row is None or row.group(1) not in POWER_GROUPS:
            raise CheckError(f"{log}: unparsed power line: {line}")
        groups[row.group(1)] = [float(value) for value in row.groups()[1:]]
    if set(groups) != set(POWER_GROUPS):
        raise CheckError(f"{log}: power groups missing: {sorted(set(POWER_GROUPS) - set(groups))}")
    return {"annotated": annotated, "missing": missing, "unannotated": unannotated, "unconnected": unconnected,
            "unextracted": unextracted, "groups": groups}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", type=Path, default=RESULTS / "final.odb")
    parser.add_argument("--netlist", type=Path, default=RESULTS / "final.v")
    parser.add_argument("--spef", type=Path, default=RESULTS / "final.spef")
    parser.add_argument("--fault", action="store_true",
                        help="measure the idle window while the last RBGs are still being processed")
    # A folder of its own for each database: two checks that share one break each other
    parser.add_argument("--work", type=Path, default=WORK, help="work folder")
    arguments = parser.parse_args()
    started = time.time()

    # Check the inputs
    odb = arguments.odb.resolve()
    netlist = arguments.netlist.resolve()
    for path in (odb, netlist):
        if not path.exists():
            raise CheckError(f"missing {path}")
    spef = arguments.spef.resolve() if arguments.spef.exists() else None
    if spef is None:
        say(f"note: no {arguments.spef}, so parasitics are estimated from placement")
    work = arguments.work / ("busy" if arguments.fault else "idle")
    work.mkdir(parents=True, exist_ok=True)
    shared = arguments.work / "sim"
    shared.mkdir(parents=True, exist_ok=True)
    beats, rbgs = workload_size()
    say(f"workload: {beats} input beats, {rbgs} RBGs")

    # Simulate the windows
    binary, stamp, models = build_simulator(netlist, shared)
    pairs = plan_windows(beats, rbgs, arguments.fault)
    runs = simulate_all(binary, stamp, shared, pairs)

    # Check the quiet window
    quiet = pairs[-1][0]
    start = runs[f"{quiet}_head"]["close"]
    stop = runs[quiet]["close"]
    if runs[quiet]["last_port_activity"] >= start[0]:
        raise CheckError(f"the {quiet} window has stream input or APB traffic")
    bench = runs["bench"]
    if not arguments.fault and (start[1] < bench["idle_start_ns"] or stop[1] > bench["idle_end_ns"]):
        raise CheckError("the idle window lies outside the testbench's idle_start_ns and idle_end_ns")

    # Window activity
    outputs = output_pins(models)
    drivers, inputs, cells, clock_tree = read_drivers(netlist, outputs)
    load = {}
    load_ps = 0.0
    for name, *_ in pairs[:-1]:
        part, part_start, part_stop = window_activity(shared, name, runs)
        add_activity(load, part)
        load_ps += (part_stop[1] - part_start[1]) * 1000
    load_start = runs[f"{pairs[0][0]}_head"]["close"]
    load_stop = runs[pairs[-2][0]]["close"]
    if abs(load_ps - (load_stop[1] - load_start[1]) * 1000) > 1:
        raise CheckError("the load chunks do not join")
    if abs(load_start[1] - bench["load_start_ns"]) > 1 or abs(load_stop[1] - bench["load_end_ns"]) > 1:
        raise CheckError("the load window differs from the testbench's load_start_ns and load_end_ns")
    quiet_activity, _, _ = window_activity(shared, quiet, runs)
    quiet_ps = (stop[1] - start[1]) * 1000
    windows = [("load", load, load_ps, load_start, load_stop), (quiet, quiet_activity, quiet_ps, start, stop)]

    # Power of both windows
    futures = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=2) as pool:
        for name, activity, duration, *_ in windows:
            annotation = work / f"{name}_activity.tcl"
            unmapped = write_annotation(annotation, activity, duration, drivers, inputs)
            if unmapped > UNANNOTATED_LIMIT * len(activity):
                raise CheckError(f"{unmapped} of {len(activity)} nets have no driver in {netlist}")
            futures[name] = pool.submit(measure_power, work, name, odb, spef, clock_tree, annotation)
        reports = {name: parse_power(*future.result(), drivers, inputs, cells, outputs)
                   for name, future in futures.items()}

    # Figures
    say(f"database {odb}, netlist {netlist}, parasitics {spef or 'estimated from placement'}, "
        f"{'propagated' if clock_tree else 'ideal'} clocks")
    say(f"{'window':8} {'from ns':>10} {'to ns':>10} {'cycles':>8} {'cells mW':>9} {'macros mW':>10} "
        f"{'total mW':>9} {'unannotated':>12}")
    figures = {}
    for name, activity, duration, window_start, window_stop in windows:
        report = reports[name]
        total = report["groups"]["Total"][3]
        macros = report["groups"]["Macro"][3]
        figures[name] = total - macros
        drivers_total = report["annotated"] + report["missing"] + report["unannotated"]
        share = (report["missing"] + report["unannotated"]) / drivers_total
        say(f"{name:8} {window_start[1]:10.1f} {window_stop[1]:10.1f} {window_stop[0] - window_start[0]:8d} "
            f"{figures[name] * 1e3:9.3f} {macros * 1e3:10.3f} {total * 1e3:9.3f} {share * 100:11.2f}%")
        if share > UNANNOTATED_LIMIT:
            raise CheckError(f"{share * 100:.1f}% of the driving pins have no activity in the {name} window")
    say(f"{reports['load']['unconnected']} outputs without a net carry no annotation, as they switch no load")
    if spef:
        say(f"{reports['load']['unextracted']} driving pins lack extracted parasitics")
    if figures["load"] <= 0:
        raise CheckError("the workload's standard-cell power is not positive")
    ratio = figures[quiet] / figures["load"]
    passed = ratio <= LIMIT
    say(f"{quiet} standard-cell power is {ratio * 100:.2f}% of the workload's (limit {LIMIT * 100:.0f}%)")
    say(f"finished in {time.time() - started:.0f} s")
    print(f"IDLE POWER {'PASS' if passed else 'FAIL'}", flush=True)
    return passed


if __name__ == "__main__":
    fault = "--fault" in sys.argv
    try:
        passed = main()
    except (CheckError, OSError, ValueError, subprocess.TimeoutExpired) as error:
        print(f"idle power: {error}", flush=True)
        print("IDLE POWER FAIL", flush=True)
        if fault:
            sys.exit("idle power: the fault run stopped on an error, so the limit was not tested")
        sys.exit(1)
    if fault:
        if passed:
            sys.exit("idle power: a window with RBGs in flight passed as idle, so the check is blind")
        print("idle power: the busy window failed the limit, as it must", flush=True)
        sys.exit(0)
    sys.exit(0 if passed else 1)
