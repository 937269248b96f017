"""Ports of a gate-level netlist's module and the names of its chain cells."""

import re


def module_ports(path, module):
    """Direction and width of every port of the module, in the order of its declarations."""
    ports = {}
    inside = False
    declaration = re.compile(r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s+)?([^\s;]+)\s*;")
    with open(path) as handle:
        for line in handle:
            if not inside:
                inside = re.match(rf"^\s*module\s+{re.escape(module)}\b", line) is not None
                continue
            if line.lstrip().startswith("endmodule"):
                break
            match = declaration.match(line)
            if match:
                direction, msb, lsb, name = match.groups()
                width = abs(int(msb) - int(lsb)) + 1 if msb is not None else 1
                ports[name] = (direction, width)
    if not ports:
        raise ValueError(f"no module {module} with ports in {path}")
    return ports


def plain(name):
    """The chain file keeps the database's escapes, the netlist has the name bare."""
    return re.sub(r"\\(.)", r"\1", name)


def reference(scope, instance):
    """A hierarchical reference to an instance of a netlist, escaped where its name needs it."""
    name = plain(instance)
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
        return f"{scope}.{name}"
    return f"{scope}.\\{name} "
