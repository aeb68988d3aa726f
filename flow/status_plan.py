#!/usr/bin/env python3
# ============================================================================
# status_plan.py : cone checks of the MBIST result ECO
# ============================================================================
"""Plans the MBIST result change on the routed top.

    status_plan.py ECO.json NETLIST --plan PLAN.tcl --report REPORT --cells CELLS.csv

The reset leaves the fail flag and the fail map: the input of each named
gate that carries the reset takes the gate's other input instead, so the
gate passes the load select alone. The TAP's capture reads the controller's
fail flag in place of its synchronised copy, and the synchroniser stages
that are left without loads are removed. Every name is checked against the
netlist, and the result registers' next state before and after the edit is
compared over every value of their cones' inputs.
"""

import argparse
import itertools
import json
import os
import sys

from fix_plan import OUTPUTS, Cone, connectivity, fail, read_functions, read_netlist

BUFFERS = ("BUF", "INV")


def is_register(cell):
    return "DFF" in cell or "SDF" in cell


def through_buffers(instances, drivers, net):
    """The register output that a net follows through buffers and
    inverters, and whether the net is inverted from that output."""
    inverted = False
    while True:
        if net not in drivers:
            fail(f"{net} has no driver")
        name, pin = drivers[net]
        cell, pins = instances[name]
        if is_register(cell):
            return name, pin, inverted
        if not cell.startswith(BUFFERS):
            fail(f"{net} is driven by {name} ({cell}), not a buffer, an inverter or a register")
        inverted ^= cell.startswith("INV")
        net = pins["A"]


