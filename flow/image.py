import argparse
import re

import klayout.db as db
import klayout.lay as lay

UNITS = [
    ("lane 0", r"g_lane\\?\[0\\?\]", "#1f77b4"),
    ("lane 1", r"g_lane\\?\[1\\?\]", "#2ca02c"),
    ("lane 2", r"g_lane\\?\[2\\?\]", "#9467bd"),
    ("lane 3", r"g_lane\\?\[3\\?\]", "#17becf"),
    ("lane 4", r"g_lane\\?\[4\\?\]", "#8c564b"),
    ("lane 5", r"g_lane\\?\[5\\?\]", "#393b79"),
    ("lane 6", r"g_lane\\?\[6\\?\]", "#31a354"),
    ("lane 7", r"g_lane\\?\[7\\?\]", "#6baed6"),
    ("stream unit", r"u_stream\.", "#ff7f0e"),
    ("sequencer", r"u_sequencer\.|u_reset_sync\.", "#d62728"),
    ("reflector", r"u_reflector\.", "#e377c2"),
    ("norm and pivot unit", r"u_normpivot\.", "#bcbd22"),
]
OTHER_CELL = "#c8c8c8"
# gcell usage bands of the congestion map, in % of the tracks that detailed routing can fill
CONGESTION = [(50, "#fde0a0"), (70, "#fdae61"), (85, "#f46d43"), (95, "#d73027"), (100, "#67001f")]
MACRO = "#505050"
SPARE = "#000000"
SPARE_FRAME = 1.2  # um drawn round each spare cluster, so that a cluster shows at the picture's scale
PIN = "#ff0000"
SKIPPED = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def cell_sizes(lef_files):
    sizes = {}
    for path in lef_files:
        name = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                name = words[1]
            elif words[:1] == ["SIZE"] and name:
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    units = 1000
    components = []
    pins = []
    section = None
    pending = ""
    die = None
    for line in open(path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
        elif line.startswith("DIEAREA"):
            numbers = [int(value) for value in re.findall(r"-?\d+", line)]
            die = [value / units for value in numbers[:4]]
        elif line.startswith("COMPONENTS"):
            section = "components"
        elif line.startswith("PINS"):
            section = "pins"
        elif line.startswith("END COMPONENTS") or line.startswith("END PINS"):
            section = None
        elif section:
            pending += line
            if not line.rstrip().endswith(";"):
                continue
            statement, pending = pending, ""
            if section == "components":
                found = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", statement, re.S)
                if found:
                    name, master, x, y, orient = found.groups()
                    components.append((name, master, int(x) / units, int(y) / units, orient))
            elif not re.search(r"USE\s+(POWER|GROUND)", statement):
                found = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
                if found:
                    pins.append((int(found[1]) / units, int(found[2]) / units))
    return die, components, pins


def read_congestion(path):
    """Boxes and usage of every gcell from the router's heat map."""
    gcells = []
    with open(path) as stream:
        header = stream.readline()
        if not header.startswith("x0,y0,x1,y1"):
            raise SystemExit(f"{path} is not a heat map dump")
        for line in stream:
            values = [float(value) for value in line.split(",")]
            if len(values) != 5:
                raise SystemExit(f"unreadable line in {path}: {line.strip()}")
            gcells.append(values)
    if not gcells:
        raise SystemExit(f"{path} holds no gcell")
    return gcells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--width", type=int, default=900)
    parser.add_argument("--out", required=True)
    parser.add_argument("--congestion", help="the router's heat map; the cells are then left out")
    parser.add_argument("--spare-prefix", help="name prefix of the spare cells, which are drawn black with a frame")
    args = parser.parse_args()

    sizes = cell_sizes(args.lef)
    die, components, pins = read_def(args.def_file)

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("layout")
    colours = {}

    def layer(number, colour):
        index = layout.layer(number, 0)
        colours[index] = colour
        return index

    unit_layers = [(re.compile(pattern), layer(10 + index, colour)) for index, (_, pattern, colour) in enumerate(UNITS)]
    other_layer = layer(1, OTHER_CELL)
    macro_layer = layer(2, MACRO)
    pin_layer = layer(3, PIN)
    outline_layer = layer(4, "#000000")
    spare_layer = layer(5, SPARE)
    spare_clusters = {}

    top.shapes(outline_layer).insert(db.DBox(*die))
    congestion_layers = [layer(30 + index, colour) for index, (_, colour) in enumerate(CONGESTION)]
    if args.congestion:
        gcells = read_congestion(args.congestion)
        for x0, y0, x1, y1, usage in gcells:
            bands = [index for index, (least, _) in enumerate(CONGESTION) if usage >= least]
            if bands:
                top.shapes(congestion_layers[bands[-1]]).insert(db.DBox(x0, y0, x1, y1))
        # the memories block the lower layers, so gcells over them are counted apart
        memories = []
        for name, master, x, y, orient in components:
            if master.startswith("fake"):
                width, height = sizes[master]
                memories.append((x, y, x + width, y + height))

        def over_memory(gcell):
            centre_x, centre_y = (gcell[0] + gcell[2]) / 2, (gcell[1] + gcell[3]) / 2
            return any(box[0] <= centre_x <= box[2] and box[1] <= centre_y <= box[3] for box in memories)

        for label, chosen in (("outside the memories", [g for g in gcells if not over_memory(g)]),
                              ("over the memories", [g for g in gcells if over_memory(g)])):
            if not chosen:
                continue
            area = sum((x1 - x0) * (y1 - y0) for x0, y0, x1, y1, _ in chosen)
            tightest = max(chosen, key=lambda gcell: gcell[4])
            shares = ", ".join(
                f"{sum((x1 - x0) * (y1 - y0) for x0, y0, x1, y1, usage in chosen if usage > least) / area:.2%} above {least}%"
                for least in (85, 95, 100))
            print(f"{label}: tightest gcell {tightest[4]:.0f}% at ({tightest[0]:.1f}, {tightest[1]:.1f}), {shares}")
    for name, master, x, y, orient in components:
        if args.congestion and not master.startswith("fake"):
            continue
        if SKIPPED.match(master) or master not in sizes:
            continue
        width, height = sizes[master]
        if orient.endswith(("90", "270")):
            width, height = height, width
        box = db.DBox(x, y, x + width, y + height)
        if master.startswith("fake"):
            top.shapes(macro_layer).insert(box)
            continue
        if args.spare_prefix and name.startswith(args.spare_prefix):
            cluster = re.match(re.escape(args.spare_prefix) + r"[a-z]+\d*_\d+", name)[0]
            spare_clusters[cluster] = spare_clusters.get(cluster, db.DBox()) + box
            continue
        target = other_layer
        if re.search(r"DFF|SDF|ICG", master):
            for pattern, index in unit_layers:
                if pattern.match(name):
                    target = index
                    break
        top.shapes(target).insert(box)
    for box in spare_clusters.values():
        top.shapes(spare_layer).insert(box.enlarged(SPARE_FRAME, SPARE_FRAME))
    if spare_clusters:
        print(f"spare clusters drawn: {len(spare_clusters)}")
    for x, y in pins:
        top.shapes(pin_layer).insert(db.DBox(x - 0.3, y, x + 0.3, y + 2.0))

    # Drawing order: the other cells first, so that the unit colours and the pins stay on top
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.show_layout(layout, False)
    view.clear_layers()
    for index in [outline_layer, other_layer, macro_layer] + [index for _, index in unit_layers] + congestion_layers + [spare_layer, pin_layer]:
        properties = lay.LayerPropertiesNode()
        properties.source = f"{layout.get_info(index).layer}/0@1"
        colour = int(colours[index][1:], 16)
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = 1 if index == outline_layer else 0
        properties.width = 1
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_box(db.DBox(die[0] - 2, die[1] - 4, die[2] + 2, die[3] + 2))
    height = round(args.width * (die[3] - die[1] + 6) / (die[2] - die[0] + 4))
    view.save_image(args.out, args.width, height)


if __name__ == "__main__":
    main()
