# Functional patch of the capped counter ECO

import argparse
import gzip
import json
import os
import random
import re
import subprocess
import sys
import time
from pathlib import Path

import odb

PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7"
LIBERTY = PLATFORM / "lib/NLDM"
SRAM_LIBERTY = LIBERTY / "fakeram7_64x256.lib"
VTS = ("LVT", "RVT", "SLVT")
LIB_GROUPS = ("AO_{vt}_TT_nldm_211120.lib.gz", "OA_{vt}_TT_nldm_211120.lib.gz",
              "SIMPLE_{vt}_TT_nldm_211120.lib.gz", "INVBUF_{vt}_TT_nldm_220122.lib.gz",
              "SEQ_{vt}_TT_nldm_220123.lib")

# Spare masters that the mapping may use. HAxp5 has two outputs, which the
# mapper cannot take. ABC needs a buffer in its library, though it places none.
SPARE_LOGIC = ("NAND2x1", "NOR2x1", "INVx1", "BUFx2", "AOI21x1", "OAI21x1", "AOI22x1", "OAI22x1",
               "XOR2x1", "XNOR2x1", "MAJx2")
SPARE_SUFFIX = "_ASAP7_75t_L"

# Test controls are held off, as in functional mode, and the scan outputs,
# which the flow adds, are not compared
HELD_PORTS = {"scan_en": 0, "scan_mode": 0}
SCAN_OUTPUTS = re.compile(r"^scan_out\[\d+\]$")

WIDTH = 4096
started = time.monotonic()


def say(message):
    print(f"eco patch: {message} ({time.monotonic() - started:.0f} s)", flush=True)


def fail(message):
    print(f"eco patch: FAIL {message}", flush=True)
    sys.exit(1)


def plain(name):
    return name.replace("\\", "").replace("/", ".")


# ------------------------------------------------------------------------------
# Liberty functions

