# klayout -zz -r scripts/mask_compare.py -rd reference=GDS -rd revised=GDS -rd report=TXT
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree
from collections import Counter

import pya

THREADS = 4
TILE_UM = 50.0
INSTANCES_LISTED = 12
REGIONAL_LIMIT = 20000


class InputError(Exception):
    pass


def read_layer_names(platform):
    names = {}
    stems = {}
    try:
        properties = ElementTree.parse(os.path.join(platform, "KLayout", "asap7.lyp"))
        technology = ElementTree.parse(os.path.join(platform, "KLayout", "asap7.lyt"))
    except (OSError, ElementTree.ParseError) as error:
        raise InputError(f"layer map of the kit unreadable: {error}")

    # display names first, then the LEF/DEF reader's map of the technology
    for entry in properties.iter("properties"):
        source = re.fullmatch(r"(\d+)/(\d+)(@\d+)?", (entry.findtext("source") or "").strip())
        name = re.sub(r"^\d+\s*/\s*\d+\s*", "", (entry.findtext("name") or "").strip())
        if source and name:
            key = (int(source.group(1)), int(source.group(2)))
            names.setdefault(key, name)
            stems.setdefault(key[0], name.split()[0])
    layer_map = technology.findtext("reader-options/lefdef/layer-map") or ""
    for name, layer, datatype in re.findall(r"'([^':]+?)\s*:\s*(\d+)/(\d+)'", layer_map):
        key = (int(layer), int(datatype))
        names.setdefault(key, name)
        stems.setdefault(key[0], re.split(r"[.\s]", name)[0])

    if not names:
        raise InputError(f"no layer names in the layer map of {platform}")
    return names, stems


def layer_name(key, names, stems):
    if key in names:
        return f"{names[key]} {key[0]}/{key[1]}"
    if key[0] in stems:
        return f"{stems[key[0]]} datatype {key[1]} {key[0]}/{key[1]}"
    return None


def from_v1_up(stem):
    match = re.fullmatch(r"([MV])(\d+)", stem)
    if match is None:
        return False
    return int(match.group(2)) >= (2 if match.group(1) == "M" else 1)


def counted(number, noun):
    if number == 1:
        return f"{number} {noun}"
    return f"{number} {noun}es" if noun.endswith("s") else f"{number} {noun}s"


