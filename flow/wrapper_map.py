#!/usr/bin/env python3
"""List the instances of the wrapper modules in an elaborated netlist that keeps its hierarchy."""
import re
import sys

WRAPPERS = {"sync_cell", "reset_sync", "clock_gate", "sram_256x128", "sram_256x64"}
MODULE = re.compile(r"^module\s+(\S+?)\s*\(")
INSTANCE = re.compile(r"^\s+(\S+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(\s*$")


def read_modules(path):
    modules = {}
    current = None
    with open(path) as text:
        for line in text:
            found = MODULE.match(line)
            if found:
                current = found.group(1)
                modules[current] = []
                continue
            if line.startswith("endmodule"):
                current = None
                continue
            found = INSTANCE.match(line)
            if current and found and found.group(1) not in ("module", "input", "output", "wire", "reg"):
                modules[current].append((found.group(1), found.group(2).lstrip("\\")))
    return modules


def walk(modules, module, prefix, rows):
    for kind, name in modules.get(module, []):
        path = f"{prefix}{name}"
        base = kind.split("__")[0]
        if base in WRAPPERS:
            rows.append((path, base))
        if kind in modules:
            walk(modules, kind, f"{path}.", rows)


def main():
    elaborated, top, out = sys.argv[1:4]
    modules = read_modules(elaborated)
    if top not in modules:
        sys.exit(f"wrapper_map: top {top} not in {elaborated}")
    rows = []
    walk(modules, top, "", rows)
    with open(out, "w") as table:
        for path, kind in rows:
            table.write(f"{path}\t{kind}\n")
    print(f"wrapper_map: {len(rows)} wrapper instances")


if __name__ == "__main__":
    main()
