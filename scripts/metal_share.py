#!/usr/bin/env python3
"""Existing nets that a metal-only change can take instead of spare gates.

metal_share.py LIBERTY_FOLDER NETLIST SPEC OUT

LIBERTY_FOLDER holds the kit's Liberty files; NETLIST is the routed design's flat gate-level Verilog. SPEC names sources and terms:

    source NAME port PORT        the net of an input or output port
    source NAME flop PATTERN     the QN net of the one flop whose name matches PATTERN (* and ? are wildcards)
    term NAME EXPRESSION         a net of the design that computes EXPRESSION over the sources (~ & | ^)

For each term the script lists every net whose fan-in cone, traced through combinational cells to flops,
ports, macros and tie cells, reaches only the sources that the expression names, and whose function equals
the expression's on every one of the 2^n values of those n sources (n at most 16). Such a net computes the
term exactly. OUT receives 'set METAL_SHARED {NAME {NET ...} ...}' for the metal stage, each term's nets
ordered by the strength of their drivers, then the fewest loads, then the name; the stage takes the first,
or the one nearest to a place that it names. A term that no net computes, an unknown
cell or an unreadable line ends the script with an error: the metal stage must not start without its terms.
Cell functions come from the kit's Liberty files at the slow corner.
"""
import glob
import gzip
import os
import re
import sys


def liberty_cells(folder):
    """{cell: ({pin: (direction, function)}, sequential)} from every Liberty file of the slow corner."""
    cells = {}
    files = sorted(glob.glob(os.path.join(folder, "asap7sc7p5t_*_SS_nldm_*.lib*")))
    files = [name for name in files if "FAKE" not in name]
    if not files:
        sys.exit("metal_share: no Liberty files in %s" % folder)
    for name in files:
        opener = gzip.open if name.endswith(".gz") else open
        with opener(name, "rt") as handle:
            text = handle.read()
        starts = [match for match in re.finditer(r'^\s*cell\s*\(\s*"?(\w+)"?\s*\)\s*\{', text, re.M)]
        for index, match in enumerate(starts):
            end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
            body = text[match.end():end]
            pins = {}
            for pin in re.finditer(r'\bpin\s*\(\s*"?(\w+)"?\s*\)\s*\{', body):
                own = top_level(body, pin.end())
                direction = re.search(r'\bdirection\s*:\s*"?(\w+)', own)
                function = re.search(r'\bfunction\s*:\s*"([^"]*)"', own)
                pins[pin.group(1)] = (direction.group(1) if direction else None,
                                      function.group(1) if function else None)
            sequential = re.search(r'^\s*(ff|latch)\s*\(', body, re.M) is not None
            cells[match.group(1)] = (pins, sequential)
    return cells


def top_level(text, start):
    """The attributes of the group that opens just before start, without its nested groups."""
    depth = 1
    kept = []
    position = start
    while depth and position < len(text):
        char = text[position]
        if char == "{":
            depth += 1
        elif char == "}":
            depth -= 1
        elif depth == 1:
            kept.append(char)
        position += 1
    return "".join(kept)


def read_netlist(path):
    """Instances as (name, cell, {pin: net}) and the module's input and output ports."""
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    ports = set()
    instances = []
    for statement in text.split(";"):
        statement = " ".join(statement.split())
        declaration = re.match(r"^(input|output) (\[(\d+):(\d+)\] )?(.*)$", statement)
        if declaration:
            for name in declaration.group(5).split(","):
                name = name.strip()
                if declaration.group(2):
                    high, low = int(declaration.group(3)), int(declaration.group(4))
                    for bit in range(min(high, low), max(high, low) + 1):
                        ports.add("%s[%d]" % (name, bit))
                else:
                    ports.add(name)
            continue
        match = re.match(r"^(\w+) (\\\S+|\S+) \((.*)\)$", statement)
        if not match or match.group(1) in ("module", "wire", "assign"):
            continue
        pins = dict(re.findall(r"\.(\w+)\(\s*([^()]*?)\s*\)", match.group(3)))
        instances.append((match.group(2).lstrip("\\"), match.group(1), pins))
    return instances, ports


def compile_function(expression, mask):
    """A Liberty function as a Python function of a {pin: bit vector} map."""
    text = expression.replace("!", "~").replace("*", "&").replace("+", "|")
    if re.search(r"[^\w\s~&|^()]", text):
        raise ValueError("cannot read the function '%s'" % expression)
    text = re.sub(r"\b([A-Za-z_]\w*)\b", lambda m: 'env["%s"]' % m.group(1), text)
    return eval("lambda env: (%s) & %d" % (text, mask))


