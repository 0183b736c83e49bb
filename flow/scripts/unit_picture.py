#!/usr/bin/env python3
# Layout picture by unit

import argparse
import os
import re
import subprocess
import sys
import tempfile
import time

# Classes in legend order, with their colours
CLASSES = [
    ("u_tracker", "#4e79a7"),
    ("u_arbiter", "#f28e2b"),
    ("u_host_ingress", "#e15759"),
    ("u_chi_ingress", "#76b7b2"),
    ("u_line_buffer", "#59a14f"),
    ("u_datapath", "#edc948"),
    ("u_cfg", "#b07aa1"),
    ("reset synchronizers", "#ff5fa2"),
    ("opcode maps", "#9c755f"),
    ("clock tree", "#303030"),
    ("buffers", "#a0a0a0"),
    ("other", "#d8d8d8"),
]

NAMES = [name for name, _ in CLASSES]

UNIT_OF = {name: name for name, _ in CLASSES[:7]}
UNIT_OF.update({
    "u_core_reset": "reset synchronizers",
    "u_cfg_reset": "reset synchronizers",
    "u_map_to_host": "opcode maps",
    "u_map_to_fabric": "opcode maps",
})

CLOCK_NAME = re.compile(r"^(clkbuf_|clkload\d|cfg_clock_delay_|_\d+__part\d+$)")
BUFFER_NAME = re.compile(r"^(place|hold|rebuffer|wire|load_slew|clone|split|input|output|max_length|max_cap)\d+$")
UNNAMED = re.compile(r"^_\d+_(_\d+)?$")
PHYSICAL = ("CORE_WELLTAP", "CORE_SPACER", "CORE_ANTENNACELL")

# Nets with more sinks than this carry no unit in the first spread
SPREAD_FANOUT = 32


def fail(message):
    sys.exit(f"unit_picture: error: {message}")


def class_of(name, master):
    unit = UNIT_OF.get(name.split(".")[0])
    if unit:
        return unit
    if master.startswith("ICG") or CLOCK_NAME.match(name):
        return "clock tree"
    if BUFFER_NAME.match(name):
        return "buffers"
    if UNNAMED.match(name):
        return None
    return "other"


