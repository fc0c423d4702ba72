#!/usr/bin/env python3
"""Partition without its tap hold buffers."""

# The buffers between each tap port and its first cells are taken out of a copy of the partition's
# netlist, and their wires are joined to the port's net in a copy of its SPEF, so that the copy
# stays fully annotated. Flat timing must then fail tap hold at FF.

import argparse
import re
import sys
from pathlib import Path

CORNERS = ["FF"]
EXPECTED = ["tap hold u_part"]
BUFFER = re.compile(r"^(BUF|HB)\w*x\w*_ASAP7_75t_(R|L|SL)$")
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)?\s*\)")


def plain(name):
    return name.strip().removeprefix("\\")


def rename(match, root):
    net = plain(match.group(2) or "")
    return f".{match.group(1)}({root[net]})" if net in root else match.group(0)


def cut_netlist(text, module, ports):
    """The netlist without the buffer trees behind the ports, and the joined nets."""
    start = text.index(f"module {module} ")
    end = text.index("endmodule", start)
    statements = text[start:end].split(";")
    cells = {}
    for index, statement in enumerate(statements):
        match = INSTANCE.match(statement)
        if match and match.group(1) not in ("module", "input", "output", "inout", "wire", "assign"):
            pins = {pin: plain(net) for pin, net in CONNECTION.findall(match.group(3)) if net}
            cells[plain(match.group(2))] = (index, match.group(1), pins)
    loads = {}
    for name, (index, cell, pins) in cells.items():
        for pin, net in pins.items():
            if pin != "Y":
                loads.setdefault(net, []).append(name)

    # Follow each port through buffers only
    root = {}
    removed = {}
    for port in ports:
        queue = [port]
        while queue:
            net = queue.pop()
            for name in loads.get(net, []):
                index, cell, pins = cells[name]
                if BUFFER.match(cell) and name not in removed and "Y" in pins:
                    removed[name] = (net, pins["Y"])
                    root[pins["Y"]] = port
                    queue.append(pins["Y"])
    if not removed:
        raise SystemExit("drop_tap_hold: no buffer found behind the tap ports")

    drop = {cells[name][0] for name in removed}
    for name, (index, cell, pins) in cells.items():
        if index in drop or not any(net in root for net in pins.values()):
            continue
        statements[index] = CONNECTION.sub(lambda match: rename(match, root), statements[index])
    kept = [statement for index, statement in enumerate(statements) if index not in drop]
    return text[:start] + ";".join(kept) + text[end:], removed, root


def cut_spef(text, removed, root):
    """The SPEF with each buffer's wires joined to its port's net, the buffer pins shorted."""
    head, _, body = text.partition("*D_NET")
    body = "*D_NET" + body
    delimiter = re.search(r"^\*DELIMITER\s+(\S)", head, re.M).group(1)
    names = {}
    mapped = re.search(r"\*NAME_MAP\s*\n(.*?)\n\s*\n", head, re.S)
    if mapped:
        for line in mapped.group(1).splitlines():
            words = line.split()
            if len(words) == 2:
                names[words[1].replace("\\", "")] = words[0]

    def key(name):
        return names.get(name, name)

    nets = {}
    for block in re.findall(r"\*D_NET.*?\*END\s*\n", body, re.S):
        nets[block.split()[1]] = block
    members = {}
    for net, port in root.items():
        members.setdefault(port, []).append(net)
    buffers = {key(name) for name in removed}

    joined = {}
    for port, extra in members.items():
        blocks = [nets.get(key(port))] + [nets.get(key(net)) for net in extra]
        if None in blocks:
            raise SystemExit(f"drop_tap_hold: the SPEF lacks a net behind {port}")
        conn, caps, ress, total = [], [], [], 0.0
        for block in blocks:
            total += float(block.split()[2])
            section = None
            for line in block.splitlines()[1:]:
                word = line.split()[0] if line.split() else ""
                if word in ("*CONN", "*CAP", "*RES", "*END"):
                    section = word
                    continue
                if not word:
                    continue
                if section == "*CONN":
                    node = line.split()[1]
                    if node.split(delimiter)[0] not in buffers:
                        conn.append(line)
                elif section == "*CAP":
                    caps.append(line.split()[1:])
                elif section == "*RES":
                    ress.append(line.split()[1:])
        for name in removed:
            if removed[name][1] in extra or removed[name][0] in [port, *extra]:
                ress.append([f"{key(name)}{delimiter}A", f"{key(name)}{delimiter}Y", "0.001"])
        short = {}

        joined_nets = {key(net) for net in extra}

        def node(text):
            owner = text.split(delimiter)[0]
            if owner in buffers or owner in joined_nets:
                return short.setdefault(text, f"{key(port)}{delimiter}{900000 + len(short)}")
            return text

        lines = [f"*D_NET {key(port)} {total:g}", "*CONN", *conn, "*CAP"]
        lines += [f"{index + 1} " + " ".join(node(word) if word[0] == "*" else word for word in words)
                  for index, words in enumerate(caps)]
        lines.append("*RES")
        lines += [f"{index + 1} {node(words[0])} {node(words[1])} {words[2]}" for index, words in enumerate(ress)]
        lines.append("*END\n")
        joined[key(port)] = "\n".join(lines)

    gone = {key(net) for net in root}
    out = [head]
    for net, block in nets.items():
        if net in gone:
            continue
        out.append(joined.get(net, block) + ("\n" if net in joined else ""))
    return "".join(out)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, type=Path)
    parser.add_argument("--spef", nargs="*", default=[], type=Path, help="the partition's SPEF at each corner")
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--module", default="tra_part")
    args = parser.parse_args()

    text = args.netlist.read_text()
    start = text.index(f"module {args.module} ")
    header = text[start:text.index(";", start)]
    ports = []
    for line in re.findall(r"^\s*input\s+(\[\d+:\d+\]\s*)?(tap_\w+)\s*;", text[start:], re.M):
        width, name = line
        if width:
            high, low = map(int, re.findall(r"\d+", width))
            ports += [f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]
        else:
            ports.append(name)
    if not ports or "tap_" not in header:
        raise SystemExit(f"drop_tap_hold: no tap port in {args.netlist}")

    netlist, removed, root = cut_netlist(text, args.module, ports)
    args.out.mkdir(parents=True, exist_ok=True)
    (args.out / args.netlist.name).write_text(netlist)
    print(f"drop_tap_hold: took {len(removed)} buffers off {len(set(root.values()))} tap nets")
    for spef in args.spef:
        (args.out / spef.name).write_text(cut_spef(spef.read_text(), removed, root))
        print(f"drop_tap_hold: joined their wires in {args.out / spef.name}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
