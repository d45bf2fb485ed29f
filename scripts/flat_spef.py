#!/usr/bin/env python3
import argparse
import os
import re
import sys
import time

HEADER_KEYS = ("*DIVIDER", "*DELIMITER", "*BUS_DELIMITER", "*T_UNIT", "*C_UNIT", "*R_UNIT", "*L_UNIT")


class StitchError(Exception):
    pass


def fail(path, number, reason, line=None):
    where = f"{path}:{number}" if number else path
    text = f"{where}: {reason}"
    if line is not None:
        text += f": {line.rstrip()}"
    raise StitchError(text)


def is_value(text):
    try:
        float(text)
    except ValueError:
        return False
    return True


def open_text(path):
    try:
        return open(path, encoding="ascii", errors="strict")
    except OSError as error:
        raise StitchError(f"cannot read {path}: {error.strerror}")


# SLICE NETLIST
# Port bits that the slice's netlist never connects inside, so that the
# slice's SPEF has no net for them.
def open_ports(path, ports):
    with open_text(path) as netlist:
        text = netlist.read()
    used = set()
    body = re.sub(r"^\s*(input|output|inout|wire)\b[^;]*;", "", text, flags=re.M)
    body = body[body.find(";") + 1:]
    for expression in re.findall(r"\.\\?[\w$.\[\]]+\s*\(([^()]*)\)", body):
        used.update(references(expression))
    for expression in re.findall(r"\bassign\b([^;]*);", body):
        used.update(references(expression))
    return {port for port in ports if port not in used and port.split("[")[0] not in used}


def references(expression):
    for name, index in re.findall(r"(\\\S+|[A-Za-z_][\w$]*)\s*(\[\d+\])?", expression):
        yield name + index


# SLICE SPEF
# Read whole, because each of the four copies is written from it.
class Slice:
    def __init__(self, path):
        self.path = path
        self.header = {}
        self.design = None
        self.names = {}
        self.ports = {}
        self.nets = []
        self.port_nets = {}
        self.read()

    def read(self):
        section = "header"
        net = None
        with open_text(self.path) as spef:
            for number, line in enumerate(spef, 1):
                words = line.split()
                if not words or words[0].startswith("//"):
                    continue
                key = words[0]
                if key == "*NAME_MAP":
                    section = "map"
                elif key == "*PORTS":
                    section = "ports"
                elif key == "*D_NET":
                    if net is not None or len(words) != 3 or not is_value(words[2]):
                        fail(self.path, number, "unparsed line", line)
                    net = {"name": words[1], "total": float(words[2]), "conn": [], "ground": [],
                           "coupling": [], "res": [], "line": number}
                    section = "net"
                elif net is not None:
                    if key in ("*CONN", "*CAP", "*RES"):
                        section = key
                    elif key == "*END":
                        self.nets.append(net)
                        net = None
                        section = "nets"
                    elif section == "*CONN" and key in ("*I", "*P") and len(words) >= 3:
                        net["conn"].append((words, number))
                    elif section == "*CAP" and len(words) == 3 and is_value(words[2]):
                        net["ground"].append((words[1], words[2], number))
                    elif section == "*CAP" and len(words) == 4 and is_value(words[3]):
                        net["coupling"].append((words[1], words[2], words[3], number))
                    elif section == "*RES" and len(words) == 4 and is_value(words[3]):
                        net["res"].append((words[1], words[2], words[3], number))
                    else:
                        fail(self.path, number, "unparsed line", line)
                elif section == "header":
                    if key in HEADER_KEYS:
                        self.header[key] = " ".join(words[1:])
                    elif key == "*DESIGN" and len(words) == 2:
                        self.design = words[1].strip('"')
                    elif not key.startswith("*") or len(words) < 2:
                        fail(self.path, number, "unparsed line", line)
                elif section == "map" and len(words) == 2 and re.fullmatch(r"\*\d+", key):
                    self.names[key[1:]] = words[1]
                elif section == "ports" and len(words) >= 2 and words[1] in ("I", "O", "B"):
                    self.ports[key] = words[1]
                else:
                    fail(self.path, number, "unparsed line", line)
        if net is not None:
            fail(self.path, net["line"], "net without *END")
        if not self.nets:
            fail(self.path, 0, "no nets")
        self.top_index = max(int(index) for index in self.names)
        for net in self.nets:
            index = net["name"][1:]
            if not net["name"].startswith("*") or index not in self.names:
                fail(self.path, net["line"], f"net {net['name']} not in the name map")
            ports = [words[1] for words, _ in net["conn"] if words[0] == "*P"]
            if len(ports) > 1:
                fail(self.path, net["line"], f"net {self.names[index]} joins ports {' '.join(ports)}")
            net["top_node"] = 0
            for node in self.nodes(net):
                owner, _, suffix = node[1:].partition(":")
                if owner == index:
                    if not suffix.isdigit():
                        fail(self.path, net["line"], f"unknown node {node}")
                    net["top_node"] = max(net["top_node"], int(suffix))
            if ports:
                port = ports[0]
                if port not in self.ports:
                    fail(self.path, net["line"], f"port {port} not in *PORTS")
                self.port_nets[port] = net

    @staticmethod
    def nodes(net):
        for words, _ in net["conn"]:
            if words[0] == "*I":
                yield words[1]
        for node, _, _ in net["ground"]:
            yield node
        for first, second, _, _ in net["coupling"]:
            yield first
            yield second
        for first, second, _, _ in net["res"]:
            yield first
            yield second


