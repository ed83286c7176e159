# Clock tree report

import argparse
import json
import os
import pathlib
import re
import statistics
import subprocess
import sys
import tempfile

CORNERS = ("ss", "ff")
CLOCKS = ("core_clk", "apb_pclk")
PORT_SKEW_PS = 30.0
CORE_INSERTION_SS_PS = 400.0
# A net of a built tree drives one cluster of sinks. A net that drives more
# registers than this is taken as a clock that was never buffered.
TREE_NET_SINKS = 64
# Buffers inserted ahead of one port register in the fault run. Six make it
# more than 30 ps late at FF as well as at SS.
FAULT_BUFFERS = 6
FAULT_BUFFER_CELL = "BUFx2_ASAP7_75t_R"

# Arrivals at register and SRAM clock pins, and the registers on port paths
MEASURE = r"""
set lines {}
set clock_ports {}
set net_sinks {}
foreach clock [all_clocks] {
    set name [get_name $clock]
    lappend lines "clock $name [get_property $clock is_propagated]"
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_name $source]
    }
    foreach pin [all_registers -clock $name -clock_pins -edge_triggered] {
        set net [get_nets -of_objects $pin]
        if {![dict exists $net_sinks [get_name $net]]} {
            dict set net_sinks [get_name $net] [llength [get_pins -of_objects $net -filter {direction == input}]]
        }
        lappend lines "register $name [get_full_name $pin] [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise] [dict get $net_sinks [get_name $net]]"
    }
}

foreach cell [get_cells -hierarchical -filter "ref_name == $sram_master" *] {
    foreach pin [get_pins -of_objects $cell -filter {is_clock == 1}] {
        foreach clock [get_property $pin clocks] {
            lappend lines "sram [get_name $clock] [get_full_name $pin] [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]"
        }
    }
}

set inputs {}
foreach port [all_inputs] {
    if {![string match scan_* [get_name $port]] && [get_name $port] ni $clock_ports
        && [get_name $port] ni $asynchronous_resets} {
        lappend inputs $port
    }
}
set outputs {}
foreach port [all_outputs] {
    if {![string match scan_* [get_name $port]]} {
        lappend outputs $port
    }
}
foreach pin [get_fanout -from $inputs -endpoints_only -flat -trace_arcs enabled] {
    lappend lines "captures [get_full_name $pin]"
}
foreach pin [get_fanin -to $outputs -startpoints_only -flat -trace_arcs enabled] {
    lappend lines "launches [get_full_name $pin]"
}
join $lines \n
"""

# Delay chain ahead of one register clock pin, for the fault run
DELAY = r"""
set block [ord::get_db_block]
set clock_pin [sta::sta_to_db_pin [get_pins $fault_pin]]
set register [$clock_pin getInst]
set net [$clock_pin getNet]
lassign [$register getLocation] x y
set master [[ord::get_db] findMaster $fault_cell]
for {set i 0} {$i < $fault_buffers} {incr i} {
    set buffer [odb::dbInst_create $block $master fault_delay_$i]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block fault_delay_net_$i]
    [$buffer findITerm Y] connect $net
}
$clock_pin disconnect
$clock_pin connect $net
"""


def settings():
    """Flow settings from the environment, or else from flow/config.mk."""
    found = {}
    for line in pathlib.Path("flow/config.mk").read_text().splitlines():
        match = re.match(r"\s*(?:export\s+)?(\w+)\s*\??=\s*(.*?)\s*$", line)
        if match:
            found[match.group(1)] = match.group(2)
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    platform = os.environ.get("PLATFORM_DIR", f"{flow_home}/platforms/asap7")
    result = {}
    for key in ("ASAP7_USE_VT", "ADDITIONAL_LIBS", "SRAM_MASTER"):
        value = os.environ.get(key, found.get(key, ""))
        result[key] = value.replace("$(PLATFORM_DIR)", platform)
    result["PLATFORM_DIR"] = platform
    return result


def asynchronous_resets():
    """Reset ports that design.json declares asynchronous.

    Their registers are not port registers. Such an input has no budget relative to
    the clock (the constraints bound it with set_max_delay -ignore_clock_latency),
    and only a synchronizer's first stage samples it, so that stage's clock arrival
    moves no port budget.
    """
    design = json.loads(pathlib.Path("design.json").read_text())
    resets = [design["reset"]] + design.get("more_resets", [])
    ports = [reset["port"] for reset in resets if not reset["sync"]]
    if not ports:
        raise SystemExit("clock report: design.json declares no asynchronous reset")
    return ports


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


