#!/usr/bin/env python3

import argparse
import os
import re
import sys

FLOP = re.compile(r"^SDFH")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^INV")
STEP_LIMIT = 200000


class TraceError(Exception):
    pass


def def_name(name):
    return re.sub(r"\\(.)", r"\1", name)


def read_def(path):
    try:
        with open(path) as file:
            text = file.read()
    except OSError as error:
        raise TraceError(f"cannot read {path}: {error.strerror}")

    design = re.search(r"^\s*DESIGN\s+(\S+)\s*;", text, re.M)
    if not design:
        raise TraceError(f"{path} has no DESIGN statement")

    masters = {}
    section = re.search(r"^COMPONENTS\b.*?$(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        raise TraceError(f"{path} has no COMPONENTS section")
    for statement in section.group(1).split(";"):
        match = re.match(r"\s*-\s+(\S+)\s+(\S+)", statement)
        if match:
            masters[def_name(match.group(1))] = match.group(2)

    ports = {}
    section = re.search(r"^PINS\b.*?$(.*?)^END PINS", text, re.M | re.S)
    if section:
        for statement in section.group(1).split(";"):
            match = re.match(r"\s*-\s+(\S+).*?\+\s*DIRECTION\s+(\w+)", statement, re.S)
            if match:
                ports[def_name(match.group(1))] = match.group(2)

    # net of every connected pin, and the driver of every net
    pin_net = {}
    driver = {}
    section = re.search(r"^NETS\b.*?$(.*?)^END NETS", text, re.M | re.S)
    if not section:
        raise TraceError(f"{path} has no NETS section")
    for statement in section.group(1).split(";"):
        match = re.match(r"\s*-\s+(\S+)", statement)
        if not match:
            continue
        net = def_name(match.group(1))
        body = statement.split("+", 1)[0]
        for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", body):
            inst = def_name(inst)
            pin = def_name(pin)
            pin_net[(inst, pin)] = net
            if inst == "PIN":
                if ports.get(pin) == "INPUT":
                    driver[net] = (inst, pin)
            elif pin in ("Y", "QN", "Q", "GCLK", "H", "L") or pin.startswith("scan_out["):
                driver[net] = (inst, pin)
    return {"path": path, "design": design.group(1), "masters": masters, "ports": ports,
            "pin_net": pin_net, "driver": driver}


def chain_indices(layout):
    indices = []
    for port in layout["ports"]:
        match = re.fullmatch(r"scan_out\[(\d+)\]", port)
        if match:
            indices.append(int(match.group(1)))
    return sorted(indices)


# a block met on the way is entered at its scan_out[j] and left at its scan_in[j], with chain j traced in
# the block's own DEF; returns every flop from scan_in on, with the inversion seen at its QN, and the
# inversion at scan_out
def trace_chain(layout, index, blocks, scope=()):
    path = layout["path"]
    net = layout["pin_net"].get(("PIN", f"scan_out[{index}]"))
    if net is None:
        raise TraceError(f"{path}: scan_out[{index}] is not connected")

    # walk back to scan_in, keeping each element's inversion
    elements = []
    for _ in range(STEP_LIMIT):
        if net not in layout["driver"]:
            raise TraceError(f"{path}: chain {index} ends at net {net}, which has no driver")
        inst, pin = layout["driver"][net]
        if inst == "PIN":
            if pin != f"scan_in[{index}]":
                raise TraceError(f"{path}: chain {index} starts at port {pin}")
            break
        master = layout["masters"].get(inst)
        if master is None:
            raise TraceError(f"{path}: net {net} is driven by unknown instance {inst}")
        if FLOP.match(master) and pin == "QN":
            elements.append(("flop", scope + (inst,), 1))
            next_pin = "SI"
        elif BUFFER.match(master):
            elements.append(("gate", inst, 0))
            next_pin = "A"
        elif INVERTER.match(master):
            elements.append(("gate", inst, 1))
            next_pin = "A"
        elif master in blocks and pin.startswith("scan_out["):
            inner = int(re.fullmatch(r"scan_out\[(\d+)\]", pin).group(1))
            stages, inverted = trace_chain(blocks[master], inner, {}, scope + (inst,))
            elements.append(("block", stages, inverted))
            next_pin = f"scan_in[{inner}]"
        else:
            raise TraceError(f"{path}: chain {index} passes {inst} ({master}) at pin {pin}")
        net = layout["pin_net"].get((inst, next_pin))
        if net is None:
            raise TraceError(f"{path}: pin {next_pin} of {inst} is not connected")
    else:
        raise TraceError(f"{path}: chain {index} does not reach scan_in[{index}] (loop)")

    # forward from scan_in, with the inversion seen at each flop's QN
    stages = []
    parity = 0
    for kind, item, inversion in reversed(elements):
        if kind == "block":
            stages.extend((name, parity ^ inner) for name, inner in item)
            parity ^= inversion
        else:
            parity ^= inversion
            if kind == "flop":
                stages.append((item, parity))
    return stages, parity


def hierarchical(path):
    return ".".join(["dut"] + [name if re.fullmatch(r"[A-Za-z_]\w*", name) else "\\" + name + " "
                               for name in path])


def hex_mask(bits, width):
    value = 0
    for position, bit in enumerate(bits):
        value |= bit << position
    return f"{width}'h{value:x}"


def write_outputs(layout, chains, folder):
    count = len(chains)
    longest = max(len(stages) for stages, _ in chains)
    ports = layout["ports"]

    lines = []
    lines.append(f"localparam int CHAINS = {count};")
    lines.append(f"localparam int LONGEST = {longest};")
    lines.append("localparam int LENGTH [CHAINS] = '{" + ", ".join(str(len(s)) for s, _ in chains) + "};")
    lines.append("localparam bit OUTPUT_INVERTED [CHAINS] = '{" + ", ".join(str(p) for _, p in chains) + "};")
    lines.append("localparam logic [LONGEST-1:0] FLOP_INVERTED [CHAINS] = '{")
    lines.append(",\n".join("  " + hex_mask([p for _, p in stages], longest) for stages, _ in chains))
    lines.append("};")
    lines.append("localparam logic [LONGEST-1:0] IN_CHAIN [CHAINS] = '{")
    lines.append(",\n".join("  " + hex_mask([1] * len(stages), longest) for stages, _ in chains))
    lines.append("};")
    with open(os.path.join(folder, "scan_map.svh"), "w") as file:
        file.write("\n".join(lines) + "\n")

    lines = []
    connections = [".scan_en(scan_en)", ".scan_in(scan_in)", ".scan_out(scan_out)"]
    for clock in ("clk", "pclk"):
        if ports.get(clock) == "INPUT":
            connections.append(f".{clock}(shift_clock)")
    for reset in ("rst_n", "presetn"):
        if ports.get(reset) == "INPUT":
            connections.append(f".{reset}(1'b1)")
    lines.append(f"{layout['design']} dut (")
    lines.append(",\n".join("  " + item for item in connections))
    lines.append(");")
    lines.append("")

    for index, (stages, _) in enumerate(chains):
        for position, (name, _) in enumerate(stages):
            lines.append(f"assign observed[{index}][{position}] = {hierarchical(name)}.QN;")
    with open(os.path.join(folder, "scan_dut.svh"), "w") as file:
        file.write("\n".join(lines) + "\n")

    with open(os.path.join(folder, "scan_map.txt"), "w") as file:
        file.write(f"# chains of {layout['path']}: chain position inverted instance\n")
        for index, (stages, inverted) in enumerate(chains):
            file.write(f"# chain {index}: {len(stages)} flops, scan_out {'inverted' if inverted else 'true'}\n")
            for position, (name, parity) in enumerate(stages):
                file.write(f"{index} {position} {parity} {'/'.join(name)}\n")


def main():
    parser = argparse.ArgumentParser(
        description="Trace the scan chains of a stitched DEF and write the scan-shift testbench's chain map "
                    "(scan_map.svh, scan_dut.svh) and a list of every chain's flops (scan_map.txt).")
    parser.add_argument("def_file")
    parser.add_argument("--block", action="append", default=[], metavar="MASTER=DEF")
    parser.add_argument("--out", required=True, metavar="FOLDER")
    arguments = parser.parse_args()

    try:
        layout = read_def(arguments.def_file)
        blocks = {}
        for item in arguments.block:
            master, _, path = item.partition("=")
            blocks[master] = read_def(path)
            if blocks[master]["design"] != master:
                raise TraceError(f"{path} holds design {blocks[master]['design']}, not {master}")
        indices = chain_indices(layout)
        if indices != list(range(len(indices))) or not indices:
            raise TraceError(f"{arguments.def_file}: scan_out ports {indices} are not 0..N-1")
        chains = [trace_chain(layout, index, blocks) for index in indices]
    except TraceError as error:
        print(f"scan map: error: {error}", file=sys.stderr)
        return 1

    # every scan flop of the level and of its blocks must sit on a chain
    flops = {(inst,) for inst, master in layout["masters"].items() if FLOP.match(master)}
    for inst, master in layout["masters"].items():
        if master in blocks:
            flops |= {(inst, inner) for inner, inner_master in blocks[master]["masters"].items()
                      if FLOP.match(inner_master)}
    stitched = [name for stages, _ in chains for name, _ in stages]
    missing = sorted(flops - set(stitched))
    if missing or len(stitched) != len(set(stitched)):
        first = "/".join(missing[0]) if missing else "none"
        print(f"scan map: error: {len(missing)} scan flops are on no chain (first: {first}), "
              f"{len(stitched) - len(set(stitched))} are on more than one", file=sys.stderr)
        return 1

    for index, (stages, inverted) in enumerate(chains):
        if not stages:
            print(f"scan map: error: chain {index} holds no flop", file=sys.stderr)
            return 1
        print(f"chain {index}: {len(stages)} flops, scan_out {'inverted' if inverted else 'true'}")
    write_outputs(layout, chains, arguments.out)
    return 0


if __name__ == "__main__":
    sys.exit(main())
