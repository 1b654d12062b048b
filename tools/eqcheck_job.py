#!/usr/bin/env python3
"""Job files, netlist copies and verdicts for eqcheck runs against the RTL."""

import argparse
import fnmatch
import json
import re
import sys

# Kinds that gatesyn ref writes to its findings
FINDING_KINDS = {
    "wire", "memory", "module", "file", "box", "x", "z", "undriven", "init", "latch", "async",
    "full_case", "parallel_case", "case_equality", "timing", "checks", "library", "warning", "stop",
}
OPEN_VALUE_KINDS = {"x", "z", "undriven", "full_case", "parallel_case"}

# Cell instances and their pins
CELL = re.compile(r"^\s*(sky130_\w+)\s+(\\\S+\s|\S+)\s*\((.*?)\);\n", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)")


def fail(message):
    sys.exit(f"eqcheck_job: {message}")


def quoted(name):
    return "'" + name.replace("'", "''") + "'"


def yaml_list(names):
    return "[" + ", ".join(quoted(name) for name in names) + "]"


def yaml_map(pairs):
    return "{" + ", ".join(f"{quoted(name)}: {value}" for name, value in pairs) + "}"


def input_ports(reference):
    """Input ports of the reference and their widths."""
    ports = {}
    with open(reference) as text:
        for line in text:
            match = re.match(r"\s*input\s+(?:\[(\d+):(\d+)\]\s*)?(\w+)\s*;", line)
            if match:
                high, low, name = match.groups()
                ports[name] = abs(int(high) - int(low)) + 1 if high else 0
    if not ports:
        fail(f"no input ports found in {reference}")
    return ports


def port_bit(name, ports):
    """True if the port or bit exists, False for a bit past the port's width."""
    match = re.fullmatch(r"(\w+)(?:\[(\d+)\])?", name)
    if not match:
        fail(f"cannot read the port name {name}")
    base, index = match.groups()
    if base not in ports:
        fail(f"{name} is no input of the reference")
    if index is None:
        return True
    return int(index) < ports[base]


def design_clocks(design, ports):
    """Clock ports of design.json that the design has; rx_clk bits past LANES are not built."""
    clocks = [clock["port"] for clock in design["clocks"] if port_bit(clock["port"], ports)]
    if not clocks:
        fail("no clocks")
    return clocks


def open_value_kinds(findings):
    kinds = set()
    with open(findings) as text:
        for number, line in enumerate(text, 1):
            if not line.strip():
                continue
            kind = line.split()[0]
            if kind not in FINDING_KINDS:
                fail(f"{findings}:{number}: unknown finding '{line.strip()}'")
            if kind == "stop":
                fail(f"{findings}:{number}: the reference was not written: {line.strip()}")
            kinds.add(kind)
    return kinds & OPEN_VALUE_KINDS


def held_inputs(settings, ports):
    constants = []
    for setting in settings:
        name, _, value = setting.partition("=")
        if value not in ("0", "1") or not port_bit(name, ports):
            fail(f"bad constant {setting}")
        constants.append((name, value))
    return constants


def gate_keys(args):
    keys = []
    if args.cloned_gates == "allow":
        keys.append("cloned_gates: allow")
    if args.clock_gates == "as_enables":
        keys.append("clock_gates: as_enables")
    return keys


