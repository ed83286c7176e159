#!/usr/bin/env python3
# Power and area breakdown
import argparse
import collections
import concurrent.futures
import csv
import gzip
import json
import os
import re
import statistics
import subprocess
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import idle_power
from idle_power import CheckError

ROOT = idle_power.ROOT
RESULTS = idle_power.RESULTS
WORK = ROOT / "build/power-breakdown"
LIBRARIES = idle_power.PLATFORM / "lib/NLDM"
FLAVOURS = ("LVT", "RVT", "SLVT")
SUFFIXES = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
CORNERS = ("TT", "SS", "FF")
OPENROAD_THREADS = 4
SRAM_MASTER = "fakeram7_64x256"

STAGES = (
    ("scan swap", "scan", "2_1_scan.odb"),
    ("scan stitching", "stitch", "3_2_scan_stitch.odb"),
    ("spare cells", "spares", "3_2_spares.odb"),
    ("detailed placement", "place", "3_3_detail_place.odb"),
    ("clock tree", "CTS", "4_1_cts.odb"),
    ("global routing", "route", "5_1_global_route.odb"),
    ("route repair", "repair", "5_1_route_repair.odb"),
    ("rerouting ECO", "ECO", "5_3_eco_route.odb"),
    ("threshold-voltage ECO", "VT", "final.odb"),
)

PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
SEQUENTIAL = re.compile(r"^(SDF|DFF|DHL|DLL|ICG|ASYNC)")
BUFFER = re.compile(r"^(BUF|HB|INV|CKINV)")
CLOCK_NAME = re.compile(r"^(clkbuf|clkload|clksplit|clkdivide|clkpad|delaybuf)")
HOLD_NAME = re.compile(r"^(eco_)?hold_?\d+$")
# Delay buffers of the rerouting ECO at the registers that input ports reach
PORT_HOLD_NAME = re.compile(r"^eco_port_\d+$")
PORT_NAME = re.compile(r"^(input|output)\d+$")
REPAIR_NAME = re.compile(r"^(wire|load_slew|max_cap|max_length|fanout)\d+$")
REBUFFER_NAME = re.compile(r"^(rebuffer|split|clone|gain|buffer)\d+$")

HOLD_PURPOSES = ("hold buffers at SRAM inputs", "hold buffers on scan shift paths",
                 "hold buffers at output ports", "hold buffers between registers",
                 "hold buffers behind input ports")
PURPOSES = HOLD_PURPOSES + ("repair buffers", "timing rebuffers", "clock tree buffers", "clock gates",
                            "port buffers", "tie cells", "spare cells", "other inserted cells", "registers",
                            "netlist logic")
INSERTED = PURPOSES[:-2]

POWER_GROUPS = ("clock tree buffers", "clock gates", "register clock pins", "clock ports",
                "registers (data)", "combinational logic", "hold buffers", "repair buffers", "timing rebuffers",
                "port buffers", "tie cells", "spare cells", "data ports", "tap and fill cells")
CLOCK_GROUPS = POWER_GROUPS[:4]


def say(text):
    print(f"power breakdown: {text}", flush=True)


def leaf(name):
    return re.split(r"(?<!\\)/", name)[-1]


def plain(name):
    return name.replace("\\", "")


def flavour(master):
    found = re.search(r"_ASAP7_75t_(R|L|SL)$", master)
    return SUFFIXES[found.group(1)] if found else "other"


# Stage databases, read inside OpenROAD's Python
def output_net(inst):
    for iterm in inst.getITerms():
        if iterm.isOutputSignal() and iterm.getNet() is not None:
            return iterm.getNet()
    return None


def hold_purpose(inst):
    kinds = set()
    pending = [output_net(inst)]
    seen = set()
    while pending:
        net = pending.pop()
        if net is None or net.getId() in seen:
            continue
        seen.add(net.getId())
        if net.getBTerms():
            kinds.add("port")
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            sink = iterm.getInst()
            master = sink.getMaster()
            if master.isBlock():
                kinds.add("sram")
            elif BUFFER.match(master.getName()):
                pending.append(output_net(sink))
            elif SEQUENTIAL.match(master.getName()) and iterm.getMTerm().getName() == "SI":
                kinds.add("scan")
            else:
                kinds.add("logic")
    if not kinds:
        raise CheckError(f"hold buffer {inst.getName()} drives no sink")
    if "sram" in kinds:
        return HOLD_PURPOSES[0]
    if "scan" in kinds:
        return HOLD_PURPOSES[1]
    if kinds == {"port"}:
        return HOLD_PURPOSES[2]
    return HOLD_PURPOSES[3]


def classify(inst, baseline):
    master = inst.getMaster().getName()
    name = leaf(inst.getName())
    if name.startswith("spare_"):
        return "spare cells"
    if master.startswith("ICG"):
        return "clock gates"
    if master.startswith(("TIEHI", "TIELO")):
        return "tie cells"
    if SEQUENTIAL.match(master):
        return "registers"
    if baseline:
        return "netlist logic"
    if BUFFER.match(master):
        clock_input = any(iterm.isInputSignal() and iterm.getNet() is not None
                          and iterm.getNet().getSigType() == "CLOCK" for iterm in inst.getITerms())
        if clock_input or CLOCK_NAME.match(name):
            return "clock tree buffers"
        if PORT_HOLD_NAME.match(name):
            return HOLD_PURPOSES[4]
        if HOLD_NAME.match(name):
            return hold_purpose(inst)
        if PORT_NAME.match(name):
            return "port buffers"
        if REPAIR_NAME.match(name):
            return "repair buffers"
    if REBUFFER_NAME.match(name):
        return "timing rebuffers"
    return "other inserted cells"


