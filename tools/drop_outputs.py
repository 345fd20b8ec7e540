import re
import sys


def main():
    if len(sys.argv) < 5:
        sys.exit("usage: drop_outputs.py NETLIST COPY TOP PORT...")
    source, copy, top, ports = sys.argv[1], sys.argv[2], sys.argv[3], sys.argv[4:]
    text = open(source).read()

    # MODULE HEADER
    header = re.search(r"\bmodule\s+" + re.escape(top) + r"\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit(f"drop_outputs: no module {top} in {source}")
    names = [name.strip() for name in header.group(1).split(",")]
    missing = [port for port in ports if port not in names]
    if missing:
        sys.exit(f"drop_outputs: {top} has no port {' '.join(missing)}")
    kept = ",\n    ".join(name for name in names if name not in ports)
    body_start = header.end()
    body_end = text.find("endmodule", body_start)
    body = text[body_start:body_end]

    # DECLARATIONS
    # Each dropped output stays behind as a wire, so its driver is kept.
    for port in ports:
        declaration = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]+\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
        body, count = declaration.subn(lambda match: match.group(1) + "wire" + match.group(2) + port + ";", body, 1)
        if count != 1:
            sys.exit(f"drop_outputs: {port} is not declared as an output of {top}")

    with open(copy, "w") as out:
        out.write(text[:header.start(1)] + kept + text[header.end(1):body_start] + body + text[body_end:])


if __name__ == "__main__":
    main()
