# IR drop map of lpm_cluster with the bump plan, drawn for scripts/ir_sites.py
# (klayout -z -r, for its Qt painter)

import json
import os
from pathlib import Path

import pya

data = json.loads(Path(os.environ["IR_MAP_DATA"]).read_text())
die_width, die_height = data["die"]
limit = data["limit_mv"]
supply = data["supply_mv"]

# page layout, in pixels at one pixel a micron
LEFT = 70
TOP = 100
GAP = 110
BAR_WIDTH = 22
BAR_HEIGHT = 600
RIGHT = 190
BOTTOM = 130
NO_CELLS = pya.QColor(215, 215, 215)
BUMP_COLOURS = {"VDD": pya.QColor(0, 0, 0), "VSS": pya.QColor(255, 255, 255), "VDD_MON": pya.QColor(220, 0, 220)}
BUMP_NAMES = {"VDD": "VDD bump", "VSS": "VSS bump", "VDD_MON": "VDD_MON, monitor supply"}


def colour(fraction):
    fraction = min(max(fraction, 0.0), 1.0)
    stops = [(0.0, (40, 60, 200)), (0.5, (60, 200, 80)), (0.75, (240, 220, 40)), (1.0, (220, 30, 30))]
    for (low, low_colour), (high, high_colour) in zip(stops, stops[1:]):
        if fraction <= high:
            part = (fraction - low) / (high - low)
            return pya.QColor(*(int(a + (b - a) * part) for a, b in zip(low_colour, high_colour)))
    return pya.QColor(*stops[-1][1])


def font(size, bold=False):
    chosen = pya.QFont("DejaVu Sans")
    chosen.setPixelSize(size)
    chosen.setBold(bold)
    return chosen


def pen(qcolour, width, style=None):
    chosen = pya.QPen(qcolour)
    chosen.setWidthF(width)
    if style is not None:
        chosen.setStyle(style)
    return chosen


def label(painter, x, y, text, size=12, bold=False, align_right=False):
    painter.setPen(pya.QColor(0, 0, 0))
    painter.setFont(font(size, bold))
    metrics = pya.QFontMetrics(painter.font)
    width = metrics.horizontalAdvance(text)
    if align_right:
        x -= width
    painter.drawText(int(x), int(y), text)
    return width


def boxed_label(painter, x, y, lines, size=11):
    painter.setFont(font(size))
    metrics = pya.QFontMetrics(painter.font)
    width = max(metrics.horizontalAdvance(line) for line in lines)
    height = metrics.height()
    painter.setPen(pen(pya.QColor(60, 60, 60), 0.8))
    painter.setBrush(pya.QBrush(pya.QColor(255, 255, 255, 215)))
    painter.drawRect(pya.QRectF(x - 2, y - 1, width + 4, height * len(lines) + 2))
    painter.setPen(pya.QColor(0, 0, 0))
    for index, line in enumerate(lines):
        painter.drawText(int(x), int(y + height * (index + 1) - metrics.descent()), line)


def bump_marker(painter, x, y, size, kind):
    half = size / 2.0
    painter.setBrush(pya.QBrush())
    if kind == "VDD":
        painter.setPen(pen(BUMP_COLOURS[kind], 2.0))
        painter.drawRect(pya.QRectF(x - half, y - half, size, size))
    elif kind == "VSS":
        painter.setPen(pen(pya.QColor(0, 0, 0), 3.5))
        painter.drawEllipse(pya.QPointF(x, y), half, half)
        painter.setPen(pen(BUMP_COLOURS[kind], 1.8))
        painter.drawEllipse(pya.QPointF(x, y), half, half)
    else:
        painter.setPen(pen(BUMP_COLOURS[kind], 2.5))
        diamond = pya.QPolygonF([pya.QPointF(x, y - half), pya.QPointF(x + half, y),
                                 pya.QPointF(x, y + half), pya.QPointF(x - half, y)])
        painter.drawPolygon(diamond)