def forward(instances, loads, nets):
    """Nets that the given nets reach through logic, short of registers."""
    reached, frontier = set(nets), list(nets)
    while frontier:
        net = frontier.pop()
        for name, _ in loads.get(net, []):
            cell, pins = instances[name]
            if is_register(cell):
                continue
            for pin, out in pins.items():
                if pin in OUTPUTS and out not in reached:
                    reached.add(out)
                    frontier.append(out)
    return reached


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("eco")
    parser.add_argument("netlist")
    parser.add_argument("--plan", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--cells", required=True)
    args = parser.parse_args()

    eco = json.load(open(args.eco))
    instances = read_netlist(args.netlist)
    drivers, loads = connectivity(instances)
    functions = read_functions(os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7"))
    lines = []

    # ------------------------------------------------------------------------
    # Result registers
    # ------------------------------------------------------------------------
    result = eco["result"]
    registers = [result["map"].format(bit=bit) for bit in range(result["width"])] + [result["fail"]]
    for register in registers:
        if register not in instances or not {"QN", "D"} <= set(instances[register][1]):
            fail(f"no result register {register} with D and QN in {args.netlist}")
    lines.append(f"result registers     {len(registers)}: {registers[0]} to {registers[-2]}, {registers[-1]}")

    # ------------------------------------------------------------------------
    # Reset gates
    # ------------------------------------------------------------------------
    # Each gate takes the load select on one input and the reset, in either
    # polarity, on the other, and feeds nothing but the result's next state.
    select = None
    edits, resets = [], {}
    for gate, pin in sorted(result["reset_gates"].items()):
        if gate not in instances:
            fail(f"no reset gate {gate}")
        cell, pins = instances[gate]
        inputs = [p for p in pins if p not in OUTPUTS]
        if sorted(inputs) != ["A", "B"] or pin not in inputs:
            fail(f"{gate} ({cell}) is not a two-input gate with pin {pin}")
        other = pins["B" if pin == "A" else "A"]
        if select not in (None, other):
            fail(f"{gate} selects on {other}, the other gate on {select}")
        select = other
        source, source_pin, inverted = through_buffers(instances, drivers, pins[pin])
        if source != result["reset_source"]:
            fail(f"{gate}/{pin} follows {source}/{source_pin}, not the reset {result['reset_source']}")
        # The reset is active when the source register holds 1.
        resets[pins[pin]] = not ((source_pin == "QN") ^ inverted)
        edits.append((gate, pin, pins[pin]))
        output = [n for p, n in pins.items() if p in OUTPUTS][0]
        for net in forward(instances, loads, [output]):
            for name, p in loads.get(net, []):
                if is_register(instances[name][0]) and (name not in registers or p != "D"):
                    fail(f"{gate} reaches {name}/{p}, outside the result's next state")
        lines.append(f"reset gate {gate:<9} {cell}, {pin} on {pins[pin]} (the reset, "
                     f"{'inverted' if resets[pins[pin]] is False else 'true'}), select on {select}")

    # ------------------------------------------------------------------------
    # Next state before and after
    # ------------------------------------------------------------------------
    after = {name: [cell, dict(pins)] for name, (cell, pins) in instances.items()}
    for gate, pin, _ in edits:
        after[gate][1][pin] = select
    gate_outputs = [n for gate, _, _ in edits for p, n in instances[gate][1].items() if p in OUTPUTS]
    tracked = forward(instances, loads, gate_outputs)
    cone_before = Cone(instances, functions, [], set())
    cone_after = Cone(after, functions, [], set())
    checked = 0
    for register in registers:
        # Leaves: the register's own output, the select, the reset and every
        # net of the cone that the gates do not reach
        leaves, frontier, seen = set(), [instances[register][1]["D"]], set()
        while frontier:
            net = frontier.pop()
            if net in seen:
                continue
            seen.add(net)
            if net not in tracked:
                leaves.add(net)
                continue
            name, _ = drivers[net]
            frontier += [n for p, n in instances[name][1].items() if p not in OUTPUTS]
        own = instances[register][1]["QN"]
        data = sorted(leaves - set(resets) - {select, own})
        if len(data) > 12:
            fail(f"{register}: {len(data)} data inputs, too many to enumerate")
        for reset, load_n, held, values in itertools.product(
                [False, True], [False, True], [False, True], itertools.product([False, True], repeat=len(data))):
            leaf_values = dict(zip(data, values))
            leaf_values[select] = load_n
            leaf_values[own] = not held
            for net, active_high in resets.items():
                leaf_values[net] = reset == active_high
            before = cone_before.value(instances[register][1]["D"], leaf_values, {})
            after_value = cone_after.value(instances[register][1]["D"], leaf_values, {})
            if reset and before:
                fail(f"{register}: the reset does not clear it ({leaf_values})")
            if not reset and after_value != before:
                fail(f"{register}: next state {after_value} after the edit, {before} as released ({leaf_values})")
            if reset:
                free = dict(leaf_values)
                for net, active_high in resets.items():
                    free[net] = not active_high
                if after_value != cone_before.value(instances[register][1]["D"], free, {}):
                    fail(f"{register}: the reset still acts after the edit ({leaf_values})")
            checked += 1
    lines.append(f"next state           {checked} cases over the {len(registers)} registers: cleared by the "
                 f"reset as released, and after the edit equal to the released next state with the reset "
                 f"inactive, whatever the reset does")

    # ------------------------------------------------------------------------
    # TAP capture
    # ------------------------------------------------------------------------
    status = eco["status"]
    capture, capture_pin = status["pin"].split("/")
    old = instances.get(capture, [None, {}])[1].get(capture_pin)
    if old is None:
        fail(f"no pin {status['pin']}")
    # Each net carries the fail flag or its inverse, through buffers,
    # inverters and the synchroniser's two stages: k is 1 for the inverse.
    chain = {status["first"], status["sync"]}

    def k_of(net):
        source, source_pin, inverted = through_buffers(instances, drivers, net)
        k = (source_pin == "QN") ^ inverted
        if source == result["fail"]:
            return k
        if source in chain:
            return k ^ k_of(instances[source][1]["D"])
        fail(f"{net} follows {source}, not the fail flag or its synchroniser")

    old_k = k_of(old)
    if through_buffers(instances, drivers, old)[0] != status["sync"]:
        fail(f"{status['pin']} does not follow {status['sync']}")

    # The pin takes the flag from the buffers that carry it to the
    # synchroniser, at the last net before the first stage that has the
    # pin's polarity.
    new = instances[status["first"]][1]["D"]
    while k_of(new) != old_k:
        name, _ = drivers[new]
        if not instances[name][0].startswith(BUFFERS):
            fail(f"no net of {old}'s polarity before {status['first']}")
        new = instances[name][1]["A"]
    lines.append(f"capture pin          {status['pin']} from {old} ({status['sync']}) to {new} "
                 f"(the flag from {result['fail']}, same polarity)")

    # Cells that the edit leaves without loads
    edited = {name: [cell, dict(pins)] for name, (cell, pins) in after.items()}
    edited[capture][1][capture_pin] = new
    removed = []
    while True:
        _, edited_loads = connectivity(edited)
        dead = [name for name, (cell, pins) in edited.items()
                if any(loads.get(n) for p, n in pins.items() if p in OUTPUTS)
                and not any(edited_loads.get(n) for p, n in pins.items() if p in OUTPUTS)]
        if not dead:
            break
        for name in dead:
            removed.append(name)
            del edited[name]
    expected = set(status["removed"])
    if set(removed) != expected:
        fail(f"cells left without loads: {sorted(removed)}, expected {sorted(expected)}")
    lines.append(f"removed              {len(removed)}: {' '.join(removed)}")

    # ------------------------------------------------------------------------
    # Plan
    # ------------------------------------------------------------------------
    # Nets whose pins change are routed again. Nets left with one pin or
    # none lose their wiring with the cells.
    _, edited_loads = connectivity(edited)
    edited_drivers, _ = connectivity(edited)
    changed = {select, new} | {net for _, _, net in edits}
    for name in removed:
        changed |= {n for p, n in instances[name][1].items()}
    routed = sorted(n for n in changed if n in edited_drivers and edited_loads.get(n))
    dropped = sorted(changed - set(routed))
    with open(args.plan, "w") as plan:
        plan.write(f"# Written by flow/status_plan.py from {args.eco}\n")
        for gate, pin, _ in edits:
            plan.write(f"fix_connect {gate} {pin} {select}\n")
        plan.write(f"fix_connect {capture} {capture_pin} {new}\n")
        for name in removed:
            plan.write(f"fix_remove {{{name}}}\n")
        plan.write(f"fix_route {' '.join(routed)}\n")
    with open(args.cells, "w") as out:
        out.write("name,cell\n")
        for name in [gate for gate, _, _ in edits] + [capture]:
            out.write(f"{name},{instances[name][0]}\n")
    lines.append(f"nets to route        {len(routed)}: {' '.join(routed)}")
    lines.append(f"nets left unrouted   {len(dropped)}: {' '.join(dropped)}")
    with open(args.report, "w") as report:
        report.write("MBIST result ECO: reset gates, capture pin and next state\n")
        report.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    print("PASS  edits checked")


if __name__ == "__main__":
    main()
