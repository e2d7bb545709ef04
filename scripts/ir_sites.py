#!/usr/bin/env python3
"""Static IR drop at the eight tile sites, top and tile drops added, at 1.25 times peak."""

import argparse
import csv
import json
import math
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "flow" / "bumps"))
from bump_plan import monitor_box  # noqa: E402

TILES = 8
SUPPLY_V = 0.7
LIMIT_PCT = 3.0
PEAK_SCALE = 1.25
BUMP_KINDS = ("VDD", "VSS", "VDD_MON")


def fail(message):
    print(f"FAIL ir_sites: {message}")
    sys.exit(1)


# The peak is the sustained workload's power as sign-off's power check measures
# it, instance by instance, on the level's final netlist with its parasitics.
def instance_power_mw(path):
    if not path.is_file():
        fail(f"no instance power at {path}; run the level's sign-off power check first")
    total = 0.0
    with open(path) as handle:
        reader = csv.reader(handle, delimiter="\t")
        header = next(reader, [])
        if "instance" not in header or "total_w" not in header:
            fail(f"{path} has no instance and total_w columns")
        column = header.index("total_w")
        for fields in reader:
            try:
                total += float(fields[column])
            except (IndexError, ValueError):
                fail(f"{path}: no power in '{chr(9).join(fields)}'")
    return 1000.0 * total