def net_spread(net, dbu):
    xs = []
    ys = []
    fanout = 0
    for iterm in net.getITerms():
        found, x, y = iterm.getAvgXY()
        if not found:
            raise CheckError(f"pin {iterm.getInst().getName()}/{iterm.getMTerm().getName()} has no place")
        xs.append(x)
        ys.append(y)
        fanout += iterm.isInputSignal()
    for bterm in net.getBTerms():
        box = bterm.getBBox()
        xs.append(box.xCenter())
        ys.append(box.yCenter())
        fanout += 1
    return fanout, (max(xs) - min(xs) + max(ys) - min(ys)) / dbu


def read_stages(request_path):
    import odb

    request = json.loads(Path(request_path).read_text())
    purposes = {}
    previous = None
    stages = []
    placement_repairs = []
    master_areas = {}
    for label, path in request["stages"]:
        started = time.time()
        database = odb.dbDatabase.create()
        odb.read_db(database, path)
        block = database.getChip().getBlock()
        if block is None:
            raise CheckError(f"{path} holds no block")
        dbu = block.getDbUnitsPerMicron()
        current = {}
        instances = {}
        macros = [0, 0.0]
        decaps = [0, 0.0]
        for inst in block.getInsts():
            master = inst.getMaster()
            area = master.getWidth() * master.getHeight() / dbu ** 2
            if master.isBlock():
                macros[0] += 1
                macros[1] += area
                continue
            if master.getName().startswith("DECAP"):
                decaps[0] += 1
                decaps[1] += area
            if PHYSICAL.match(master.getName()):
                continue
            current[inst.getName()] = (master.getName(), area)
            instances[inst.getName()] = inst
            master_areas[master.getName()] = area

        # Sort the changes by purpose
        added = collections.defaultdict(lambda: [0, 0.0])
        removed = collections.defaultdict(lambda: [0, 0.0])
        resized = collections.defaultdict(lambda: [0, 0.0])
        for name, (master, area) in current.items():
            if previous is None or name not in previous:
                purposes[name] = classify(instances[name], previous is None)
                if previous is not None:
                    added[purposes[name]][0] += 1
                    added[purposes[name]][1] += area
                    if label == "detailed placement" and purposes[name] == "repair buffers":
                        net = output_net(instances[name])
                        if net is None:
                            raise CheckError(f"repair buffer {name} drives no net")
                        fanout, length = net_spread(net, dbu)
                        placement_repairs.append((master, fanout, length))
            elif previous[name][0] != master:
                resized[purposes[name]][0] += 1
                resized[purposes[name]][1] += area - previous[name][1]
        for name, (master, area) in (previous or {}).items():
            if name not in current:
                removed[purposes[name]][0] += 1
                removed[purposes[name]][1] += area
        others = [name for name in current if purposes[name] == "other inserted cells"
                  and (previous is None or name not in previous)]
        if others:
            say(f"{label}: {len(others)} inserted cells of no known purpose, such as {', '.join(others[:5])}")

        # Count the cells by purpose
        present = collections.defaultdict(collections.Counter)
        for name, (master, area) in current.items():
            present[purposes[name]][master] += 1
        stages.append({"label": label, "path": path, "cells": len(current),
                       "area": sum(area for _, area in current.values()), "macros": macros, "decaps": decaps,
                       "added": added, "removed": removed, "resized": resized,
                       "present": {key: dict(value) for key, value in present.items()}})
        say(f"{label}: {len(current)} cells in {path}, {time.time() - started:.0f} s")
        previous = current
        odb.dbDatabase.destroy(database)

    final = {plain(name): purposes[name] for name in previous}
    if len(final) != len(previous):
        raise CheckError("instance names of the last database collide once their escapes are removed")
    Path(request["out"]).write_text(json.dumps({"stages": stages, "purposes": final, "master_areas": master_areas,
                                                "placement_repairs": placement_repairs}))


# Corner conditions from the Liberty headers
def corner_libraries(corner):
    paths = []
    for vt in FLAVOURS:
        for group in ("AO", "OA", "SIMPLE"):
            paths.append(LIBRARIES / f"asap7sc7p5t_{group}_{vt}_{corner}_nldm_211120.lib.gz")
        paths.append(LIBRARIES / f"asap7sc7p5t_INVBUF_{vt}_{corner}_nldm_220122.lib.gz")
        paths.append(LIBRARIES / f"asap7sc7p5t_SEQ_{vt}_{corner}_nldm_220123.lib")
    return paths


def library_conditions(path):
    opener = gzip.open if path.suffix == ".gz" else open
    found = {}
    with opener(path, "rt") as stream:
        for number, line in enumerate(stream):
            match = re.match(r"\s*nom_(voltage|temperature)\s*:\s*([-\d.]+)\s*;", line)
            if match:
                found[match.group(1)] = float(match.group(2))
            if len(found) == 2 or number > 400:
                break
    if len(found) != 2:
        raise CheckError(f"{path} gives no nom_voltage and nom_temperature in its header")
    return found["voltage"], found["temperature"]


def corner_conditions():
    conditions = {}
    for corner in CORNERS:
        found = set()
        for path in corner_libraries(corner):
            if not path.exists():
                raise CheckError(f"missing Liberty file {path}")
            found.add(library_conditions(path))
        if len(found) != 1:
            raise CheckError(f"the {corner} libraries disagree on their conditions: {sorted(found)}")
        conditions[corner] = found.pop()
        say(f"{corner}: {conditions[corner][0]:.2f} V, {conditions[corner][1]:.0f} C from the Liberty headers")
    sram = LIBRARIES / f"{SRAM_MASTER}.lib"
    if not sram.exists():
        raise CheckError(f"missing Liberty file {sram}")
    conditions["SRAM"] = library_conditions(sram)
    return conditions


