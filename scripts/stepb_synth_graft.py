"""Stepping B's netlist for equivalence: the patched RTL's synthesis, with each named module taken from the base's
synthesis and only the cones of its new outputs copied in from the patched synthesis.

Usage: stepb_synth_graft.py BASE_SYNTH.v PATCHED_SYNTH.v LIBERTY OUT.v MODULE...

A module whose RTL gains only outputs keeps, in the base layout, the base's cells for everything that it had. Its
resynthesis maps the unchanged logic again, differently: on R14B the canceller's products came out in another
structure, and 20 of its registers were left undecided against the layout. Here such a module is the base's own
netlist plus the new outputs' fan-in cones, which end at registers (matched by instance name) and ports. The script
fails if the module lost or changed a port, gained an input or no output, or gained or lost a register, since then
the base's cells no longer describe it. It cannot see a change of an existing register's function without new ports:
sign-off's rtl check, which compares the layout with the patched RTL itself, is what judges that.
"""
import re
import sys

base_path, patched_path, liberty_path, out_path = sys.argv[1:5]
modules = sys.argv[5:]
if not modules:
    sys.exit("ERROR: no module named")


# LIBERTY: output pins and sequential cells
def read_liberty(path):
    cells = {}
    text = open(path).read()
    starts = [(match.start(), match.group(1)) for match in re.finditer(r"\n  cell ?\(\"?(\w+)\"?\) \{", text)]
    for index, (start, name) in enumerate(starts):
        body = text[start:starts[index + 1][0] if index + 1 < len(starts) else len(text)]
        outputs = set()
        for pin in re.finditer(r"\n    pin ?\(\"?(\w+)\"?\) \{(.*?)\n    \}", body, re.S):
            if re.search(r"direction : \"?output", pin.group(2)):
                outputs.add(pin.group(1))
        sequential = bool(re.search(r"\n    (ff|latch) ?\(", body)) or "clock_gating_integrated_cell" in body
        cells[name] = {"outputs": outputs, "sequential": sequential}
    return cells


library = read_liberty(liberty_path)


# NETLISTS: Yosys's written Verilog, one module after another
def split_modules(text):
    found = {}
    for match in re.finditer(r"^module (\S+)\((.*?)\);\n(.*?)^endmodule\n", text, re.M | re.S):
        found[match.group(1)] = match
    return found


def parse_module(match):
    body = match.group(3)
    ports = [name.strip() for name in match.group(2).replace("\n", " ").split(",") if name.strip()]
    declarations = {}
    for kind, bus, name in re.findall(r"^  (input|output|inout) (\[\d+:\d+\] )?(\S+);", body, re.M):
        declarations[name] = (kind, bus.strip())
    cells = {}
    for master, name, pins in re.findall(r"^  (\w+) (\\\S+|\w+) +\((.*?)\n  \);", body, re.M | re.S):
        connections = {}
        for pin, net in re.findall(r"\.(\w+)\((\\\S+ |[^()]*?)\)", pins):
            connections[pin] = net.strip()
        cells[name.strip()] = {"master": master, "pins": connections}
    assigns = dict((left.strip(), right.strip()) for left, right in re.findall(r"^  assign (.+?) = (.+?);", body, re.M))
    return {"ports": ports, "declarations": declarations, "cells": cells, "assigns": assigns}


def bits(name, bus):
    if not bus:
        return [name]
    high, low = map(int, bus[1:-1].split(":"))
    return ["%s[%d]" % (name, index) for index in range(min(high, low), max(high, low) + 1)]


def is_register(cell):
    master = library.get(cell["master"])
    return master is None or master["sequential"]


