# ===========================================================================
# check_floorplan.py  Placed design against the floorplan and scan targets
# ===========================================================================
# openroad -no_init -exit -python scripts/check_floorplan.py PLACED.odb [-v]
# Settings come from flow/config.mk through the environment, as make exports
# them. Failures are printed, passes too with -v. The last line is
# 'N passed, M failed', and any failure exits with 1.

import fnmatch
import os
import re
import sys

import odb

# Expected orientation and pin edge of every SRAM, west to east
MACROS = [
    ("u_capture*u_cap_bank0*u_mem", "MY"),
    ("u_capture*u_cap_bank1*u_mem", "MY"),
    ("u_basis*u_basis_bank0*u_mem", "R0"),
    ("u_basis*u_basis_bank1*u_mem", "MY"),
    ("u_engine*u_mat_a0*u_mem", "MY"),
    ("u_engine*u_mat_b0*u_mem", "R0"),
    ("u_engine*u_mat_a1*u_mem", "MY"),
    ("u_engine*u_mat_b1*u_mem", "R0"),
]
UPRIGHT = {"R0", "MY", "MX", "R180"}
NORTH = ["core_clk", "ring_clk", "core_rst_n", "ring_rst_n", "scan_en", "test_mode"]
SIGNAL_LAYERS = {"M1", "M2", "M3", "M4", "M5", "M6", "M7"}
SCAN_FLOP = re.compile(r"^SDFHx[1-4]_ASAP7_75t_[LRS]+$")
PLAIN_FLOP = re.compile(r"^(DFF|SDFL|DHL|DLL|ASYNC)")


class Checker:
    def __init__(self, verbose):
        self.passed = 0
        self.failed = 0
        self.verbose = verbose

    def item(self, ok, name, detail=""):
        if ok:
            self.passed += 1
        else:
            self.failed += 1
        if self.verbose or not ok:
            print(f"{'PASS' if ok else 'FAIL'}  {name}" + (f"  ({detail})" if detail else ""))


def setting(name):
    if name not in os.environ:
        raise SystemExit(f"check_floorplan: setting {name} is not in the environment")
    return os.environ[name]


def pin_shapes(bterm):
    return [(box.getTechLayer().getName(), box) for pin in bterm.getBPins() for box in pin.getBoxes()]


