#!/usr/bin/env python3
"""Copies a flat Verilog netlist without some of its output ports, each kept as a wire.

usage: drop_ports.py NETLIST COPY PORT...
"""

import re
import sys


def main():
    if len(sys.argv) < 4:
        sys.exit(__doc__)
    source, copy, ports = sys.argv[1], sys.argv[2], sys.argv[3:]
    text = open(source).read()
    header_end = text.index(");")
    header, body = text[:header_end], text[header_end:]
    for port in ports:
        header, count = re.subn(r",\s*%s\b(?=\s*(,|$))" % re.escape(port), "", header)
        body, declared = re.subn(r"\boutput(\s*\[[^]]*\])?\s+%s\s*;" % re.escape(port), r"wire\1 %s;" % port, body, count=1)
        if count != 1 or declared != 1:
            sys.exit("drop_ports.py: no output port %s in %s" % (port, source))
    open(copy, "w").write(header + body)


if __name__ == "__main__":
    main()
