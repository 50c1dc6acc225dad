#!/usr/bin/env python3
"""Logical change of an ECO, from the patched synthesis and the released layout.

    flow/eco/derive.py PATCHED.v RELEASED_SYNTH.v RELEASED_FINAL.v PATCH.tcl REPORT.rst [CHANGED]

Registers are paired by name, or by the name without the cell-type suffix
that synthesis appends ($_DFFE_PP_ and the like) where only that differs. A
register of the patched netlist that the released synthesis lacks is new, and
one whose next-state cone reaches a new register, or whose suffix differs, has
changed. So has each register that the file CHANGED names (one glob a line
on the name without its suffix, # starts a comment). The cones of both are copied from the patched netlist
down to the outputs of registers, macros and ports that the released layout
has by name. Where a cone cell computes the same function of the same nets as
a cell already in the released layout (read through its buffers), that cell's
output serves and no cell is added. The equivalence check of the ECO's
netlist with the patched RTL proves the result, including any changed
register that this reading missed.
"""

import fnmatch
import re
import sys
from collections import Counter, defaultdict

OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "H", "L", "GCLK"}
PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP)")
BUFFER = re.compile(r"^(BUFx|HB\dx)")
REGISTER = re.compile(r"^(DFF|SDF|ASYNC|DHL|DLL)")
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")


def read_netlist(path):
    cells = {}
    with open(path) as netlist:
        text = netlist.read()
    for cell, name, body in INSTANCE.findall(text):
        if cell in ("module", "input", "output", "inout", "wire") or PHYSICAL.match(cell):
            continue
        cells[name] = (cell, dict(CONNECTION.findall(body)))
    if re.search(r"^\s*assign\s", text, re.M):
        sys.exit(f"derive: {path} has assign statements, which this reading does not follow")
    return cells


def drivers_of(cells):
    found = {}
    for name, (cell, pins) in cells.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS and net:
                found[net] = (name, pin)
    return found


def function_of(cell):
    return re.sub(r"x[0-9p]+[a-z]*_ASAP7_75t_(L|SL|R)$", "", cell)


def odb_name(name):
    """Name of an instance or net as the layout database keeps it."""
    if not name.startswith("\\"):
        return name
    return name[1:].replace("[", "\\[").replace("]", "\\]")


patched_path, released_synth_path, final_path, patch_path, report_path = sys.argv[1:6]
changed_path = sys.argv[6] if len(sys.argv) > 6 else None
patched = read_netlist(patched_path)
released_synth = read_netlist(released_synth_path)
final = read_netlist(final_path)
patched_drivers = drivers_of(patched)
final_drivers = drivers_of(final)

# registers by name
is_register = lambda name, cells: bool(REGISTER.match(cells[name][0]))
patched_registers = {name for name in patched if is_register(name, patched)}
released_registers = {name for name in released_synth if is_register(name, released_synth)}


def base_name(name):
    return name.rsplit("$_", 1)[0]


# Registers whose suffix alone differs, such as a register that lost its reset
released_by_base = defaultdict(list)
for name in released_registers - patched_registers:
    released_by_base[base_name(name)].append(name)
renamed = {}
for name in sorted(patched_registers - released_registers):
    candidates = released_by_base.get(base_name(name), [])
    if len(candidates) == 1:
        renamed[name] = candidates[0]
released_name = lambda name: renamed.get(name, name)
new_registers = sorted(patched_registers - released_registers - set(renamed))
removed_registers = sorted(released_registers - patched_registers - set(renamed.values()))
if removed_registers:
    sys.exit(f"derive: the patch removes registers, which this ECO does not handle: {removed_registers[:5]}")
missing = [released_name(name) for name in patched_registers - set(new_registers) if released_name(name) not in final]
if missing:
    sys.exit(f"derive: registers of both netlists are not in the released layout: {missing[:5]}")


# Only registers and macros stop a cone; gate names of two syntheses match by chance only.
def cone_of_register(name):
    cells_found, stops = set(), set()
    cell, pins = patched[name]
    seen = set()

    def walk(net):
        if net in seen:
            return
        seen.add(net)
        if net not in patched_drivers:
            stops.add(("port", net))
            return
        driver, pin = patched_drivers[net]
        driver_cell, driver_pins = patched[driver]
        if REGISTER.match(driver_cell) or not re.match(r"^[A-Z]+\w*_ASAP7_75t_(L|SL|R)$", driver_cell):
            stops.add((driver, pin))
            return
        cells_found.add(driver)
        for input_pin, input_net in driver_pins.items():
            if input_pin not in OUTPUT_PINS:
                walk(input_net)

    walk(pins["D"])
    return cells_found, stops


