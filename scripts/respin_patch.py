import json
from itertools import product
import os
import random
import re
import sys

base_file, patched_file, liberty_file, patch_file = sys.argv[1:5]
scope = os.environ.get("RESPIN_UNITS", "").split()
max_gates = int(os.environ.get("RESPIN_MAX_GATES", "30"))
held_low = ["scan_en", "test_mode"]
width = 8192
mask = (1 << width) - 1


# STIMULUS
# Bits are drawn with a density that changes along the word (1/16 to 15/16), so that decodes of many bits, such as a
# register address, are also met.
def draw():
    value = 0 
    sections = 8
    section = width // sections
    for index in range(sections):
        depth = [5, 4, 3, 1, 1, 3, 4, 5][index]
        bits = random.getrandbits(section)
        for count in range(depth - 1):
            if index < sections // 2:
                bits &= random.getrandbits(section)
            else:
                bits |= random.getrandbits(section)
        value |= bits << (index * section)
    return value


# LIBERTY FUNCTIONS
def read_liberty(path):
    cells = {}
    text = open(path).read()
    for match in re.finditer(r'\n  cell ?\("?(\w+)"?\) \{', text):
        name = match.group(1)
        start = match.end()
        depth = 1
        position = start
        while depth:
            next_open = text.find("{", position)
            next_close = text.find("}", position)
            if next_open != -1 and next_open < next_close:
                depth += 1
                position = next_open + 1
            else:
                depth -= 1
                position = next_close + 1
        body = text[start:position]
        cell = {"inputs": [], "outputs": {}, "state": None}
        for pin in re.finditer(r'\n    pin ?\("?(\w+)"?\) \{(.*?)\n    \}', body, re.S):
            direction = re.search(r'direction : "?(\w+)"?', pin.group(2)).group(1)
            function = re.search(r'function : "([^"]*)"', pin.group(2))
            if direction == "input":
                cell["inputs"].append(pin.group(1))
            elif direction == "output":
                cell["outputs"][pin.group(1)] = function.group(1) if function else None
        state = re.search(r'(ff|latch) \(IQ,IQN\) \{(.*?)\}', body, re.S)
        if state:
            data = re.search(r'(next_state|data_in) : "([^"]*)"', state.group(2))
            cell["state"] = data.group(2) if data else None
        if "clock_gating_integrated_cell" in body:
            cell["state"] = "GATE"
        cells[name] = cell
    return cells


def to_python(function):
    expression = function.replace("!", " ~").replace("*", " & ").replace("+", " | ").replace("^", " ^ ")
    return re.sub(r"\b([A-Z]\w*)\b", r"v['\1']", expression)


library = read_liberty(liberty_file)
for cell in library.values():
    cell["eval"] = {}
    for pin, function in cell["outputs"].items():
        if function and not re.search(r"IQ|int_", function) and not cell["state"]:
            cell["eval"][pin] = compile(to_python(function).strip(), pin, "eval")


