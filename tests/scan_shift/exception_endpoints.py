#!/usr/bin/env python3
# =============================================================================
# exception_endpoints.py : probes for the shift-mode hold exceptions
# =============================================================================

import argparse
import re
import sys

SCAN_FLOP = re.compile(r"^SDF[HL]")
SEQUENTIAL = re.compile(r"^(SDF|DFF|DHL|DLL|ICG)")
BUFFER = re.compile(r"^(BUF|INV|HB)")


def fail(message):
    sys.exit(f"exception_endpoints: {message}")


# -----------------------------------------------------------------------------
# Shift SDC
# -----------------------------------------------------------------------------

def glob_pattern(pattern):
    return re.compile("^" + ".*".join(re.escape(part) for part in pattern.split("*")) + "$")


def read_exceptions(path):
    """Hold false paths that end on pins, as (line, from patterns, to patterns)."""
    exceptions = []
    command = ""
    first = 0
    with open(path) as sdc:
        for number, line in enumerate(sdc, 1):
            if not command:
                first = number
            line = line.rstrip("\n")
            if line.endswith("\\"):
                command += line[:-1] + " "
                continue
            command += line
            if re.match(r"\s*set_false_path\s.*-hold\b", command):
                to_pins = re.search(r"-to\s+\[get_pins\s+\{?([^\}\]]+)\}?\]", command)
                from_objects = re.search(r"-from\s+\[get_(cells|ports)\s+\{?([^\}\]]+)\}?\]", command)
                if to_pins:
                    sources = (from_objects.group(1), from_objects.group(2).split()) if from_objects else None
                    exceptions.append((first, sources, to_pins.group(1).split()))
            command = ""
    return exceptions


# -----------------------------------------------------------------------------
# Netlists
# -----------------------------------------------------------------------------

def read_output_pins(paths):
    outputs = {}
    for path in paths:
        with open(path) as models:
            text = models.read()
        for name, body in re.findall(r"\bmodule\s+(\w+)\s*\(.*?\);(.*?)\bendmodule", text, re.S):
            pins = set()
            for declaration in re.findall(r"\boutput\b([^;]*);", body):
                pins.update(re.findall(r"\w+", re.sub(r"\[[^\]]*\]", "", declaration)))
            outputs[name] = pins
    return outputs


def net_names(expression):
    expression = expression.strip()
    if expression.startswith("{"):
        expression = expression[1:-1]
    names = []
    for part in re.findall(r"\\\S+\s|[^,\s][^,]*", expression):
        part = part.strip()
        if part and not re.match(r"\d+'[bhd]", part):
            names.append(part)
    return names


def read_netlist(path, top):
    """Instances of the top module as name -> (cell, {pin: expression})."""
    with open(path) as netlist:
        text = netlist.read()
    body = re.search(r"\bmodule\s+" + re.escape(top) + r"\b(.*?)\bendmodule", text, re.S)
    if body is None:
        fail(f"no module {top} in {path}")
    instances = {}
    ports = {}
    assigns = []
    statement = re.compile(r"\s*(\\\S+\s|\w+)\s*(\\\S+\s|\w+)?\s*(.*?);", re.S)
    for match in statement.finditer(body.group(1)):
        first, second, rest = match.group(1).strip(), match.group(2), match.group(3)
        if first in ("input", "output", "inout"):
            for port in re.findall(r"\w+", re.sub(r"\[[^\]]*\]", "", (second or "") + " " + rest)):
                ports[port] = first
        elif first == "assign":
            left, right = (rest if second is None else second + rest).split("=", 1)
            assigns.append((left.strip(), right.strip()))
        elif first != "wire" and second is not None and rest.startswith("("):
            pins = dict(re.findall(r"\.(\w+)\s*\(((?:\{[^\}]*\})|[^()]*)\)", rest))
            instances[second.strip().lstrip("\\")] = (first, pins)
    return instances, ports, assigns


# -----------------------------------------------------------------------------
# Fan-out
# -----------------------------------------------------------------------------
# Logic behind a second stage is followed through combinational cells up to
# the first sequential cell, macro, partition or output port.

def build_loads(instances, outputs, assigns):
    loads = {}
    for name, (cell, pins) in instances.items():
        for pin, expression in pins.items():
            if pin in outputs.get(cell, ()):
                continue
            for net in net_names(expression):
                loads.setdefault(net, []).append((name, pin))
    for left, right in assigns:
        for net in net_names(right):
            loads.setdefault(net, []).append(("assign " + left, "A"))
    return loads