changed_registers = []
for name in sorted(patched_registers - set(new_registers)):
    cells_found, stops = cone_of_register(name)
    if any(stop[0] in new_registers for stop in stops):
        changed_registers.append(name)

# Registers that the change file names
if changed_path:
    with open(changed_path) as listing:
        globs = [line.split("#")[0].strip() for line in listing]
    for glob in filter(None, globs):
        matched = sorted(name for name in patched_registers - set(new_registers)
                         if fnmatch.fnmatchcase(base_name(name).lstrip("\\"), glob))
        if not matched:
            sys.exit(f"derive: {glob} of {changed_path} names no register of both netlists")
        changed_registers += [name for name in matched if name not in changed_registers]
changed_registers = sorted(set(changed_registers) | set(renamed))

cone_cells, cone_stops = set(), set()
for name in new_registers + changed_registers:
    cells_found, stops = cone_of_register(name)
    cone_cells |= cells_found
    cone_stops |= stops

# Nets of the released layout for every stop
net_map = {}
for stop in sorted(cone_stops):
    kind, pin_or_net = stop
    if kind == "port":
        net_map[pin_or_net] = pin_or_net
        continue
    name, pin = stop
    if name in new_registers:
        continue
    if released_name(name) not in final:
        sys.exit(f"derive: the cone stops at {name}, which the released layout lacks")
    final_net = final[released_name(name)][1].get(pin)
    if not final_net:
        sys.exit(f"derive: {name}/{pin} is not connected in the released layout")
    net_map[patched[name][1][pin]] = final_net


# Each released net read through its buffers, for the cell sharing below
def root_of(net, depth=0):
    while net in final_drivers and depth < 50:
        name, pin = final_drivers[net]
        cell, pins = final[name]
        if not BUFFER.match(cell) or "A" not in pins:
            break
        net = pins["A"]
        depth += 1
    return net


released_gates = {}
for name, (cell, pins) in final.items():
    if REGISTER.match(cell) or BUFFER.match(cell) or cell.startswith(("TIE", "ICG")):
        continue
    if not re.match(r"^[A-Z]+\w*_ASAP7_75t_(L|SL|R)$", cell):
        continue
    outputs = [pin for pin in pins if pin in OUTPUT_PINS]
    if len(outputs) != 1 or pins[outputs[0]].startswith("clknet"):
        continue
    key = (function_of(cell), tuple(sorted((pin, root_of(net)) for pin, net in pins.items()
                                           if pin not in OUTPUT_PINS)))
    released_gates.setdefault(key, pins[outputs[0]])

# Cone cells in order from the stops, shared where the layout has their match
order = []
placed = set()
pending = set(cone_cells)
while pending:
    ready = [name for name in sorted(pending)
             if all(net not in patched_drivers or patched_drivers[net][0] not in pending
                    for pin, net in patched[name][1].items() if pin not in OUTPUT_PINS)]
    if not ready:
        sys.exit("derive: the cone has a combinational loop")
    for name in ready:
        order.append(name)
        pending.discard(name)

new_nets = {}


def layout_net(patched_net):
    if patched_net in net_map:
        return odb_name(net_map[patched_net])
    if patched_net not in new_nets:
        new_nets[patched_net] = "eco_net_%d" % (len(new_nets) + 1)
    return new_nets[patched_net]


added = []
shared = []
for name in order:
    cell, pins = patched[name]
    inputs = {pin: net for pin, net in pins.items() if pin not in OUTPUT_PINS}
    output_pin = [pin for pin in pins if pin in OUTPUT_PINS][0]
    if all(net in net_map for net in inputs.values()):
        key = (function_of(cell), tuple(sorted((pin, root_of(net_map[net])) for pin, net in inputs.items())))
        if key in released_gates:
            net_map[pins[output_pin]] = released_gates[key]
            shared.append((name, cell, released_gates[key]))
            continue
    added.append(name)

