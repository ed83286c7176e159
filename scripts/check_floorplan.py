# Floorplan and scan check

import argparse
import fnmatch
import math
import pathlib
import re
import sys

import odb

# Floorplan and scan targets
UTILIZATION_PCT = 52.0
ASPECT = 1.2
PIN_EDGE_CHANNEL_UM = 20.0
FACING_CHANNEL_UM = 40.0
TOP_ROUTING_LAYER = "M7"
SUPPLY_ONLY_LAYERS = ("M8", "M9")
CHAINS = 9
APB_CHAIN = 8

# Spare groups: every row site within this reach (Manhattan) of a complete group
SPARE_PREFIX = "spare_"
SPARE_REACH_UM = 25.0
SPARE_GROUP = {"sdfh": 3, "icg": 1, "nand2": 2, "nor2": 2, "inv": 2, "buf": 1, "hold": 1, "aoi21": 1,
               "oai21": 1, "aoi22": 1, "oai22": 1, "xor2": 1, "xnor2": 1, "ha": 1, "maj": 1, "tiehi": 1,
               "tielo": 1}

MACROS = {
    "re_buffer_0": ("MY", "north"),
    "bank_r": ("R0", "north"),
    "bank_s": ("MY", "north"),
    "re_buffer_1": ("R180", "south"),
    "bank_x": ("MX", "south"),
    "bank_t": ("R180", "south"),
}

PIN_SIDES = [
    (r"s_axis_", "west"),
    (r"m_axis_", "east"),
    (r"apb_|core_clk$|core_rst_n$", "north"),
    (r"scan_", "south"),
]

failures = []
DBU = 1000


def check(condition, message):
    print(("pass  " if condition else "FAIL  ") + message)
    if not condition:
        failures.append(message)


