#!/usr/bin/env python3
import argparse
import re
import sys

MOMENTUM_SRAM = "u_code_lookup.u_momentum_table.u_sram"
SUPPORT_LIMIT = 20


def fail(message):
    print(f"FAIL  {message}")
    sys.exit(1)


# LIBERTY
def read_liberty(path):
    """Pin directions and output functions of each cell; outputs of sequential cells have none."""
    cells = {}
    cell = pin = None
    depth = 0
    pin_depth = None
    sequential_depth = None
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            match = re.match(r"cell\s*\(\s*\"?([\w]+)\"?\s*\)", text)
            if match and depth == 1:
                cell = {"direction": {}, "function": {}, "sequential": False}
                cells[match.group(1)] = cell
            match = re.match(r"pin\s*\(\s*\"?([\w]+)\"?\s*\)", text)
            if match and cell is not None:
                pin = match.group(1)
                pin_depth = depth
            if re.match(r"(ff|latch|statetable|ff_bank)\s*\(", text) and cell is not None:
                cell["sequential"] = True
                sequential_depth = depth
            if pin is not None and depth == pin_depth + 1:
                match = re.match(r"direction\s*:\s*\"?(\w+)\"?", text)
                if match:
                    cell["direction"][pin] = match.group(1)
                match = re.match(r"function\s*:\s*\"([^\"]*)\"", text)
                if match:
                    cell["function"][pin] = match.group(1)
            depth += text.count("{") - text.count("}")
            if pin is not None and depth <= pin_depth:
                pin = None
            if sequential_depth is not None and depth <= sequential_depth:
                sequential_depth = None
            if depth <= 1:
                cell = None
    return cells


# NETLIST
def unescape(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def read_netlist(path):
    text = open(path).read()
    module = re.search(r"\bmodule\s+(\w+)\s*\((.*?)\);(.*?)\bendmodule", text, re.S)
    if not module:
        fail(f"no module in {path}")
    body = module.group(3)
    ports = {}
    for direction, width, names in re.findall(r"^\s*(input|output|inout)\s+(\[\d+:\d+\])?\s*([^;]+);", body, re.M):
        for name in names.split(","):
            ports[unescape(name)] = direction
    instances = {}
    statement = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
    for master, name, connections in statement.findall(body):
        if master in ("input", "output", "inout", "wire", "assign", "module"):
            continue
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]*)\s*\)", connections):
            if net.startswith("{"):
                bits = re.findall(r"\\\S+\s|[^,{}\s]+", net)
                for index, bit in enumerate(reversed(bits)):
                    pins[f"{pin}[{index}]"] = unescape(bit)
            elif net.strip():
                pins[pin] = unescape(net)
        instances[unescape(name)] = (master, pins)
    return ports, instances


