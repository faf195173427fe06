#!/usr/bin/env python3
"""Move the block's SPEF into the chip of the model comparison."""
import argparse
import sys


def read_ports(path):
    ports = {}
    with open(path) as stream:
        for line in stream:
            fields = line.split()
            if not fields:
                continue
            if len(fields) == 2 and fields[1] == "port":
                ports[fields[0]] = ("port", fields[0], None, None)
            elif len(fields) == 4:
                instance, pin = fields[1].rsplit("/", 1)
                ports[fields[0]] = ("pin", f"{instance}:{pin}", fields[2], fields[3])
            else:
                sys.exit(f"model_compare_spef: FAIL, unreadable line in {path}: {line.strip()}")
    return ports


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("spef")
    parser.add_argument("ports", help="lines of: port bit, then 'port', or chip pin, direction and cell")
    parser.add_argument("output")
    parser.add_argument("--instance", default="block")
    arguments = parser.parse_args()
    ports = read_ports(arguments.ports)
    prefix = arguments.instance + "/"

    def node(name, open_nodes):
        if name.startswith("*"):
            return name
        if name in ports:
            return ports[name][1]
        if name in open_nodes:
            return open_nodes[name]
        if ":" in name:
            return prefix + name
        sys.exit(f"model_compare_spef: FAIL, node {name} is neither a port nor mapped")

    # Every name moves under the block instance, and the node of a port becomes the pin of
    # its chip register, or stays a port where the chip has one of that name. The node of a
    # port that the chip leaves open becomes an inner node of its net.
    open_nodes = {}
    net = None
    with open(arguments.spef) as stream:
        for line in stream:
            if line.startswith("*D_NET"):
                net = line.split()[1]
            elif line.startswith("*P ") and net:
                name = line.split()[1]
                if name not in ports:
                    open_nodes[name] = f"{net}:{900000 + len(open_nodes)}"

    found = set()
    section = None
    with open(arguments.spef) as stream, open(arguments.output, "w") as output:
        for line in stream:
            fields = line.split()
            if line.startswith("*"):
                keyword = fields[0] if fields else ""
                if keyword in ("*NAME_MAP", "*PORTS", "*CONN", "*CAP", "*RES", "*END"):
                    section = keyword
                    output.write(line)
                    continue
                if keyword == "*D_NET":
                    section = "*D_NET"
                    name = fields[1]
                    if not name.startswith("*") and name not in ports:
                        name = prefix + name
                    output.write(f"*D_NET {name} {' '.join(fields[2:])}\n")
                    continue
                # A port net is timed under the chip's name for it, which is the port's.
                if section == "*NAME_MAP" and len(fields) == 2:
                    name = fields[1] if fields[1] in ports else prefix + fields[1]
                    output.write(f"{fields[0]} {name}\n")
                    continue
                if section == "*CONN" and keyword == "*P":
                    name = fields[1]
                    if name in ports:
                        found.add(name)
                        kind, pin, direction, cell = ports[name]
                        if kind == "port":
                            output.write(line)
                        else:
                            output.write(f"*I {pin} {direction} *D {cell}\n")
                    continue
                if section == "*CONN" and keyword == "*I":
                    if not fields[1].startswith("*"):
                        fields[1] = prefix + fields[1]
                    output.write(" ".join(fields) + "\n")
                    continue
                if section != "*PORTS":
                    output.write(line)
                continue
            if section == "*PORTS":
                if fields and fields[0] in ports and ports[fields[0]][0] == "port":
                    output.write(line)
                continue
            if section in ("*CAP", "*RES") and len(fields) >= 3:
                for index in range(1, len(fields) - 1):
                    fields[index] = node(fields[index], open_nodes)
                output.write(" ".join(fields) + "\n")
                continue
            output.write(line)

    # ports that nothing in the block reads have no net in the SPEF
    missing = sorted(set(ports) - found)
    print(f"model_compare_spef: {len(found)} port nets on chip pins, none for {' '.join(missing) or 'no port'}")


if __name__ == "__main__":
    main()