# NETLISTS
# Both are OpenROAD's flat Verilog, so instance and net names agree wherever the designs share them.
class Netlist:
    def __init__(self, path):
        text = open(path).read()
        self.inputs = []
        self.outputs = []
        self.cells = {}
        body = text[text.index(");") + 2:]
        for kind, bus, names in re.findall(r"^\s*(input|output)\s*(\[\d+:\d+\])?\s*([^;]+);", body, re.M):
            for name in names.split(","):
                name = name.strip().lstrip("\\").strip()
                bits = [name]
                if bus:
                    high, low = map(int, bus[1:-1].split(":"))
                    bits = ["%s[%d]" % (name, index) for index in range(min(high, low), max(high, low) + 1)]
                (self.inputs if kind == "input" else self.outputs).extend(bits)
        self.assigns = [(left.strip().lstrip("\\").strip(), right.strip().lstrip("\\").strip())
                        for left, right in re.findall(r"^\s*assign\s+(.+?)\s*=\s*(.+?)\s*;", body, re.M)]
        for master, name, pins in re.findall(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", body, re.M | re.S):
            if master in ("module", "input", "output", "wire", "assign"):
                continue
            connections = {}
            for pin, net in re.findall(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]*)\s*\)", pins):
                if net.strip():
                    connections[pin] = net.strip().lstrip("\\")
            self.cells[name.lstrip("\\")] = {"master": master, "pins": connections}
        self.index()

    def index(self):
        self.driver = {}
        self.loads = {}
        for name, cell in self.cells.items():
            master = library.get(cell["master"])
            for pin, net in cell["pins"].items():
                if master and pin in master["outputs"]:
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))

    def is_register(self, name):
        master = library.get(self.cells[name]["master"])
        return master is not None and master["state"] is not None

    def simulate(self, values):
        # Every net not driven by logic is a source, taken from values or drawn at random by name.
        signature = {}
        for port in self.inputs:
            signature[port] = 0 if port in held_low else values.setdefault("port:" + port, draw())
        for name, cell in self.cells.items():
            master = library.get(cell["master"])
            if master is None or master["eval"] and not master["state"]:
                continue
            for pin in master["outputs"] if master else []:
                if pin in cell["pins"]:
                    key = "reg:%s:%s" % (register_key(name), "Q")
                    value = values.setdefault(key, draw())
                    signature[cell["pins"][pin]] = (~value & mask) if pin.endswith("_N") or pin == "QN" else value
            if master is None:
                for pin, net in cell["pins"].items():
                    if net not in self.loads or (name, pin) not in self.loads[net]:
                        signature[net] = values.setdefault("macro:%s:%s" % (name, pin), draw())
        for name, cell in self.cells.items():
            master = library.get(cell["master"])
            if master and not master["eval"] and not master["state"]:
                for pin, function in master["outputs"].items():
                    if pin in cell["pins"]:
                        signature[cell["pins"][pin]] = mask if function == "1" else 0
        waiting = {}
        ready = []
        for name, cell in self.cells.items():
            master = library.get(cell["master"])
            if master and master["eval"]:
                missing = {net for pin, net in cell["pins"].items() if pin in master["inputs"] and net not in signature}
                if missing:
                    waiting[name] = missing
                else:
                    ready.append(name)
        users = {}
        for name, missing in waiting.items():
            for net in missing:
                users.setdefault(net, []).append(name)
        for left, right in self.assigns:
            users.setdefault(right, []).append(("assign", left))
        while ready:
            name = ready.pop()
            produced = []
            if isinstance(name, tuple):
                signature[name[1]] = signature[self.assign_source[name[1]]]
                produced.append(name[1])
            else:
                cell = self.cells[name]
                master = library[cell["master"]]
                v = {pin: signature.get(net, 0) for pin, net in cell["pins"].items() if pin in master["inputs"]}
                for pin in master["inputs"]:
                    v.setdefault(pin, 0)
                for pin, code in master["eval"].items():
                    if pin in cell["pins"]:
                        signature[cell["pins"][pin]] = eval(code) & mask
                        produced.append(cell["pins"][pin])
            for net in produced:
                for user in users.get(net, []):
                    if isinstance(user, tuple):
                        ready.append(user)
                        continue
                    waiting[user].discard(net)
                    if not waiting[user]:
                        ready.append(user)
        return signature

    @property
    def assign_source(self):
        return dict(self.assigns)

    def compare_points(self, signature):
        points = {}
        for name, cell in self.cells.items():
            master = library.get(cell["master"])
            pins = cell["pins"]
            if master is None:
                for pin, net in pins.items():
                    if net in self.loads and (name, pin) in self.loads[net]:
                        points["macro:%s:%s" % (name, pin)] = signature.get(net, 0)
            elif master["state"] == "GATE":
                points["gate:%s" % register_key(name)] = signature.get(pins.get("GATE"), 0)
            elif master["state"]:
                data = signature.get(pins.get("D"), 0)
                if "SCE" in pins:
                    select = signature.get(pins["SCE"], 0)
                    data = (select & signature.get(pins.get("SCD"), 0)) | (~select & data)
                points["reg:%s" % register_key(name)] = data & mask
        for port in self.outputs:
            if not port.startswith("scan_out"):
                points["port:" + port] = signature.get(port, 0)
        return points


def register_key(name):
    return renamed.get(name, name.split("$")[0])


renamed = {}


def complement(value):
    return ~value & mask


random.seed(1)
base = Netlist(base_file)
patched = Netlist(patched_file)
base_registers = {register_key(name): name for name in base.cells if base.is_register(name)}
patched_registers = {register_key(name): name for name in patched.cells if patched.is_register(name)}

# REGISTER CORRESPONDENCE
# Registers match by name without the mapper's suffix. A base synthesized from older RTL can name array registers
# differently, so the rest are paired by next state: first with every unpaired register at 0, then checked with
# shared random values.
base_only = set(base_registers) - set(patched_registers)
patched_only = set(patched_registers) - set(base_registers)
for attempt in range(3):
    zeros = {"reg:%s:Q" % key: 0 for key in base_only | patched_only}
    values = dict(zeros)
    base_points = base.compare_points(base.simulate(values))
    patched_points = patched.compare_points(patched.simulate(values))
    by_state = {}
    for key in base_only:
        by_state.setdefault(base_points["reg:" + key], []).append(key)
    pairs = {}
    for key in patched_only:
        state = patched_points["reg:" + key]
        if state and len(by_state.get(state, [])) == 1:
            pairs[key] = by_state[state][0]
    values = {}
    for key, other in pairs.items():
        values["reg:%s:Q" % key] = values["reg:%s:Q" % other] = draw()
    base_points = base.compare_points(base.simulate(values))
    patched_points = patched.compare_points(patched.simulate(values))
    pairs = {key: other for key, other in pairs.items() if base_points["reg:" + other] == patched_points["reg:" + key]}
    if not pairs:
        break
    for key, other in pairs.items():
        renamed[base_registers.pop(other)] = key
        base_registers[key] = key
        base_only.discard(other)
        patched_only.discard(key)
