#!/usr/bin/env python3
import argparse
import json
import re
import sys

# The ECO register keeps its spare's name in the layout. Its name in the netlist synthesized from
# the patched RTL is the RTL register's with the suffix that synthesis gives the register kind.
parser = argparse.ArgumentParser()
parser.add_argument("--plan", required=True)
parser.add_argument("--synth", required=True)
args = parser.parse_args()

plan = json.load(open(args.plan))
pattern = re.compile(r"^\s*\w+\s+\\(" + re.escape(plan["rtl_register"]) + r"\$\S+)\s", re.M)
names = pattern.findall(open(args.synth).read())
if len(names) != 1:
    sys.exit(f"eco register name: {len(names)} registers named {plan['rtl_register']} in {args.synth}")
print(f"{plan['register']}={names[0]}")