def main(path, verbose):
    check = Checker(verbose)
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    um = lambda value: value / dbu
    die = block.getDieArea()
    core = block.getCoreArea()

    # Outline
    width, height = um(die.dx()), um(die.dy())
    check.item(abs(width - float(setting("FP_ASPECT")) * height) < 0.002,
               "outline is twice as wide as tall", f"{width:.3f} x {height:.3f} um")

    # Utilization
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    # Fill added after routing is not logic
    filled = lambda inst: inst.getMaster().getName().startswith(("FILLER", "DECAP"))
    cells = [inst for inst in block.getInsts() if not inst.getMaster().isBlock() and not filled(inst)]
    area = lambda inst: um(inst.getMaster().getWidth()) * um(inst.getMaster().getHeight())
    core_area = um(core.dx()) * um(core.dy())
    utilization = sum(area(inst) for inst in block.getInsts() if not filled(inst)) / core_area
    target = float(setting("FP_UTILIZATION"))
    limit = float(setting("CHECK_MAX_UTILIZATION"))
    check.item(target <= utilization <= limit, "utilization between the start and the placement bound",
               f"{100 * utilization:.1f}% against {100 * target:.0f}% to {100 * limit:.0f}%")

    # Macros: count, orientation, column order, flush north, fixed, no overlap
    check.item(len(macros) == len(MACROS), "eight SRAMs", f"{len(macros)} found")
    placed = []
    for pattern, orient in MACROS:
        found = [inst for inst in macros if fnmatch.fnmatchcase(inst.getName(), pattern)]
        if len(found) != 1:
            check.item(False, f"macro {pattern}", f"{len(found)} match")
            continue
        inst = found[0]
        box = inst.getBBox()
        placed.append((inst, orient))
        check.item(inst.getOrient() == orient and orient in UPRIGHT, f"{inst.getName()} orientation",
                   f"{inst.getOrient()}, expected {orient}")
        check.item(inst.getPlacementStatus() in ("FIRM", "LOCKED"), f"{inst.getName()} fixed",
                   inst.getPlacementStatus())
        check.item(core.xMin() <= box.xMin() and box.xMax() <= core.xMax() and
                   core.yMin() <= box.yMin() and box.yMax() <= core.yMax(),
                   f"{inst.getName()} inside the core")
        check.item(box.yMin() % 48 == 0, f"{inst.getName()} pins on M4 tracks", f"y {um(box.yMin()):.3f}")

    for index, (inst, _) in enumerate(placed):
        box = inst.getBBox()
        for other, _ in placed[index + 1:]:
            other_box = other.getBBox()
            overlap = (box.xMin() < other_box.xMax() and other_box.xMin() < box.xMax() and
                       box.yMin() < other_box.yMax() and other_box.yMin() < box.yMax())
            check.item(not overlap, f"{inst.getName()} clear of {other.getName()}")

    tops = {inst.getName(): inst.getBBox().yMax() for inst, _ in placed}
    flush = [name for name, top in tops.items() if "cap_bank1" not in name and core.yMax() - top > 48]
    check.item(not flush, "SRAMs flush with the north edge of the core", ", ".join(flush))
    lefts = [inst.getBBox().xMin() for inst, _ in placed if "cap_bank1" not in inst.getName()]
    check.item(lefts == sorted(lefts), "SRAM columns in order from west to east")
    if len(placed) == len(MACROS):
        bank0, bank1 = placed[0][0].getBBox(), placed[1][0].getBBox()
        gap = round(float(setting("FP_CAPTURE_GAP")) * dbu)
        check.item(bank1.yMax() == bank0.yMin() - gap and bank1.xMin() == bank0.xMin(),
                   "capture bank 1 under bank 0 at the set gap",
                   f"gap {um(bank0.yMin() - bank1.yMax()):.3f} um")

    # Local utilization of each logic region between the columns and of the
    # south band, against the placement bound
    if len(placed) == len(MACROS):
        bounds = [box for box in (inst.getBBox() for inst, _ in placed)]
        band_top = min(box.yMin() for box in bounds)
        columns = sorted({(box.xMin(), box.xMax()) for box in bounds})
        gaps = [(west[1], east[0]) for west, east in zip(columns, columns[1:]) if east[0] - west[1] > dbu]
        names = ["basis generator", "register file", "lane 0", "middle", "lane 1"]
        regions = [(name, x0, band_top, x1, core.yMax()) for name, (x0, x1) in zip(names, gaps)]
        regions.append(("south band", core.xMin(), core.yMin(), core.xMax(), band_top))
        for name, x0, y0, x1, y1 in regions:
            inside = 0.0
            for inst in cells:
                box = inst.getBBox()
                dx = min(box.xMax(), x1) - max(box.xMin(), x0)
                dy = min(box.yMax(), y1) - max(box.yMin(), y0)
                if dx > 0 and dy > 0:
                    inside += um(dx) * um(dy)
            local = inside / (um(x1 - x0) * um(y1 - y0))
            check.item(local <= limit, f"local utilization of the {name} region",
                       f"{100 * local:.1f}% against {100 * limit:.0f}%")

    # Pin channels: nothing but cells within the channel in front of a pin edge
    channel = float(setting("FP_PIN_CHANNEL"))
    halo = float(setting("FP_MACRO_HALO"))
    for inst, orient in placed:
        box = inst.getBBox()
        faces_east = orient == "MY"
        front = box.xMax() if faces_east else box.xMin()
        gaps = []
        for other, _ in placed:
            other_box = other.getBBox()
            if other is inst or other_box.yMax() <= box.yMin() or other_box.yMin() >= box.yMax():
                continue
            if faces_east and other_box.xMin() >= front:
                gaps.append(um(other_box.xMin() - front))
            if not faces_east and other_box.xMax() <= front:
                gaps.append(um(front - other_box.xMax()))
        gaps.append(um(core.xMax() - front) if faces_east else um(front - core.xMin()))
        check.item(min(gaps) >= channel + 2 * halo, f"{inst.getName()} pin channel",
                   f"{min(gaps):.2f} um in front of its {'east' if faces_east else 'west'} edge")

    # Halos: no standard cell within the halo of a macro
    intruders = []
    margin = int(halo * dbu) - 1
    for inst in cells:
        box = inst.getBBox()
        for macro, _ in placed:
            mbox = macro.getBBox()
            if (box.xMin() < mbox.xMax() + margin and mbox.xMin() - margin < box.xMax() and
                    box.yMin() < mbox.yMax() + margin and mbox.yMin() - margin < box.yMax()):
                intruders.append(inst.getName())
    check.item(not intruders, "no cell inside a macro halo", f"{len(intruders)} cells, " + ", ".join(intruders[:3]))

    # Pins: every port placed on its edge and layer
    bterms = {bterm.getName(): bterm for bterm in block.getBTerms()}
    signals = [name for name, bterm in bterms.items() if bterm.getSigType() not in ("POWER", "GROUND")]
    unplaced = [name for name in signals if not pin_shapes(bterms[name])]
    check.item(not unplaced, "every signal port placed", ", ".join(unplaced[:5]))

    def edge(name):
        shapes = pin_shapes(bterms[name])
        if not shapes:
            return None
        layer, box = shapes[0]
        if box.xMin() == die.xMin():
            side = "west"
        elif box.xMax() == die.xMax():
            side = "east"
        elif box.yMin() == die.yMin():
            side = "south"
        elif box.yMax() == die.yMax():
            side = "north"
        else:
            side = "inside"
        return side, layer, box

    west = [name for name in signals if re.match(r"(obs_in_|ring_in_|scan_in)", name)]
    for name in sorted(west):
        partner = name.replace("_in", "_out", 1)
        here, there = edge(name), edge(partner) if partner in bterms else None
        ok = (here and there and here[0] == "west" and there[0] == "east" and here[1] == there[1] and
              here[2].yMin() == there[2].yMin() and here[2].yMax() == there[2].yMax())
        check.item(bool(ok), f"{name} opposite {partner}",
                   f"{here[0]} {here[1]} y {um(here[2].yMin()):.3f}, {there[0]} {there[1]} y "
                   f"{um(there[2].yMin()):.3f}" if here and there else "unplaced")

    mid_x = (die.xMin() + die.xMax()) / 2
    # North pins stand over the middle region, between matrix banks B0 and A1
    middle = [inst.getBBox() for inst, _ in placed if re.search(r"u_mat_(b0|a1)", inst.getName())]
    gap = (middle[0].xMax(), middle[1].xMin()) if len(middle) == 2 else (0, 0)
    for name in sorted(signals):
        where = edge(name)
        if where is None:
            continue
        side, layer, box = where
        if name.startswith("ref_"):
            check.item(side == "south" and box.xMax() < mid_x, f"{name} at the south-west", f"{side} {layer}")
        elif name.startswith("coef_"):
            check.item(side == "south" and box.xMin() > mid_x, f"{name} at the south-east", f"{side} {layer}")
        elif name in NORTH:
            over = gap[0] < box.xMin() and box.xMax() < gap[1]
            check.item(side == "north" and over, f"{name} on the north edge over the middle region",
                       f"{side} {layer} x {um(box.xMin()):.3f}")
        check.item(layer in SIGNAL_LAYERS, f"{name} on a signal layer", layer)

    # Supply pins: M7 straps
    for net in ("VDD", "VSS"):
        layers = {layer for layer, _ in pin_shapes(bterms[net])} if net in bterms else set()
        check.item(layers == {"M7"}, f"{net} pins are M7 straps", ", ".join(sorted(layers)) or "none")

    # Routing layers: the flow's range and no wire above M7
    check.item(setting("ROUTE_MAX_LAYER") == "M7", "flow routes signals up to M7", setting("ROUTE_MAX_LAYER"))
    high = set()
    for net in block.getNets():
        for swire in net.getSWires():
            for wire in swire.getWires():
                layer = wire.getTechLayer()
                if layer is not None and layer.getRoutingLevel() > 7:
                    high.add(layer.getName())
    check.item(not high, "no supply wire above M7", ", ".join(sorted(high)))

    # Scan: every flop is a scan flop with SE from scan_en and SI tied
    flops = [inst for inst in cells if inst.getMaster().isSequential()]
    plain = [inst.getName() for inst in flops
             if PLAIN_FLOP.match(inst.getMaster().getName()) and not inst.getMaster().getName().startswith(("ICG", "DLL"))]
    scan = [inst for inst in flops if SCAN_FLOP.match(inst.getMaster().getName())]
    check.item(scan and not plain, "every flop is a scan flop",
               f"{len(scan)} SDFH, {len(plain)} other" + (": " + ", ".join(plain[:3]) if plain else ""))

    def source(iterm):
        # Follows a net back through buffers to its port or driving cell
        net = iterm.getNet()
        for _ in range(64):
            if net is None:
                return None
            if net.getBTerms():
                return net.getBTerms()[0].getName()
            drivers = [term for term in net.getITerms() if term.isOutputSignal()]
            if not drivers:
                return None
            driver = drivers[0].getInst()
            if not driver.getMaster().getName().startswith(("BUF", "HB")):
                return driver.getMaster().getName()
            net = driver.findITerm("A").getNet()
        return None

    wrong_se = [inst.getName() for inst in scan if source(inst.findITerm("SE")) != "scan_en"]
    check.item(scan and not wrong_se, "SE of every scan flop from scan_en", ", ".join(wrong_se[:3]))

    # Chains: the definition that belongs to the database, held to its
    # netlist. The final database has its own traced definition. Earlier
    # ones read the stitching's file, written at placement or, where the
    # chains are restitched after the trees, at the tree stage.
    folder = os.path.dirname(os.path.abspath(path))
    if os.path.basename(folder) == "final":
        chain_file = os.path.join(folder, os.path.basename(path).replace("_final.odb", "_chains.txt"))
    else:
        chain_file = os.path.join(folder, "scan_chains.txt")
        if not os.path.exists(chain_file) and os.path.basename(folder) != "place":
            chain_file = os.path.join(folder, "..", "cts", "scan_chains.txt")
        if not os.path.exists(chain_file):
            chain_file = os.path.join(folder, "..", "place", "scan_chains.txt")
    chains = {}
    if os.path.exists(chain_file):
        current = None
        for line in open(chain_file):
            if line.startswith("#") or not line.strip():
                continue
            fields = line.split()
            if fields[0] == "chain":
                current = int(fields[1])
                chains[current] = {"clock": fields[2], "count": int(fields[3]), "latch": fields[5], "flops": []}
            elif current is not None:
                chains[current]["flops"].append(fields[0].replace("\\", ""))
    check.item(sorted(chains) == list(range(8)), "eight scan chains", f"{len(chains)} in {chain_file}")
    clocks = [chains[k]["clock"] for k in sorted(chains)]
    check.item(clocks == ["core_clk"] * 7 + ["ring_clk"], "chains 0 to 6 on core_clk, chain 7 on ring_clk",
               " ".join(clocks))
    listed = [name for chain in chains.values() for name in chain["flops"]]
    scan_names = {inst.getName().replace("\\", ""): inst for inst in scan}
    check.item(len(listed) == len(set(listed)) and set(listed) == set(scan_names),
               "every scan flop in exactly one chain", f"{len(set(listed))} listed, {len(scan_names)} scan flops")
    bad_links = []
    for k, chain in sorted(chains.items()):
        check.item(len(chain["flops"]) == chain["count"], f"chain {k} length as declared",
                   f"{len(chain['flops'])} of {chain['count']}")
        if chain["flops"] and re.search(r"(^|[./])u_\w*sync\w*[./]meta", chain["flops"][-1]):
            bad_links.append(f"chain {k} ends on {chain['flops'][-1]}")
        first = scan_names.get(chain["flops"][0]) if chain["flops"] else None
        if first is None or source(first.findITerm("SI")) != f"scan_in[{k}]":
            bad_links.append(f"chain {k} does not start at scan_in[{k}]")
        latch = block.findInst(chain["latch"])
        if latch is None or not latch.getMaster().getName().startswith("DLL"):
            bad_links.append(f"chain {k} has no lockup latch")
    check.item(chains and not bad_links, "chains start at scan_in, end on a lockup latch, not on a synchronizer",
               "; ".join(bad_links[:3]))

    print(f"{check.passed} passed, {check.failed} failed")
    return 1 if check.failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1], "-v" in sys.argv[2:]))
