# Metal-only routing of the capped counter ECO

import argparse
import json
import re
import sys
import time
from pathlib import Path

import odb

started = time.monotonic()


def say(message):
    print(f"eco route: {message} ({time.monotonic() - started:.0f} s)", flush=True)


def fail(message):
    print(f"eco route: FAIL {message}", flush=True)
    sys.exit(1)


def load(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, str(path))
    return db, db.getChip().getBlock()


def signal_nets(block):
    return [net for net in block.getNets() if net.getSigType() not in ("POWER", "GROUND")]


def pins_of(net):
    pins = {f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}" for iterm in net.getITerms()}
    return pins | {f"port {bterm.getName()}" for bterm in net.getBTerms()}


def wire_shapes(net):
    """Every segment and via of a net's wire, as (layer or via, box or point)."""
    shapes = []
    wire = net.getWire()
    if wire is None:
        return shapes
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    while paths.getNextPath(path):
        item = odb.dbWirePathShape()
        while paths.getNextShape(item):
            shape = item.shape
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                shapes.append(("via", via, shape.getViaXY()))
            else:
                shapes.append(("wire", shape.getTechLayer(),
                               (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())))
    return shapes


def layers_of(net):
    names = set()
    for kind, what, where in wire_shapes(net):
        if kind == "wire":
            names.add(what.getName())
        else:
            names.update(box.getTechLayer().getName() for box in what.getBoxes() if box.getTechLayer())
    return names


def changed_nets(base, block):
    """Nets whose pins differ from the base, and nets the base lacks."""
    changed = []
    for net in signal_nets(block):
        old = base.findNet(net.getName())
        if old is None or pins_of(old) != pins_of(net):
            changed.append(net)
    return changed


def prepare(args):
    _, base = load(args.base)
    db, block = load(args.db)
    changed = changed_nets(base, block)

    # Release the held nets that the last scratch route left in a violation,
    # where their wires stay below the held layers
    if args.release and Path(args.release).exists():
        names = {net.getName() for net in changed}
        for name in Path(args.release).read_text().split():
            net = block.findNet(name)
            if net is None or name in names:
                continue
            if layers_of(net) & set(args.held_layers):
                say(f"{name} stays held, its wires reach {' '.join(sorted(layers_of(net) & set(args.held_layers)))}")
                continue
            changed.append(net)
            names.add(name)
            say(f"{name} released for rerouting")
    high = {}
    for net in changed:
        old = base.findNet(net.getName())
        above = sorted(layer for layer in (layers_of(old) if old is not None else set()) if layer in args.held_layers)
        if above:
            high[net.getName()] = above
    say(f"{len(changed)} nets changed pins, {len(high)} of them had wires on {', '.join(args.held_layers)}")
    for name, layers in sorted(high.items()):
        print(f"  {name}: {' '.join(layers)}")

    # Take the changed nets' wires off, in the database that the splice fills
    for net in changed:
        if net.getWire() is not None:
            odb.dbWire_destroy(net.getWire())
    odb.write_db(db, str(Path(args.out) / "eco_unrouted.odb"))
    (Path(args.out) / "changed_nets.txt").write_text("".join(f"{net.getName()}\n" for net in changed))

    # Hold every other wire as special wiring, which the router keeps as it is
    names = {net.getName() for net in changed}
    held = 0
    for net in signal_nets(block):
        if net.getName() in names:
            continue
        shapes = wire_shapes(net)
        if net.getWire() is not None:
            odb.dbWire_destroy(net.getWire())
        net.setSpecial()
        for iterm in net.getITerms():
            iterm.setSpecial()
        if not shapes:
            continue
        swire = odb.dbSWire_create(net, "ROUTED")
        for kind, what, where in shapes:
            if kind == "wire":
                odb.dbSBox_create(swire, what, *where, "NONE")
            else:
                odb.dbSBox_create(swire, what, where[0], where[1], "NONE")
        held += 1
    scratch = Path(args.out) / "scratch.def"
    odb.write_def(block, str(scratch))

    # Drop the soft placement blockages, whose partial density the DEF reader
    # refuses, and which routing does not use
    text = scratch.read_text()
    head, marker, rest = text.partition("\nBLOCKAGES ")
    if marker:
        section, _, tail = rest.partition("END BLOCKAGES\n")
        kept = [line for line in section.splitlines()[1:] if line.strip() and "- PLACEMENT" not in line]
        text = head + "\n" + (f"BLOCKAGES {len(kept)} ;\n" + "\n".join(kept) + "\nEND BLOCKAGES\n" if kept else "") + tail
        scratch.write_text(text)
    say(f"{held} nets held as special wires in {scratch}")


def def_wiring(path, names):
    """The routing statements of the named nets in a DEF that OpenROAD wrote."""
    text = Path(path).read_text()
    section = text[text.index("\nNETS ") + 1:]
    section = section[:section.index("END NETS")]
    wanted = {name.replace("\\", "") for name in names}
    wiring = {}
    for statement in re.split(r"(?m)^(?=    - )", section)[1:]:
        name = statement.split()[1]
        if name.replace("\\", "") in wanted:
            wiring[name.replace("\\", "")] = statement
    return wiring