print("RESPIN registers paired by next state %d, base only %d, patched only %d: %s" % (
    len(renamed), len(base_only), len(patched_only), " ".join(sorted(patched_only))))

values = {}
base_signature = base.simulate(values)
patched_signature = patched.simulate(values)
print("RESPIN base cells %d registers %d, patched cells %d registers %d, shared registers %d" % (
    len(base.cells), len(base_registers), len(patched.cells), len(patched_registers),
    len(set(base_registers) & set(patched_registers))))


# CHANGED COMPARE POINTS
# Points outside the changed units are listed and left out: an older base can name array registers alike that hold
# other bits.
def in_scope(point):
    name = point.split(":")[1]
    return "/" not in name or name.split("/")[0] in scope


def changed_points(base_signature):
    base_points = base.compare_points(base_signature)
    patched_points = patched.compare_points(patched_signature)
    changed = sorted(key for key, value in patched_points.items() if key in base_points and base_points[key] != value)
    return [key for key in changed if in_scope(key)], [key for key in changed if not in_scope(key)]


changed, outside = changed_points(base_signature)
print("RESPIN changed points %d, outside the changed units %d" % (len(changed), len(outside)))
new_registers = sorted(key for key in set(patched_registers) - set(base_registers) if in_scope("reg:" + key))
print("RESPIN new registers %d: %s" % (len(new_registers), " ".join(new_registers)))


# NEW REGISTERS
# Each takes a spare scan flop, which the simulation of the base sees as a register of the same name.
def add_cell(master, name, pins):
    base.cells[name] = {"master": master, "pins": pins, "added": True}


for key in new_registers:
    cell = patched.cells[patched_registers[key]]
    add_cell("sg13g2_dfrbpq_1", key, {"Q": "stepb:" + key, "D": None})
    base_registers[key] = key
base.index()


def match_table(signature):
    table = {}
    for net, value in signature.items():
        table.setdefault(value, net)
    return table


def base_net_for(value, table):
    if value in table:
        return table[value], False
    if complement(value) in table:
        return table[complement(value)], True
    return None, False


def patched_net_of(point):
    kind, name = point.split(":", 1)
    if kind == "reg":
        return patched.cells[patched_registers[name]]["pins"].get("D")
    if kind == "macro":
        instance, pin = name.rsplit(":", 1)
        return patched.cells[instance]["pins"][pin]
    if kind == "gate":
        return patched.cells[patched_registers[name]]["pins"].get("GATE")
    return name


def base_pin_of(point):
    kind, name = point.split(":", 1)
    if kind == "reg":
        return base_registers[name], "D"
    if kind == "macro":
        return tuple(name.rsplit(":", 1))
    if kind == "gate":
        return base_registers[name], "GATE"
    return None


def input_nets(netlist, net):
    instance, pin = netlist.driver[net]
    cell = netlist.cells[instance]
    master = library[cell["master"]]
    return [(input_pin, cell["pins"].get(input_pin)) for input_pin in master["inputs"]]


def is_logic(netlist, net):
    if net not in netlist.driver:
        return False
    return bool(library[netlist.cells[netlist.driver[net][0]]["master"]]["eval"])


# DIFFERENCE REGION
# Nets of the patched netlist that no base net equals or inverts, in the fan-in of the changed points.
table = match_table(base_signature)
region = set()
stack = [patched_net_of(point) for point in changed]
while stack:
    net = stack.pop()
    if net in region or net is None:
        continue
    if base_net_for(patched_signature[net], table)[0] is not None or not is_logic(patched, net):
        continue
    region.add(net)
    stack.extend(input_net for pin, input_net in input_nets(patched, net))
print("RESPIN difference region %d nets" % len(region))


def available(net):
    return net not in region


# NEW TERMS
# A net of the region whose gate reads only base nets and new registers, one of them outside the base logic of the
# changed points, carries a new term into the logic.
base_fanin = set()
stack = [base.cells[base_pin_of(point)[0]]["pins"].get(base_pin_of(point)[1]) for point in changed]
while stack:
    net = stack.pop()
    if net in base_fanin or net is None:
        continue
    base_fanin.add(net)
    if is_logic(base, net):
        stack.extend(input_net for pin, input_net in input_nets(base, net))


def outside_fanin(net):
    base_net, inverted = base_net_for(patched_signature[net], table)
    return base_net is None or base_net not in base_fanin


# A new register whose output meets base nets at a gate is a term itself, as a new net would be, so that the gate
# becomes an entry gate and the register stays the only new source on the decision path.
register_outputs = {patched.cells[patched_registers[key]]["pins"].get("Q") for key in new_registers}


def register_entries(net):
    inputs = [input_net for pin, input_net in input_nets(patched, net)]
    read = [input_net for input_net in inputs if input_net in register_outputs]
    if read and any(available(input_net) and input_net not in register_outputs for input_net in inputs):
        return read
    return []


terms = sorted(net for net in region
               if all(available(input_net) for pin, input_net in input_nets(patched, net))
               and any(outside_fanin(input_net) for pin, input_net in input_nets(patched, net))
               and not register_entries(net))
