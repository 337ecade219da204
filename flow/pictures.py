"""Placement and routing-demand pictures from the placement report's data."""

import bisect
import sys

import klayout.db as db
import klayout.lay as lay

boxes_path, guides_path, gcells_path, place_png, congestion_png = sys.argv[1:6]

# Tracks a micron on each signal layer, less the router's 25% adjustment
TRACKS = {"M2": 0.75 / 0.0386, "M3": 0.75 / 0.036, "M4": 0.75 / 0.048, "M5": 0.75 / 0.048, "M6": 0.75 / 0.064, "M7": 0.75 / 0.064}
HORIZONTAL = {"M2", "M4", "M6"}

KINDS = {
    "die": ("#000000", 1),
    "core": ("#808080", 1),
    "macro": ("#2040a0", 0),
    "blockage": ("#c0a000", 2),
    "tap": ("#a0a0a0", 1),
    "logic": ("#50a050", 1),
    "buffer": ("#e08030", 1),
    "flop": ("#c03030", 1),
    "gate": ("#8020c0", 1),
}


def new_view(layout):
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    index = view.show_layout(layout, False)
    view.active_cellview_index = index
    return view


def add_layer(view, layout, name, color, dither):
    number = layout.layer(db.LayerInfo(name))
    props = lay.LayerPropertiesNode()
    props.source = f"{name}@1"
    props.fill_color = int(color[1:], 16)
    props.frame_color = int(color[1:], 16)
    props.dither_pattern = dither
    props.width = 1
    view.insert_layer(view.end_layers(), props)
    return number


def save(view, layout, top, path):
    view.select_cell(top.cell_index(), 0)
    view.max_hier()
    view.zoom_fit()
    view.save_image(path, 1000, int(1000 * top.bbox().height() / top.bbox().width()))


# Placement: one layer a kind of cell
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("placement")
view = new_view(layout)
layers = {kind: add_layer(view, layout, kind, color, dither) for kind, (color, dither) in KINDS.items()}
with open(boxes_path) as boxes:
    for line in boxes:
        kind, *coords = line.split()
        top.shapes(layers[kind]).insert(db.DBox(*map(float, coords)))
save(view, layout, top, place_png)

# Routing demand: gcells shaded by the tracks that the trial route's guides take on M2 to M7
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("congestion")
view = new_view(layout)
outline = add_layer(view, layout, "core", "#000000", 1)
macros = add_layer(view, layout, "macro", "#2040a0", 1)
colors = ["#c8e6c8", "#f0e68c", "#f4a460", "#e05030", "#800000"]
bands = [add_layer(view, layout, f"demand{rank}", color, 0) for rank, color in enumerate(colors)]
with open(boxes_path) as boxes:
    for line in boxes:
        kind, *coords = line.split()
        if kind == "die":
            top.shapes(outline).insert(db.DBox(*map(float, coords)))
        elif kind == "macro":
            top.shapes(macros).insert(db.DBox(*map(float, coords)))
with open(gcells_path) as grid:
    edges = {line.split()[0]: [float(v) for v in line.split()[1:]] for line in grid}
xs, ys, dbu = edges["x"], edges["y"], edges["dbu"][0]


def span(lines, low, high):
    first = max(bisect.bisect_right(lines, low + 1e-6) - 1, 0)
    last = min(bisect.bisect_left(lines, high - 1e-6), len(lines) - 1)
    return range(first, max(last, first + 1))


# Demand: each net's guide takes one track of its layer in every gcell that it covers
demand = {}
with open(guides_path) as guides:
    for line in guides:
        fields = line.split()
        if len(fields) != 5 or fields[4] not in TRACKS:
            continue
        x0, y0, x1, y1 = (float(v) / dbu for v in fields[:4])
        layer = fields[4]
        for i in span(xs, x0, x1):
            for j in span(ys, y0, y1):
                demand[i, j, layer] = demand.get((i, j, layer), 0) + 1
# Guides reach past the route into neighbouring gcells, so the shares are relative: the bands are the
# quintiles of the demand over the gcells that carry any.
shares = {}
for i in range(len(xs) - 1):
    for j in range(len(ys) - 1):
        width, height = xs[i + 1] - xs[i], ys[j + 1] - ys[j]
        used = sum(demand.get((i, j, layer), 0) for layer in TRACKS)
        room = sum(tracks * (height if layer in HORIZONTAL else width) for layer, tracks in TRACKS.items())
        shares[i, j] = used / room
ranked = sorted(value for value in shares.values() if value > 0)
limits = [ranked[len(ranked) * step // 5] for step in range(1, 5)] + [float("inf")]
for (i, j), value in shares.items():
    band = next(k for k, limit in enumerate(limits) if value < limit)
    top.shapes(bands[band]).insert(db.DBox(xs[i], ys[j], xs[i + 1], ys[j + 1]))
save(view, layout, top, congestion_png)