def encode_wiring(statement, net, block, scratch_block):
    """Build a net's wire from its DEF routing, path by path, as the DEF reader does."""
    tech = block.getDb().getTech()
    if "NONDEFAULTRULE" in statement:
        fail(f"{net.getName()} has a non-default rule, which the splice does not copy")
    paths = re.split(r"\+ ROUTED |\bNEW ", statement.split("+ USE")[0] if "+ ROUTED" not in statement
                     else statement[statement.index("+ ROUTED"):])[1:]
    if not paths:
        return 0
    wire = odb.dbWire_create(net)
    encoder = odb.dbWireEncoder()
    encoder.begin(wire)
    for path in paths:
        tokens = re.findall(r"\(|\)|[^\s()]+", path.replace(";", " "))
        layer = tech.findLayer(tokens[0])
        encoder.newPath(layer, "ROUTED")
        last = None
        position = 1
        while position < len(tokens):
            token = tokens[position]
            if token == "(":
                close = tokens.index(")", position)
                values = tokens[position + 1:close]
                x = last[0] if values[0] == "*" else int(values[0])
                y = last[1] if values[1] == "*" else int(values[1])
                if len(values) > 2:
                    encoder.addPoint(x, y, int(values[2]))
                else:
                    encoder.addPoint(x, y)
                last = (x, y)
                position = close + 1
            elif token == "RECT":
                close = tokens.index(")", position)
                encoder.addRect(*map(int, tokens[position + 2:close]))
                position = close + 1
            elif token in ("MASK", "+"):
                position += 2 if token == "MASK" else 1
            else:
                via = tech.findVia(token)
                if via is not None:
                    encoder.addTechVia(via)
                else:
                    via = block.findVia(token) or copy_via(scratch_block.findVia(token), block)
                    encoder.addVia(via)
                position += 1
    encoder.end()
    return len(paths)


def copy_via(source_via, target_block):
    if source_via is None:
        fail("a via of the scratch route is in neither database")
    tech = target_block.getDb().getTech()
    via = odb.dbVia_create(target_block, source_via.getName())
    if source_via.hasParams():
        via.setViaParams(source_via.getViaParams())
    else:
        for box in source_via.getBoxes():
            layer = tech.findLayer(box.getTechLayer().getName())
            odb.dbBox_create(via, layer, box.xMin(), box.yMin(), box.xMax(), box.yMax())
    return via


def splice(args):
    db, block = load(args.db)
    _, routed = load(args.routed)
    names = [line.strip() for line in Path(args.nets).read_text().splitlines() if line.strip()]
    wiring = def_wiring(args.routed_def, names)
    copied = 0
    unrouted = []
    for name in names:
        target = block.findNet(name)
        if target is None:
            fail(f"net {name} is missing from {args.db}")
        if target.getWire() is not None:
            odb.dbWire_destroy(target.getWire())
        statement = wiring.get(name.replace("\\", ""), "")
        if "+ ROUTED" not in statement:
            if len(pins_of(target)) > 1:
                unrouted.append(name)
            continue
        encode_wiring(statement, target, block, routed)
        copied += 1
    say(f"{copied} wires copied, {len(unrouted)} nets with pins left unrouted")
    for name in unrouted:
        print(f"  unrouted {name}")
    odb.write_db(db, args.out)
    say(f"saved {args.out}")
    if unrouted:
        fail("some changed nets have no wire")


def compare(args):
    _, base = load(args.base)
    _, block = load(args.db)
    rerouted = []
    layers = {}
    for net in signal_nets(block):
        old = base.findNet(net.getName())
        new_shapes = sorted(shape_key(shape) for shape in wire_shapes(net))
        old_shapes = sorted(shape_key(shape) for shape in wire_shapes(old)) if old is not None else []
        if new_shapes != old_shapes:
            rerouted.append(net.getName())
            for layer in layers_of(net) | (layers_of(old) if old is not None else set()):
                layers.setdefault(layer, []).append(net.getName())
    summary = {"nets_rerouted": len(rerouted), "layers": {layer: len(nets) for layer, nets in sorted(layers.items())},
               "nets": rerouted}
    Path(args.out).write_text(json.dumps(summary, indent=1) + "\n")
    say(f"{len(rerouted)} nets rerouted; nets touching each layer: "
        + ", ".join(f"{layer} {len(nets)}" for layer, nets in sorted(layers.items())))
    high = [layer for layer in layers if layer in args.held_layers]
    if high:
        fail(f"rerouted nets touch {', '.join(sorted(high))}")


def shape_key(shape):
    kind, what, where = shape
    return kind, what.getName(), tuple(where)


def offenders(args):
    """Held nets named in the scratch router's violations."""
    names = set(Path(args.nets).read_text().split())
    found = set()
    text = Path(args.drc).read_text() if Path(args.drc).exists() else ""
    for line in text.splitlines():
        if line.strip().startswith("srcs:"):
            for source in line.split()[1:]:
                name = source.partition(":")[2] if source.startswith(("net:", "Net:")) else source
                if name and name not in names and name not in ("VDD", "VSS") and ":" not in source[4:] \
                        and not source.startswith(("inst:", "Inst:", "blockage", "Blockage")):
                    found.add(name)
    violations = text.count("violation type")
    previous = set(Path(args.out).read_text().split()) if Path(args.out).exists() else set()
    Path(args.out).write_text("".join(f"{name}\n" for name in sorted(found | previous)))
    say(f"{violations} violations left, {len(found)} held nets in them")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("step", choices=("prepare", "splice", "compare", "offenders"))
    parser.add_argument("--release", help="held nets to route again")
    parser.add_argument("--drc", help="violation report of the scratch route")
    parser.add_argument("--base", help="base database")
    parser.add_argument("--db", help="database to work on")
    parser.add_argument("--routed", help="scratch database with the new wires")
    parser.add_argument("--routed-def", help="DEF of the scratch database")
    parser.add_argument("--nets", help="list of changed nets")
    parser.add_argument("--out", required=True)
    parser.add_argument("--held-layers", nargs="*", default=["M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9"])
    args = parser.parse_args()
    {"prepare": prepare, "splice": splice, "compare": compare, "offenders": offenders}[args.step](args)


if __name__ == "__main__":
    main()
