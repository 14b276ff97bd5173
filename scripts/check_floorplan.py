"""Holds a floorplan or placed DEF to the block's floorplan and scan rules.

Run with OpenROAD's Python:
    openroad -python -exit scripts/check_floorplan.py --stage place build/flow/place/place.def

Every rule that fails is printed, and the exit code is 1 if any failed.
"""
import argparse
import os
import re
import sys

import odb
from openroad import Design, Tech

UTILIZATION = 0.62
UTILIZATION_TOLERANCE = 0.01
PLACED_UTILIZATION_MAX = 0.75
ASPECT = 1.5
# The die is snapped to the site grid, which moves its ratio by well under 0.1%.
DIE_ASPECT_TOLERANCE = 0.001
HALO_UM = 2.0
CHANNEL_UM = 10.0
FLUSH_UM = 0.05
SIGNAL_LAYERS = ["M2", "M3", "M4", "M5", "M6", "M7"]
SUPPLY_ONLY_LAYERS = ["M8", "M9"]
CORE_CHAINS = 16
CHAIN_SPREAD = 2

# Pin edges and layers by port name
PIN_RULES = [
    (re.compile(r"^(cpl|c2h|wcmd|rel)_"), "west", {"M4", "M6"}),
    (re.compile(r"^(win|hdr)_"), "east", {"M4", "M6"}),
    (re.compile(r"^(apb_|scan_|clk$|pclk$|rst_n$|presetn$)"), "north", {"M5", "M7"}),
]

# Macro order west to east; pairs of one band share a number
MACRO_BANDS = [
    ("u_pay0", 0, "R0"), ("u_pay1", 0, "R0"),
    ("u_pay2", 1, "MY"), ("u_pay3", 1, "MY"),
    ("u_lnk2", 2, "R0"), ("u_lnk3", 2, "R0"),
    ("u_lnk0", 3, "MY"), ("u_lnk1", 3, "MY"),
    ("u_ctx0", 4, "MY"), ("u_ctx1", 4, "MY"),
    ("u_crd0", 5, "MY"), ("u_crd1", 5, "MY"),
    ("u_crd2", 6, "R0"), ("u_crd3", 6, "R0"),
    ("u_ctx2", 7, "R0"), ("u_ctx3", 7, "R0"),
]
SOUTH_MACROS = {"u_pay0", "u_pay2", "u_lnk0", "u_lnk2", "u_ctx0", "u_crd0", "u_crd2", "u_ctx2"}

failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL {message}")


def plain(name):
    return name.replace("\\", "")


def rect(box):
    return (box.xMin(), box.yMin(), box.xMax(), box.yMax())


def overlap(first, second):
    """True if two rectangles share an area, not only an edge."""
    return (first[0] < second[2] and second[0] < first[2]
            and first[1] < second[3] and second[1] < first[3])


def load(def_path, platform):
    tech = Tech()
    lef_dir = os.path.join(platform, "lef")
    tech.readLef(os.path.join(lef_dir, "asap7_tech_1x_201209.lef"))
    for vt in ("L", "SL", "R"):
        tech.readLef(os.path.join(lef_dir, f"asap7sc7p5t_28_{vt}_1x_220121a.lef"))
    for macro in ("fakeram_256x128", "fakeram_256x64", "fakeram7_256x32"):
        tech.readLef(os.path.join(lef_dir, f"{macro}.lef"))
    design = Design(tech)
    design.readDef(def_path)
    return tech, design


