"""Vertical crossings of a globally routed block, counted from its routing guides.

usage: count.py NETLIST [GUIDE] [--lines 90,170,210] [--groups N] [--cut] [--profile STEP]
NETLIST is written by netlist.tcl from the database that wrote GUIDE.
"""

import argparse
import collections
import re
import statistics
import sys

VERTICAL = ("M3", "M5")
SEQUENTIAL = ("SDF", "DFF", "ICG", "DHL", "DLL")


def fail(message):
    print(f"FAIL crossings: {message}")
    sys.exit(1)


def plain(name):
    return name.replace("\\", "")


def read_netlist(path):
    cells = {}
    nets = {}
    die = None
    net = None
    try:
        handle = open(path)
    except OSError as error:
        fail(f"cannot read netlist {path}: {error}")
    with handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields:
                continue
            kind = fields[0]
            if kind == "die" and len(fields) == 5:
                die = [float(value) for value in fields[1:]]
            elif kind == "cell" and len(fields) == 6:
                cells[plain(fields[1])] = (fields[2], float(fields[3]), float(fields[4]), float(fields[5]))
            elif kind == "net" and len(fields) == 2:
                net = plain(fields[1])
                nets[net] = {"driver": None, "loads": []}
            elif kind == "pin" and len(fields) == 7 and net is not None:
                role, inst, master, pin = fields[1], plain(fields[2]), fields[3], fields[4]
                terminal = (inst, master, pin, float(fields[5]), float(fields[6]))
                if role == "D" and nets[net]["driver"] is None:
                    nets[net]["driver"] = terminal
                else:
                    nets[net]["loads"].append(terminal)
            else:
                fail(f"{path}:{number}: unparsed line: {line.strip()[:80]}")
    if die is None or not nets:
        fail(f"{path} has no die or no nets")
    return die, cells, nets


def read_guides(path):
    guides = collections.defaultdict(list)
    try:
        handle = open(path)
    except OSError as error:
        fail(f"cannot read guide {path}: {error}")
    net = None
    inside = False
    with handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields:
                continue
            if fields == ["("] and net is not None and not inside:
                inside = True
            elif fields == [")"] and inside:
                inside = False
                net = None
            elif inside and len(fields) == 5:
                try:
                    box = tuple(int(value) for value in fields[:4])
                except ValueError:
                    fail(f"{path}:{number}: unparsed box: {line.strip()}")
                guides[net].append(box + (fields[4],))
            elif not inside and len(fields) == 1 and net is None:
                net = plain(fields[0])
                guides.setdefault(net, [])
            else:
                fail(f"{path}:{number}: unparsed line: {line.strip()[:80]}")
    if inside or net is not None:
        fail(f"{path} ends inside a net")
    if not guides:
        fail(f"{path} has no nets")
    return guides


def crossings_of(boxes, y, units):
    """Crossings of one net at height y, by layer: separate x spans of its guides across y."""
    level = y * units
    result = {}
    for layer in VERTICAL:
        spans = sorted((box[0], box[2]) for box in boxes if box[4] == layer and box[1] < level < box[3])
        count = 0
        end = None
        for start, stop in spans:
            if end is None or start > end:
                count += 1
                end = stop
            else:
                end = max(end, stop)
        if count:
            result[layer] = count
    return result


def is_buffer(master):
    return master.startswith("BUF") or master.startswith("HB")


def is_sequential(master):
    return master.startswith(SEQUENTIAL)


def is_single(master):
    return master.startswith(("BUF", "HB", "INV", "CKINV"))


def group_name(inst, pin=None):
    """Register or port group: bit indices and trailing numbers folded."""
    name = re.sub(r"\[\d+\]", "[*]", inst)
    if pin is not None and inst == "port":
        name = "port " + re.sub(r"\[\d+\]$", "", pin)
    return name


