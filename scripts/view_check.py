# Timing model check

import argparse
import json
import math
import os
import pathlib
import re
import subprocess
import sys
import tempfile
import time

CORNERS = ("ss", "ff")

# The model and the block come from the same extracted timing, so setup, hold
# and insertion delay must agree to the model's rounding. Half a picosecond
# leaves room for that and nothing else.
ARC_TOLERANCE_PS = 0.5
# A clock-to-output table varies only the output driver's delay with load. It
# leaves out what the load adds on the wire from the driver to the port, so the
# model runs up to about 4 ps early at SS. 5 ps allows that and stays below the
# 7 ps that a model with the port load counted twice moves at 3 fF.
OUTPUT_TOLERANCE_PS = 5.0

# Port groups: name, clock of the port budget, port names
GROUPS = (
    ("residual stream in", "core_clk", r"s_axis_(tvalid|tlast|tdata\[\d+\]|tuser\[\d+\])"),
    ("residual stream out", "core_clk", r"s_axis_tready"),
    ("whitening stream in", "core_clk", r"m_axis_tready"),
    ("whitening stream out", "core_clk", r"m_axis_(tvalid|tlast|tdata\[\d+\]|tuser\[\d+\])"),
    ("APB in", "apb_pclk", r"apb_(psel|penable|pwrite|paddr\[\d+\]|pwdata\[\d+\])"),
    ("APB out", "apb_pclk", r"apb_(prdata\[\d+\]|pready|pslverr)"),
    ("core reset", "core_clk", r"core_rst_n"),
    ("APB reset", "apb_pclk", r"apb_presetn"),
    ("scan in, chains 0 to 7", "core_clk", r"scan_in\[[0-7]\]"),
    ("scan out, chains 0 to 7", "core_clk", r"scan_out\[[0-7]\]"),
    ("scan in, chain 8", "apb_pclk", r"scan_in\[8\]"),
    ("scan out, chain 8", "apb_pclk", r"scan_out\[8\]"),
    # Held by case analysis in functional mode, so neither side times them
    ("scan controls", None, r"scan_en|scan_mode"),
)
CLOCKS = ("core_clk", "apb_pclk")
RESETS = ("core_rst_n", "apb_presetn")

# Block timing at one corner: hold slack at the port budgets, then nominal
# port timing with every port delay at zero from the clock edge at its port
MEASURE = r"""
set lines {}
foreach port [all_inputs] {
    lappend lines "budget [get_name $port] [get_property $port slack_min_rise] [get_property $port slack_min_fall]"
}
foreach port [all_outputs] {
    lappend lines "budget [get_name $port] [get_property $port slack_min_rise] [get_property $port slack_min_fall]"
}

# Drop OCV and uncertainty, which a timing model leaves to its user
unset_timing_derate
set_clock_uncertainty 0 [all_clocks]

# Time the reset synchronizers' own setup, which the max_delay bound hides
unset_path_exceptions -setup -from [get_ports $reset_ports]

# Count every port from the clock edge at its clock port
set inputs {}
set outputs {}
foreach port [all_inputs] {
    if {[dict exists $port_clocks [get_name $port]]} {
        dict lappend inputs [dict get $port_clocks [get_name $port]] $port
    }
}
foreach port [all_outputs] {
    if {[dict exists $port_clocks [get_name $port]]} {
        dict lappend outputs [dict get $port_clocks [get_name $port]] $port
    }
}
dict for {clock ports} $inputs {
    set_input_delay 0 -clock [get_clocks $clock] $ports
}
dict for {clock ports} $outputs {
    set_output_delay 0 -clock [get_clocks $clock] $ports
}

foreach clock [all_clocks] {
    lappend lines "period [get_name $clock] [get_property $clock period] [expr {[$clock time rise] * 1e12}] [expr {[$clock time fall] * 1e12}]"
    foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
        lappend lines "register [get_name $clock] [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise] [get_property $pin arrival_min_fall] [get_property $pin arrival_max_fall]"
    }
}
# An input that reaches no endpoint through enabled arcs, being unread or held
# by case analysis, reports a slack of minus its arrival, so count its endpoints
foreach port [all_inputs] {
    set endpoints [llength [get_fanout -from [sta::get_port_pin $port] -endpoints_only -flat -trace_arcs enabled]]
    lappend lines "input [get_name $port] [get_property $port slack_max_rise] [get_property $port slack_max_fall] [get_property $port slack_min_rise] [get_property $port slack_min_fall] $endpoints"
}
foreach port [all_outputs] {
    set pin [sta::get_port_pin $port]
    set load [expr {[sta::port_ext_pin_cap $port max] * 1e15}]
    lappend lines "output [get_name $port] [get_property $pin arrival_max_rise] [get_property $pin arrival_max_fall] [get_property $pin arrival_min_rise] [get_property $pin arrival_min_fall] $load"
}
join $lines \n
"""


