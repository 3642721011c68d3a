#!/usr/bin/env python3
"""Copies the top's netlist with each partition scan input that a top flop drives tied back to the
scan_in port that drives it in the RTL, so that an equivalence check can compare every other pin."""
import argparse
import re
import sys

TOP = "avu"
PORT = "scan_in"

# first port bit and width of each partition's scan_in, as the RTL wires them
PARTITIONS = {
    "u_slice0": (0, 4),
    "u_slice1": (4, 4),
    "u_slice2": (8, 4),
    "u_slice3": (12, 4),
    "u_sched": (16, 8),
}

OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "GCLK"}
SCAN_FLOP = re.compile(r"^SDF")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^INV")

TOKEN = re.compile(r"\s+|//[^\n]*|/\*.*?\*/|(\\\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+)|(.)",
                   re.S)


class NetlistError(Exception):
    pass


def tokens_of(text):
    for match in TOKEN.finditer(text):
        if match.lastindex is None:
            continue
        yield match.group(match.lastindex), match.start(), match.end()


def statements_of(text, module):
    """Tokens of each statement of one module, with their places in the text."""
    tokens = tokens_of(text)
    previous = None
    for token in tokens:
        if previous == "module" and token[0].lstrip("\\") == module:
            break
        previous = token[0]
    else:
        raise NetlistError(f"no module {module}")

    statement = []
    for token in tokens:
        if token[0] == "endmodule":
            return
        if token[0] == ";":
            if statement:
                yield statement
            statement = []
        else:
            statement.append(token)
    raise NetlistError(f"module {module} has no endmodule")


def bits_of(tokens, ranges):
    """Bit names of a connection, most significant first."""
    bits = []
    position = 0
    while position < len(tokens):
        value = tokens[position][0]
        if value in "{},":
            position += 1
            continue
        if re.match(r"\d", value):
            width = int(value.split("'")[0]) if "'" in value else 32
            bits.extend(["constant"] * width)
            position += 1
            continue
        name = value
        position += 1
        if position < len(tokens) and tokens[position][0] == "[":
            close = position
            while tokens[close][0] != "]":
                close += 1
            index = "".join(token[0] for token in tokens[position + 1:close])
            position = close + 1
            if ":" in index:
                high, low = (int(number) for number in index.split(":"))
                step = -1 if high >= low else 1
                bits.extend(f"{name}[{bit}]" for bit in range(high, low + step, step))
            else:
                bits.append(f"{name}[{int(index)}]")
        elif name in ranges:
            high, low = ranges[name]
            step = -1 if high >= low else 1
            bits.extend(f"{name}[{bit}]" for bit in range(high, low + step, step))
        else:
            bits.append(name)
    return bits


def read_netlist(text):
    ranges = {}
    ports = set()
    instances = {}
    for statement in statements_of(text, TOP):
        keyword = statement[0][0]

        # declarations
        if keyword in ("input", "output", "inout", "wire"):
            values = [token[0] for token in statement]
            names = [value for value in values[1:] if re.match(r"[A-Za-z_\\]", value)]
            if "[" in values:
                high = int(values[values.index("[") + 1])
                low = int(values[values.index(":") + 1])
                for name in names:
                    ranges[name] = (high, low)
            if keyword != "wire":
                ports.update(names)
            continue
        if keyword in ("assign", "supply0", "supply1"):
            raise NetlistError(f"unexpected {keyword} statement at offset {statement[0][1]}")

        # instances
        cell, name = keyword, statement[1][0]
        pins = {}
        position = 2
        while position < len(statement):
            if statement[position][0] != ".":
                position += 1
                continue
            pin = statement[position + 1][0]
            open_at = position + 2
            depth = 0
            close = open_at
            while True:
                if statement[close][0] == "(":
                    depth += 1
                elif statement[close][0] == ")":
                    depth -= 1
                    if depth == 0:
                        break
                close += 1
            pins[pin] = (statement[open_at + 1:close], statement[position][1], statement[close][2])
            position = close + 1
        instances[name] = (cell, pins)
    return ranges, ports, instances