def dump(database, output):
    import odb

    # Read the database, or a DEF with the kit's LEF views
    db = odb.dbDatabase.create()
    if database.endswith(".def"):
        platform = os.environ.get("PLATFORM_DIR") or os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
        lefs = [f"{platform}/lef/asap7_tech_1x_201209.lef"]
        lefs += [f"{platform}/lef/asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("R", "L", "SL")]
        lefs += [f"{platform}/lef/fakeregfile_128x64.lef"]
        for path in lefs:
            odb.read_lef(db, path)
        odb.read_def(db.getTech(), database)
    else:
        odb.read_db(db, database)
    chip = db.getChip()
    if chip is None or chip.getBlock() is None:
        fail(f"{database} holds no design")
    block = chip.getBlock()

    # Sort the instances into macros, skipped cells and drawn cells
    macros, cells, classes, nodes = [], [], [], {}
    unplaced = physical = ties = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        box = inst.getBBox()
        corners = (box.xMin(), box.yMin(), box.xMax(), box.yMax())
        if master.isBlock():
            macros.append((inst.getName(), corners))
            continue
        if master.getType() in PHYSICAL or master.getType().startswith("ENDCAP"):
            physical += 1
            continue
        if not inst.isPlaced():
            unplaced += 1
            continue
        # Keep tie cells out of the netlist, since one constant net
        # reaches several units
        if master.getType().startswith("CORE_TIE"):
            ties += 1
            classes.append("other")
        else:
            nodes[inst.getId()] = len(cells)
            classes.append(class_of(inst.getName(), master.getName()))
        cells.append(corners)
    print(f"unit_picture: {len(cells)} placed cells, {len(macros)} macros, "
          f"{unplaced} unplaced cells and {physical} taps, fill and diodes left out")
    if not cells:
        fail(f"{database} has no placed standard cell")

    # Refuse a partly placed database too, since its picture would look
    # complete
    if unplaced:
        fail(f"{database} has {unplaced} standard cells that are not placed")

    # Collect each net's cells, leaving out clock nets and scan pins
    nets = []
    for net in block.getNets():
        if net.getSigType() in ("CLOCK", "POWER", "GROUND"):
            continue
        members = []
        for iterm in net.getITerms():
            mterm = iterm.getMTerm()
            if mterm.getSigType() == "CLOCK":
                members = None
                break
            if mterm.getName() in ("SI", "SE"):
                continue
            node = nodes.get(iterm.getInst().getId())
            if node is not None:
                members.append(node)
        if members and len(members) > 1:
            nets.append(members)
    nets_of = [[] for _ in cells]
    for number, members in enumerate(nets):
        for node in members:
            nets_of[node].append(number)

    # Spread each named cell's unit through the netlist, first over
    # local nets and then over every net. The flat netlist keeps the
    # hierarchical names of registers only, so a gate takes the unit of the
    # nearest register. Buffers and clock cells keep their own class but
    # pass the unit on.
    carried = [cls if cls not in (None, "buffers", "clock tree") else None for cls in classes]
    named = sum(cls is not None for cls in classes) - ties
    for limit in (SPREAD_FANOUT, len(cells)):
        expanded = [False] * len(nets)
        frontier = [node for node, unit in enumerate(carried) if unit is not None]
        while frontier:
            reached = []
            for node in frontier:
                for number in nets_of[node]:
                    members = nets[number]
                    if expanded[number] or len(members) > limit:
                        continue
                    expanded[number] = True
                    for other in members:
                        if carried[other] is None:
                            carried[other] = carried[node]
                            reached.append(other)
            frontier = reached
    unreached = 0
    for node, cls in enumerate(classes):
        if cls is None:
            classes[node] = carried[node] or "other"
            unreached += carried[node] is None
    print(f"unit_picture: {named} cells classed by name, {len(cells) - named - ties - unreached} "
          f"by their netlist neighbours, {ties} tie cells, {unreached} unreached")

    # Write the boxes
    die = block.getDieArea()
    with open(output, "w") as stream:
        stream.write(f"dbu {block.getDbUnitsPerMicron()}\n")
        stream.write(f"die {die.xMin()} {die.yMin()} {die.xMax()} {die.yMax()}\n")
        for name, corners in macros:
            stream.write(f"macro {name} {' '.join(map(str, corners))}\n")
        for cls, corners in zip(classes, cells):
            stream.write(f"cell {NAMES.index(cls)} {' '.join(map(str, corners))}\n")


def draw(boxes_path, png, width):
    import klayout.db as kdb
    import klayout.lay as lay

    # Read the boxes
    layout = kdb.Layout()
    top = layout.create_cell("unit_picture")
    layers = {name: layout.layer(number + 1, 0) for number, (name, _) in enumerate(CLASSES)}
    die_layer = layout.layer(100, 0)
    macro_layer = layout.layer(101, 0)
    counts = dict.fromkeys(layers, 0)
    macros = []
    with open(boxes_path) as stream:
        for line in stream:
            fields = line.split()
            if fields[0] == "dbu":
                layout.dbu = 1.0 / int(fields[1])
                continue
            box = kdb.Box(*map(int, fields[-4:]))
            if fields[0] == "die":
                die = box
                top.shapes(die_layer).insert(box)
            elif fields[0] == "macro":
                macros.append((fields[1], box))
                top.shapes(macro_layer).insert(box)
            else:
                name = NAMES[int(fields[1])]
                top.shapes(layers[name]).insert(box)
                counts[name] += 1

    # Label each macro with its instance name less the unit and wrapper.
    # A character of the stroke font is about 0.85 of its height wide.
    for name, box in macros:
        label = re.sub(r"\.u_(regfile\.u_)?macro$", "", name.replace("\\", ""))
        label = label.split(".")[-1].removeprefix("u_")
        long_side, short_side = max(box.width(), box.height()), min(box.width(), box.height())
        turn = kdb.Trans.R90 if box.height() > box.width() else kdb.Trans.R0
        text = kdb.Text(label, kdb.Trans(turn, box.center().x, box.center().y))
        text.size = int(min(short_side * 0.5, long_side * 0.9 / (0.85 * len(label))))
        text.halign = kdb.HAlign.HAlignCenter
        text.valign = kdb.VAlign.VAlignCenter
        top.shapes(macro_layer).insert(text)

    # Add the legend right of the die, one row for each class
    row = die.height() // 28
    swatch = row * 2 // 3
    left = die.right + row
    labels = [f"{name} ({counts[name]})" for name in NAMES]
    for number, label in enumerate(labels):
        bottom = die.top - (number + 1) * row
        top.shapes(layers[NAMES[number]]).insert(kdb.Box(left, bottom, left + swatch, bottom + swatch))
        text = kdb.Text(label, kdb.Trans(left + row, bottom + swatch // 2))
        text.size = swatch * 4 // 5
        text.valign = kdb.VAlign.VAlignCenter
        top.shapes(macro_layer).insert(text)
    right = left + row + int(0.85 * swatch * max(map(len, labels)))

    # Show one solid layer for each class, then the outlines on top
    view = lay.LayoutView()
    view.show_layout(layout, False)
    view.clear_layers()
    for config, value in (("background-color", "#ffffff"), ("grid-visible", "false"),
                          ("cell-box-visible", "false"), ("text-visible", "true"),
                          ("text-font", "2"), ("apply-text-trans", "true")):
        view.set_config(config, value)
    styles = [(f"{number + 1}/0", colour, 0) for number, (_, colour) in enumerate(CLASSES)]
    styles += [("100/0", "#000000", 1), ("101/0", "#000000", 1)]
    for source, colour, dither in styles:
        node = lay.LayerPropertiesNode()
        node.source = source
        node.fill_color = node.frame_color = int(colour[1:], 16)
        node.dither_pattern = dither
        node.width = 1
        view.insert_layer(view.end_layers(), node)
    view.max_hier()

    # Render the die with the legend beside it
    shown = die + kdb.Box(left, die.bottom, right, die.top)
    margin = row // 2
    shown = shown.enlarged(margin, margin)
    height = round(width * shown.height() / shown.width())
    view.zoom_box(shown.to_dtype(layout.dbu))
    view.save_image(png, width, height)
    print(f"unit_picture: wrote {png} ({width} x {height} px)")
    print("unit_picture: legend: " + ", ".join(f"{name} {colour}" for name, colour in CLASSES)
          + "; other holds the top level's cells, tie cells and cells that no named cell reaches;"
          + " macros and the die outlined in black, well taps, fill and power grid not shown")


def main():
    if len(sys.argv) == 4 and sys.argv[1] == "--dump":
        dump(sys.argv[2], sys.argv[3])
        return

    parser = argparse.ArgumentParser(description="Draw a placed database with its standard cells coloured by unit.")
    parser.add_argument("database", help="OpenROAD database (.odb) or DEF")
    parser.add_argument("png")
    parser.add_argument("--width", type=int, default=800, help="picture width in pixels")
    parser.add_argument("--openroad", default=os.environ.get("OPENROAD", "openroad"))
    arguments = parser.parse_args()
    start = time.time()

    # Check the input before the tool sees it, since OpenROAD aborts on a
    # file that it cannot open
    if not os.path.isfile(arguments.database):
        fail(f"{arguments.database} is missing")
    if not os.access(arguments.database, os.R_OK):
        fail(f"{arguments.database} is not readable")
    if arguments.width < 100:
        fail(f"width {arguments.width} is too small")

    # Dump the cell boxes with OpenROAD, then draw them with KLayout
    print(f"unit_picture: reading {arguments.database}")
    with tempfile.TemporaryDirectory() as folder:
        boxes = os.path.join(folder, "boxes.txt")
        command = [arguments.openroad, "-python", "-no_splash", "-exit", os.path.abspath(__file__),
                   "--dump", arguments.database, boxes]
        try:
            result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        except OSError as error:
            fail(f"cannot run {arguments.openroad}: {error}")
        reasons = []
        for line in result.stdout.splitlines():
            if line.startswith("unit_picture:"):
                print(line)
            elif "ERROR" in line or "what():" in line:
                reasons.append(line.strip())
        if result.returncode != 0 or not os.path.isfile(boxes):
            if "unit_picture: error:" in result.stdout:
                sys.exit(1)
            fail(f"OpenROAD could not read {arguments.database} (exit {result.returncode}) {' '.join(reasons)}")
        os.makedirs(os.path.dirname(os.path.abspath(arguments.png)), exist_ok=True)
        draw(boxes, arguments.png, arguments.width)
    print(f"unit_picture: done in {time.time() - start:.0f} s")


if __name__ == "__main__":
    main()