def group_of(name):
    """The group that holds a port, or None."""
    for group in GROUPS:
        if re.fullmatch(group[2], name):
            return group
    return None


def settings():
    """Flow settings from the environment, or else from flow/config.mk."""
    found = {}
    for line in pathlib.Path("flow/config.mk").read_text().splitlines():
        match = re.match(r"\s*(?:export\s+)?(\w+)\s*\??=\s*(.*?)\s*$", line)
        if match:
            found[match.group(1)] = match.group(2)
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    platform = os.environ.get("PLATFORM_DIR", f"{flow_home}/platforms/asap7")
    result = {"PLATFORM_DIR": platform}
    for key in ("ASAP7_USE_VT", "ADDITIONAL_LIBS"):
        result[key] = os.environ.get(key, found.get(key, "")).replace("$(PLATFORM_DIR)", platform)
    return result


def liberty_files(corner, flow):
    condition = corner.upper()
    nldm = f"{flow['PLATFORM_DIR']}/lib/NLDM"
    files = []
    for vt in flow["ASAP7_USE_VT"].split():
        for group in ("AO", "OA", "SIMPLE"):
            files.append(f"{nldm}/asap7sc7p5t_{group}_{vt}_{condition}_nldm_211120.lib.gz")
        files.append(f"{nldm}/asap7sc7p5t_INVBUF_{vt}_{condition}_nldm_220122.lib.gz")
        files.append(f"{nldm}/asap7sc7p5t_SEQ_{vt}_{condition}_nldm_220123.lib")
    files.extend(flow["ADDITIONAL_LIBS"].split())
    return files


def constraints_copy(path, drop):
    """Copy constraints/func.sdc without the commands named in drop."""
    text = pathlib.Path("constraints/func.sdc").read_text().replace("\\\n", " ")
    kept = [line for line in text.splitlines() if not (line.split() and line.split()[0] in drop)]
    pathlib.Path(path).write_text("\n".join(kept) + "\n")


def session(args):
    """One openroad session: measure a corner, or write the fault run's fast model."""
    from openroad import Design, Tech

    flow = settings()

    # Keep the Tech object alive, since the Design does not hold it
    tech = Tech()
    design = Design(tech)

    # Raise on a Tcl error, which evalTclString returns as its result
    def tcl(script):
        result = design.evalTclString(f"set view_check_failed [catch {{{script}}} view_check_result]")
        if result != "0":
            raise RuntimeError(f"Tcl error: {design.evalTclString('set view_check_result')}")
        return design.evalTclString("set view_check_result")

    tcl("suppress_message STA 1212")
    work = pathlib.Path(args.result).parent
    sdc = work / f"{args.role}_{args.corner}.sdc"

    # Read one corner's views, or both for the fault run
    if args.role == "fault":
        tcl("define_corners ss ff")
        for corner in CORNERS:
            for path in liberty_files(corner, flow):
                tcl(f"read_liberty -corner {corner} {{{path}}}")
    else:
        for path in liberty_files(args.corner, flow):
            tcl(f"read_liberty {{{path}}}")
    tcl(f"read_db {{{args.odb}}}")

    # Read the parasitics, then the constraints without port drivers, as the
    # models are written. The measurement keeps the port loads, which must be
    # set before the first timing update to reach the reduced parasitics.
    if args.role == "fault":
        tcl(f"read_spef -corner ss {{{args.spef}}}")
        tcl(f"read_spef -corner ff {{{args.spef}}}")
        constraints_copy(sdc, ("set_driving_cell", "set_load"))
    else:
        tcl(f"read_spef {{{args.spef}}}")
        constraints_copy(sdc, ("set_driving_cell",))
    tcl("set ::clock_tree_built 1")
    tcl(f"read_sdc {{{sdc}}}")

    # Write the fast model beside the slow corner, which is the fault
    if args.role == "fault":
        tcl(f"write_timing_model -scene ff -library_name nice_ff {{{args.result}}}")
        return

    names = tcl("set names {}; foreach port [concat [all_inputs] [all_outputs]] {lappend names [get_name $port]}; join $names \\n")
    clocks = []
    for name in names.splitlines():
        clock = group_of(name)[1] if group_of(name) else None
        if clock:
            clocks.append(f"{{{name}}} {clock}")
    tcl(f"set port_clocks {{{' '.join(clocks)}}}")
    tcl(f"set reset_ports {{{' '.join(RESETS)}}}")
    pathlib.Path(args.result).write_text(json.dumps(tcl(MEASURE).splitlines()))


