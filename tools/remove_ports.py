#!/usr/bin/env python3
import re
import sys


def main():
    names = sys.argv[1:]
    text = sys.stdin.read()

    header = re.search(r"\bmodule\s+\\?[\w$]+\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit("remove_ports: no module header found")
    ports = [port.strip() for port in header[1].split(",")]
    missing = [name for name in names if name not in ports]
    if missing:
        sys.exit(f"remove_ports: the module has no port {', '.join(missing)}")
    kept = ", ".join(port for port in ports if port not in names)
    text = text[:header.start(1)] + kept + text[header.end(1):]

    for name in names:
        declaration = re.compile(rf"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?){re.escape(name)}\s*;", re.M)
        text, count = declaration.subn(rf"\1wire\2{name};", text, count=1)
        if count != 1:
            sys.exit(f"remove_ports: {name} is not declared as an output")

    sys.stdout.write(text)


if __name__ == "__main__":
    main()
