# ==============================================================================
# floorplan.py : die, macro and pin placement of both levels
# ==============================================================================
# Runs under "openroad -python", which offers the database but no timer.

import json
import math
import os
import re
import sys

import odb


# ------------------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------------------
PORT_UTILIZATION   = 0.52
ROUTED_GROWTH      = 1.21
PORT_CORE_WIDTH    = 1870.0
PORT_DIE_AREA      = 6.35e6
AREA_MARGIN        = 0.9995
PORT_MARGIN_X      = 4.8
PORT_MARGIN_Y      = 3.78
PORT_SRAM          = "RM_IHPSG13_1P_2048x64_c2_bm_bist"

TOP_DIE_AREA       = 2.90e7
TOP_STRIP_HEIGHT   = 380.0
TOP_ASPECT         = (1.9, 2.1)
TOP_MARGIN         = 10.0
TOP_SIDE_CLEARANCE = 25.0
TOP_MARGIN_NORTH   = 2.0
TOP_STRAP_WIDTH    = 4.0
TOP_STRAP_SPACING  = 2.0
TOP_STRAP_PITCH    = 75.6
TOP_NORTH_GAP      = 20.0
TOP_PARTITION_GAP  = 30.0
TOP_PARTITION      = "vcat_port"
TOP_SRAM           = "RM_IHPSG13_1P_512x64_c2_bm_bist"

PIN_DEPTH          = 1.0
PIN_EDGE_KEEPOUT   = 2.0
VERTICAL_PIN_LAYERS   = ("Metal2", "Metal4")
HORIZONTAL_PIN_LAYERS = ("Metal3", "Metal5")

# Flops that scan replacement will swap, with their scan twins
SCAN_TWINS = {
    "sg13g2_dfrbp_1":   "sg13g2_sdfrbp_1",
    "sg13g2_dfrbp_2":   "sg13g2_sdfrbp_2",
    "sg13g2_dfrbpq_1":  "sg13g2_sdfrbpq_1",
    "sg13g2_dfrbpq_2":  "sg13g2_sdfrbpq_2",
}


def fail(message):
    print(f"floorplan.py: {message}", file=sys.stderr)
    sys.exit(1)


def snap_up(value, grid):
    return math.ceil(round(value / grid, 6)) * grid


def snap_down(value, grid):
    return math.floor(round(value / grid, 6)) * grid


def bus_key(name):
    match = re.match(r"^(.*?)(?:\[(\d+)\])?$", name)
    return match.group(1), int(match.group(2)) if match.group(2) else -1


def tcl_word(text):
    return "{" + text + "}"


# ------------------------------------------------------------------------------
# Database
# ------------------------------------------------------------------------------
database_path = os.environ.get("VCAT_DB")
output_dir = os.environ.get("VCAT_GENERATED")
level = os.environ.get("VCAT_LEVEL")
if not database_path or not output_dir or level not in ("vcat_port", "vcat_top"):
    fail("set VCAT_DB, VCAT_GENERATED and VCAT_LEVEL (vcat_port or vcat_top)")

database = odb.dbDatabase.create()
odb.read_db(database, database_path)
block = database.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()

site = None
for library in database.getLibs():
    for candidate in library.getSites():
        if candidate.getName() == "CoreSite":
            site = candidate
if site is None:
    fail("no CoreSite in the libraries")
site_width = site.getWidth() / dbu
row_height = site.getHeight() / dbu


def microns(value):
    return value / dbu


def master_area(master):
    return microns(master.getWidth()) * microns(master.getHeight())


def find_master(name):
    master = database.findMaster(name)
    if master is None:
        fail(f"master {name} is not in the libraries")
    return master


macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
cells = [inst for inst in block.getInsts() if not inst.getMaster().isBlock()]


# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------
def signal_terms():
    terms = {}
    for term in block.getBTerms():
        if term.getSigType() in ("POWER", "GROUND"):
            continue
        terms[term.getName()] = term
    return terms


def ordered(names, pattern):
    group = [name for name in names if re.fullmatch(pattern, name)]
    return sorted(group, key=bus_key)


def take(remaining, pattern):
    group = ordered(remaining, pattern)
    for name in group:
        remaining.remove(name)
    return group


