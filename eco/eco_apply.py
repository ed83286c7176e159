# Spare mapping, rewiring and scan insertion of the capped counter ECO

import argparse
import json
import re
import sys
import time
from pathlib import Path

import odb

SPARE = re.compile(r"^spare_g(\d+)_(\w+?)_(\d+)$")
started = time.monotonic()


def say(message):
    print(f"eco apply: {message} ({time.monotonic() - started:.0f} s)", flush=True)


def fail(message):
    print(f"eco apply: FAIL {message}", flush=True)
    sys.exit(1)


def plain(name):
    return name.replace("\\", "").replace("/", ".")


def odb_name(name):
    """A register name of the patched synthesis as the base database writes it."""
    head, dollar, suffix = name.partition("$")
    *hierarchy, leaf = head.split(".")
    leaf = leaf.replace("[", "\\[").replace("]", "\\]")
    return "/".join(hierarchy + [leaf]) + dollar + suffix


def centre(inst):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)


def distance(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


def mean(points, weights=None):
    points = list(points)
    weights = list(weights) if weights is not None else [1] * len(points)
    pairs = [(point, weight) for point, weight in zip(points, weights) if point is not None]
    if not pairs:
        return None
    total = sum(weight for _, weight in pairs)
    return (sum(point[0] * weight for point, weight in pairs) // total,
            sum(point[1] * weight for point, weight in pairs) // total)


def driver_point(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return centre(iterm.getInst())
    for bterm in net.getBTerms():
        box = bterm.getBBox()
        return ((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)
    return None


def reaches_high(net, level=6):
    """Whether a net's wire has a segment or via on the routing level given or above."""
    wire = net.getWire()
    if wire is None:
        return False
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    while paths.getNextPath(path):
        item = odb.dbWirePathShape()
        while paths.getNextShape(item):
            shape = item.shape
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                if via.getTopLayer().getRoutingLevel() >= level:
                    return True
            elif shape.getTechLayer().getRoutingLevel() >= level:
                return True
    return False


def name_prefix(name):
    base = plain(name).rpartition(".")[2]
    return re.split(r"[\[$]", base)[0]


def common_prefix(first, second):
    length = 0
    for one, other in zip(first, second):
        if one != other:
            break
        length += 1
    return length


class Spares:
    """Free spare cells by master, each with its group and place."""

    def __init__(self, block):
        self.block = block
        self.free = {}
        self.tie_nets = {}
        for inst in block.getInsts():
            match = SPARE.match(inst.getName())
            if not match:
                continue
            group = int(match.group(1))
            tie = block.findNet(f"spare_g{group:02d}_tie_low")
            self.tie_nets[group] = tie
            inputs = [iterm for iterm in inst.getITerms() if iterm.isInputSignal()]
            outputs = [iterm for iterm in inst.getITerms() if iterm.isOutputSignal() and iterm.getNet() is not None]
            if outputs or any(iterm.getNet() is None or iterm.getNet() != tie for iterm in inputs):
                continue
            self.free.setdefault(inst.getMaster().getName(), []).append(inst)

    def count(self, master):
        return len(self.free.get(master, []))

    def take(self, master, point):
        candidates = self.free.get(master, [])
        if not candidates:
            fail(f"no free spare {master} is left")
        best = min(candidates, key=lambda inst: (distance(centre(inst), point), inst.getName()))
        candidates.remove(best)
        return best

    def give_back(self, inst):
        self.free.setdefault(inst.getMaster().getName(), []).append(inst)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--db", required=True)
    parser.add_argument("--patch", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--out", required=True, help="folder for eco.odb, scan_chains.json and eco_map.json")
    parser.add_argument("--buffer-span", type=float, default=25.0,
                        help="um of span over which new loads get a spare buffer")
    parser.add_argument("--buffer-reach", type=float, default=35.0,
                        help="um within which a free spare buffer must lie")
    parser.add_argument("--avoid", nargs="*", default=[], help="spares to leave free, such as one whose pins the router cannot reach")
    args = parser.parse_args()
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    db = odb.dbDatabase.create()
    odb.read_db(db, args.db)
    block = db.getChip().getBlock()
    patch = json.loads(Path(args.patch).read_text())
    chains = json.loads(Path(args.chains).read_text())["chains"]
    instances = {plain(inst.getName()): inst for inst in block.getInsts()}
    spares = Spares(block)
    for name in args.avoid:
        for group in spares.free.values():
            group[:] = [inst for inst in group if inst.getName() != name]
    say(f"{sum(len(group) for group in spares.free.values())} free spares in {len(spares.tie_nets)} groups")

    def find_net(name):
        net = block.findNet(name)
        if net is None:
            fail(f"no net {name} in the database")
        return net

    # Place each new flop on the free spare flop nearest to the registers of
    # its clock whose names are closest to its own
    flop_master = "SDFHx1_ASAP7_75t_L"
    flops = {}
    neighbours = {}
    for flop in patch["flops"]:
        twins = [instances[name] for name in flop["clock_twins"] if name in instances]
        if not twins:
            fail(f"no register of the clock of {flop['name']} is in the database")
        score = max(common_prefix(name_prefix(flop["name"]), name_prefix(twin.getName())) for twin in twins)
        near = [twin for twin in twins if common_prefix(name_prefix(flop["name"]), name_prefix(twin.getName())) == score]
        neighbours[flop["name"]] = near
        point = mean(centre(inst) for inst in near)
        spare = spares.take(flop_master, point)
        flops[flop["name"]] = spare
        say(f"{flop['name']} on {spare.getName()}, {distance(centre(spare), point) / 1000:.1f} um from the "
            f"centre of {len(near)} registers like {near[0].getName()}")

    # Points of the fixed ends: base net drivers, flops and port buffers
    def signal_point(entry, chosen):
        if entry["kind"] == "net":
            return driver_point(find_net(chosen.get(entry["net"], entry["net"])))
        if entry["kind"] == "flop":
            return centre(flops[entry["flop"]])
        return None

    ends = []
    for end in patch["ends"]:
        if end["kind"] == "flop" and end["name"] in flops:
            ends.append((end, flops[end["name"]].findITerm("D"), centre(flops[end["name"]])))
        elif end["kind"] == "flop":
            inst = instances.get(end["name"])
            if inst is None:
                fail(f"no register {end['name']} in the database")
            ends.append((end, inst.findITerm("D"), centre(inst)))
        else:
            bterm = block.findBTerm(end["name"])
            net = bterm.getNet()
            buffer = net.getFirstOutput()
            if buffer is None or not buffer.getInst().getMaster().getName().startswith("BUF"):
                fail(f"output {end['name']} has no port buffer")
            ends.append((end, buffer.getInst().findITerm("A"), centre(buffer.getInst())))

    # Settle the gates where their neighbours pull them, then take the nearest
    # free spare of each master. Wires among the patch gates and flops weigh
    # more than those to base nets, whose drivers may lie far off, so that
    # each counter or mux stays together.
    inner_weight = 4
    gates = patch["gates"]
    output_of = {}
    for number, gate in enumerate(gates):
        output_of[gate["pins"][gate["output"]]["name"]] = number
    # Prefer base nets whose wires stay on M5 and below, so that their
    # rerouting leaves M6 and above as they are
    chosen = {}
    high = {}
    for entry in patch["boundary"]:
        for name in [entry["net"]] + entry.get("alternatives", []):
            high[name] = reaches_high(find_net(name))
    positions = [None] * len(gates)
    for _ in range(30):
        for number, gate in enumerate(gates):
            points = []
            weights = []
            for pin, entry in gate["pins"].items():
                if pin == gate["output"]:
                    continue
                if entry["kind"] == "patch":
                    points.append(positions[output_of[entry["name"]]])
                    weights.append(inner_weight)
                else:
                    points.append(signal_point(entry, chosen))
                    weights.append(inner_weight if entry["kind"] == "flop" else 1)
            output = gate["pins"][gate["output"]]["name"]
            for other_number, other in enumerate(gates):
                if any(entry.get("name") == output for pin, entry in other["pins"].items() if pin != other["output"]):
                    points.append(positions[other_number])
                    weights.append(inner_weight)
            for end, iterm, point in ends:
                if end["signal"].get("name") == output:
                    points.append(point)
                    weights.append(inner_weight)
            positions[number] = mean(points, weights)

        # Pick among equal base nets the one nearest its loads
        loads = {}
        for number, gate in enumerate(gates):
            for pin, entry in gate["pins"].items():
                if entry["kind"] == "net" and positions[number] is not None:
                    loads.setdefault(entry["net"], []).append(positions[number])
        for end, iterm, point in ends:
            if end["signal"]["kind"] == "net":
                loads.setdefault(end["signal"]["net"], []).append(point)
        for entry in patch["boundary"]:
            options = [entry["net"]] + entry.get("alternatives", [])
            low = [name for name in options if not high[name]]
            options = low or options
            if entry["net"] in loads:
                chosen[entry["net"]] = min(options, key=lambda name: sum(
                    distance(driver_point(find_net(name)), point) for point in loads[entry["net"]]))

    placed = []
    order = sorted(range(len(gates)), key=lambda number: (gates[number]["master"], number))
    for number in order:
        placed.append(spares.take(gates[number]["master"], positions[number]))
    by_gate = dict(zip(order, placed))

    # Swap gates of one master while that shortens their wires
    def gate_cost(number, point):
        total = 0
        for pin, entry in gates[number]["pins"].items():
            if entry["kind"] == "patch" and pin != gates[number]["output"]:
                total += inner_weight * distance(point, centre(by_gate[output_of[entry["name"]]]))
            elif pin != gates[number]["output"]:
                other = signal_point(entry, chosen)
                weight = inner_weight if entry["kind"] == "flop" else 1
                total += weight * distance(point, other) if other else 0
        output = gates[number]["pins"][gates[number]["output"]]["name"]
        for other_number, other in enumerate(gates):
            if any(entry.get("name") == output for pin, entry in other["pins"].items() if pin != other["output"]):
                total += inner_weight * distance(point, centre(by_gate[other_number]))
        for end, iterm, point_end in ends:
            if end["signal"].get("name") == output:
                total += inner_weight * distance(point, point_end)
        return total

    for _ in range(4):
        improved = 0
        for first in range(len(gates)):
            for second in range(first + 1, len(gates)):
                if gates[first]["master"] != gates[second]["master"]:
                    continue
                a, b = centre(by_gate[first]), centre(by_gate[second])
                before = gate_cost(first, a) + gate_cost(second, b)
                by_gate[first], by_gate[second] = by_gate[second], by_gate[first]
                if gate_cost(first, b) + gate_cost(second, a) < before:
                    improved += 1
                else:
                    by_gate[first], by_gate[second] = by_gate[second], by_gate[first]
        if not improved:
            break

    # Swap in a free spare of the same master that lies nearer
    for number in range(len(gates)):
        current = by_gate[number]
        cost = gate_cost(number, centre(current))
        for spare in list(spares.free.get(gates[number]["master"], [])):
            if gate_cost(number, centre(spare)) < cost:
                spares.free[gates[number]["master"]].remove(spare)
                spares.give_back(current)
                by_gate[number] = current = spare
                cost = gate_cost(number, centre(spare))

    # Note every pin and net of the base, to tell the loads that the patch adds
    block_nets_before = {net.getName() for net in block.getNets()}
    base_pins = {(iterm.getInst().getName(), iterm.getMTerm().getName(), iterm.getNet().getName())
                 for inst in block.getInsts() for iterm in inst.getITerms() if iterm.getNet() is not None}

    # Rewire: nets for the patch and the new flop outputs
    created = {}

    def net_of(entry, group):
        if entry["kind"] == "net":
            return find_net(chosen.get(entry["net"], entry["net"]))
        if entry["kind"] == "flop":
            return flops[entry["flop"]].findITerm("QN").getNet()
        if entry["kind"] == "patch":
            if entry["name"] not in created:
                created[entry["name"]] = odb.dbNet_create(block, entry["name"].replace("eco_patch_n", "eco1_n"))
            return created[entry["name"]]
        if entry["value"] == 0:
            return spares.tie_nets[group]
        fail("a patch input is tied high")

    # Connect a pin, also to a dont_touch net such as a clock leaf, which keeps its flag
    def attach(iterm, net):
        held = net.isDoNotTouch()
        inst_held = iterm.getInst().isDoNotTouch()
        net.setDoNotTouch(False)
        iterm.getInst().setDoNotTouch(False)
        iterm.connect(net)
        net.setDoNotTouch(held)
        iterm.getInst().setDoNotTouch(inst_held)

    # Take a spare off its tie net, which stays dont_touch for the spares left on it
    def release(inst):
        inst.setDoNotTouch(False)
        for iterm in inst.getITerms():
            net = iterm.getNet()
            if iterm.isInputSignal() and net is not None:
                held = net.isDoNotTouch()
                net.setDoNotTouch(False)
                iterm.disconnect()
                net.setDoNotTouch(held)

    def move(iterm, net):
        old = iterm.getNet()
        if old is not None:
            held = old.isDoNotTouch()
            inst_held = iterm.getInst().isDoNotTouch()
            old.setDoNotTouch(False)
            iterm.getInst().setDoNotTouch(False)
            iterm.disconnect()
            old.setDoNotTouch(held)
            iterm.getInst().setDoNotTouch(inst_held)
        attach(iterm, net)
        return old

    for inst in flops.values():
        release(inst)
    for name, inst in flops.items():
        net = odb.dbNet_create(block, "eco1_" + re.sub(r"\W+", "_", plain(name).partition("$")[0]).strip("_") + "_qn")
        attach(inst.findITerm("QN"), net)

    mapped = []
    for number, gate in enumerate(gates):
        inst = by_gate[number]
        group = int(SPARE.match(inst.getName()).group(1))
        release(inst)
        for pin, entry in gate["pins"].items():
            attach(inst.findITerm(pin), net_of(entry, group))
        mapped.append({"spare": inst.getName(), "master": gate["master"],
                       "pins": {pin: net_of(entry, group).getName() for pin, entry in gate["pins"].items()}})

    # Ends: flop data inputs and the port buffers, which leave their tie cells
    for end, iterm, point in ends:
        group = None
        net = net_of(end["signal"], group)
        old = move(iterm, net)
        say(f"{end['kind']} {end['name']}: {iterm.getInst().getName()}/{iterm.getMTerm().getName()} "
            f"from {old.getName() if old else 'nothing'} to {net.getName()}")

    # Clock, scan enable and data of each new flop, from the nearest register of its kind
    inserted = {}
    chain_of = {}
    for chain in chains:
        for position, name in enumerate(chain["flops"]):
            chain_of[plain(name)] = (chain["index"], position)
    used_links = set()
    links = []
    for name, inst in flops.items():
        neighbour = min(neighbours[name], key=lambda other: (
            reaches_high(other.findITerm("CLK").getNet()) or reaches_high(other.findITerm("SE").getNet()),
            distance(centre(other), centre(inst))))
        clock = neighbour.findITerm("CLK").getNet()
        enable = neighbour.findITerm("SE").getNet()
        attach(inst.findITerm("CLK"), clock)
        attach(inst.findITerm("SE"), enable)

        # Insert after the nearest chain flop on the same clock net, never the last of its chain
        candidates = []
        for other in block.getInsts():
            key = plain(other.getName())
            if key not in chain_of or other.findITerm("CLK") is None or other.findITerm("CLK").getNet() != clock:
                continue
            index, position = chain_of[key]
            flops_of_chain = chains[index]["flops"]
            if position + 1 >= len(flops_of_chain) or (index, position) in used_links:
                continue
            candidates.append((reaches_high(other.findITerm("QN").getNet()), distance(centre(other), centre(inst)),
                               other.getName(), other, index, position))
        if not candidates:
            fail(f"no chain flop shares the clock net {clock.getName()} of {name}")
        _, _, _, before, index, position = min(candidates)
        used_links.add((index, position))
        after = instances[plain(chains[index]["flops"][position + 1])]

        # Find the first pin of the link on the chain flop's output, through
        # any hold buffers, and hang it on the new flop's output. The link's
        # other nets keep their wires.
        output = before.findITerm("QN").getNet()
        pin = after.findITerm("SI")
        while pin.getNet() != output:
            driver = pin.getNet().getFirstOutput()
            if driver is None or len([term for term in driver.getInst().getITerms() if term.isInputSignal()]) != 1:
                fail(f"cannot trace the scan link from {before.getName()} to {after.getName()}")
            pin = next(term for term in driver.getInst().getITerms() if term.isInputSignal())
        move(pin, inst.findITerm("QN").getNet())
        attach(inst.findITerm("SI"), output)
        inserted.setdefault((index, chains[index]["flops"][position]), []).append(name)
        links.append(after.getName())
        say(f"{name}: clock {clock.getName()}, scan enable {enable.getName()}, chain {index} after "
            f"{before.getName()} ({distance(centre(before), centre(inst)) / 1000:.1f} um), before {after.getName()}")

    # Buffer each base net on which the patch hangs three or more loads over a
    # long span at their centre, and one or two loads over twice that span
    # next to the driver. New nets get one at the centre of five or more loads
    # over twice the span. On the final 1.2 database the unbuffered
    # hold-register enable reached 478 ps at SS (limit 320) and slowed the
    # base's own hold muxes too, and the sequencer's reset copy 390 ps. Each
    # group has one buffer, so the nets with most loads go first, and a buffer
    # further than the reach is not taken.
    buffer_master = "BUFx2_ASAP7_75t_L"
    span_limit = int(args.buffer_span * 1000)
    reach = int(args.buffer_reach * 1000)
    candidates = []
    for net in list(block.getNets()):
        if net.getSigType() in ("POWER", "GROUND", "CLOCK") or net.getName().startswith("spare_"):
            continue
        loads = [iterm for iterm in net.getITerms() if iterm.isInputSignal()
                 and (iterm.getInst().getName(), iterm.getMTerm().getName(), net.getName()) not in base_pins]
        original = net.getName() in block_nets_before
        if not loads or any(iterm.getMTerm().getName() in ("CLK", "SE") for iterm in loads):
            continue
        points = [centre(iterm.getInst()) for iterm in loads]
        source = driver_point(net)
        if source is not None:
            points.append(source)
        span = max(x for x, _ in points) - min(x for x, _ in points) + max(y for _, y in points) - min(y for _, y in points)
        if original and (span > 2 * span_limit or (len(loads) >= 3 and span > span_limit)):
            place = source if source is not None and len(loads) < 3 else mean(points[:len(loads)])
        elif not original and len(loads) >= 5 and span > 2 * span_limit:
            place = mean(points[:len(loads)])
        else:
            continue
        candidates.append((-len(loads), net.getName(), net, loads, span, place))
    buffered = []
    for _, name, net, loads, span, place in sorted(candidates):
        free = spares.free.get(buffer_master, [])
        if not free or min(distance(centre(inst), place) for inst in free) > reach:
            say(f"{name}: {len(loads)} new loads over {span / 1000:.0f} um, no free buffer within reach")
            continue
        buffer = spares.take(buffer_master, place)
        release(buffer)
        output = odb.dbNet_create(block, f"eco1_buffered_{len(buffered)}")
        attach(buffer.findITerm("A"), net)
        attach(buffer.findITerm("Y"), output)
        for iterm in loads:
            move(iterm, output)
        buffered.append({"spare": buffer.getName(), "master": buffer_master, "pins": {"A": name, "Y": output.getName()}})
        say(f"{name}: {len(loads)} new loads over {span / 1000:.0f} um behind {buffer.getName()}")
    mapped += buffered

    # Rename each flop to its register, so that the comparison pairs them by name
    renamed = {}
    for name, inst in flops.items():
        spare_name = inst.getName()
        new_name = odb_name(name)
        if not inst.rename(new_name):
            fail(f"cannot rename {spare_name} to {new_name}")
        renamed[name] = (spare_name, new_name)

    # Write the chains with the new flops in place
    for chain in chains:
        updated = []
        for flop in chain["flops"]:
            updated.append(flop)
            for name in inserted.get((chain["index"], flop), []):
                updated.append(renamed[name][1])
        chain["flops"] = updated
    records = [json.dumps(chain) for chain in chains]
    (out / "scan_chains.json").write_text('{"chains": [\n' + ",\n".join(records) + "\n]}\n")

    # Report the mapping
    report = {"flops": {name: {"spare": spare, "name": new} for name, (spare, new) in renamed.items()},
              "gates": mapped, "boundary": chosen, "created_nets": sorted(net.getName() for net in created.values())}
    (out / "eco_map.json").write_text(json.dumps(report, indent=1) + "\n")
    groups = sorted({int(SPARE.match(entry["spare"]).group(1)) for entry in mapped}
                    | {int(SPARE.match(spare).group(1)) for spare, _ in renamed.values()})
    lengths = [gate_cost(number, centre(by_gate[number])) for number in range(len(gates))]
    say(f"{len(mapped)} gates and {len(flops)} flops on spares of {len(groups)} groups, "
        f"summed gate reach {sum(lengths) / 1000:.0f} um")
    lines = [f"flop {new}" for _, new in renamed.values()] + [f"gate {entry['spare']}" for entry in mapped]
    lines += [f"changed {odb_name(end['name'])}" for end in patch["ends"]
              if end["kind"] == "flop" and end["name"] not in flops]
    lines += [f"changed {name}" for name in links]
    (out / "eco_cells.txt").write_text("\n".join(lines) + "\n")
    odb.write_db(db, str(out / "eco.odb"))
    say(f"saved {out / 'eco.odb'}")


if __name__ == "__main__":
    main()
