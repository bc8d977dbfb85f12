"""Netlist copy without an output port"""

import re
import sys


def remove_port(text, port):
    header = re.search(r"\bmodule\s+\w+\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit("remove_port: no module header found")
    names = [name.strip() for name in header.group(1).split(",")]
    if port not in names:
        sys.exit(f"remove_port: {port} is not a port of the top module")
    kept = ",\n    ".join(name for name in names if name != port)
    text = text[:header.start(1)] + kept + text[header.end(1):]

    # Keep the net, so that its drivers stay connected, but as a plain wire
    declaration = re.compile(rf"^(\s*)output(\s+\[[^\]]+\])?\s+{re.escape(port)}\s*;", re.M)
    text, count = declaration.subn(rf"\1wire\2 {port};", text, count=1)
    if count != 1:
        sys.exit(f"remove_port: no output declaration of {port}")
    return text


def main():
    port, source, target = sys.argv[1:]
    with open(source) as netlist:
        text = netlist.read()
    with open(target, "w") as copy:
        copy.write(remove_port(text, port))
    print(f"remove_port: {target} written without {port}")


if __name__ == "__main__":
    main()