terms += sorted({output for net in region for output in register_entries(net)})
term_values = {}
for net in terms:
    term_values[patched_signature[net]] = (net, False)
    term_values[complement(patched_signature[net])] = (net, True)
print("RESPIN new terms: %s" % " ".join(terms))


# ENTRY GATES
# Where a gate of the region reads a new term and base nets only, the term goes in at one input pin of the base gate
# that computes the same decision without it: that pin takes the pin's net ORed or ANDed with the term.
def evaluate(master_name, values_by_pin):
    master = library[master_name]
    v = dict(values_by_pin)
    for pin in master["inputs"]:
        v.setdefault(pin, 0)
    return {pin: eval(code, {}, {"v": v}) & mask for pin, code in master["eval"].items()}


operations = [("or", False), ("or", True), ("and", False), ("and", True)]


def entry_gates():
    gates = []
    for net in sorted(region):
        inputs = input_nets(patched, net)
        if net in terms:
            continue
        kinds = []
        for pin, input_net in inputs:
            value = patched_signature[input_net]
            if value in term_values and input_net in region | set(terms):
                kinds.append("term")
            elif available(input_net):
                kinds.append("base")
            else:
                kinds.append("region")
        if "region" not in kinds and "term" in kinds and "base" in kinds:
            gates.append(net)
    return gates


levels = {}


def depth(net):
    if net in levels:
        return levels[net]
    levels[net] = 0
    if is_logic(base, net):
        levels[net] = 1 + max([depth(input_net) for pin, input_net in input_nets(base, net)] + [0])
    return levels[net]


sys.setrecursionlimit(100000)
reconnected = {}
new_gate = 0
readers = {}
for instance, cell in base.cells.items():
    if cell.get("added"):
        continue
    master = library.get(cell["master"])
    if master is None:
        continue
    for pin in master["inputs"]:
        readers.setdefault(cell["pins"].get(pin), []).append((instance, pin))

# Each candidate is checked exactly on the truth table of the patched gate's inputs, which simulation matched to base
# nets: a rare case, such as a status write that clears the flag in the cycle in which it is set, can pass a random
# simulation unseen.
def local_function(net, variables, signature, levels_left):
    # A gate over the variables is expanded before its own net is matched: a rare input can leave two nets with equal
    # signatures.
    if levels_left and is_logic(base, net):
        instance, output_pin = base.driver[net]
        cell = base.cells[instance]
        pin_values = {}
        for pin, input_net in input_nets(base, net):
            pin_values[pin] = local_function(input_net, variables, signature, levels_left - 1)
        if None not in pin_values.values():
            return evaluate(cell["master"], pin_values)[output_pin]
    value = signature.get(net)
    for variable, (patched_value, table_value) in variables.items():
        if value == patched_value:
            return table_value
        if value is not None and value == complement(patched_value):
            return ~table_value
    return None


# CONES
# A net of the patched netlist is built in the base from the nearest nets that the base already has.
# A net that the stimulus leaves almost constant, such as a register address decode, can share its signature with
# an unrelated base net, so its gate is copied rather than matched.
def rare(value):
    ones = value.bit_count()
    return min(ones, width - ones) < width // 64


def copy_net(net, signature, table):
    name = "stepb:" + net
    if name in signature or name in base.driver:
        return name
    value = patched_signature[net]
    trusted = not (rare(value) and is_logic(patched, net))
    if trusted and value in table:
        return table[value]
    if trusted and complement(value) in table:
        add_cell("sg13g2_inv_1", name, {"A": table[complement(value)], "Y": name})
        base.driver[name] = (name, "Y")
        return name
    if not is_logic(patched, net):
        raise SystemExit("ERROR: %s has no counterpart in the base" % net)
    instance, output_pin = patched.driver[net]
    cell = patched.cells[instance]
    pins = {pin: copy_net(input_net, signature, table) for pin, input_net in input_nets(patched, net)}
    pins[output_pin] = name
    add_cell(cell["master"], name, pins)
    base.driver[name] = (name, output_pin)
    return name


point_of_net = {}
for point in changed:
    point_of_net.setdefault(patched_net_of(point), point)

# SUBSTITUTES
# An entry gate that equals one of its base inputs while the term is low, such as turn | (writeback & half) for the
# turn bit, stands in for that net. Its readers in the base take the entry gate's output one at a time, and a reader
# stays on it only if fewer changed points then differ: the decision gate does, while the turn bit's update gate and
# its scan and hold paths keep the bit.
def differing(signature):
    base_points = base.compare_points(signature)
    patched_points = patched.compare_points(patched_signature)
    return sum(1 for point in changed if base_points.get(point) != patched_points[point])


# Buffers and hold delays on the net are looked through: repair may have put one in front of the gate that matters.
def gate_readers(net):
    found = []
    for instance, pin in readers.get(net, []):
        master = library[base.cells[instance]["master"]]
        if not master["eval"]:
            continue
        outputs = [output for output in master["outputs"] if output in base.cells[instance]["pins"]]
        if len(master["inputs"]) == 1 and outputs and master["outputs"][outputs[0]] == master["inputs"][0]:
            found.extend(gate_readers(base.cells[instance]["pins"][outputs[0]]))
        elif len(master["inputs"]) > 1:
            found.append((instance, pin))
    return found