def spread(count, low, high, layers, pitch):
    """Slots for count pins between low and high, layers taken in turn."""
    tracks = int((high - low) / pitch) + 1
    slots = tracks * len(layers)
    if count > slots:
        fail(f"{count} pins do not fit in {high - low:.1f} um")
    step = max(1, slots // count)
    first = (slots - step * (count - 1) - 1) // 2
    placed = []
    for index in range(count):
        slot = first + index * step
        placed.append((layers[slot % len(layers)], low + (slot // len(layers)) * pitch))
    return placed


def pin_line(name, layer, x, y, width, height):
    return (f"place_pin -pin_name {tcl_word(name)} -layer {layer} "
            f"-location {{{x:.3f} {y:.3f}}} -pin_size {{{width:.3f} {height:.3f}}} -force_to_die_boundary")


def layer_width(name):
    layer = database.getTech().findLayer(name)
    return microns(layer.getWidth())


def vertical_pins(names, low, high, y_edge, pitch):
    lines = []
    for name, (layer, x) in zip(names, spread(len(names), low, high, VERTICAL_PIN_LAYERS, pitch)):
        lines.append(pin_line(name, layer, x, y_edge, layer_width(layer), PIN_DEPTH))
    return lines


def horizontal_pins(names, low, high, x_edge, pitch):
    lines = []
    for name, (layer, y) in zip(names, spread(len(names), low, high, HORIZONTAL_PIN_LAYERS, pitch)):
        lines.append(pin_line(name, layer, x_edge, y, PIN_DEPTH, layer_width(layer)))
    return lines


def track_pitch(layer_name):
    # The flow's tracks (make_tracks.tcl) put Metal2 and Metal4 on 0.48 um
    # in x and Metal3 and Metal5 on 0.42 um in y.
    return 0.48 if layer_name in VERTICAL_PIN_LAYERS else 0.42


# ------------------------------------------------------------------------------
# Partition
# ------------------------------------------------------------------------------
def floorplan_port():
    srams = {}
    for inst in macros:
        if inst.getMaster().getName() != PORT_SRAM:
            fail(f"unexpected macro {inst.getName()} ({inst.getMaster().getName()})")
        match = re.search(r"g_lane\\?\[(\d)\\?\]", inst.getName())
        if not match:
            fail(f"no lane number in {inst.getName()}")
        srams[int(match.group(1))] = inst
    if sorted(srams) != [0, 1, 2, 3]:
        fail(f"expected lanes 0 to 3, found {sorted(srams)}")

    sram = find_master(PORT_SRAM)
    sram_width = microns(sram.getWidth())
    sram_height = microns(sram.getHeight())

    # Area when routed: the synthesized cells less ABC's buffers, which the
    # floorplan step removes, with every flop as its scan twin, times the
    # growth from clock tree, hold and repair buffers. ABC's buffers vary too
    # much with the RTL to stand in for repair: at RTL 73f1eb3 they were
    # 480,000 um2. In run 28 the routed cells were 1,309,460 um2 against
    # 1,084,445 um2 so counted, a growth of 1.21.
    cell_area = 0.0
    scan_growth = 0.0
    flops = 0
    for inst in cells:
        master = inst.getMaster()
        if master.getName().startswith("sg13g2_buf_"):
            continue
        cell_area += master_area(master)
        twin = SCAN_TWINS.get(master.getName())
        if twin:
            flops += 1
            scan_growth += master_area(find_master(twin)) - master_area(master)
    macro_area = sum(master_area(inst.getMaster()) for inst in macros)
    routed_area = ROUTED_GROWTH * (cell_area + scan_growth) + macro_area

    # The width is set for a 2:1 die of four partitions in a row. The height
    # gives the target utilization, unless the die would then exceed its
    # area limit, which then sets it.
    core_width = snap_up(PORT_CORE_WIDTH, site_width)
    height_for_target = snap_up(routed_area / (PORT_UTILIZATION * core_width), row_height)
    height_for_limit = snap_down(AREA_MARGIN * PORT_DIE_AREA / (core_width + 2 * PORT_MARGIN_X)
                                 - 2 * PORT_MARGIN_Y, row_height)
    core_height = min(height_for_target, height_for_limit)
    if core_height < 2 * sram_height + 20 * row_height:
        fail(f"core height {core_height:.1f} um leaves no room between the SRAM pairs")

    core_x0, core_y0 = PORT_MARGIN_X, PORT_MARGIN_Y
    core_x1, core_y1 = core_x0 + core_width, core_y0 + core_height
    die = (0.0, 0.0, core_x1 + PORT_MARGIN_X, core_y1 + PORT_MARGIN_Y)

    # North pair R0 on the north core edge, south pair MX on the south edge,
    # lanes 0 and 2 to the west. Pins of both pairs then face the logic.
    west_x = core_x0
    east_x = core_x1 - sram_width
    placement = {
        0: (west_x, core_y1 - sram_height, "R0"),
        1: (east_x, core_y1 - sram_height, "R0"),
        2: (west_x, core_y0, "MX"),
        3: (east_x, core_y0, "MX"),
    }
    macro_lines = []
    for lane, (x, y, orient) in sorted(placement.items()):
        macro_lines.append(f"place_block {tcl_word(srams[lane].getName())} {x:.3f} {y:.3f} {orient}")

    # North edge: receive bus, line clocks, transmit bus over the north
    # feed-through. South edge: everything on core_clk, reset and scan.
    feed_low = west_x + sram_width + PIN_EDGE_KEEPOUT
    feed_high = east_x - PIN_EDGE_KEEPOUT
    remaining = list(signal_terms())
    north = (take(remaining, r"rx_data\[\d+\]") + take(remaining, r"rx_sof") + take(remaining, r"rx_par")
             + take(remaining, r"rx_clk") + take(remaining, r"tx_clk") + take(remaining, r"tx_fsync")
             + take(remaining, r"tx_par") + take(remaining, r"tx_data\[\d+\]"))
    south = (take(remaining, r"scan_in\[\d+\]") + take(remaining, r"test_mode") + take(remaining, r"scan_en")
             + take(remaining, r"rst_n") + take(remaining, r"core_rst_n")
             + take(remaining, r"(rx_enable|tx_enable|tx_clock_enable)")
             + take(remaining, r"cfg_req") + take(remaining, r"cfg_we")
             + take(remaining, r"cfg_addr\[\d+\]") + take(remaining, r"cfg_wdata\[\d+\]")
             + take(remaining, r"core_clk")
             + take(remaining, r"cfg_ack") + take(remaining, r"cfg_rdata\[\d+\]")
             + take(remaining, r"status_pulse\[\d+\]") + take(remaining, r"mf_count\[\d+\]")
             + take(remaining, r"domain_status\[\d+\]") + take(remaining, r"scan_out\[\d+\]"))
    if remaining:
        fail(f"no side for pins {remaining}")

    pitch = track_pitch("Metal2")
    low = snap_up(feed_low, pitch)
    high = snap_down(feed_high, pitch)
    pin_lines = (vertical_pins(north, low, high, die[3] - PIN_DEPTH / 2, pitch)
                 + vertical_pins(south, low, high, PIN_DEPTH / 2, pitch))

    figures = {
        "level": "vcat_port",
        "die_um": die,
        "core_um": (core_x0, core_y0, core_x1, core_y1),
        "feedthrough_um": (west_x + sram_width, east_x),
        "synth_cell_area_um2": round(cell_area, 1),
        "scan_growth_um2": round(scan_growth, 1),
        "flops": flops,
        "macro_area_um2": round(macro_area, 1),
        "target_utilization": PORT_UTILIZATION,
        "expected_routed_utilization": round(routed_area / (core_width * core_height), 4),
        "height_set_by": "utilization" if height_for_target <= height_for_limit else "die area limit",
        "north_pins": north,
        "south_pins": south,
        "macros": {srams[lane].getName(): placement[lane] for lane in placement},
    }
    return die, figures["core_um"], macro_lines, pin_lines, figures


# ------------------------------------------------------------------------------
# Top
# ------------------------------------------------------------------------------
def floorplan_top():
    partitions = {}
    srams = []
    for inst in macros:
        name = inst.getMaster().getName()
        if name == TOP_PARTITION:
            match = re.fullmatch(r"u_port(\d)", inst.getName())
            if not match:
                fail(f"no port number in {inst.getName()}")
            partitions[int(match.group(1))] = inst
        elif name == TOP_SRAM:
            srams.append(inst)
        else:
            fail(f"unexpected macro {inst.getName()} ({name})")
    if sorted(partitions) != [0, 1, 2, 3] or len(srams) != 1:
        fail(f"expected partitions 0 to 3 and one event SRAM, found {sorted(partitions)} and {len(srams)}")

    partition = find_master(TOP_PARTITION)
    part_width = microns(partition.getWidth())
    part_height = microns(partition.getHeight())
    sram = find_master(TOP_SRAM)
    sram_width = microns(sram.getWidth())

    # Die from the partitions: their row with side clearance across, and the
    # north gap, the partitions and the strip upright. It must stay a 2:1
    # rectangle within the die area limit.
    gap = snap_down(TOP_PARTITION_GAP, site_width)
    top_die = (math.ceil(4 * part_width + 3 * gap + 2 * TOP_SIDE_CLEARANCE),
               math.ceil(TOP_NORTH_GAP + part_height + TOP_STRIP_HEIGHT + TOP_MARGIN))
    aspect = top_die[0] / top_die[1]
    if not TOP_ASPECT[0] <= aspect <= TOP_ASPECT[1]:
        fail(f"die {top_die[0]} x {top_die[1]} um has an aspect ratio of {aspect:.2f}")
    if top_die[0] * top_die[1] > TOP_DIE_AREA:
        fail(f"die {top_die[0]} x {top_die[1]} um exceeds {TOP_DIE_AREA:.3g} um2")

    # Core on the site and row grid. The north margin is kept small, so that a
    # band of rows above the partitions holds the north pins' port buffers.
    die = (0.0, 0.0) + top_die
    core_x0 = snap_up(TOP_MARGIN, site_width)
    core_y0 = snap_up(TOP_MARGIN, row_height)
    core_x1 = core_x0 + snap_down(top_die[0] - TOP_MARGIN - core_x0, site_width)
    core_y1 = core_y0 + snap_down(top_die[1] - TOP_MARGIN_NORTH - core_y0, row_height)
    core = (core_x0, core_y0, core_x1, core_y1)
    row_width = 4 * part_width + 3 * TOP_PARTITION_GAP
    if row_width > core[2] - core[0]:
        fail(f"four partitions need {row_width:.1f} um, the core has {core[2] - core[0]:.1f}")

    strip_height = top_die[1] - TOP_NORTH_GAP - part_height - core_y0
    if strip_height < 300.0:
        fail(f"a {part_height:.1f} um partition leaves a {strip_height:.1f} um strip on a "
             f"{top_die[1]:.0f} um die, below the 300 um that the strip's logic needs")

    # Partitions along the north edge in port order, the row centred. The gap
    # is rounded down to the site grid, so that every partition's pins stay
    # on the routing tracks and no channel exceeds 30 um.
    part_y = top_die[1] - TOP_NORTH_GAP - part_height
    part_x0 = snap_down((top_die[0] - 4 * part_width - 3 * gap) / 2, site_width)
    placement = {}
    for port in range(4):
        x = part_x0 + port * (part_width + gap)
        placement[partitions[port].getName()] = (x, part_y, "R0")
    strip_top = part_y
    band_bottom = part_y + part_height

    # One TopMetal2 VDD and VSS pair runs along the north band, so that its
    # rows reach the grid. The pair repeats at the strap pitch from there.
    pair_bottom = band_bottom + (core_y1 - band_bottom - 2 * TOP_STRAP_WIDTH - TOP_STRAP_SPACING) / 2
    strap_offset = (pair_bottom + TOP_STRAP_WIDTH / 2 - core_y0) % TOP_STRAP_PITCH

    # Event SRAM at the south edge below partitions 1 and 2, pins facing north
    gap_centre = (placement["u_port1"][0] + part_width + placement["u_port2"][0]) / 2
    sram_x = snap_down(gap_centre - sram_width / 2, site_width)
    placement[srams[0].getName()] = (sram_x, core[1], "MX")

    macro_lines = []
    for name, (x, y, orient) in placement.items():
        macro_lines.append(f"place_block {tcl_word(name)} {x:.3f} {y:.3f} {orient}")

    # North pins stand straight above the partition pin that they feed
    terms = signal_terms()
    remaining = list(terms)
    pin_lines = []
    north = []
    for port in range(4):
        origin_x = placement[f"u_port{port}"][0]
        inner_names = {}
        for name in take(remaining, rf"p{port}_(rx_data\[\d+\]|rx_sof|rx_par|tx_data\[\d+\]|tx_par|tx_fsync)"):
            inner_names[name] = name[len(f"p{port}_"):]
        for name in take(remaining, rf"(rx|tx)_clk_{port}"):
            inner_names[name] = name[:6]
        located = []
        for name, inner in inner_names.items():
            mterm = partition.findMTerm(inner)
            if mterm is None:
                fail(f"partition has no pin {inner} for {name}")
            box = mterm.getBBox()
            layer = None
            for mpin in mterm.getMPins():
                for geometry in mpin.getGeometry():
                    layer = geometry.getTechLayer().getName()
            located.append((origin_x + microns((box.xMin() + box.xMax()) / 2), name, layer))
        for x, name, layer in sorted(located):
            pin_lines.append(pin_line(name, layer, x, top_die[1] - PIN_DEPTH / 2, layer_width(layer), PIN_DEPTH))
            north.append(name)

    # West and east pins lie along the strip: through bus in its south half,
    # clock, reset and register port in its north half.
    pitch = track_pitch("Metal3")
    low = snap_up(core[1] + PIN_EDGE_KEEPOUT, pitch)
    high = snap_down(strip_top - PIN_EDGE_KEEPOUT, pitch)
    west = (take(remaining, r"through_in\[\d+\]") + take(remaining, r"scan_in_\w+\[\d+\]")
            + take(remaining, r"test_mode") + take(remaining, r"scan_en")
            + take(remaining, r"reg_req") + take(remaining, r"reg_we") + take(remaining, r"reg_addr\[\d+\]")
            + take(remaining, r"reg_wdata\[\d+\]") + take(remaining, r"reg_ack") + take(remaining, r"reg_rdata\[\d+\]")
            + take(remaining, r"rst_n") + take(remaining, r"core_clk"))
    east = take(remaining, r"through_out\[\d+\]") + take(remaining, r"scan_out_\w+\[\d+\]")
    if remaining:
        fail(f"no side for pins {remaining}")
    pin_lines += horizontal_pins(west, low, high, PIN_DEPTH / 2, pitch)
    pin_lines += horizontal_pins(east, low, high, top_die[0] - PIN_DEPTH / 2, pitch)

    figures = {
        "level": "vcat_top",
        "die_um": die,
        "core_um": core,
        "strip_um": (core[0], core[1], core[2], strip_top),
        "north_band_um": (core[0], band_bottom, core[2], core[3]),
        "strap_offset_um": round(strap_offset, 3),
        "north_pins": north,
        "west_pins": west,
        "east_pins": east,
        "macros": placement,
    }
    return die, core, macro_lines, pin_lines, figures


# ------------------------------------------------------------------------------
# Output
# ------------------------------------------------------------------------------
if level == "vcat_port":
    die, core, macro_lines, pin_lines, figures = floorplan_port()
else:
    die, core, macro_lines, pin_lines, figures = floorplan_top()

os.makedirs(output_dir, exist_ok=True)
generator = "Generated by flow/scripts/floorplan.py"

with open(os.path.join(output_dir, "floorplan.mk"), "w") as out:
    out.write(f"# {generator}\n")
    out.write("export DIE_AREA  = {:.3f} {:.3f} {:.3f} {:.3f}\n".format(*die))
    out.write("export CORE_AREA = {:.3f} {:.3f} {:.3f} {:.3f}\n".format(*core))
    if "strip_um" in figures:
        out.write("export VCAT_ROW_CEILING = {:.3f}\n".format(figures["strip_um"][3]))
        out.write("export VCAT_ROW_BAND    = {:.3f}\n".format(figures["north_band_um"][1]))
        out.write("export VCAT_STRAP_OFFSET = {:.3f}\n".format(figures["strap_offset_um"]))

with open(os.path.join(output_dir, "macros.tcl"), "w") as out:
    out.write(f"# {generator}\n\n")
    out.write("proc place_block {name x y orient} {\n"
              "  set inst [[ord::get_db_block] findInst $name]\n"
              "  if {$inst == \"NULL\"} { utl::error FLW 901 \"no macro $name\" }\n"
              "  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]\n"
              "  $inst setOrient $orient\n"
              "  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]\n"
              "  $inst setPlacementStatus FIRM\n"
              "}\n\n")
    out.write("\n".join(macro_lines) + "\n")

with open(os.path.join(output_dir, "pins.tcl"), "w") as out:
    out.write(f"# {generator}\n\n")
    out.write("\n".join(pin_lines) + "\n")

with open(os.path.join(output_dir, "floorplan.json"), "w") as out:
    json.dump(figures, out, indent=2)

print(f"floorplan.py: {level} die {die[2]:.1f} x {die[3]:.1f} um, core {core[2] - core[0]:.1f} x {core[3] - core[1]:.1f} um")
