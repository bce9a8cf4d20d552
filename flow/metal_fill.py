"""Metal1 to Metal5 fill of a routed level at the kit's fill rules."""

import multiprocessing

import klayout.db as db

from settings import numbers

FILLER = 22
NOFILL = 23
TEXT = 25
# the metal stack from the bottom: a guarded wire on TopMetal1 keeps fill off
# the Metal5 under it
STACK = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]


def guard_shapes(def_path, lefs, layer_map, nets_path, dbu):
    """Wires of the nets listed in nets_path, from the routed DEF: {layer number: Region}."""
    names = set()
    with open(nets_path) as listing:
        for line in listing:
            if line.strip() and not line.startswith("#"):
                names.add(line.split()[0])
    if not names:
        raise ValueError("%s lists no nets" % nets_path)
    config = db.LEFDEFReaderConfiguration()
    config.map_file = layer_map
    config.lef_files = lefs
    config.read_lef_with_def = False
    config.paths_relative_to_cwd = True
    config.macro_resolution_mode = 1
    config.net_property_name = "NET"
    config.produce_cell_outlines = False
    config.produce_placement_blockages = False
    config.produce_regions = False
    config.dbu = dbu
    options = db.LoadLayoutOptions()
    options.lefdef_config = config
    layout = db.Layout()
    layout.dbu = dbu
    layout.read(def_path, options)
    top = layout.top_cell()
    found = {}
    seen = set()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        region = db.Region()
        for shape in top.shapes(index).each():
            name = shape.property("NET")
            if name is not None and str(name) in names:
                region.insert(shape.polygon)
                seen.add(str(name))
        if not region.is_empty():
            found.setdefault(info.layer, db.Region()).insert(region)
    return found, len(names), len(seen)


class FillRules:
    """The fill rules and the fill plan of one level, from its settings."""

    def __init__(self, settings):
        self.layers = settings["FILL_METAL_LAYERS"].split()
        self.grid = float(settings["FILL_METAL_GRID"])
        self.to_metal = float(settings["FILL_METAL_TO_METAL"])
        self.to_trans = float(settings["FILL_METAL_TO_TRANS"])
        self.min_width, self.max_width = numbers(settings["FILL_METAL_WIDTH"])
        self.min_space = float(settings["FILL_METAL_MIN_SPACE"])
        self.space = {}
        for item in settings["FILL_METAL_SPACE"].split():
            name, value = item.split(":")
            self.space[name] = float(value)
        self.sizes = sorted(float(value) for value in settings["FILL_METAL_SIZES"].split())
        self.guard_space = float(settings["FILL_GUARD_SPACE"])
        self.guard_neighbour = float(settings["FILL_GUARD_NEIGHBOUR"])
        self.check()

    def check(self):
        problems = []
        for name in self.layers:
            if name not in self.space:
                problems.append("no FILL_METAL_SPACE for %s" % name)
            elif self.space[name] < self.min_space:
                problems.append("fill space %.3f um on %s is under the rule's %.3f um"
                                % (self.space[name], name, self.min_space))
        for value in (self.to_metal, self.to_trans) + tuple(self.space.values()):
            if abs(value / self.grid - round(value / self.grid)) > 1e-6:
                problems.append("%g um is off the %g um grid" % (value, self.grid))
        for value in self.sizes:
            if value < self.min_width or value > self.max_width:
                problems.append("fill size %g um outside the width rules %g to %g um"
                                % (value, self.min_width, self.max_width))
            if abs(value / self.grid - round(value / self.grid)) > 1e-6:
                problems.append("fill size %g um is off the %g um grid" % (value, self.grid))
        if not self.sizes:
            problems.append("no fill sizes")
        if problems:
            raise ValueError("; ".join(problems))


def layer_shapes(layout, cell, number, skip=(FILLER, NOFILL, TEXT)):
    """Every polygon of one layer number under a cell, whatever its datatype."""
    region = db.Region()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer == number and info.datatype not in skip:
            region.insert(cell.begin_shapes_rec(index))
    return region