def buffered_loads(net, instances, outputs, loads):
    found = []
    for name, pin in loads.get(net, []):
        cell, pins = instances.get(name, ("", {}))
        if BUFFER.match(cell):
            for output in outputs[cell]:
                found.extend(buffered_loads(net_names(pins[output])[0], instances, outputs, loads))
        else:
            found.append((name, pin))
    return found


def fan_out(start, instances, outputs, loads, ports):
    reached = []
    seen = set()
    pending = [start]
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        if ports.get(re.sub(r"\[.*", "", net)) == "output":
            reached.append(("port", net, "", net))
        for name, pin in loads.get(net, []):
            if name.startswith("assign "):
                pending.append(name[len("assign "):])
                continue
            cell, pins = instances[name]
            if cell in outputs and not SEQUENTIAL.match(cell):
                for output in outputs[cell]:
                    if output in pins:
                        pending.extend(net_names(pins[output]))
            else:
                reached.append((cell, name, pin, net))
    return reached


# -----------------------------------------------------------------------------
# Probe module
# -----------------------------------------------------------------------------

# Pins are read through the nets on them, which the simulator keeps far
# cheaper than references into the cells
def pin_reference(scope, instances, instance, pin):
    expression = instances[instance][1].get(pin, "").strip()
    if re.fullmatch(r"\d+'[bh][01xz]", expression):
        return expression
    nets = net_names(expression)
    if len(nets) != 1 or nets[0] != expression:
        fail(f"{instance}/{pin}: connection '{expression}' is no single net")
    return net_reference(scope, nets[0])


def net_reference(scope, net):
    return f"{scope}.{net} " if net.startswith("\\") else f"{scope}.{net}"


def sampler(name, width, references):
    lines = [f"  function automatic logic [{width}-1:0] {name}();"]
    lines += [f"    {name}[{index}] = {reference};" for index, reference in enumerate(references)]
    return lines + ["  endfunction", ""]


def table(kind, name, size, values):
    items = ",\n    ".join(values)
    return [f"  localparam {kind} {name} [{size}] = '{{", f"    {items}", "  };", ""]


def quoted(values):
    return [f"\"{value}\"" for value in values]


