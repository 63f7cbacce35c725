#!/usr/bin/env python3
"""Draw a PNG of a placed or routed layout: SRAM macros, cell density and pins by side.

usage: $PYTHON_EXE scripts/layout_picture.py LAYOUT PICTURE.png [WIDTH]

LAYOUT is an .odb, or a DEF that is read with the ASAP7 LEFs. WIDTH is 900 pixels by default.
Density counts every cell but fill and decaps, over the part of each bin that no macro covers.
"""
import glob
import os
import subprocess
import sys
import tempfile

import klayout.db as db
import klayout.lay as lay
import numpy

BIN_UM = 2.16
HEAT = (0xffffcc, 0xffeda0, 0xfed976, 0xfeb24c, 0xfd8d3c,
        0xfc4e2a, 0xe31a1c, 0xbd0026, 0x800026, 0x4d0013)
PINS = (("snp_* (west)", ("snp_",), 0x1a9850),
        ("slc* (east)", ("slc",), 0x7b3294),
        ("clk, rst_n, scan, test (south)", ("clk", "rst", "scan", "test"), 0x000000),
        ("other", ("",), 0x909090))
MACRO_FILLS, MACRO_FRAME, INK = (0x8fb0d8, 0x5f80b0, 0xc0d4ec), 0x1f3a60, 0x202020

DUMP = """
set block [ord::get_db_block]
set out [open {%s} w]
set die [$block getDieArea]
puts $out "DIE [$block getDefUnits] [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER"} continue
  set box [$inst getBBox]
  puts $out "[$master getType] [$master getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
foreach term [$block getBTerms] {
  if {[$term getSigType] in {POWER GROUND} || [llength [$term getBPins]] == 0} continue
  set box [$term getBBox]
  puts $out "PIN [$term getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
close $out
"""


def read_layout(source, folder):
    if source.endswith(".odb"):
        load = f"read_db {{{source}}}\n"
    else:
        kit = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
        lefs = [os.path.join(kit, "asap7_tech_1x_201209.lef")]
        lefs += sorted(glob.glob(os.path.join(kit, "asap7sc7p5t_28_*_1x_220121a.lef")))
        lefs += sorted(glob.glob(os.path.join(kit, "fakeram*.lef")))
        load = "".join(f"read_lef {{{lef}}}\n" for lef in lefs) + f"read_def {{{source}}}\n"
    script, dump = os.path.join(folder, "dump.tcl"), os.path.join(folder, "dump.txt")
    with open(script, "w") as handle:
        handle.write(load + DUMP % dump)
    run = subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", "2", "-exit", script],
                         capture_output=True, text=True)
    if run.returncode != 0 or not os.path.exists(dump):
        sys.exit(f"layout_picture: OpenROAD could not read {source}\n{run.stdout[-2000:]}{run.stderr[-2000:]}")
    rows = [line.split() for line in open(dump)]
    die = [int(value) for value in rows[0][1:]]
    cells = numpy.array([row[2:] for row in rows if row[0] not in ("DIE", "BLOCK", "PIN")], dtype=float)
    macros = [(row[1], [int(value) for value in row[2:]]) for row in rows if row[0] == "BLOCK"]
    pins = [(row[1], [int(value) for value in row[2:]]) for row in rows if row[0] == "PIN"]
    return die, cells.reshape(-1, 4), macros, pins


def density(die, cells, macros, bin_size):
    units, x0, y0, x1, y1 = die
    columns, rows = int(numpy.ceil((x1 - x0) / bin_size)), int(numpy.ceil((y1 - y0) / bin_size))
    xs = numpy.minimum(x0 + bin_size * numpy.arange(columns + 1), x1)
    ys = numpy.minimum(y0 + bin_size * numpy.arange(rows + 1), y1)
    area = numpy.histogram2d((cells[:, 0] + cells[:, 2]) / 2, (cells[:, 1] + cells[:, 3]) / 2, (xs, ys),
                             weights=(cells[:, 2] - cells[:, 0]) * (cells[:, 3] - cells[:, 1]))[0]

    # bin area left free by the macros
    free = numpy.outer(numpy.diff(xs), numpy.diff(ys))
    for _, (mx0, my0, mx1, my1) in macros:
        overlap_x = numpy.clip(numpy.minimum(xs[1:], mx1) - numpy.maximum(xs[:-1], mx0), 0, None)
        overlap_y = numpy.clip(numpy.minimum(ys[1:], my1) - numpy.maximum(ys[:-1], my0), 0, None)
        free -= numpy.outer(overlap_x, overlap_y)
    free = numpy.maximum(free, 0.2 * bin_size * bin_size)
    return xs, ys, numpy.clip(area / free, 0, 1)