def read_settings(path):
    settings = {}
    for line in pathlib.Path(path).read_text().splitlines():
        match = re.match(r"\s*(?:export\s+)?(\w+)\s*\??=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def um(value):
    return value / DBU


def overlaps(a, b):
    return a.xMin() < b.xMax() and b.xMin() < a.xMax() and a.yMin() < b.yMax() and b.yMin() < a.yMax()


def pin_edge(inst):
    """Edge of the macro that holds its signal pins, and the vertical centre of its rd_out pins."""
    box = inst.getBBox()
    signal_x, read_y = [], []
    for iterm in inst.getITerms():
        if iterm.getSigType() in ("POWER", "GROUND"):
            continue
        pin_box = iterm.getBBox()
        signal_x.append((pin_box.xMin() + pin_box.xMax()) / 2)
        if iterm.getMTerm().getName().startswith("rd_out"):
            read_y.append((pin_box.yMin() + pin_box.yMax()) / 2)
    centre_x = sum(signal_x) / len(signal_x)
    edge = "west" if centre_x - box.xMin() < box.xMax() - centre_x else "east"
    return edge, sum(read_y) / len(read_y)


def mutate(block, path):
    """Rotate one bank and move one residual pin to the east edge, and save the copy."""
    for inst in block.getInsts():
        if inst.getMaster().isBlock() and "bank_r" in inst.getName():
            inst.setPlacementStatus("PLACED")
            inst.setOrient("R180")
            inst.setPlacementStatus("FIRM")
            break
    die = block.getDieArea()
    pin = block.findBTerm("s_axis_tvalid").getBPins()[0]
    box = pin.getBBox()
    pin.setPlacementStatus("PLACED")
    for shape in pin.getBoxes():
        odb.dbBox_destroy(shape)
    layer = block.getTech().findLayer("M4")
    odb.dbBox_create(pin, layer, die.xMax() - box.dx(), box.yMin(), die.xMax(), box.yMax())
    odb.write_db(block.getDataBase(), str(path))
    print(f"wrote a modified copy to {path}")


def spare_flops(block):
    return sorted((inst for inst in block.getInsts()
                   if inst.getName().startswith(SPARE_PREFIX) and inst.getMaster().getName().startswith("SDFH")),
                  key=lambda inst: inst.getName())


def splice_spare(block, path):
    """Put a free spare flop on chain 0 after its first flop, and save the copy."""
    flop = spare_flops(block)[0]
    first = next(iterm.getInst() for net in driven_through_buffers(block.findBTerm("scan_in[0]").getNet())
                 for iterm in net.getITerms() if iterm.getMTerm().getName() == "SI")
    link = first.findITerm("QN").getNet()
    following = [iterm for iterm in link.getITerms() if iterm.getMTerm().getName() == "SI"]
    flop.setDoNotTouch(False)
    flop.findITerm("SI").getNet().setDoNotTouch(False)
    flop.findITerm("SI").disconnect()
    flop.findITerm("SI").connect(link)
    spliced = odb.dbNet_create(block, "spare_check_link")
    flop.findITerm("QN").connect(spliced)
    for iterm in following:
        iterm.disconnect()
        iterm.connect(spliced)
    odb.write_db(block.getDataBase(), str(path))
    print(f"wrote a copy with {flop.getName()} on chain 0 after {first.getName()} to {path}")


def remove_group(block, path):
    """Remove the spare group nearest the core centre, and save the copy."""
    core = block.getCoreArea()
    centre_x, centre_y = (core.xMin() + core.xMax()) / 2, (core.yMin() + core.yMax()) / 2
    groups = spare_groups(block)
    name = min(groups, key=lambda group: min(abs(x - centre_x) + abs(y - centre_y)
                                              for x, y in (centre(inst) for inst in groups[group])))
    for inst in groups[name]:
        inst.setDoNotTouch(False)
        for iterm in inst.getITerms():
            if iterm.getNet() is not None:
                iterm.getNet().setDoNotTouch(False)
    for inst in groups[name]:
        odb.dbInst_destroy(inst)
    odb.write_db(block.getDataBase(), str(path))
    print(f"wrote a copy without spare group {name} to {path}")


def centre(inst):
    box = inst.getBBox()
    return (box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2


def spare_groups(block):
    groups = {}
    for inst in block.getInsts():
        match = re.match(rf"{SPARE_PREFIX}(g\d+)_", inst.getName())
        if match:
            groups.setdefault(match.group(1), []).append(inst)
    return groups


def is_free(inst):
    """Every input tied low and no output loaded."""
    for iterm in inst.getITerms():
        if iterm.getSigType() in ("POWER", "GROUND"):
            continue
        net = iterm.getNet()
        if iterm.isInputSignal() and not driver_master(net).startswith("TIELO"):
            return False
        if iterm.isOutputSignal() and net is not None and not inst.getMaster().getName().startswith("TIELO") \
                and len(net.getITerms()) + len(net.getBTerms()) > 1:
            return False
    return True


def check_spares(block, chained):
    """Group contents, free spares off the chains, and the reach of complete groups."""
    groups = spare_groups(block)
    complete = []
    for name, members in sorted(groups.items()):
        kinds = {}
        for inst in members:
            kind = re.match(rf"{SPARE_PREFIX}g\d+_([a-z0-9]+)", inst.getName()).group(1)
            kinds[kind] = kinds.get(kind, 0) + 1
        if kinds == SPARE_GROUP and all(is_free(inst) for inst in members):
            complete.append(members)
    area = sum(um(inst.getMaster().getWidth()) * um(inst.getMaster().getHeight())
               for members in groups.values() for inst in members)
    print(f"      {len(groups)} spare groups, {len(complete)} complete and unused, {area:.1f} um2")
    check(len(groups) > 0, f"{len(groups)} spare groups found")
    on_chain = [inst.getName() for inst in spare_flops(block) if inst.getName() in chained and is_free_flop(inst)]
    check(not on_chain, f"no free spare flop on a chain ({len(on_chain)} found"
                        + (f": {', '.join(on_chain[:3])})" if on_chain else ")"))
    free_flops = [inst for inst in spare_flops(block) if is_free_flop(inst)]
    untied = [inst.getName() for inst in free_flops if inst.getName() not in chained and not is_free(inst)]
    check(not untied, f"{len(free_flops)} free spare flops with clock, data, SE and SI tied low "
                      f"({len(untied)} with a loaded output)")

    # Reach: the sites of each row that one complete group covers form an interval
    reach = SPARE_REACH_UM * DBU
    centres = [[centre(inst) for inst in members] for members in complete]
    rows = {}
    for row in block.getRows():
        box = row.getBBox()
        rows.setdefault((box.yMin() + box.yMax()) / 2, []).append(
            (box.xMin(), box.xMax(), row.getSite().getWidth()))
    uncovered, sites = 0, 0
    farthest = 0.0
    for row_y, ranges in rows.items():
        spans = []
        for points in centres:
            low, high = -math.inf, math.inf
            for x, y in points:
                half = reach - abs(y - row_y)
                low, high = max(low, x - half), min(high, x + half)
            if low <= high:
                spans.append((low, high))
        spans.sort()
        for start, end, site in ranges:
            count = round((end - start) / site)
            sites += count
            for index in range(count):
                x = start + (index + 0.5) * site
                if not any(low <= x <= high for low, high in spans):
                    uncovered += 1
            for index in (0, count - 1):
                x = start + (index + 0.5) * site
                nearest = min((max(abs(px - x) + abs(py - row_y) for px, py in points) for points in centres),
                              default=math.inf)
                farthest = max(farthest, nearest)
    check(uncovered == 0, f"{sites - uncovered} of {sites} row sites within {SPARE_REACH_UM:g} um of a complete "
                          f"spare group (row ends at most {um(farthest):.1f} um away)")


def is_free_flop(inst):
    return driver_master(inst.findITerm("CLK").getNet()).startswith("TIELO")


def main():
    global DBU
    parser = argparse.ArgumentParser()
    parser.add_argument("database")
    parser.add_argument("--settings", default="flow/config.mk")
    parser.add_argument("--expect-failure", nargs="?", const="floorplan",
                        choices=("floorplan", "spare-chain", "spare-reach"),
                        help="check a modified copy (a turned macro and a moved pin, a spare flop on a chain, "
                             "or a spare group removed), and pass only if the check fails")
    args = parser.parse_args()

    settings = read_settings(args.settings)
    db = odb.dbDatabase.create()
    odb.read_db(db, args.database)
    block = db.getChip().getBlock()
    checked = args.database
    if args.expect_failure:
        checked = pathlib.Path(args.database).parent.parent / "check" / "floorplan_modified.odb"
        checked.parent.mkdir(parents=True, exist_ok=True)
        {"floorplan": mutate, "spare-chain": splice_spare, "spare-reach": remove_group}[args.expect_failure](
            block, checked)
        db = odb.dbDatabase.create()
        odb.read_db(db, str(checked))
        block = db.getChip().getBlock()
    DBU = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    die = block.getDieArea()
    print(f"checking {checked}")

    # Flow settings
    print("flow settings")
    check(float(settings["CORE_UTILIZATION"]) == UTILIZATION_PCT,
          f"CORE_UTILIZATION is {settings['CORE_UTILIZATION']} (target {UTILIZATION_PCT:g})")
    check(abs(float(settings["CORE_ASPECT"]) - ASPECT) < 1e-9,
          f"CORE_ASPECT is {settings['CORE_ASPECT']} (target {ASPECT:g})")
    check(float(settings["PIN_EDGE_CHANNEL"]) >= PIN_EDGE_CHANNEL_UM,
          f"PIN_EDGE_CHANNEL is {settings['PIN_EDGE_CHANNEL']} um (at least {PIN_EDGE_CHANNEL_UM:g})")
    check(float(settings["PIN_FACING_CHANNEL"]) >= FACING_CHANNEL_UM,
          f"PIN_FACING_CHANNEL is {settings['PIN_FACING_CHANNEL']} um (at least {FACING_CHANNEL_UM:g})")
    check(settings["MAX_ROUTING_LAYER"] == TOP_ROUTING_LAYER,
          f"MAX_ROUTING_LAYER is {settings['MAX_ROUTING_LAYER']} (target {TOP_ROUTING_LAYER})")

    # Outline and utilization
    print("outline")
    width, height = um(core.dx()), um(core.dy())
    check(abs(width / height - ASPECT) <= 0.03 * ASPECT,
          f"core {width:.3f} x {height:.3f} um, aspect {width / height:.3f}")
    macro_area = cell_area = added_area = spare_area = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        area = um(master.getWidth()) * um(master.getHeight())
        if master.getType() == "CORE_SPACER" or master.getName().startswith(("FILLER", "DECAP")):
            continue
        if inst.getName().startswith(SPARE_PREFIX):
            spare_area += area
        if master.isBlock():
            macro_area += area
        elif master.getType() in ("CORE_WELLTAP", "ENDCAP", "CORE_TIELOW", "CORE_TIEHIGH") \
                or master.getName().startswith(("TAPCELL", "TIELO", "TIEHI")):
            added_area += area
        else:
            cell_area += area
    core_area = width * height
    utilization = 100.0 * (cell_area + macro_area) / core_area
    print(f"      cells {cell_area:.1f} um2 (spares {spare_area:.1f}), macros {macro_area:.1f} um2, "
          f"taps and ties {added_area:.1f} um2")
    check(UTILIZATION_PCT - 2.0 <= utilization <= UTILIZATION_PCT + 6.0,
          f"utilization of cells and macros {utilization:.1f}% (target {UTILIZATION_PCT:g}% at freeze, "
          f"placement buffers allowed)")

    # Macros: orientation, flush edges, rd_out toward the centre band
    print("macros")
    macros = {}
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            for key in MACROS:
                if key in inst.getName():
                    macros[key] = inst
    check(len(macros) == len(MACROS) and
          sum(1 for inst in block.getInsts() if inst.getMaster().isBlock()) == len(MACROS),
          f"{len(macros)} macros found by name, {len(MACROS)} expected")
    for key, (orientation, row) in MACROS.items():
        inst = macros.get(key)
        if inst is None:
            continue
        box = inst.getBBox()
        check(inst.getOrient() == orientation, f"{inst.getName()} orientation {inst.getOrient()} ({orientation})")
        flush = box.yMax() == core.yMax() if row == "north" else box.yMin() == core.yMin()
        check(flush, f"{inst.getName()} flush with the {row} core edge")
        edge, centre = pin_edge(inst)
        toward_band = centre < (box.yMin() + box.yMax()) / 2 if row == "north" else \
            centre > (box.yMin() + box.yMax()) / 2
        check(toward_band, f"{inst.getName()} rd_out toward the centre band")

    # Channels in front of each pin edge, and the halo around each macro
    print("channels and keep-outs")
    halo = round(float(settings["MACRO_HALO"]) * DBU)
    for inst in macros.values():
        box = inst.getBBox()
        edge, _ = pin_edge(inst)
        clear = None
        facing = False
        for other in macros.values():
            if other is inst:
                continue
            other_box = other.getBBox()
            if other_box.yMin() >= box.yMax() or other_box.yMax() <= box.yMin():
                continue
            if edge == "east" and other_box.xMin() >= box.xMax():
                gap = other_box.xMin() - box.xMax()
            elif edge == "west" and other_box.xMax() <= box.xMin():
                gap = box.xMin() - other_box.xMax()
            else:
                continue
            if clear is None or gap < clear:
                clear = gap
                facing = pin_edge(other)[0] == ("west" if edge == "east" else "east")
        if clear is None:
            clear = core.xMax() - box.xMax() if edge == "east" else box.xMin() - core.xMin()
        needed = FACING_CHANNEL_UM if facing else PIN_EDGE_CHANNEL_UM
        check(um(clear) >= needed - 1e-3,
              f"{inst.getName()} {edge} pin edge channel {um(clear):.2f} um "
              f"({'shared with a facing pin edge, ' if facing else ''}at least {needed:g})")
        channel = odb.Rect(box.xMax() if edge == "east" else box.xMin() - round(needed * DBU), box.yMin(),
                           box.xMax() + round(needed * DBU) if edge == "east" else box.xMin(), box.yMax())
        limited = any(overlaps(blockage.getBBox(), channel) and blockage.getMaxDensity() < 100
                      for blockage in block.getBlockages())
        check(limited, f"{inst.getName()} pin edge channel has a density limit")
    keep_out = [odb.Rect(b.xMin() - halo, b.yMin() - halo, b.xMax() + halo, b.yMax() + halo)
                for b in (inst.getBBox() for inst in macros.values())]
    intruders = [inst.getName() for inst in block.getInsts()
                 if not inst.getMaster().isBlock() and inst.isPlaced()
                 and any(overlaps(inst.getBBox(), zone) for zone in keep_out)]
    check(not intruders, f"no cell inside a {um(halo):.2f} um macro halo ({len(intruders)} found)")

    # Pins by edge and interface, and routing layers
    print("pins and layers")
    top_number = block.getTech().findLayer(TOP_ROUTING_LAYER).getRoutingLevel()
    misplaced, too_high, counted = [], [], 0
    for bterm in block.getBTerms():
        name = bterm.getName()
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        counted += 1
        side = next((side for pattern, side in PIN_SIDES if re.match(pattern, name)), None)
        for pin in bterm.getBPins():
            box = pin.getBBox()
            placed = {"west": box.xMin() == die.xMin(), "east": box.xMax() == die.xMax(),
                      "south": box.yMin() == die.yMin(), "north": box.yMax() == die.yMax()}
            if side is None or not placed[side]:
                misplaced.append(name)
            if any(shape.getTechLayer().getRoutingLevel() > top_number for shape in pin.getBoxes()):
                too_high.append(name)
    check(not misplaced, f"{counted - len(misplaced)} of {counted} signal pins on their interface's edge"
                         + (f" ({', '.join(misplaced[:5])} not)" if misplaced else ""))
    check(not too_high, f"no signal pin above {TOP_ROUTING_LAYER} ({len(too_high)} found)")
    high_wires = 0
    starts = (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
              odb.dbWireDecoder.VWIRE)
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND") or net.getWire() is None:
            continue
        decoder = odb.dbWireDecoder()
        decoder.begin(net.getWire())
        while True:
            operation = decoder.next()
            if operation == odb.dbWireDecoder.END_DECODE:
                break
            if operation in starts and decoder.getLayer().getName() in SUPPLY_ONLY_LAYERS:
                high_wires += 1
    check(high_wires == 0, f"no signal wire on {' or '.join(SUPPLY_ONLY_LAYERS)}")

    # Scan flops and chains
    print("scan")
    excluded = settings.get("SCAN_EXCLUDE", "").split()
    plain, scan_flops, first_stages = [], [], []
    for inst in block.getInsts():
        name = inst.getMaster().getName()
        if inst.getName().startswith(SPARE_PREFIX) and (not name.startswith("SDFH") or is_free_flop(inst)):
            continue
        if name.startswith("SDFH"):
            scan_flops.append(inst)
        elif re.match(r"(DFF|DHL|DLL|SDFL)", name):
            if any(fnmatch.fnmatchcase(inst.getName(), pattern) for pattern in excluded):
                first_stages.append(inst)
            else:
                plain.append(inst)
    check(not plain, f"{len(scan_flops)} scan flops, {len(first_stages)} synchronizer first stages, "
                     f"{len(plain)} other plain flops")
    scan_enable = block.findBTerm("scan_en").getNet()
    enable_nets = driven_through_buffers(scan_enable)
    wrong_enable = [inst.getName() for inst in scan_flops if inst.findITerm("SE").getNet() not in enable_nets]
    check(not wrong_enable, f"every SE pin on scan_en ({len(wrong_enable)} not)")
    tied = [inst for inst in scan_flops if driver_master(inst.findITerm("SI").getNet()).startswith("TIELO")]
    chained = set()
    if len(tied) == len(scan_flops):
        print("note  chains are not stitched yet, every SI pin is tied low")
    else:
        chained = check_chains(block, scan_flops)

    # Spare groups
    print("spares")
    if any(inst.getName().startswith(SPARE_PREFIX) for inst in block.getInsts()):
        check_spares(block, chained)
    else:
        print("note  no spare cells yet, they are placed after scan stitching")

    print(f"{len(failures)} failed")
    if args.expect_failure:
        print("the modified copy failed as it should" if failures else "the modified copy passed, which is wrong")
        return 0 if failures else 1
    return 1 if failures else 0


def driver_master(net):
    if net is None:
        return ""
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm.getInst().getMaster().getName()
    return ""


def is_repeater(inst):
    return re.match(r"(BUF|INV|HB)", inst.getMaster().getName()) is not None


def driven_through_buffers(net):
    """The net and every net behind buffers and inverters on it."""
    found, pending = set(), [net]
    while pending:
        current = pending.pop()
        if current is None or current in found:
            continue
        found.add(current)
        for iterm in current.getITerms():
            inst = iterm.getInst()
            if iterm.isInputSignal() and is_repeater(inst):
                pending.extend(i.getNet() for i in inst.getITerms() if i.isOutputSignal())
    return found


def clock_root(net):
    """The clock port behind buffers, inverters and clock gates."""
    while net is not None:
        if net.getBTerms():
            return net.getBTerms()[0].getName()
        driver = next((iterm for iterm in net.getITerms() if iterm.isOutputSignal()), None)
        if driver is None:
            return ""
        inst = driver.getInst()
        source = inst.findITerm("CLK") if inst.getMaster().getName().startswith("ICG") else \
            next((iterm for iterm in inst.getITerms() if iterm.isInputSignal()), None)
        if source is None or not (is_repeater(inst) or inst.getMaster().getName().startswith("ICG")):
            return ""
        net = source.getNet()
    return ""


def check_chains(block, scan_flops):
    """Follow each chain from scan_in to scan_out through SI and QN."""
    in_chain = set()
    spares_seen = set()
    for chain in range(CHAINS):
        net = block.findBTerm(f"scan_in[{chain}]").getNet()
        length, clocks, end = 0, set(), None
        while True:
            nets = driven_through_buffers(net)
            following = [iterm.getInst() for n in nets for iterm in n.getITerms()
                         if iterm.getMTerm().getName() == "SI" and iterm.getInst().getMaster().getName().startswith("SDFH")]
            if not following:
                end = nets
                break
            flop = following[0]
            if flop.getName().startswith(SPARE_PREFIX) and is_free_flop(flop):
                spares_seen.add(flop.getName())
            if flop.getName() in in_chain:
                break
            in_chain.add(flop.getName())
            length += 1
            clocks.add(clock_root(flop.findITerm("CLK").getNet()))
            net = flop.findITerm("QN").getNet()
        out = block.findBTerm(f"scan_out[{chain}]").getNet()
        check(out in (end or set()), f"chain {chain}: {length} flops from scan_in[{chain}] to scan_out[{chain}]")
        expected = "apb_pclk" if chain == APB_CHAIN else "core_clk"
        check(clocks == {expected}, f"chain {chain} clocked by {', '.join(sorted(clocks))} ({expected})")
    design_chained = in_chain - spares_seen
    check(len(design_chained) == len(scan_flops) and design_chained <= {inst.getName() for inst in scan_flops},
          f"{len(design_chained)} of {len(scan_flops)} scan flops on a chain")
    return in_chain


if __name__ == "__main__":
    sys.exit(main())