def tokenize(text):
    return re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[!()*&+|^']|[01]", text)


def parse_function(text):
    """Turn a Liberty function into Python source over the dict v and mask m."""
    tokens = tokenize(text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            return f"(m ^ {primary()})"
        if token == "(":
            inner = expr_or()
            if take() != ")":
                raise ValueError(text)
            value = inner
        elif token == "0":
            value = "0"
        elif token == "1":
            value = "m"
        else:
            value = f"v[{token!r}]"
        while peek() == "'":
            take()
            value = f"(m ^ {value})"
        return value

    def term():
        value = primary()
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", "^", ")")):
            if peek() in ("*", "&"):
                take()
            value = f"({value} & {primary()})"
        return value

    def expr_xor():
        value = term()
        while peek() == "^":
            take()
            value = f"({value} ^ {term()})"
        return value

    def expr_or():
        value = expr_xor()
        while peek() in ("+", "|"):
            take()
            value = f"({value} | {expr_xor()})"
        return value

    source = expr_or()
    if position != len(tokens):
        raise ValueError(text)
    return source


def read_liberty(path):
    opener = gzip.open if str(path).endswith(".gz") else open
    cells = {}
    depth = 0
    cell = pin = None
    with opener(path, "rt") as handle:
        for line in handle:
            stripped = line.strip()
            if depth == 1:
                match = re.match(r"cell\s*\(\s*\"?([\w]+)\"?\s*\)", stripped)
                if match:
                    cell = {"inputs": [], "outputs": {}, "sequential": False, "area": 0.0}
                    cells[match.group(1)] = cell
            elif depth == 2 and cell is not None:
                match = re.match(r"pin\s*\(\s*\"?(\w+)\"?\s*\)", stripped)
                pin = match.group(1) if match else None
                if re.match(r"(ff|latch|statetable|ff_bank|latch_bank)\s*\(", stripped) or \
                        re.match(r"clock_gating_integrated_cell\s*:", stripped):
                    cell["sequential"] = True
                match = re.match(r"area\s*:\s*([\d.]+)", stripped)
                if match:
                    cell["area"] = float(match.group(1))
            elif depth == 3 and cell is not None and pin is not None:
                match = re.match(r"direction\s*:\s*(\w+)", stripped)
                if match and match.group(1) == "input":
                    cell["inputs"].append(pin)
                elif match and match.group(1) == "output":
                    cell["outputs"].setdefault(pin, None)
                match = re.match(r"function\s*:\s*\"([^\"]*)\"", stripped)
                if match:
                    cell["outputs"][pin] = match.group(1)
            depth += line.count("{") - line.count("}")
    return cells


def liberty_files():
    files = [LIBERTY / f"asap7sc7p5t_{group.format(vt=vt)}" for vt in VTS for group in LIB_GROUPS]
    return files + [SRAM_LIBERTY]


def read_cells():
    cells = {}
    for path in liberty_files():
        cells.update(read_liberty(path))
    for name, cell in cells.items():
        functions = {}
        for pin, text in cell["outputs"].items():
            if text is None or cell["sequential"]:
                continue
            try:
                functions[pin] = eval(f"lambda v, m: {parse_function(text)}")
            except ValueError:
                fail(f"cannot read the function {text!r} of {name}/{pin}")
        cell["functions"] = functions
    return cells


# ------------------------------------------------------------------------------
# Netlists

class Netlist:
    """A flat gate netlist: cells with pin-to-net maps, nets by name."""

    def __init__(self, label):
        self.label = label
        self.cells = {}        # name -> (master, {pin: net})
        self.driver = {}       # net -> (cell, pin) or ("port", name) or ("const", value)
        self.loads = {}        # net -> [(cell, pin)]
        self.ports_in = {}     # port -> net
        self.ports_out = {}    # port -> net
        self.location = {}     # cell -> (x, y)

    def add_cell(self, name, master, pins, library):
        self.cells[name] = (master, pins)
        info = library.get(master)
        for pin, net in pins.items():
            if net is None:
                continue
            if info is not None and pin in info["outputs"]:
                self.driver[net] = (name, pin)
            elif info is not None and pin in info["inputs"]:
                self.loads.setdefault(net, []).append((name, pin))


def read_synth(path, library, work):
    """Flatten the synthesized netlist with Yosys and read it."""
    script = work / "flatten.ys"
    flat = work / "synth_flat.json"
    lines = [f"read_liberty -lib {lib}" for lib in liberty_files()]
    lines += [f"read_verilog {path}", "hierarchy -top nice", "setattr -mod -unset keep_hierarchy",
              "flatten", "opt_clean -purge",
              f"write_json {flat}"]
    script.write_text("\n".join(lines) + "\n")
    result = subprocess.run(["yosys", "-q", "-s", str(script)], capture_output=True, text=True,
                            env=dict(os.environ, TMPDIR="/tmp"))
    if result.returncode != 0:
        fail(f"yosys could not flatten {path}: {result.stderr[-2000:]}")
    module = json.loads(flat.read_text())["modules"]["nice"]
    names = {}
    for name, entry in module["netnames"].items():
        for position, bit in enumerate(entry["bits"]):
            if isinstance(bit, int):
                label = name if len(entry["bits"]) == 1 else f"{name}[{position + entry.get('offset', 0)}]"
                hidden = entry.get("hide_name", 0)
                if bit not in names or (names[bit][1] and not hidden):
                    names[bit] = (label, hidden)
    netlist = Netlist("synth")

    def net_of(bit):
        if bit in ("0", "1"):
            return f"const{bit}"
        return names[bit][0] if bit in names else f"bit{bit}"

    for port, entry in module["ports"].items():
        for position, bit in enumerate(entry["bits"]):
            label = port if len(entry["bits"]) == 1 else f"{port}[{position}]"
            if entry["direction"] == "input":
                netlist.ports_in[label] = net_of(bit)
                netlist.driver[net_of(bit)] = ("port", label)
            else:
                netlist.ports_out[label] = net_of(bit)
    for name, cell in module["cells"].items():
        pins = {pin: net_of(bits[0]) for pin, bits in cell["connections"].items() if bits}
        netlist.add_cell(plain(name), cell["type"], pins, library)
    for value in ("0", "1"):
        netlist.driver[f"const{value}"] = ("const", int(value))
    return netlist


def read_base(block, library):
    netlist = Netlist("base")
    for bterm in block.getBTerms():
        net = bterm.getNet()
        if net is None or net.getSigType() in ("POWER", "GROUND"):
            continue
        if bterm.getIoType() == "INPUT":
            netlist.ports_in[bterm.getName()] = net.getName()
            netlist.driver[net.getName()] = ("port", bterm.getName())
        else:
            netlist.ports_out[bterm.getName()] = net.getName()
    for inst in block.getInsts():
        master = inst.getMaster().getName()
        if master not in library:
            continue
        pins = {}
        for iterm in inst.getITerms():
            net = iterm.getNet()
            if net is not None and net.getSigType() not in ("POWER", "GROUND"):
                pins[iterm.getMTerm().getName()] = net.getName()
        name = inst.getName()
        netlist.add_cell(name, master, pins, library)
        netlist.location[name] = inst.getLocation()
    return netlist


# ------------------------------------------------------------------------------
# Simulation

def sequential_master(library, master):
    info = library.get(master)
    return info is None or info["sequential"] or not info["functions"]


def free_key(netlist, library, net):
    """The shared name of a free variable: a port, or an output of a register or macro."""
    source = netlist.driver.get(net)
    if source is None:
        return ("undriven", netlist.label, net)
    if source[0] == "port":
        return ("port", source[1])
    if source[0] == "const":
        return None
    cell, pin = source
    if sequential_master(library, netlist.cells[cell][0]):
        return ("reg", plain(cell), pin)
    return None


def random_word(key, seed):
    generator = random.Random(f"{seed}:{key}")
    # Three biases, so that wide decodes also switch in some vectors
    third = WIDTH // 3
    plain_bits = generator.getrandbits(third)
    high = generator.getrandbits(third) | generator.getrandbits(third) | generator.getrandbits(third)
    low = generator.getrandbits(WIDTH - 2 * third) & generator.getrandbits(WIDTH - 2 * third) \
        & generator.getrandbits(WIDTH - 2 * third)
    return plain_bits | (high << third) | (low << (2 * third))


def cell_class(master):
    return re.sub(r"x\d+(p\d+)?f?_ASAP7_75t_\w+$", "", master)


def shape_of(master, inputs, pins, shapes):
    """A structural hash that skips buffers and inverter pairs and sorts like pins."""
    kind = cell_class(master)
    if kind in ("BUF", "HB1", "HB2", "HB3", "HB4") and len(inputs) == 1:
        return shapes.get(pins.get(inputs[0]), 0)
    if kind == "INV":
        inner = shapes.get(pins.get(inputs[0]), 0)
        return inverted_shapes.get(inner, hash(("INV", inner)))
    groups = {}
    for pin in inputs:
        groups.setdefault(pin.rstrip("0123456789") if pin[-1].isdigit() else "*", []).append(
            shapes.get(pins.get(pin), 0))
    return hash((kind,) + tuple((group, tuple(sorted(members))) for group, members in sorted(groups.items())))


inverted_shapes = {}


def simulate(netlist, library, seed=1):
    mask = (1 << WIDTH) - 1
    values = {"const0": 0, "const1": mask}
    shapes = {"const0": hash("const0"), "const1": hash("const1")}
    keys = {}
    pending = {}
    ready = []
    for net, source in netlist.driver.items():
        key = free_key(netlist, library, net)
        if source[0] == "const":
            values[net] = mask if source[1] else 0
        elif key is not None:
            keys[net] = key
            if key[0] == "port" and key[1] in HELD_PORTS:
                values[net] = mask if HELD_PORTS[key[1]] else 0
            else:
                values[net] = random_word(key, seed)
            shapes[net] = hash(("free", key))
    for name, (master, pins) in netlist.cells.items():
        if sequential_master(library, master):
            continue
        inputs = [pins[pin] for pin in library[master]["inputs"] if pin in pins]
        missing = sum(1 for net in inputs if net not in values)
        pending[name] = missing
        if missing == 0:
            ready.append(name)
    waiting = {}
    for name in pending:
        master, pins = netlist.cells[name]
        for pin in library[master]["inputs"]:
            if pin in pins and pins[pin] not in values:
                waiting.setdefault(pins[pin], []).append(name)
    while ready:
        name = ready.pop()
        master, pins = netlist.cells[name]
        info = library[master]
        inputs = {pin: values.get(pins.get(pin), 0) for pin in info["inputs"]}
        for pin, function in info["functions"].items():
            net = pins.get(pin)
            if net is None or net in values:
                continue
            values[net] = function(inputs, mask)
            shapes[net] = shape_of(master, info["inputs"], pins, shapes) if len(info["functions"]) == 1 \
                else hash((master, pin, tuple(shapes.get(pins.get(other), 0) for other in info["inputs"])))
            if cell_class(master) == "INV":
                inverted_shapes[shapes[net]] = shapes.get(pins.get(info["inputs"][0]), 0)
            for load in waiting.pop(net, []):
                pending[load] -= 1
                if pending[load] == 0:
                    ready.append(load)
    unset = [name for name, count in pending.items() if count > 0]
    if unset:
        say(f"{netlist.label}: {len(unset)} cells on loops or undriven nets left unsimulated")
    return values, keys, shapes


# ------------------------------------------------------------------------------
# Cones and proofs

def cone(netlist, library, net, keys, limit=4000):
    """The combinational cells behind a net and the free variables that they read."""
    cells = []
    support = set()
    seen = set()
    stack = [net]
    while stack:
        current = stack.pop()
        if current in seen:
            continue
        seen.add(current)
        if current in keys:
            support.add(keys[current])
            continue
        source = netlist.driver.get(current)
        if source is None or source[0] == "const":
            continue
        if source[0] == "port":
            support.add(("port", source[1]))
            continue
        cell = source[0]
        master, pins = netlist.cells[cell]
        cells.append(cell)
        if len(cells) > limit:
            return None, None
        for pin in library[master]["inputs"]:
            if pin in pins:
                stack.append(pins[pin])
    return cells, support


def verilog_name(text):
    return "\\" + text.replace(" ", "_") + " "


def key_name(key):
    return "free_" + re.sub(r"\W", "_", ":".join(str(part) for part in key))


def cone_module(name, netlist, library, cells, keys, output, support):
    """Verilog of one cone, with its free variables as inputs."""
    lines = [f"module {name} ({', '.join(key_name(key) for key in sorted(support))}, out);"]
    for key in sorted(support):
        lines.append(f"  input {key_name(key)};")
    lines.append("  output out;")
    nets = set()
    for cell in cells:
        nets.update(net for net in netlist.cells[cell][1].values() if net is not None)
    for net in sorted(nets):
        lines.append(f"  wire {verilog_name('n_' + net)};")
    for net in sorted(nets):
        if net in keys and keys[net] in support:
            lines.append(f"  assign {verilog_name('n_' + net)} = {key_name(keys[net])};")
        elif net in keys and keys[net][0] == "port" and keys[net][1] in HELD_PORTS:
            lines.append(f"  assign {verilog_name('n_' + net)} = 1'b{HELD_PORTS[keys[net][1]]};")
        elif net == "const0":
            lines.append(f"  assign {verilog_name('n_' + net)} = 1'b0;")
        elif net == "const1":
            lines.append(f"  assign {verilog_name('n_' + net)} = 1'b1;")
    for index, cell in enumerate(cells):
        master, pins = netlist.cells[cell]
        info = library[master]
        connections = ", ".join(f".{pin}({verilog_name('n_' + net)})" for pin, net in sorted(pins.items())
                                if pin in info["inputs"] or pin in info["outputs"])
        lines.append(f"  {master} c{index} ({connections});")
    if output in keys:
        lines.append(f"  assign out = {key_name(keys[output])};")
    else:
        lines.append(f"  assign out = {verilog_name('n_' + output)};")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def prove_pairs(pairs, work, label):
    """Prove each pair of cones equal (or complementary) with a Yosys SAT miter."""
    if not pairs:
        return []
    text = []
    script = [f"read_liberty -ignore_miss_func {lib}" for lib in liberty_files() if "_SEQ_" not in lib.name
              and lib != SRAM_LIBERTY]
    script.append(f"read_verilog {work / (label + '.v')}")
    for index, (first, second, inverted, support) in enumerate(pairs):
        text.append(first)
        text.append(second)
        ports = ", ".join(f".{key_name(key)}({key_name(key)})" for key in sorted(support))
        inputs = "".join(f"  input {key_name(key)};\n" for key in sorted(support))
        relation = "!=" if inverted else "=="
        text.append(f"module proof_{index} ({', '.join(key_name(key) for key in sorted(support))}, same);\n"
                    f"{inputs}  output same;\n  wire a, b;\n"
                    f"  synth_{index} gs ({ports}{', ' if ports else ''}.out(a));\n"
                    f"  base_{index} gb ({ports}{', ' if ports else ''}.out(b));\n"
                    f"  assign same = (a {relation} b);\nendmodule\n")
    (work / (label + ".v")).write_text("\n".join(text))
    script.append("hierarchy -check")
    script.append("flatten")
    for index in range(len(pairs)):
        script.append(f"tee -o {work / f'{label}_{index}.log'} sat -prove same 1 -set-init-zero proof_{index}")
    (work / (label + ".ys")).write_text("\n".join(script) + "\n")
    result = subprocess.run(["yosys", "-q", "-s", str(work / (label + ".ys"))], capture_output=True, text=True,
                            env=dict(os.environ, TMPDIR="/tmp"))
    if result.returncode != 0:
        fail(f"the proof run {label} stopped: {result.stderr[-3000:]}")
    proven = []
    for index in range(len(pairs)):
        log = (work / f"{label}_{index}.log").read_text()
        proven.append("SUCCESS!" in log and "FAIL!" not in log)
    return proven


# ------------------------------------------------------------------------------
# Patch

def base_register_pins(base, library):
    registers = {}
    for name, (master, pins) in base.cells.items():
        if sequential_master(library, master):
            registers[plain(name)] = (name, pins)
    return registers


def spare_liberty(path):
    """A Liberty of the spare logic masters at SS, each at an area of one cell."""
    header = None
    cells = []
    wanted = {name + SPARE_SUFFIX for name in SPARE_LOGIC}
    for group in ("SIMPLE_LVT_SS_nldm_211120", "AO_LVT_SS_nldm_211120", "OA_LVT_SS_nldm_211120",
                  "INVBUF_LVT_SS_nldm_220122"):
        text = gzip.open(LIBERTY / f"asap7sc7p5t_{group}.lib.gz", "rt").read()
        if header is None:
            header = text[:text.index("  cell (")]
        for match in re.finditer(r"^  cell \((\w+)\) \{", text, re.M):
            if match.group(1) not in wanted:
                continue
            end = match.end()
            depth = 1
            while depth:
                depth += {"{": 1, "}": -1}.get(text[end], 0)
                end += 1
            area = "0.5" if match.group(1).startswith("INV") else "1.0"
            cells.append(re.sub(r"area : [\d.]+;", f"area : {area};", text[match.start():end], count=1))
    if len(cells) != len(wanted):
        fail(f"found {len(cells)} of the {len(wanted)} spare masters in the SS Liberty")
    path.write_text(header + "\n".join(cells) + "\n}\n")


def run_yosys(script, work, label):
    path = work / f"{label}.ys"
    path.write_text("\n".join(script) + "\n")
    result = subprocess.run(["yosys", "-s", str(path)], capture_output=True, text=True,
                            env=dict(os.environ, TMPDIR="/tmp"))
    (work / f"{label}.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        fail(f"yosys {label} stopped, see {work / (label + '.log')}")
    return result.stdout


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="database of the base design")
    parser.add_argument("--synth", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--out", required=True, help="folder for the patch and its proofs")
    parser.add_argument("--candidates", type=int, default=12, help="most base nets tried for one signal")
    parser.add_argument("--mapping", choices=("balanced", "delay", "area", "smaller"), default="balanced",
                        help="ABC script: depth-balanced, delay-driven, area recovery by don't-cares, or the smallest")
    args = parser.parse_args()
    work = Path(args.out)
    work.mkdir(parents=True, exist_ok=True)

    # Read both designs
    library = read_cells()
    db = odb.dbDatabase.create()
    odb.read_db(db, args.base)
    block = db.getChip().getBlock()
    base = read_base(block, library)
    synth = read_synth(args.synth, library, work)
    say(f"base {len(base.cells)} cells, patched synthesis {len(synth.cells)} cells")

    # Pair the registers by name
    base_registers = base_register_pins(base, library)
    synth_registers = base_register_pins(synth, library)
    new_registers = sorted(set(synth_registers) - set(base_registers))
    gone = [name for name in sorted(set(base_registers) - set(synth_registers)) if not name.startswith("spare_")
            and base.cells[base_registers[name][0]][0].startswith(("SDF", "DFF", "ASYNC"))]
    say(f"{len(new_registers)} new registers, {len(gone)} base registers without a twin")
    for name in new_registers:
        print(f"  new register {name} ({synth.cells[synth_registers[name][0]][0]})")
    for name in gone:
        print(f"  base register {name} is not in the patched synthesis")

    # Simulate both with the same values on ports and register outputs
    base_values, base_keys, base_shapes = simulate(base, library)
    synth_values, synth_keys, synth_shapes = simulate(synth, library)
    mask = (1 << WIDTH) - 1
    say("both designs simulated")

    # Find the registers whose next state changed, and the changed outputs
    # A value that differs proves a change. A wide decode may hide one from
    # random values, so every input that a new register reaches counts too.
    def reads_new(net):
        cells, support = cone(synth, library, net, synth_keys, limit=100000)
        return any(part[0] == "reg" and part[1] in new_registers for part in support)

    changed = []
    for name in sorted(set(synth_registers) & set(base_registers)):
        synth_pins = synth_registers[name][1]
        base_pins = base_registers[name][1]
        if "D" not in synth_pins or "D" not in base_pins:
            continue
        if synth_values.get(synth_pins["D"]) != base_values.get(base_pins["D"]) or reads_new(synth_pins["D"]):
            changed.append(name)
    changed_ports = [port for port in sorted(synth.ports_out) if not SCAN_OUTPUTS.match(port)
                     and (synth_values.get(synth.ports_out[port]) != base_values.get(base.ports_out.get(port))
                          or reads_new(synth.ports_out[port]))]
    say(f"{len(changed)} registers with a new next state: {', '.join(changed)}")
    say(f"{len(changed_ports)} outputs with a new function: {', '.join(changed_ports)}")

    # Index the base nets by value
    index = {}
    for net, value in base_values.items():
        source = base.driver.get(net)
        if value in (0, mask) or source is None or source[0] == "const":
            continue
        if source[0] != "port" and source[0].startswith("spare_"):
            continue
        index.setdefault(value, []).append(net)
    structure = {}
    for net, shape in base_shapes.items():
        source = base.driver.get(net)
        if source is None or source[0] in ("const", "port") or source[0].startswith("spare_"):
            continue
        structure.setdefault(shape, []).append(net)

    # Walk back from every changed input, level by level. A net that a base net
    # equals, as proved by SAT on both cones, ends the walk there.
    outputs = [("flop", name, synth_registers[name][1]["D"]) for name in new_registers]
    outputs += [("flop", name, synth_registers[name][1]["D"]) for name in changed]
    outputs += [("port", port, synth.ports_out[port]) for port in changed_ports]
    boundary = {}
    patch_cells = []
    visited = set()
    frontier = [net for _, _, net in outputs]
    level = 0
    while frontier:
        frontier = [net for net in dict.fromkeys(frontier) if net not in visited]
        visited.update(frontier)
        pairs = []
        owners = []
        expand = []
        for net in frontier:
            key = synth_keys.get(net)
            source = synth.driver.get(net)
            if key is not None and key[0] == "reg" and key[1] in new_registers:
                boundary[net] = {"kind": "flop", "flop": key[1], "pin": key[2]}
                continue
            if key is not None and key[0] == "reg":
                cell, pins = base_registers.get(key[1], (None, {}))
                if key[2] not in pins:
                    fail(f"register output {key} has no base twin")
                boundary[net] = {"kind": "net", "net": pins[key[2]], "inverted": False, "found": "register output",
                                 "alternatives": []}
                continue
            if key is not None and key[0] == "port":
                if key[1] in HELD_PORTS:
                    boundary[net] = {"kind": "const", "value": HELD_PORTS[key[1]]}
                else:
                    boundary[net] = {"kind": "net", "net": base.ports_in[key[1]], "inverted": False,
                                     "found": "input port", "alternatives": []}
                continue
            if source is not None and source[0] == "const":
                boundary[net] = {"kind": "const", "value": source[1]}
                continue
            if key is not None:
                fail(f"cannot place the free variable {key}")
            cells, support = cone(synth, library, net, synth_keys)
            value = synth_values.get(net)
            if cells is not None and not any(part[0] == "reg" and part[1] in new_registers for part in support):
                for inverted in (False, True):
                    shape = synth_shapes.get(net)
                    if inverted:
                        shape = inverted_shapes.get(shape, hash(("INV", shape)))
                    candidates = list(dict.fromkeys(structure.get(shape, []) + (
                        index.get(value ^ (mask if inverted else 0), []) if value not in (0, mask) else [])))
                    tried = 0
                    for candidate in candidates:
                        if tried >= args.candidates or base_values.get(candidate) != value ^ (mask if inverted else 0):
                            continue
                        base_cells, base_support = cone(base, library, candidate, base_keys, limit=4 * len(cells) + 200)
                        if base_cells is None or base_support != support:
                            continue
                        tried += 1
                        pairs.append((cone_module(f"synth_{len(pairs)}", synth, library, cells, synth_keys, net, support),
                                      cone_module(f"base_{len(pairs)}", base, library, base_cells, base_keys, candidate,
                                                  support),
                                      inverted, support))
                        owners.append((net, candidate, inverted, len(base_cells)))
            expand.append(net)
        proven = prove_pairs(pairs, work, f"proof_level{level}")
        matches = {}
        for (net, candidate, inverted, size), ok in zip(owners, proven):
            if ok:
                matches.setdefault(net, []).append((inverted, size, candidate))
        next_frontier = []
        for net in expand:
            if net in matches:
                found = sorted(matches[net])
                inverted = found[0][0]
                same = [candidate for flag, _, candidate in found if flag == inverted]
                boundary[net] = {"kind": "net", "net": same[0], "inverted": inverted,
                                 "found": "same structure or value and support, SAT-proved",
                                 "alternatives": same[1:], "synth_net": net}
                continue
            cell, _ = synth.driver[net]
            patch_cells.append(cell)
            master, pins = synth.cells[cell]
            next_frontier += [pins[pin] for pin in library[master]["inputs"] if pin in pins]
        say(f"level {level}: {len(frontier)} nets, {len(pairs)} proofs, {len(matches)} matched, "
            f"{len(patch_cells)} patch cells so far")
        frontier = next_frontier
        level += 1

    # Write the patch in the patched synthesis' cells, with base nets as inputs
    inputs = {}
    for net, entry in boundary.items():
        if entry["kind"] == "net":
            inputs[net] = f"b{len(inputs)}"
        elif entry["kind"] == "flop":
            inputs[net] = f"q{len(inputs)}"
    lines = ["module eco_patch (" + ", ".join(list(dict.fromkeys(inputs.values()))
                                              + [f"o{k}" for k in range(len(outputs))]) + ");"]
    lines += [f"  input {name};" for name in dict.fromkeys(inputs.values())]
    lines += [f"  output o{k};" for k in range(len(outputs))]
    nets = set()
    for cell in patch_cells:
        nets.update(synth.cells[cell][1].values())
    nets.update(boundary)
    nets.update(net for _, _, net in outputs)
    for net in sorted(nets):
        lines.append(f"  wire {verilog_name('n_' + net)};")
    for net, entry in boundary.items():
        if entry["kind"] == "const":
            lines.append(f"  assign {verilog_name('n_' + net)} = 1'b{entry['value']};")
        elif entry["kind"] == "net" and entry["inverted"]:
            lines.append(f"  assign {verilog_name('n_' + net)} = ~{inputs[net]};")
        else:
            lines.append(f"  assign {verilog_name('n_' + net)} = {inputs[net]};")
    for number, cell in enumerate(patch_cells):
        master, pins = synth.cells[cell]
        info = library[master]
        connections = ", ".join(f".{pin}({verilog_name('n_' + net)})" for pin, net in sorted(pins.items())
                                if pin in info["inputs"] or pin in info["outputs"])
        lines.append(f"  {master} p{number} ({connections});")
    for number, (_, _, net) in enumerate(outputs):
        lines.append(f"  assign o{number} = {verilog_name('n_' + net)};")
    lines.append("endmodule")
    (work / "patch_synth.v").write_text("\n".join(lines) + "\n")
    say(f"patch cone: {len(patch_cells)} cells of the patched synthesis, {len(inputs)} inputs, {len(outputs)} outputs")

    # Map the patch onto the spare masters with ABC and prove the result. The
    # Liberty holds the SS timing of each master and counts every cell as
    # one. The counter's carry chain misses setup at SS when mapped for cell
    # count (eight x1 stages), so the default script balances the logic into
    # sums of products (if -g) first, which keeps every output within six.
    spare_liberty(work / "spare.lib")
    comb_libs = [f"read_liberty -ignore_miss_func {lib}" for lib in liberty_files()
                 if "_SEQ_" not in lib.name and lib != SRAM_LIBERTY]
    scripts = {"balanced": " -script +strash;if,-g;strash;dc2;if,-g;strash;dch,-f;map;topo",
               "delay": "", "area": " -script +strash;ifraig;dc2;strash;dch,-f;map,-a;mfs2,-a;strash;dch;map,-a;topo"}
    best = None
    for label, option in scripts.items():
        run_yosys(comb_libs + [f"read_verilog {work / 'patch_synth.v'}", "hierarchy -top eco_patch", "flatten",
                               "opt -full", f"abc -liberty {work / 'spare.lib'}{option}", "opt_clean -purge",
                               f"stat -liberty {work / 'spare.lib'}", "rename eco_patch eco_patch_mapped",
                               f"write_verilog -noattr {work / f'patch_mapped_{label}.v'}",
                               f"write_json {work / f'patch_mapped_{label}.json'}"], work, f"map_{label}")
        count = len(json.loads((work / f"patch_mapped_{label}.json").read_text())["modules"]["eco_patch_mapped"]["cells"])
        say(f"ABC script {label}: {count} cells")
        if label == args.mapping or (args.mapping == "smaller" and (best is None or count < best[1])):
            best = (label, count)
    for suffix in ("v", "json"):
        (work / f"patch_mapped.{suffix}").write_text((work / f"patch_mapped_{best[0]}.{suffix}").read_text())
    run_yosys(comb_libs + [f"read_verilog {work / 'patch_synth.v'}", f"read_verilog {work / 'patch_mapped.v'}",
                           "hierarchy -check", "flatten", "miter -equiv -flatten -make_assert eco_patch eco_patch_mapped miter",
                           "hierarchy -top miter", "sat -verify -prove-asserts -show-ports miter"], work, "map_proof")
    say("mapped patch proved equal to the patch cone (SAT on the miter)")

    # Describe the patch for the database edit
    mapped = json.loads((work / "patch_mapped.json").read_text())["modules"]["eco_patch_mapped"]
    bit_names = {}
    for name, entry in mapped["netnames"].items():
        for position, bit in enumerate(entry["bits"]):
            if isinstance(bit, int) and (bit not in bit_names or not entry.get("hide_name", 0)):
                bit_names[bit] = name if len(entry["bits"]) == 1 else f"{name}[{position}]"
    by_input = {name: net for net, name in inputs.items()}
    signals = {}

    def signal(bit):
        if bit in ("0", "1"):
            return {"kind": "const", "value": int(bit)}
        name = bit_names[bit]
        if name in by_input:
            entry = boundary[by_input[name]]
            return {key: value for key, value in entry.items() if key != "synth_net"}
        return {"kind": "patch", "name": f"eco_patch_n{bit}"}

    gates = []
    for name, cell in sorted(mapped["cells"].items()):
        pins = {pin: signal(bits[0]) for pin, bits in cell["connections"].items()}
        gates.append({"master": cell["type"], "pins": pins,
                      "output": next(pin for pin in cell["connections"] if pin in library[cell["type"]]["outputs"])})
    ends = []
    for number, (kind, name, _) in enumerate(outputs):
        bits = mapped["ports"][f"o{number}"]["bits"]
        ends.append({"kind": kind, "name": name, "signal": signal(bits[0])})
    flops = []
    for name in new_registers:
        cell, pins = synth_registers[name]
        clock = pins.get("CLK")
        twins = sorted(other for other, (other_cell, other_pins) in synth_registers.items()
                       if other_pins.get("CLK") == clock and other not in new_registers)
        flops.append({"name": name, "master": synth.cells[cell][0], "clock_twins": twins, "synth_clock": clock})
    # Take an inverter out where the base already has the complement of its
    # input beside an inverter of its own
    inverters = {}
    for name, (master, pins) in base.cells.items():
        if cell_class(master) == "INV" and pins.get("A") and pins.get("Y"):
            inverters.setdefault(pins["A"], []).append((name, pins["Y"]))
            inverters.setdefault(pins["Y"], []).append((name, pins["A"]))
    kept = []
    for gate in gates:
        source = gate["pins"].get("A", {})
        if gate["master"].startswith("INV") and source.get("kind") == "net" and not source.get("inverted") \
                and inverters.get(source["net"]):
            cell, complement = inverters[source["net"]][0]
            output = gate["pins"][gate["output"]]["name"]
            replacement = {"kind": "net", "net": complement, "inverted": False, "alternatives": [],
                           "found": f"complement of {source['net']} through the base inverter {cell}"}
            for other in gates:
                for pin, entry in other["pins"].items():
                    if entry.get("kind") == "patch" and entry.get("name") == output:
                        other["pins"][pin] = replacement
            for end in ends:
                if end["signal"].get("kind") == "patch" and end["signal"].get("name") == output:
                    end["signal"] = replacement
            say(f"inverter of {source['net']} replaced by {complement}")
            continue
        kept.append(gate)
    gates = kept
    for gate in gates:
        for entry in gate["pins"].values():
            if entry["kind"] == "net":
                signals[entry["net"]] = entry
    patch = {"flops": flops, "changed": changed, "ports": changed_ports, "ends": ends, "gates": gates,
             "boundary": sorted(signals.values(), key=lambda entry: entry["net"])}
    (work / "patch.json").write_text(json.dumps(patch, indent=1) + "\n")

    # Report the gate list
    counts = {}
    for gate in gates:
        counts[gate["master"]] = counts.get(gate["master"], 0) + 1
    say(f"{len(gates)} gates: " + ", ".join(f"{count} {master}" for master, count in sorted(counts.items())))
    for entry in patch["boundary"]:
        _, support = cone(base, library, entry["net"], base_keys, limit=100000)
        entry["reads"] = sorted(part[1].partition("$")[0] + ("" if part[0] == "port" else f"/{part[2]}")
                                for part in support or [])
        alternatives = f", {len(entry['alternatives'])} equal alternatives" if entry.get("alternatives") else ""
        reads = ", ".join(entry["reads"][:8]) + (" ..." if len(entry["reads"]) > 8 else "")
        print(f"  reused {'inverted ' if entry.get('inverted') else ''}{entry['net']}: {entry['found']}{alternatives}; "
              f"reads {reads}")
    (work / "patch.json").write_text(json.dumps(patch, indent=1) + "\n")
    say(f"patch written to {work / 'patch.json'}")


if __name__ == "__main__":
    main()
