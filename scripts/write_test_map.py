#!/usr/bin/env python3
# ============================================================================
# write_test_map.py
# Scan chain and MBIST collar map of the decoder
# ============================================================================

import argparse
import difflib
import os
import re
import sys
import textwrap
from collections import Counter, defaultdict

from check_map import MACROS, MANAGER_BITS, SLICE_BITS, plain, rst_table

TOP        = "polar_decoder"
PARTITIONS = {"path_slice": SLICE_BITS, "list_manager": MANAGER_BITS}
MAX_STEPS  = 64

TOKEN = re.compile(r"\s+|\\(\S+)|([A-Za-z_][\w$]*)|(\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_]+)|(\d+)|(.)", re.S)
PUNCTUATION = set("()[]{}:;,.=")


class MapError(Exception):
    pass


def cell_kind(cell):
    if re.match(r"(BUF|HB)", cell):
        return "buffer"
    if re.match(r"(INV|CKINV)", cell):
        return "inverter"
    if re.match(r"(DFF|SDF)", cell):
        return "flop"
    if "_ASAP7_" in cell:
        return "gate"
    return "block"


# ============================================================================
# Netlists
# ============================================================================

class Netlist:
    def __init__(self, path, module, blocks=None):
        self.path = path
        self.blocks = blocks or {}
        self.ports = {}
        self.port_direction = {}
        self.buses = {}
        self.instances = {}
        self.connections = defaultdict(list)
        with open(path) as handle:
            text = handle.read()
        try:
            self.parse(text, module)
        except IndexError:
            self.fail("statement cut short")

        for name, (cell, pins) in self.instances.items():
            for pin, bits in pins.items():
                for key, net in self.pin_bits(name, cell, pin, bits):
                    if net is not None:
                        self.connections[net].append((name, key))

    def fail(self, message):
        raise MapError(f"{self.path}: {message}")

    # Tokens into statements
    def parse(self, text, module):
        text = re.sub(r"//[^\n]*|/\*.*?\*/", lambda match: "\n" * match.group(0).count("\n") or " ",
                      text, flags=re.S)
        tokens = []
        for match in TOKEN.finditer(text):
            escaped, word, constant, number, other = match.groups()
            if other is not None and other not in PUNCTUATION:
                line = text.count("\n", 0, match.start()) + 1
                self.fail(f"line {line}: unexpected character {other!r}")
            if escaped is not None:
                tokens.append(("name", escaped))
            elif word is not None:
                tokens.append(("name", word))
            elif constant is not None:
                tokens.append(("constant", constant))
            elif number is not None:
                tokens.append(("number", number))
            elif other is not None:
                tokens.append(("punct", other))

        statement = []
        found = None
        for token in tokens:
            if token == ("name", "endmodule") and not statement:
                break
            if token == ("punct", ";"):
                found = self.statement(statement, module, found)
                statement = []
            else:
                statement.append(token)
        else:
            self.fail("no endmodule")
        if found != module:
            self.fail(f"module {module} not found")

    def statement(self, tokens, module, found):
        if not tokens or tokens[0][0] != "name":
            self.fail(f"unparsed statement {' '.join(value for _, value in tokens[:6])}")
        keyword = tokens[0][1]
        if keyword == "module":
            if found is not None:
                self.fail("more than one module")
            if tokens[1][1] != module:
                self.fail(f"module {tokens[1][1]}, expected {module}")
            return module
        if found is None:
            self.fail(f"{keyword} before the module header")

        if keyword in ("input", "output", "inout", "wire"):
            position = 1
            bits = None
            if tokens[1] == ("punct", "["):
                high, low = int(tokens[2][1]), int(tokens[4][1])
                step = -1 if high >= low else 1
                bits = list(range(high, low + step, step))
                position = 6
            names = [value for kind, value in tokens[position:] if kind == "name"]
            for name in names:
                expanded = [f"{name}[{index}]" for index in bits] if bits is not None else [name]
                if bits is not None:
                    self.buses[name] = expanded
                if keyword != "wire":
                    self.ports[name] = (keyword, expanded)
                    for net in expanded:
                        self.port_direction[net] = keyword
            return found

        # An assign would join two nets under two names, which the traces
        # below do not follow, so a netlist with one is refused.
        if keyword == "assign":
            self.fail("assign statements are not read")

        # Cell instance
        if len(tokens) < 4 or tokens[1][0] != "name" or tokens[2] != ("punct", "("):
            self.fail(f"unparsed statement {' '.join(value for _, value in tokens[:6])}")
        cell, name = keyword, tokens[1][1]
        pins = {}
        position = 3
        while tokens[position] != ("punct", ")"):
            if tokens[position] == ("punct", ","):
                position += 1
                continue
            if tokens[position] != ("punct", ".") or tokens[position + 2] != ("punct", "("):
                self.fail(f"instance {name}: pins are not connected by name")
            pin = tokens[position + 1][1]
            depth, end = 0, position + 2
            while True:
                if tokens[end] == ("punct", "("):
                    depth += 1
                elif tokens[end] == ("punct", ")"):
                    depth -= 1
                    if depth == 0:
                        break
                end += 1
            pins[pin], _ = self.expression(tokens, position + 3, end)
            position = end + 1
        if name in self.instances:
            self.fail(f"instance {name} appears twice")
        self.instances[name] = (cell, pins)
        return found

    # Bits of an expression, most significant first, None for a constant
    def expression(self, tokens, start, end):
        bits = []
        position = start
        while position < end:
            kind, value = tokens[position]
            if (kind, value) in (("punct", "{"), ("punct", "}"), ("punct", ",")):
                position += 1
            elif kind == "constant":
                width = int(value.split("'")[0])
                bits += [None] * width
                position += 1
            elif kind == "name":
                if position + 1 < end and tokens[position + 1] == ("punct", "["):
                    if tokens[position + 3] == ("punct", ":"):
                        high, low = int(tokens[position + 2][1]), int(tokens[position + 4][1])
                        step = -1 if high >= low else 1
                        bits += [f"{value}[{index}]" for index in range(high, low + step, step)]
                        position += 6
                    else:
                        bits.append(f"{value}[{tokens[position + 2][1]}]")
                        position += 4
                else:
                    bits += self.buses.get(value, [value])
                    position += 1
            else:
                self.fail(f"unparsed connection near {value!r}")
        return bits, position

    # Pin bits of an instance, named as its own port bits for a partition
    def pin_bits(self, name, cell, pin, bits):
        block = self.blocks.get(cell)
        if block is None:
            if len(bits) == 1:
                return [(pin, bits[0])]
            return [(f"{pin}[{len(bits) - 1 - index}]", net) for index, net in enumerate(bits)]
        if pin not in block.ports:
            self.fail(f"{name}: {cell} has no port {pin}")
        keys = block.ports[pin][1]
        if len(keys) != len(bits):
            self.fail(f"{name}: {len(bits)} bits on {pin}, {cell} has {len(keys)}")
        return list(zip(keys, bits))

    def net(self, instance, key):
        cell, pins = self.instances[instance]
        pin = re.sub(r"\[\d+\]$", "", key)
        for pin_key, net in self.pin_bits(instance, cell, pin, pins.get(pin, [])):
            if pin_key == key and net is not None:
                return net
        self.fail(f"{instance} has no net on {key}")

    def kind(self, instance):
        cell = self.instances[instance][0]
        return "partition" if cell in self.blocks else cell_kind(cell)

    def flop_output(self, instance):
        pins = self.instances[instance][1]
        for pin in ("QN", "Q"):
            if pins.get(pin):
                return pin
        self.fail(f"flop {instance} has no Q or QN")

    def is_driver(self, instance, pin):
        kind = self.kind(instance)
        if kind in ("buffer", "inverter"):
            return pin == "Y"
        if kind == "flop":
            return pin in ("Q", "QN")
        if kind == "partition":
            block = self.blocks[self.instances[instance][0]]
            return block.port_direction.get(pin) == "output"
        return False

    # Forward through buffers and inverters to every load and output port
    def loads(self, net):
        reached = []
        pending = [(net, 0)]
        seen = set()
        while pending:
            net, inversions = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            if self.port_direction.get(net) == "output":
                reached.append((None, net, inversions))
            for instance, pin in self.connections.get(net, ()):
                if self.is_driver(instance, pin):
                    continue
                kind = self.kind(instance)
                if kind in ("buffer", "inverter") and pin == "A":
                    pending.append((self.net(instance, "Y"), inversions + (kind == "inverter")))
                else:
                    reached.append((instance, pin, inversions))
        return reached

    # Back through buffers and inverters to the driving pin or input port
    def driver(self, net):
        inversions = 0
        for _ in range(MAX_STEPS):
            if self.port_direction.get(net) == "input":
                return None, net, inversions
            drivers = [(instance, pin) for instance, pin in self.connections.get(net, ())
                       if self.is_driver(instance, pin)]
            if len(drivers) != 1:
                self.fail(f"net {net} has {len(drivers)} drivers among buffers, inverters, flops and ports")
            instance, pin = drivers[0]
            kind = self.kind(instance)
            if kind not in ("buffer", "inverter"):
                return instance, pin, inversions
            inversions += kind == "inverter"
            net = self.net(instance, "A")
        self.fail(f"no driver within {MAX_STEPS} cells of {net}")