POWER_SCRIPT = """\
# Standard-cell power at {corner}
suppress_message STA 1212
set platform {platform}
foreach path {{{libraries}}} {{
    read_liberty $path
}}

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

# Report the workload
puts "POWER ANNOTATION BEGIN"
report_activity_annotation -report_unannotated
puts "POWER ANNOTATION END"
puts "POWER REPORT BEGIN"
report_power
puts "POWER REPORT END"
set scene [lindex [sta::scenes] 0]
puts "BREAKDOWN DESIGN WORKLOAD [sta::design_power $scene]"

# Write each instance's power and whether its outputs carry a clock
set stream [open {instances} w]
foreach cell [get_cells *] {{
    set outputs 0
    set clocked 0
    foreach pin [get_pins -of_objects $cell -filter "direction == output"] {{
        incr outputs
        if {{[llength [get_property $pin clocks]] > 0}} {{
            incr clocked
        }}
    }}
    lassign [sta::instance_power $cell $scene] internal switching leakage
    set fields [list [get_full_name $cell] [get_property $cell ref_name] $outputs $clocked $internal $switching $leakage]
    puts $stream [join $fields \\t]
}}
close $stream
puts "BREAKDOWN INSTANCES WORKLOAD"

# Silence the data nets
# The clock ports are found by name, because get_property crashes on a port's pin.
set clock_ports {{}}
foreach clock [all_clocks] {{
    foreach source [get_property $clock sources] {{
        lappend clock_ports [get_full_name $source]
    }}
}}
set kept 0
set silenced 0
foreach {{path density duty}} $activity {{
    set pin [sta::find_pin $path]
    if {{$pin eq "NULL" || $pin eq ""}} {{
        continue
    }}
    if {{[string first / $path] < 0}} {{
        set clock [expr {{$path in $clock_ports}}]
    }} else {{
        set clock [expr {{[llength [get_property $pin clocks]] > 0}}]
    }}
    if {{$clock}} {{
        incr kept
    }} else {{
        sta::set_power_pin_activity $pin 0.0 $duty
        incr silenced
    }}
}}
puts "BREAKDOWN SILENCED $kept $silenced"
puts "BREAKDOWN DESIGN CLOCKS [sta::design_power $scene]"
set stream [open {clocks_only} w]
foreach cell [get_cells *] {{
    lassign [sta::instance_power $cell $scene] internal switching leakage
    puts $stream [join [list [get_full_name $cell] $internal $switching $leakage] \\t]
}}
close $stream
puts "BREAKDOWN INSTANCES CLOCKS"
"""


def run_openroad(command, log, what):
    started = time.time()
    code = idle_power.run(command, log, timeout=3600)
    text = log.read_text()
    if code != 0 or re.search(r"^\[?ERROR|^Error", text, re.M):
        raise CheckError(f"OpenROAD failed on {what}, see {log}")
    say(f"{what} in {time.time() - started:.0f} s")
    return text


def measure_corner(work, corner, odb, spef, clock_tree, activity_file):
    if spef:
        parasitics = (f"read_spef {spef}\nputs \"POWER PARASITICS BEGIN\"\n"
                      "report_parasitic_annotation -report_unannotated\nputs \"POWER PARASITICS END\"")
    else:
        parasitics = "estimate_parasitics -placement"
    libraries = [*corner_libraries(corner), LIBRARIES / f"{SRAM_MASTER}.lib"]
    files = {"instances": work / f"{corner}_instances.tsv", "clocks_only": work / f"{corner}_clocks_only.tsv"}
    for path in files.values():
        path.unlink(missing_ok=True)
    script = work / f"{corner}_power.tcl"
    script.write_text(POWER_SCRIPT.format(corner=corner, platform=idle_power.PLATFORM,
                                          libraries=" ".join(map(str, libraries)), odb=odb,
                                          propagated=int(clock_tree), parasitics=parasitics,
                                          activity=activity_file, **files))
    log = work / f"{corner}_power.log"
    command = ["openroad", "-no_init", "-threads", str(OPENROAD_THREADS), "-exit", str(script)]
    text = run_openroad(command, log, f"power at {corner}")
    for marker in ("INSTANCES WORKLOAD", "INSTANCES CLOCKS"):
        if f"BREAKDOWN {marker}" not in text:
            raise CheckError(f"{log} lacks the line BREAKDOWN {marker}")
    return text, log, files


# Parse one corner's run
def design_power(text, log, pass_name):
    found = re.search(rf"^BREAKDOWN DESIGN {pass_name} (.*)$", text, re.M)
    if found is None:
        raise CheckError(f"{log} lacks the design power of the {pass_name.lower()} pass")
    values = [float(value) for value in found.group(1).split()]
    if len(values) != 24:
        raise CheckError(f"{log}: design power has {len(values)} figures, not 24")
    names = ("total", "sequential", "combinational", "clock", "macro", "pad")
    return {name: values[4 * index:4 * index + 4] for index, name in enumerate(names)}


def read_instances(path, columns):
    rows = {}
    with open(path) as stream:
        for line in stream:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != columns:
                raise CheckError(f"{path}: unparsed line {line.strip()}")
            name = plain(fields[0])
            if name in rows:
                raise CheckError(f"{path}: instance {name} appears twice")
            rows[name] = fields[1:]
    if not rows:
        raise CheckError(f"{path} lists no instance")
    return rows


