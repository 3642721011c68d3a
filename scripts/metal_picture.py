# The metal revision's change as a picture: the top's outline and partitions, every grid spare, the spares
# that the change wires, and the wiring of the changed nets by layer group.
# klayout -zz -r scripts/metal_picture.py -rd def=DEF -rd changed=CHANGED_NETS -rd spares=SPARES_USED
#   -rd lefs="LEF ..." -rd out=PNG
import re
import sys

import pya


def fail(message):
    print("metal_picture: " + message)
    sys.exit(1)


def macro_sizes(paths):
    """{macro: (width, height)} in um from the LEF files."""
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif macro and words[:2] == ["END", macro]:
                    macro = None
    return sizes


def main():
    for key in ("def", "changed", "spares", "lefs", "out"):
        if key not in globals():
            fail("missing -rd %s" % key)
    text = open(globals()["def"]).read()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    if not die:
        fail("no DIEAREA")
    changed = set()
    for line in open(globals()["changed"]):
        words = line.split()
        if words and words[1:] != ["removed"]:
            changed.add(words[0])
    used = set(line.strip() for line in open(globals()["spares"]) if line.strip())
    sizes = macro_sizes(globals()["lefs"].split())

    layout = pya.Layout()
    layout.dbu = 1.0 / units
    top = layout.create_cell("metal_change")
    groups = {
        "outline": layout.layer(1, 0), "partition": layout.layer(2, 0), "spare": layout.layer(3, 0),
        "used": layout.layer(4, 0), "low": layout.layer(5, 0), "mid": layout.layer(6, 0), "high": layout.layer(7, 0),
    }
    top.shapes(groups["outline"]).insert(pya.Box(*[int(value) for value in die.groups()]))

    components = text[text.index("\nCOMPONENTS "):text.index("\nEND COMPONENTS")]
    spare_count = 0
    for match in re.finditer(r"^\s*- (\S+) (\S+)(?: \+ \w+ \w+)* \+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", components, re.M):
        name, master, x, y, orient = match.group(1), match.group(2), int(match.group(3)), int(match.group(4)), match.group(5)
        if master in sizes and master.startswith("avu_"):
            width, height = (round(size * units) for size in sizes[master])
            top.shapes(groups["partition"]).insert(pya.Box(x, y, x + width, y + height))
        elif name.startswith("grid_spare_"):
            spare_count += 1
            side = round((2.5 if name in used else 1.0) * units)
            top.shapes(groups["used" if name in used else "spare"]).insert(pya.Box(x - side, y - side, x + side, y + side))
    if not spare_count:
        fail("no grid spare in the DEF")

    nets = text[text.index("\nNETS "):text.index("\nEND NETS")]
    drawn = set()
    half = round(0.15 * units)
    for statement in re.finditer(r"^\s*- (\S+)(.*?);\s*$", nets, re.S | re.M):
        name = statement.group(1).replace("\\", "")
        if name not in changed:
            continue
        drawn.add(name)
        for piece in re.split(r"\+ ROUTED|\bNEW\b", statement.group(2))[1:]:
            words = piece.split()
            if not words:
                continue
            layer = words[0]
            number = int(re.sub(r"\D", "", layer) or 0)
            group = "low" if number <= 3 else "mid" if number <= 5 else "high"
            points = []
            last = None
            for x, y in re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", piece):
                if x == "*" and last:
                    x = last[0]
                if y == "*" and last:
                    y = last[1]
                last = (int(x), int(y))
                points.append(last)
            for a, b in zip(points, points[1:]):
                box = pya.Box(min(a[0], b[0]) - half, min(a[1], b[1]) - half, max(a[0], b[0]) + half, max(a[1], b[1]) + half)
                top.shapes(groups[group]).insert(box)
    missing = changed - drawn
    if missing:
        fail("%d changed nets not in the DEF, %s the first" % (len(missing), sorted(missing)[0]))

    view = pya.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    index = view.show_layout(layout, False)
    view.clear_layers()
    colors = {"outline": 0x000000, "partition": 0x808080, "spare": 0xc8c8c8, "used": 0xd00000,
              "low": 0x20a020, "mid": 0x2060e0, "high": 0xe08000}
    for group, layer in groups.items():
        node = pya.LayerPropertiesNode()
        node.source = "%d/0@%d" % (layout.get_info(layer).layer, index + 1)
        node.frame_color = colors[group]
        node.fill_color = colors[group]
        node.dither_pattern = 1 if group in ("outline", "partition") else 0
        node.width = 2 if group in ("outline", "partition") else 1
        view.insert_layer(view.end_layers(), node)
    view.max_hier()
    view.zoom_fit()
    view.save_image(globals()["out"], 1800, 1240)
    print("metal_picture: %d changed nets, %d of %d grid spares used" % (len(drawn), len(used), spare_count))


main()
