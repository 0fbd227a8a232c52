#!/usr/bin/env python3
# =============================================================================
# liberty_to_verilog.py
# Zero-delay Verilog models of Liberty cells
# =============================================================================

import argparse
import glob
import gzip
import os
import re
import sys


# ---- Liberty reading --------------------------------------------------------

def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return text.replace("\\\n", " ")


def parse_groups(text):
    """Parse Liberty text into nested (kind, args, attributes, children) tuples."""
    token = re.compile(r'\s*(?:("(?:[^"\\]|\\.)*")|([{}();:,])|([^\s{}();:,"]+))')
    position = 0
    stack = [("root", [], {}, [])]
    pending = []
    while True:
        match = token.match(text, position)
        if not match or match.end() == position:
            break
        position = match.end()
        quoted, punct, word = match.groups()
        if punct == "{":
            kind, args = pending[0], pending[1:]
            group = (kind, args, {}, [])
            stack[-1][3].append(group)
            stack.append(group)
            pending = []
        elif punct == "}":
            stack.pop()
            pending = []
        elif punct == ";":
            if len(pending) >= 2 and pending[1] == ":":
                stack[-1][2][pending[0]] = pending[2] if len(pending) > 2 else ""
            pending = []
        elif punct == ":":
            pending.append(":")
        elif punct is not None:
            continue
        else:
            value = quoted[1:-1] if quoted is not None else word
            pending.append(value)
    return stack[0]


def cells_in(paths, wanted):
    """Return {name: cell group} for the wanted cells, first library wins."""
    found = {}
    header = re.compile(r"\bcell\s*\(\s*\"?([^\s\")]+)\"?\s*\)\s*{")
    for path in paths:
        text = read_text(path)
        starts = {}
        for match in header.finditer(text):
            starts.setdefault(match.group(1), match)
        for name in wanted - set(found):
            start = starts.get(name)
            if not start:
                continue
            depth = 0
            for index in range(start.end() - 1, len(text)):
                if text[index] == "{":
                    depth += 1
                elif text[index] == "}":
                    depth -= 1
                    if depth == 0:
                        break
            found[name] = parse_groups(text[start.start():index + 1])[3][0]
        if len(found) == len(wanted):
            break
    return found


# ---- Boolean functions ------------------------------------------------------