def power_group(master, purpose, clocked):
    if PHYSICAL.match(master):
        return "tap and fill cells"
    if purpose == "clock gates":
        return "clock gates"
    if purpose == "registers":
        return "registers (data)"
    if clocked or purpose == "clock tree buffers":
        return "clock tree buffers"
    if purpose in HOLD_PURPOSES:
        return "hold buffers"
    if purpose in ("repair buffers", "timing rebuffers", "port buffers", "tie cells", "spare cells"):
        return purpose
    return "combinational logic"


def sta_group(master, outputs, clocked):
    if master == SRAM_MASTER:
        return "macro"
    if clocked == outputs:
        return "clock"
    # report_power counts a clock gate that drives no clock, such as a spare, as combinational
    if master.startswith("ICG") and clocked == 0:
        return "combinational"
    if SEQUENTIAL.match(master):
        return "sequential"
    return "combinational"


def breakdown(corner, text, log, files, purposes):
    workload = read_instances(files["instances"], 7)
    clocks_only = read_instances(files["clocks_only"], 4)
    if set(workload) != set(clocks_only):
        raise CheckError(f"the two passes at {corner} list different instances")
    design = design_power(text, log, "WORKLOAD")
    silenced = re.search(r"^BREAKDOWN SILENCED (\d+) (\d+)$", text, re.M)
    if silenced is None or int(silenced.group(1)) == 0 or int(silenced.group(2)) == 0:
        raise CheckError(f"{log}: the clock-only pass kept or silenced no pin")

    groups = {name: [0, 0.0, 0.0, 0.0] for name in POWER_GROUPS}
    by_flavour = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    matrix = collections.defaultdict(float)
    sta_sums = collections.defaultdict(lambda: [0.0, 0.0, 0.0])
    sram = [0, 0.0, 0.0, 0.0]
    clocked_logic = 0
    clock_cells = [0.0, 0.0]
    for name, (master, outputs, clocked, *figures) in workload.items():
        internal, switching, leakage = map(float, figures)
        sums = sta_sums[sta_group(master, int(outputs), int(clocked))]
        for index, value in enumerate((internal, switching, leakage)):
            sums[index] += value
        if master == SRAM_MASTER:
            sram[0] += 1
            sram[1] += internal
            sram[2] += switching
            sram[3] += leakage
            continue
        if not PHYSICAL.match(master) and name not in purposes:
            raise CheckError(f"instance {name} is in the power report but not in the database")
        purpose = purposes.get(name)
        group = power_group(master, purpose, int(clocked) > 0)
        if group == "clock tree buffers" and purpose == "netlist logic":
            clocked_logic += 1
        if group in CLOCK_GROUPS:
            clock_cells[0] += sum(map(float, clocks_only[name]))
            clock_cells[1] += internal + switching + leakage
        parts = [(group, internal, switching, leakage)]
        if group == "registers (data)":
            quiet_internal, quiet_switching = map(float, clocks_only[name][:2])
            parts = [("register clock pins", quiet_internal, quiet_switching, 0.0),
                     (group, internal - quiet_internal, switching - quiet_switching, leakage)]
        groups[group][0] += 1
        if group == "tap and fill cells":
            groups[group][1] += internal
            groups[group][2] += switching
            groups[group][3] += leakage
            continue
        by_flavour[flavour(master)][0] += 1
        for part, part_internal, part_switching, part_leakage in parts:
            for index, value in enumerate((part_internal, part_switching, part_leakage), start=1):
                groups[part][index] += value
                by_flavour[flavour(master)][index] += value
            matrix[(part, flavour(master))] += part_internal + part_switching + part_leakage
    if clocked_logic:
        say(f"{corner}: {clocked_logic} netlist cells carry a clock and count as clock tree buffers")

    # Nets driven by input ports
    # report_power adds the switching of nets driven by input ports to its groups, so what the instances
    # leave of each group must be switching power alone.
    tolerance = 1e-4 * design["total"][3]
    for key, label in (("clock", "clock ports"), ("combinational", "data ports"), ("sequential", "data ports")):
        residual = [design[key][index] - sta_sums[key][index] for index in range(3)]
        for index, kind in ((0, "internal"), (2, "leakage")):
            if abs(residual[index]) > tolerance:
                raise CheckError(f"{corner}: {kind} power of report_power's {key} group differs from its "
                                 f"instances by {residual[index] * 1e3:.4f} mW")
        if abs(residual[1]) > tolerance:
            groups[label][2] += residual[1]
    if abs(sum(sta_sums["macro"]) - design["macro"][3]) > tolerance:
        raise CheckError(f"{corner}: the SRAM instances do not add up to report_power's macro group")

    # Check that the clock-only pass kept the clocks
    # The clock gates' enables fall silent in that pass, so the clock cells may differ a little.
    if abs(clock_cells[0] - clock_cells[1]) > 0.02 * clock_cells[1]:
        raise CheckError(f"{corner}: the clock cells took {clock_cells[0] * 1e3:.3f} mW with the data nets "
                         f"silenced and {clock_cells[1] * 1e3:.3f} mW on the workload")
    if groups["registers (data)"][0] and sum(groups["register clock pins"][1:]) <= 0:
        raise CheckError(f"{corner}: the registers took no power with only their clocks toggling")

    cells_total = [sum(groups[name][index] for name in POWER_GROUPS) for index in range(1, 4)]
    reported = [design["total"][index] - design["macro"][index] - design["pad"][index] for index in range(3)]
    return {"groups": groups, "flavours": dict(by_flavour), "matrix": dict(matrix), "sram": sram,
            "total": cells_total, "reported": reported, "design": design,
            "clock_check": clock_cells}


