"""Checks that a metal-only ECO left the base layers of the merged GDS alone.

Every layer outside the metal list is compared flat between the start and
the final layout: polygons by XOR of the merged shapes, labels as sets of
string and position.
"""

import os
import sys
import time
from collections import Counter, defaultdict

import pya

REQUIRED = [
    (64, 20), (65, 20), (65, 44), (66, 20), (66, 44),
    (67, 20), (67, 44), (68, 20), (93, 44), (94, 20),
]
THREADS = 4
TILE = 250.0
SHOWN = 5

began = time.time()
lines = []


def say(text):
    print(text, flush=True)
    lines.append(text)


def finish(problems, count=0):
    say(f"time {time.time() - began:.1f} s")
    if problems:
        say("FAIL: " + "; ".join(problems))
    else:
        say(f"PASS: {count} base layers equal")
    target = globals().get("report")
    if target:
        try:
            with open(target, "w") as out:
                out.write("\n".join(lines) + "\n")
        except OSError as error:
            print(f"FAIL: cannot write the report: {error}")
            sys.exit(1)
    sys.exit(1 if problems else 0)


def name(key):
    return f"{key[0]}/{key[1]}"


def layer_patterns(text):
    patterns = []
    for item in text.split(","):
        item = item.strip()
        if not item:
            continue
        number, _, datatype = item.partition("/")
        if not number.isdigit() or not (datatype == "*" or datatype.isdigit()):
            raise ValueError(f"bad entry '{item}' in the metal layers")
        patterns.append((int(number), None if datatype == "*" else int(datatype)))
    return patterns


def is_metal(key, patterns):
    return any(key[0] == number and datatype in (None, key[1]) for number, datatype in patterns)


def array_key(instance):
    array = instance.cell_inst.dup()
    array.cell_index = 0
    return array


class Source:
    def __init__(self, label, path):
        self.label = label
        self.path = path
        if not path or not os.path.isfile(path):
            raise ValueError(f"cannot read the {label} layout {path or '(none given)'}")
        self.layout = pya.Layout()
        try:
            self.layout.read(path)
        except RuntimeError as error:
            raise ValueError(f"cannot read {path}: {error}")
        tops = self.layout.top_cells()
        if len(tops) != 1:
            raise ValueError(f"{path} has {len(tops)} top cells, not one")
        self.top = tops[0]
        self.cached = {}

    def count_layers(self):
        """Flat polygon and text counts per layer: local shapes times the placements of each cell."""
        layout = self.layout
        placements = {self.top.cell_index(): 1}
        for index in layout.each_cell_top_down():
            count = placements.get(index)
            if not count:
                continue
            for instance in layout.cell(index).each_inst():
                child = instance.cell_index
                placements[child] = placements.get(child, 0) + count * instance.size()

        self.layers = {}
        for layer in layout.layer_indexes():
            info = layout.get_info(layer)
            polygons = texts = 0
            for index, count in placements.items():
                shapes = layout.cell(index).shapes(layer)
                if shapes.is_empty():
                    continue
                local = sum(1 for _ in shapes.each(pya.Shapes.STexts))
                texts += count * local
                polygons += count * (shapes.size() - local)
            if polygons or texts:
                self.layers[(info.layer, info.datatype)] = (layer, polygons, texts)

    def polygons(self, key):
        return self.layers[key][1] if key in self.layers else 0

    def texts(self, key):
        return self.layers[key][2] if key in self.layers else 0

    def index(self, key):
        # a layer the file lacks is read as an empty one
        if key in self.layers:
            return self.layers[key][0]
        return self.layout.layer(*key)

    def local(self, cell, key):
        found = self.cached.get((cell.cell_index(), key))
        if found is None:
            polygons = set()
            texts = set()
            for shape in cell.shapes(self.index(key)).each():
                if shape.is_text():
                    texts.add((shape.text_string, shape.text.x, shape.text.y))
                else:
                    polygon = shape.polygon
                    polygons.add(polygon if polygon is not None else str(shape))
            found = (polygons, texts)
            self.cached[(cell.cell_index(), key)] = found
        return found

    def structure(self):
        self.children = {}
        for cell in self.layout.each_cell():
            self.children[cell.name] = Counter(
                (self.layout.cell_name(instance.cell_index), array_key(instance)) for instance in cell.each_inst()
            )

    def instances(self):
        return [
            (self.layout.cell_name(instance.cell_index), array_key(instance), instance)
            for instance in self.top.each_inst()
        ]


