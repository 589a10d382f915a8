import argparse
import re
import sys

UNITS = ("*T_UNIT", "*C_UNIT", "*R_UNIT", "*L_UNIT", "*DIVIDER", "*DELIMITER", "*BUS_DELIMITER")


def plain(name):
    return name.replace("\\", "")


def read_spef(path):
    header, names, ports, nets = [], {}, [], []
    section = "header"
    net = None
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            key = words[0]
            if key == "*NAME_MAP":
                section = "names"
            elif key == "*PORTS":
                section = "ports"
            elif key == "*D_NET":
                net = {"name": words[1], "total": float(words[2]), "conn": [], "cap": [], "res": []}
                nets.append(net)
                section = "net"
            elif key in ("*CONN", "*CAP", "*RES", "*INDUC"):
                section = key[1:].lower()
            elif key == "*END":
                section = "between"
            elif section == "header":
                header.append(line.rstrip("\n"))
            elif section == "names":
                names[key] = words[1]
            elif section == "ports":
                ports.append(words)
            elif section in ("conn", "cap", "res"):
                net[section].append(words)
    if not nets:
        sys.exit(f"FAIL {path} holds no D_NET")
    expand = (lambda token: re.sub(r"^\*\d+", lambda found: names.get(found.group(0), found.group(0)), token)) if names else None
    if expand:
        for net in nets:
            net["name"] = expand(net["name"])
            for group in ("conn", "cap", "res"):
                for words in net[group]:
                    for index, token in enumerate(words):
                        if token.startswith("*") and token[1:2].isdigit():
                            words[index] = expand(token)
        ports = [[expand(words[0])] + words[1:] for words in ports]
    units = {line.split()[0]: line.split(None, 1)[1] for line in header if line.split()[0] in UNITS}
    return header, units, ports, nets


def split_node(node, delimiter):
    head, _, tail = node.rpartition(delimiter)
    return (head, tail) if head else (node, "")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--partition", required=True)
    parser.add_argument("--instances", nargs="+", default=["u_fold0", "u_fold1", "u_fold2", "u_fold3"])
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    header, units, ports, top_nets = read_spef(arguments.top)
    _, fold_units, _, fold_nets = read_spef(arguments.partition)
    if units != fold_units:
        sys.exit(f"FAIL the two SPEF files differ in units or delimiters: {units} against {fold_units}")
    divider = units.get("*DIVIDER", "/").strip()
    delimiter = units.get("*DELIMITER", ":").strip()

    # PARTITION PORT NETS
    port_nets = {}
    for net in fold_nets:
        names = [words[1] for words in net["conn"] if words[0] == "*P"]
        for name in names:
            port_nets[plain(name)] = net
    joined = set()

    def partition_node(instance, net, node, offset, junction):
        head, tail = split_node(node, delimiter)
        if junction and plain(node) in junction[0]:
            return junction[1]
        if offset is not None and plain(head) == plain(net["name"]) and tail.isdigit():
            return f"{offset[0]}{delimiter}{offset[1] + int(tail)}"
        return f"{instance}{divider}{node}"

    # A coupling capacitance is grounded at its own node, which is what OpenSTA does with it by default.
    def copy_caps(target, caps, rename):
        for words in caps:
            target.append([str(len(target) + 1), rename(words[1]), words[-1]])

    def copy_res(target, resistors, rename):
        for words in resistors:
            target.append([str(len(target) + 1), rename(words[1]), rename(words[2]), words[3]])

    # The partition nets are written four times over, so every net goes to the file as soon as it is made.
    stream = open(arguments.out, "w")
    stream.write("\n".join(header) + "\n\n*PORTS\n")
    stream.writelines(" ".join(words) + "\n" for words in ports)

    def write(net):
        stream.write(f"\n*D_NET {net['name']} {net['total']:.6g}\n*CONN\n")
        stream.writelines(" ".join(words) + "\n" for words in net["conn"])
        stream.write("*CAP\n")
        stream.writelines(" ".join(words) + "\n" for words in net["cap"])
        stream.write("*RES\n")
        stream.writelines(" ".join(words) + "\n" for words in net["res"])
        stream.write("*END\n")

    # TOP NETS, WITH THE PARTITION SIDE OF EVERY PORT NET
    for net in top_nets:
        subnodes = [split_node(words[1], delimiter)[0] for words in net["cap"]
                    if plain(split_node(words[1], delimiter)[0]) == plain(net["name"])]
        stem = subnodes[0] if subnodes else net["name"]
        merged = {"name": net["name"], "total": net["total"], "conn": [], "cap": [], "res": []}
        rename = {}
        extra = []
        for words in net["conn"]:
            if words[0] == "*I":
                instance, port = split_node(words[1], delimiter)
                if instance in arguments.instances and plain(port) in port_nets:
                    number = arguments.instances.index(instance) + 1
                    junction = f"{stem}{delimiter}{number * 1000000 - 1}"
                    rename[words[1]] = junction
                    extra.append((instance, port_nets[plain(port)], (stem, number * 1000000), ({plain(port)}, junction)))
                    continue
            merged["conn"].append(words)
        copy_caps(merged["cap"], net["cap"], lambda node: rename.get(node, node))
        copy_res(merged["res"], net["res"], lambda node: rename.get(node, node))
        for instance, fold_net, offset, junction in extra:
            joined.add((instance, id(fold_net)))
            merged["total"] += fold_net["total"]
            name = lambda node, i=instance, n=fold_net, o=offset, j=junction: partition_node(i, n, node, o, j)
            merged["conn"] += [[words[0], name(words[1])] + words[2:] for words in fold_net["conn"] if words[0] != "*P"]
            copy_caps(merged["cap"], fold_net["cap"], name)
            copy_res(merged["res"], fold_net["res"], name)
        write(merged)

    # PARTITION INTERNAL NETS
    unjoined = 0
    for instance in arguments.instances:
        for net in fold_nets:
            ported = any(words[0] == "*P" for words in net["conn"])
            if ported and (instance, id(net)) in joined:
                continue
            # A port net with no net outside keeps the port as an inner node.
            junction = None
            if ported:
                unjoined += 1
                names = {plain(words[1]) for words in net["conn"] if words[0] == "*P"}
                junction = (names, f"{instance}{divider}{net['name']}{delimiter}999999")
            name = lambda node, i=instance, n=net, j=junction: partition_node(i, n, node, None, j)
            copied = {"name": f"{instance}{divider}{net['name']}", "total": net["total"], "cap": [], "res": [],
                      "conn": [[words[0], name(words[1])] + words[2:] for words in net["conn"] if words[0] != "*P"]}
            copy_caps(copied["cap"], net["cap"], name)
            copy_res(copied["res"], net["res"], name)
            write(copied)
    stream.close()
    print(f"{arguments.out}: {len(top_nets)} top nets, {len(fold_nets)} partition nets in {len(arguments.instances)} instances, "
          f"{len(joined)} port nets joined, {unjoined} left apart")


if __name__ == "__main__":
    main()