def run_level(level, database, sdc, out, power, tile_mw, threads, log):
    if not Path(database).is_file():
        fail(f"no {level} database at {database}")
    environment = dict(os.environ,
                       IR_LEVEL=level, IR_DB=str(database), IR_SDC=str(sdc), IR_OUT=str(out),
                       IR_SUPPLY=str(SUPPLY_V), IR_POWER=str(power), IR_TILE_MW=str(tile_mw))
    environment.setdefault("FLOW_HOME", "/opt/orfs/flow")
    command = ["openroad", "-no_init", "-no_splash", "-exit", "-threads", str(threads),
               str(ROOT / "scripts" / "ir_sites.tcl")]
    with open(log, "w") as handle:
        result = subprocess.run(command, cwd=ROOT, env=environment, stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        fail(f"OpenROAD stopped on the {level} (see {log})")


def read_level(level, out):
    path = out / f"{level}_power.txt"
    if not path.is_file():
        fail(f"no {path}")
    power = {}
    for line in path.read_text().splitlines():
        key, value = line.split()
        power[key] = float(value)
    worst = {}
    for net in ("VDD", "VSS"):
        path = out / f"{level}_{net}.rpt"
        match = re.search(r"Worstcase IR drop: (\S+) V", path.read_text() if path.is_file() else "")
        if not match:
            fail(f"no drop for {net} in {path}")
        worst[net] = float(match.group(1))
    return power, worst


def read_boxes(path):
    if not path.is_file():
        fail(f"no {path}")
    boxes = {}
    for line in path.read_text().splitlines():
        words = line.split()
        if len(words) != 6:
            fail(f"{path}: no box and orientation in '{line}'")
        boxes[words[0].strip("{}")] = (*(float(value) for value in words[1:5]), words[5])
    return boxes


def read_bumps(path):
    die = None
    pad = None
    bumps = []
    with open(path) as handle:
        lines = []
        for line in handle:
            match = re.match(r"# die ([0-9.]+) x ([0-9.]+) um, .* pad ([0-9.]+) um", line)
            if match:
                die = (float(match.group(1)), float(match.group(2)))
                pad = float(match.group(3))
            if not line.startswith("#"):
                lines.append(line)
    for row in csv.DictReader(lines):
        if row["net"] not in BUMP_KINDS:
            fail(f"{path}: bump {row['name']} of unknown kind {row['net']}")
        bumps.append((float(row["x_um"]), float(row["y_um"]), row["net"]))
    if die is None:
        fail(f"{path} does not give the die and the pad")
    if not bumps:
        fail(f"{path} lists no bumps")
    return die, pad, bumps


# Drops binned on a 1 um grid, the worst of each square kept. The blocks
# (tiles in the top, SRAMs in the tile) report one node each and come back
# apart from the grid.
def read_drops(path, net, width, height, blocks):
    if not path.is_file():
        fail(f"no {path}")
    grid = [None] * (width * height)
    block_drops = {}
    with open(path) as handle:
        reader = csv.reader(handle)
        header = next(reader, [])
        try:
            columns = [header.index(name) for name in ("Instance", "X location", "Y location", "Voltage")]
        except ValueError:
            fail(f"{path} is not a voltage file of analyze_power_grid")
        for fields in reader:
            name, x, y, volts = (fields[column] for column in columns)
            drop = SUPPLY_V - float(volts) if net == "VDD" else float(volts)
            if name in blocks:
                block_drops[name] = max(block_drops.get(name, drop), drop)
                continue
            index = min(max(int(float(y)), 0), height - 1) * width + min(max(int(float(x)), 0), width - 1)
            if grid[index] is None or drop > grid[index]:
                grid[index] = drop
    return grid, block_drops


def pixels_in(box, width, height):
    x0, y0, x1, y1 = box[:4]
    for row in range(max(int(y0), 0), min(int(y1) + 1, height)):
        for column in range(max(int(x0), 0), min(int(x1) + 1, width)):
            if x0 <= column + 0.5 < x1 and y0 <= row + 0.5 < y1:
                yield row, column


# The tile's own grid has gaps of up to three microns at its edge and around
# the SRAM halos. Each pass gives an empty square the worst of its neighbours.
def fill_gaps(grid, width, height, passes):
    for _ in range(passes):
        filled = list(grid)
        for row in range(height):
            for column in range(width):
                if grid[row * width + column] is not None:
                    continue
                around = [grid[y * width + x]
                          for y in range(max(row - 1, 0), min(row + 2, height))
                          for x in range(max(column - 1, 0), min(column + 2, width))
                          if grid[y * width + x] is not None]
                if around:
                    filled[row * width + column] = max(around)
        grid[:] = filled


def tile_map(path, net, size, macros):
    width, height = size
    grid, macro_drops = read_drops(path, net, width, height, set(macros))
    for name, box in macros.items():
        if name not in macro_drops:
            fail(f"no {net} node of {name} in {path}")
        for row, column in pixels_in(box, width, height):
            index = row * width + column
            if grid[index] is None or macro_drops[name] > grid[index]:
                grid[index] = macro_drops[name]
    fill_gaps(grid, width, height, 3)
    return grid


# Inside a site, the top's drop at the tile's supply pins plus the tile's own
# drop at the same point, with the tile's orientation undone.
def cluster_map(top_grid, die, tile_grid, tile_size, tiles, site_drops):
    width, height = die
    values = list(top_grid)
    for name, box in tiles.items():
        x0, y0, x1, y1, orient = box
        if orient not in ("R0", "MY", "MX", "R180"):
            fail(f"{name} is placed {orient}, which the map does not unfold")
        for row, column in pixels_in(box, width, height):
            local_x = column + 0.5 - x0
            local_y = row + 0.5 - y0
            if orient in ("MY", "R180"):
                local_x = x1 - x0 - local_x
            if orient in ("MX", "R180"):
                local_y = y1 - y0 - local_y
            own = tile_grid[min(int(local_y), tile_size[1] - 1) * tile_size[0] + min(int(local_x), tile_size[0] - 1)]
            values[row * width + column] = None if own is None else site_drops[name] + own
    return values


def worst_point(values, width, inside):
    index = max((index for index, value in enumerate(values)
                 if value is not None and inside(index % width + 0.5, index // width + 0.5)),
                key=values.__getitem__)
    return index % width + 0.5, index // width + 0.5, values[index]


def in_box(box):
    return lambda x, y: box[0] <= x < box[2] and box[1] <= y < box[3]


def site_table(rows):
    header = ["site", "rail", "top mV", "top %", "tile mV", "tile %", "total mV", "total %", "result"]
    body = []
    for site, net, top, tile, verdict in rows:
        cells = [site, net]
        for value in (top, tile, top + tile):
            cells += [f"{1000 * PEAK_SCALE * value:.2f}", f"{100 * PEAK_SCALE * value / SUPPLY_V:.2f}"]
        body.append(cells + [verdict])
    widths = [max(len(cells[column]) for cells in [header] + body) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)

    def line(cells):
        return "  ".join(cell.rjust(width) if 1 < column < 8 else cell.ljust(width)
                         for column, (cell, width) in enumerate(zip(cells, widths))).rstrip()

    return "\n".join([rule, line(header), rule] + [line(cells) for cells in body] + [rule]) + "\n"


# klayout -zz has no font database and crashes on the first text drawn, so the
# map runs with -z on Qt's offscreen platform.
def draw_map(out, data):
    (out / "ir_map.json").write_text(json.dumps(data))
    (out / "ir_map.png").unlink(missing_ok=True)
    environment = dict(os.environ, IR_MAP_DATA=str(out / "ir_map.json"), IR_MAP_PNG=str(out / "ir_map.png"),
                       QT_QPA_PLATFORM="offscreen")
    command = ["klayout", "-z", "-nc", "-rx", "-r", str(ROOT / "scripts" / "ir_map.py")]
    with open(out / "ir_map.log", "w") as handle:
        try:
            result = subprocess.run(command, cwd=ROOT, env=environment, stdout=handle, stderr=subprocess.STDOUT)
        except FileNotFoundError:
            fail("no klayout to draw the map")
    if result.returncode != 0 or not (out / "ir_map.png").is_file():
        fail(f"no map drawn (see {out / 'ir_map.log'})")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tile-db", default="build/lpm_tile/final.odb")
    parser.add_argument("--top-db", default="build/lpm_cluster/final.odb")
    parser.add_argument("--bumps", default="flow/bumps/lpm_cluster.bumps.csv")
    parser.add_argument("--tile-power", default="build/signoff/lpm_tile/power/instances.tsv")
    parser.add_argument("--top-power", default="build/signoff/lpm_cluster/power/instances.tsv")
    parser.add_argument("--out", default="build/lpm_cluster/ir")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--reuse", action="store_true",
                        help="report, table and map from the analysis already in --out, without OpenROAD")
    args = parser.parse_args()

    out = ROOT / args.out
    if not args.reuse:
        out.mkdir(parents=True, exist_ok=True)
        for stale in out.glob("*"):
            stale.unlink()
    die, pad, bumps = read_bumps(ROOT / args.bumps)

    tile_power_path = ROOT / args.tile_power
    top_power_path = ROOT / args.top_power
    measured_tile_mw = instance_power_mw(tile_power_path)
    measured_top_mw = instance_power_mw(top_power_path)
    if not args.reuse:
        run_level("tile", ROOT / args.tile_db, ROOT / "constraints/lpm_tile.func.sdc", out,
                  tile_power_path, 0.0, args.threads, out / "tile.log")
    tile_power, tile_worst = read_level("tile", out)
    tile_mw = tile_power["logic_mw"] + tile_power["sram_mw"]
    if abs(tile_mw - measured_tile_mw) > 0.001 * measured_tile_mw:
        fail(f"the tile's grid carries {tile_mw:.3f} mW, its sign-off power {measured_tile_mw:.3f} mW")
    if not args.reuse:
        run_level("top", ROOT / args.top_db, ROOT / "constraints/lpm_cluster.func.sdc", out,
                  top_power_path, tile_mw, args.threads, out / "top.log")
    top_power, _ = read_level("top", out)
    if top_power["macros"] != TILES:
        fail(f"{int(top_power['macros'])} tile instances in the top, expected {TILES}")

    # site drops and maps
    tiles = {name: box for name, box in read_boxes(out / "top_boxes.txt").items() if re.fullmatch(r"u_tile\d", name)}
    if sorted(tiles) != [f"u_tile{tile}" for tile in range(TILES)]:
        fail(f"tile boxes in {out / 'top_boxes.txt'}: {', '.join(sorted(tiles))}")
    sizes = {(round(box[2] - box[0], 3), round(box[3] - box[1], 3)) for box in tiles.values()}
    if len(sizes) != 1:
        fail(f"tiles of different sizes: {sizes}")
    tile_size = tuple(math.ceil(side) for side in sizes.pop())
    macros = read_boxes(out / "tile_boxes.txt")
    width, height = (math.ceil(side) for side in die)
    sites = {}
    maps = {}
    for net in ("VDD", "VSS"):
        top_grid, sites[net] = read_drops(out / f"top_{net}.csv", net, width, height, set(tiles))
        for name in tiles:
            if name not in sites[net]:
                fail(f"no {net} nodes of {name} in the top's analysis")
        tile_grid = tile_map(out / f"tile_{net}.csv", net, tile_size, macros)
        maps[net] = cluster_map(top_grid, (width, height), tile_grid, tile_size, tiles, sites[net])

    limit_v = LIMIT_PCT / 100.0 * SUPPLY_V
    rows = []
    table_rows = []
    failed = 0
    for tile in range(TILES):
        name = f"u_tile{tile}"
        row = [name]
        for net in ("VDD", "VSS"):
            total = PEAK_SCALE * (sites[net][name] + tile_worst[net])
            passed = total <= limit_v
            failed += not passed
            row += [1000 * sites[net][name], 1000 * tile_worst[net], 100 * total / SUPPLY_V, "pass" if passed else "FAIL"]
            table_rows.append((name, net, sites[net][name], tile_worst[net], row[-1]))
        rows.append(row)

    total_mw = top_power["logic_mw"] + TILES * tile_mw
    lines = [
        f"tile power             {tile_mw:.1f} mW: logic {tile_power['logic_mw']:.1f}, SRAM {tile_power['sram_mw']:.1f} "
        f"({args.tile_power})",
        f"top logic power        {top_power['logic_mw']:.1f} mW ({args.top_power}, "
        f"{measured_top_mw:.1f} mW with its tiles there)",
        f"cluster peak power     {total_mw:.1f} mW, the sustained workload's",
        f"supply                 {SUPPLY_V} V, limit {LIMIT_PCT}% per rail at {PEAK_SCALE} times peak",
        "",
        f"{'site':8} {'VDD top':>8} {'tile':>6} {'x1.25':>7} {'':5} {'VSS top':>8} {'tile':>6} {'x1.25':>7}",
        f"{'':8} {'mV':>8} {'mV':>6} {'%':>7} {'':5} {'mV':>8} {'mV':>6} {'%':>7}",
    ]
    for row in rows:
        lines.append(f"{row[0]:8} {row[1]:8.2f} {row[2]:6.2f} {row[3]:7.2f} {row[4]:5} "
                     f"{row[5]:8.2f} {row[6]:6.2f} {row[7]:7.2f} {row[8]:5}")
    lines.append("")
    lines.append(f"{TILES - sum(1 for row in rows if 'FAIL' in row)} of {TILES} sites within {LIMIT_PCT}% on both rails")
    report = "\n".join(lines) + "\n"
    (out / "ir_sites.rpt").write_text(report)
    (out / "ir_sites_table.rst").write_text(site_table(table_rows))
    print(report, end="")

    # The map shows every value at 1.25 times peak, in mV. A site's worst is
    # taken from the table, because the tool reports the tile's worst drop to
    # three digits and the tile's voltage file can read up to 5 uV less. The
    # map places it at the worst node of the site.
    rails = {}
    for net in ("VDD", "VSS"):
        totals = {name: sites[net][name] + tile_worst[net] for name in tiles}
        place = max(totals, key=totals.get)
        x, y, _ = worst_point(maps[net], width, in_box(tiles[place]))
        drop = totals[place]
        top_x, top_y, top_drop = worst_point(maps[net], width,
                                             lambda x, y: not any(in_box(box)(x, y) for box in tiles.values()))
        if top_drop > drop:
            x, y, drop, place = top_x, top_y, top_drop, "top"
        print(f"worst {net:3}              {1000 * PEAK_SCALE * drop:.2f} mV, "
              f"{100 * PEAK_SCALE * drop / SUPPLY_V:.2f}% at ({x:.1f}, {y:.1f}) um, {place}; "
              f"top grid outside the tiles {1000 * PEAK_SCALE * top_drop:.2f} mV at ({top_x:.1f}, {top_y:.1f}) um")
        rails[net] = {
            "grid": [None if value is None else round(1000 * PEAK_SCALE * value, 3) for value in maps[net]],
            "worst": [x, y, 1000 * PEAK_SCALE * drop, place],
            "top_worst": 1000 * PEAK_SCALE * top_drop,
            "sites": {name: 1000 * PEAK_SCALE * total for name, total in totals.items()},
        }
    draw_map(out, {
        "die": [width, height],
        "supply_mv": 1000 * SUPPLY_V,
        "limit_mv": 1000 * limit_v,
        "peak_scale": PEAK_SCALE,
        "peak_mw": total_mw,
        "pad": pad,
        "bumps": bumps,
        "tiles": {name: box[:4] for name, box in tiles.items()},
        "keepout": monitor_box(*die),
        "rails": rails,
    })
    print(f"table: {out / 'ir_sites_table.rst'}")
    print(f"map: {out / 'ir_map.png'}")
    if failed:
        fail(f"{failed} site rails over {LIMIT_PCT}%")
    print("PASS ir_sites")


if __name__ == "__main__":
    main()