def buffer_kind(inst):
    leaf = inst.rsplit("/", 1)[-1]
    if "clk" in leaf:
        return "clock buffer"
    for prefix, kind in (("hold", "hold buffer"), ("place", "placement buffer"), ("clkbuf", "clock buffer"),
                         ("clkload", "clock buffer"), ("delaybuf", "clock buffer"), ("load_slew", "repair buffer"),
                         ("load", "repair buffer"), ("wire", "repair buffer"), ("rebuffer", "repair buffer"),
                         ("clone", "repair buffer"), ("split", "repair buffer")):
        if leaf.startswith(prefix):
            return kind
    return "other buffer"


def driver_kind(driver):
    if driver is None:
        return "undriven"
    inst, master = driver[0], driver[1]
    if inst == "port":
        return "port"
    if is_buffer(master):
        return buffer_kind(inst)
    if is_sequential(master):
        return "register"
    return "logic"


class Design:
    def __init__(self, cells, nets):
        self.cells = cells
        self.nets = nets
        self.input_nets = collections.defaultdict(list)
        self.output_net = {}
        for name, net in nets.items():
            if net["driver"] and net["driver"][0] != "port":
                self.output_net[net["driver"][0]] = name
            for load in net["loads"]:
                if load[0] != "port":
                    self.input_nets[load[0]].append(name)
        self.root = {}
        for name in nets:
            self.root[name] = self.find_root(name)
        self.trees = collections.defaultdict(list)
        for name, root in self.root.items():
            self.trees[root].append(name)

    def find_root(self, name):
        seen = set()
        while name not in seen:
            seen.add(name)
            driver = self.nets[name]["driver"]
            if driver is None or driver[0] == "port" or not is_buffer(driver[1]):
                return name
            inputs = self.input_nets.get(driver[0], [])
            if len(inputs) != 1:
                return name
            name = inputs[0]
        return name

    def final_loads(self, root):
        loads = []
        for name in self.trees[root]:
            for load in self.nets[name]["loads"]:
                if load[0] == "port" or not is_buffer(load[1]):
                    loads.append(load)
        return loads

    def fan(self, start, forward, limit=300):
        """Register and port groups reached from a net through logic, most frequent first."""
        found = collections.Counter()
        queue = collections.deque([start])
        seen = {start}
        while queue and len(seen) < limit:
            name = queue.popleft()
            net = self.nets[name]
            terminals = net["loads"] if forward else ([net["driver"]] if net["driver"] else [])
            for inst, master, pin, _, _ in terminals:
                if inst == "port":
                    found[group_name(inst, pin)] += 1
                elif is_sequential(master):
                    found[group_name(inst)] += 1
                else:
                    following = [self.output_net[inst]] if forward and inst in self.output_net else \
                        ([] if forward else self.input_nets.get(inst, []))
                    for other in following:
                        if other not in seen:
                            seen.add(other)
                            queue.append(other)
        return found

    def source(self, root):
        driver = self.nets[root]["driver"]
        for _ in range(4):
            if driver is None or driver[0] == "port" or not is_single(driver[1]):
                break
            inputs = self.input_nets.get(driver[0], [])
            if len(inputs) != 1 or not self.nets[inputs[0]]["driver"]:
                break
            upstream = self.nets[inputs[0]]["driver"]
            if upstream[0] != "port" and not is_sequential(upstream[1]) and not is_single(upstream[1]):
                break
            driver = upstream
        if driver is None:
            return "undriven"
        if driver[0] == "port":
            return group_name("port", driver[2])
        if is_sequential(driver[1]):
            return group_name(driver[0])
        back = self.fan(root, forward=False)
        return "logic from " + (back.most_common(1)[0][0] if back else "constants")

    def target(self, loads):
        """Most frequent register or port group among loads, through logic where needed."""
        ahead = collections.Counter()
        for inst, master, pin, _, _ in loads[:64]:
            if inst == "port":
                ahead[group_name(inst, pin)] += 1
            elif is_sequential(master):
                ahead[group_name(inst) + ("" if pin in ("D", "SE", "SI") else f" {pin}")] += 1
            elif inst in self.output_net:
                prefix = "" if is_single(master) else "logic to "
                for key, count in self.fan(self.output_net[inst], forward=True).items():
                    ahead[prefix + key] += count
        return ahead.most_common(1)[0][0] if ahead else "nothing"


