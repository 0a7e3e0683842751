#!/usr/bin/env python3
# Port trace writer

import re
import sys

CLOCKS = ("clk", "apb_clk")


def fail(message):
    print(f"port_trace: FAIL: {message}")
    sys.exit(1)


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def port_list(text, module):
    match = re.search(rf"\bmodule\s+{module}\b", text)
    if not match:
        fail(f"no module {module}")
    position = match.end()

    # Skip the parameter list, then take the port list up to its closing parenthesis
    rest = text[position:].lstrip()
    if rest.startswith("#"):
        rest = rest[1:].lstrip()
        rest = rest[balanced_end(rest):]
    rest = rest.lstrip()
    if not rest.startswith("("):
        fail(f"{module} has no ANSI port list")
    return rest[1:balanced_end(rest) - 1]


def balanced_end(text):
    depth = 0
    for index, character in enumerate(text):
        if character == "(":
            depth += 1
        elif character == ")":
            depth -= 1
            if depth == 0:
                return index + 1
    fail("unbalanced parentheses in the module header")


def parse_ports(body):
    ports = []
    direction = None
    width = 1
    declaration = re.compile(
        r"^(?:(input|output|inout)\s+)?(?:(logic|wire|reg|bit)\s+)?(?:(signed)\s+)?"
        r"(?:\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*)?([A-Za-z_]\w*)$")
    for item in body.split(","):
        item = " ".join(item.split())
        match = declaration.match(item)
        if not match:
            fail(f"cannot read the port declaration '{item}'")
        new_direction, data_type, signed, high, low, name = match.groups()
        if new_direction:
            direction = new_direction

        # A port without a direction, type or range takes the declaration before it
        if new_direction or data_type or signed or high is not None:
            width = abs(int(high) - int(low)) + 1 if high is not None else 1
        if direction is None:
            fail(f"port {name} has no direction")
        ports.append((name, direction, width))
    return ports


def main():
    arguments = sys.argv[1:]
    with_inputs = "--inputs" in arguments
    if with_inputs:
        arguments.remove("--inputs")
    if len(arguments) != 3:
        print("usage: port_trace.py [--inputs] TOP_SOURCE TOP_MODULE OUTPUT_SV")
        sys.exit(2)
    source, module, output = arguments

    with open(source) as handle:
        ports = parse_ports(port_list(strip_comments(handle.read()), module))

    # Check the clocks and sort the outputs by the clock that samples them
    names = {name: direction for name, direction, _ in ports}
    for clock in CLOCKS:
        if names.get(clock) != "input":
            fail(f"{module} has no input {clock}")
    outputs = [(name, width) for name, direction, width in ports if direction == "output"]
    if not outputs:
        fail(f"{module} has no outputs")
    if any(direction == "inout" for _, direction, _ in ports):
        fail(f"{module} has an inout port, which the trace cannot compare")
    # Outputs named apb_* belong to the APB clock domain and every other output to the core's, which holds for
    # every output of the release 2.0 slice
    groups = {clock: [] for clock in CLOCKS}
    for name, width in outputs:
        groups["apb_clk" if name.startswith("apb_") else "clk"].append((name, width))

    # Add the inputs after the outputs, on the same rule, so that handshakes can be followed
    traced = list(outputs)
    if with_inputs:
        inputs = [(name, width) for name, direction, width in ports if direction == "input" and name not in CLOCKS]
        for name, width in inputs:
            groups["apb_clk" if name.startswith("apb_") else "clk"].append((name, width))
        traced += inputs
    for clock in CLOCKS:
        listed = " ".join(name for name, _ in groups[clock])
        print(f"port_trace: {module} on {clock}: {listed}")

    trace = f"{module}_port_trace"
    lines = [f"// Port trace of {module}",
             f"// Written by tests/compare/port_trace.py from {source}",
             "// Do not edit",
             "",
             f"module {trace} ("]
    declarations = [f"  input logic {clock}" for clock in CLOCKS]
    declarations += [f"  input logic {name}" if width == 1 else f"  input logic [{width - 1}:0] {name}" for name, width in traced]
    lines.append(",\n".join(declarations))
    lines += [");", "", "  timeunit 1ns;", "  timeprecision 1ps;", "", "  string prefix;"]
    for clock in CLOCKS:
        lines += [f"  int {clock}_file;", f"  longint unsigned {clock}_cycle = 0;"]
    lines.append("")

    # Open one file a clock and write its header
    lines += ["  initial begin",
              "    if (!$value$plusargs(\"port_trace=%s\", prefix))",
              f"      $fatal(1, \"{trace}: no +port_trace=PREFIX given\");"]
    for clock in CLOCKS:
        names_listed = " ".join(name for name, _ in groups[clock])
        lines += [f"    {clock}_file = $fopen({{prefix, \".{clock}\"}}, \"w\");",
                  f"    if ({clock}_file == 0)",
                  f"      $fatal(1, \"{trace}: cannot write %s.{clock}\", prefix);",
                  f"    $fwrite({clock}_file, \"cycle time_ns {names_listed}\\n\");"]
    lines += ["  end", ""]

    # Sample each clock's outputs before its rising edge updates them
    for clock in CLOCKS:
        formats = "".join(" %h" for _ in groups[clock])
        arguments = "".join(f", {name}" for name, _ in groups[clock])
        lines += [f"  always @(posedge {clock}) begin",
                  f"    $fwrite({clock}_file, \"%0d %0.3f{formats}\\n\", {clock}_cycle, $realtime{arguments});",
                  f"    {clock}_cycle <= {clock}_cycle + 1;",
                  "  end",
                  ""]

    # Mark the end, so that a run that crashed leaves a trace without it
    lines.append("  final begin")
    for clock in CLOCKS:
        lines.append(f"    $fwrite({clock}_file, \"end %0d\\n\", {clock}_cycle);")
        lines.append(f"    $fclose({clock}_file);")
    lines += ["  end", "", "endmodule", ""]

    connections = [f".{clock}({clock})" for clock in CLOCKS]
    connections += [f".{name}({name})" for name, _ in traced]
    lines.append(f"bind {module} {trace} u_port_trace (")
    lines.append(",\n".join(f"  {connection}" for connection in connections))
    lines.append(");")

    with open(output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    inputs_written = f" and {len(traced) - len(outputs)} inputs" if with_inputs else ""
    print(f"port_trace: wrote {output} with {len(outputs)} outputs{inputs_written}")


if __name__ == "__main__":
    main()