# TOP SPEF, FIRST PASS
# Finds the nets that touch a slice pin and the highest node number of
# each, so that the junction nodes can be named before any net is written.
class Top:
    def __init__(self, path, instances, slice_design):
        self.path = path
        self.header = {}
        self.instances = {}
        self.names = 0
        self.top_index = 0
        self.ports = set()
        self.boundary = {}
        self.scan(instances, slice_design)

    def scan(self, instances, slice_design):
        section = "header"
        net = None
        wanted = set(instances)
        defined = bytearray()
        with open_text(self.path) as spef:
            for number, line in enumerate(spef, 1):
                if section == "map" and line[0] == "*" and line[1].isdigit():
                    index, _, name = line.partition(" ")
                    name = name.strip()
                    if not name or " " in name:
                        fail(self.path, number, "unparsed line", line)
                    value = int(index[1:])
                    if value >= len(defined):
                        defined.extend(bytes(value + 1 - len(defined) + (1 << 20)))
                    defined[value] = 1
                    self.names += 1
                    self.top_index = max(self.top_index, value)
                    if name in wanted:
                        self.instances[index[1:]] = name
                    continue
                words = line.split()
                if not words:
                    continue
                key = words[0]
                if key == "*NAME_MAP":
                    section = "map"
                elif key == "*PORTS":
                    section = "ports"
                elif key == "*D_NET":
                    net = {"name": words[1], "pins": [], "top_node": 0, "line": number}
                    section = "*CONN"
                elif section == "ports":
                    self.ports.add(key)
                elif key in ("*CAP", "*RES"):
                    section = key
                elif key == "*END":
                    if net["pins"]:
                        self.boundary[net["name"]] = net
                    net = None
                elif section == "*CONN" and key == "*I":
                    owner, _, pin = words[1][1:].partition(":")
                    if owner in self.instances:
                        net["pins"].append((self.instances[owner], pin, words[2], number, line))
                    elif "*D" in words and words[words.index("*D") + 1:][:1] == [slice_design]:
                        fail(self.path, number, f"instance of {slice_design} not given", line)
                elif net is not None and net["pins"] and section in ("*CAP", "*RES"):
                    for node in words[1:-1]:
                        owner, _, suffix = node[1:].partition(":")
                        if owner == net["name"][1:] and suffix.isdigit():
                            net["top_node"] = max(net["top_node"], int(suffix))
                elif section == "header" and key in HEADER_KEYS:
                    self.header[key] = " ".join(words[1:])
        self.defined = defined
        missing = wanted - set(self.instances.values())
        if missing:
            fail(self.path, 0, f"no instance {' '.join(sorted(missing))} in the name map")