# Functions by "driver group -> load group", first match wins
FUNCTIONS = [
    ("clocks and clock gates", r"^(logic from )?port clk_| (CLK|ENA)$"),
    ("resets", r"port rst_|rst_n_reg|rst_half_n"),
    ("scan enable and test mode", r"^(logic from )?port (scan_en|test_mode)"),
    ("egress input: fabric pins to buffer input", r"^(logic from )?port fab_in_"),
    ("egress buffer write data", r"^(logic from )?u_tx/(in_|buffer\.push_).* -> .*u_tx/(buffer\.slot|held_)"),
    ("egress buffer write selects", r"^(logic from )?u_tx/buffer\.(count|slot_valid|free|push_vc|slot_vc).* -> .*u_tx/buffer\.slot"),
    ("replay write data: E3 to SRAM pins", r"^(logic from )?u_tx/(phy_tx_data|e3_|pack\.(low|stage)|rp_wdata).* -> .*(u_tx/(pack\.|rp_)|port rp_)"),
    ("replay read data: SRAM pins to E1", r"^(logic from )?(port rp_rdata|u_tx/pack\.(read_data|data_valid|tag))"),
    ("egress buffer read data and selects", r"^(logic from )?u_tx/(buffer\.|held_|open|head_held|view_vc|pick_base|heads_last)"),
    ("PHY output: E3 to pins", r" -> .*port phy_tx_"),
    ("transmit CRC", r"u_tx/crc\."),
    ("transmit pipeline E1 to E3", r"u_tx/(e1_|e2_|e3_|phy_tx_)"),
    ("transmit sequence table", r"u_tx/seq/"),
    ("replay control", r"u_tx/(unpack\.|pack\.|replay_|walk_|state|table_index|next_flit|flits_left|rp_)"),
    ("transmit credits and control", r"^(logic from )?(u_tx/|port phy_tx_)"),
    ("ingress input: PHY pins to receive pipeline", r"^(logic from )?port phy_rx_"),
    ("ingress buffer write data", r"^(logic from )?u_rx/out_.* -> .*u_credit/"),
    ("receive pipeline", r"^(logic from )?u_rx/"),
    ("ingress buffer write selects", r"^(logic from )?u_credit/(buffer\.(count|slot_valid|push_valid|push_vc)|write_lane).* -> .*u_credit/buffer\.slot"),
    ("ingress output: fabric registers to pins", r"^(logic from )?u_credit/fab_out_|-> .*port fab_out_"),
    ("ingress buffer read data and selects", r"^(logic from )?u_credit/(buffer\.|bypass_).* -> .*(u_credit/fab_out|port fab_out)"),
    ("ingress credits and control", r"u_credit/|port arb_"),
    ("receive sequence", r"u_seq_rx/"),
    ("register ring", r"u_regs/|port reg_"),
]


def function_of(source, target):
    text = f"{source} -> {target}"
    for name, pattern in FUNCTIONS:
        if re.search(pattern, text):
            return name
    return "other"


def side(terminal, y):
    return terminal[4] > y