def substitute(net, inputs, variables, term_net, term_table, target, table_mask):
    rows = ~term_table & table_mask
    for pin, input_net in inputs:
        if input_net == term_net:
            continue
        pattern = variables[input_net][1]
        if (target ^ pattern) & rows == 0:
            inverted = False
        elif (target ^ ~pattern) & rows == 0:
            inverted = True
        else:
            continue
        base_net, base_inverted = base_net_for(patched_signature[input_net], table)
        if base_net is None or base_inverted:
            continue
        source = copy_net(net, base_signature, table)
        if inverted:
            add_cell("sg13g2_inv_1", source + ":not", {"A": source, "Y": source + ":not"})
            source = source + ":not"
        base.index()
        before = differing(base.simulate(dict(values)))
        kept = []
        for instance, reader_pin in sorted(gate_readers(base_net)):
            old_net = base.cells[instance]["pins"][reader_pin]
            base.cells[instance]["pins"][reader_pin] = source
            base.index()
            after = differing(base.simulate(dict(values)))
            if after < before:
                before = after
                kept.append((instance, reader_pin))
                reconnected[(instance, reader_pin)] = source
            else:
                base.cells[instance]["pins"][reader_pin] = old_net
        base.index()
        for instance, reader_pin in kept:
            print("RESPIN entry gate %s: base %s/%s takes it in place of %s" % (net, instance, reader_pin, base_net))
        return bool(kept)
    return False


for net in entry_gates():
    inputs = input_nets(patched, net)
    count = len(inputs)
    table_mask = (1 << (1 << count)) - 1
    variables = {}
    term_net = None
    base_inputs = set()
    for index, (pin, input_net) in enumerate(inputs):
        pattern = 0
        for row in range(1 << count):
            if row >> index & 1:
                pattern |= 1 << row
        variables[input_net] = (patched_signature[input_net], pattern)
        value = patched_signature[input_net]
        if value in term_values and input_net in region | set(terms):
            term_net, inverted = term_values[value]
            term_table = ~pattern if inverted else pattern
        else:
            base_inputs.add(base_net_for(value, table)[0])
    instance, output_pin = patched.driver[net]
    target = evaluate(patched.cells[instance]["master"],
                      {pin: variables[input_net][1] for pin, input_net in inputs})[output_pin] & table_mask
    local_variables = {input_net: entry for input_net, entry in variables.items()}

    # The pin with the earliest net is tried first, so that the term stays off the request paths where it can.
    candidates = []
    for base_net in sorted(base_inputs):
        candidates.extend(readers.get(base_net, []))
    candidates.sort(key=lambda reader: (depth(base.cells[reader[0]]["pins"].get(reader[1])), reader))
    if net in point_of_net and base_pin_of(point_of_net[net]):
        candidates.append(base_pin_of(point_of_net[net]))
    found = None
    for instance, pin in candidates:
        cell = base.cells[instance]
        master = library.get(cell["master"])
        if master is None:
            continue
        if master["eval"]:
            pin_values = {}
            for input_pin in master["inputs"]:
                pin_values[input_pin] = local_function(cell["pins"].get(input_pin), local_variables, base_signature, 2)
            if None in pin_values.values():
                continue
        else:
            pin_values = {pin: local_function(cell["pins"].get(pin), local_variables, base_signature, 2)}
            if pin_values[pin] is None:
                continue
        for operation in operations:
            trial = dict(pin_values)
            kind, inverted = operation
            term = ~term_table if inverted else term_table
            trial[pin] = (pin_values[pin] | term) if kind == "or" else (pin_values[pin] & term)
            outputs = evaluate(cell["master"], trial).values() if master["eval"] else [trial[pin]]
            if any((value & table_mask) in (target, ~target & table_mask) for value in outputs):
                found = (instance, pin, operation)
                break
        if found:
            break
    if not found:
        if not substitute(net, inputs, variables, term_net, term_table, target, table_mask):
            print("RESPIN entry gate %s: no base pin takes the term %s, its points take the patched cone" % (net, term_net))
        continue
    instance, pin, operation = found
    if (instance, pin) in reconnected:
        continue
    new_gate += 1
    name = "stepb_%s_%d" % (operation[0], new_gate)
    old_net = base.cells[instance]["pins"][pin]
    master = {("or", False): "sg13g2_or2_1", ("and", False): "sg13g2_and2_1",
              ("or", True): "sg13g2_nand2b_1", ("and", True): "sg13g2_nor2b_1"}[operation]
    term_pin = "stepb:" + term_net
    if operation == ("or", True):
        pins = {"A_N": old_net, "B": term_pin}
    elif operation == ("and", True):
        pins = {"A": term_pin, "B_N": old_net}
    else:
        pins = {"A": old_net, "B": term_pin}
    pins["X" if master in ("sg13g2_or2_1", "sg13g2_and2_1") else "Y"] = name
    add_cell(master, name, pins)
    base.cells[instance]["pins"][pin] = name
    reconnected[(instance, pin)] = name
    print("RESPIN entry gate %s: base %s/%s takes %s %s%s" % (
        net, instance, pin, operation[0], "not " if operation[1] else "", term_net))