def tokens(text):
    """Liberty tokens: strings, words and punctuation, without comments."""
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    found = []
    for match in re.finditer(r'"((?:[^"\\]|\\.)*)"|([^\s{}();:,"]+)|([{}();:,])|(\S)', text):
        string, word, mark, stray = match.groups()
        if stray is not None:
            raise ValueError(f"unreadable Liberty text near {text[match.start():match.start() + 40]!r}")
        found.append(("mark", mark) if mark is not None else ("value", string if string is not None else word))
    return found


def parse_liberty(path):
    """Nested groups as dicts: kind, arguments, attributes and subgroups."""
    items = tokens(pathlib.Path(path).read_text()) + [("end", "")]
    index = 0

    def take(kind, value=None):
        nonlocal index
        token = items[index]
        if token[0] != kind or (value is not None and token[1] != value):
            raise ValueError(f"{path}: expected {value or kind} at token {index}, found {token[1] or 'the end'!r}")
        index += 1
        return token[1]

    def accept(mark):
        nonlocal index
        if items[index] == ("mark", mark):
            index += 1
            return True
        return False

    def arguments():
        take("mark", "(")
        values = []
        while not accept(")"):
            values.append(take("value"))
            accept(",")
        return values

    def group(kind, args):
        node = {"kind": kind, "args": args, "attributes": {}, "groups": []}
        take("mark", "{")
        while not accept("}"):
            name = take("value")
            if accept(":"):
                node["attributes"][name] = take("value")
                accept(";")
                continue
            values = arguments()
            if items[index] == ("mark", "{"):
                node["groups"].append(group(name, values))
            else:
                node["attributes"][name] = values
                accept(";")
        return node

    kind = take("value")
    library = group(kind, arguments())
    take("end")
    if kind != "library":
        raise ValueError(f"{path}: not a library")
    return library


def numbers(values):
    return [float(field) for value in values for field in value.split(",")]


def read_model(path):
    """Arcs of the cell in a timing model, by pin, with every table checked for shape."""
    library = parse_liberty(path)
    if library["attributes"].get("time_unit") != "1ps" or library["attributes"].get("capacitive_load_unit") != ["1", "fF"]:
        raise ValueError(f"{path}: units are not ps and fF")
    cells = [node for node in library["groups"] if node["kind"] == "cell"]
    if len(cells) != 1:
        raise ValueError(f"{path}: {len(cells)} cells, expected one")
    pins = {}
    pending = list(cells[0]["groups"])
    while pending:
        node = pending.pop()
        if node["kind"] == "bus":
            pending.extend(node["groups"])
            continue
        if node["kind"] != "pin":
            continue
        pin = {"direction": node["attributes"].get("direction"), "arcs": []}
        for timing in node["groups"]:
            if timing["kind"] != "timing":
                raise ValueError(f"{path}: pin {node['args'][0]} holds a {timing['kind']} group")
            arc = {"type": timing["attributes"].get("timing_type"),
                   "related": timing["attributes"].get("related_pin")}
            for table in timing["groups"]:
                values = numbers(table["attributes"]["values"])
                if "index_2" in table["attributes"]:
                    raise ValueError(f"{path}: two-dimensional {table['kind']} on {node['args'][0]}")
                if "index_1" in table["attributes"]:
                    axis = numbers(table["attributes"]["index_1"])
                    if len(axis) != len(values) or len(axis) < 2:
                        raise ValueError(f"{path}: {table['kind']} on {node['args'][0]} has a mismatched index")
                    arc[table["kind"]] = (axis, values)
                elif len(values) == 1:
                    arc[table["kind"]] = values[0]
                else:
                    raise ValueError(f"{path}: {table['kind']} on {node['args'][0]} has no index")
            pin["arcs"].append(arc)
        pins[node["args"][0]] = pin
    return pins