# STITCH
class Stitcher:
    def __init__(self, top, slice_spef, open_inside, output):
        self.top = top
        self.slice = slice_spef
        self.open_inside = open_inside
        self.output = output
        self.copies = sorted(top.instances.values())
        stride = slice_spef.top_index + 1
        self.offsets = {name: top.top_index + 1 + number * stride for number, name in enumerate(self.copies)}
        self.junctions = {}
        self.sides = {}
        self.open_pins = 0
        self.plan()
        self.renamers = {name: self.slice_renamer(name) for name in self.copies}

    # Each slice pin on a top net becomes a numbered node of that net, and
    # the slice's port net, if there is one, is hung from it with its node
    # numbers moved above the top net's own.
    def plan(self):
        for name, net in self.top.boundary.items():
            following = net["top_node"] + 1
            for instance, port, direction, number, line in net["pins"]:
                if port not in self.slice.ports:
                    fail(self.top.path, number, f"unknown node {instance}:{port}, not a port of {self.slice.design}", line)
                if direction != self.slice.ports[port]:
                    fail(self.top.path, number, f"{instance}:{port} is {direction} at the top and "
                         f"{self.slice.ports[port]} in the slice", line)
                junction = f"{name}:{following}"
                self.junctions[(instance, port)] = junction
                side = self.slice.port_nets.get(port)
                if side is None:
                    if port not in self.open_inside:
                        fail(self.top.path, number, f"{instance}:{port} has no port net in {self.slice.path}", line)
                    self.open_pins += 1
                    following += 1
                    continue
                self.sides[(instance, port)] = (name, following, side)
                following += side["top_node"] + 1

    def rename_top(self, node, number):
        if node[0] != "*":
            if node in self.top.ports:
                return node
            fail(self.top.path, number, f"unknown node {node}")
        owner, _, pin = node[1:].partition(":")
        instance = self.top.instances.get(owner)
        if instance is not None:
            junction = self.junctions.get((instance, pin))
            if junction is None:
                fail(self.top.path, number, f"unknown node {node}, a slice pin on no net")
            return junction
        if not owner.isdigit() or int(owner) >= len(self.top.defined) or not self.top.defined[int(owner)]:
            fail(self.top.path, number, f"unknown node {node}")
        return node

    def slice_renamer(self, instance):
        offset = self.offsets[instance]
        moved = {}
        for (copy, port), (name, base, side) in self.sides.items():
            if copy == instance:
                moved[side["name"][1:]] = (name, base)
        junctions = {port: junction for (copy, port), junction in self.junctions.items() if copy == instance}
        for port, net in self.slice.port_nets.items():
            if port not in junctions:
                junctions[port] = f"*{int(net['name'][1:]) + offset}:{net['top_node'] + 1}"
        names = self.slice.names
        path = self.slice.path

        def rename(node, number):
            if node[0] != "*":
                junction = junctions.get(node)
                if junction is None:
                    fail(path, number, f"unknown node {node}")
                return junction
            owner, colon, suffix = node[1:].partition(":")
            target = moved.get(owner)
            if target is not None:
                if not suffix.isdigit():
                    fail(path, number, f"unknown node {node}")
                return f"{target[0]}:{target[1] + int(suffix)}"
            if owner not in names:
                fail(path, number, f"unknown node {node}")
            return f"*{int(owner) + offset}{colon}{suffix}"

        return rename, moved

    def run(self):
        temporary = self.output + ".new"
        try:
            with open(temporary, "w") as out:
                written = self.write(out)
        except BaseException:
            if os.path.exists(temporary):
                os.remove(temporary)
            raise
        os.replace(temporary, self.output)
        return written

    def write(self, out):
        top = self.top
        section = "header"
        net = None
        buffered = None
        written = 0
        with open_text(top.path) as spef:
            for number, line in enumerate(spef, 1):
                if section == "map" and line[0] == "*" and line[1].isdigit():
                    out.write(line)
                    continue
                words = line.split()
                if not words:
                    if buffered is None:
                        out.write(line)
                    continue
                key = words[0]
                if key == "*PORTS" and section == "map":
                    self.write_slice_names(out)
                    section = "ports"
                    out.write(line)
                elif key == "*NAME_MAP":
                    section = "map"
                    out.write(line)
                elif section == "map":
                    fail(top.path, number, "unparsed line", line)
                elif section in ("header", "ports"):
                    if key == "*D_NET":
                        section = "nets"
                    elif section == "ports" and (len(words) < 2 or words[1] not in ("I", "O", "B")):
                        fail(top.path, number, "unparsed line", line)
                    elif section == "header" and (not key.startswith("*") or len(words) < 2):
                        fail(top.path, number, "unparsed line", line)
                    else:
                        out.write(line)
                        continue
                if section != "nets":
                    continue
                if key == "*D_NET":
                    if net is not None or len(words) != 3 or not is_value(words[2]):
                        fail(top.path, number, "unparsed line", line)
                    net = words[1]
                    part = None
                    if net in top.boundary:
                        buffered = {"name": net, "total": float(words[2]), "conn": [], "ground": [],
                                    "coupling": [], "res": []}
                    else:
                        out.write(line)
                elif net is None:
                    fail(top.path, number, "unparsed line", line)
                elif key in ("*CONN", "*CAP", "*RES"):
                    part = key
                    if buffered is None:
                        out.write(line)
                elif key == "*END":
                    if buffered is not None:
                        self.write_boundary(out, buffered)
                        buffered = None
                    else:
                        out.write(line)
                    net = None
                    written += 1
                elif part == "*CONN" and key in ("*I", "*P") and len(words) >= 3:
                    if buffered is not None:
                        buffered["conn"].append((words, number))
                    else:
                        if key == "*I":
                            self.rename_top(words[1], number)
                        elif words[1] not in top.ports:
                            fail(top.path, number, f"unknown node {words[1]}")
                        out.write(line)
                elif part == "*CAP" and len(words) == 3 and is_value(words[2]):
                    node = self.rename_top(words[1], number)
                    if buffered is not None:
                        buffered["ground"].append((node, words[2]))
                    else:
                        out.write(line)
                elif part in ("*CAP", "*RES") and len(words) == 4 and is_value(words[3]):
                    first = self.rename_top(words[1], number)
                    second = self.rename_top(words[2], number)
                    if buffered is not None:
                        buffered["coupling" if part == "*CAP" else "res"].append((first, second, words[3]))
                    elif first is words[1] and second is words[2]:
                        out.write(line)
                    else:
                        out.write(f"{words[0]} {first} {second} {words[3]}\n")
                else:
                    fail(top.path, number, "unparsed line", line)
        if net is not None:
            fail(top.path, number, "net without *END")
        for instance in self.copies:
            written += self.write_slice_nets(out, instance)
        return written

    def write_slice_names(self, out):
        for instance in self.copies:
            offset = self.offsets[instance]
            for index, name in self.slice.names.items():
                out.write(f"*{int(index) + offset} {instance}/{name}\n")

    # One net for the top's wire and the slice's port wire, with the
    # junction's two ground capacitances added into one.
    def write_boundary(self, out, net):
        total = net["total"]
        conn = []
        for words, number in net["conn"]:
            if words[0] == "*P":
                if words[1] not in self.top.ports:
                    fail(self.top.path, number, f"unknown node {words[1]}")
                conn.append(words)
            elif self.rename_top(words[1], number) == words[1]:
                conn.append(words)
        ground = list(net["ground"])
        coupling = list(net["coupling"])
        res = list(net["res"])
        for words, number in net["conn"]:
            owner, _, port = words[1][1:].partition(":")
            instance = self.top.instances.get(owner)
            if words[0] != "*I" or instance is None:
                continue
            side = self.sides.get((instance, port))
            if side is None:
                continue
            _, _, slice_net = side
            rename, _ = self.renamers[instance]
            total += slice_net["total"]
            for words_inside, number_inside in slice_net["conn"]:
                if words_inside[0] == "*I":
                    conn.append([words_inside[0], rename(words_inside[1], number_inside)] + words_inside[2:])
            for node, value, number_inside in slice_net["ground"]:
                ground.append((rename(node, number_inside), value))
            for first, second, value, number_inside in slice_net["coupling"]:
                coupling.append((rename(first, number_inside), rename(second, number_inside), value))
            for first, second, value, number_inside in slice_net["res"]:
                res.append((rename(first, number_inside), rename(second, number_inside), value))
        merged = {}
        for node, value in ground:
            merged[node] = merged.get(node, 0.0) + float(value)
        out.write(f"*D_NET {net['name']} {total:.9g}\n*CONN\n")
        for words in conn:
            out.write(" ".join(words) + "\n")
        out.write("*CAP\n")
        count = 0
        for node, value in merged.items():
            count += 1
            out.write(f"{count} {node} {value:.9g}\n")
        for first, second, value in coupling:
            count += 1
            out.write(f"{count} {first} {second} {value}\n")
        out.write("*RES\n")
        for count, (first, second, value) in enumerate(res, 1):
            out.write(f"{count} {first} {second} {value}\n")
        out.write("*END\n\n")

    # The slice's own nets, and any port net that no top net reaches, whose
    # port then becomes a plain node of the slice's net.
    def write_slice_nets(self, out, instance):
        rename, moved = self.renamers[instance]
        offset = self.offsets[instance]
        written = 0
        for net in self.slice.nets:
            index = net["name"][1:]
            if index in moved:
                continue
            name = f"*{int(index) + offset}"
            lines = [f"*D_NET {name} {net['total']:.9g}", "*CONN"]
            for words, number in net["conn"]:
                if words[0] == "*I":
                    lines.append(" ".join([words[0], rename(words[1], number)] + words[2:]))
            lines.append("*CAP")
            count = 0
            for node, value, number in net["ground"]:
                count += 1
                lines.append(f"{count} {rename(node, number)} {value}")
            for first, second, value, number in net["coupling"]:
                count += 1
                lines.append(f"{count} {rename(first, number)} {rename(second, number)} {value}")
            lines.append("*RES")
            for count, (first, second, value, number) in enumerate(net["res"], 1):
                lines.append(f"{count} {rename(first, number)} {rename(second, number)} {value}")
            lines.append("*END\n\n")
            out.write("\n".join(lines))
            written += 1
        return written