class Design:
    def __init__(self, netlist, liberty):
        self.cells = read_liberty(liberty)
        self.ports, self.instances = read_netlist(netlist)
        self.driver = {}
        self.loads = {}
        for name, (master, pins) in self.instances.items():
            cell = self.cells.get(master)
            for pin, net in pins.items():
                direction = cell["direction"].get(pin) if cell else None
                if direction == "output":
                    self.driver[net] = (name, pin)
                elif direction == "input":
                    self.loads.setdefault(net, []).append((name, pin))
                elif cell is None and not pin.startswith(("dout", "Q", "X", "Y")):
                    self.loads.setdefault(net, []).append((name, pin))
                elif cell is None:
                    self.driver[net] = (name, pin)

    def master(self, instance):
        return self.instances[instance][0]

    def net(self, instance, pin):
        return self.instances[instance][1].get(pin)

    def register(self, pattern):
        """The flop whose instance name is the register's name with synthesis's suffix."""
        expression = re.compile(re.escape(pattern) + r"(\$\S*)?$")
        found = [name for name, (master, _) in self.instances.items()
                 if expression.match(name) and re.search(r"__s?df", master)]
        if len(found) != 1:
            fail(f"{len(found)} flops found for register {pattern}")
        return found[0]

    def combinational(self, instance):
        cell = self.cells.get(self.master(instance))
        return cell is not None and not cell["sequential"] and any(cell["function"].values())

    def leaf(self, net):
        driver = self.driver.get(net)
        return driver is None or not self.combinational(driver[0])

    def support(self, net, limit=SUPPORT_LIMIT):
        seen, leaves, stack = set(), set(), [net]
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            if self.leaf(current):
                leaves.add(current)
                if len(leaves) > limit:
                    return None
                continue
            instance, _ = self.driver[current]
            for pin, source in self.instances[instance][1].items():
                if self.cells[self.master(instance)]["direction"].get(pin) == "input":
                    stack.append(source)
        return leaves

    def truth_table(self, net, order):
        """The net's value for every assignment of its support, as one integer of 2^n bits."""
        size = 1 << len(order)
        mask = (1 << size) - 1
        values = {}
        for index, leaf in enumerate(order):
            # Rows whose bit index is set: a run of 2^index ones after 2^index zeros, repeated
            width = 1 << index
            pattern = ((1 << width) - 1) << width
            while 2 * width < size:
                width *= 2
                pattern |= pattern << width
            values[leaf] = pattern & mask

        def value(current):
            if current in values:
                return values[current]
            instance, pin = self.driver[current]
            master, pins = self.instances[instance]
            expression = self.cells[master]["function"][pin]
            python = re.sub(r"\b([A-Za-z_]\w*)\b", lambda m: f"_v({m.group(1)!r})", expression)
            python = python.replace("!", "~").replace("+", "|").replace("*", "&")
            result = eval(python, {"_v": lambda name: value(pins[name])}) & mask
            values[current] = result
            return result

        return value(net)

    def cone_nets(self, net):
        """Every net in the fan-in cone of a net, back to the flops and ports, nearest first."""
        order, seen, frontier = [], {net}, [net]
        while frontier:
            following = []
            for current in frontier:
                order.append(current)
                if self.leaf(current):
                    continue
                instance, _ = self.driver[current]
                master, pins = self.instances[instance]
                for pin, source in pins.items():
                    if self.cells[master]["direction"].get(pin) == "input" and source not in seen:
                        seen.add(source)
                        following.append(source)
            frontier = following
        return order

    def endpoints(self, instance, pin):
        """Flop, macro and port pins that a load pin reaches through logic."""
        reached, stack, seen = set(), [(instance, pin)], set()
        while stack:
            current, current_pin = stack.pop()
            if (current, current_pin) in seen:
                continue
            seen.add((current, current_pin))
            if not self.combinational(current):
                reached.add((current, current_pin))
                continue
            master, pins = self.instances[current]
            for output, net in pins.items():
                if self.cells[master]["direction"].get(output) != "output":
                    continue
                if net in self.ports:
                    reached.add(("port", net))
                for load in self.loads.get(net, []):
                    stack.append(load)
        return reached

    def single_input(self, instance):
        master, pins = self.instances[instance]
        cell = self.cells.get(master)
        if not self.combinational(instance):
            return None
        inputs = [pin for pin in pins if cell["direction"].get(pin) == "input"]
        outputs = [pin for pin in pins if cell["direction"].get(pin) == "output"]
        if len(inputs) != 1 or len(outputs) != 1:
            return None
        expression = cell["function"][outputs[0]].replace("!", "~")
        inverts = eval(expression.replace(inputs[0], "0b10"), {}) & 0b11 == 0b01
        return inputs[0], outputs[0], inverts

    def family_loads(self, net, inverted=False):
        """Load pins behind the buffers and inverters of a net, each with the polarity of its net."""
        result = []
        for instance, pin in self.loads.get(net, []):
            repeater = self.single_input(instance)
            if repeater:
                _, output, inverts = repeater
                result.extend(self.family_loads(self.net(instance, output), inverted ^ inverts))
            else:
                result.append((instance, pin, net, inverted))
        return result

    def leaves_under(self, instance, pin):
        repeater = self.single_input(instance)
        if not repeater:
            return [(instance, pin)]
        return [(load, load_pin) for load, load_pin, _, _ in self.family_loads(self.net(instance, repeater[1]))]

    def functional_loads(self, net):
        """Load pins of a flop's output that are not scan data, taken as high up the buffers as they can be."""
        moved = []
        for instance, pin in self.loads.get(net, []):
            leaves = self.leaves_under(instance, pin)
            scan = [leaf for leaf in leaves if leaf[1] == "SCD"]
            if not scan:
                moved.append((instance, pin))
            elif len(scan) < len(leaves):
                repeater = self.single_input(instance)
                if repeater[2]:
                    fail(f"{instance} inverts a net that feeds both scan data and logic")
                moved.extend(self.functional_loads(self.net(instance, repeater[1])))
        return moved


def match_truth(order, function):
    """The truth table of a function over the leaves in order, as one integer of 2^n bits."""
    wanted = 0
    for row in range(1 << len(order)):
        if function({leaf: row >> index & 1 for index, leaf in enumerate(order)}):
            wanted |= 1 << row
    return wanted