def at_load(table, load):
    """Linear interpolation in a load table, extended at its ends as the timer does."""
    axis, values = table
    for i in range(len(axis) - 1):
        if load <= axis[i + 1] or i == len(axis) - 2:
            return values[i] + (values[i + 1] - values[i]) * (load - axis[i]) / (axis[i + 1] - axis[i])


def read_block(records):
    """The block's figures in ps: slacks and clock-to-output per port, insertion per clock."""
    periods, edges, registers, inputs, outputs, budgets, endpoints = {}, {}, {}, {}, {}, {}, {}
    for line in records:
        fields = line.split()
        kind = fields[0]
        if kind == "period":
            periods[fields[1]] = float(fields[2])
            edges[fields[1]] = {"rise": float(fields[3]), "fall": float(fields[4])}
        elif kind == "register":
            registers.setdefault(fields[1], []).append([float(value) for value in fields[2:6]])
        elif kind == "input":
            inputs[fields[1]] = [float(value) for value in fields[2:6]]
            endpoints[fields[1]] = int(fields[6])
        elif kind == "output":
            outputs[fields[1]] = [float(value) for value in fields[2:7]]
        elif kind == "budget":
            budgets[fields[1]] = [float(value) for value in fields[2:4]]
        else:
            raise ValueError(f"unknown record {line!r}")

    # Take an input without endpoints as untimed
    for port, count in endpoints.items():
        if count == 0:
            inputs[port] = [math.inf] * 4
            budgets[port] = [math.inf] * 2

    # Insertion delay from each edge of the clock at its port
    insertion = {}
    for clock, pins in registers.items():
        rise, fall = edges[clock]["rise"], edges[clock]["fall"]
        insertion[clock] = {
            ("min", "rise"): min(pin[0] for pin in pins) - rise, ("max", "rise"): max(pin[1] for pin in pins) - rise,
            ("min", "fall"): min(pin[2] for pin in pins) - fall, ("max", "fall"): max(pin[3] for pin in pins) - fall,
            "registers": len(pins)}
    return periods, insertion, inputs, outputs, budgets


def port_figures(port, clock, arcs, block):
    """Model and block figures of one port, {figure: [(port, edge, model, block, allowed)]}, and its misses."""
    periods, _, inputs, outputs, _ = block
    figures, misses = {}, []
    for arc in arcs.values():
        if arc["related"] != clock:
            misses.append(f"{port} has a {arc['type']} arc on {arc['related']}, expected {clock}")
    if port in inputs:
        setup_rise, setup_fall, hold_rise, hold_fall = inputs[port]
        period = periods.get(clock, math.inf)
        wanted = {"setup": ("setup_rising", (period - setup_rise, period - setup_fall)),
                  "hold": ("hold_rising", (-hold_rise, -hold_fall))}
        unexpected = set(arcs) - {"setup_rising", "hold_rising"}
    else:
        rise, fall, _, _, load = outputs[port]
        wanted = {"clock-to-output": ("rising_edge", (rise, fall))}
        unexpected = set(arcs) - {"rising_edge"}
    if unexpected:
        misses.append(f"{port} has unexpected arcs {sorted(unexpected)}")
    for figure, (kind, measured) in wanted.items():
        timed = [math.isfinite(value) for value in measured]
        if not any(timed) and kind not in arcs:
            continue
        if kind not in arcs or not all(timed):
            misses.append(f"{port} {figure}: the model {'has' if kind in arcs else 'lacks'} the arc and the block "
                          f"{'times' if any(timed) else 'does not time'} it")
            continue
        for edge, value in zip(("rise", "fall"), measured):
            if figure == "clock-to-output":
                stated = at_load(arcs[kind][f"cell_{edge}"], load)
                allowed = OUTPUT_TOLERANCE_PS
            else:
                stated = arcs[kind][f"{edge}_constraint"]
                allowed = ARC_TOLERANCE_PS
            figures.setdefault(figure, []).append((port, edge, stated, value, allowed))
    return figures, misses


