#!/usr/bin/env python3
"""Open the signal pins of a block abstract to the router and clip its obstructions to the macro size."""
import argparse
import os
import re
import sys

import klayout.db as db

TECH_LEF = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                        "platforms", "asap7", "lef", "asap7_tech_1x_201209.lef")
TOKEN = re.compile(r'"[^"]*"|#[^\n]*|;|[^\s;"]+')
NAMED_BLOCKS = {"LAYER", "VIA", "VIARULE", "SITE", "NONDEFAULTRULE", "MACRO"}
KEYWORD_BLOCKS = {"UNITS", "PROPERTYDEFINITIONS", "SPACING", "BEGINEXT"}


class LefError(Exception):
    pass


class Word(str):
    """A token that remembers where it stands in the file."""

    def __new__(cls, text, start, end):
        word = super().__new__(cls, text)
        word.start, word.end = start, end
        return word


def tokens(text):
    return [Word(match.group(), match.start(), match.end())
            for match in TOKEN.finditer(text) if not match.group().startswith("#")]


def statement(words, index):
    try:
        end = words.index(";", index)
    except ValueError:
        raise LefError(f"statement {words[index]} has no ';'") from None
    return words[index:end], end + 1


def block_end(words, index, name):
    for position in range(index, len(words) - 1):
        if words[position] == "END" and words[position + 1] == name:
            return position + 2
    raise LefError(f"no END {name}")


def is_end(words, index, name):
    if index + 1 >= len(words):
        raise LefError(f"no END {name}")
    return words[index] == "END" and words[index + 1] == name


def number(word, units):
    try:
        return round(float(word) * units)
    except ValueError:
        raise LefError(f"not a number: {word}") from None


# technology spacing
def layer_spacing(path, min_spacing):
    """Per layer, the SPACING and the clearance that a router keeps from an obstruction.

    With USEMINSPACING OBS OFF a router measures an obstruction at its drawn
    width, so a wide obstruction takes the widest row of the SPACINGTABLE
    (0.072 um on ASAP7 M4 and M5) and not the layer's SPACING (0.024 um).
    """
    with open(path) as stream:
        words = tokens(stream.read())
    spacing, index = {}, 0
    obs_at_width = False
    while index < len(words):
        keyword = words[index]
        if keyword == "USEMINSPACING":
            body, index = statement(words, index)
            obs_at_width = body[1:3] == ["OBS", "OFF"]
        elif keyword == "END":
            index += 2
        elif keyword == "LAYER":
            name, index = words[index + 1], index + 2
            plain = narrow = wide = None
            while not is_end(words, index, name):
                body, index = statement(words, index)
                if body[0] == "SPACING" and len(body) == 2 and plain is None:
                    plain = float(body[1])
                elif body[:2] == ["SPACINGTABLE", "PARALLELRUNLENGTH"] and "WIDTH" in body:
                    rows = [position for position, word in enumerate(body) if word == "WIDTH"]
                    narrow = float(body[rows[0] + 2])
                    wide = float(body[rows[-1] + 2])
            index += 2
            value = plain if plain is not None else narrow
            if value is not None:
                clear = value
                if obs_at_width and not min_spacing and wide is not None:
                    clear = max(value, wide)
                spacing[name] = (value, clear)
        elif keyword in NAMED_BLOCKS:
            index = block_end(words, index + 2, words[index + 1])
        elif keyword in KEYWORD_BLOCKS:
            index = block_end(words, index + 1, keyword)
        else:
            index = statement(words, index)[1]
    return spacing


# geometry of a PORT or OBS
def geometry(words, index, units):
    """Layer groups in file order: [layer, header words, [(kind, mask, values, words)]]."""
    groups = []
    while words[index] != "END":
        body, index = statement(words, index)
        keyword = body[0]
        if keyword == "LAYER":
            groups.append([body[1], body, []])
            continue
        if not groups:
            raise LefError(f"{keyword} before any LAYER")
        mask = None
        values = body[1:]
        if values[:1] == ["MASK"]:
            mask, values = values[1], values[2:]
        if keyword in ("RECT", "POLYGON"):
            values = [number(word, units) for word in values]
            if keyword == "RECT" and len(values) != 4:
                raise LefError(f"RECT with {len(values)} values")
        elif keyword in ("PATH", "VIA", "ITERATE"):
            raise LefError(f"{keyword} in a PORT or OBS is not handled")
        groups[-1][2].append((keyword, mask, values, body))
    return groups, index + 1