# Tables
def table(headers, rows):
    cells = [[str(value) for value in row] for row in [headers, *rows]]
    widths = [max(len(row[column]) for row in cells) for column in range(len(headers))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(value.ljust(width) for value, width in zip(cells[0], widths)).rstrip(), rule]
    for row in cells[1:]:
        lines.append("  ".join(value.ljust(width) for value, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines) + "\n"


def milliwatts(value):
    return f"{value * 1e3:.3f}"


def count(value):
    return f"{value:,}"


def area(value):
    return f"{value:,.1f}"


def shown(path):
    path = Path(os.path.abspath(path))
    return path.relative_to(ROOT) if path.is_relative_to(ROOT) else path


def signoff_figure(key):
    path = ROOT / "runs/signoff.csv"
    with open(path) as stream:
        for row in csv.DictReader(stream):
            if row["figure"] == key:
                return float(row["value"])
    raise CheckError(f"{path} has no figure {key}")


def group_rows(groups):
    rows = []
    for name in POWER_GROUPS:
        if name == POWER_GROUPS[len(CLOCK_GROUPS)]:
            rows.append(("clock network", [0, *(sum(groups[group][index] for group in CLOCK_GROUPS)
                                               for index in range(1, 4))]))
        if any(groups[name]) and not (name == "tap and fill cells" and not any(groups[name][1:])):
            rows.append((name, groups[name]))
    return rows


def write_report(arguments, context):
    tt = context["corners"]["TT"]
    conditions = context["conditions"]
    stages = context["stages"]
    lines = []
    title = arguments.title
    lines += [title, "=" * len(title), ""]
    start, stop = context["window"]
    spef = f"the parasitics of {shown(context['spef'])}" if context["spef"] else "parasitics estimated from placement"
    lines.append(
        f"This file was generated by scripts/power_breakdown.py from {shown(context['odb'])}, with {spef} and the "
        f"activity that the netlist {shown(context['netlist'])} gives in the load window of the sustained workload. "
        f"The window runs from cycle {start[0]:,} to cycle {stop[0]:,} ({stop[0] - start[0]:,} cycles, "
        f"{start[1]:,.1f} to {stop[1]:,.1f} ns), the same window as the idle-power check's. "
        "The SRAM figures are estimates, because the SRAM has a typical-only Liberty view.\n")

    # Power at TT
    lines += ["Power on the workload at TT", "---------------------------", ""]
    lines.append(
        f"Power was computed by OpenROAD's report_power at TT ({conditions['TT'][0]:.2f} V, "
        f"{conditions['TT'][1]:.0f} C) with {'propagated' if context['clock_tree'] else 'ideal'} clocks and "
        "one activity figure on the driving pin of every net, and each instance's power was taken from the "
        "same run. "
        "The clock network contains every cell whose output carries a clock, the clock gates (ICG) and the "
        "register clock pins. "
        "The register clock-pin share was measured in a second pass, in which every data net was given zero "
        "toggle density at its own duty cycle while the clock nets kept their activity. "
        "The registers' internal power in that pass is the clock-pin share, and the rest of their power, "
        "leakage included, is listed as registers (data). "
        "The switching power of the clock pins' capacitance is part of the clock tree buffers' switching. "
        "Hold, repair and port buffers are found by the names that the flow gives them.\n")
    cells_total = sum(tt["total"])
    rows = []
    for name, (cells, internal, switching, leakage) in group_rows(tt["groups"]):
        total = internal + switching + leakage
        rows.append([name, count(cells) if cells else "", milliwatts(internal), milliwatts(switching),
                     "" if name == "register clock pins" else milliwatts(leakage), milliwatts(total),
                     f"{100 * total / cells_total:.1f}"])
    standard_cells = sum(tt["groups"][name][0] for name in POWER_GROUPS if name != "tap and fill cells")
    rows.append(["standard cells", count(standard_cells), *map(milliwatts, tt["total"]), milliwatts(cells_total),
                 "100.0"])
    rows.append(["report_power, standard cells", "", *map(milliwatts, tt["reported"]),
                 milliwatts(sum(tt["reported"])), ""])
    sram = tt["sram"]
    rows.append(["SRAM macros (estimate)", count(sram[0]), *map(milliwatts, sram[1:]), milliwatts(sum(sram[1:])),
                 ""])
    lines.append(table(["group", "cells", "internal mW", "switching mW", "leakage mW", "total mW", "share %"],
                       rows))
    difference = cells_total - sum(tt["reported"])
    lines.append(f"The groups add up to {cells_total * 1e3:.3f} mW, and report_power gives "
                 f"{sum(tt['reported']) * 1e3:.3f} mW for the standard cells (difference {difference * 1e3:.4f} "
                 f"mW). "
                 f"The clock tree buffers and clock gates took {tt['clock_check'][0] * 1e3:.3f} mW in "
                 f"the clock-only pass and {tt['clock_check'][1] * 1e3:.3f} mW on the workload.\n")

    # Threshold voltage
    lines += ["By threshold voltage", "--------------------", ""]
    lines.append("Cells are counted by the flavour in their name (_R, _L and _SL). "
                 "The input port rows are left out, as they belong to no cell.\n")
    flavours = [name for name in ("RVT", "LVT", "SLVT", "other") if name in tt["flavours"]]
    rows = []
    for name in flavours:
        cells, internal, switching, leakage = tt["flavours"][name]
        total = internal + switching + leakage
        rows.append([name, count(cells), milliwatts(internal), milliwatts(switching), milliwatts(leakage),
                     milliwatts(total), f"{100 * total / cells_total:.1f}"])
    lines.append(table(["flavour", "cells", "internal mW", "switching mW", "leakage mW", "total mW", "share %"],
                       rows))
    rows = []
    for name in POWER_GROUPS:
        if any(tt["matrix"].get((name, kind)) for kind in flavours):
            rows.append([name, *(milliwatts(tt["matrix"].get((name, kind), 0.0)) for kind in flavours)])
    lines.append("Total power of each group by flavour, in mW:\n")
    lines.append(table(["group", *flavours], rows))

    # Corners
    lines += ["Power at every corner", "---------------------", ""]
    lines.append(
        "Each corner was computed in an OpenROAD session of its own, with that corner's libraries alone, the "
        "same parasitics and the same activity. "
        "The supply and temperature are those of the Liberty headers. "
        f"The kit's FF corner is at {conditions['FF'][1]:.0f} C, colder than TT, so no corner bounds the "
        "leakage and no figure here is a worst case. "
        f"The SRAM has a typical view only ({conditions['SRAM'][0]:.2f} V, {conditions['SRAM'][1]:.0f} C). "
        "Its FF figure is an estimate, with the dynamic power scaled by the square of the supply ratio and "
        "the leakage kept at its typical figure.\n")
    corners = context["corners"]
    rows = [["supply V", *(f"{conditions[corner][0]:.2f}" for corner in CORNERS)],
            ["temperature C", *(f"{conditions[corner][1]:.0f}" for corner in CORNERS)]]
    per_corner = {corner: dict(group_rows(corners[corner]["groups"])) for corner in CORNERS}
    order = [*POWER_GROUPS[:len(CLOCK_GROUPS)], "clock network", *POWER_GROUPS[len(CLOCK_GROUPS):]]
    for name in order:
        if any(name in per_corner[corner] for corner in CORNERS):
            rows.append([name, *(milliwatts(sum(per_corner[corner].get(name, [0, 0.0, 0.0, 0.0])[1:]))
                                 for corner in CORNERS)])
    for index, kind in ((0, "internal"), (1, "switching"), (2, "leakage")):
        rows.append([f"standard cells, {kind}", *(milliwatts(corners[corner]["total"][index]) for corner in CORNERS)])
    rows.append(["standard cells", *(milliwatts(sum(corners[corner]["total"])) for corner in CORNERS)])
    rows.append(["report_power, standard cells",
                 *(milliwatts(sum(corners[corner]["reported"])) for corner in CORNERS)])
    ratio = (conditions["FF"][0] / conditions["TT"][0]) ** 2
    sram_ff = (sram[1] + sram[2]) * ratio + sram[3]
    rows.append(["SRAM macros (estimate)", milliwatts(sum(sram[1:])), "", milliwatts(sram_ff)])
    lines.append("Power figures are in mW.\n")
    lines.append(table(["figure", "TT", "SS", "FF"], rows))

    # Stages
    lines += ["Inserted cells by stage", "-----------------------", ""]
    lines.append(
        "Each stage's database is compared with the one before it by instance name, without tap, fill and "
        "decap cells. "
        "A cell that keeps its name and changes its master is counted as resized. "
        "A hold buffer's purpose is set by the first cells that its output reaches through buffers and "
        "inverters: an SRAM input, a flop's scan input (SI), an output port, or else a flop's data input or "
        "logic.\n")
    short = {label: name for label, name, _ in STAGES}
    rows = []
    baseline = stages[0]
    rows.append([f"{baseline['label']} ({short[baseline['label']]})", Path(baseline["path"]).name,
                 "", "", "", "", "", count(baseline["cells"]), area(baseline["area"])])
    for stage in stages[1:]:
        added = [sum(value[index] for value in stage["added"].values()) for index in range(2)]
        removed = [sum(value[index] for value in stage["removed"].values()) for index in range(2)]
        resized = [sum(value[index] for value in stage["resized"].values()) for index in range(2)]
        rows.append([f"{stage['label']} ({short[stage['label']]})", Path(stage["path"]).name,
                     count(added[0]), area(added[1]), count(removed[0]), area(removed[1]),
                     f"{count(resized[0])} ({resized[1]:+,.1f})", count(stage["cells"]), area(stage["area"])])
    lines.append(table(["stage", "database", "added", "um2", "removed", "um2", "resized (um2)", "cells",
                        "area um2"], rows))

    lines.append("The cells that each stage added (and removed) by purpose, and those left in the last database, "
                 "are listed below, under the short stage names given in parentheses above.\n")
    rows = []
    last = stages[-1]
    for purpose in PURPOSES:
        entries = []
        for stage in stages[1:]:
            added = stage["added"].get(purpose, [0, 0.0])[0]
            removed = stage["removed"].get(purpose, [0, 0.0])[0]
            entries.append(" ".join(([f"+{added:,}"] if added else []) + ([f"-{removed:,}"] if removed else [])))
        present = last["present"].get(purpose, {})
        present_area = sum(number * context["master_areas"][master] for master, number in present.items())
        if not any(entries) and (purpose not in INSERTED or not present):
            continue
        rows.append([purpose, *(entry or "0" for entry in entries), count(sum(present.values())),
                     area(present_area)])
    lines.append(table(["purpose", *(short[stage["label"]] for stage in stages[1:]), "left", "area um2"], rows))

    # Buffers by master
    lines.append("Inserted buffers left in the last database, by master:\n")
    rows = []
    for purpose in INSERTED:
        present = last["present"].get(purpose, {})
        if purpose in ("clock gates", "tie cells") or not present:
            continue
        # Lump the tree's inverters, which are mostly its dummy loads
        kinds = collections.defaultdict(lambda: [0, 0.0])
        for master, number in present.items():
            kind = master
            if purpose == "clock tree buffers" and master.startswith(("INV", "CKINV")):
                kind = "INV and CKINV, any size"
            kinds[kind][0] += number
            kinds[kind][1] += number * context["master_areas"][master]
        for kind, (number, kind_area) in sorted(kinds.items(), key=lambda item: -item[1][0]):
            rows.append([purpose, kind, count(number), area(kind_area)])
    lines.append(table(["purpose", "master", "cells", "area um2"], rows))

    repairs = context["placement_repairs"]
    if repairs:
        lines.append("Repair buffers inserted at detailed placement, by the fanout and the half-perimeter wire "
                     "length (HPWL) of the net that each drives:\n")
        rows = []
        by_master = collections.defaultdict(list)
        for master, fanout, length in repairs:
            by_master[master].append((fanout, length))
        for master, entries in sorted(by_master.items(), key=lambda item: -len(item[1])):
            fanouts = sorted(entry[0] for entry in entries)
            lengths = sorted(entry[1] for entry in entries)
            rows.append([master, count(len(entries)), f"{statistics.median(fanouts):g}", f"{fanouts[-1]}",
                         f"{statistics.median(lengths):.1f}", f"{lengths[int(0.9 * (len(lengths) - 1))]:.1f}",
                         f"{lengths[-1]:.1f}"])
        lines.append(table(["master", "cells", "median fanout", "largest fanout", "median HPWL um",
                            "90% HPWL um", "largest HPWL um"], rows))

    # Totals
    lines += ["Totals", "------", ""]
    totals = context["totals"]
    lines.append(
        "Cell area is counted as sign-off counts it, over the placed standard cells without tap, fill and "
        "decap cells, as the product of each master's width and height.\n")
    rows = [["standard cells", count(last["cells"])],
            ["cell area um2", f"{last['area']:,.2f}"],
            ["cell_area_um2 in runs/signoff.csv", f"{totals['recorded_area']:,.2f}"],
            ["spare cells", f"{count(sum(last['present'].get('spare cells', {}).values()))} "
                            f"({totals['spare_area']:,.2f} um2)"],
            ["cell area without spare cells um2", f"{last['area'] - totals['spare_area']:,.2f}"],
            ["decap cells (no Liberty view, no power)", f"{count(last['decaps'][0])} ({last['decaps'][1]:,.1f} um2)"],
            ["SRAM macros", f"{last['macros'][0]} ({last['macros'][1]:,.1f} um2)"],
            ["SLVT cells", f"{count(totals['slvt'])} ({100 * totals['slvt'] / last['cells']:.1f}%)"],
            ["SLVT cell area um2", f"{totals['slvt_area']:,.1f} ({100 * totals['slvt_area'] / last['area']:.1f}%)"]]
    lines.append(table(["figure", "value"], rows))
    Path(arguments.out).write_text("\n".join(lines))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", type=Path, default=RESULTS / "final.odb")
    parser.add_argument("--netlist", type=Path, default=RESULTS / "final.v")
    parser.add_argument("--spef", type=Path, default=RESULTS / "final.spef")
    parser.add_argument("--estimate-parasitics", action="store_true",
                        help="estimate parasitics from placement instead of reading a SPEF")
    # A folder of its own: two runs that build one simulation folder at once break each other
    parser.add_argument("--simulation", type=Path, default=WORK / "sim",
                        help="simulation folder")
    parser.add_argument("--out", type=Path, default=ROOT / "runs/power-1.0.rst")
    parser.add_argument("--title", default="Power and area breakdown of release 1.0")
    parser.add_argument("--read-stages", type=Path, help=argparse.SUPPRESS)
    arguments = parser.parse_args()
    if arguments.read_stages:
        read_stages(arguments.read_stages)
        return
    started = time.time()

    # Check the inputs
    odb = arguments.odb.resolve()
    netlist = arguments.netlist.resolve()
    spef = None if arguments.estimate_parasitics else arguments.spef.resolve()
    for path in (odb, netlist, spef):
        if path is not None and not path.exists():
            raise CheckError(f"missing {path}")
    names = [file_name for *_, file_name in STAGES]
    if odb.name not in names:
        raise CheckError(f"{odb.name} is none of the stage databases {', '.join(names)}")
    stage_paths = [(label, str(odb.parent / file_name)) for label, _, file_name in STAGES[:names.index(odb.name) + 1]]
    for _, path in stage_paths:
        if not Path(path).exists():
            raise CheckError(f"missing stage database {path}")
    WORK.mkdir(parents=True, exist_ok=True)
    arguments.simulation.mkdir(parents=True, exist_ok=True)
    conditions = corner_conditions()
    recorded_area = signoff_figure("cell_area_um2")

    with concurrent.futures.ThreadPoolExecutor(max_workers=2) as openroad_pool:
        # Read the stage databases while the workload runs
        request = WORK / "stages_request.json"
        stages_file = WORK / "stages.json"
        stages_file.unlink(missing_ok=True)
        request.write_text(json.dumps({"stages": stage_paths, "out": str(stages_file)}))
        command = ["openroad", "-no_init", "-threads", "1", "-exit", "-python", str(Path(__file__).resolve()),
                   "--read-stages", str(request)]
        say(f"reading {len(stage_paths)} stage databases")
        stage_job = openroad_pool.submit(run_openroad, command, WORK / "stages.log", "stage databases")

        # Simulate the load window
        beats, rbgs = idle_power.workload_size()
        say(f"workload: {beats} input beats, {rbgs} RBGs")
        binary, stamp, models = idle_power.build_simulator(netlist, arguments.simulation)
        pairs = idle_power.plan_windows(beats, rbgs, False)[:-1]
        runs = idle_power.simulate_all(binary, stamp, arguments.simulation, pairs)
        outputs = idle_power.output_pins(models)
        drivers, inputs, cells, clock_tree = idle_power.read_drivers(netlist, outputs)
        load = {}
        load_ps = 0.0
        for name, *_ in pairs:
            part, part_start, part_stop = idle_power.window_activity(arguments.simulation, name, runs)
            idle_power.add_activity(load, part)
            load_ps += (part_stop[1] - part_start[1]) * 1000
        load_start = runs[f"{pairs[0][0]}_head"]["close"]
        load_stop = runs[pairs[-1][0]]["close"]
        bench = runs["bench"]
        if abs(load_ps - (load_stop[1] - load_start[1]) * 1000) > 1:
            raise CheckError("the load chunks do not join")
        if abs(load_start[1] - bench["load_start_ns"]) > 1 or abs(load_stop[1] - bench["load_end_ns"]) > 1:
            raise CheckError("the load window differs from the testbench's load_start_ns and load_end_ns")
        say(f"load window from cycle {load_start[0]} to {load_stop[0]}, {load_start[1]:.1f} to {load_stop[1]:.1f} ns")
        annotation = WORK / "load_activity.tcl"
        unmapped = idle_power.write_annotation(annotation, load, load_ps, drivers, inputs)
        if unmapped > idle_power.UNANNOTATED_LIMIT * len(load):
            raise CheckError(f"{unmapped} of {len(load)} nets have no driver in {netlist}")

        # Power at each corner
        jobs = {corner: openroad_pool.submit(measure_corner, WORK, corner, odb, spef, clock_tree, annotation)
                for corner in CORNERS}
        stage_job.result()
        if not stages_file.exists():
            raise CheckError(f"the stage databases were not read, see {WORK / 'stages.log'}")
        stage_data = json.loads(stages_file.read_text())
        purposes = stage_data["purposes"]
        results = {}
        for corner in CORNERS:
            text, log, files = jobs[corner].result()
            report = idle_power.parse_power(text, log, drivers, inputs, cells, outputs)
            total = report["annotated"] + report["missing"] + report["unannotated"]
            share = (report["missing"] + report["unannotated"]) / total
            if share > idle_power.UNANNOTATED_LIMIT:
                raise CheckError(f"{share * 100:.1f}% of the driving pins have no activity at {corner}")
            results[corner] = breakdown(corner, text, log, files, purposes)
            result = results[corner]
            say(f"{corner}: standard cells {sum(result['total']) * 1e3:.3f} mW, report_power "
                f"{sum(result['reported']) * 1e3:.3f} mW, {share * 100:.2f}% of driving pins unannotated")

    # Check the sums
    for corner, result in results.items():
        difference = sum(result["total"]) - sum(result["reported"])
        if abs(difference) > 1e-4 * sum(result["reported"]):
            raise CheckError(f"{corner}: the groups add up to {difference * 1e3:+.4f} mW more than report_power")
    stages = stage_data["stages"]
    for before, after in zip(stages, stages[1:]):
        change = (sum(value[1] for value in after["added"].values())
                  - sum(value[1] for value in after["removed"].values())
                  + sum(value[1] for value in after["resized"].values()))
        if abs(before["area"] + change - after["area"]) > 0.01:
            raise CheckError(f"the changes at {after['label']} do not account for its area")
    last = stages[-1]
    workload = read_instances(WORK / "TT_instances.tsv", 7)
    if len([1 for fields in workload.values() if not PHYSICAL.match(fields[0]) and fields[0] != SRAM_MASTER]) \
            != last["cells"]:
        raise CheckError("the power report and the last database hold different numbers of cells")
    slvt = sum(number for present in last["present"].values() for master, number in present.items()
               if flavour(master) == "SLVT")
    say(f"{last['cells']} cells, {last['area']:.2f} um2 of cell area, {recorded_area:.2f} um2 in runs/signoff.csv")

    master_areas = stage_data["master_areas"]
    slvt_area = sum(number * master_areas[master] for present in last["present"].values()
                    for master, number in present.items() if flavour(master) == "SLVT")

    spare_area = sum(number * master_areas[master]
                     for master, number in last["present"].get("spare cells", {}).items())

    context = {"corners": results, "conditions": conditions, "stages": stages, "odb": arguments.odb,
               "netlist": arguments.netlist, "spef": arguments.spef if spef else None,
               "window": (load_start, load_stop), "clock_tree": clock_tree, "master_areas": master_areas,
               "placement_repairs": stage_data["placement_repairs"],
               "totals": {"recorded_area": recorded_area, "slvt": slvt, "slvt_area": slvt_area,
                          "spare_area": spare_area}}
    write_report(arguments, context)
    say(f"wrote {arguments.out}")

    # Main figures
    tt = results["TT"]
    for name in POWER_GROUPS:
        number, internal, switching, leakage = tt["groups"][name]
        if number or internal or switching or leakage:
            say(f"TT {name:22} {number:7d} cells {internal * 1e3:8.3f} {switching * 1e3:8.3f} "
                f"{leakage * 1e3:8.3f} {(internal + switching + leakage) * 1e3:8.3f} mW")
    for corner in CORNERS:
        say(f"{corner} standard cells {sum(results[corner]['total']) * 1e3:.3f} mW")
    say(f"finished in {time.time() - started:.0f} s")


if __name__ == "__main__":
    try:
        main()
    except (CheckError, OSError, ValueError, KeyError, subprocess.TimeoutExpired) as error:
        print(f"power breakdown: {error}", flush=True)
        print("POWER BREAKDOWN FAILED", flush=True)
        sys.exit(1)