def main():
    if len(sys.argv) != 5:
        sys.exit(__doc__)
    folder, netlist, spec_path, out_path = sys.argv[1:]
    cells = liberty_cells(folder)
    instances, ports = read_netlist(netlist)

    driver = {}
    for name, cell, pins in instances:
        if cell not in cells:
            if "_ASAP7_75t_" in cell and any(pins.values()):
                sys.exit("metal_share: no Liberty function for %s" % cell)
            continue
        for pin, net in pins.items():
            if pin not in cells[cell][0]:
                sys.exit("metal_share: %s has no pin %s" % (cell, pin))
            if cells[cell][0][pin][0] == "output" and net:
                driver[net] = (name, cell, pin, pins)

    sources = {}
    terms = []
    with open(spec_path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.split("#")[0].strip()
            if not line:
                continue
            words = line.split(None, 2)
            if words[0] == "source" and len(words) == 3:
                kind, _, target = words[2].partition(" ")
                if kind == "port":
                    if target not in ports:
                        sys.exit("metal_share: %s:%d: no port %s" % (spec_path, number, target))
                    sources[words[1]] = target
                elif kind == "flop":
                    pattern = "^" + re.escape(target).replace(r"\*", ".*").replace(r"\?", ".") + "$"
                    found = [pins for name, cell, pins in instances if re.match(pattern, name) and "QN" in pins]
                    if len(found) != 1:
                        sys.exit("metal_share: %s:%d: %d flops match %s" % (spec_path, number, len(found), target))
                    sources[words[1]] = found[0]["QN"]
                else:
                    sys.exit("metal_share: %s:%d: cannot read '%s'" % (spec_path, number, line))
            elif words[0] == "term" and len(words) == 3:
                terms.append((words[1], words[2], number))
            else:
                sys.exit("metal_share: %s:%d: cannot read '%s'" % (spec_path, number, line))

    # structural support of every net, in flops, ports, macros and constants
    support = {}

    def cone(net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in support:
                stack.pop()
                continue
            entry = driver.get(current)
            if entry is None or cells[entry[1]][1] or entry[1].startswith("TIE"):
                support[current] = frozenset() if entry and entry[1].startswith("TIE") else frozenset([current])
                stack.pop()
                continue
            inputs = [entry[3].get(pin) for pin, (direction, _) in cells[entry[1]][0].items() if direction == "input"]
            inputs = [one for one in inputs if one and not one.startswith("1'")]
            open_inputs = [one for one in inputs if one not in support]
            if open_inputs:
                stack.extend(open_inputs)
                continue
            merged = set()
            for one in inputs:
                merged |= support[one]
            support[current] = frozenset(merged)
            stack.pop()
        return support[net]

    for net in list(driver):
        cone(net)
    for net in sources.values():
        cone(net)

    def evaluate(net, values, mask, memo):
        if net in memo:
            return memo[net]
        if net in values:
            memo[net] = values[net]
            return memo[net]
        entry = driver.get(net)
        if entry is None or cells[entry[1]][1]:
            raise KeyError(net)
        name, cell, pin, pins = entry
        if cell.startswith("TIEHI"):
            memo[net] = mask
            return mask
        if cell.startswith("TIELO"):
            memo[net] = 0
            return 0
        env = {}
        for other, (direction, _) in cells[cell][0].items():
            if direction != "input":
                continue
            connected = pins.get(other)
            if not connected or connected == "1'b0":
                env[other] = 0
            elif connected == "1'b1":
                env[other] = mask
            else:
                env[other] = evaluate(connected, values, mask, memo)
        memo[net] = compile_function(cells[cell][0][pin][1], mask)(env)
        return memo[net]

    chosen = []
    for name, expression, number in terms:
        used = sorted(set(re.findall(r"[A-Za-z_]\w*(?:\[\d+\])?", expression)))
        for one in used:
            if one not in sources:
                sys.exit("metal_share: %s:%d: %s is no source" % (spec_path, number, one))
        if len(used) > 16:
            sys.exit("metal_share: %s:%d: more than 16 sources" % (spec_path, number))
        count = 1 << len(used)
        mask = (1 << count) - 1
        values = {}
        for index, one in enumerate(used):
            vector = 0
            for row in range(count):
                if (row >> index) & 1:
                    vector |= 1 << row
            values[sources[one]] = vector
        names = {one: values[sources[one]] for one in used}
        text = re.sub(r"[A-Za-z_]\w*(?:\[\d+\])?", lambda m: "names[%r]" % m.group(0), expression)
        if re.search(r"[^\w\s~&|^()\[\]'\"]", expression):
            sys.exit("metal_share: %s:%d: cannot read '%s'" % (spec_path, number, expression))
        wanted = eval(text) & mask
        allowed = frozenset(sources[one] for one in used)
        matches = []
        for net, entry in sorted(driver.items()):
            if cells[entry[1]][1] or not support[net] or not support[net] <= allowed:
                continue
            if evaluate(net, values, mask, {}) == wanted:
                strength = re.search(r"x(\d+)", entry[1].split("_")[0])
                loads = sum(1 for _, _, pins in instances if net in pins.values()) - 1
                matches.append((-(int(strength.group(1)) if strength else 0), loads, net, entry[1]))
        if not matches:
            sys.exit("metal_share: no net computes %s = %s" % (name, expression))
        matches.sort()
        print("term %-10s %-14s %-24s (%d nets compute it)" % (name, matches[0][2], matches[0][3], len(matches)))
        chosen.append((name, [match[2] for match in matches]))

    with open(out_path, "w") as handle:
        handle.write("# generated by scripts/metal_share.py from %s and %s\n" % (netlist, spec_path))
        handle.write("set METAL_SHARED {\n")
        for name, nets in chosen:
            handle.write("  %s {%s}\n" % (name, " ".join(nets)))
        handle.write("}\n")


if __name__ == "__main__":
    main()