def read_layout(role, path):
    if not os.path.isfile(path):
        raise InputError(f"{role} {path}: missing")
    layout = pya.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise InputError(f"{role} {path}: unreadable: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        raise InputError(f"{role} {path}: {len(tops)} top cells, one expected")
    return layout, tops[0]


def used_layers(layout, top):
    used = {}
    for index in layout.layer_indexes():
        if not top.begin_shapes_rec(index).at_end():
            info = layout.get_info(index)
            used[(info.layer, info.datatype)] = index
    return used


class Differences:
    def __init__(self, top_name):
        self.top_name = top_name
        self.cell = None
        self.layer = None
        self.top_boxes = {}
        self.top_shapes = Counter()
        self.instances = {"reference": [], "revised": []}
        self.cells = {}
        self.cells_only = {"reference": [], "revised": []}

    def begin_cell(self, cell_a, cell_b):
        self.cell = (cell_a or cell_b).name

    def begin_layer(self, info, index_a, index_b):
        self.layer = (info.layer, info.datatype)

    def shape(self, shape):
        if self.cell == self.top_name:
            self.top_boxes.setdefault(self.layer, []).append(shape.bbox())
            self.top_shapes[self.layer] += 1
        else:
            self.cells.setdefault(self.cell, set()).add(self.layer)

    def instance(self, side, instance):
        if self.cell == self.top_name:
            self.instances[side].append(instance.dup())
        else:
            self.cells.setdefault(self.cell, set()).add("instances")

    def connect(self, diff):
        diff.on_begin_cell = self.begin_cell
        diff.on_begin_layer = self.begin_layer
        diff.on_cell_in_a_only = lambda cell: self.cells_only["reference"].append(cell.name)
        diff.on_cell_in_b_only = lambda cell: self.cells_only["revised"].append(cell.name)
        diff.on_instance_in_a_only = lambda instance, properties: self.instance("reference", instance)
        diff.on_instance_in_b_only = lambda instance, properties: self.instance("revised", instance)
        for kind in ("box", "polygon", "path", "text", "edge", "edge_pair"):
            for side in ("a", "b"):
                setattr(diff, f"on_{kind}_in_{side}_only", lambda shape, properties: self.shape(shape))


def cell_boxes(layout, cell_index):
    # texts count as points here, because a text-only layer has an empty
    # bounding box in the layout's own figures
    boxes = {}
    cell = layout.cell(cell_index)
    for index in layout.layer_indexes():
        box = pya.Box()
        shapes = cell.begin_shapes_rec(index)
        while not shapes.at_end():
            box += shapes.shape().bbox().transformed(shapes.trans())
            shapes.next()
        if not box.empty():
            info = layout.get_info(index)
            boxes[(info.layer, info.datatype)] = box
    return boxes


def flat_texts(layout, top, index, region=None):
    if index is None:
        return Counter()
    if region is None:
        texts = pya.Texts(top.begin_shapes_rec(index))
    else:
        texts = pya.Texts(pya.RecursiveShapeIterator(layout, top, index, region, False)).interacting(region)
    return Counter(str(text) for text in texts.each())


def regional_xor(sides, key, region):
    polygons = []
    texts = []
    for layout, top, layers in sides:
        index = layers.get(key)
        if index is None:
            polygons.append(pya.Region())
        else:
            polygons.append(pya.Region(pya.RecursiveShapeIterator(layout, top, index, region, False)) & region)
        texts.append(flat_texts(layout, top, index, region))
    return (polygons[0] ^ polygons[1]).merged(), texts


def whole_xor(sides, key, threads):
    processor = pya.TilingProcessor()
    processor.threads = threads
    processor.tile_size(TILE_UM, TILE_UM)
    texts = []
    for role, (layout, top, layers) in zip(("reference", "revised"), sides):
        index = layers.get(key)
        if index is None:
            processor.input(role, pya.Region())
        else:
            processor.input(role, layout, top.cell_index(), index)
        texts.append(flat_texts(layout, top, index))
    processor.dbu = sides[0][0].dbu
    result = pya.Region()
    processor.output("result", result)
    processor.queue("_output(result, reference ^ revised)")
    processor.execute("mask comparison")
    return result.merged(), texts


def instance_text(layout, top, instance):
    name = None
    if instance.bbox(layout).empty():
        placements = (parent.child_inst() for parent in layout.cell(instance.cell_index).each_parent_inst())
    else:
        placements = top.each_overlapping_inst(instance.bbox(layout))
    for placed in placements:
        if placed.cell_inst == instance:
            name = placed.property(1)
            break
    trans = instance.cplx_trans
    dbu = layout.dbu
    place = f"{trans.disp.x * dbu:.3f} {trans.disp.y * dbu:.3f} {trans.to_s().split()[0]}"
    return name, layout.cell(instance.cell_index).name, place


def instance_lines(differences, sides):
    found = {}
    for role, (layout, top, layers) in zip(("reference", "revised"), sides):
        for instance in differences.instances[role]:
            name, cell, place = instance_text(layout, top, instance)
            found.setdefault((name or f"{cell} at {place}", cell), {})[role] = place
    lines = []
    for (name, cell), places in sorted(found.items()):
        if len(places) == 2:
            lines.append(f"instance {name} ({cell}) at {places['reference']} in the reference, {places['revised']} in the revised")
        elif "reference" in places:
            lines.append(f"instance {name} ({cell}) only in the reference")
        else:
            lines.append(f"instance {name} ({cell}) only in the revised")
    if len(lines) > INSTANCES_LISTED:
        lines = lines[:INSTANCES_LISTED] + [f"and {len(lines) - INSTANCES_LISTED} more instances"]
    return lines


def compare(reference_path, revised_path, threads, out):
    names, stems = read_layer_names(os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7"))
    reference, reference_top = read_layout("reference", reference_path)
    revised, revised_top = read_layout("revised", revised_path)
    if reference_top.name != revised_top.name:
        raise InputError(f"top cells differ: {reference_top.name} in the reference, {revised_top.name} in the revised")
    if reference.dbu != revised.dbu:
        raise InputError(f"database units differ: {reference.dbu} um in the reference, {revised.dbu} um in the revised")
    sides = [(reference, reference_top, used_layers(reference, reference_top)),
             (revised, revised_top, used_layers(revised, revised_top))]
    misses = 0

    # every layer must be named to be placed below or above V1
    all_layers = sorted(set(sides[0][2]) | set(sides[1][2]))
    for key in all_layers:
        if layer_name(key, names, stems) is None:
            out(f"MISS layer {key[0]}/{key[1]} is not in the kit's layer map")
            misses += 1

    # hierarchical comparison: cells, instance lists and the top's own shapes
    differences = Differences(reference_top.name)
    diff = pya.LayoutDiff()
    differences.connect(diff)
    flags = pya.LayoutDiff.Verbose | pya.LayoutDiff.NoProperties | pya.LayoutDiff.NoLayerNames | pya.LayoutDiff.DontSummarizeMissingLayers
    diff.compare(reference, revised, flags)

    for role in ("reference", "revised"):
        for name in sorted(differences.cells_only[role]):
            out(f"cell {name} only in the {role}")
    out(f"differences: {counted(len(differences.instances['reference']), 'top instance')} only in the reference, "
        f"{len(differences.instances['revised'])} only in the revised, "
        f"{counted(sum(differences.top_shapes.values()), 'top shape')} and {counted(len(differences.cells), 'cell definition')}")
    for line in instance_lines(differences, sides):
        out(line)

    # a changed cell definition is compared over the whole layer, the rest
    # only where the differing instances and shapes lie
    whole_layers = set()
    for name, layers in differences.cells.items():
        if "instances" in layers:
            for layout in (reference, revised):
                cell = layout.cell(name)
                if cell is not None:
                    layers |= set(cell_boxes(layout, cell.cell_index()))
        whole_layers |= layers - {"instances"}

    boxes = {key: list(found) for key, found in differences.top_boxes.items()}
    instance_count = sum(len(found) for found in differences.instances.values())
    black_boxes = Counter()
    for role, (layout, top, layers) in zip(("reference", "revised"), sides):
        cell_cache = {}
        for instance in differences.instances[role]:
            if instance.cell_index not in cell_cache:
                cell_cache[instance.cell_index] = cell_boxes(layout, instance.cell_index)
            if not cell_cache[instance.cell_index]:
                black_boxes[layout.cell(instance.cell_index).name] += 1
            for key, box in cell_cache[instance.cell_index].items():
                if instance_count > REGIONAL_LIMIT:
                    whole_layers.add(key)
                    continue
                for trans in instance.each_cplx_trans():
                    boxes.setdefault(key, []).append(box.transformed(trans))
    for key, found in boxes.items():
        if len(found) > REGIONAL_LIMIT:
            whole_layers.add(key)

    # a cell without layout, such as a register-file black box, shows no
    # geometry when it is moved
    for name, count in sorted(black_boxes.items()):
        out(f"MISS {counted(count, 'placement')} of {name} differ, a cell without layout")
        misses += 1

    differing = []
    for key in sorted(set(boxes) | whole_layers):
        if key in whole_layers:
            xor, texts = whole_xor(sides, key, threads)
        else:
            region = pya.Region()
            for box in boxes[key]:
                region.insert(box.enlarged(1, 1))
            xor, texts = regional_xor(sides, key, region.merged())
        text_count = sum(((texts[0] - texts[1]) + (texts[1] - texts[0])).values())
        name = layer_name(key, names, stems) or f"{key[0]}/{key[1]}"
        if xor.is_empty() and text_count == 0:
            out(f"same geometry {name}: shapes differ in form only")
            continue
        area = xor.area() * reference.dbu * reference.dbu
        figures = f"{counted(xor.count(), 'polygon')} of {area:.6f} um2 and {counted(text_count, 'text')} differ"
        if key[0] not in stems:
            out(f"MISS layer {name}: {figures} on a layer without a name")
            misses += 1
        elif from_v1_up(stems[key[0]]):
            out(f"layer {name}: {figures} (V1 and above)")
        else:
            out(f"MISS layer {name}: {figures} below V1")
            misses += 1
        differing.append(key)

    return misses, differing


def main():
    start = time.time()
    lines = []

    def out(line):
        print(line, flush=True)
        lines.append(line)

    reference_path = globals().get("reference", "")
    revised_path = globals().get("revised", "")
    report_path = globals().get("report", "")
    threads = int(globals().get("threads", THREADS))
    out(f"reference {reference_path}")
    out(f"revised {revised_path}")
    try:
        misses, differing = compare(reference_path, revised_path, threads, out)
        verdict = "FAIL" if misses else "PASS"
        out(f"check_masks: {verdict}, {counted(len(differing), 'layer')} differing, {counted(misses, 'miss')}, in {time.time() - start:.0f} s")
    except InputError as error:
        out(f"MISS {error}")
        out("check_masks: FAIL, the comparison could not run")
        misses = 1
    except Exception as error:
        out(f"MISS comparison stopped: {type(error).__name__}: {error}")
        out("check_masks: FAIL, the comparison could not run")
        misses = 1

    if report_path:
        with open(report_path, "w") as handle:
            handle.write("\n".join(lines) + "\n")

    # KLayout ends with status 0 on sys.exit with a message, so the status is
    # given as a number.
    sys.exit(1 if misses else 0)


main()