def main():
    if len(sys.argv) not in (3, 4):
        sys.exit(__doc__.strip())
    source, picture = sys.argv[1], sys.argv[2]
    width = int(sys.argv[3]) if len(sys.argv) == 4 else 900
    if not os.access(source, os.R_OK) or not source.endswith((".odb", ".def")):
        sys.exit(f"layout_picture: cannot read {source} (an .odb or .def is needed)")
    with tempfile.TemporaryDirectory() as folder:
        die, cells, macros, pins = read_layout(source, folder)
    units, x0, y0, x1, y1 = die

    # picture frame, with marks and text sized for a 900 pixel picture
    margin, legend_rows = 18, 4
    scale = (x1 - x0) / (width - 2 * margin * width / 900)
    pixel = lambda count: int(round(count * scale * width / 900))
    frame = db.Box(x0 - pixel(margin), y0 - pixel(margin + 30 * legend_rows + 12),
                   x1 + pixel(margin), y1 + pixel(margin + 4))
    height = int(round(frame.height() / scale))

    layout = db.Layout()
    layout.dbu = 1.0 / units
    top = layout.create_cell("picture")
    styles = []

    def layer(fill, frame_colour=None):
        styles.append((fill, fill if frame_colour is None else frame_colour))
        return top.shapes(layout.layer(len(styles), 0))

    # std_font letters are 0.7 um tall at unit size, and capitals only
    def text(shapes, string, x, y, pixels=12, centred=False):
        region = db.TextGenerator.default_generator().text(string, layout.dbu, pixel(pixels) * layout.dbu / 0.7)
        x -= region.bbox().width() // 2 if centred else 0
        shapes.insert(region.moved(x, y))
        return x + region.bbox().width()

    # cell density under the macros
    xs, ys, fraction = density(die, cells, macros, BIN_UM * units)
    heat = [layer(colour) for colour in HEAT]
    for (column, row), value in numpy.ndenumerate(fraction):
        if value > 0:
            level = min(int(value * len(HEAT)), len(HEAT) - 1)
            heat[level].insert(db.Box(int(xs[column]), int(ys[row]), int(xs[column + 1]), int(ys[row + 1])))
    masters = sorted({name for name, _ in macros})
    macro_shapes = [layer(MACRO_FILLS[index % 3], MACRO_FRAME) for index in range(len(masters))]
    for name, box in macros:
        macro_shapes[masters.index(name)].insert(db.Box(*box))
    ink = layer(INK)
    outline = db.Box(x0, y0, x1, y1)
    ink.insert(db.Region(outline.enlarged(pixel(1))) - db.Region(outline.enlarged(-pixel(1))))

    # channel widths between macro columns, above the die
    spans = sorted((box[0], box[2]) for _, box in macros)
    columns = []
    for left, right in spans:
        if columns and left <= columns[-1][1]:
            columns[-1][1] = max(columns[-1][1], right)
        else:
            columns.append([left, right])
    edges = [(columns[index][1], columns[index + 1][0]) for index in range(len(columns) - 1)]
    if columns and columns[-1][1] < x1:
        edges.append((columns[-1][1], x1))
    for left, right in edges:
        text(ink, f"{(right - left) / units:.1f}", (left + right) // 2, y1 + pixel(5), 11, True)

    # pins as ticks outside the die edge
    groups = [layer(colour) for _, _, colour in PINS]
    used = set()
    tick, thick = pixel(10), pixel(3)
    for name, (px0, py0, px1, py1) in pins:
        group = next(index for index, (_, prefixes, _) in enumerate(PINS) if name.startswith(prefixes))
        used.add(group)
        centre_x, centre_y = (px0 + px1) // 2, (py0 + py1) // 2
        side = min((centre_x - x0, "W"), (x1 - centre_x, "E"), (centre_y - y0, "S"), (y1 - centre_y, "N"))[1]
        if side in "WE":
            edge = x0 - tick if side == "W" else x1
            groups[group].insert(db.Box(edge, centre_y - thick // 2, edge + tick, centre_y + thick // 2))
        else:
            edge = y0 - tick if side == "S" else y1
            groups[group].insert(db.Box(centre_x - thick // 2, edge, centre_x + thick // 2, edge + tick))

    # legend and scale bar
    swatch, row_y = pixel(14), [y0 - pixel(margin + 30 * (row + 1)) for row in range(legend_rows)]
    x = x0
    for name, shapes in zip(masters, macro_shapes):
        shapes.insert(db.Box(x, row_y[0], x + 2 * swatch, row_y[0] + swatch))
        count = sum(master == name for master, _ in macros)
        x = text(ink, f"{name} ({count})", x + 2 * swatch + pixel(8), row_y[0]) + pixel(30)
    for level, shapes in enumerate(heat):
        shapes.insert(db.Box(x0 + 2 * level * swatch, row_y[1], x0 + 2 * level * swatch + 2 * swatch, row_y[1] + swatch))
    text(ink, f"0 to 100% cell area per {BIN_UM:g} um bin", x0 + 2 * len(HEAT) * swatch + pixel(8), row_y[1])
    x = x0
    for group in sorted(used):
        groups[group].insert(db.Box(x, row_y[2], x + 2 * swatch, row_y[2] + swatch))
        x = text(ink, PINS[group][0] + " pins", x + 2 * swatch + pixel(8), row_y[2]) + pixel(30)
    bar = 10 * units if (x1 - x0) < 100 * units else 20 * units
    ink.insert(db.Box(x0, row_y[3] + pixel(4), x0 + bar, row_y[3] + pixel(10)))
    x = text(ink, f"{bar // units} um", x0 + bar + pixel(8), row_y[3]) + pixel(30)
    text(ink, "figures above the die: channel widths in um", x, row_y[3])

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.show_layout(layout, False)
    view.max_hier()
    view.clear_layers()
    for number, (fill, frame_colour) in enumerate(styles, start=1):
        node = lay.LayerPropertiesNode()
        node.source = f"{number}/0@1"
        node.fill_color, node.frame_color, node.dither_pattern = fill, frame_colour, 0
        view.insert_layer(view.end_layers(), node)
    view.save_image_with_options(picture, width, height, 1, 2, 0, frame.to_dtype(layout.dbu), False)
    print(f"wrote {picture} ({width} x {height})")


if __name__ == "__main__":
    main()