def write_job(args):
    with open(args.design) as text:
        design = json.load(text)
    ports = input_ports(args.reference)

    clocks = design_clocks(design, ports)

    resets = []
    for reset in [design["reset"], *design.get("more_resets", [])]:
        if not port_bit(reset["port"], ports):
            fail(f"reset {reset['port']} is no input of the reference")
        resets.append((reset["port"], 0 if reset["active"] == "low" else 1))

    constants = held_inputs(args.constant, ports)

    # An x of the reference (such as a read past the end of a vector) may be any value in the netlist.
    # dont_care needs free registers, so the job names a mode and pairs no registers.
    open_values = open_value_kinds(args.findings)
    golden_x = "dont_care" if open_values else "free"

    lines = [
        "input_paths:",
        f"  - {yaml_list([args.reference, args.reference + '.boxes'])}",
        f"  - {yaml_list([args.netlist, args.reference + '.boxes'])}",
        f"verilog_design1_top: {args.top}",
        f"verilog_design2_top: {args.top}",
        f"liberty_files: {yaml_list(args.liberty)}",
        "mode: replace",
        f"golden_x: {golden_x}",
        "coarse_cells: true",
        f"clock: {yaml_list(clocks)}",
        f"reset: {yaml_map(resets)}",
        f"reset_cycles: {args.reset_cycles}",
    ]
    if constants:
        lines.append(f"constants: {yaml_map(constants)}")
    lines += gate_keys(args)
    # With several asynchronous clocks the control rule is off, so glitches and crossings go unchecked
    lines += [
        "control_rule: " + ("off" if len(clocks) > 1 else "on"),
        f"hints: {yaml_list(args.hints)}",
        f"threads: {args.threads}",
        f"budget_wall_s: {args.budget}",
        f"report_json: {args.report}",
        f"log_file: {args.log}",
    ]
    with open(args.output, "w") as job:
        job.write("\n".join(lines) + "\n")
    print(f"eqcheck_job: {args.output}: {len(clocks)} clocks, golden_x {golden_x}"
          + (f" ({', '.join(sorted(open_values))} in the findings)" if open_values else ""))


def write_pair_job(args):
    with open(args.design) as text:
        design = json.load(text)
    ports = input_ports(args.golden)
    clocks = design_clocks(design, ports)

    constants = held_inputs(args.constant, ports)

    lines = [
        f"input_paths: {yaml_list([args.golden, args.netlist])}",
        f"verilog_design1_top: {args.top}",
        f"verilog_design2_top: {args.top}",
        f"liberty_files: {yaml_list(args.liberty)}",
        "registers: paired",
        *gate_keys(args),
        f"clock: {yaml_list(clocks)}",
        "control_rule: " + ("off" if len(clocks) > 1 else "on"),
        f"threads: {args.threads}",
        f"budget_wall_s: {args.budget}",
        f"report_json: {args.report}",
        f"log_file: {args.log}",
    ]
    if constants:
        lines.append(f"constants: {yaml_map(constants)}")
    with open(args.output, "w") as job:
        job.write("\n".join(lines) + "\n")
    print(f"eqcheck_job: {args.output}: {args.netlist} against {args.golden}, {len(clocks)} clocks")


def remove_port(args):
    with open(args.netlist) as text:
        netlist = text.read()

    header = re.search(r"\bmodule\s+" + re.escape(args.top) + r"\s*\((.*?)\)\s*;", netlist, re.S)
    if not header:
        fail(f"no module {args.top} in {args.netlist}")
    names = [name.strip() for name in header.group(1).split(",")]
    if names.count(args.port) != 1:
        fail(f"port {args.port} is not in the port list of {args.top}")
    names.remove(args.port)
    netlist = netlist[:header.start(1)] + ",\n    ".join(names) + netlist[header.end(1):]

    # The port becomes a wire, so whatever drives it stays legal
    output = re.compile(r"^([ \t]*)output(\s+(?:\[[^\]]*\]\s*)?)" + re.escape(args.port) + r"\s*;[ \t]*$", re.M)
    wire = re.compile(r"^[ \t]*wire\s+(?:\[[^\]]*\]\s*)?" + re.escape(args.port) + r"\s*;", re.M)
    if len(output.findall(netlist)) != 1:
        fail(f"no single output declaration of {args.port} in {args.netlist}")
    if wire.search(netlist):
        netlist = output.sub("", netlist)
    else:
        netlist = output.sub(r"\1wire\2" + args.port + ";", netlist)

    with open(args.output, "w") as text:
        text.write(netlist)
    print(f"eqcheck_job: {args.output}: {args.netlist} without port {args.port}")


