#!/usr/bin/env python3
# Peak error power patch

import argparse
import collections
import re
import sys

OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN"}
GENERATED = re.compile(r"^_\d+_$")
FLOP = re.compile(r"^(DFFHQN|SDFH)")


def fail(message):
    sys.exit(f"peak_patch: {message}")


def unescape(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:].strip()
    return name


def read_netlist(path):
    """Read a flat structural netlist: ports, cells and their pin connections."""
    text = open(path).read()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    module = re.search(r"\bmodule\s+(\S+)\s*\((.*?)\);(.*?)\bendmodule", text, re.S)
    if not module:
        fail(f"{path} holds no module")
    body = module.group(3)
    ports = {}
    cells = {}
    assigns = []
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        keyword = statement.split()[0]
        if keyword in ("input", "output"):
            found = re.match(r"(input|output)\s*(?:wire\s*)?(\[(\d+):(\d+)\])?\s*(.+)$", statement, re.S)
            for name in found.group(5).split(","):
                name = unescape(name)
                if found.group(2):
                    high, low = int(found.group(3)), int(found.group(4))
                    for bit in range(min(high, low), max(high, low) + 1):
                        ports[f"{name}[{bit}]"] = found.group(1)
                else:
                    ports[name] = found.group(1)
            continue
        if keyword in ("wire", "reg", "supply0", "supply1"):
            continue
        if keyword == "assign":
            found = re.match(r"assign\s+(.+?)\s*=\s*(.+)$", statement, re.S)
            assigns.append((unescape(found.group(1)), unescape(found.group(2))))
            continue
        found = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
        if not found:
            fail(f"{path}: cannot read statement '{statement[:80]}'")
        master, name, pins = found.group(1), unescape(found.group(2)), found.group(3)
        connections = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*((?:\\\S+\s)|[^()]*?)\s*\)", pins):
            net = unescape(net)
            if net:
                connections[pin] = net
        cells[name] = (master, connections)
    return ports, cells, assigns