for term in terms:
    copy_net(term, base_signature, table)
for round_number in range(4):
    base.index()
    values_again = dict(values)
    base_signature = base.simulate(values_again)
    table = match_table(base_signature)
    base_points = base.compare_points(base_signature)
    patched_points = patched.compare_points(patched_signature)
    remaining = [point for point in changed + ["reg:" + key for key in new_registers]
                 if base_points.get(point) != patched_points[point]]
    print("RESPIN round %d: points still changed %d %s" % (round_number, len(remaining), " ".join(remaining[:12])))
    if not remaining:
        break
    for point in remaining:
        instance, pin = base_pin_of(point)
        source = copy_net(patched_net_of(point), base_signature, table)
        base.cells[instance]["pins"][pin] = source
        reconnected[(instance, pin)] = source
        print("RESPIN cone of %s copied, %s/%s takes %s" % (point, instance, pin, source))
if remaining:
    raise SystemExit("ERROR: %d points still differ after the patch" % len(remaining))


# SPARE CELLS
# The added logic is covered cell by cell from its outputs, each group of cells by the fewest spare gates found by
# search over the cluster's own cells. An a21o with both AND inputs on one net is an OR, and with its third input on
# the cluster's tie-low net an AND. A base net whose complement is needed is taken from the base where it exists.
added = {name: cell for name, cell in base.cells.items() if cell.get("added") and not library[cell["master"]]["state"]}
net_driver = {}
for name, cell in added.items():
    for pin in library[cell["master"]]["outputs"]:
        if pin in cell["pins"]:
            net_driver[cell["pins"][pin]] = name
readers_count = {}
for cell in added.values():
    for pin in library[cell["master"]]["inputs"]:
        readers_count[cell["pins"][pin]] = readers_count.get(cell["pins"][pin], 0) + 1
used = set(reconnected.values())
spare_pins = {
    "sg13g2_inv_1": (["A"], "Y", lambda a: ~a),
    "sg13g2_nand2_1": (["A", "B"], "Y", lambda a, b: ~(a & b)),
    "sg13g2_nor2_1": (["A", "B"], "Y", lambda a, b: ~(a | b)),
    "sg13g2_a21o_1": (["A1", "A2", "B1"], "X", lambda a, b, c: (a & b) | c),
    "sg13g2_mux2_1": (["A0", "A1", "S"], "X", lambda a0, a1, select: (a1 & select) | (a0 & ~select)),
}


def cell_function(net, leaf_tables):
    if net in leaf_tables:
        return leaf_tables[net]
    cell = added[net_driver[net]]
    master = library[cell["master"]]
    pin_values = {pin: cell_function(cell["pins"][pin], leaf_tables) for pin in master["inputs"]}
    output_pin = [pin for pin in master["outputs"] if cell["pins"].get(pin) == net][0]
    return evaluate(cell["master"], pin_values)[output_pin]


def cluster_leaves(net, depth_left):
    cell = added[net_driver[net]]
    leaves = []
    for pin in library[cell["master"]]["inputs"]:
        source = cell["pins"][pin]
        if depth_left and source in net_driver and readers_count.get(source) == 1 and source not in used:
            leaves.extend(cluster_leaves(source, depth_left - 1))
        else:
            leaves.append(source)
    return list(dict.fromkeys(leaves))


def search(target, choices, table_mask, gates_left):
    # choices: (label, table); one gate, or one intermediate gate over the choices and then one gate.
    for master, (pins, output, function) in spare_pins.items():
        for combination in product(range(len(choices)), repeat=len(pins)):
            value = function(*[choices[index][1] for index in combination]) & table_mask
            if value == target:
                return [(master, [choices[index][0] for index in combination])]
    if gates_left > 1:
        for master, (pins, output, function) in spare_pins.items():
            for combination in product(range(len(choices)), repeat=len(pins)):
                if master != "sg13g2_inv_1" and len(set(combination)) < 2 and master != "sg13g2_a21o_1":
                    continue
                helper = function(*[choices[index][1] for index in combination]) & table_mask
                if any(helper == value for label, value in choices):
                    continue
                rest = search(target, choices + [("gate:0", helper)], table_mask, 1)
                if rest:
                    return [(master, [choices[index][0] for index in combination])] + rest
    return None


gates = []
built = {}