def measure_corner(args):
    """Load one corner in this openroad session and write its arrivals as JSON."""
    from openroad import Design, Tech

    flow = settings()
    tech = Tech()
    design = Design(tech)
    for path in liberty_files(args.corner, flow):
        tech.readLiberty(path)
    design.readDb(args.odb)
    tcl = design.evalTclString

    # Read parasitics ahead of the constraints, which measure the tree
    if args.estimate:
        tcl(f"source {flow['PLATFORM_DIR']}/setRC.tcl")
        tcl("estimate_parasitics -placement")
    else:
        tcl(f"read_spef {{{args.spef}}}")
    tcl("set ::clock_tree_built 1")
    tcl("read_sdc constraints/func.sdc")

    tcl(f"set sram_master {flow['SRAM_MASTER']}")
    tcl(f"set asynchronous_resets {{{' '.join(asynchronous_resets())}}}")
    records = tcl(MEASURE).splitlines()

    # Delay one port register's clock and measure again
    if args.fault:
        arrivals = summarize(records)["core_clk"]["ports"]
        if arrivals:
            mean = statistics.fmean(arrivals.values())
            pin = min(sorted(arrivals), key=lambda name: abs(arrivals[name] - mean))
            tcl(f"set fault_pin {{{pin}}}")
            tcl(f"set fault_cell {FAULT_BUFFER_CELL}")
            tcl(f"set fault_buffers {FAULT_BUFFERS}")
            tcl(DELAY)
            if args.estimate:
                tcl("estimate_parasitics -placement")
            print(f"clock report: {FAULT_BUFFERS} buffers inserted ahead of {pin}", flush=True)
            records = tcl(MEASURE).splitlines()
    pathlib.Path(args.result).write_text(json.dumps(records))


def summarize(records):
    """Per clock: register and port-register arrivals (midpoint of early and late), SRAMs, tree."""
    propagated = {}
    registers = {clock: {} for clock in CLOCKS}
    late = {clock: {} for clock in CLOCKS}
    net_sinks = {clock: 0 for clock in CLOCKS}
    srams = []
    port_pins = set()
    for line in records:
        fields = line.split()
        if fields[0] == "clock":
            propagated[fields[1]] = fields[2] == "1"
        elif fields[0] == "register" and fields[1] in registers:
            clock, pin, latest, earliest, sinks = fields[1:]
            try:
                registers[clock][pin] = (float(latest) + float(earliest)) / 2
                late[clock][pin] = float(latest)
            except ValueError:
                continue
            net_sinks[clock] = max(net_sinks[clock], int(sinks))
        elif fields[0] == "sram":
            clock, pin, latest, earliest = fields[1:]
            srams.append((clock, pin, (float(latest) + float(earliest)) / 2))
        elif fields[0] in ("captures", "launches"):
            port_pins.add(fields[1].rsplit("/", 1)[0])
    summary = {}
    for clock in CLOCKS:
        arrivals = registers[clock]
        ports = {pin: time for pin, time in arrivals.items() if pin.rsplit("/", 1)[0] in port_pins}
        summary[clock] = {
            "propagated": propagated.get(clock, False),
            "largest_net": net_sinks[clock],
            "arrivals": arrivals,
            "latest": max(late[clock].values(), default=None),
            "ports": ports,
            "srams": [(pin, time) for sram_clock, pin, time in srams if sram_clock == clock],
        }
    return summary


def spread(values):
    if not values:
        return None
    return min(values), statistics.fmean(values), max(values)