def remove_lockups(args):
    """Scan lockup latches only pass the chain from one clock to the next, so with scan_en held at 0
    nothing reads them. Each is taken out, its output net is driven by its input instead, and the
    net must reach nothing but scan data pins, through buffers at most."""
    with open(args.netlist) as text:
        netlist = text.read()
    loads = {}
    lockups = []
    for match in CELL.finditer(netlist):
        master, name = match.group(1), match.group(2).strip()
        pins = {p: n.strip() for p, n in PIN.findall(match.group(3))}
        for p, n in pins.items():
            if p not in ("X", "Y", "Q", "Q_N"):
                loads.setdefault(n, []).append((master, p, pins.get("X")))
        if fnmatch.fnmatchcase(name, args.pattern):
            lockups.append((match.group(0), name, pins))

    def only_scan(net, depth=0):
        for master, p, output in loads.get(net, []):
            if p == "SCD" or p == "DIODE" or (p == "A" and output is None):
                continue
            if depth < 4 and p == "A" and output and re.search(r"__(buf|clkbuf|dlygate|clkdlybuf)", master):
                if not only_scan(output, depth + 1):
                    return False
                continue
            return False
        return True

    for text, name, pins in lockups:
        if set(pins) != {"D", "Q", "GATE_N"}:
            fail(f"{name} is no lockup latch ({', '.join(sorted(pins))})")
        if not only_scan(pins["Q"]):
            fail(f"{name} reaches a pin other than a scan data pin")
        netlist = netlist.replace(text, f"  assign {pins['Q']} = {pins['D']} ;\n")
    if not lockups:
        fail(f"no cell matches {args.pattern} in {args.netlist}")
    with open(args.output, "w") as text:
        text.write(netlist)
    print(f"eqcheck_job: {args.output}: {args.netlist} without {len(lockups)} lockup latches")


def misconnect_gate(args):
    """A netlist that the checks must reject: the first clock gate that has a partner on the same
    clock but another enable takes that partner's enable."""
    with open(args.netlist) as text:
        netlist = text.read()
    gates = []
    for match in CELL.finditer(netlist):
        name = match.group(2).strip()
        if fnmatch.fnmatchcase(match.group(1), args.cell) and fnmatch.fnmatchcase(name, args.instance):
            gates.append((match, name, {p: n.strip() for p, n in PIN.findall(match.group(3))}))

    for match, name, pins in gates:
        partner = next((other for other in gates if other[2]["CLK"] == pins["CLK"]
                        and other[2]["GATE"] != pins["GATE"]), None)
        if partner:
            break
    else:
        fail(f"no two gates of {args.cell} share a clock with different enables in {args.netlist}")
    enable = partner[2]["GATE"] + (" " if partner[2]["GATE"].startswith("\\") else "")
    text = PIN.sub(lambda pin: f".GATE({enable})" if pin.group(1) == "GATE" else pin.group(0), match.group(0))
    with open(args.output, "w") as output:
        output.write(netlist[:match.start()] + text + netlist[match.end():])
    print(f"eqcheck_job: {args.output}: {name} takes the enable {partner[2]['GATE']} of {partner[1]}"
          f" instead of {pins['GATE']}")


def physical_instances(netlist, patterns):
    count = 0
    with open(netlist) as text:
        for line in text:
            match = re.match(r"\s*(\w+)\s+\S+\s*\(", line)
            if match and any(fnmatch.fnmatchcase(match.group(1), pattern) for pattern in patterns):
                count += 1
    return count