# New registers: their outputs are new nets, their inputs come from the cones
for name in new_registers:
    cell, pins = patched[name]
    layout_net(pins["QN"])

cells_out = []
for index, name in enumerate(added, 1):
    cell, pins = patched[name]
    cells_out.append(("eco_cell_%d" % index, cell, {pin: layout_net(net) for pin, net in pins.items()}))
flops_out = []
for name in new_registers:
    cell, pins = patched[name]
    # The layout clocks new registers from leaves of the ungated core_clk tree.
    if pins.get("CLK") != "core_clk":
        sys.exit(f"derive: new register {name} is clocked by {pins.get('CLK')}, not straight by core_clk")
    drive = re.match(r"DFFHQNx(\d)_ASAP7_75t_(L|SL)$", cell)
    if not drive:
        sys.exit(f"derive: new register {name} is a {cell}, which has no scan twin here")
    scan_cell = f"SDFHx{drive.group(1)}_ASAP7_75t_{drive.group(2)}"
    flops_out.append((odb_name(name), scan_cell, {"D": layout_net(pins["D"]), "QN": layout_net(pins["QN"])}))
rewires = []
for name in changed_registers:
    cell, pins = patched[name]
    released_d = odb_name(final[released_name(name)][1]["D"])
    new_d = layout_net(pins["D"])
    rewires.append((odb_name(released_name(name)), "D", released_d, new_d))


def tcl(value):
    return "{" + value + "}"


with open(patch_path, "w") as patch:
    patch.write("# Logical change of the ECO, written by flow/eco/derive.py; do not edit\n")
    patch.write(f"# from {patched_path} against {final_path}\n\n")
    patch.write("set eco_nets {\n")
    for net in sorted(new_nets.values(), key=lambda n: int(n.split("_")[-1])):
        patch.write(f"  {net}\n")
    patch.write("}\n\nset eco_cells {\n")
    for name, cell, pins in cells_out:
        connections = " ".join(f"{pin} {tcl(net)}" for pin, net in sorted(pins.items()))
        patch.write(f"  {{{name} {cell} {{{connections}}}}}\n")
    patch.write("}\n\n# new registers: clock, scan enable and scan input are joined in the layout\n")
    patch.write("set eco_flops {\n")
    for name, cell, pins in flops_out:
        connections = " ".join(f"{pin} {tcl(net)}" for pin, net in sorted(pins.items()))
        patch.write(f"  {{{tcl(name)} {cell} {{{connections}}}}}\n")
    patch.write("}\n\n# changed registers: instance, pin, released net, new net\n")
    patch.write("set eco_rewires {\n")
    for name, pin, old, new in rewires:
        patch.write(f"  {{{tcl(name)} {pin} {tcl(old)} {tcl(new)}}}\n")
    patch.write("}\n")

counts = Counter(cell for _, cell, _ in cells_out)
with open(report_path, "w") as report:
    report.write("Logical change\n==============\n\n")
    report.write(f"Written by flow/eco/derive.py from {patched_path} against {final_path}.\n\n")
    report.write(f"- new registers: {len(new_registers)}\n")
    report.write(f"- changed registers (D pin rewired): {len(changed_registers)}\n")
    report.write(f"- cone cells of the patched netlist: {len(cone_cells)}\n")
    report.write(f"- shared with a released cell of the same function on the same nets: {len(shared)}\n")
    report.write(f"- combinational cells added: {len(cells_out)}\n")
    report.write(f"- cells added in all (logical change): {len(cells_out) + len(flops_out)}\n")
    report.write(f"- new nets: {len(new_nets)}\n\n")
    report.write("New registers::\n\n" + "".join(f"  {n}\n" for n in new_registers) + "\n")
    report.write("Changed registers (patched name, released name)::\n\n" +
                 "".join(f"  {n} {released_name(n)}\n" for n in changed_registers) + "\n")
    report.write("Cells added by type::\n\n" + "".join(f"  {c} {k}\n" for c, k in sorted(counts.items())) + "\n")
    report.write("Cells shared (patched name, type, released net)::\n\n" +
                 "".join(f"  {n} {c} {net}\n" for n, c, net in shared) + "\n")
print(f"derive: {len(new_registers)} new and {len(changed_registers)} changed registers, "
      f"{len(cone_cells)} cone cells, {len(shared)} shared, {len(cells_out)} added, {len(new_nets)} new nets")