def report(results):
    """Print the tables and judge each check; return the failures."""
    failures = []

    def judge(condition, message):
        print(("PASS  " if condition else "FAIL  ") + message)
        if not condition:
            failures.append(message)

    print("\ninsertion delay at register clock pins (ps, midpoint of early and late)")
    print(f"{'corner':<7}{'clock':<10}{'registers':>10}{'min':>9}{'mean':>9}{'max':>9}{'skew':>9}{'largest net':>13}")
    for corner, summary in results.items():
        for clock, data in summary.items():
            figures = spread(list(data["arrivals"].values()))
            if figures:
                low, mean, high = figures
                print(f"{corner:<7}{clock:<10}{len(data['arrivals']):>10}{low:>9.1f}{mean:>9.1f}{high:>9.1f}"
                      f"{high - low:>9.1f}{data['largest_net']:>13}")
            else:
                print(f"{corner:<7}{clock:<10}{0:>10}")

    print("\nregisters on port paths (ps; offsets from their own mean and from the mean of all registers)")
    print(f"{'corner':<7}{'clock':<10}{'registers':>10}{'min':>9}{'mean':>9}{'max':>9}{'skew':>9}{'own mean':>10}{'all mean':>10}")
    for corner, summary in results.items():
        for clock, data in summary.items():
            figures = spread(list(data["ports"].values()))
            if figures and data["arrivals"]:
                low, mean, high = figures
                overall = statistics.fmean(data["arrivals"].values())
                data["own_offset"] = max(high - mean, mean - low)
                data["all_offset"] = max(high - overall, overall - low)
                print(f"{corner:<7}{clock:<10}{len(data['ports']):>10}{low:>9.1f}{mean:>9.1f}{high:>9.1f}"
                      f"{high - low:>9.1f}{data['own_offset']:>10.1f}{data['all_offset']:>10.1f}")
            else:
                print(f"{corner:<7}{clock:<10}{0:>10}")

    print("\nSRAM clock pins (ps, offset from the mean of the clock's registers)")
    for corner, summary in results.items():
        for clock, data in summary.items():
            if not data["arrivals"]:
                continue
            overall = statistics.fmean(data["arrivals"].values())
            for pin, time in sorted(data["srams"]):
                print(f"{corner:<7}{clock:<10}{pin:<40}{time:>9.1f}{time - overall:>+9.1f}")

    print()
    for corner, summary in results.items():
        for clock, data in summary.items():
            where = f"{corner} {clock}"
            judge(data["propagated"], f"{where}: clock is propagated")
            judge(len(data["arrivals"]) > 0, f"{where}: {len(data['arrivals'])} registers found")
            judge(0 < data["largest_net"] <= TREE_NET_SINKS,
                  f"{where}: tree built, largest clock net drives {data['largest_net']} registers (at most {TREE_NET_SINKS})")
            judge(len(data["ports"]) > 0, f"{where}: {len(data['ports'])} registers on port paths found")
            if "own_offset" in data:
                judge(data["own_offset"] <= PORT_SKEW_PS,
                      f"{where}: port registers within {data['own_offset']:.1f} ps of their mean (at most {PORT_SKEW_PS:g})")
                judge(data["all_offset"] <= PORT_SKEW_PS,
                      f"{where}: port registers within {data['all_offset']:.1f} ps of the register mean (at most {PORT_SKEW_PS:g})")
                worst = sorted(data["ports"].items(), key=lambda item: -abs(item[1] - statistics.fmean(data["ports"].values())))
                for pin, time in worst[:3]:
                    print(f"      {pin} {time:.1f} ps")
            if corner == "ss" and clock == "core_clk" and data["latest"] is not None:
                judge(data["latest"] <= CORE_INSERTION_SS_PS,
                      f"{where}: latest register clock arrival {data['latest']:.1f} ps (at most {CORE_INSERTION_SS_PS:g})")
    return failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", default="build/flow/results/final.odb")
    parser.add_argument("--spef", default="build/flow/results/final.spef")
    parser.add_argument("--estimate", action="store_true", help="estimate parasitics from placement, reading no SPEF")
    parser.add_argument("--fault", action="store_true",
                        help="delay one port register's clock by a chain of buffers, and pass only if the check fails")
    parser.add_argument("--corner", choices=CORNERS, help=argparse.SUPPRESS)
    parser.add_argument("--result", help=argparse.SUPPRESS)
    args = parser.parse_args()

    if args.corner:
        measure_corner(args)
        return

    print(f"clock report: database {args.odb}, parasitics {'estimated' if args.estimate else args.spef}"
          + (", fault run" if args.fault else ""))
    failures = []
    inputs = [args.odb] if args.estimate else [args.odb, args.spef]
    for path in inputs:
        if not pathlib.Path(path).is_file():
            print(f"FAIL  {path} is missing")
            failures.append(path)

    # Time each corner in an openroad session of its own
    results = {}
    injected = 0
    if not failures:
        work = pathlib.Path(tempfile.mkdtemp(prefix="clock_report_"))
        sessions = {}
        for corner in CORNERS:
            command = ["openroad", "-no_init", "-threads", "1", "-exit", "-python", __file__,
                       "--corner", corner, "--odb", args.odb, "--spef", args.spef,
                       "--result", str(work / f"{corner}.json")]
            command += ["--estimate"] if args.estimate else []
            command += ["--fault"] if args.fault else []
            log = open(work / f"{corner}.log", "w")
            print(f"clock report: timing {corner} (log {work / f'{corner}.log'})", flush=True)
            sessions[corner] = (subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT), log)
        for corner, (session, log) in sessions.items():
            session.wait()
            log.close()
            result = work / f"{corner}.json"
            if session.returncode != 0 or not result.is_file():
                print(f"FAIL  {corner}: openroad ended with {session.returncode}; last lines of its log:")
                print("".join((work / f"{corner}.log").read_text().splitlines(keepends=True)[-15:]))
                failures.append(corner)
                continue
            for line in (work / f"{corner}.log").read_text().splitlines():
                if line.startswith("clock report:"):
                    print(f"{line} ({corner})")
                    injected += "buffers inserted" in line
            results[corner] = summarize(json.loads(result.read_text()))
    runnable = not failures
    if results:
        failures += report(results)

    if failures:
        print(f"clock report: FAIL, {len(failures)} of the checks failed")
    else:
        print("clock report: PASS")
    if args.fault:
        # Count the fault run only where both corners ran with the delay in place
        caught = runnable and injected == len(CORNERS) and failures
        print("clock report: the fault run " + ("failed, as it must" if caught else
              "passed, so the check is blind" if runnable and injected == len(CORNERS) else
              "could not delay a port register, so it proves nothing"))
        sys.exit(0 if caught else 1)
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