base_text = open(base_path).read()
patched_text = open(patched_path).read()
base_modules = split_modules(base_text)
patched_modules = split_modules(patched_text)
result = patched_text
for module in modules:
    if module not in base_modules or module not in patched_modules:
        sys.exit("ERROR: module %s is not in both netlists" % module)
    base = parse_module(base_modules[module])
    patched = parse_module(patched_modules[module])
    for name, declaration in base["declarations"].items():
        if patched["declarations"].get(name) != declaration:
            sys.exit("ERROR: %s: port %s differs in the patched synthesis" % (module, name))
    base_registers = {name for name, cell in base["cells"].items() if is_register(cell)}
    patched_registers = {name for name, cell in patched["cells"].items() if is_register(cell)}
    if base_registers != patched_registers:
        sys.exit("ERROR: %s: registers differ (%d only in the base, %d only in the patch)" % (
            module, len(base_registers - patched_registers), len(patched_registers - base_registers)))
    new_ports = [name for name in patched["ports"] if name not in base["declarations"]]
    new_outputs = [name for name in new_ports if patched["declarations"][name][0] == "output"]
    if len(new_outputs) != len(new_ports):
        sys.exit("ERROR: %s gains inputs (%s), which its base logic could read" % (
            module, " ".join(name for name in new_ports if name not in new_outputs)))
    if not new_outputs:
        sys.exit("ERROR: %s gains no output, so nothing of its patch would be kept" % module)

    # Drivers of the patched module's nets, and each register's nets in the base by pin.
    driver = {}
    for name, cell in patched["cells"].items():
        outputs = library[cell["master"]]["outputs"] if cell["master"] in library else set()
        for pin, net in cell["pins"].items():
            if pin in outputs:
                driver[net] = (name, pin)

    copied = {}
    net_map = {}
    fresh = [0]

    def base_net(net):
        # A cone net in the base module's terms: a register's output by its instance, a port or constant as it is.
        if net in net_map:
            return net_map[net]
        target = patched["assigns"].get(net)
        if target is not None and net not in [b for p in new_outputs for b in bits(p, patched["declarations"][p][1])]:
            net_map[net] = base_net(target)
            return net_map[net]
        if net not in driver:
            if re.match(r"^\d+'[bh]", net) or net.split("[")[0] in base["declarations"]:
                net_map[net] = net
                return net
            sys.exit("ERROR: %s: net %s of a new output's cone has no driver and is no port" % (module, net))
        name, pin = driver[net]
        cell = patched["cells"][name]
        if is_register(cell):
            if name not in base["cells"] or pin not in base["cells"][name]["pins"]:
                sys.exit("ERROR: %s: register %s pin %s is not in the base" % (module, name, pin))
            net_map[net] = base["cells"][name]["pins"][pin]
            return net_map[net]
        fresh[0] += 1
        net_map[net] = "_graft_%d_" % fresh[0]
        pins = {}
        for other_pin, other_net in cell["pins"].items():
            pins[other_pin] = net_map[net] if other_pin == pin else base_net(other_net)
        copied[name] = {"master": cell["master"], "pins": pins}
        return net_map[net]

    lines = []
    output_bits = []
    for port in new_outputs:
        kind, bus = patched["declarations"][port]
        lines.append("  output %s%s;" % (bus + " " if bus else "", port))
        lines.append("  wire %s%s;" % (bus + " " if bus else "", port))
        output_bits.extend(bits(port, bus))
    sources = {}
    for bit in output_bits:
        if bit in driver:
            sources[bit] = base_net(bit)
        elif bit in patched["assigns"]:
            sources[bit] = base_net(patched["assigns"][bit])
        else:
            sys.exit("ERROR: %s: new output %s has no driver" % (module, bit))
    for index in range(1, fresh[0] + 1):
        lines.append("  wire _graft_%d_;" % index)
    for name, cell in sorted(copied.items()):
        pins = ",\n".join("    .%s(%s)" % (pin, net if not net.startswith("\\") else net + " ")
                          for pin, net in cell["pins"].items())
        lines.append("  %s \\graft.%s  (\n%s\n  );" % (cell["master"], name.lstrip("\\"), pins))
    for bit, source in sources.items():
        lines.append("  assign %s = %s;" % (bit if "[" not in bit or bit.startswith("\\") else bit, source))

    match = base_modules[module]
    header = "module %s(%s);\n" % (module, ", ".join(base["ports"] + new_ports))
    text = header + match.group(3) + "\n".join(lines) + "\nendmodule\n"
    patched_match = patched_modules[module]
    result = result.replace(patched_match.group(0), text)
    print("GRAFT %s: base module kept, %d new outputs (%s) from %d copied cells" % (
        module, len(new_outputs), " ".join(new_outputs), len(copied)))

with open(out_path, "w") as out:
    out.write("// Generated by scripts/stepb_synth_graft.py from the base's and the patched RTL's synthesis.\n")
    out.write(result)
