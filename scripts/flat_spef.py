#!/usr/bin/env python3
import argparse
import hashlib
import os
import re
import sys

SETTINGS = ("*DIVIDER", "*DELIMITER", "*BUS_DELIMITER", "*T_UNIT", "*C_UNIT", "*R_UNIT", "*L_UNIT")
COPY_BASE = 10000000
INDEX = re.compile(r"\*(\d+)")
WORD = re.compile(r"(?<= )([^\s*0-9][^\s]*)(?= )")


class Spef:
    def __init__(self, path, text):
        self.path = path
        map_start = text.find("\n*NAME_MAP")
        nets_start = text.find("\n*D_NET ")
        if map_start < 0 or nets_start < 0:
            raise SystemExit(f"{path}: no name map or no nets")
        ports_start = text.find("\n*PORTS", map_start, nets_start)
        map_end = ports_start if ports_start >= 0 else nets_start

        self.header = text[:map_start + 1]
        self.settings = {}
        for line in self.header.splitlines():
            key, _, value = line.partition(" ")
            if key in SETTINGS:
                self.settings[key] = value.strip()
        self.name_map = text[map_start + 1:map_end].rstrip("\n") + "\n"
        self.names = {}
        for line in self.name_map.splitlines()[1:]:
            if line:
                index, name = line.split(None, 1)
                self.names[int(index[1:])] = name.strip()
        self.ports = text[ports_start + 1:nets_start + 1] if ports_start >= 0 else ""
        self.port_names = [line.split()[0] for line in self.ports.splitlines()[1:] if line.strip()]
        self.nets = text[nets_start + 1:].split("*D_NET ")[1:]


def parse(block):
    lines = block.split("\n")
    net, total = lines[0].split()
    sections = {"*CONN": [], "*CAP": [], "*RES": []}
    section = None
    for line in lines[1:]:
        if not line:
            continue
        if line in sections:
            section = sections[line]
        elif line.startswith("*END"):
            break
        else:
            section.append(line.split())
    return net, float(total), sections["*CONN"], sections["*CAP"], sections["*RES"]


def subnode_id(token, net):
    if token.startswith(net + ":"):
        rest = token[len(net) + 1:]
        if rest.isdigit():
            return int(rest)
    return None


# JOINED NET
# The net is named as the top names it, since the timer keys a driver's parasitics by the highest net connected to it.
# Both halves meet at the partition pin, which the top names as a pin of the copy. The partition's subnodes are
# renumbered into the top net. Coupling capacitors are grounded on the net's own node, as the timer does when it
# reads without -keep_coupling_caps, because it counts no coupling on a node whose net is the partition's half.
class JoinedNet:
    def __init__(self, block, copy_indexes):
        self.net, self.total, conn, caps, resistors = parse(block)
        self.conn = [entry for entry in conn if not (entry[0] == "*I" and entry[1].split(":")[0] in copy_indexes)]
        self.cut = [entry[1] for entry in conn if entry[0] == "*I" and entry[1].split(":")[0] in copy_indexes]
        self.caps = []
        self.resistors = []
        self.grounded = 0
        self.strays = 0
        self.next_id = 0
        own = {entry[1] for entry in conn}
        self.add(caps, resistors, lambda token: token, lambda token: token in own or subnode_id(token, self.net) is not None)

    def add(self, caps, resistors, rename, is_own):
        for entry in caps:
            if len(entry) == 3:
                self.caps.append((rename(entry[1]), entry[2]))
                continue
            first, second = entry[1], entry[2]
            if is_own(second) and not is_own(first):
                first = second
            elif not is_own(first):
                self.strays += 1
            self.caps.append((rename(first), entry[3]))
            self.grounded += 1
        for entry in resistors:
            self.resistors.append((rename(entry[1]), rename(entry[2]), entry[3]))
        for node in [cap[0] for cap in self.caps] + [end for resistor in self.resistors for end in resistor[:2]]:
            number = subnode_id(node, self.net)
            if number is not None:
                self.next_id = max(self.next_id, number)

    def join(self, block, pin, base, port_names):
        net, total, conn, caps, resistors = parse(block)
        instance = pin.split(":")[0]
        offset = self.next_id
        own = {entry[1] for entry in conn}

        def rename(token):
            if not token.startswith("*"):
                if token in port_names:
                    return f"{instance}:{token}"
                return token
            number = subnode_id(token, net)
            if number is not None:
                return f"{self.net}:{offset + number}"
            index, colon, rest = token[1:].partition(":")
            return f"*{base + int(index)}{colon}{rest}"

        def is_own(token):
            return token in own or subnode_id(token, net) is not None

        self.total += total
        self.conn += [[entry[0], rename(entry[1])] + entry[2:] for entry in conn if entry[0] == "*I"]
        self.cut.remove(pin)
        self.add(caps, resistors, rename, is_own)

    def text(self):
        lines = [f"*D_NET {self.net} {self.total:.9g}", "*CONN"]
        lines += [" ".join(entry) for entry in self.conn]
        lines.append("*CAP")
        lines += [f"{number} {node} {value}" for number, (node, value) in enumerate(self.caps, 1)]
        lines.append("*RES")
        lines += [f"{number} {first} {second} {value}" for number, (first, second, value) in enumerate(self.resistors, 1)]
        lines.append("*END")
        return "\n".join(lines) + "\n\n"