# ============================================================================
# Chain lists
# ============================================================================

def read_chain_list(path):
    chains = []
    header = re.compile(r"chain (\d+) clock (\S+) in (scan_in\[\d+\]) out (scan_out\[\d+\]) "
                        r"flops (\d+) inversions (\d+)")
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if not line.strip() or line.startswith("#"):
                continue
            match = header.fullmatch(line)
            if match:
                index, clock, port_in, port_out, flops, inversions = match.groups()
                chains.append({"index": int(index), "clock": clock, "in": port_in, "out": port_out,
                               "length": int(flops), "inversions": int(inversions), "flops": []})
            elif line.startswith("  ") and " " not in line.strip() and chains:
                chains[-1]["flops"].append(plain(line.strip()))
            else:
                raise MapError(f"{path}: line {number} is neither a chain header nor a flop")
    if not chains:
        raise MapError(f"{path}: no chains")
    for chain in chains:
        if len(chain["flops"]) != chain["length"]:
            raise MapError(f"{path}: chain {chain['index']} lists {len(chain['flops'])} flops, "
                           f"its header says {chain['length']}")
    if len({chain["index"] for chain in chains}) != len(chains):
        raise MapError(f"{path}: a chain number appears twice")
    return chains


# Scan path of one chain in its own level's netlist, checked against the list
def walk_chain(netlist, chain):
    flops = []
    inversions = 0
    net = chain["in"]
    if netlist.port_direction.get(net) != "input":
        netlist.fail(f"chain {chain['index']}: {net} is not an input port")
    while True:
        ends = [(instance, pin, count) for instance, pin, count in netlist.loads(net)
                if (instance is None and pin.startswith("scan_out["))
                or (instance is not None and pin == "SI" and netlist.kind(instance) == "flop")]
        if len(ends) != 1:
            netlist.fail(f"chain {chain['index']}: {len(ends)} scan loads after "
                         f"{flops[-1] if flops else net}")
        instance, pin, count = ends[0]
        inversions += count
        if instance is None:
            break
        if instance in flops or len(flops) > chain["length"]:
            netlist.fail(f"chain {chain['index']} does not end at a scan output")
        flops.append(instance)
        output = netlist.flop_output(instance)
        inversions += output == "QN"
        net = netlist.net(instance, output)

    if pin != chain["out"]:
        netlist.fail(f"chain {chain['index']} ends at {pin}, the chain list gives {chain['out']}")
    if flops != chain["flops"]:
        position = next((index for index, (walked, listed) in enumerate(zip(flops, chain["flops"]))
                         if walked != listed), min(len(flops), len(chain["flops"])))
        netlist.fail(f"chain {chain['index']} has {len(flops)} flops and differs from its chain list "
                     f"at flop {position}")
    return inversions