def main():
    parser = argparse.ArgumentParser(description="Stitch one SPEF for the top and its slice copies.")
    parser.add_argument("--top", required=True)
    parser.add_argument("--slice", required=True)
    parser.add_argument("--slice-netlist", required=True)
    parser.add_argument("--instances", required=True, nargs="+")
    parser.add_argument("--output", required=True)
    parser.add_argument("--label", default="flat SPEF")
    arguments = parser.parse_args()

    start = time.time()
    try:
        slice_spef = Slice(arguments.slice)
        open_inside = open_ports(arguments.slice_netlist, slice_spef.ports)
        top = Top(arguments.top, arguments.instances, slice_spef.design)
        for key in HEADER_KEYS:
            if top.header.get(key) != slice_spef.header.get(key):
                fail(arguments.slice, 0, f"{key} {slice_spef.header.get(key)} differs from the top's "
                     f"{top.header.get(key)}")
        stitcher = Stitcher(top, slice_spef, open_inside, arguments.output)
        written = stitcher.run()
    except StitchError as error:
        print(f"FAIL {arguments.label}: {error}")
        return 1
    except Exception as error:
        print(f"FAIL {arguments.label}: {type(error).__name__}: {error}")
        return 1
    print(f"ok   {arguments.label}: {written} nets, {len(top.boundary)} of them across the edges of "
          f"{len(stitcher.copies)} slices, {len(stitcher.sides)} joined to a slice port net and "
          f"{stitcher.open_pins} ending at a port that is open inside, {time.time() - start:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
