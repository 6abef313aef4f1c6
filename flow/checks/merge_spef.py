#!/usr/bin/env python3
# ============================================================================
# merge_spef.py : one flat SPEF from the top's and the partition's
# ============================================================================
"""Join the top's SPEF with a copy of the partition's SPEF for each instance.

OpenSTA keeps one parasitic network for each flat net. With the partition's
SPEF read under each instance path, a net that crosses a partition pin keeps
only the top's half, so the wire between the pin and the cells inside the
partition is lost. Here each such net gets one network: the partition's
half is joined to the top's at the pin's node.
"""

import argparse
import multiprocessing
import os
import re
import sys

# Internal nodes of a joined partition half are numbered from a base of the
# instance's own, far above any node number that the extractor gives within
# one net.
NODE_BASE = 10_000_000


class SpefError(Exception):
    pass


class Spef:
    """A SPEF file as header, name map, ports and net blocks."""

    def __init__(self, path):
        self.path = path
        try:
            with open(path) as handle:
                lines = handle.read().split("\n")
        except OSError as error:
            raise SpefError(f"can't read {path}: {error.strerror}")
        self.header = []
        self.names = {}
        self.ports = []
        self.nets = []
        section = "header"
        block = None
        for number, line in enumerate(lines, 1):
            if block is not None:
                block.append(line)
                if line.startswith("*END"):
                    self.nets.append(block)
                    block = None
                continue
            if not line.strip():
                continue
            if line.startswith("*D_NET"):
                block = [line]
                section = "nets"
                continue
            if line.startswith("*NAME_MAP"):
                section = "names"
                continue
            if line.startswith("*PORTS"):
                section = "ports"
                continue
            if section == "header" and line.startswith("*"):
                self.header.append(line)
            elif section == "names" and (match := re.fullmatch(r"\*(\d+)\s+(\S+)", line)):
                self.names[int(match[1])] = match[2]
            elif section == "ports" and re.fullmatch(r"\S+\s+[IOB](\s.*)?", line):
                self.ports.append(line)
            else:
                raise SpefError(f"{path}:{number}: unparsed line in {section}: {line[:80]}")
        if block is not None:
            raise SpefError(f"{path}: the last net has no *END")
        if not self.nets:
            raise SpefError(f"{path}: no *D_NET")

    def design(self):
        for line in self.header:
            if match := re.fullmatch(r'\*DESIGN\s+"(\S+)"', line):
                return match[1]
        raise SpefError(f"{self.path}: no *DESIGN line")


    def unit(self, kind):
        """Scale of the file's capacitance (C) or resistance (R) unit in F or ohm."""
        scales = {"F": 1.0, "PF": 1e-12, "FF": 1e-15, "OHM": 1.0, "KOHM": 1e3}
        for line in self.header:
            if match := re.fullmatch(rf"\*{kind}_UNIT\s+(\S+)\s+(\S+)", line):
                if match[2].upper() not in scales:
                    break
                return float(match[1]) * scales[match[2].upper()]
        raise SpefError(f"{self.path}: no readable *{kind}_UNIT line")


def net_id(block):
    """Name of a net block as written (a name map index or a name) and its total capacitance."""
    match = re.fullmatch(r"\*D_NET\s+(\S+)\s+(\S+)", block[0])
    if not match:
        raise SpefError(f"unparsed net header: {block[0][:80]}")
    return match[1], float(match[2])


def split_block(block):
    """Connections, capacitances and resistances of one net block."""
    parts = {"*CONN": [], "*CAP": [], "*RES": []}
    current = None
    for line in block[1:]:
        if line.startswith("*END"):
            break
        if line.strip() in parts:
            current = parts[line.strip()]
        elif current is not None:
            if line.strip():
                current.append(line)
        elif line.strip():
            raise SpefError(f"line outside a section: {line[:80]}")
    return parts


# ----------------------------------------------------------------------------
# Partition nodes under one instance
# ----------------------------------------------------------------------------

