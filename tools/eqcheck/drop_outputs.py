#!/usr/bin/env python3
import re
import sys


def main():
    if len(sys.argv) < 5:
        sys.exit("usage: drop_outputs.py IN.v OUT.v TOP PORT...")
    source, target, top, ports = sys.argv[1], sys.argv[2], sys.argv[3], set(sys.argv[4:])
    text = open(source).read()

    header = re.search(r"\bmodule\s+%s\s*\((.*?)\);" % re.escape(top), text, re.S)
    if not header:
        sys.exit("drop_outputs.py: no module %s in %s" % (top, source))
    names = [name.strip() for name in header.group(1).split(",")]
    missing = ports - set(names)
    if missing:
        sys.exit("drop_outputs.py: %s has no port %s" % (top, ", ".join(sorted(missing))))
    kept = ", ".join(name for name in names if name not in ports)
    body_start = header.end()
    body_end = text.index("endmodule", body_start)
    body = text[body_start:body_end]
    for port in ports:
        pattern = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)%s\s*;" % re.escape(port), re.M)
        body, count = pattern.subn(r"\1wire\2%s;" % port, body, count=1)
        if count != 1:
            sys.exit("drop_outputs.py: %s is no output of %s" % (port, top))

    result = text[:header.start()] + "module %s(%s);" % (top, kept) + body + text[body_end:]
    with open(target, "w") as handle:
        handle.write(result)


if __name__ == "__main__":
    main()
