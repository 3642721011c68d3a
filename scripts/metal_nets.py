#!/usr/bin/env python3
"""Net wiring of a DEF for a metal-only change.

scratch PATCHED TECH_LEF CHANGED OUT   every net but the changed ones becomes fixed special wiring
splice PATCHED ROUTED CHANGED OUT      the changed nets take their wiring from the routed scratch DEF
compare BEFORE AFTER CHANGED           nets other than the changed ones whose wiring differs, clocks first
layers BEFORE AFTER CHANGED            wire and via count of the changed nets on each layer, before and after
"""
import re
import sys


def sections(text):
    """The DEF as head, NONDEFAULTRULES, SPECIALNETS, NETS and tail, by their statements."""
    parts = {}
    for name in ("NONDEFAULTRULES", "SPECIALNETS", "NETS"):
        match = re.search(r"^%s \d+ ;\n(.*?)^END %s\n" % (name, name), text, re.S | re.M)
        parts[name] = match
    return parts


def statements(body):
    """Statements of a section, each from its '- name' to its ';', keyed by name, in order."""
    result = {}
    for match in re.finditer(r"^\s*- (\S+)(.*?;)\s*$", body, re.S | re.M):
        result[match.group(1).replace("\\", "")] = match.group(0).strip("\n")
    return result


def read_names(path):
    """Names of the changed nets, and those of them that the change removed."""
    names = []
    removed = set()
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            names.append(words[0])
            if words[1:] == ["removed"]:
                removed.add(words[0])
            elif words[1:]:
                sys.exit("metal_nets: cannot read '%s' in %s" % (line.strip(), path))
    return names, removed


def layer_widths(lef_path, units):
    widths = {}
    layer = None
    with open(lef_path) as handle:
        for line in handle:
            words = line.split()
            if len(words) >= 2 and words[0] == "LAYER":
                layer = words[1]
            elif len(words) >= 2 and words[0] == "WIDTH" and layer and layer not in widths:
                widths[layer] = round(float(words[1]) * units)
            elif len(words) >= 2 and words[0] == "END" and words[1] == layer:
                layer = None
    return widths


def rule_widths(ndr_body):
    rules = {}
    for name, body in re.findall(r"-\s+(\S+)(.*?);", ndr_body, re.S):
        rules[name] = {layer: int(width) for layer, width in re.findall(r"\+ LAYER (\S+) WIDTH (\d+)", body)}
    return rules


def special_wiring(statement, widths, rules):
    """The routing of a regular net statement as special wiring, each path with its width and the half-width
    extension that a regular wire has at its ends."""
    match = re.search(r"\+ NONDEFAULTRULE (\S+)", statement)
    rule = rules.get(match.group(1), {}) if match else {}
    routed = re.search(r"\+ ROUTED (.*?)\s*;\s*$", statement, re.S)
    if not routed:
        return []
    out = []
    for piece in re.split(r"\s+NEW\s+", routed.group(1).strip()):
        tokens = re.findall(r"\([^)]*\)|\S+", piece)
        layer = tokens.pop(0)
        taper = False
        if tokens and tokens[0] == "TAPER":
            taper = True
            tokens.pop(0)
        width = widths[layer] if taper or layer not in rule else rule[layer]
        points = []
        via = None
        rect = None
        index = 0
        while index < len(tokens):
            token = tokens[index]
            if token.startswith("("):
                values = token.strip("()").split()
                points.append(values)
            elif token == "RECT":
                rect = tokens[index + 1].strip("()").split()
                index += 1
            elif token == "MASK":
                index += 1
            else:
                via = token
            index += 1
        # resolve '*' against the previous point
        resolved = []
        for values in points:
            x = values[0] if values[0] != "*" else resolved[-1][0]
            y = values[1] if values[1] != "*" else resolved[-1][1]
            ext = values[2] if len(values) > 2 else None
            resolved.append((x, y, ext))
        if rect is not None:
            x, y = int(resolved[0][0]), int(resolved[0][1])
            dx0, dy0, dx1, dy1 = (int(value) for value in rect)
            out.append("+ RECT %s ( %d %d ) ( %d %d )" % (layer, x + dx0, y + dy0, x + dx1, y + dy1))
            continue
        if via is not None and len(resolved) == 1:
            x, y, _ = resolved[0]
            out.append("%s 0 ( %s %s ) %s" % (layer, x, y, via))
            continue
        half = width // 2
        text = " ".join("( %s %s %s )" % (x, y, ext if ext is not None else half) for x, y, ext in resolved)
        if via is not None:
            text += " " + via
        out.append("%s %d %s" % (layer, width, text))
    return out