def shape_region(kind, values):
    if kind == "RECT":
        x1, y1, x2, y2 = values
        return db.Region(db.Box(min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
    points = [db.Point(values[k], values[k + 1]) for k in range(0, len(values) - 1, 2)]
    return db.Region(db.Polygon(points))


def parse(text):
    words = tokens(text)
    units, macros, index = 1000, [], 0
    while index < len(words):
        keyword = words[index]
        if keyword == "END":
            index += 2
        elif keyword == "UNITS":
            end = block_end(words, index, "UNITS")
            body = words[index:end]
            if "DATABASE" in body:
                units = int(float(body[body.index("DATABASE") + 2]))
            index = end
        elif keyword == "MACRO":
            macro, index = parse_macro(words, index + 2, units, words[index + 1])
            macros.append(macro)
        elif keyword in NAMED_BLOCKS:
            index = block_end(words, index + 2, words[index + 1])
        elif keyword in KEYWORD_BLOCKS:
            index = block_end(words, index + 1, keyword)
        else:
            index = statement(words, index)[1]
    return units, macros


def parse_macro(words, index, units, name):
    macro = {"name": name, "origin": (0, 0), "size": None, "pins": [], "obs": []}
    while not is_end(words, index, name):
        keyword = words[index]
        if keyword == "PIN":
            pin_name, index = words[index + 1], index + 2
            pin = {"name": pin_name, "use": "SIGNAL", "groups": []}
            while not is_end(words, index, pin_name):
                if words[index] == "PORT":
                    groups, index = geometry(words, index + 1, units)
                    pin["groups"] += groups
                    continue
                body, index = statement(words, index)
                if body[0] == "USE":
                    pin["use"] = body[1]
            macro["pins"].append(pin)
            index += 2
        elif keyword == "OBS":
            groups, end = geometry(words, index + 1, units)
            macro["obs"].append((words[index], words[end - 1], groups))
            index = end
        elif keyword == "DENSITY":
            index = words.index("END", index) + 1
        else:
            body, index = statement(words, index)
            if keyword == "SIZE":
                macro["size"] = (number(body[1], units), number(body[3], units))
            elif keyword == "ORIGIN":
                macro["origin"] = (number(body[1], units), number(body[2], units))
    if macro["size"] is None:
        raise LefError(f"macro {name} has no SIZE")
    return macro, index + 2


def indentation(text, word):
    return text[text.rfind("\n", 0, word.start) + 1:word.start]


def keep_out(box, boundary, spacing, clear):
    """The pin grown by the spacing, and a corridor from the nearest macro edge along the pin.

    The corridor is as wide as the pin plus the clearance each side and stops
    at the far end of the pin. Past that end the block's own wire leaves the
    pin, and a deeper cut would uncover the ends of neighbouring wires.
    """
    left, bottom, right, top = boundary
    distance = [box.bottom - bottom, top - box.top, box.left - left, right - box.right]
    side = distance.index(min(distance))
    if side == 0:
        corridor = db.Box(box.left - clear, bottom, box.right + clear, box.top)
    elif side == 1:
        corridor = db.Box(box.left - clear, box.bottom, box.right + clear, top)
    elif side == 2:
        corridor = db.Box(left, box.bottom - clear, box.right, box.top + clear)
    else:
        corridor = db.Box(box.left, box.bottom - clear, right, box.top + clear)
    return db.Region(corridor) + db.Region(box.enlarged(spacing, spacing))


def rectangles(region):
    boxes = []
    for polygon in region.merged().each():
        for piece in polygon.decompose_convex(db.Polygon.PO_any):
            if not piece.is_box():
                raise LefError(f"obstruction piece {piece} is not a rectangle")
            boxes.append(piece.bbox())
    return sorted(boxes, key=lambda box: (box.bottom, box.left, box.top, box.right))


def open_macro(text, macro, units, spacing, cover=None):
    origin_x, origin_y = macro["origin"]
    width, height = macro["size"]
    boundary = (-origin_x, -origin_y, width - origin_x, height - origin_y)
    die = db.Box(*boundary)
    digits = len(str(units)) - 1

    def microns(value):
        return f"{value / units:.{digits}f}".rstrip("0").rstrip(".")

    # keep-outs per pin layer
    signal = [pin for pin in macro["pins"] if pin["use"] not in ("POWER", "GROUND")]
    if not signal:
        raise LefError(f"macro {macro['name']} has no signal pins")
    keep_outs = {}
    for pin in signal:
        for layer, _, shapes in pin["groups"]:
            if layer not in spacing:
                raise LefError(f"the technology LEF gives no spacing for pin layer {layer}")
            minimum, clear = (round(value * units) for value in spacing[layer])
            for kind, _, values, _ in shapes:
                if kind in ("RECT", "POLYGON"):
                    box = shape_region(kind, values).bbox()
                    keep_outs.setdefault(layer, db.Region())
                    keep_outs[layer] += keep_out(box, boundary, minimum, clear)

    # obstruction layers in file order
    order, merged = [], {}
    for _, _, groups in macro["obs"]:
        for layer, header, shapes in groups:
            if layer not in merged:
                order.append(layer)
                merged[layer] = (header, [])
            merged[layer][1].extend(shapes)

    # The layer above the pins stays closed over the keep-outs, so that a
    # router reaches each pin on its own layer from outside the block and
    # drops no via onto it inside the block's edge.
    covered = db.Region()
    if cover is not None:
        if cover in keep_outs:
            raise LefError(f"cover layer {cover} carries pins")
        for region in keep_outs.values():
            covered += region
        covered = covered.merged() & db.Region(die)
        if cover not in merged:
            raise LefError(f"the macro has no obstruction on cover layer {cover}")

    before = after = clipped = 0
    removed = {}
    lines = []
    indent_layer = indent_shape = None
    for layer in order:
        header, shapes = merged[layer]
        if indent_layer is None and shapes:
            indent_layer = indentation(text, header[0])
            indent_shape = indentation(text, shapes[0][3][0])
        before += sum(kind in ("RECT", "POLYGON") for kind, _, _, _ in shapes)
        region = db.Region()
        for kind, _, values, _ in shapes:
            if kind in ("RECT", "POLYGON"):
                region += shape_region(kind, values)
        region.merge()
        clipped += region.area() - (region & db.Region(die)).area()
        body = []
        if layer in keep_outs:
            if any(mask is not None for _, mask, _, _ in shapes):
                raise LefError(f"OBS on pin layer {layer} carries MASK, which a merge would lose")
            inside = region & db.Region(die)
            opened = inside - keep_outs[layer]
            removed[layer] = (inside.area() - opened.area(), inside.area())
            for box in rectangles(opened):
                body.append(f"RECT  {microns(box.left)} {microns(box.bottom)} "
                            f"{microns(box.right)} {microns(box.top)} ;")
        elif layer == cover:
            if any(mask is not None for _, mask, _, _ in shapes):
                raise LefError(f"OBS on cover layer {layer} carries MASK, which a merge would lose")
            closed = (region & db.Region(die)) + covered
            for box in rectangles(closed):
                body.append(f"RECT  {microns(box.left)} {microns(box.bottom)} "
                            f"{microns(box.right)} {microns(box.top)} ;")
        else:
            for kind, mask, values, words in shapes:
                mask_words = f"MASK {mask} " if mask is not None else ""
                if kind not in ("RECT", "POLYGON"):
                    body.append(" ".join(words) + " ;")
                    continue
                region = shape_region(kind, values)
                if region.bbox().inside(die):
                    body.append(text[words[0].start:words[-1].end] + " ;")
                    continue
                for box in rectangles(region & db.Region(die)):
                    body.append(f"RECT  {mask_words}{microns(box.left)} {microns(box.bottom)} "
                                f"{microns(box.right)} {microns(box.top)} ;")
        if body:
            lines.append(indent_layer + " ".join(header) + " ;")
            lines.extend(indent_shape + line for line in body)
        after += sum(line.startswith(("RECT", "POLYGON")) for line in body)

    pins = len(signal)
    layers = " ".join(f"{layer} (spacing {spacing[layer][0]:g} um, clearance {spacing[layer][1]:g} um)"
                      for layer in sorted(keep_outs))
    area = ", ".join(f"{layer} {cut / units ** 2:.3f} um2 ({100 * cut / max(total, 1):.2f}%)"
                     for layer, (cut, total) in sorted(removed.items()))
    summary = (f"open_pins: {macro['name']} signal pins {pins} on {layers}, "
               f"OBS rectangles {before} -> {after}, keep-out removed {area}, "
               f"clipped outside size {clipped / units ** 2:.3f} um2"
               + (f", {cover} closed over {covered.area() / units ** 2:.3f} um2" if cover else ""))
    return lines, summary


def rewrite(text, spacing, cover=None):
    units, macros = parse(text)
    if not macros:
        raise LefError("no MACRO")
    edits, summaries = [], []
    for macro in macros:
        lines, summary = open_macro(text, macro, units, spacing, cover)
        summaries.append(summary)
        sections = macro["obs"]
        if not sections:
            continue

        # The first OBS section takes every layer, and any later ones go.
        for position, (start, end, _) in enumerate(sections):
            line_start = text.rfind("\n", 0, start.start) + 1
            line_end = text.find("\n", end.end)
            line_end = len(text) if line_end < 0 else line_end + 1
            if position == 0:
                indent = indentation(text, start)
                block = [indent + "OBS"] + lines + [indent + "END"] if lines else []
                replacement = "".join(line + "\n" for line in block)
            else:
                replacement = ""
            edits.append((line_start, line_end, replacement))

    for start, end, replacement in sorted(edits, reverse=True):
        text = text[:start] + replacement + text[end:]
    return text, summaries


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("input")
    parser.add_argument("output")
    parser.add_argument("--tech", default=TECH_LEF)
    parser.add_argument("--min-spacing", action="store_true",
                        help="cut keep-outs at the layer's SPACING, whatever USEMINSPACING says")
    parser.add_argument("--cover", metavar="LAYER",
                        help="close this layer over the keep-outs of the pins below it")
    options = parser.parse_args()

    try:
        spacing = layer_spacing(options.tech, options.min_spacing)
        with open(options.input) as stream:
            text = stream.read()
        text, summaries = rewrite(text, spacing, options.cover)
    except (OSError, LefError, IndexError) as error:
        print(f"open_pins: FAIL: {options.input}: {error}", file=sys.stderr)
        return 2

    with open(options.output, "w") as stream:
        stream.write(text)
    for summary in summaries:
        print(summary)
    return 0


if __name__ == "__main__":
    sys.exit(main())