def trace(net, drivers, instances, port_bits):
    """The source of a net through buffers and inverters, a port bit or a scan flop."""
    inversions = 0
    path = []
    while net not in port_bits:
        if net not in drivers:
            raise NetlistError(f"{net} has no driver")
        name, pin = drivers[net]
        cell = instances[name][0]
        path.append(name)
        if SCAN_FLOP.match(cell):
            return "flop", f"{name}/{pin}", path
        if BUFFER.match(cell) or INVERTER.match(cell):
            if INVERTER.match(cell):
                inversions += 1
            net = instances[name][2]["A"][0]
            continue
        raise NetlistError(f"{net} is driven by {name} ({cell}), neither a buffer, an inverter nor a scan flop")
    if inversions % 2:
        return "inverted port", net, path
    return "port", net, path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    arguments = parser.parse_args()

    try:
        with open(arguments.netlist) as handle:
            text = handle.read()
    except OSError as error:
        sys.exit(f"reconnect_scan_inputs: cannot read {arguments.netlist}: {error.strerror}")

    try:
        ranges, ports, instances = read_netlist(text)
    except NetlistError as error:
        sys.exit(f"reconnect_scan_inputs: {arguments.netlist}: {error}")

    # the port must be wide enough for every partition chain
    needed = max(first + width for first, width in PARTITIONS.values())
    if PORT not in ports or PORT not in ranges:
        sys.exit(f"reconnect_scan_inputs: {TOP} has no bus port {PORT}")
    high, low = ranges[PORT]
    if low != 0 or high + 1 < needed:
        sys.exit(f"reconnect_scan_inputs: {PORT}[{high}:{low}] is narrower than the {needed} bits the partitions take")
    port_bits = {f"{PORT}[{bit}]" for bit in range(high + 1)}

    # bit lists of every connection, and the driver of every net
    drivers = {}
    for name, (cell, pins) in instances.items():
        bit_pins = {}
        for pin, (tokens, _, _) in pins.items():
            bit_pins[pin] = bits_of(tokens, ranges)
            if pin in OUTPUT_PINS and len(bit_pins[pin]) == 1:
                drivers[bit_pins[pin][0]] = (name, pin)
        instances[name] = (cell, pins, bit_pins)

    edits = []
    reconnected = []
    kept = []
    for partition, (first, width) in PARTITIONS.items():
        if partition not in instances:
            sys.exit(f"reconnect_scan_inputs: no instance {partition}")
        cell, pins, bit_pins = instances[partition]
        if PORT not in pins:
            sys.exit(f"reconnect_scan_inputs: {partition} ({cell}) has no pin {PORT}")
        bits = bit_pins[PORT]
        if len(bits) != width:
            sys.exit(f"reconnect_scan_inputs: {partition}/{PORT} has {len(bits)} bits, {width} expected")

        new_bits = []
        for position, net in enumerate(bits):
            bit = width - 1 - position
            pin = f"{partition}/{PORT}[{bit}]"
            port = f"{PORT}[{first + bit}]"
            try:
                source, origin, path = trace(net, drivers, instances, port_bits)
            except NetlistError as error:
                sys.exit(f"reconnect_scan_inputs: {pin}: {error}")

            # only the stitching is undone, so a pin fed from a port, right or wrong, is left to the proof
            if source == "flop":
                reconnected.append(f"{pin:<22} {port:<12} was {net} from {origin}")
                new_bits.append(port)
            else:
                through = f" through {len(path)} cells" if path else ""
                kept.append(f"{pin:<22} {origin}{through}" + (" inverted" if source == "inverted port" else ""))
                new_bits.append(net)
        if new_bits != bits:
            _, start, stop = pins[PORT]
            # an escaped name ends at white space
            words = [f"{bit} " if bit.startswith("\\") else bit for bit in new_bits]
            edits.append((start, stop, f".{PORT}({{{', '.join(words)}}})"))

    # splice the edited connections into the text
    pieces = []
    last = 0
    for start, stop, replacement in sorted(edits):
        pieces.append(text[last:start])
        pieces.append(replacement)
        last = stop
    pieces.append(text[last:])
    try:
        with open(arguments.output, "w") as handle:
            handle.write("".join(pieces))
    except OSError as error:
        sys.exit(f"reconnect_scan_inputs: cannot write {arguments.output}: {error.strerror}")

    total = sum(width for _, width in PARTITIONS.values())
    print(f"reconnected {len(reconnected)} of {total} partition scan inputs to their ports")
    for line in reconnected:
        print(f"  reconnected {line}")
    for line in kept:
        print(f"  kept        {line}")


if __name__ == "__main__":
    main()
