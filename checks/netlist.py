import re

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\]]*)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\S+)\s*=\s*(\S+?)\s*;", re.M)


def read(path):
    """Return the instances as {name: (cell, {pin: net})} and the assigns as {target: source}."""
    text = open(path).read()
    body = text[text.index(");") + 2:]
    instances = {}
    for match in INSTANCE.finditer(body):
        cell, name, connections = match.groups()
        if cell in ("input", "output", "wire", "assign", "module", "endmodule", "inout"):
            continue
        instances[name.lstrip("\\")] = (cell, dict(CONNECTION.findall(connections)))
    assigns = dict(ASSIGN.findall(body))
    if not instances:
        raise SystemExit(f"no instance read from {path}")
    return instances, assigns


def cell_counts(path):
    """Count the instances of each cell with a light scan that needs no connections."""
    counts = {}
    pattern = re.compile(r"^\s*([A-Za-z_]\w*)\s+(?:\\\S+|[A-Za-z_][\w$\[\]]*)\s*\(", re.M)
    text = open(path).read()
    for cell in pattern.findall(text[text.index(");") + 2:]):
        if cell not in ("input", "output", "wire", "assign", "module"):
            counts[cell] = counts.get(cell, 0) + 1
    return counts