def verdict(args):
    try:
        with open(args.report) as text:
            report = json.load(text)
    except (OSError, ValueError) as error:
        fail(f"no readable report: {error}")

    result = report.get("verdict")
    seconds = report.get("resources", {}).get("wall_s")
    if seconds is None:
        fail(f"{args.report} has no wall time")
    print(f"eqcheck: {result}, exit {report.get('exit_code')}, {seconds:.0f} s")
    for assumption in report.get("assumes", []):
        print(f"  assumed: {assumption}")
    if result != "EQUIVALENT" or report.get("exit_code") != 0 or args.exit_status != 0:
        print(f"  why: {report.get('why', 'not given')}")
        sys.exit(1)

    # Only physical cells may be dropped: taps, fill and decaps, and diodes, which only load a net
    dropped = {"golden": 0, "candidate": 0}
    loads_only = 0
    for assumption in report.get("assumes", []):
        match = re.fullmatch(r"instances dropped: (\d+) in the golden, (\d+) in the candidate", assumption)
        if match:
            dropped = {"golden": int(match.group(1)), "candidate": int(match.group(2))}
        match = re.fullmatch(r"cells of the candidate that only load a net let off: (\d+)", assumption)
        if match:
            loads_only = int(match.group(1))
    expected = {
        "golden": physical_instances(args.golden_netlist, args.physical) if args.golden_netlist else 0,
        "candidate": physical_instances(args.netlist, args.physical),
    }
    for side in ("golden", "candidate"):
        if dropped[side] != expected[side]:
            fail(f"{dropped[side]} instances of the {side} were dropped, but it has {expected[side]} physical cells")
    diodes = physical_instances(args.netlist, args.load_only)
    if loads_only != diodes:
        fail(f"{loads_only} cells that only load a net were let off, but the netlist has {diodes} diodes")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    job = commands.add_parser("job", help="write a job file")
    job.add_argument("--design", required=True, help="design.json")
    job.add_argument("--top", required=True)
    job.add_argument("--reference", required=True, help="reference of gatesyn ref, beside its .boxes")
    job.add_argument("--findings", required=True)
    job.add_argument("--netlist", required=True)
    job.add_argument("--liberty", action="append", required=True)
    job.add_argument("--hints", action="append", default=[])
    job.add_argument("--constant", action="append", default=[], metavar="PORT=VALUE")
    job.add_argument("--reset-cycles", type=int, default=2)
    job.add_argument("--clock-gates", choices=["as_cells", "as_enables"], default="as_cells")
    job.add_argument("--cloned-gates", choices=["refuse", "allow"], default="refuse")
    job.add_argument("--threads", type=int, default=4)
    job.add_argument("--budget", type=int, required=True, help="wall seconds")
    job.add_argument("--report", required=True)
    job.add_argument("--log", required=True)
    job.add_argument("--output", "-o", required=True)
    job.set_defaults(run=write_job)

    pair = commands.add_parser("pair", help="write a job of one netlist against another")
    pair.add_argument("--design", required=True, help="design.json")
    pair.add_argument("--top", required=True)
    pair.add_argument("--golden", required=True, help="the earlier netlist")
    pair.add_argument("--netlist", required=True)
    pair.add_argument("--liberty", action="append", required=True)
    pair.add_argument("--constant", action="append", default=[], metavar="PORT=VALUE")
    pair.add_argument("--clock-gates", choices=["as_cells", "as_enables"], default="as_cells")
    pair.add_argument("--cloned-gates", choices=["refuse", "allow"], default="allow",
                      help="allow for the clock trees' copies of gates")
    pair.add_argument("--threads", type=int, default=4)
    pair.add_argument("--budget", type=int, required=True, help="wall seconds")
    pair.add_argument("--report", required=True)
    pair.add_argument("--log", required=True)
    pair.add_argument("--output", "-o", required=True)
    pair.set_defaults(run=write_pair_job)

    strip = commands.add_parser("remove-port", help="copy a netlist without one output port")
    strip.add_argument("--top", required=True)
    strip.add_argument("--port", required=True)
    strip.add_argument("netlist")
    strip.add_argument("output")
    strip.set_defaults(run=remove_port)


    lockups = commands.add_parser("remove-lockups", help="copy a netlist without its scan lockup latches")
    lockups.add_argument("--pattern", required=True, help="instance names, * for any word characters")
    lockups.add_argument("netlist")
    lockups.add_argument("output")
    lockups.set_defaults(run=remove_lockups)

    misconnect = commands.add_parser("misconnect-gate", help="copy a netlist with one clock gate on another enable")
    misconnect.add_argument("--cell", required=True, help="the clock gate cell")
    misconnect.add_argument("--instance", default="*", help="gates that may be changed")
    misconnect.add_argument("netlist")
    misconnect.add_argument("output")
    misconnect.set_defaults(run=misconnect_gate)

    check = commands.add_parser("verdict", help="pass only on a proof")
    check.add_argument("--exit-status", type=int, required=True)
    check.add_argument("--netlist", required=True)
    check.add_argument("--golden-netlist", help="where the golden is a netlist too")
    check.add_argument("--physical", action="append", default=[], metavar="PATTERN")
    check.add_argument("--load-only", action="append", default=[], metavar="PATTERN")
    check.add_argument("report")
    check.set_defaults(run=verdict)

    args = parser.parse_args()
    args.run(args)


if __name__ == "__main__":
    main()
