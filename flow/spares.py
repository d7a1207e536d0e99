#!/usr/bin/env python3
import argparse
import json
import math
import sys

ROW_HEIGHT = 0.27
SITE_WIDTH = 0.054
SEARCH_ROWS = 60


def read_sites(path):
    """Rows, keep-outs and master widths written by the spares stage."""
    rows, blocked, widths = [], [], {}
    for number, line in enumerate(open(path), 1):
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "ROW" and len(fields) == 6:
            rows.append((float(fields[1]), float(fields[2]), float(fields[3]), float(fields[4]), fields[5]))
        elif fields[0] == "KEEPOUT" and len(fields) == 6:
            blocked.append((fields[1], *map(float, fields[2:6])))
        elif fields[0] == "MASTER" and len(fields) == 3:
            widths[fields[1]] = float(fields[2])
        else:
            sys.exit(f"spares: cannot read line {number} of {path}: {line.strip()}")
    if not rows:
        sys.exit(f"spares: no rows in {path}")
    return rows, blocked, widths


def regions_of(plan):
    """Placement regions of the bands plan, each a list of boxes."""
    if plan.get("floorplan") != "bands":
        sys.exit("spares: the spare regions are defined for the bands plan only")
    regions = {f"lane{lane}": boxes for lane, boxes in sorted(plan["lane_zones"].items())}
    regions["spine"] = [plan["spine_zone"]]
    regions["band"] = [plan["south_band"]]
    return regions


def region_at(regions, x, y):
    for name, boxes in regions.items():
        for box in boxes:
            if box[0] <= x <= box[2] and box[1] <= y <= box[3]:
                return name
    return None


def row_rectangles(rows):
    """Rows merged into rectangles of equal extent stacked without a gap."""
    rows = sorted(rows, key=lambda row: (row[0], row[2], row[1]))
    rectangles = []
    for x0, y0, x1, y1, _ in rows:
        last = rectangles[-1] if rectangles else None
        if last and abs(last[0] - x0) < 1e-6 and abs(last[2] - x1) < 1e-6 and abs(last[3] - y0) < 1e-6:
            last[3] = y1
        else:
            rectangles.append([x0, y0, x1, y1])
    return rectangles


def grid(width, height, distance):
    """Least number of points, n across and m up, whose grid keeps every point of the box
    within distance (Manhattan) of one of them: width/2n + height/2m <= distance."""
    best = None
    for across in range(1, 200):
        left = distance - width / (2 * across)
        if left <= 0:
            continue
        up = max(1, math.ceil(height / (2 * left)))
        if best is None or across * up < best[0] * best[1]:
            best = (across, up)
        if up == 1:
            break
    return best


class Field:
    """Free row space: for each row, its free x intervals after keep-outs and placed clusters."""

    def __init__(self, rows, blocked):
        self.rows = {}
        for x0, y0, x1, y1, orient in rows:
            key = round(y0 / ROW_HEIGHT)
            self.rows.setdefault(key, {"y": y0, "orient": orient, "free": []})["free"].append([x0, x1])
        for row in self.rows.values():
            row["free"].sort()
        for _, x0, y0, x1, y1 in blocked:
            self.block(x0, y0, x1, y1)

    def block(self, x0, y0, x1, y1):
        for key in range(math.floor(y0 / ROW_HEIGHT + 1e-6), math.ceil(y1 / ROW_HEIGHT - 1e-6)):
            row = self.rows.get(key)
            if row is None:
                continue
            kept = []
            for a, b in row["free"]:
                if b <= x0 + 1e-6 or a >= x1 - 1e-6:
                    kept.append([a, b])
                    continue
                if a < x0:
                    kept.append([a, x0])
                if b > x1:
                    kept.append([x1, b])
            row["free"] = kept

    def place(self, target_x, target_y, width, rows_used):
        """Nearest spot for a cluster of rows_used rows of width um, by its centre."""
        height = rows_used * ROW_HEIGHT
        centre_key = round((target_y - height / 2) / ROW_HEIGHT)
        best = None
        for offset in range(-SEARCH_ROWS, SEARCH_ROWS + 1):
            key = centre_key + offset
            spans = None
            for used in range(rows_used):
                row = self.rows.get(key + used)
                if row is None:
                    spans = None
                    break
                spans = row["free"] if spans is None else intersect(spans, row["free"])
            if not spans:
                continue
            y = self.rows[key]["y"]
            for a, b in spans:
                a = snap_up(a + SITE_WIDTH, SITE_WIDTH)  # one site clear of neighbours
                b = b - SITE_WIDTH
                if b - a < width:
                    continue
                x = min(max(target_x - width / 2, a), b - width)
                x = min(snap(x, SITE_WIDTH), snap(b - width, SITE_WIDTH))
                if x < a - 1e-6:
                    continue
                distance = abs(x + width / 2 - target_x) + abs(y + height / 2 - target_y)
                if best is None or distance < best[0]:
                    best = (distance, x, key)
        if best is None:
            return None
        _, x, key = best
        self.block(x - SITE_WIDTH, self.rows[key]["y"], x + width + SITE_WIDTH, self.rows[key]["y"] + height)
        return x, key