def match_instances(own, other):
    """Pairs equal placements of the two top cells; returns the unpaired ones and the paired ones by cell."""
    left = Counter((cell, array) for cell, array, _ in other)
    unpaired = []
    paired = defaultdict(list)
    for cell, array, instance in own:
        if left[(cell, array)] > 0:
            left[(cell, array)] -= 1
            paired[cell].append(instance)
        else:
            unpaired.append(instance)
    return unpaired, paired


def same_cells(start, final, key):
    """Cells below the top whose flat shapes on one layer are equal in both files, by name."""
    same = {}
    for index in start.layout.each_cell_bottom_up():
        cell = start.layout.cell(index)
        if index == start.top.cell_index():
            continue
        other = final.layout.cell(cell.name)
        if other is None or other.cell_index() == final.top.cell_index():
            same[cell.name] = False
            continue
        children = start.children[cell.name]
        same[cell.name] = (
            children == final.children[cell.name]
            and all(same.get(child, False) for child, _ in children)
            and start.local(cell, key) == final.local(other, key)
        )
    return same


def text_set(source, key, window):
    index = source.index(key)
    if window is None:
        texts = pya.Texts(source.top.begin_shapes_rec(index))
    else:
        texts = pya.Texts(pya.RecursiveShapeIterator(source.layout, source.top, index, window)).interacting(window)
    return {(text.string, text.x, text.y) for text in texts.each()}


def microns(box, dbu):
    box = box.to_dtype(dbu)
    return f"({box.left:.3f},{box.bottom:.3f};{box.right:.3f},{box.top:.3f})"


