#!/usr/bin/env python3
import argparse
import gzip
import re
import sys

KEYWORDS = {"do", "if", "in", "or", "and", "not", "buf", "out", "reg", "wire"}


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def groups(text, kind):
    """Yield (name, body) of each top-level group of one kind, with braces matched."""
    for match in re.finditer(r"\b%s\s*\(\s*([^)]*?)\s*\)\s*\{" % kind, text):
        depth = 1
        position = match.end()
        while depth:
            brace = re.compile(r"[{}]").search(text, position)
            depth += 1 if brace.group() == "{" else -1
            position = brace.end()
        yield match.group(1).strip('"'), text[match.end():position - 1]


def attribute(body, name):
    match = re.search(r"\b%s\s*:\s*\"?([^\";]*)\"?\s*;" % name, body)
    return match.group(1).strip() if match else None


def expression(function, where):
    if not re.fullmatch(r"[A-Za-z0-9_ ()!*+^&|]+", function):
        sys.exit(f"cell_models: cannot translate function '{function}' of {where}")
    if function.strip() in ("0", "1"):
        return "1'b" + function.strip()
    text = function.replace("!", "~").replace("*", "&").replace("+", "|")
    # Liberty also writes AND as a space between two operands
    text = re.sub(r"([A-Za-z0-9_)])\s+(?=[A-Za-z0-9_(~])", r"\1 & ", text)
    return text


def port_name(name):
    return "\\%s " % name if name in KEYWORDS else name


def model(cell, body):
    pins = {}
    for name, pin_body in groups(body, "pin"):
        pins[name] = pin_body
    inputs = [name for name, pin_body in pins.items() if attribute(pin_body, "direction") == "input"]
    outputs = [name for name, pin_body in pins.items() if attribute(pin_body, "direction") == "output"]
    lines = [f"module {cell} ("]
    ports = [f"  input  wire {port_name(name)}" for name in inputs] + [f"  output wire {port_name(name)}" for name in outputs]
    lines.append(",\n".join(ports))
    lines.append(");")

    # SEQUENTIAL STATE
    gating = attribute(body, "clock_gating_integrated_cell")
    flops = list(groups(body, "ff"))
    latches = list(groups(body, "latch"))
    if gating:
        if gating != "latch_posedge_precontrol" or not {"CLK", "ENA", "SE"} <= set(inputs):
            sys.exit(f"cell_models: clock gate {cell} has an unknown style {gating}")
        lines += ["  reg IQ;", "  always @* if (!CLK) IQ = ENA | SE;"]
    for names, flop_body in flops:
        state, complement = [name.strip() for name in names.split(",")]
        # No design cell may have an asynchronous clear or preset, so such a flop stops the run
        if attribute(flop_body, "clear") or attribute(flop_body, "preset"):
            lines += [f"  reg {state};", f"  wire {complement} = ~{state};",
                      f"  initial $fatal(1, \"{cell} is not modelled\");"]
            continue
        clock = attribute(flop_body, "clocked_on")
        edge = "negedge" if clock.startswith("!") else "posedge"
        lines += [f"  reg {state};", f"  wire {complement} = ~{state};",
                  f"  always @({edge} {clock.lstrip('!')}) {state} <= {expression(attribute(flop_body, 'next_state'), cell)};"]
    for names, latch_body in latches:
        state, complement = [name.strip() for name in names.split(",")]
        enable = expression(attribute(latch_body, "enable"), cell)
        lines += [f"  reg {state};", f"  wire {complement} = ~{state};",
                  f"  always @* if ({enable}) {state} = {expression(attribute(latch_body, 'data_in'), cell)};"]

    # OUTPUTS
    for name in outputs:
        function = attribute(pins[name], "function") or attribute(pins[name], "state_function")
        if function is None:
            sys.exit(f"cell_models: output {name} of {cell} has no function")
        lines.append(f"  assign {port_name(name)} = {expression(function, cell)};")
    lines.append("endmodule\n")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--empty", nargs="*", default=[], help="physical-only cells, written without ports")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    written = set()
    with open(args.out, "w") as out:
        for path in args.liberty:
            text = read_text(path)
            for cell, body in groups(text, "cell"):
                if cell in written or "_ASAP7_75t_" not in cell:
                    continue
                out.write(model(cell, body))
                written.add(cell)
        for cell in args.empty:
            if cell not in written:
                out.write(f"module {cell};\nendmodule\n")
                written.add(cell)
    if not written:
        sys.exit("cell_models: no cell found in " + " ".join(args.liberty))
    print(f"cell_models: {len(written)} cells written to {args.out}")


if __name__ == "__main__":
    main()