def to_verilog(expression):
    """Translate a Liberty Boolean function into a Verilog expression."""
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_\[\]]*|[01]|[!'*&+|^()]", expression)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        current = take()
        if current == "!":
            return "~" + primary()
        if current == "(":
            inner = disjunction()
            if take() != ")":
                raise ValueError("unbalanced function: " + expression)
            result = "(" + inner + ")"
        elif current in ("0", "1"):
            result = "1'b" + current
        elif current is None or not re.match(r"[A-Za-z_]", current):
            raise ValueError("bad function: " + expression)
        else:
            result = current
        while peek() == "'":
            take()
            result = "~" + result
        return result

    def conjunction():
        terms = [primary()]
        while peek() is not None and peek() not in ("+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            terms.append(primary())
        return " & ".join(terms)

    def exclusive():
        terms = [conjunction()]
        while peek() == "^":
            take()
            terms.append(conjunction())
        return " ^ ".join("(" + term + ")" for term in terms) if len(terms) > 1 else terms[0]

    def disjunction():
        terms = [exclusive()]
        while peek() in ("+", "|"):
            take()
            terms.append(exclusive())
        return " | ".join("(" + term + ")" for term in terms) if len(terms) > 1 else terms[0]

    result = disjunction()
    if position != len(tokens):
        raise ValueError("trailing tokens in function: " + expression)
    return result


# ---- Cell models ------------------------------------------------------------

def model(name, cell):
    kind, args, attributes, children = cell
    pins = [(child[1][0], child[2]) for child in children if child[0] == "pin"]
    inputs = [pin for pin, attrs in pins if attrs.get("direction") == "input"]
    outputs = [pin for pin, attrs in pins if attrs.get("direction") == "output"]
    ports = outputs + inputs
    lines = ["module %s (%s);" % (name, ", ".join(ports))]
    lines += ["  output %s;" % pin for pin in outputs]
    lines += ["  input  %s;" % pin for pin in inputs]

    # Integrated clock gate
    gating = attributes.get("clock_gating_integrated_cell", "")
    if gating:
        if not gating.startswith("latch_posedge"):
            raise ValueError("%s: clock gate style %s not modelled" % (name, gating))
        enables = [pin for pin, attrs in pins if attrs.get("clock_gate_enable_pin") == "true"
                   or attrs.get("clock_gate_test_pin") == "true"]
        clock = [pin for pin, attrs in pins if attrs.get("clock_gate_clock_pin") == "true"]
        gated = [pin for pin, attrs in pins if attrs.get("clock_gate_out_pin") == "true"]
        if len(clock) != 1 or len(gated) != 1 or not enables:
            raise ValueError("%s: clock gate pins not found" % name)
        lines += ["  reg enable_latch;",
                  "  always @(%s or %s)" % (clock[0], " or ".join(enables)),
                  "    if (!%s) enable_latch <= %s;" % (clock[0], " | ".join(enables)),
                  "  assign %s = %s & enable_latch;" % (gated[0], clock[0]),
                  "endmodule"]
        return "\n".join(lines)

    # Flops and latches
    for child in children:
        if child[0] not in ("ff", "latch"):
            continue
        state, inverse = child[1][0], child[1][1]
        detail = child[2]
        lines += ["  reg %s;" % state, "  wire %s = ~%s;" % (inverse, state)]
        clear = detail.get("clear")
        preset = detail.get("preset")
        if clear:
            lines.append("  wire state_clear = %s;" % to_verilog(clear))
        if preset:
            lines.append("  wire state_preset = %s;" % to_verilog(preset))
        if child[0] == "ff":
            events = ["posedge state_clock"]
            lines.append("  wire state_clock = %s;" % to_verilog(detail["clocked_on"]))
            events += ["posedge state_clear"] if clear else []
            events += ["posedge state_preset"] if preset else []
            lines.append("  always @(%s)" % " or ".join(events))
            update = "%s <= %s;" % (state, to_verilog(detail["next_state"]))
        else:
            lines.append("  wire state_enable = %s;" % to_verilog(detail["enable"]))
            lines.append("  wire state_data = %s;" % to_verilog(detail["data_in"]))
            lines.append("  always @*")
            update = "if (state_enable) %s <= state_data;" % state
        if clear and preset:
            lines.append("    if (state_clear) %s <= 1'b0; else if (state_preset) %s <= 1'b1; else %s"
                         % (state, state, update))
        elif clear:
            lines.append("    if (state_clear) %s <= 1'b0; else %s" % (state, update))
        elif preset:
            lines.append("    if (state_preset) %s <= 1'b1; else %s" % (state, update))
        else:
            lines.append("    " + update)
        break
    else:
        if any(child[0] == "statetable" for child in children):
            raise ValueError("%s: statetable cell not modelled" % name)

    # Outputs
    for pin, attrs in pins:
        if attrs.get("direction") != "output":
            continue
        function = attrs.get("function")
        if function is None:
            if "three_state" in attrs:
                raise ValueError("%s: tristate pin %s not modelled" % (name, pin))
            lines.append("  assign %s = 1'bx;" % pin)
        else:
            lines.append("  assign %s = %s;" % (pin, to_verilog(function)))
    lines.append("endmodule")
    return "\n".join(lines)


def default_liberty(names):
    """ASAP7 SS views of the threshold flavours that the names use."""
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lib", "NLDM")
    flavours = {"L": "LVT", "R": "RVT", "SL": "SLVT", "SRAM": "SRAM"}
    wanted = {flavours.get(name.rsplit("_", 1)[-1], "") for name in names}
    paths = sorted(glob.glob(os.path.join(platform, "asap7sc7p5t_*_SS_*.lib*")))
    return [path for path in paths if "FAKE" not in path
            and re.search(r"_(\w+?)_SS_", os.path.basename(path)).group(1).split("_")[-1] in wanted]


def write_models(names, liberty, output):
    """Write models of the named cells; return the names no Liberty holds."""
    cells = cells_in(liberty, set(names))
    with open(output, "w") as handle:
        handle.write("// Zero-delay cell models generated from Liberty\n")
        handle.write("`timescale 1ns/1ps\n")
        for name in sorted(cells):
            handle.write(model(name, cells[name]) + "\n\n")
    return sorted(set(names) - set(cells))


# ---- Command line -----------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Write Verilog models of Liberty cells")
    parser.add_argument("cells", nargs="+", help="cell names")
    parser.add_argument("--liberty", action="append", help="Liberty file (default: the ASAP7 SS views)")
    parser.add_argument("--output", required=True)
    options = parser.parse_args()
    missing = write_models(options.cells, options.liberty or default_liberty(options.cells), options.output)
    if missing:
        print("FAIL liberty_to_verilog: no Liberty cell for %s" % " ".join(missing))
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