def max_flow_cut(design, y):
    """Fewest nets whose cut parts the ports above y from those below, cells placed freely.

    Each net is a node of capacity one between its cells, so a unit flow is a chain of
    nets from a port above to a port below. Dinic's method on unit capacities.
    """
    index = {}

    def node(key):
        if key not in index:
            index[key] = len(index)
        return index[key]

    source = node("source")
    sink = node("sink")
    heads, capacity, following = [], [], []
    first = []

    def add(a, b, amount):
        for start, end, cap in ((a, b, amount), (b, a, 0)):
            while len(first) <= max(start, end):
                first.append(-1)
            heads.append(end)
            capacity.append(cap)
            following.append(first[start])
            first[start] = len(heads) - 1

    big = 1 << 30
    for name, net in design.nets.items():
        terminals = ([net["driver"]] if net["driver"] else []) + net["loads"]
        if len(terminals) < 2 and not any(t[0] == "port" for t in terminals):
            continue
        enter, leave = node(("in", name)), node(("out", name))
        add(enter, leave, 1)
        for inst, master, pin, _, py in terminals:
            if inst == "port":
                cell = node(("port", pin))
                if py > y:
                    add(source, cell, big)
                else:
                    add(cell, sink, big)
            else:
                cell = node(("cell", inst))
            add(cell, enter, big)
            add(leave, cell, big)
    while len(first) < len(index):
        first.append(-1)

    flow = 0
    count = len(index)
    while True:
        level = [-1] * count
        level[source] = 0
        queue = collections.deque([source])
        while queue:
            at = queue.popleft()
            edge = first[at]
            while edge != -1:
                if capacity[edge] > 0 and level[heads[edge]] < 0:
                    level[heads[edge]] = level[at] + 1
                    queue.append(heads[edge])
                edge = following[edge]
        if level[sink] < 0:
            return flow
        pointer = list(first)
        while True:
            # one augmenting path by depth-first search on the level graph
            path = []
            at = source
            while at != sink:
                edge = pointer[at]
                while edge != -1 and not (capacity[edge] > 0 and level[heads[edge]] == level[at] + 1):
                    edge = following[edge]
                pointer[at] = edge
                if edge == -1:
                    if not path:
                        break
                    level[at] = -1
                    last = path.pop()
                    at = heads[last ^ 1]
                    pointer[at] = following[pointer[at]]
                    continue
                path.append(edge)
                at = heads[edge]
            if at != sink:
                break
            amount = min(capacity[edge] for edge in path)
            for edge in path:
                capacity[edge] -= amount
                capacity[edge ^ 1] += amount
            flow += amount


def profile(die, nets, guides, step, units):
    """Crossings on lines step apart, one line of output for each."""
    spans = []
    for net in nets.values():
        terminals = ([net["driver"]] if net["driver"] else []) + net["loads"]
        if guides is None and terminals:
            spans.append((min(t[4] for t in terminals), max(t[4] for t in terminals)))
    totals = []
    y = step
    while y < die[3]:
        if guides is None:
            totals.append((y, sum(1 for low, high in spans if low <= y < high)))
        else:
            totals.append((y, sum(sum(crossings_of(boxes, y, units).values()) for boxes in guides.values())))
        y += step
    for y, total in totals:
        print(f"y {y:6.1f} um: {total}")
    values = [total for _, total in totals]
    print(f"max {max(values)} mean {sum(values) / len(values):.0f} over {len(values)} lines")