def write_probes(path, scope, instances, groups, first_stages, behind, enables, settled):
    endpoints = [(name, index) for index, group in enumerate(groups) for name in group["endpoints"]]

    def probes(pairs):
        return [pin_reference(scope, instances, name, pin) for name, pin in pairs]

    # Every list but the endpoints carries a spare entry at its end, so that
    # none is empty
    lines = [
        "// " + "=" * 76,
        f"// {path.split('/')[-1]} : probes written from the netlist",
        "// " + "=" * 76,
        "",
        "`timescale 1ns/1ps",
        "",
        "package scan_shift_exception_list;",
        "",
        f"  localparam int GROUPS       = {len(groups)};",
        f"  localparam int ENDPOINTS    = {len(endpoints)};",
        f"  localparam int FIRST_STAGES = {len(first_stages)};",
        f"  localparam int BEHIND       = {len(behind)};",
        f"  localparam int ENABLES      = {len(enables)};",
        f"  localparam int SETTLED      = {len(settled)};",
        "",
    ]
    lines += table("string", "GROUP_NAME", "GROUPS", quoted(group["name"] for group in groups))
    lines += table("int", "GROUP_OF", "ENDPOINTS", [str(group) for _, group in endpoints])
    lines += table("string", "ENDPOINT_NAME", "ENDPOINTS", quoted(name for name, _ in endpoints))
    lines += table("string", "STAGE_NAME", "FIRST_STAGES+1", quoted([stage["name"] for stage in first_stages] + [""]))
    lines += table("string", "BEHIND_NAME", "BEHIND+1", quoted(behind + [""]))
    lines += table("string", "ENABLE_NAME", "ENABLES+1", quoted([f"{name}/{pin}" for name, pin in enables] + [""]))
    lines += table("string", "SETTLED_NAME", "SETTLED+1", quoted([label for _, label in settled] + [""]))
    lines += [
        "endpackage",
        "",
        "module scan_shift_exception_probes;",
        "",
        "  import scan_shift_exception_list::*;",
        "",
    ]
    lines += sampler("data", "ENDPOINTS", probes((name, "D") for name, _ in endpoints))
    lines += sampler("scan_data", "ENDPOINTS", probes((name, "SI") for name, _ in endpoints))
    lines += sampler("state_n", "ENDPOINTS", probes((name, "QN") for name, _ in endpoints))
    lines += sampler("second_state_n", "FIRST_STAGES+1",
                     probes((stage["second"], stage["second_output"]) for stage in first_stages) + ["1'bx"])
    lines += sampler("behind_state_n", "BEHIND+1", probes((name, "QN") for name in behind) + ["1'b0"])
    lines += sampler("test_enable", "ENABLES+1", probes(enables) + ["1'b1"])
    lines += sampler("settled_pin", "SETTLED+1", [reference for reference, _ in settled] + ["1'b0"])
    lines += ["  // Unknown first stages", "  initial begin"]
    lines += [f"    force {net_reference(scope, stage['net'])} = 1'bx;" for stage in first_stages]
    lines += ["  end", "", "endmodule", ""]
    with open(path, "w") as probe_file:
        probe_file.write("\n".join(lines))


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--scope", required=True)
    parser.add_argument("--cells", nargs="+", required=True)
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    outputs = read_output_pins(arguments.cells)
    instances, ports, assigns = read_netlist(arguments.netlist, arguments.top)
    loads = build_loads(instances, outputs, assigns)
    exceptions = read_exceptions(arguments.sdc)
    if not exceptions:
        fail(f"no hold false path to pins in {arguments.sdc}")

    # Excepted endpoints
    groups = []
    first_stages = []
    for line, sources, targets in exceptions:
        if sources is not None:
            kind, patterns = sources
            names = instances if kind == "cells" else ports
            for pattern in patterns:
                regex = glob_pattern(pattern)
                if not any(regex.match(name) for name in names):
                    fail(f"line {line}: source {pattern} matches nothing")

        endpoints = []
        for pattern in targets:
            if "/" not in pattern:
                fail(f"line {line}: {pattern} names no pin")
            instance_pattern, pin = pattern.rsplit("/", 1)
            regex = glob_pattern(instance_pattern)
            matched = sorted(name for name, (cell, pins) in instances.items()
                             if pin in pins and regex.match(name))
            if not matched:
                fail(f"line {line}: {pattern} matches no pin")
            for name in matched:
                cell = instances[name][0]
                if SCAN_FLOP.match(cell) and pin == "D":
                    endpoints.append(name)
                elif SEQUENTIAL.match(cell) and not cell.startswith("ICG") and pin == "D":
                    first_stages.append({"name": name})
                else:
                    fail(f"line {line}: {name}/{pin} ({cell}) is neither a scan nor a plain flop's D input")
        if endpoints:
            groups.append({"name": " ".join(targets), "endpoints": endpoints})

    # Second stages and the pins behind them
    downstream = set()
    enables = set()
    settled = set()
    for stage in first_stages:
        cell, pins = instances[stage["name"]]
        nets = [net for pin in outputs[cell] if pin in pins for net in net_names(pins[pin])]
        if len(nets) != 1:
            fail(f"{stage['name']}: no single output net")
        stage["net"] = nets[0]
        stage_loads = buffered_loads(stage["net"], instances, outputs, loads)
        if len(stage_loads) != 1 or stage_loads[0][1] != "D":
            fail(f"{stage['name']}: feeds {len(stage_loads)} pins, not one second stage")
        second = stage_loads[0][0]
        second_cell, second_pins = instances[second]
        if SCAN_FLOP.match(second_cell) or not SEQUENTIAL.match(second_cell) or second_cell.startswith("ICG"):
            fail(f"{stage['name']}: its load {second} ({second_cell}) is no plain flop")
        stage["second"] = second
        stage["second_output"] = [pin for pin in outputs[second_cell] if pin in second_pins][0]
        start = net_names(second_pins[stage["second_output"]])[0]
        for reached_cell, name, pin, net in fan_out(start, instances, outputs, loads, ports):
            if SCAN_FLOP.match(reached_cell) and pin == "D":
                downstream.add(name)
            elif reached_cell.startswith("ICG") and pin == "ENA":
                enables.add((name, "SE"))
            elif reached_cell == "port":
                settled.add((net_reference(arguments.scope, name), name))
            else:
                settled.add((net_reference(arguments.scope, net), f"{name}/{pin}"))

    if not groups:
        fail("no scan flop among the endpoints")
    behind = sorted(downstream)
    enables = sorted(enables)
    settled = sorted(settled)

    for group in groups:
        print(f"exception {group['name']}: {len(group['endpoints'])} scan flops")
    print(f"first stages: {len(first_stages)}, behind their second stages {len(behind)} scan flops, "
          f"{len(enables)} clock gates and {len(settled)} other pins")
    write_probes(arguments.output, arguments.scope, instances, groups, first_stages, behind, enables, settled)


if __name__ == "__main__":
    main()