# ============================================================================
# Collars
# ============================================================================

# Each macro with its collar and the fail output that the collar drives
def partition_collars(netlist):
    collar_of_output = {}
    for output in netlist.ports.get("mbist_fail", (None, []))[1]:
        net = output
        for _ in range(MAX_STEPS):
            instance, pin, _ = netlist.driver(net)
            if instance is None or netlist.kind(instance) != "flop":
                netlist.fail(f"{output} reaches {instance or pin}, not a collar flop")
            match = re.match(r"(.*/u_collar)/", instance)
            if match:
                collar_of_output[match.group(1)] = output
                break
            net = netlist.net(instance, "D")
        else:
            netlist.fail(f"{output} reaches no collar")
    if not collar_of_output:
        netlist.fail("no mbist_fail output reaches a collar")

    collars = []
    for name, (cell, _) in sorted(netlist.instances.items()):
        if cell_kind(cell) != "block":
            continue
        match = re.fullmatch(r"(.*)/u_macro", name)
        if not match:
            netlist.fail(f"macro {name} is not held as u_macro in a wrapper")
        collar = match.group(1) + "/u_collar"
        if not any(other.startswith(collar + "/") for other in netlist.instances):
            netlist.fail(f"macro {name} has no collar cells under {collar}")
        if collar not in collar_of_output:
            netlist.fail(f"collar {collar} drives no mbist_fail output")
        collars.append({"macro": name, "master": cell, "collar": collar, "output": collar_of_output[collar]})
    return collars