def worst_marker(painter, x, y):
    painter.setBrush(pya.QBrush())
    for qcolour, width in ((pya.QColor(255, 255, 255), 4.0), (pya.QColor(0, 0, 0), 2.0)):
        painter.setPen(pen(qcolour, width))
        painter.drawEllipse(pya.QPointF(x, y), 9, 9)
        painter.drawLine(pya.QLineF(x - 15, y, x - 4, y))
        painter.drawLine(pya.QLineF(x + 4, y, x + 15, y))
        painter.drawLine(pya.QLineF(x, y - 15, x, y - 4))
        painter.drawLine(pya.QLineF(x, y + 4, x, y + 15))


def draw_rail(painter, left, net, rail):
    def point(x, y):
        return left + x, TOP + die_height - y

    image = pya.QImage(die_width, die_height, pya.QImage.Format_RGB32)
    image.fill(NO_CELLS)
    grid = rail["grid"]
    for row in range(die_height):
        for column in range(die_width):
            value = grid[row * die_width + column]
            if value is not None:
                image.setPixel(column, die_height - 1 - row, colour(value / limit).rgb)
    painter.drawImage(pya.QPoint(left, TOP), image)

    # monitor keep-out
    x0, y0, x1, y1 = data["keepout"]
    painter.setBrush(pya.QBrush(pya.QColor(0, 0, 0), pya.Qt.BDiagPattern))
    painter.setPen(pen(pya.QColor(0, 0, 0), 1.5, pya.Qt.DashLine))
    painter.drawRect(pya.QRectF(*point(x0, y1), x1 - x0, y1 - y0))

    for x, y, kind in data["bumps"]:
        bump_marker(painter, *point(x, y), data["pad"], kind)

    # tile outlines
    for name, (x0, y0, x1, y1) in sorted(data["tiles"].items()):
        painter.setBrush(pya.QBrush())
        painter.setPen(pen(pya.QColor(0, 0, 0), 1.2))
        painter.drawRect(pya.QRectF(*point(x0, y1), x1 - x0, y1 - y0))
        x, y = point(x0, y1)
        boxed_label(painter, x + 5, y + 5, [name, f"{rail['sites'][name]:.2f} mV"])

    # worst point
    x, y, drop, place = rail["worst"]
    worst_marker(painter, *point(x, y))
    text = [f"worst {drop:.2f} mV", f"{100 * drop / supply:.2f}%, {place}"]
    px, py = point(x, y)
    boxed_label(painter, min(max(px - 50, left + 4), left + die_width - 110), py + 18, text)

    # die, axes and title
    painter.setBrush(pya.QBrush())
    painter.setPen(pen(pya.QColor(0, 0, 0), 1.5))
    painter.drawRect(pya.QRectF(left, TOP, die_width, die_height))
    for x in range(0, die_width + 1, 100):
        painter.drawLine(pya.QLineF(left + x, TOP + die_height, left + x, TOP + die_height + 5))
        label(painter, left + x - 10, TOP + die_height + 19, f"{x}", 11)
    for y in range(0, die_height + 1, 100):
        painter.drawLine(pya.QLineF(left - 5, TOP + die_height - y, left, TOP + die_height - y))
        label(painter, left - 8, TOP + die_height - y + 4, f"{y}", 11, align_right=True)
    label(painter, left + die_width - 10, TOP + die_height + 34, "um", 11)
    label(painter, left, TOP - 28, net, 18, bold=True)
    label(painter, left + 55, TOP - 28, f"worst {drop:.2f} mV, {100 * drop / supply:.2f}% of {supply / 1000:g} V, {place}", 13)
    label(painter, left + 55, TOP - 12, f"top grid outside the tiles at most {rail['top_worst']:.2f} mV", 12)