class Instance:
    def __init__(self, name, index, top_ref, offset, joined, partition_nets, port_nets, scale):
        self.name = name
        self.node_base = NODE_BASE * (index + 1)
        # The instance as the top's file names it, a name map index or a name
        self.top_ref = top_ref
        self.offset = offset
        # partition net -> top net, for the nets joined at this instance
        self.joined = joined
        self.partition_nets = partition_nets
        self.port_nets = port_nets
        self.ports = list(port_nets)
        # capacitance and resistance of the partition's file in the top's units
        self.scale = scale

    def mapped(self, head):
        if head.startswith("*"):
            return f"*{self.offset + int(head[1:])}"
        return f"{self.name}/{head}"

    def node(self, token):
        head, colon, tail = token.partition(":")
        if not colon and not head.startswith("*"):
            if head not in self.port_nets:
                raise SpefError(f"node {token} is no port of the partition")
            net = self.port_nets[head]
            if net in self.joined:
                return f"{self.top_ref}:{head}"
            return f"{self.mapped(net)}:{NODE_BASE - 1 - self.ports.index(head)}"
        if not colon:
            return self.mapped(head)
        if head in self.joined:
            return f"{self.joined[head]}:{self.node_base + int(tail)}"
        return f"{self.mapped(head)}:{tail}"

    def value(self, text, kind):
        if self.scale[kind] == 1.0:
            return text
        return f"{float(text) * self.scale[kind]:.6g}"

    def translate(self, lines, kind):
        """Partition CONN, CAP or RES lines with this instance's names."""
        result = []
        for line in lines:
            fields = line.split()
            if kind == "*CONN":
                if fields[0] == "*P":
                    continue
                if fields[0] != "*I":
                    raise SpefError(f"unparsed connection: {line[:80]}")
                fields[1] = self.node(fields[1])
            elif kind == "*CAP":
                if len(fields) == 3:
                    fields[1] = self.node(fields[1])
                elif len(fields) == 4:
                    fields[1] = self.node(fields[1])
                    fields[2] = self.node(fields[2])
                else:
                    raise SpefError(f"unparsed capacitance: {line[:80]}")
                fields[-1] = self.value(fields[-1], "C")
            else:
                if len(fields) != 4:
                    raise SpefError(f"unparsed resistance: {line[:80]}")
                fields[1] = self.node(fields[1])
                fields[2] = self.node(fields[2])
                fields[3] = self.value(fields[3], "R")
            result.append(fields)
        return result


def numbered(rows):
    return [" ".join([str(index)] + row[1:]) for index, row in enumerate(rows, 1)]


def write_block(handle, name, total, parts):
    handle.write(f"*D_NET {name} {total:.6g}\n*CONN\n")
    for row in parts["*CONN"]:
        handle.write(" ".join(row) + "\n")
    handle.write("*CAP\n")
    handle.write("".join(line + "\n" for line in numbered(parts["*CAP"])))
    handle.write("*RES\n")
    handle.write("".join(line + "\n" for line in numbered(parts["*RES"])))
    handle.write("*END\n\n")


# Set in each worker by fork
PARTITION = None


