#!/usr/bin/env python3
"""Per-rail static IR-drop maps of the virus run at each level, as PNG pictures."""

import argparse
import pathlib
import struct
import sys
import zlib

import klayout.db as kdb
import numpy

import ir_rails

# Blue for no drop through green and yellow to red for the worst
COLORS = numpy.array([(32, 48, 160), (32, 150, 220), (60, 190, 90), (240, 220, 40), (220, 40, 30)], dtype=float)
BACKGROUND = (60, 60, 60)
TEXT_HEIGHT = 14


def colorize(values):
    """RGB of values in 0 to 1."""
    position = numpy.clip(values, 0.0, 1.0) * (len(COLORS) - 1)
    low = numpy.minimum(position.astype(int), len(COLORS) - 2)
    weight = (position - low)[..., None]
    return (COLORS[low] * (1 - weight) + COLORS[low + 1] * weight).astype(numpy.uint8)


def raster(xs, ys, drops, width_limit):
    """Worst drop per pixel. Empty pixels take their neighbours' worst, a few pixels deep."""
    xs, ys, drops = numpy.asarray(xs), numpy.asarray(ys), numpy.asarray(drops)
    span_x, span_y = xs.max() - xs.min(), ys.max() - ys.min()
    # One pixel holds a few pins on average, so the rows of cells do not show as stripes.
    pixel = max(max(span_x, span_y) / width_limit, 1.5 * numpy.sqrt(max(span_x * span_y, 1e-6) / len(xs)))
    columns, rows = int(span_x / pixel) + 1, int(span_y / pixel) + 1
    column = ((xs - xs.min()) / pixel).astype(int)
    row = (rows - 1) - ((ys - ys.min()) / pixel).astype(int)
    image = numpy.full((rows, columns), numpy.nan)
    flat = image.reshape(-1)
    # Pins are written in rising order of drop, so each pixel keeps its worst.
    order = numpy.argsort(drops)
    flat[row[order] * columns + column[order]] = drops[order]
    for _ in range(4):
        empty = numpy.isnan(image)
        if not empty.any():
            break
        padded = numpy.pad(image, 1, constant_values=numpy.nan)
        neighbours = numpy.stack([padded[1 + dy:rows + 1 + dy, 1 + dx:columns + 1 + dx]
                                  for dy in (-1, 0, 1) for dx in (-1, 0, 1)])
        filled = numpy.where(numpy.isnan(neighbours), -numpy.inf, neighbours).max(axis=0)
        image[empty & numpy.isfinite(filled)] = filled[empty & numpy.isfinite(filled)]
    return image


def text_mask(text, height):
    """Coverage (0 to 1) of a line of text, height pixels tall, from the layout tool's own font."""
    region = kdb.TextGenerator.default_generator().text(text, 0.001)
    box = region.bbox()
    step = max(1, round(box.height() / (0.8 * height)))
    columns = box.width() // step + 2
    area = region.rasterize(kdb.Point(box.left, box.bottom - step * height // 10), kdb.Vector(step, step), columns, height)
    return numpy.flipud(numpy.array(area, dtype=float) / step ** 2)


def stamp(canvas, mask, top, left, color=(255, 255, 255)):
    height, width = mask.shape
    width = min(width, canvas.shape[1] - left)
    part = canvas[top:top + height, left:left + width].astype(float)
    cover = mask[:, :width, None]
    canvas[top:top + height, left:left + width] = (part * (1 - cover) + numpy.array(color) * cover).astype(numpy.uint8)


def write_png(path, pixels):
    height, width, _ = pixels.shape
    raw = b"".join(b"\x00" + pixels[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    path.write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def picture(level, net, xs, ys, drops, supply, width_limit):
    image = raster(xs, ys, drops, width_limit)
    worst = max(drops)
    at = drops.index(worst)
    zoom = max(1, int(600 / max(image.shape)))
    body = colorize(numpy.nan_to_num(image, nan=0.0) / (worst or 1.0))
    body[numpy.isnan(image)] = BACKGROUND
    body = body.repeat(zoom, axis=0).repeat(zoom, axis=1)

    # The layout font has capitals only, so the figures are given in volts and percent rather than mV.
    title = (f"{level} {net}: worst static drop {worst:.4f} V ({100 * worst / supply:.2f}% of {supply:g} V) "
             f"at x {xs[at]:.1f} y {ys[at]:.1f} um")
    title_mask = text_mask(title, TEXT_HEIGHT)
    scale_text = text_mask("0 V", TEXT_HEIGHT)
    worst_text = text_mask(f"{worst:.4f} V", TEXT_HEIGHT)
    margin = 8
    width = max(body.shape[1], title_mask.shape[1], 300) + 2 * margin
    bar_height = 12
    height = margin + TEXT_HEIGHT + margin + body.shape[0] + margin + bar_height + 4 + TEXT_HEIGHT + margin
    canvas = numpy.zeros((height, width, 3), dtype=numpy.uint8)
    canvas[:] = (20, 20, 20)

    # Title, map, legend strip
    stamp(canvas, title_mask, margin, margin)
    top = 2 * margin + TEXT_HEIGHT
    canvas[top:top + body.shape[0], margin:margin + body.shape[1]] = body
    top += body.shape[0] + margin
    bar_width = width - 2 * margin
    canvas[top:top + bar_height, margin:margin + bar_width] = colorize(numpy.linspace(0, 1, bar_width))[None, :, :]
    top += bar_height + 4
    stamp(canvas, scale_text, top, margin)
    stamp(canvas, worst_text, top, max(margin, width - margin - worst_text.shape[1]))
    return canvas, worst


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--signoff", default="build/signoff", help="folder of the sign-off outputs")
    parser.add_argument("--levels", nargs="+", default=["phv_tile", "phv_top"])
    parser.add_argument("--supply", type=float, default=0.63, help="volts at the power corner")
    parser.add_argument("--out", default="doc/images")
    parser.add_argument("--width", type=int, default=900, help="most map pixels along the longer side")
    options = parser.parse_args()

    status = 0
    out = pathlib.Path(options.out)
    out.mkdir(parents=True, exist_ok=True)
    for level in options.levels:
        try:
            for net, path in ir_rails.rails(pathlib.Path(options.signoff) / level / "ir").items():
                xs, ys, volts = ir_rails.read(path)
                canvas, worst = picture(level, net, xs, ys, ir_rails.drops(volts, options.supply), options.supply, options.width)
                target = out / f"ir_{level}_{net}.png"
                write_png(target, canvas)
                print(f"{level} {net}: {target}, worst drop {1e3 * worst:.2f} mV")
        except ir_rails.Unreadable as error:
            print(f"FAIL {level}: {error}")
            status = 1
    return status


if __name__ == "__main__":
    sys.exit(main())