def check_outline(block, stage, um):
    core = block.getCoreArea()
    width = core.dx() / um
    height = core.dy() / um
    aspect = width / height
    print(f"core {width:.3f} x {height:.3f} um, width over height {aspect:.4f}")
    if abs(aspect - ASPECT) > 0.005 * ASPECT:
        fail(f"core width over height is {aspect:.4f}, not {ASPECT}")

    # The die is the outline handed to integration, so it is the 3:2 rectangle, and the core
    # sits in it with margins wider east and west than north and south.
    die = block.getDieArea()
    die_width = die.dx() / um
    die_height = die.dy() / um
    die_aspect = die_width / die_height
    west = (core.xMin() - die.xMin()) / um
    east = (die.xMax() - core.xMax()) / um
    south = (core.yMin() - die.yMin()) / um
    north = (die.yMax() - core.yMax()) / um
    print(f"die {die_width:.3f} x {die_height:.3f} um ({die_width * die_height:.1f} um2), width over height "
          f"{die_aspect:.4f}, margins west {west:.3f} east {east:.3f} south {south:.3f} north {north:.3f} um")
    if abs(die_aspect - ASPECT) > DIE_ASPECT_TOLERANCE * ASPECT:
        fail(f"die width over height is {die_aspect:.4f}, not {ASPECT}")
    if min(west, east) < max(south, north):
        fail(f"die margins west {west:.3f} and east {east:.3f} um are narrower than south {south:.3f} "
             f"and north {north:.3f} um")

    cells = 0.0
    taps = 0.0
    macros = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        area = master.getWidth() * master.getHeight() / um / um
        if master.isBlock():
            macros += area
        elif master.getName().startswith("TAPCELL"):
            taps += area
        else:
            cells += area
    core_area = width * height
    utilization = (cells + macros) / core_area
    print(f"utilization {100 * utilization:.2f}% of cells and macros, "
          f"{100 * (cells + macros + taps) / core_area:.2f}% with taps")
    if stage == "floorplan" and abs(utilization - UTILIZATION) > UTILIZATION_TOLERANCE:
        fail(f"utilization {100 * utilization:.2f}% is not {100 * UTILIZATION:.0f}%")
    if stage == "place" and utilization > PLACED_UTILIZATION_MAX:
        fail(f"placed utilization {100 * utilization:.2f}% is over {100 * PLACED_UTILIZATION_MAX:.0f}%")


def find_macros(block):
    found = {}
    for inst in block.getInsts():
        if not inst.getMaster().isBlock():
            continue
        name = plain(inst.getName())
        match = [unit for unit, _, _ in MACRO_BANDS if re.search(rf"(^|\.){unit}\.", name)]
        if len(match) != 1:
            fail(f"macro {name} is not one of the planned instances")
            continue
        found[match[0]] = inst
    for unit, _, _ in MACRO_BANDS:
        if unit not in found:
            fail(f"macro {unit} is missing")
    return found


def check_macros(block, macros, um):
    core = block.getCoreArea()
    boxes = {unit: rect(inst.getBBox()) for unit, inst in macros.items()}
    for unit, band, orientation in MACRO_BANDS:
        if unit not in macros:
            continue
        inst = macros[unit]
        box = boxes[unit]
        if inst.getOrient() not in ("R0", "MY"):
            fail(f"{unit} is placed {inst.getOrient()}; only R0 and MY keep the pins on a side edge")
        elif inst.getOrient() != orientation:
            fail(f"{unit} is {inst.getOrient()}, so its pins do not face its logic ({orientation})")
        if not inst.getPlacementStatus() in ("FIRM", "LOCKED", "COVER"):
            fail(f"{unit} is {inst.getPlacementStatus()}, not fixed")
        if unit in SOUTH_MACROS:
            if abs(box[1] - core.yMin()) > FLUSH_UM * um:
                fail(f"{unit} is not flush with the south edge of the core")
        elif abs(core.yMax() - box[3]) > FLUSH_UM * um:
            fail(f"{unit} is not flush with the north edge of the core")
        if box[0] < core.xMin() or box[2] > core.xMax():
            fail(f"{unit} lies outside the core")

        # The pin edge needs a channel free of other macros and inside the core.
        reach = int(CHANNEL_UM * um)
        if inst.getOrient() == "MY":
            channel = (box[2], box[1], box[2] + reach, box[3])
        else:
            channel = (box[0] - reach, box[1], box[0], box[3])
        if channel[0] < core.xMin() or channel[2] > core.xMax():
            fail(f"{unit} has its pins within {CHANNEL_UM} um of the core edge")
        for other, other_box in boxes.items():
            if other != unit and overlap(channel, other_box):
                fail(f"{unit} has {other} within {CHANNEL_UM} um of its pins")

    # Bands run west to east in the planned order.
    for unit, band, _ in MACRO_BANDS:
        for other, other_band, _ in MACRO_BANDS:
            if unit in boxes and other in boxes and band < other_band:
                if boxes[unit][2] > boxes[other][0]:
                    fail(f"{unit} does not lie west of {other}")


def check_keepouts(block, macros, um):
    halo = int(HALO_UM * um) - 1
    zones = []
    for inst in macros.values():
        box = rect(inst.getBBox())
        zones.append((plain(inst.getName()), (box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo)))
    intruders = 0
    for inst in block.getInsts():
        if inst.getMaster().isBlock() or not inst.isPlaced():
            continue
        box = rect(inst.getBBox())
        for name, zone in zones:
            if overlap(zone, box):
                intruders += 1
                if intruders <= 5:
                    fail(f"cell {plain(inst.getName())} lies within {HALO_UM} um of {name}")
    if intruders > 5:
        fail(f"{intruders} cells in all lie within the macro halos")