def build(net):
    if net in built:
        return built[net]
    if net not in net_driver:
        built[net] = net
        return net
    best = None
    for depth_left in (2, 1, 0):
        leaves = cluster_leaves(net, depth_left)
        if len(leaves) > 4:
            continue
        count = len(leaves)
        table_mask = (1 << (1 << count)) - 1
        leaf_tables = {}
        for index, leaf in enumerate(leaves):
            leaf_tables[leaf] = sum(1 << row for row in range(1 << count) if row >> index & 1)
        target = cell_function(net, leaf_tables) & table_mask
        choices = [(leaf, leaf_tables[leaf]) for leaf in leaves] + [("tie:0", 0)]
        for leaf in leaves:
            value = base_signature.get(leaf)
            partner = base_net_for(complement(value), table)[0] if value is not None else None
            if partner and base_signature.get(partner) == complement(value) and not partner.startswith("stepb"):
                choices.append((partner, ~leaf_tables[leaf] & table_mask))
        found = search(target, choices, table_mask, 2)
        if found and (best is None or len(found) < len(best[0])):
            best = (found, leaves)
        if best and len(best[0]) == 1:
            break
    if best is None:
        # Wider cells (or4) are split into a tree of their own inputs.
        cell = added[net_driver[net]]
        if cell["master"].startswith("sg13g2_or") or cell["master"].startswith("sg13g2_and"):
            inputs = [build(cell["pins"][pin]) for pin in library[cell["master"]]["inputs"]]
            is_or = cell["master"].startswith("sg13g2_or")
            while len(inputs) > 1:
                a, b = inputs.pop(0), inputs.pop(0)
                out = "new:%d" % (len(gates) + 1)
                pins = {"A1": a, "A2": a, "B1": b} if is_or else {"A1": a, "A2": b, "B1": "tie:0"}
                pins["X"] = out
                gates.append({"type": "sg13g2_a21o_1", "pins": pins})
                inputs.append(out)
            built[net] = inputs[0]
            return inputs[0]
        raise SystemExit("ERROR: no spare gates found for %s" % net)
    found, leaves = best
    for leaf in leaves:
        build(leaf)
    helper_net = None
    for index, (master, labels) in enumerate(found):
        pins, output, function = spare_pins[master]
        out = net if index == len(found) - 1 else "new:%d" % (len(gates) + 1)
        connection = {}
        for pin, label in zip(pins, labels):
            connection[pin] = helper_net if label == "gate:0" else built.get(label, label)
        connection[output] = out
        gates.append({"type": master, "pins": connection})
        helper_net = out
    built[net] = net
    return net


for net in sorted(used):
    build(net)
for gate in gates:
    for pin, net in gate["pins"].items():
        if net in built:
            gate["pins"][pin] = built[net]
aliases = {net: target for net, target in built.items() if net != target}


# BASE GATES THAT ALREADY COMPUTE A NEW GATE
# A spare gate whose inputs are all base nets may compute what a base gate on those same nets computes already; the
# nets of a base gate whose pins the patch leaves alone carry the same values in both revisions, so its output is read
# instead and the spare gate is not used. This keeps the load off the base nets, which can be critical (R33: a nand2
# on u_banks/_02968_ and _02969_, which u_banks/_08663_ computes, slowed the nand3 that drives _02968_ by 0.19 ns and
# missed setup at sign-off by 0.041 ns).
def truth_table(master_name, pins, variables):
    master = library[master_name]
    count = len(variables)
    tables = {net: sum(1 << row for row in range(1 << count) if row >> index & 1) for index, net in enumerate(variables)}
    values = {}
    for pin in master["inputs"]:
        net = pins.get(pin)
        if net == "tie:0" or net is None:
            values[pin] = 0
        elif net == "tie:1":
            values[pin] = (1 << (1 << count)) - 1
        else:
            values[pin] = tables[net]
    outputs = [pin for pin in master["outputs"] if pin in pins and pin in master["eval"]]
    if len(outputs) != 1:
        return None, None
    return evaluate(master_name, values)[outputs[0]] & ((1 << (1 << count)) - 1), outputs[0]


def is_base_net(net):
    return net in base_signature and not net.startswith("stepb") and not net.startswith("new:") and \
        not net.startswith("tie:")


touched = {instance for instance, pin in reconnected}
base_gates = {}
for instance, cell in base.cells.items():
    master = library.get(cell["master"])
    if cell.get("added") or instance in touched or master is None or not master["eval"] or master["state"]:
        continue
    inputs = frozenset(cell["pins"][pin] for pin in master["inputs"] if pin in cell["pins"])
    if inputs and all(is_base_net(net) for net in inputs):
        base_gates.setdefault(inputs, []).append(instance)
reused = {}
changed_gates = True
while changed_gates:
    changed_gates = False
    for gate in list(gates):
        master = library[gate["type"]]
        variables = sorted({gate["pins"][pin] for pin in master["inputs"]} - {"tie:0", "tie:1"})
        if not variables or not all(is_base_net(net) for net in variables):
            continue
        table, output_pin = truth_table(gate["type"], gate["pins"], variables)
        if table is None:
            continue
        for instance in sorted(base_gates.get(frozenset(variables), [])):
            cell = base.cells[instance]
            base_table, base_output = truth_table(cell["master"], cell["pins"], variables)
            if base_table == table:
                net = gate["pins"][output_pin]
                source = cell["pins"][base_output]
                reused[net] = source
                gates.remove(gate)
                for other in gates:
                    for pin, value in other["pins"].items():
                        if value == net:
                            other["pins"][pin] = source
                print("RESPIN spare %s on %s not used: base %s computes it (%s)" % (
                    gate["type"], " ".join(variables), instance, source))
                changed_gates = True
                break
