#!/usr/bin/env python3
"""Fill of a routed level: Activ, GatPoly, TopMetal1 and TopMetal2 by the kit's
own fill generator, Metal1 to Metal5 by metal_fill at the kit's fill rules."""

import argparse
import hashlib
import os
import subprocess
import sys

import klayout.db as db

from metal_fill import FILLER as METAL_FILLER, FillRules, guard_shapes, metal_fill
from settings import numbers, read_settings

# layers by (layer, datatype): drawn, pin, fill and no-fill marker
LAYERS = {
    "Activ": 1, "GatPoly": 5, "Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50,
    "Metal5": 67, "TopMetal1": 126, "TopMetal2": 134,
}
METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
DRAWN, PIN, FILLER, NOFILL = 0, 2, 22, 23
EDGE_SEAL = (39, 0)
TRANS = (26, 0)


def fail(message):
    print("fill: FAIL %s" % message)
    sys.exit(1)


def um(value, layout):
    return int(round(value / layout.dbu))


def strap_bands(top_settings, partition_height, layout):
    """Centres of the top's TopMetal2 straps in the partition's frame, the same in every placement."""
    layer, width, pitch, offset = top_settings["PDN_CORE_STRAPS"].split()[-1].split(":")
    if layer != "TopMetal2":
        fail("the top's last strap layer is %s, not TopMetal2" % layer)
    core_y = numbers(top_settings["CORE_AREA"])[1]
    origin_y = numbers(top_settings["PARTITION_ORIGIN"])[1]
    stack_pitch = float(top_settings["PARTITION_PITCH"])
    half = float(pitch) / 2
    phases = set()
    for index in range(len(top_settings["PARTITION_STACK"].split())):
        first = core_y + float(offset) - (origin_y + index * stack_pitch)
        phases.add(um(first % half, layout))
    if len(phases) != 1:
        fail("the top's TopMetal2 straps cross the partitions at %d different phases; "
             "the partition pitch must be a multiple of %.2f um" % (len(phases), half))
    phase = phases.pop() * layout.dbu
    centres = []
    y = phase - half
    while y < partition_height + half:
        centres.append(y)
        y += half
    return float(width), centres


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--input", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--top-settings", help="the top's settings, for a partition under its straps")
    parser.add_argument("--work", required=True)
    parser.add_argument("--filler", required=True, help="the kit's fill script")
    parser.add_argument("--guard-nets", required=True, help="nets that the metal fill keeps further from")
    parser.add_argument("--def", dest="def_path", required=True, help="the routed DEF, for the guarded nets' wires")
    parser.add_argument("--lefs", required=True, help="the LEF files of the DEF")
    parser.add_argument("--layer-map", required=True)
    args = parser.parse_args()

    settings = read_settings(args.settings)
    edge_margin = float(settings["FILL_EDGE_MARGIN"])
    pin_margin = float(settings["FILL_PIN_MARGIN"])
    macro_margin = float(settings["FILL_MACRO_MARGIN"])
    strap_space = float(settings["FILL_STRAP_SPACE"])
    sram_layers = settings["FILL_SRAM_LAYERS"].split()
    try:
        rules = FillRules(settings)
    except (KeyError, ValueError) as error:
        fail("metal fill settings: %s" % error)
    if METAL_FILLER != FILLER:
        fail("the metal fill datatype differs from the kit's")
    os.makedirs(args.work, exist_ok=True)

    layout = db.Layout()
    layout.read(args.input)
    top = layout.cell(args.top)
    if top is None:
        fail("no cell %s in %s" % (args.top, args.input))
    die = top.bbox()

    # Work copy: the top cell's own shapes and the standard cells, with the
    # SRAMs and partitions left out. Their outlines become keep-outs, so their
    # insides need not be read.
    scratch = db.Layout()
    scratch.dbu = layout.dbu
    scratch_top = scratch.create_cell(args.top)
    scratch_top.copy_shapes(top)
    keep_out = {name: db.Region() for name in LAYERS}
    outlines = db.Region()
    macros = 0
    for instance in top.each_inst():
        child = instance.cell
        box = instance.bbox()
        outlines.insert(box)
        if child.name.startswith("RM_IHPSG13_"):
            macros += 1
            for name in sram_layers:
                keep_out[name].insert(box.enlarged(um(macro_margin, layout), um(macro_margin, layout)))
            continue
        if child.name == settings.get("FILL_BLOCK_CELL", ""):
            macros += 1
            for name in LAYERS:
                keep_out[name].insert(box.enlarged(um(edge_margin, layout), um(edge_margin, layout)))
            continue
        target = scratch.cell(child.name)
        if target is None:
            target = scratch.create_cell(child.name)
            target.copy_tree(child)
        scratch_top.insert(db.CellInstArray(target.cell_index(), instance.cell_inst.trans))

    # Activ and GatPoly never over a cell
    keep_out["Activ"].insert(outlines)
    keep_out["GatPoly"].insert(outlines)

    # Signal pins: their own layer and the metals next to it. Supply pins are
    # straps on TopMetal, which the generator keeps its
    # spacing to anyway.
    pins = 0
    pin_layers = settings["FILL_PIN_LAYERS"].split()
    supply_layers = settings["FILL_SUPPLY_PIN_LAYERS"].split()
    for index, name in enumerate(METALS):
        pin_layer = layout.find_layer(LAYERS[name], PIN)
        if pin_layer is None or top.shapes(pin_layer).is_empty():
            continue
        if name not in pin_layers:
            if name in supply_layers:
                continue
            fail("pins on %s, which is neither a signal nor a supply pin layer" % name)
        shapes = db.Region(top.shapes(pin_layer))
        pins += shapes.count()
        grown = shapes.sized(um(pin_margin, layout))
        for neighbour in METALS[max(index - 1, 0):index + 2]:
            keep_out[neighbour].insert(grown)

    # a partition under the top's TopMetal2 straps
    bands = 0
    gaps = []
    if args.top_settings:
        width, centres = strap_bands(read_settings(args.top_settings), die.height() * layout.dbu, layout)
        reach = width / 2 + strap_space
        low = die.bottom * layout.dbu + edge_margin
        for centre in centres:
            keep_out["TopMetal2"].insert(db.Box(die.left, um(centre - reach, layout), die.right, um(centre + reach, layout)))
            bands += 1
            if centre - reach > low:
                gaps.append((low, centre - reach))
            low = max(low, centre + reach)
        if die.top * layout.dbu - edge_margin > low:
            gaps.append((low, die.top * layout.dbu - edge_margin))

    # The kit's generator fills inside a seal ring only, so a ring is drawn
    # around the die for it, and removed again with the markers.
    inner = die.enlarged(-um(edge_margin, layout), -um(edge_margin, layout))
    ring = db.Polygon(die.enlarged(um(10, layout), um(10, layout)))
    ring.insert_hole(inner)
    scratch_top.shapes(scratch.layer(*EDGE_SEAL)).insert(ring)
    for name, region in keep_out.items():
        region.merge()
        scratch_top.shapes(scratch.layer(LAYERS[name], NOFILL)).insert(region)

    scratch_input = os.path.join(args.work, "unfilled.gds")
    scratch.write(scratch_input)
    environment = dict(os.environ)
    environment["PDK"] = "ihp-sg13g2"
    environment["KLAYOUT_PATH"] = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.tech", "klayout")

    # The generator fills Activ, GatPoly and TopMetal only ("no_metal"):
    # Metal1 to Metal5 are filled after it, at the kit's fill rules.
    # The generator puts its tiles on one grid from the origin. A later pass
    # shifts the work copy by part of a step and fills only what the earlier
    # ones left, at the generator's own spacing to their tiles; "top" passes
    # fill TopMetal alone. Between the top's straps a partition's TopMetal2
    # rows fit once or twice by the grid's phase, so each gap there is filled
    # in the pass whose phase fits the most rows. A row takes its tile and the
    # spacing above it.
    passes = []
    for item in settings["FILL_PASSES"].split():
        shift_x, shift_y, layers = item.split(":")
        passes.append((float(shift_x), float(shift_y), layers))
    if passes[0][2] != "all" or any(layers not in ("all", "top") for _, _, layers in passes):
        fail("FILL_PASSES must start with an 'all' pass, and every pass is 'all' or 'top'")
    pass_space = {name: float(value) for name, value in (item.split(":") for item in settings["FILL_PASS_SPACE"].split())}
    row_pitch, row_height = numbers(settings["FILL_TOPMETAL_ROWS"])

    def rows_in(gap, shift_y):
        first = -(-(gap[0] + shift_y) // row_pitch)
        count = 0
        while first * row_pitch - shift_y + row_height <= gap[1] + 1e-6:
            count += 1
            first += 1
        return count

    gap_pass = [max(range(len(passes)), key=lambda index: (rows_in(gap, passes[index][1]), -index)) for gap in gaps]
    placed = []
    fill_so_far = {name: db.Region() for name in LAYERS}
    fill_patterns = {}
    for number, (shift_x, shift_y, layers) in enumerate(passes, 1):
        work = db.Layout()
        work.read(scratch_input)
        work_top = work.cell(args.top)
        for name in METALS:
            if fill_so_far[name].is_empty():
                continue
            space = pass_space["TopMetal" if name.startswith("TopMetal") else "Metal"]
            work_top.shapes(work.layer(LAYERS[name], FILLER)).insert(fill_so_far[name])
            work_top.shapes(work.layer(LAYERS[name], NOFILL)).insert(fill_so_far[name].sized(um(space, layout)))
        for gap, owner in zip(gaps, gap_pass):
            if owner != number - 1:
                work_top.shapes(work.layer(LAYERS["TopMetal2"], NOFILL)).insert(
                    db.Box(die.left, um(gap[0], layout), die.right, um(gap[1], layout)))
        shift = db.Trans(um(shift_x, layout), um(shift_y, layout))
        work_top.transform(shift)
        pass_input = os.path.join(args.work, "pass%d.gds" % number)
        pass_output = os.path.join(args.work, "pass%d_filled.gds" % number)
        work.write(pass_input)
        command = ["klayout", "-n", "sg13g2", "-zz", "-r", args.filler, "-rd", "output_file=" + pass_output]
        command += ["-rd", "no_metal"]
        if number > 1 or layers == "top":
            command += ["-rd", "no_activ"]
        command.append(pass_input)
        with open(os.path.join(args.work, "pass%d.log" % number), "w") as log:
            result = subprocess.run(command, env=environment, stdout=log, stderr=subprocess.STDOUT)
        if result.returncode != 0 or not os.path.isfile(pass_output):
            fail("the kit's fill script stopped in pass %d (exit %d), log %s/pass%d.log"
                 % (number, result.returncode, args.work, number))

        filled = db.Layout()
        filled.read(pass_output)
        filled_top = filled.cell(args.top)
        back = shift.inverted()
        new_tiles = 0
        for instance in filled_top.each_inst():
            child = instance.cell
            if not child.name.endswith("_FILL_CELL"):
                continue
            if child.name not in fill_patterns:
                shapes = []
                for layer_index in filled.layer_indexes():
                    if child.shapes(layer_index).is_empty():
                        continue
                    info = filled.get_info(layer_index)
                    if info.datatype != FILLER:
                        fail("fill cell %s holds layer %s" % (child.name, info))
                    shapes.append((info.layer, db.Region(child.shapes(layer_index))))
                fill_patterns[child.name] = shapes
            array = instance.cell_inst.dup()
            array.transform(back)
            placed.append((child.name, array))
            new_tiles += instance.size()
            for layer_number, region in fill_patterns[child.name]:
                name = [key for key, value in LAYERS.items() if value == layer_number][0]
                for trans in array.each_trans():
                    fill_so_far[name].insert(region.transformed(trans))
        for shape_layer in filled.layer_indexes():
            info = filled.get_info(shape_layer)
            if info.datatype == FILLER and info.layer in LAYERS.values() and not filled_top.shapes(shape_layer).is_empty() \
                    and number == 1:
                fail("fill shapes drawn flat in the top cell on %s" % info)
        print("fill: pass %d (%s) at (%.2f, %.2f) um placed %d tiles" % (number, layers, shift_x, shift_y, new_tiles))
        if new_tiles == 0 and number == 1:
            fail("the kit's fill script placed no fill")

    # Metal1 to Metal5, drawn flat in the level's top cell on the fill datatype
    try:
        guard, listed, seen = guard_shapes(args.def_path, args.lefs.split(), args.layer_map, args.guard_nets, layout.dbu)
        print("fill: %d of the %d guarded nets have wires in the DEF" % (seen, listed))
        metal = metal_fill(layout, top, scratch, scratch_top, {name: keep_out[name] for name in rules.layers},
                           dict(LAYERS, TRANS=TRANS[0]), inner, rules, print, guard)
    except ValueError as error:
        fail(str(error))

    # Fill cells come back under the level's name, so that the partition's
    # and the top's never merge, and sit in the level's own top cell.
    fill_cells = {}
    counts = {}
    for pattern, shapes in fill_patterns.items():
        cell = layout.create_cell("%s_%s" % (args.top, pattern))
        for layer_number, region in shapes:
            cell.shapes(layout.layer(layer_number, FILLER)).insert(region)
        fill_cells[pattern] = cell
    # every fill shape in database units, for the extraction estimate
    layer_names = {number: name for name, number in LAYERS.items()}
    with open(os.path.join(args.work, "shapes.txt"), "w") as listing:
        for pattern, array in placed:
            array.cell_index = fill_cells[pattern].cell_index()
            top.insert(array)
            counts[pattern] = counts.get(pattern, 0) + array.size()
            for layer_number, region in fill_patterns[pattern]:
                for trans in array.each_trans():
                    for polygon in region.transformed(trans).each():
                        box = polygon.bbox()
                        listing.write("%s %d %d %d %d\n" % (layer_names[layer_number], box.left, box.bottom, box.right, box.top))
        for name, boxes in metal.items():
            shapes = top.shapes(layout.layer(LAYERS[name], FILLER))
            counts["%s metal fill" % name] = len(boxes)
            for box in boxes:
                shapes.insert(db.Box(*box))
                listing.write("%s %d %d %d %d\n" % ((name,) + box))

    save = db.SaveLayoutOptions()
    save.format = "GDS2"
    save.gds2_write_timestamps = False
    layout.write(args.output, save)

    # report: fill per layer and each layer's share of the die
    area = die.width() * die.height()
    lines = ["fill of %s, %d macro outlines, %d pin shapes and %d strap bands kept out" % (args.top, macros, pins, bands)]
    for name, number in LAYERS.items():
        drawn = db.Region(top.begin_shapes_rec(layout.layer(number, DRAWN)))
        fill = db.Region(top.begin_shapes_rec(layout.layer(number, FILLER)))
        lines.append("%-10s drawn %5.1f%%  fill %5.1f%%  together %5.1f%%" % (
            name, 100.0 * drawn.merged().area() / area, 100.0 * fill.area() / area,
            100.0 * (drawn + fill).merged().area() / area))
    for name in sorted(counts):
        lines.append("%-22s %8d" % (name, counts[name]))
    with open(os.path.join(args.work, "report.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    sha = hashlib.sha256(open(args.output, "rb").read()).hexdigest()
    print("fill: PASS %s sha256 %s" % (args.output, sha[:16]))


if __name__ == "__main__":
    main()