def drivers_of(cells, ports):
    drivers = {}
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                if net in drivers:
                    fail(f"net {net} has two drivers")
                drivers[net] = (name, pin)
    for port, direction in ports.items():
        if direction == "input":
            drivers[port] = ("port", port)
    return drivers


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--new", required=True, help="resynthesized netlist of the change")
    parser.add_argument("--old", required=True, help="synthesized netlist of the compact derivative")
    parser.add_argument("--layout", required=True, help="routed netlist of the compact derivative")
    parser.add_argument("--read-patch", required=True, help="synthesized read multiplexer patch")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--list", required=True)
    arguments = parser.parse_args()

    new_ports, new_cells, new_assigns = read_netlist(arguments.new)
    old_ports, old_cells, _ = read_netlist(arguments.old)
    layout_ports, layout_cells, _ = read_netlist(arguments.layout)
    patch_ports, patch_cells, patch_assigns = read_netlist(arguments.read_patch)
    print(f"peak_patch: {len(new_cells)} cells in the change's netlist, {len(old_cells)} in the compact "
          f"derivative's, {len(layout_cells)} in its layout")
    if new_ports != old_ports:
        fail("the change's ports differ from the compact derivative's")
    if new_assigns or patch_assigns:
        fail("assign statements are not handled")

    new_drivers = drivers_of(new_cells, new_ports)
    new_flops = {name for name, (master, _) in new_cells.items() if FLOP.match(master)}
    old_flops = {name for name, (master, _) in old_cells.items() if FLOP.match(master)}
    added_flops = sorted(new_flops - old_flops)
    if old_flops - new_flops:
        fail(f"registers lost: {sorted(old_flops - new_flops)[:5]}")
    for name in added_flops:
        if name in layout_cells:
            fail(f"new register {name} is already in the layout")

    # Find which registers changed their next state
    # Only the register file's read data may, and the read patch takes it; every other kept register must
    # keep its clock and be fed by a cone of the same cells' kinds, which equivalence checking then proves.
    def unit(name):
        found = re.match(r"u_(\w+?)\.", name)
        return found.group(1) if found else "top"

    new_net_names = {}

    def patch_net(key):
        if key not in new_net_names:
            new_net_names[key] = f"peak_net_{len(new_net_names)}"
        return new_net_names[key]

    cells_out = []  # (name, master, unit)
    pins_out = []   # (cell, pin, net spec)
    copied = {}
    leaves = collections.Counter()

    def net_of_driver(net, consumer_unit):
        """Return the patch's net spec for a net of the change's netlist."""
        if net in ("1'b0", "1'b1", "1'h0", "1'h1"):
            fail(f"a constant ({net}) feeds the patch")
        driver = new_drivers.get(net)
        if driver is None:
            fail(f"net {net} of the change's netlist has no driver")
        name, pin = driver
        if name == "port":
            leaves[("port", net)] += 1
            return ("port", net)
        master = new_cells[name][0]
        if name in new_flops:
            if name in layout_cells:
                leaves[("inst", name, pin)] += 1
                return ("inst", name, pin)
            return ("new", patch_net(("flop", name, pin)))
        if not GENERATED.match(name):
            # Repair may have swapped the cell's threshold or size, which keeps its function
            if name not in layout_cells or pin not in layout_cells[name][1]:
                fail(f"named cell {name} ({master}) is not in the layout with its pin {pin}")
            leaves[("inst", name, pin)] += 1
            return ("inst", name, pin)
        copy_cell(name, consumer_unit)
        return ("new", patch_net(("cell", name, pin)))

    def copy_cell(name, consumer_unit):
        if name in copied:
            return
        master, pins = new_cells[name]
        copy_name = f"peak_{consumer_unit}_{len(copied)}"
        copied[name] = copy_name
        cells_out.append((copy_name, master, consumer_unit))
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                pins_out.append((copy_name, pin, ("new", patch_net(("cell", name, pin)))))
        for pin, net in pins.items():
            if pin not in OUTPUT_PINS:
                pins_out.append((copy_name, pin, net_of_driver(net, consumer_unit)))

    # Copy each new register and its input cone, up to registers, ports and named cells
    clocks = {}
    for name in added_flops:
        master, pins = new_cells[name]
        found = re.match(r"^DFFHQN(x\d)(_ASAP7_75t_\w+)$", master)
        if not found:
            fail(f"new register {name} is a {master}")
        scan_master = f"SDFH{found.group(1)}{found.group(2)}"
        cells_out.append((name, scan_master, unit(name)))
        pins_out.append((name, "QN", ("new", patch_net(("flop", name, "QN")))))
        clocks[name] = pins["CLK"]
    for name in added_flops:
        pins = new_cells[name][1]
        pins_out.append((name, "D", net_of_driver(pins["D"], unit(name))))

    # Name the clock of each new register by the kept registers that share it
    clock_peers = collections.defaultdict(list)
    for name, (master, pins) in new_cells.items():
        if name in new_flops and name not in added_flops:
            clock_peers[pins["CLK"]].append(name)
    for name, clock in clocks.items():
        if not clock_peers[clock]:
            fail(f"no kept register shares the clock {clock} of {name}")

    # Add the read patch ahead of the read data registers
    hrdata = {}
    for name in new_flops:
        found = re.match(r"^u_regs\.hrdata\[(\d+)\]", name)
        if found:
            hrdata[int(found.group(1))] = name
    if sorted(hrdata) != list(range(32)):
        fail("the read data registers are not all found")
    register_inputs = {
        "address_write_n": "u_regs.address_write", "address_n": "u_regs.address",
        "address_size_n": "u_regs.address_size", "bus_state_n": "u_regs.bus_state",
        "peak_error_x_n": "u_regs.peak_error_x", "peak_symbol_x_n": "u_regs.peak_symbol_x",
        "peak_error_y_n": "u_regs.peak_error_y", "peak_symbol_y_n": "u_regs.peak_symbol_y",
    }

    def register_named(base, bit):
        prefix = base if bit is None else f"{base}[{bit}]"
        matches = [name for name in new_flops if name == prefix or name.startswith(prefix + "$")]
        if len(matches) != 1:
            fail(f"register {prefix} matches {matches}")
        return matches[0]

    def patch_leaf(port):
        found = re.match(r"^(\w+?)(?:\[(\d+)\])?$", port)
        base, bit = found.group(1), found.group(2)
        if base in ("hready", "hsel", "htrans", "hwrite", "hsize", "haddr"):
            leaves[("port", port)] += 1
            return ("port", port)
        if base == "fabric_reset":
            leaves[("inst", "u_fabric_reset_sync.u_reset", "Y")] += 1
            return ("inst", "u_fabric_reset_sync.u_reset", "Y")
        if base == "read_next_old":
            return ("dpin", hrdata[int(bit)])
        if base in register_inputs:
            flop = register_named(register_inputs[base], bit)
            if flop in layout_cells:
                leaves[("inst", flop, "QN")] += 1
                return ("inst", flop, "QN")
            return ("new", patch_net(("flop", flop, "QN")))
        fail(f"read patch input {port} has no leaf")

    patch_drivers = drivers_of(patch_cells, patch_ports)
    for name, (master, pins) in sorted(patch_cells.items()):
        copy_name = f"peak_read_{len(copied)}"
        copied["read:" + name] = copy_name
        cells_out.append((copy_name, master, "regs"))
    for name, (master, pins) in sorted(patch_cells.items()):
        copy_name = copied["read:" + name]
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                if net in patch_ports:
                    found = re.match(r"^read_next\[(\d+)\]$", net)
                    pins_out.append((copy_name, pin, ("new", patch_net(("read_next", net)))))
                else:
                    pins_out.append((copy_name, pin, ("new", patch_net(("read", net)))))
                continue
            if net in patch_ports:
                pins_out.append((copy_name, pin, patch_leaf(net)))
            else:
                driver = patch_drivers.get(net)
                if driver is None:
                    fail(f"read patch net {net} has no driver")
                pins_out.append((copy_name, pin, ("new", patch_net(("read", net)))))
    for bit, name in sorted(hrdata.items()):
        key = ("read_next", f"read_next[{bit}]")
        if key not in new_net_names:
            fail(f"read_next[{bit}] is not driven in the read patch")
        pins_out.append((name, "D", ("rewire", new_net_names[key])))

    # Write the patch for the layout stage
    # The database keeps a name's brackets escaped, as the DEF writes them, so that a register's bit is not read
    # as a bus member.
    def tcl_name(name):
        return "{" + name.replace("[", "\\[").replace("]", "\\]") + "}"

    with open(arguments.tcl, "w") as out:
        out.write("# Peak error power patch, written by eco/peak_patch.py from the change's netlist\n")
        for name, master, cell_unit in cells_out:
            out.write(f"patch_cell {tcl_name(name)} {master} {cell_unit}\n")
        for cell, pin, spec in pins_out:
            parts = ["{" + spec[1] + "}"] if spec[0] == "port" else [tcl_name(part) for part in spec[1:]]
            out.write(f"patch_pin {tcl_name(cell)} {pin} {spec[0]} " + " ".join(parts) + "\n")
        for clock in sorted(set(clocks.values())):
            peers = sorted(clock_peers[clock])
            out.write(f"patch_clock_peers {tcl_name(clock)} {{" + " ".join(tcl_name(p) for p in peers) + "}\n")
        for name, clock in sorted(clocks.items()):
            out.write(f"patch_clock {tcl_name(name)} {tcl_name(clock)}\n")

    by_unit = collections.Counter(cell_unit for _, _, cell_unit in cells_out)
    flops_by_unit = collections.Counter(unit(name) for name in added_flops)
    with open(arguments.list, "w") as out:
        out.write("# Peak error power patch, written by eco/peak_patch.py\n")
        out.write(f"cells {len(cells_out)}\n")
        for cell_unit, count in sorted(by_unit.items()):
            out.write(f"unit {cell_unit} cells {count} registers {flops_by_unit.get(cell_unit, 0)}\n")
        out.write("removed 0\n")
        for leaf, count in sorted(leaves.items()):
            out.write("tap " + " ".join(leaf) + f" loads {count}\n")
        for name in added_flops:
            out.write(f"register {name} clock {clocks[name]}\n")
    print(f"peak_patch: {len(cells_out)} cells ({len(added_flops)} registers), "
          f"{len(new_net_names)} new nets, {len(leaves)} tapped signals; by unit "
          + ", ".join(f"{u} {c}" for u, c in sorted(by_unit.items())))


if __name__ == "__main__":
    main()