def match_function(design, candidates, support, function, label):
    """The nets among the candidates whose support and truth table equal the wanted ones."""
    order = sorted(support)
    size = 1 << len(order)
    wanted = 0
    for row in range(size):
        bits = {leaf: row >> index & 1 for index, leaf in enumerate(order)}
        if function(bits):
            wanted |= 1 << row
    found = []
    for net in candidates:
        leaves = design.support(net, len(support))
        if leaves != set(support):
            continue
        if design.truth_table(net, order) == wanted:
            found.append(net)
    if not found:
        fail(f"no net in the cone equals {label}")
    print(f"{len(found)} nets equal {label}: {' '.join(found)}")
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--tcl", required=True)
    options = parser.parse_args()

    design = Design(options.netlist, options.liberty)
    print(f"{len(design.instances)} instances read")
    chosen = {}

    def q_net(register):
        instance = design.register(register)
        net = design.net(instance, "Q")
        if net is None:
            fail(f"{instance} has no Q net")
        return instance, net

    # SATURATION
    winner = {}
    for bit in [2, 3] + list(range(34, 44)):
        winner[bit] = q_net(f"u_code_lookup.winner[{bit}]")
    chosen["out_of_range"] = winner[2][1]
    chosen["curvature_sign"] = winner[3][1]
    if MOMENTUM_SRAM not in design.instances:
        fail(f"no instance {MOMENTUM_SRAM}")
    for row_bit in range(10):
        flop, net = winner[34 + row_bit]
        address = (MOMENTUM_SRAM, f"addr0[{row_bit}]")
        on_path = [load for load in design.family_loads(net)
                   if design.combinational(load[0]) and address in design.endpoints(load[0], load[1])]
        if len(on_path) != 1:
            fail(f"{len(on_path)} loads of {net} lead to {MOMENTUM_SRAM}/addr0[{row_bit}]")
        instance, pin, source, inverted = on_path[0]
        others = design.endpoints(instance, pin) - {address}
        if others:
            fail(f"{instance}/{pin} also reaches {sorted(others)[:3]}")
        # The mux keeps the polarity of the pin that it takes over.
        chosen[f"row_{row_bit}"] = source
        chosen[f"row_inverted_{row_bit}"] = int(inverted)
        chosen[f"address_load_{row_bit}"] = f"{instance} {pin}"

    # STATION ENABLE
    address_nets = {bit: q_net(f"u_config_port.held_address[{bit}]")[1] for bit in range(16)}
    chosen["address_0"] = address_nets[0]
    chosen["address_1"] = address_nets[1]
    chosen["write"] = q_net("u_config_port.held_write")[1]
    run_flop = design.register("u_control_page.run")
    cone = design.cone_nets(design.net(run_flop, "D"))
    print(f"{len(cone)} nets in the run register's write-enable cone")

    # Synthesis need not build the address terms into the run register's cone, so they are looked for in the
    # whole control page after the cone.
    page = [net for net, (instance, _) in design.driver.items()
            if instance.startswith("u_control_page.") and design.combinational(instance)]
    found = match_function(design, cone + page, [address_nets[3], address_nets[2]],
                           lambda bits: not bits[address_nets[3]] and not bits[address_nets[2]], "~a[3] & ~a[2]")
    chosen["upper_zero"] = found[0]

    # Where the read logic already decodes a[3:0] != 3, the station decode takes that net in place of its own
    # AND2 and NAND2.
    low = [address_nets[bit] for bit in range(4)]
    misses = [net for net in page if design.support(net, 4) == set(low)
              and design.truth_table(net, sorted(low)) == match_truth(sorted(low), lambda bits: not (
                  bits[low[0]] and bits[low[1]] and not bits[low[2]] and not bits[low[3]]))]
    if misses:
        roots = [net for net in misses if not design.single_input(design.driver[net][0])]
        chosen["page_miss"] = (roots or misses)[0]
        print(f"{len(misses)} nets equal a[3:0] != 3: {' '.join(misses)}")
    high = [address_nets[bit] for bit in range(4, 16)]
    found = match_function(design, cone + page, high, lambda bits: any(bits[net] for net in high), "a[15:4] != 0")
    chosen["page_nonzero"] = found[0]

    # No access starts while the core is in reset, so the start takes the synchronized core reset, which test
    # mode holds released.
    state = [q_net(f"u_control_page.state[{bit}]")[1] for bit in range(3)]
    request = q_net("u_config_port.u_request_sync.synced")[1]
    reset = q_net("u_core_reset.stages[1]")[1]
    found = match_function(design, cone, state + [request, reset, "test_mode"],
                           lambda bits: bits[request] and not any(bits[net] for net in state)
                           and (bits[reset] or bits["test_mode"]), "start")
    chosen["start"] = found[0]

    for station in range(4):
        chosen[f"data_{station}"] = q_net(f"u_config_port.held_data[{station}]")[1]
        valid_flop, valid = q_net(f"u_segment_input.valid[{station}]")
        chosen[f"valid_{station}"] = valid
        loads = design.functional_loads(valid)
        if not loads:
            fail(f"{valid} has no functional load")
        chosen[f"valid_loads_{station}"] = " ".join(f"{{{instance} {pin}}}" for instance, pin in loads)
        read_flop = design.register(f"u_control_page.read_data[{station}]")
        chosen[f"read_flop_{station}"] = read_flop
        chosen[f"read_next_{station}"] = design.net(read_flop, "D")

    # NAMES FOR THE LAYOUT STAGE
    with open(options.tcl, "w") as handle:
        handle.write(f"# Written by scripts/eco_nets.py from {options.netlist}\n")
        for key, value in chosen.items():
            handle.write(f"set eco_name({key}) {{{value}}}\n")
    for key, value in chosen.items():
        print(f"{key:20s} {value}")


if __name__ == "__main__":
    main()