def draw_bar(painter, left):
    top = TOP + (die_height - BAR_HEIGHT) // 2
    painter.setRenderHint(pya.QPainter.Antialiasing, False)
    for step in range(BAR_HEIGHT):
        painter.setPen(colour(1.0 - step / (BAR_HEIGHT - 1)))
        painter.drawLine(left, top + step, left + BAR_WIDTH, top + step)
    painter.setRenderHint(pya.QPainter.Antialiasing, True)
    painter.setBrush(pya.QBrush())
    painter.setPen(pen(pya.QColor(0, 0, 0), 1.0))
    painter.drawRect(left, top, BAR_WIDTH, BAR_HEIGHT)
    millivolts = 0.0
    while millivolts <= limit + 1e-9:
        y = top + BAR_HEIGHT * (1.0 - millivolts / limit)
        painter.drawLine(pya.QLineF(left - 5, y, left, y))
        label(painter, left - 8, y + 4, f"{millivolts:g}", 11, align_right=True)
        millivolts += 3.0
    percent = 0.0
    while percent <= 100 * limit / supply + 1e-9:
        y = top + BAR_HEIGHT * (1.0 - percent * supply / 100 / limit)
        painter.drawLine(pya.QLineF(left + BAR_WIDTH, y, left + BAR_WIDTH + 5, y))
        label(painter, left + BAR_WIDTH + 8, y + 4, f"{percent:.1f}", 11)
        percent += 0.5
    label(painter, left - 8, top - 12, "mV", 12, align_right=True)
    label(painter, left + BAR_WIDTH + 8, top - 12, "%", 12)
    label(painter, left - 30, top - 46, f"drop at {data['peak_scale']:g} x peak", 12)
    label(painter, left - 30, top - 30, f"% of {supply / 1000:g} V on the right", 11)
    label(painter, left - 30, top + BAR_HEIGHT + 24, f"top of scale: the {100 * limit / supply:g}% limit", 11)


def draw_legend(painter, top):
    x = LEFT
    counts = {}
    for _, _, kind in data["bumps"]:
        counts[kind] = counts.get(kind, 0) + 1
    for kind in ("VDD", "VSS", "VDD_MON"):
        if kind in counts:
            bump_marker(painter, x + 8, top, data["pad"], kind)
            x += 22 + label(painter, x + 22, top + 4, f"{BUMP_NAMES[kind]} ({counts[kind]})", 12) + 26
    painter.setPen(pen(pya.QColor(0, 0, 0), 1.2))
    painter.setBrush(pya.QBrush())
    painter.drawRect(pya.QRectF(x, top - 8, 22, 16))
    x += 30 + label(painter, x + 30, top + 4, "tile site", 12) + 26
    painter.setBrush(pya.QBrush(pya.QColor(0, 0, 0), pya.Qt.BDiagPattern))
    painter.setPen(pen(pya.QColor(0, 0, 0), 1.5, pya.Qt.DashLine))
    painter.drawRect(pya.QRectF(x, top - 8, 22, 16))
    x += 30 + label(painter, x + 30, top + 4, "monitor keep-out", 12) + 26

    x = LEFT
    top += 30
    worst_marker(painter, x + 8, top)
    x += 30 + label(painter, x + 30, top + 4, "worst point of the rail", 12) + 26
    painter.setPen(pen(pya.QColor(0, 0, 0), 0.8))
    painter.setBrush(pya.QBrush(NO_CELLS))
    painter.drawRect(pya.QRectF(x, top - 8, 22, 16))
    x += 30 + label(painter, x + 30, top + 4, "no supply node (no cells)", 12) + 26
    painter.setPen(pya.QColor(0, 0, 0))
    label(painter, LEFT, top + 30, "Tile labels give the site's worst drop: the top's drop at the tile's supply pins "
          "plus the tile's own worst drop.", 12)


width = LEFT + 2 * die_width + GAP + RIGHT
height = TOP + die_height + BOTTOM
page = pya.QImage(width, height, pya.QImage.Format_RGB32)
page.fill(pya.QColor(255, 255, 255))
painter = pya.QPainter(page)
painter.setRenderHint(pya.QPainter.Antialiasing, True)
painter.setPen(pya.QColor(0, 0, 0))
label(painter, LEFT, 30, f"lpm_cluster static IR drop at {data['peak_scale']:g} x peak "
      f"({data['peak_mw']:.1f} mW at peak, the sustained workload's)", 16, bold=True)
label(painter, LEFT, 52, "the top grid's drop, and inside each tile site the top's drop at the site plus the tile's own", 13)
for index, net in enumerate(("VDD", "VSS")):
    draw_rail(painter, LEFT + index * (die_width + GAP), net, data["rails"][net])
draw_bar(painter, LEFT + 2 * die_width + GAP + 70)
draw_legend(painter, TOP + die_height + 58)
painter.end()
if not page.save(os.environ["IR_MAP_PNG"], "PNG"):
    raise RuntimeError(f"cannot write {os.environ['IR_MAP_PNG']}")
