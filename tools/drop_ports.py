#!/usr/bin/env python3
# ==============================================================================
# drop_ports.py  Copy a netlist with output ports turned into wires
# ==============================================================================
# python3 tools/drop_ports.py IN.v OUT.v TOP PORT..

import re
import sys


def main():
    source, target, top = sys.argv[1:4]
    ports = set(sys.argv[4:])
    text = open(source).read()

    # Module header of the top
    header = re.search(r"\bmodule\s+\\?" + re.escape(top) + r"\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit(f"drop_ports: no module {top} in {source}")
    names = [name.strip() for name in header.group(1).split(",")]
    missing = ports - set(names)
    if missing:
        sys.exit(f"drop_ports: {' '.join(sorted(missing))} not ports of {top}")
    kept = ", ".join(name for name in names if name not in ports)
    body_start = header.end()
    end = text.find("endmodule", body_start)
    body = text[body_start:end]

    # Declarations become wires
    for port in ports:
        body, count = re.subn(r"(^\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;",
                              r"\1wire\2" + port + ";", body, count=1, flags=re.M)
        if count != 1:
            sys.exit(f"drop_ports: no output declaration of {port}")

    result = text[:header.start()] + f"module {top}({kept});" + body + text[end:]
    open(target, "w").write(result)


if __name__ == "__main__":
    main()