def median(values):
    return statistics.median(values) if values else float("nan")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("guide", nargs="?", help="without it, a net counts once where its ends straddle a line")
    parser.add_argument("--lines", default="90,170,210")
    parser.add_argument("--groups", type=int, default=0, help="also the largest driver and load groups")
    parser.add_argument("--units", type=int, default=1000)
    parser.add_argument("--cut", action="store_true", help="also the pin plan's cut at each line")
    parser.add_argument("--profile", type=float, default=0, help="only the totals, on lines this far apart (um)")
    arguments = parser.parse_args()
    lines = [float(value) for value in arguments.lines.split(",")]

    die, cells, nets = read_netlist(arguments.netlist)
    guides = None
    if arguments.guide is not None:
        guides = read_guides(arguments.guide)
        unknown = [name for name in guides if name not in nets]
        if unknown:
            fail(f"{len(unknown)} guide nets not in the netlist, first {unknown[:3]}")
    design = Design(cells, nets)
    print(f"nets {len(nets)}, logical signals {len(design.trees)}, "
          f"counted {'from guides' if guides else 'where net ends straddle a line (placement estimate)'}")

    if arguments.profile:
        profile(die, nets, guides, arguments.profile, arguments.units)
        return

    sources = {}
    targets = {}
    for y in lines:
        per_net = {}
        for name, net in nets.items():
            if guides is not None:
                per_net[name] = crossings_of(guides.get(name, []), y, arguments.units)
            else:
                terminals = ([net["driver"]] if net["driver"] else []) + net["loads"]
                per_net[name] = {"any": 1} if len({side(t, y) for t in terminals}) == 2 else {}
        layer_total = collections.Counter()
        by_kind = collections.Counter()
        for name, found in per_net.items():
            for layer, count in found.items():
                layer_total[layer] += count
                by_kind[driver_kind(nets[name]["driver"])] += count
        total = sum(layer_total.values())
        crossing_nets = sum(1 for found in per_net.values() if found)
        layers = " ".join(f"{layer} {layer_total[layer]}" for layer in VERTICAL) if guides else ""
        print(f"\n== y = {y:g} um: {layers} total {total}, nets {crossing_nets}")
        print("by the driver of the crossing net: " + ", ".join(f"{kind} {count}" for kind, count in by_kind.most_common()))

        functions = collections.defaultdict(lambda: collections.defaultdict(list))
        groups = collections.defaultdict(lambda: collections.defaultdict(list))
        straddling = 0
        extra_net = extra_tree = 0
        for root, members in design.trees.items():
            counts = {name: sum(per_net[name].values()) for name in members}
            count = sum(counts.values())
            driver = nets[root]["driver"]
            loads = design.final_loads(root)
            terminals = ([driver] if driver else []) + loads
            straddles = len({side(t, y) for t in terminals}) == 2
            straddling += straddles
            if not count and not straddles:
                continue
            far = [load for load in loads if driver and side(load, y) != side(driver, y)]
            if root not in sources:
                sources[root] = design.source(root)
            source = sources[root]
            key = (root, tuple(load[0] + "/" + load[2] for load in (far or loads)))
            if key not in targets:
                targets[key] = design.target(far or loads)
            target = targets[key]
            if far and all(load[2] == "SI" for load in far):
                function = "scan chain"
            else:
                function = function_of(source, target)
            net_extra = sum(max(0, value - 1) for value in counts.values())
            tree_extra = max(0, sum(1 for value in counts.values() if value) - 1)
            extra_net += net_extra
            extra_tree += tree_extra
            kinds = collections.Counter()
            for name, value in counts.items():
                kinds[driver_kind(nets[name]["driver"])] += value
            for table, key in ((functions, function), (groups, (source, target))):
                entry = table[key]
                entry["cross"].append(count)
                entry["need"].append(int(straddles))
                entry["net_extra"].append(net_extra)
                entry["tree_extra"].append(tree_extra)
                entry["placement"].append(kinds["placement buffer"])
                entry["hold"].append(kinds["hold buffer"])
                entry["buffers"].append(len(members) - 1)
                if driver:
                    entry["driver_y"].append(driver[4])
                entry["load_y"].extend(load[4] for load in loads)
        print(f"logical signals (buffer trees) with ends on both sides {straddling}; beyond one crossing each: "
              f"{extra_net} where one net crosses again, {extra_tree} where more nets of a buffer tree cross, "
              f"{total - straddling - extra_net - extra_tree} from signals with all ends on one side")

        header = (f"{'cross':>6} {'need':>5} {'signals':>7} {'again':>5} {'tree':>5} {'place':>5} "
                  f"{'hold':>4} {'bufs':>5} {'drv y':>6} {'load y':>6}")

        def row(entry):
            return (f"{sum(entry['cross']):6} {sum(entry['need']):5} {sum(1 for c in entry['cross'] if c):7} "
                    f"{sum(entry['net_extra']):5} {sum(entry['tree_extra']):5} {sum(entry['placement']):5} "
                    f"{sum(entry['hold']):4} {sum(entry['buffers']):5} {median(entry['driver_y']):6.1f} "
                    f"{median(entry['load_y']):6.1f}")

        print(f"{'function':44} {header}")
        for function, entry in sorted(functions.items(), key=lambda item: -sum(item[1]["cross"])):
            print(f"{function[:44]:44} {row(entry)}")
        if arguments.groups:
            print(f"{'driver group':44} {'load group':44} {header}")
            for (source, target), entry in sorted(groups.items(), key=lambda item: -sum(item[1]["cross"]))[:arguments.groups]:
                print(f"{source[:44]:44} {target[:44]:44} {row(entry)}")
        if arguments.cut:
            print(f"pin plan cut at y = {y:g} um: {max_flow_cut(design, y)} nets")


if __name__ == "__main__":
    main()
