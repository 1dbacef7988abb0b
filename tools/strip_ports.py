#!/usr/bin/env python3
"""Copy a flat gate netlist with some output ports turned into inner wires."""

import re
import sys


def strip(text, ports):
    header_end = text.index(");")
    header, body = text[:header_end], text[header_end:]
    for port in ports:
        found = re.search(r"[(,]\s*" + re.escape(port) + r"\s*(?=[,)]|$)", header)
        if not found:
            sys.exit(f"strip_ports: no port {port} in the module header")
        header = header[:found.start()] + header[found.start()] + header[found.end():]
        header = re.sub(r",\s*$", "", header) if header.rstrip().endswith(",") else header
        declaration = re.compile(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?" + re.escape(port) + r"\s*;)", re.M)
        body, count = declaration.subn(r"\1wire\2", body, count=1)
        if count != 1:
            sys.exit(f"strip_ports: no output declaration of {port}")
    header = re.sub(r"\(\s*,", "(", header)
    header = re.sub(r",\s*,", ",", header)
    return header + body


def main():
    if len(sys.argv) < 4:
        sys.exit("usage: strip_ports.py NETLIST COPY PORT..")
    source, copy, ports = sys.argv[1], sys.argv[2], sys.argv[3:]
    with open(source) as stream:
        text = stream.read()
    with open(copy, "w") as stream:
        stream.write(strip(text, ports))


if __name__ == "__main__":
    main()