def check_pins(block):
    die = block.getDieArea()
    for bterm in block.getBTerms():
        name = bterm.getName()
        if bterm.getSigType() in ("POWER", "GROUND"):
            layers = {box.getTechLayer().getName() for pin in bterm.getBPins() for box in pin.getBoxes()}
            if layers != {SUPPLY_ONLY_LAYERS[-1]}:
                fail(f"supply pin {name} is on {' '.join(sorted(layers)) or 'no layer'}, not {SUPPLY_ONLY_LAYERS[-1]}")
            continue
        rule = [(edge, layers) for pattern, edge, layers in PIN_RULES if pattern.search(name)]
        if not rule:
            fail(f"pin {name} has no edge in the plan")
            continue
        edge, layers = rule[0]
        pins = bterm.getBPins()
        if not pins:
            fail(f"pin {name} is not placed")
            continue
        for pin in pins:
            box = pin.getBBox()
            sides = {
                "west": box.xMin() == die.xMin(),
                "east": box.xMax() == die.xMax(),
                "north": box.yMax() == die.yMax(),
                "south": box.yMin() == die.yMin(),
            }
            if not sides[edge]:
                fail(f"pin {name} is not on the {edge} edge")
            for shape in pin.getBoxes():
                layer = shape.getTechLayer().getName()
                if layer not in layers:
                    fail(f"pin {name} is on {layer}, not {' or '.join(sorted(layers))}")


def check_layers(block, setup_path):
    with open(setup_path) as setup:
        text = setup.read()
    bottom = re.search(r"^set signal_bottom (\S+)", text, re.M)
    top = re.search(r"^set signal_top (\S+)", text, re.M)
    if not bottom or not top:
        fail(f"{setup_path} sets no signal layers")
    elif (bottom.group(1), top.group(1)) != (SIGNAL_LAYERS[0], SIGNAL_LAYERS[-1]):
        fail(f"the flow routes signals on {bottom.group(1)} to {top.group(1)}, "
             f"not {SIGNAL_LAYERS[0]} to {SIGNAL_LAYERS[-1]}")
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        wire = net.getWire()
        if wire is None:
            continue
        for layer in SUPPLY_ONLY_LAYERS:
            if wire.getLength() and any(box.getTechLayer().getName() == layer for box in net.getGuides()):
                fail(f"signal net {net.getName()} is routed on {layer}")
    supplies = [net for net in block.getNets() if net.getSigType() in ("POWER", "GROUND")]
    for net in supplies:
        used = set()
        for swire in net.getSWires():
            for box in swire.getWires():
                if not box.isVia():
                    used.add(box.getTechLayer().getName())
        if used and not set(SUPPLY_ONLY_LAYERS) <= used:
            fail(f"supply {net.getName()} has no straps on {' and '.join(SUPPLY_ONLY_LAYERS)}")