for net, target in list(aliases.items()):
    aliases[net] = reused.get(target, target)
for net, target in reused.items():
    aliases.setdefault(net, target)


# CHANGES
# Gates and registers that share a net make one change, named after its first changed register of the base.
def new_name(net):
    if net in base_signature and not net.startswith("stepb"):
        return "base:" + net
    if net.startswith("tie:"):
        return net
    return "new:stepb_" + re.sub(r"[^A-Za-z0-9_]+", "_", net.replace("stepb:", "").replace("new:", "net")).strip("_")


flops = []
for key in new_registers:
    cell = patched.cells[patched_registers[key]]
    if cell["pins"].get("CLK") != "clk":
        raise SystemExit("ERROR: new register %s is clocked by %s, and spare flops sit on clk" % (key, cell["pins"].get("CLK")))
    reset_value = patched_signature.get(cell["pins"].get("RESET_B"))
    resets = sorted({base.cells[instance]["pins"].get("RESET_B") for instance in base.cells
                     if "RESET_B" in base.cells[instance]["pins"] and not base.cells[instance].get("added")
                     and base_signature.get(base.cells[instance]["pins"].get("RESET_B")) == reset_value
                     and not instance.startswith("spare")})
    if not resets:
        raise SystemExit("ERROR: no base reset net matches the reset of %s" % key)
    data = base.cells[key]["pins"]["D"]
    flops.append({"register": key, "D": new_name(aliases.get(data, data)), "Q": new_name("stepb:" + key),
                  "reset": ["base:" + net for net in resets]})

reconnects = [{"inst": instance, "pin": pin, "net": new_name(aliases.get(net, net))}
              for (instance, pin), net in sorted(reconnected.items()) if not base.cells[instance].get("added")]
for gate in gates:
    gate["pins"] = {pin: new_name(net) for pin, net in gate["pins"].items()}

# DRIVE OF NEW REGISTERS
# Spare flops have the smallest drive. A new register built from added logic sits beside its loads, and with more
# than four of them it drives a spare buf_4, which drives the loads.
for flop in flops:
    if not flop["D"].startswith("new:"):
        continue
    loads = [(gate, pin) for gate in gates for pin, net in gate["pins"].items()
             if net == flop["Q"] and pin in library[gate["type"]]["inputs"]]
    loads += [(entry, "net") for entry in reconnects if entry["net"] == flop["Q"]]
    if len(loads) <= 4:
        continue
    buffered = flop["Q"] + "_buffered"
    for owner, pin in loads:
        (owner["pins"] if pin != "net" else owner)[pin] = buffered
    gates.append({"type": "sg13g2_buf_4", "pins": {"A": flop["Q"], "X": buffered}})
    print("RESPIN register %s drives %d loads through a spare buf_4" % (flop["register"], len(loads)))

parent = {}


def find(item):
    while parent.setdefault(item, item) != item:
        item = parent[item]
    return item


def join(first, second):
    parent[find(first)] = find(second)


items = [("gate", index, gate["pins"].values()) for index, gate in enumerate(gates)]
items += [("flop", index, [flop["D"], flop["Q"]]) for index, flop in enumerate(flops)]
items += [("reconnect", index, [entry["net"]]) for index, entry in enumerate(reconnects)]
for kind, index, nets in items:
    for net in nets:
        if not net.startswith("tie:"):
            join((kind, index), net)
changes = {}
for kind, index, nets in items:
    changes.setdefault(find((kind, index)), []).append((kind, index))
result = {"changes": [], "gates": [], "flops": [], "reconnect": []}
failed = False
for members in changes.values():
    changed_registers = sorted({reconnects[index]["inst"].split("$")[0] for kind, index in members
                                if kind == "reconnect" and reconnects[index]["pin"] == "D"})
    new_flops = sorted(flops[index]["register"] for kind, index in members if kind == "flop")
    registers = changed_registers + new_flops
    name = re.sub(r"\[\d+\]", "", registers[0]) if registers else "change"
    count = sum(1 for kind, index in members if kind == "gate")
    flop_count = sum(1 for kind, index in members if kind == "flop")
    result["changes"].append({"name": name, "gates": count, "flops": flop_count, "registers": registers})
    for kind, index in members:
        entry = {"gate": gates, "flop": flops, "reconnect": reconnects}[kind][index]
        entry["change"] = name
        result[{"gate": "gates", "flop": "flops", "reconnect": "reconnect"}[kind]].append(entry)
    print("RESPIN change %s: %d gates, %d flops, registers %s" % (name, count, flop_count, " ".join(registers)))
    if count > max_gates:
        print("ERROR: change %s needs %d gates, more than %d" % (name, count, max_gates))
        failed = True
for index, gate in enumerate(result["gates"]):
    gate["id"] = index + 1
json.dump(result, open(patch_file, "w"), indent=1)
if failed:
    sys.exit(1)