# ============================================================================
# Map
# ============================================================================

def build_map(build):
    netlists = {}
    chain_lists = {}
    for level in list(PARTITIONS) + [TOP]:
        chain_lists[level] = read_chain_list(os.path.join(build, level, "scan_chains.txt"))
        blocks = {name: netlists[name] for name in PARTITIONS} if level == TOP else None
        netlists[level] = Netlist(os.path.join(build, level, "final.v"), level, blocks)
    top = netlists[TOP]

    inversions = {level: {chain["index"]: walk_chain(netlists[level], chain) for chain in chain_lists[level]}
                  for level in netlists}

    # Partition chains through the top's scan ports
    chain_rows = []
    used_ports = []
    for instance, (cell, _) in sorted(top.instances.items()):
        if cell not in PARTITIONS:
            continue
        for chain in chain_lists[cell]:
            source, port_in, count_in = top.driver(top.net(instance, chain["in"]))
            if source is not None or not port_in.startswith("scan_in["):
                top.fail(f"{instance}/{chain['in']} is driven by {source}/{port_in}, not a scan input port")
            ends = [(pin, count) for load, pin, count in top.loads(top.net(instance, chain["out"]))
                    if load is None and pin.startswith("scan_out[")]
            if len(ends) != 1:
                top.fail(f"{instance}/{chain['out']} reaches {len(ends)} scan output ports")
            port_out, count_out = ends[0]
            total = count_in + inversions[cell][chain["index"]] + count_out
            chain_rows.append([port_in, port_out, instance, chain, total, instance + "/"])
            used_ports += [port_in, port_out]

    for chain in chain_lists[TOP]:
        chain_rows.append([chain["in"], chain["out"], "top", chain, inversions[TOP][chain["index"]], ""])
        used_ports += [chain["in"], chain["out"]]

    scan_ports = top.ports.get("scan_in", (None, []))[1] + top.ports.get("scan_out", (None, []))[1]
    unmatched = sorted(set(scan_ports) ^ set(used_ports)) + sorted(
        port for port, count in Counter(used_ports).items() if count > 1)
    if unmatched:
        top.fail(f"scan ports not used exactly once: {' '.join(unmatched[:8])}")

    port_number = lambda port: int(re.search(r"\[(\d+)\]", port).group(1))
    chain_rows.sort(key=lambda row: port_number(row[0]))

    # Collars to MBIST_PASS bits
    collars = {cell: partition_collars(netlists[cell]) for cell in PARTITIONS}
    collar_rows = []
    for instance, (cell, _) in sorted(top.instances.items()):
        if cell not in PARTITIONS:
            continue
        for collar in collars[cell]:
            bits = set()
            for load, pin, _ in top.loads(top.net(instance, collar["output"])):
                match = re.search(r"u_mbist_sequencer/fail\[(\d+)\]", load or "")
                if match and pin == "D" and top.kind(load) == "flop":
                    bits.add(int(match.group(1)))
            if len(bits) != 1:
                top.fail(f"{instance}/{collar['output']} reaches {len(bits)} sequencer fail flops")
            bit = bits.pop()
            expected = PARTITIONS[cell].get(collar["collar"])
            if expected is not None and cell == "path_slice":
                expected += 5 * int(re.search(r"(\d+)$", instance).group(1))
            if bit != expected:
                top.fail(f"{instance}/{collar['macro']} drives MBIST_PASS bit {bit}, "
                         f"the register map gives {expected}")
            collar_rows.append([bit, f"{instance}/{collar['macro']}", collar["master"],
                                f"{instance}/{collar['collar']}", instance, collar["output"]])
    collar_rows.sort()
    if [row[0] for row in collar_rows] != list(range(MACROS)):
        top.fail(f"MBIST_PASS bits {[row[0] for row in collar_rows]}, expected 0 to {MACROS - 1} once each")
    return chain_rows, collar_rows