def main():
    problems = []
    metal = layer_patterns(globals().get("metal") or "69/*,70/*,71/*,72/*,68/44")
    # whole=1 flattens every layer over the full die, slower but a cross-check of the windows
    whole = globals().get("whole", "0") not in ("", "0")

    # layouts
    start = Source("start", globals().get("start"))
    final = Source("final", globals().get("final"))
    dbu = start.layout.dbu
    if abs(final.layout.dbu - dbu) > 1e-12:
        raise ValueError(f"database units differ: {dbu} and {final.layout.dbu}")
    for source in (start, final):
        source.count_layers()
        source.structure()

    # base layers
    base = sorted(key for key in set(start.layers) | set(final.layers) if not is_metal(key, metal))
    for key in REQUIRED:
        for source in (start, final):
            if key not in source.layers:
                problems.append(f"required layer {name(key)} missing in {source.label}")
            elif not source.polygons(key):
                problems.append(f"required layer {name(key)} has no shapes in {source.label}")
    for key in base:
        if key not in start.layers:
            problems.append(f"{name(key)} only in final")
        elif key not in final.layers:
            problems.append(f"{name(key)} only in start")
        start.index(key)
        final.index(key)

    # placements of the two top cells
    start_instances = start.instances()
    final_instances = final.instances()
    start_unpaired, start_paired = match_instances(start_instances, final_instances)
    final_unpaired, final_paired = match_instances(final_instances, start_instances)
    pairs = ((start, start_instances, start_unpaired), (final, final_instances, final_unpaired))
    for source, instances, unpaired in pairs:
        say(f"{source.label} {source.path}: top cell {source.top.name}, "
            f"{len(instances)} top instances, {len(unpaired)} without a match")

    # Outside the windows both files hold the same placements of the same
    # cells and the same top shapes, so only the windows are flattened.
    windows = {}
    changed_cells = set()
    for key in base:
        if whole:
            windows[key] = None
            continue
        same = same_cells(start, final, key)
        boxes = [instance.bbox() for instance in start_unpaired + final_unpaired]
        for cell, instances in list(start_paired.items()) + list(final_paired.items()):
            if not same.get(cell, False):
                changed_cells.add(cell)
                boxes += [instance.bbox() for instance in instances]
        start_polygons, start_texts = start.local(start.top, key)
        final_polygons, final_texts = final.local(final.top, key)
        for polygon in start_polygons ^ final_polygons:
            if isinstance(polygon, pya.Polygon):
                boxes.append(polygon.bbox())
            else:
                boxes += [start.top.bbox(), final.top.bbox()]
        for _, x, y in start_texts ^ final_texts:
            boxes.append(pya.Box(x - 1, y - 1, x + 1, y + 1))
        window = pya.Region()
        for box in boxes:
            window.insert(box)
        windows[key] = window
    if changed_cells:
        say("cells changed on base layers: " + " ".join(sorted(changed_cells)[:20]))

    # polygons, xor per tile
    differences = {}
    tiles = pya.TilingProcessor()
    tiles.tile_size(TILE, TILE)
    tiles.threads = THREADS
    tiles.dbu = dbu
    for n, key in enumerate(base):
        window = windows[key]
        if not (start.polygons(key) or final.polygons(key)) or (window is not None and window.is_empty()):
            continue
        tiles.input(f"a{n}", start.top.begin_shapes_rec(start.index(key)))
        tiles.input(f"b{n}", final.top.begin_shapes_rec(final.index(key)))
        differences[key] = pya.Region()
        tiles.output(f"x{n}", differences[key])
        if window is None:
            tiles.queue(f"_output(x{n}, a{n} ^ b{n})")
        else:
            tiles.input(f"w{n}", window)
            tiles.queue(f"_output(x{n}, (a{n} & w{n}) ^ (b{n} & w{n}))")
    if differences:
        tiles.execute("base layer xor")

    # texts, as sets
    text_differences = {}
    for key in base:
        window = windows[key]
        if not (start.texts(key) or final.texts(key)) or (window is not None and window.is_empty()):
            continue
        start_texts = text_set(start, key, window)
        final_texts = text_set(final, key, window)
        text_differences[key] = (sorted(start_texts - final_texts), sorted(final_texts - start_texts))

    # per layer
    details = []
    for key in base:
        window = windows[key]
        line = f"{name(key):8}"
        if start.polygons(key) or final.polygons(key):
            difference = differences[key].merged() if key in differences else pya.Region()
            area = difference.area() * dbu * dbu
            line += f" polygons start {start.polygons(key):9} final {final.polygons(key):9}  differing area {area:.4f} um2"
            if not difference.is_empty():
                problems.append(f"{name(key)} differs in {difference.count()} polygons, {area:.4f} um2")
                boxes = []
                for polygon in difference.each():
                    boxes.append(microns(polygon.bbox(), dbu))
                    if len(boxes) == SHOWN:
                        break
                details.append(f"{name(key)}: {difference.count()} differing polygons, {area:.4f} um2, at " + " ".join(boxes))
        if start.texts(key) or final.texts(key):
            removed, added = text_differences.get(key, ([], []))
            line += f" texts start {start.texts(key):9} final {final.texts(key):9}  differing {len(removed) + len(added)}"
            if removed or added:
                problems.append(f"{name(key)} texts differ, {len(removed)} only in start, {len(added)} only in final")
                shown = [f"-'{text}' ({x * dbu:.3f},{y * dbu:.3f})" for text, x, y in removed[:SHOWN]]
                shown += [f"+'{text}' ({x * dbu:.3f},{y * dbu:.3f})" for text, x, y in added[:SHOWN]]
                details.append(f"{name(key)}: texts " + " ".join(shown))
        if window is not None:
            line += f"  window {window.area() * dbu * dbu:.3f} um2"
        say(line)
    for line in details:
        say(line)
    return problems, len(base)


try:
    finish(*main())
except SystemExit:
    raise
except Exception as error:
    finish([f"check did not run: {error}"])