def fill_layer(free, sizes, space, number, rule_space):
    """Rectangles fitted into a free region, all in grid units; returns boxes."""
    work = db.Layout()
    top = work.create_cell("fill")
    layer = work.layer(number, FILLER)
    shapes = sorted({(width, height) for width in sizes for height in sizes},
                    key=lambda size: (-size[0] * size[1], -max(size), -size[0]))
    remaining = free
    for width, height in shapes:
        if remaining.is_empty():
            break
        cell = work.create_cell("%dx%d" % (width, height))
        box = db.Box(0, 0, width, height)
        cell.shapes(layer).insert(box)
        # parts of polygons that took fill, less the fill and its space; and
        # the polygons that took none
        partly, untouched = db.Region(), db.Region()
        top.fill_region(remaining, cell.cell_index(), box, db.Vector(width + space, 0),
                        db.Vector(0, height + space), None, partly, db.Vector(space, space), untouched)
        # merged, so that pieces that touch are filled as one polygon, on one origin
        remaining = (partly + untouched).merged()
    tiles = db.Region()
    tiles.merged_semantics = False
    for instance in top.each_inst():
        box = instance.cell.bbox()
        for trans in instance.cell_inst.each_trans():
            tiles.insert(box.transformed(trans))
    # With a local origin, KLayout's fill can set two rectangles of one size
    # closer than the space asked for (54 pairs under the rule's 0.42 um in
    # 30,820 on one partition's Metal2). Both rectangles of each pair that is
    # closer than the rule's space are left out.
    close = tiles.space_check(rule_space).polygons(1)
    kept = tiles.not_interacting(close)
    kept.merged_semantics = False
    return [polygon.bbox() for polygon in kept.each()], tiles.count() - kept.count()


def metal_fill(layout, top, scratch, scratch_top, keep_out, layers, die, rules, log, guard=None):
    """Fill Metal1 to Metal5 of a level.

    layout/top: the level's layout; scratch/scratch_top: its top-cell shapes and
    standard cells, without SRAMs and partitions; keep_out: a region per layer
    name in the level's units; layers: layer numbers by name; die: the die box.
    guard: {layer number: Region} of the wires that the fill keeps further
    from: FILL_GUARD_SPACE on their own layer, FILL_GUARD_NEIGHBOUR beyond
    their edges on the layers above and below (TopMetal1 counts as the layer
    above Metal5).
    Returns {layer name: [(left, bottom, right, top) of each fill rectangle in the level's units]}.
    """
    # Fill is fitted on the manufacturing grid, so that every fill edge lies on it
    grid = rules.grid
    scale = layout.dbu / grid
    if abs(scale * round(1 / scale) - 1) > 1e-9:
        raise ValueError("the grid %.4f um is no multiple of the database unit %.4f um" % (grid, layout.dbu))
    factor = int(round(1 / scale))
    to_grid = db.ICplxTrans(scale)
    trans_layer = layer_shapes(scratch, scratch_top, layers["TRANS"]) if "TRANS" in layers else db.Region()
    jobs = []
    for name in rules.layers:
        number = layers[name]
        obstacles = layer_shapes(scratch, scratch_top, number)
        # SRAMs and partitions that have shapes on a layer not kept out
        for instance in top.each_inst():
            child = instance.cell
            if scratch.cell(child.name) is not None:
                continue
            if (db.Region(instance.bbox()) - keep_out.get(name, db.Region())).is_empty():
                continue
            own = layer_shapes(layout, child, number)
            if not own.is_empty():
                obstacles.insert(own.transformed(instance.cplx_trans))
        grow = int(round(rules.to_metal / layout.dbu))
        blocked = obstacles.sized(grow, grow, 3)
        if not trans_layer.is_empty():
            grow = int(round(rules.to_trans / layout.dbu))
            blocked.insert(trans_layer.sized(grow, grow, 3))
        blocked.insert(keep_out.get(name, db.Region()))
        if guard:
            own = int(round(rules.guard_space / layout.dbu))
            near = int(round(rules.guard_neighbour / layout.dbu))
            position = STACK.index(name)
            for other in STACK[max(position - 1, 0):position + 2]:
                wires = guard.get(layers[other])
                if wires is not None:
                    grow = own if other == name else near
                    blocked.insert(wires.sized(grow, grow, 3))
        free = (db.Region(die) - blocked).transformed(to_grid)
        # rounding to the grid may move an edge by half a unit outward: take one unit back
        free = free.sized(-1)
        sizes = [int(round(value / grid)) for value in rules.sizes]
        jobs.append((free, sizes, int(round(rules.space[name] / grid)), number, int(round(rules.min_space / grid))))
    # Regions do not pickle: the workers take them from this module, by fork
    global _JOBS
    _JOBS = jobs
    with multiprocessing.get_context("fork").Pool(len(jobs)) as pool:
        filled = pool.map(_fill_job, range(len(jobs)))
    result = {}
    for name, (free, _, _, _, _), (boxes, dropped) in zip(rules.layers, jobs, filled):
        result[name] = [(left * factor, bottom * factor, right * factor, top_ * factor)
                        for left, bottom, right, top_ in boxes]
        area = sum((right - left) * (top_ - bottom) for left, bottom, right, top_ in boxes)
        log("metal fill: %s %d rectangles (%d closer than the rule's space left out), free area %.0f um2, fill %.0f um2"
            % (name, len(boxes), dropped, free.area() * grid * grid, area * grid * grid))
    return result


_JOBS = []


def _fill_job(index):
    free, sizes, space, number, rule_space = _JOBS[index]
    boxes, dropped = fill_layer(free, sizes, space, number, rule_space)
    return [(box.left, box.bottom, box.right, box.top) for box in boxes], dropped