def render(name, run, chain_rows, collar_rows):
    flop_total = sum(row[3]["length"] for row in chain_rows)
    longest = max(row[3]["length"] for row in chain_rows)
    lines = [
        ".. " + "=" * 76,
        ".. " + name,
        ".. Generated by scripts/write_test_map.py from the routed netlists",
        ".. " + "=" * 76,
        f".. Run: {run}" if run else ".. Run: not given",
        "",
        "=====================================",
        "Firth-SCL Scan Chain and Collar Map",
        "=====================================",
        "",
        "1. Scan chains",
        "==============",
        "",
    ]
    lines += textwrap.wrap(
        f"The decoder has {len(chain_rows)} scan chains with {flop_total:,} flops, the longest with "
        f"{longest} flops. Each chain stays within one level and one clock domain. A partition chain "
        "is reached from the top's scan ports through buffers, and its flops are named by their full "
        "path in the decoder. The level chain is the chain's number at its own level. A chain marked "
        "as inverting gives at its scan output the complement of the data shifted in, counting the "
        "inverted output of every flop and any inverter on the path.", 78)
    lines += [
        "",
        "The chains are listed below in the order of their scan inputs.",
        "",
    ]
    rows = []
    for port_in, port_out, level, chain, inversions, prefix in chain_rows:
        rows.append([f"``{port_in}``", f"``{port_out}``", f"``{level}``" if level != "top" else "top",
                     chain["index"], f"``{chain['clock']}``", chain["length"],
                     "yes" if inversions % 2 else "no",
                     f"``{prefix}{chain['flops'][0]}``", f"``{prefix}{chain['flops'][-1]}``"])
    lines += rst_table(["Scan in", "Scan out", "Level", "Level chain", "Clock", "Flops", "Inverts",
                        "First flop", "Last flop"], rows)
    lines += [
        "",
        "2. MBIST collars",
        "================",
        "",
    ]
    lines += textwrap.wrap(
        f"Each of the {len(collar_rows)} macros has its own collar, whose fail output is registered by "
        "the MBIST sequencer at the top. The pass bit is the macro's bit of MBIST_PASS (Firth-SCL "
        "Interface Description, section 5.2), which is 1 when the macro passed the last test.", 78)
    lines += [
        "",
        "The collars are listed below in the order of their pass bits.",
        "",
    ]
    rows = [[bit, f"``{macro}``", f"``{master}``", f"``{collar}``", f"``{instance}``", f"``{output}``"]
            for bit, macro, master, collar, instance, output in collar_rows]
    lines += rst_table(["Pass bit", "Macro", "Master", "Collar", "Partition", "Fail output"], rows)
    return "\n".join(lines) + "\n"


# The opening comment names the run, so it is left out of the comparison.
def body(text):
    lines = text.splitlines(keepends=True)
    start = next((index for index, line in enumerate(lines) if not line.startswith("..")), len(lines))
    return lines[start:]


def main():
    parser = argparse.ArgumentParser(description="Write the scan chain and MBIST collar map from the "
                                                 "routed netlists and chain lists of every level.")
    parser.add_argument("--build", default="build", help="folder with LEVEL/final.v and LEVEL/scan_chains.txt")
    parser.add_argument("--output", required=True)
    parser.add_argument("--run", default="", help="run label for the opening comment")
    parser.add_argument("--compare", metavar="FILE",
                        help="compare with FILE after writing, the opening comment left out, and "
                             "exit 1 with a diff when they differ")
    args = parser.parse_args()

    try:
        chain_rows, collar_rows = build_map(args.build)
        if args.compare:
            with open(args.compare) as handle:
                reference = handle.read()
    except (MapError, OSError, ValueError, IndexError) as error:
        print(f"write_test_map: {error}", file=sys.stderr)
        print("write_test_map: no map written", file=sys.stderr)
        return 1

    text = render(os.path.basename(args.output), args.run, chain_rows, collar_rows)
    directory = os.path.dirname(os.path.abspath(args.output))
    os.makedirs(directory, exist_ok=True)
    partial = args.output + ".partial"
    with open(partial, "w") as handle:
        handle.write(text)
    os.replace(partial, args.output)
    print(f"Map written to {args.output}: {len(chain_rows)} chains, "
          f"{sum(row[3]['length'] for row in chain_rows):,} flops, {len(collar_rows)} collars")

    if args.compare:
        difference = list(difflib.unified_diff(body(reference), body(text), args.compare, args.output))
        if difference:
            sys.stdout.writelines(difference)
            print(f"write_test_map: {args.output} differs from {args.compare}", file=sys.stderr)
            return 1
        print(f"Map matches {args.compare}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