def intersect(first, second):
    spans = []
    for a0, a1 in first:
        for b0, b1 in second:
            low, high = max(a0, b0), min(a1, b1)
            if high > low:
                spans.append([low, high])
    return spans


def snap(value, step):
    return round(math.floor(value / step + 1e-6) * step, 4)


def snap_up(value, step):
    return round(math.ceil(value / step - 1e-6) * step, 4)


def split_rows(cells, rows_used):
    """Cells of the mix dealt into rows of about equal width, widest first."""
    rows = [[] for _ in range(rows_used)]
    widths = [0.0] * rows_used
    for cell in sorted(cells, key=lambda cell: -cell[2]):
        index = widths.index(min(widths))
        rows[index].append(cell)
        widths[index] += cell[2]
    return rows, widths


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sites", required=True, help="rows, keep-outs and master widths from the layout")
    parser.add_argument("--plan", required=True, help="plan.json of the floorplan")
    parser.add_argument("--mix", nargs="+", required=True, help="KIND:MASTER:COUNT of one cluster")
    parser.add_argument("--tie", required=True, help="tie-low master, one in each row of a cluster")
    parser.add_argument("--distance", type=float, required=True, help="farthest row point from a cluster centre, um (Manhattan)")
    parser.add_argument("--rows", type=int, default=2, help="rows of one cluster")
    parser.add_argument("--prefix", required=True)
    parser.add_argument("--cell-area", type=float, required=True, help="standard-cell area of the placed design, um2")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--json", required=True)
    args = parser.parse_args()

    rows, blocked, widths = read_sites(args.sites)
    plan = json.load(open(args.plan))
    regions = regions_of(plan)

    # MIX
    mix = []
    for item in args.mix:
        kind, master, count = item.split(":")
        if master not in widths:
            sys.exit(f"spares: no width for {master}")
        mix.append((kind, master, int(count)))
    if args.tie not in widths:
        sys.exit(f"spares: no width for {args.tie}")
    cells = [(kind, master, widths[master], index) for kind, master, count in mix for index in range(count)]
    cell_rows, row_widths = split_rows(cells, args.rows)
    cluster_width = snap_up(max(row_widths) + widths[args.tie], SITE_WIDTH)
    cluster_area = (sum(cell[2] for cell in cells) + args.rows * widths[args.tie]) * ROW_HEIGHT

    # GRID
    # Each row rectangle is cut by the regions, and each piece gets the least grid that keeps
    # its farthest point within the distance.
    targets = []
    for rectangle in row_rectangles(rows):
        for name, boxes in regions.items():
            for box in boxes:
                x0, y0 = max(rectangle[0], box[0]), max(rectangle[1], box[1])
                x1, y1 = min(rectangle[2], box[2]), min(rectangle[3], box[3])
                if x1 - x0 < cluster_width or y1 - y0 < args.rows * ROW_HEIGHT:
                    continue
                across, up = grid(x1 - x0, y1 - y0, args.distance)
                for i in range(across):
                    for j in range(up):
                        targets.append((name, x0 + (i + 0.5) * (x1 - x0) / across, y0 + (j + 0.5) * (y1 - y0) / up))

    field = Field(rows, blocked)
    clusters = []

    def add(target_x, target_y, name):
        spot = field.place(target_x, target_y, cluster_width, args.rows)
        if spot is None:
            sys.exit(f"spares: no room for a cluster near ({target_x:.1f}, {target_y:.1f})")
        x, key = spot
        centre = (x + cluster_width / 2, field.rows[key]["y"] + args.rows * ROW_HEIGHT / 2)
        region = region_at(regions, *centre) or name
        clusters.append({"region": region, "x": x, "row": key, "centre": centre, "target": [target_x, target_y]})

    for name, x, y in targets:
        add(x, y, name)
    grid_count = len(clusters)

    # COVERAGE
    # The farthest point of each row from the clusters is found exactly: along a row the
    # distance to the nearest centre is the lower envelope of one V per cluster, so it peaks
    # at the row's ends or where two Vs cross. Any row still farther than the distance gets a
    # cluster at its farthest point, and the search repeats.
    def farthest_on_row(x0, x1, y):
        near = [(cluster["centre"][0], abs(y - cluster["centre"][1])) for cluster in clusters
                if abs(y - cluster["centre"][1]) <= 2 * args.distance]
        if not near:
            return math.inf, (x0 + x1) / 2

        def distance(x):
            return min(abs(x - cx) + dy for cx, dy in near)

        candidates = [x0, x1]
        for index, (ax, ady) in enumerate(near):
            for bx, bdy in near[index + 1:]:
                crossing = (ax + bx + bdy - ady) / 2
                if x0 < crossing < x1:
                    candidates.append(crossing)
        return max((distance(x), x) for x in candidates)

    while True:
        worst, point = 0.0, None
        for x0, y0, x1, _, _ in rows:
            value, x = farthest_on_row(x0, x1, y0 + ROW_HEIGHT / 2)
            if value > worst:
                worst, point = value, (x, y0 + ROW_HEIGHT / 2)
        if worst <= args.distance:
            break
        add(point[0], point[1], region_at(regions, *point) or "band")
    farthest = worst

    # NAMES
    clusters.sort(key=lambda cluster: (list(regions).index(cluster["region"]), cluster["row"], cluster["x"]))
    count = {}
    lines = []
    for cluster in clusters:
        index = count.get(cluster["region"], 0)
        count[cluster["region"]] = index + 1
        cluster["name"] = f"{args.prefix}{cluster['region']}_{index}"
        cluster["cells"] = []
        for row_index, members in enumerate(cell_rows):
            key = cluster["row"] + row_index
            row = field.rows[key]
            x = cluster["x"]
            tie = f"{cluster['name']}_tie_{row_index}"
            net = f"{cluster['name']}_low_{row_index}"
            placed = [(tie, args.tie, widths[args.tie])]
            placed += [(f"{cluster['name']}_{kind}_{index}", master, width) for kind, master, width, index in members]
            for name, master, width in placed:
                lines.append(f"  {{{name} {master} {x:.3f} {row['y']:.3f} {row['orient']} {net} {'tie' if name == tie else 'load'}}}")
                cluster["cells"].append(name)
                x += width

    with open(args.tcl, "w") as tcl:
        tcl.write("set spare_cells {\n" + "\n".join(lines) + "\n}\n")

    area = len(clusters) * cluster_area
    row_area = {name: 0.0 for name in regions}
    for x0, y0, x1, y1, _ in rows:
        for name, boxes in regions.items():
            for box in boxes:
                width, height = min(x1, box[2]) - max(x0, box[0]), min(y1, box[3]) - max(y0, box[1])
                if width > 0 and height > 0:
                    row_area[name] += width * height
    summary = {
        "prefix": args.prefix,
        "distance_um": args.distance,
        "mix": {kind: [master, count] for kind, master, count in mix},
        "tie": args.tie,
        "cluster_rows": args.rows,
        "cluster_width_um": cluster_width,
        "cluster_area_um2": round(cluster_area, 3),
        "clusters": len(clusters),
        "grid_clusters": grid_count,
        "coverage_clusters": len(clusters) - grid_count,
        "farthest_row_point_um": round(farthest, 2),
        "area_um2": round(area, 1),
        "cell_area_um2": round(args.cell_area, 1),
        "share_of_cell_area": round(area / args.cell_area, 4),
        "row_area_um2": {name: round(value, 1) for name, value in row_area.items()},
        "regions": {name: count.get(name, 0) for name in regions},
        "cluster_list": [{key: cluster[key] for key in ("name", "region", "x", "centre", "target", "cells")} for cluster in clusters],
    }
    with open(args.json, "w") as out:
        json.dump(summary, out, indent=1)
        out.write("\n")
    print(f"spare clusters {len(clusters)} ({grid_count} on the grid, {len(clusters) - grid_count} for coverage), "
          f"{area:.1f} um2, {100 * area / args.cell_area:.2f}% of the cell area, farthest row point {farthest:.1f} um")
    print("by region: " + ", ".join(f"{name} {count.get(name, 0)}" for name in regions))
    missing = [name for name in regions if count.get(name, 0) == 0]
    if missing:
        sys.exit(f"spares: no cluster in {', '.join(missing)}")


if __name__ == "__main__":
    main()
