#!/usr/bin/env python3
# ==============================================================================
# drop_ports.py : copy of a netlist with output ports made wires
# ==============================================================================

import re
import sys


def drop(text, ports):
    header = re.search(r"^module\s+\w+\s*\((.*?)\);", text, re.M | re.S)
    if not header:
        raise ValueError("no module header")
    names = [name.strip() for name in header.group(1).split(",")]
    missing = [port for port in ports if port not in names]
    if missing:
        raise ValueError(f"no port {' '.join(missing)} in the header")
    kept = ", ".join(name for name in names if name not in ports)
    text = text[:header.start(1)] + kept + text[header.end(1):]

    # The port's drivers stay and drive a wire that nothing reads
    for port in ports:
        declaration = re.compile(rf"^(\s*)output(\s+\[[^\]]+\])?\s+{re.escape(port)}\s*;", re.M)
        text, count = declaration.subn(lambda found: f"{found.group(1)}wire{found.group(2) or ''} {port};", text, count=1)
        if count != 1:
            raise ValueError(f"no output declaration of {port}")
    return text


def main(source, ports, target):
    try:
        with open(source) as netlist:
            text = drop(netlist.read(), ports)
    except (OSError, ValueError) as problem:
        print(f"drop_ports: {source}: {problem}")
        return 1
    with open(target, "w") as copy:
        copy.write(text)
    return 0


if __name__ == "__main__":
    if len(sys.argv) < 4:
        print("usage: drop_ports.py NETLIST PORT.. COPY")
        sys.exit(2)
    sys.exit(main(sys.argv[1], sys.argv[2:-1], sys.argv[-1]))