def write_instance(arguments):
    instance, path = arguments
    with open(path, "w") as handle:
        for block in PARTITION.nets:
            name, total = net_id(block)
            if name in instance.joined:
                continue
            parts = split_block(block)
            translated = {kind: instance.translate(parts[kind], kind) for kind in parts}
            write_block(handle, instance.mapped(name), total * instance.scale["C"], translated)
    return path


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--top", required=True)
    parser.add_argument("--partition", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()

    global PARTITION
    try:
        top = Spef(args.top)
        PARTITION = partition = Spef(args.partition)
        cell = partition.design()

        scale = {kind: partition.unit(kind) / top.unit(kind) for kind in "CR"}

        # Partition ports and their nets
        port_nets = {}
        for block in partition.nets:
            name, _ = net_id(block)
            for row in split_block(block)["*CONN"]:
                fields = row.split()
                if fields[0] == "*P":
                    if fields[1] in port_nets:
                        raise SpefError(f"port {fields[1]} is on two nets of {cell}")
                    port_nets[fields[1]] = name
        # Inputs that reach no cell inside have no net.
        declared = {line.split()[0] for line in partition.ports}
        stray = [port for port in port_nets if port not in declared]
        if stray:
            raise SpefError(f"{len(stray)} nets of {cell} end on undeclared ports (first {stray[0]})")
        partition_nets = {net_id(block)[0] for block in partition.nets}

        # Top nets at each partition pin
        instances = {}
        joins = {}
        top_parts = []
        for block in top.nets:
            name, total = net_id(block)
            parts = split_block(block)
            top_parts.append((name, total, parts))
            for row in parts["*CONN"]:
                fields = row.split()
                if len(fields) >= 5 and fields[0] == "*I" and fields[3] == "*D" and fields[4] == cell:
                    ref, _, pin = fields[1].rpartition(":")
                    instances.setdefault(ref, top.names.get(int(ref[1:])) if ref.startswith("*") else ref)
                    if pin not in declared:
                        raise SpefError(f"top net {name} reaches {pin}, no port of {cell}")
                    if pin not in port_nets:
                        continue
                    key = (ref, port_nets[pin])
                    if key in joins and joins[key] != name:
                        raise SpefError(f"{cell} net {pin} of instance {ref} joins top nets "
                                        f"{joins[key]} and {name}")
                    joins[key] = name
        if not instances:
            raise SpefError(f"no instance of {cell} in {args.top}")
        if None in instances.values():
            raise SpefError(f"an instance of {cell} has no name in {args.top}")

        stride = max(partition.names, default=0) + 1
        base = (max(top.names, default=0) // stride + 1) * stride
        objects = []
        for index, (ref, name) in enumerate(sorted(instances.items(), key=lambda item: item[1])):
            joined = {net: top_net for (instance, net), top_net in joins.items() if instance == ref}
            objects.append(Instance(name, index, ref, base + index * stride, joined, partition_nets,
                                    port_nets, scale))
        by_ref = {instance.top_ref: instance for instance in objects}
        partition_blocks = {net_id(block)[0]: block for block in partition.nets}
        halves_of = {}
        for (ref, net), top_net in joins.items():
            halves_of.setdefault(top_net, []).append((ref, net))

        # Partition halves of every instance, written in parallel
        chunks = [(instance, f"{args.out}.{index}") for index, instance in enumerate(objects)]
        with multiprocessing.get_context("fork").Pool(args.jobs) as pool:
            written = pool.map(write_instance, chunks)

        joined_count = 0
        with open(args.out + ".part", "w") as handle:
            for line in top.header:
                handle.write(line + "\n")
            handle.write("\n*NAME_MAP\n")
            for number, name in sorted(top.names.items()):
                handle.write(f"*{number} {name}\n")
            for instance in objects:
                for number, name in sorted(partition.names.items()):
                    handle.write(f"*{instance.offset + number} {instance.name}/{name}\n")
            handle.write("\n*PORTS\n")
            for line in top.ports:
                handle.write(line + "\n")
            handle.write("\n")

            for name, total, parts in top_parts:
                rows = {kind: [line.split() for line in parts[kind]] for kind in parts}
                halves = halves_of.get(name, [])
                if halves:
                    # The partition's pin stays as the node that joins both halves.
                    rows["*CONN"] = [row for row in rows["*CONN"]
                                     if not (len(row) >= 5 and row[4] == cell)]
                    for ref, net in halves:
                        instance = by_ref[ref]
                        block = partition_blocks[net]
                        total += net_id(block)[1] * scale["C"]
                        half = split_block(block)
                        for kind in rows:
                            rows[kind].extend(instance.translate(half[kind], kind))
                        joined_count += 1
                write_block(handle, name, total, rows)

            for path in written:
                with open(path) as chunk:
                    while data := chunk.read(1 << 24):
                        handle.write(data)
    except (SpefError, ValueError) as error:
        print(f"Error: {error}", file=sys.stderr)
        return 1

    for path in written:
        os.remove(path)
    os.replace(args.out + ".part", args.out)
    print(f"{len(objects)} instances of {cell}, {joined_count} partition nets joined to "
          f"{len(halves_of)} top nets, "
          f"{len(partition.nets)} nets in each copy")
    return 0


if __name__ == "__main__":
    sys.exit(main())