def scratch(patched_path, lef_path, changed_path, out_path):
    text = open(patched_path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    widths = layer_widths(lef_path, units)
    parts = sections(text)
    rules = rule_widths(parts["NONDEFAULTRULES"].group(1)) if parts["NONDEFAULTRULES"] else {}
    names, removed = read_names(changed_path)
    changed = set(names) - removed
    nets = statements(parts["NETS"].group(1))
    missing = changed - set(nets)
    if missing:
        sys.exit("metal_nets: changed nets not in %s: %s" % (patched_path, sorted(missing)[:5]))

    held = []
    kept = []
    for name, statement in nets.items():
        if name in changed:
            kept.append(re.sub(r"\s*\+ ROUTED .*?;\s*$", " ;", statement, flags=re.S))
            continue
        pins = re.search(r"^\s*- \S+(.*?)(?=\+|;)", statement, re.S).group(1)
        use = re.search(r"\+ USE (\S+)", statement)
        wiring = special_wiring(statement, widths, rules)
        head = re.match(r"^\s*- (\S+)", statement).group(1)
        body = "    - %s%s+ USE %s" % (head, pins.rstrip() + " ", use.group(1) if use else "SIGNAL")
        paths = [item for item in wiring if not item.startswith("+ RECT")]
        rects = [item for item in wiring if item.startswith("+ RECT")]
        if paths:
            body += "\n      + ROUTED " + "\n      NEW ".join(paths)
        for item in rects:
            body += "\n      " + item
        held.append(body + " ;")

    specials = statements(parts["SPECIALNETS"].group(1)) if parts["SPECIALNETS"] else {}
    special_text = "SPECIALNETS %d ;\n%s\n%s\nEND SPECIALNETS\n" % (
        len(specials) + len(held), "\n".join(specials.values()), "\n".join(held))
    net_text = "NETS %d ;\n%s\nEND NETS\n" % (len(kept), "\n".join(kept))
    special_span = parts["SPECIALNETS"].span()
    net_span = parts["NETS"].span()
    pieces = sorted([(special_span, special_text), (net_span, net_text)])
    result = text[:pieces[0][0][0]] + pieces[0][1] + text[pieces[0][0][1]:pieces[1][0][0]] + pieces[1][1] \
        + text[pieces[1][0][1]:]
    open(out_path, "w").write(result)
    print("metal_nets: %d nets held as fixed special wiring, %d left to route" % (len(held), len(kept)))


def splice(patched_path, routed_path, changed_path, out_path):
    text = open(patched_path).read()
    routed = statements(sections(open(routed_path).read())["NETS"].group(1))
    names, removed = read_names(changed_path)
    changed = [name for name in names if name not in removed]
    part = sections(text)["NETS"]
    nets = statements(part.group(1))
    for name in changed:
        if name not in routed or "+ ROUTED" not in routed[name]:
            sys.exit("metal_nets: changed net %s was not routed" % name)
        wiring = re.search(r"(\+ ROUTED .*?;)\s*$", routed[name], re.S).group(1)
        nets[name] = re.sub(r"\s*;\s*$", "", nets[name]) + "\n      " + wiring
    body = "NETS %d ;\n%s\nEND NETS\n" % (len(nets), "\n".join(nets.values()))
    open(out_path, "w").write(text[:part.start()] + body + text[part.end():])
    print("metal_nets: %d changed nets spliced in" % len(changed))


def normal(statement):
    return " ".join(statement.split())


def compare(before_path, after_path, changed_path):
    changed = set(read_names(changed_path)[0])
    failures = []
    for section in ("SPECIALNETS", "NETS"):
        before = statements(sections(open(before_path).read())[section].group(1))
        after = statements(sections(open(after_path).read())[section].group(1))
        for name, statement in before.items():
            if name in changed:
                continue
            if name not in after:
                failures.append((1, name, "removed"))
            elif normal(after[name]) != normal(statement):
                clock = "+ USE CLOCK" in statement
                failures.append((0 if clock else 1, name, "clock wiring changed" if clock else "wiring changed"))
        for name in after:
            if name not in before and name not in changed:
                failures.append((1, name, "added"))
    for _, name, what in sorted(failures):
        print("other net %s: %s" % (name, what))
    print("metal_nets: %d changed nets, %d other nets differ" % (len(changed), len(failures)))
    return 1 if failures else 0


def layer_counts(path, names):
    nets = statements(sections(open(path).read())["NETS"].group(1))
    counts = {}
    for name in names:
        if name not in nets:
            continue
        routed = re.search(r"\+ ROUTED (.*?);\s*$", nets[name], re.S)
        if not routed:
            continue
        for piece in re.split(r"\s+NEW\s+", routed.group(1).strip()):
            tokens = piece.split()
            layer = tokens[0]
            via = [token for token in tokens if token.startswith("VIA")]
            key = via[0][:5] if via else layer
            counts[key] = counts.get(key, 0) + 1
    return counts


def layers(before_path, after_path, changed_path):
    names = read_names(changed_path)[0]
    before = layer_counts(before_path, names)
    after = layer_counts(after_path, names)
    print("%-8s %8s %8s" % ("layer", "before", "after"))
    for key in sorted(set(before) | set(after)):
        print("%-8s %8d %8d" % (key, before.get(key, 0), after.get(key, 0)))
    return 0


if __name__ == "__main__":
    command = sys.argv[1] if len(sys.argv) > 1 else ""
    if command == "scratch" and len(sys.argv) == 6:
        scratch(*sys.argv[2:])
    elif command == "splice" and len(sys.argv) == 6:
        splice(*sys.argv[2:])
    elif command == "compare" and len(sys.argv) == 5:
        sys.exit(compare(*sys.argv[2:]))
    elif command == "layers" and len(sys.argv) == 5:
        sys.exit(layers(*sys.argv[2:]))
    else:
        sys.exit(__doc__)