def compare(corner, model, block):
    """Judge one corner's model against the block; print its tables and return the misses."""
    _, insertion, inputs, outputs, budgets = block
    ports = set(inputs) | set(outputs)
    misses = []

    # Every port in one group, every model pin a port or a supply
    for name in sorted(ports - set(CLOCKS)):
        if not group_of(name):
            misses.append(f"port {name} belongs to no group")
    for name in sorted(set(model) - ports - {"VDD", "VSS"}):
        misses.append(f"the model has a pin {name} that the block lacks")
    for name in sorted(ports - set(model)):
        misses.append(f"the model lacks port {name}")

    print(f"\n{corner.upper()}: model against block (ps; worst port of each group, and the largest difference "
          f"over its ports and edges)")
    print(f"{'group':<25}{'ports':>6}{'timed':>6}  {'figure':<16}{'model':>9}{'block':>9}{'difference':>11}"
          f"{'allowed':>9}  result")
    for name, clock, _ in GROUPS:
        members = sorted(port for port in ports if (group_of(port) or ("",))[0] == name)
        if not members:
            misses.append(f"no port in group {name}")
            continue
        figures = {}
        for port in members:
            arcs = {arc["type"]: arc for arc in model.get(port, {"arcs": []})["arcs"]}
            found, wrong = port_figures(port, clock, arcs, block)
            misses += wrong
            for figure, entries in found.items():
                figures.setdefault(figure, []).extend(entries)
        if not figures:
            print(f"{name:<25}{len(members):>6}{0:>6}  {'no arc':<16}")
        for figure, entries in figures.items():
            timed = len({entry[0] for entry in entries})
            worst_model = max(entry[2] for entry in entries)
            worst_block = max(entry[3] for entry in entries)
            port, edge, stated, value, allowed = max(entries, key=lambda entry: abs(entry[2] - entry[3]) - entry[4])
            bad = [entry for entry in entries if abs(entry[2] - entry[3]) > entry[4]]
            print(f"{name:<25}{len(members):>6}{timed:>6}  {figure:<16}{worst_model:>9.2f}{worst_block:>9.2f}"
                  f"{stated - value:>+11.2f}{allowed:>9.2f}  {'pass' if not bad else f'FAIL on {len(bad)} edges'}")
            for port, edge, stated, value, allowed in bad[:3]:
                misses.append(f"{port} {figure} {edge}: model {stated:.2f} ps, block {value:.2f} ps, "
                              f"allowed {allowed:.2f} ps")
            if len(bad) > 3:
                misses.append(f"{name} {figure}: {len(bad) - 3} more edges outside the tolerance")

    # Insertion delay: the model's clock tree paths against the registers' clock pins
    print(f"\n{corner.upper()}: clock insertion delay (ps; model's clock tree paths, block's register clock pins)")
    print(f"{'clock':<12}{'registers':>10}  {'figure':<10}{'model':>9}{'block':>9}{'difference':>11}{'allowed':>9}  result")
    for clock in CLOCKS:
        if clock not in insertion:
            misses.append(f"no register on {clock}")
            continue
        arcs = {arc["type"]: arc for arc in model.get(clock, {"arcs": []})["arcs"]}
        for side in ("min", "max"):
            for edge in ("rise", "fall"):
                value = insertion[clock][(side, edge)]
                stated = arcs.get(f"{side}_clock_tree_path", {}).get(f"cell_{edge}")
                if stated is None:
                    misses.append(f"the model has no {side} clock tree path ({edge}) on {clock}")
                    continue
                passed = abs(stated - value) <= ARC_TOLERANCE_PS
                print(f"{clock:<12}{insertion[clock]['registers']:>10}  {side + ' ' + edge:<10}{stated:>9.2f}{value:>9.2f}"
                      f"{stated - value:>+11.2f}{ARC_TOLERANCE_PS:>9.2f}  {'pass' if passed else 'FAIL'}")
                if not passed:
                    misses.append(f"{clock} {side} insertion ({edge}): model {stated:.2f} ps, block {value:.2f} ps")

    # For the top: hold slack at the port budgets and the earliest clock-to-output
    print(f"\n{corner.upper()}: for information, not judged (ps): worst hold slack at the port budgets, as signed off "
          f"but without port drivers, and the earliest nominal clock-to-output")
    for name, _, _ in GROUPS:
        members = [port for port in ports if (group_of(port) or ("",))[0] == name]
        slacks = [slack for port in members for slack in budgets[port] if math.isfinite(slack)]
        earliest = [time for port in members if port in outputs for time in outputs[port][2:4] if math.isfinite(time)]
        print(f"{name:<25}{'hold slack':>12}" + (f"{min(slacks):>9.2f}" if slacks else f"{'none':>9}")
              + (f"{'earliest output':>18}{min(earliest):>9.2f}" if earliest else ""))
    return [f"{corner}: {miss}" for miss in misses]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", default="build/flow/results/final.odb")
    parser.add_argument("--spef", default="build/flow/results/final.spef")
    parser.add_argument("--views", default="build/flow/views")
    parser.add_argument("--fault", action="store_true",
                        help="judge an FF model written with both corners loaded, and pass only if the check fails")
    parser.add_argument("--role", choices=("measure", "fault"), help=argparse.SUPPRESS)
    parser.add_argument("--corner", choices=CORNERS, help=argparse.SUPPRESS)
    parser.add_argument("--result", help=argparse.SUPPRESS)
    args = parser.parse_args()

    if args.role:
        session(args)
        return

    print(f"view check: database {args.odb}, parasitics {args.spef}, views {args.views}"
          + (", fault run" if args.fault else ""), flush=True)
    models = {corner: pathlib.Path(args.views) / f"nice_{corner}.lib" for corner in CORNERS}
    failures = []
    for path in [args.odb, args.spef, *models.values()]:
        if not pathlib.Path(path).is_file():
            print(f"FAIL  {path} is missing")
            failures.append(path)

    # Time each corner in an openroad session of its own, beside the fault
    # run's session that writes a fast model with both corners loaded
    work = pathlib.Path(tempfile.mkdtemp(prefix="view_check_"))
    roles = [("measure", corner) for corner in CORNERS] + ([("fault", "ff")] if args.fault else [])
    sessions = {}
    if not failures:
        for role, corner in roles:
            result = work / (f"{corner}.json" if role == "measure" else "nice_ff_both_corners.lib")
            command = ["openroad", "-no_init", "-threads", "1", "-exit", "-python", __file__,
                       "--role", role, "--corner", corner, "--odb", args.odb, "--spef", args.spef,
                       "--result", str(result)]
            log = open(work / f"{role}_{corner}.log", "w")
            print(f"view check: {'timing the block at' if role == 'measure' else 'writing a model with both corners loaded for'} "
                  f"{corner} (log {log.name})", flush=True)
            sessions[(role, corner)] = (subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT), log, result, time.time())
    results = {}
    for (role, corner), (process, log, result, start) in sessions.items():
        process.wait()
        log.close()
        if process.returncode != 0 or not result.is_file():
            print(f"FAIL  {role} {corner}: openroad ended with {process.returncode}; last lines of its log:")
            print("".join(pathlib.Path(log.name).read_text().splitlines(keepends=True)[-15:]))
            failures.append(f"{role} {corner}")
            continue
        print(f"view check: {role} {corner} done in {time.time() - start:.0f} s", flush=True)
        results[(role, corner)] = result
    if args.fault and ("fault", "ff") in results:
        models["ff"] = results[("fault", "ff")]
        print(f"view check: judging {models['ff']} as the FF model", flush=True)

    # Compare each corner's model with the block
    misses = []
    for corner in CORNERS:
        if ("measure", corner) not in results:
            continue
        try:
            model = read_model(models[corner])
            block = read_block(json.loads(results[("measure", corner)].read_text()))
        except (OSError, ValueError, KeyError, IndexError) as error:
            print(f"FAIL  {corner}: {error}")
            failures.append(f"{corner} unreadable")
            continue
        print(f"view check: {corner} model {models[corner]}, {len(model)} pins", flush=True)
        misses += compare(corner, model, block)

    print()
    for miss in misses:
        print(f"FAIL  {miss}")
    ran = not failures
    failures += misses
    print(f"view check: {'PASS' if not failures else f'FAIL, {len(failures)} misses'}")
    if args.fault:
        caught = ran and any(miss.startswith("ff:") and "clock-to-output" in miss for miss in misses)
        print("view check: the fault run " + ("failed on the FF clock-to-output, as it must" if caught else
              "passed, so the check is blind" if ran else "could not run, so it proves nothing"))
        sys.exit(0 if caught else 1)
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