def driver_of(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def is_repeater(inst):
    return re.match(r"^(BUF|HB|INV|CKINV)", inst.getMaster().getName()) is not None


def is_inverter(inst):
    return re.match(r"^(INV|CKINV)", inst.getMaster().getName()) is not None


CLOCK_ROOTS = {}


def clock_port(net):
    """The port at the root of a clock net, through repeaters and clock gates."""
    if net is None:
        return ""
    if net.getId() not in CLOCK_ROOTS:
        CLOCK_ROOTS[net.getId()] = ""
        if net.getBTerms():
            CLOCK_ROOTS[net.getId()] = net.getBTerms()[0].getName()
        else:
            driver = driver_of(net)
            if driver is not None:
                inst = driver.getInst()
                if inst.getMaster().getName().startswith("ICG"):
                    CLOCK_ROOTS[net.getId()] = clock_port(inst.findITerm("CLK").getNet())
                elif is_repeater(inst):
                    inputs = [iterm for iterm in inst.getITerms() if iterm.isInputSignal()]
                    CLOCK_ROOTS[net.getId()] = clock_port(inputs[0].getNet())
    return CLOCK_ROOTS[net.getId()]


def link_loads(net):
    """Scan inputs and ports reached from a net through buffers and inverters."""
    found = []
    pending = [net]
    seen = set()
    while pending:
        net = pending.pop()
        if net.getId() in seen:
            continue
        seen.add(net.getId())
        for bterm in net.getBTerms():
            found.append(("port", bterm.getName()))
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            if iterm.getMTerm().getName() == "SI":
                found.append(("flop", inst))
            elif is_repeater(inst):
                for output in inst.getITerms():
                    if output.isOutputSignal() and output.getNet() is not None:
                        pending.append(output.getNet())
    return found


def check_scan(block, module_map):
    synchronizers = []
    if module_map:
        with open(module_map) as rows:
            for row in rows:
                path, module = row.rstrip("\n").split("\t")
                if module in ("txs_reset_sync", "txs_sync"):
                    synchronizers.append(path + ".")

    scan_flops = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH")]
    on_chain = set()
    lengths = []
    for chain in range(CORE_CHAINS + 1):
        clock = "clk" if chain < CORE_CHAINS else "pclk"
        scan_in = block.findBTerm(f"scan_in[{chain}]")
        if scan_in is None or scan_in.getNet() is None:
            fail(f"scan_in[{chain}] is missing")
            lengths.append(0)
            continue
        net = scan_in.getNet()
        length = 0
        ended = False
        while True:
            loads = link_loads(net)
            flops = [item for kind, item in loads if kind == "flop"]
            ports = [item for kind, item in loads if kind == "port"]
            if len(flops) > 1:
                fail(f"chain {chain} forks after {length} flops")
                break
            if not flops:
                if f"scan_out[{chain}]" in ports:
                    ended = True
                else:
                    fail(f"chain {chain} stops after {length} flops without reaching scan_out[{chain}]")
                break
            flop = flops[0]
            name = plain(flop.getName())
            if flop.getId() in on_chain:
                fail(f"chain {chain} meets {name} a second time")
                break
            on_chain.add(flop.getId())
            length += 1
            if any(name.startswith(prefix) for prefix in synchronizers):
                fail(f"chain {chain} holds the synchronizer flop {name}")
            if clock_port(flop.findITerm("CLK").getNet()) != clock:
                fail(f"chain {chain} holds {name}, which is not clocked by {clock}")
            net = flop.findITerm("QN").getNet()
            if net is None:
                fail(f"chain {chain} stops at {name}, whose output is open")
                break
        lengths.append(length)
        if not ended:
            continue
    print(f"scan chains {' '.join(str(length) for length in lengths)}")
    core_lengths = lengths[:CORE_CHAINS]
    if core_lengths and max(core_lengths) - min(core_lengths) > CHAIN_SPREAD:
        fail(f"chains 0 to {CORE_CHAINS - 1} differ by {max(core_lengths) - min(core_lengths)} flops")
    missed = [plain(inst.getName()) for inst in scan_flops if inst.getId() not in on_chain]
    if missed:
        fail(f"{len(missed)} scan flops are on no chain, such as {missed[0]}")

    # Every scan enable pin hangs on the scan_en port, through repeaters that keep its polarity.
    root = {}

    def enable_root(net):
        """The port at the root of a net through repeaters, and whether it arrives inverted."""
        if net is None:
            return ("", False)
        if net.getId() not in root:
            root[net.getId()] = ("", False)
            if net.getBTerms():
                root[net.getId()] = (net.getBTerms()[0].getName(), False)
            else:
                driver = driver_of(net)
                if driver is not None and is_repeater(driver.getInst()):
                    inputs = [iterm for iterm in driver.getInst().getITerms() if iterm.isInputSignal()]
                    port, inverted = enable_root(inputs[0].getNet())
                    root[net.getId()] = (port, inverted != is_inverter(driver.getInst()))
        return root[net.getId()]

    open_enables = sum(1 for inst in scan_flops
                       if enable_root(inst.findITerm("SE").getNet()) != ("scan_en", False))
    if open_enables:
        fail(f"{open_enables} scan flops do not take their enable from scan_en")
    enable_loads = len(block.findBTerm("scan_en").getNet().getITerms())
    print(f"scan_en port drives {enable_loads} pins")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--stage", choices=["floorplan", "place"], required=True)
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7"))
    parser.add_argument("--setup", default="flow/setup.tcl")
    parser.add_argument("--module-map")
    args = parser.parse_args()

    # The block lives as long as its design and technology.
    tech, design = load(args.def_file, args.platform)
    block = design.getBlock()
    um = block.getDefUnits()
    check_outline(block, args.stage, um)
    macros = find_macros(block)
    check_macros(block, macros, um)
    check_keepouts(block, macros, um)
    check_pins(block)
    check_layers(block, args.setup)
    if args.stage == "place":
        check_scan(block, args.module_map)

    if failures:
        print(f"floorplan check: {len(failures)} rules failed in {args.def_file}")
        sys.exit(1)
    print(f"floorplan check: all rules hold in {args.def_file}")


if __name__ == "__main__":
    main()
