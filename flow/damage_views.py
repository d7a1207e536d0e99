#!/usr/bin/env python3

import argparse
import re
import sys
from pathlib import Path


def pin_block(lef, name):
    match = re.search(rf"  PIN {re.escape(name)}\n.*?  END {re.escape(name)}\n", lef, re.S)
    if not match:
        sys.exit(f"no pin {name} in the abstract")
    return match.group(0)


def shift_arc(liberty, port, kind, table, shift):
    """Add shift ps to every value of one table of one constraint arc of a port."""
    pin = liberty.find(f'pin("{port}")')
    start = liberty.find(f"timing_type : {kind};", pin)
    end = min(liberty.find("timing()", start), liberty.find("pin(", start))
    if pin < 0 or start < 0 or end < 0:
        sys.exit(f"no {kind} arc on {port} in the Liberty view")
    pattern = r"values\((.*?)\);" if table == "values" else table + r"\(\w+\) \{\s*values\((.*?)\);"
    body, count = re.subn(pattern, lambda m: m[0].replace(m[1], re.sub(
        r"-?\d+(?:\.\d+)?", lambda n: f"{float(n[0]) + shift:g}", m[1])), liberty[start:end], flags=re.S)
    if not count:
        sys.exit(f"no {table} table in the {kind} arc of {port}")
    return liberty[:start] + body + liberty[end:]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    lef = Path(arguments.lef).read_text()

    # MISSING PIN
    (out / "missing_pin.lef").write_text(lef.replace(pin_block(lef, "sb_done"), ""))

    # PIN ON THE NORTH EDGE
    height = float(re.search(r"SIZE \S+ BY (\S+) ;", lef)[1])
    block = pin_block(lef, "s_axis_tlast")
    moved = re.sub(r"RECT  (\S+) (\S+) (\S+) (\S+) ;",
                   lambda m: f"RECT  {m[1]} {height - float(m[4]) + float(m[2]):g} {m[3]} {height:g} ;", block)
    (out / "moved_pin.lef").write_text(lef.replace(block, moved))

    # TWO PINS SWAPPED
    first, second = pin_block(lef, "s_axis_tvalid"), pin_block(lef, "s_axis_tready")
    shapes = [re.search(r"    PORT\n.*?    END\n", block, re.S)[0] for block in (first, second)]
    swapped = lef.replace(first, first.replace(shapes[0], shapes[1])).replace(second, second.replace(shapes[1], shapes[0]))
    (out / "swapped_pins.lef").write_text(swapped)

    # SETUP ARC MOVED BY 10 PS
    liberty = Path(arguments.liberty).read_text()
    (out / "shifted_arc.lib").write_text(shift_arc(liberty, "s_axis_tvalid", "setup_rising", "values", 10))

    # THE LISTED HOLD ARC OF M_AXIS_TREADY, RISING EDGE, MOVED 60 PS FURTHER TO THE SAFE SIDE
    (out / "far_listed_arc.lib").write_text(shift_arc(liberty, "m_axis_tready", "hold_rising", "rise_constraint", 60))

    # MINIMUM PERIOD MOVED BY 10 PS
    start = liberty.find("timing_type : minimum_period;")
    end = liberty.find("timing()", start)
    if start < 0 or end < 0:
        sys.exit("no minimum period on the clock pin in the Liberty view")
    body = re.sub(r'values\("(-?\d+(?:\.\d+)?)"\);', lambda m: f'values("{float(m[1]) + 10:g}");', liberty[start:end])
    if body == liberty[start:end]:
        sys.exit("no value of the minimum period in the Liberty view")
    (out / "shifted_period.lib").write_text(liberty[:start] + body + liberty[end:])

    # PORT BUDGETS AGAINST A MEMORY'S CLOCK PIN
    sdc = Path(arguments.sdc).read_text()
    moved, count = re.subn(r"-reference_pin \[get_pins \{[^}]*\}\]",
                           "-reference_pin [get_pins {g_lane[2].u_lane.g_bank[0].u_panel.u_macro/clk}]", sdc)
    if not count:
        sys.exit("no port delay with a reference pin in the constraints")
    (out / "memory_reference.sdc").write_text(moved)


if __name__ == "__main__":
    main()
