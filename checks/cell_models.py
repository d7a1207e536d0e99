#!/usr/bin/env python3
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(__file__))
from common import liberty_attribute, liberty_groups, read_text  # noqa: E402

KEYWORDS = {"do", "if", "in", "or", "and", "not", "buf", "out", "reg", "wire"}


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


def model(cell, body, plain_flops):
    pins = {}
    for name, pin_body in liberty_groups(body, "pin"):
        pins[name] = pin_body
    inputs = [name for name, pin_body in pins.items() if liberty_attribute(pin_body, "direction") == "input"]
    outputs = [name for name, pin_body in pins.items() if liberty_attribute(pin_body, "direction") == "output"]
    lines = [f"module {cell} ("]
    ports = [f"  input  wire {port_name(name)}" for name in inputs] + [f"  output wire {port_name(name)}" for name in outputs]
    lines.append(",\n".join(ports))
    lines.append(");")

    # SEQUENTIAL STATE
    gating = liberty_attribute(body, "clock_gating_integrated_cell")
    flops = list(liberty_groups(body, "ff"))
    latches = list(liberty_groups(body, "latch"))
    if gating:
        if gating != "latch_posedge_precontrol" or not {"CLK", "ENA", "SE"} <= set(inputs):
            sys.exit(f"cell_models: clock gate {cell} has an unknown style {gating}")
        lines += ["  reg IQ;", "  always @* if (!CLK) IQ = ENA | SE;"]
    for names, flop_body in flops:
        state, complement = [name.strip() for name in names.split(",")]
        # No design cell may have an asynchronous clear or preset, so such a flop stops the run
        if liberty_attribute(flop_body, "clear") or liberty_attribute(flop_body, "preset"):
            lines += [f"  reg {state};", f"  wire {complement} = ~{state};",
                      f"  initial $fatal(1, \"{cell} is not modelled\");"]
            continue
        clock = liberty_attribute(flop_body, "clocked_on")
        before, after = ("1'b1", "1'b0") if clock.startswith("!") else ("1'b0", "1'b1")
        clock = clock.lstrip("!")
        next_state = expression(liberty_attribute(flop_body, "next_state"), cell)
        if plain_flops:
            edge = "negedge" if before == "1'b1" else "posedge"
            lines += [f"  reg {state};", f"  wire {complement} = ~{state};",
                      f"  always @({edge} {clock}) {state} <= {next_state};"]
            continue
        # The model keeps the clock level it saw last. An edge from or to an unknown level (a
        # clock gate whose latch holds X) may or may not have happened, so the flop keeps its
        # value only where the data agrees with it.
        lines += [f"  reg {state};", f"  wire {complement} = ~{state};", f"  reg {state}_clock = {before};",
                  f"  always @({clock}) begin",
                  f"    if ({clock} !== {before} && {state}_clock !== {after})",
                  f"      if ({clock} === {after} && {state}_clock === {before})",
                  f"        {state} <= {next_state};",
                  f"      else if (({next_state}) !== {state})",
                  f"        {state} <= 1'bx;",
                  f"    {state}_clock = {clock};",
                  "  end"]
    for names, latch_body in latches:
        state, complement = [name.strip() for name in names.split(",")]
        enable = expression(liberty_attribute(latch_body, "enable"), cell)
        lines += [f"  reg {state};", f"  wire {complement} = ~{state};",
                  f"  always @* if ({enable}) {state} = {expression(liberty_attribute(latch_body, 'data_in'), cell)};"]

    # OUTPUTS
    for name in outputs:
        function = liberty_attribute(pins[name], "function") or liberty_attribute(pins[name], "state_function")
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
    parser.add_argument("--plain-flops", action="store_true",
                        help="flops that load on any rising edge, for long runs that start from a reset")
    args = parser.parse_args()

    written = set()
    with open(args.out, "w") as out:
        for path in args.liberty:
            text = read_text(path)
            for cell, body in liberty_groups(text, "cell"):
                if cell in written or "_ASAP7_75t_" not in cell:
                    continue
                out.write(model(cell, body, args.plain_flops))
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