def partition_template(nets, port_names):
    # The copy's name map base stands in as \x01 and the copy's index in the top's name map as \x02.
    text = "".join("*D_NET " + block for block in nets)
    text = INDEX.sub(lambda match: "*\x01%07d" % int(match.group(1)), text)
    return WORD.sub(lambda match: "*\x02:" + match.group(1) if match.group(1) in port_names else match.group(1), text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--partition", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("copies", nargs="+")
    arguments = parser.parse_args()

    # INPUTS AND KEY
    contents = {}
    key = hashlib.sha256()
    with open(__file__, "rb") as stream:
        key.update(stream.read())
    for role in ("top", "partition"):
        with open(getattr(arguments, role), "rb") as stream:
            contents[role] = stream.read()
        key.update(hashlib.sha256(contents[role]).digest())
    key.update(" ".join(arguments.copies).encode())
    key = key.hexdigest()
    key_file = arguments.out + ".key"
    if os.path.exists(arguments.out) and os.path.exists(key_file):
        with open(key_file) as stream:
            if stream.read().strip() == key:
                print(f"flat SPEF {arguments.out} is up to date with its inputs")
                return

    top = Spef(arguments.top, contents["top"].decode())
    partition = Spef(arguments.partition, contents["partition"].decode())
    del contents
    for setting in SETTINGS:
        if top.settings.get(setting) != partition.settings.get(setting):
            raise SystemExit(f"{setting} differs: {top.settings.get(setting)} at the top, "
                             f"{partition.settings.get(setting)} in the partition")
    if max(top.names) >= COPY_BASE or max(partition.names) >= COPY_BASE:
        raise SystemExit(f"a name map index reaches {COPY_BASE}")

    # PARTITION COPIES
    top_index = {name: f"*{index}" for index, name in top.names.items()}
    copy_indexes = {top_index[copy]: copy for copy in top_index if re.fullmatch(r"u_partition_\d+", copy)}
    bases = {}
    for number, copy in enumerate(arguments.copies, 1):
        if copy not in top_index:
            raise SystemExit(f"the top SPEF names no instance {copy}")
        bases[copy] = number * COPY_BASE

    port_names = set(partition.port_names)
    port_nets = {}
    inner_nets = []
    for block in partition.nets:
        conn = block[:block.find("*CAP")]
        ports = re.findall(r"^\*P (\S+)", conn, re.MULTILINE)
        if len(ports) > 1:
            raise SystemExit(f"partition net {block.split()[0]} holds ports {' '.join(ports)}")
        if ports:
            port_nets[ports[0]] = block
        else:
            inner_nets.append(block)

    # JOIN AT PARTITION PINS
    copy_pin = re.compile(r"^\*I (\*\d+):(\S+)", re.MULTILINE)
    top_nets = []
    joined_nets = 0
    joined_pins = 0
    grounded = 0
    strays = 0
    unjoined = []
    reached = set()
    for block in top.nets:
        conn = block[:block.find("*CAP")]
        pins = [(index, port) for index, port in copy_pin.findall(conn) if index in copy_indexes]
        if not pins:
            top_nets.append("*D_NET " + (block if block.endswith("\n") else block + "\n"))
            continue
        net = JoinedNet(block, copy_indexes)
        for index, port in pins:
            copy = copy_indexes[index]
            if copy not in bases:
                continue
            if port not in port_nets:
                unjoined.append(f"{copy}/{port}: no such port net in the partition SPEF")
                continue
            net.join(port_nets[port], f"{index}:{port}", bases[copy], port_names)
            reached.add((copy, port))
            joined_pins += 1
        joined_nets += len(net.cut) < len(pins)
        grounded += net.grounded
        strays += net.strays
        top_nets.append(net.text())

    # PORT NETS WITHOUT A TOP HALF
    # Written under the partition's own name, which no driver reaches, so the timer reports them.
    loose_nets = []
    for copy in arguments.copies:
        for port, block in sorted(port_nets.items()):
            if (copy, port) in reached:
                continue
            unjoined.append(f"{copy}/{port}: no top net at this pin")
            base = bases[copy]
            text = INDEX.sub(lambda match: f"*{base + int(match.group(1))}", "*D_NET " + block)
            text = re.sub(r"^\*P .*\n", "", text, flags=re.MULTILINE)
            loose_nets.append(WORD.sub(lambda match: f"{top_index[copy]}:{match.group(1)}"
                                       if match.group(1) in port_names else match.group(1), text))

    # FLAT SPEF
    template = partition_template(inner_nets, port_names)
    temporary = arguments.out + ".part"
    with open(temporary, "w") as stream:
        stream.write(top.header)
        stream.write(top.name_map)
        for copy in arguments.copies:
            base = bases[copy]
            stream.write("".join(f"*{base + index} {copy}/{name}\n" for index, name in partition.names.items()))
        stream.write("\n")
        stream.write(top.ports)
        stream.writelines(top_nets)
        stream.write("\n")
        for copy in arguments.copies:
            stream.write(template.replace("\x01", str(bases[copy] // COPY_BASE)).replace("\x02", top_index[copy][1:]))
        stream.writelines(loose_nets)
    os.replace(temporary, arguments.out)
    with open(key_file, "w") as stream:
        stream.write(key + "\n")

    print(f"flat SPEF {arguments.out}: {len(top.nets)} top nets and {len(partition.nets)} nets in each of "
          f"{len(arguments.copies)} partition copies")
    print(f"joined nets: {joined_nets}, at {joined_pins} partition pins, with {grounded} coupling capacitors grounded "
          f"({strays} with neither node on the net)")
    print(f"partition pins not joined: {len(unjoined)}")
    for entry in unjoined[:20]:
        print(f"  {entry}")


if __name__ == "__main__":
    sys.exit(main())
