#!/usr/bin/env python3
import argparse
import sys

# Control outputs of the block, each with the reset of its own domain
CONTROLS = {
    "snd_req_ready": "rst_n",
    "snd_rsp_valid": "rst_n",
    "ack_ready": "rst_n",
    "rtx_valid": "rst_n",
    "apb_pready": "presetn",
    "apb_pslverr": "presetn",
}


def read_header(handle, scope):
    """Return {code: name} for the one-bit signals of the scope."""
    path = []
    codes = {}
    for line in handle:
        words = line.split()
        if not words:
            continue
        if words[0] == "$scope":
            path.append(words[2])
        elif words[0] == "$upscope":
            path.pop()
        elif words[0] == "$var" and ".".join(path) == scope:
            name = words[4]
            if name in CONTROLS or name in CONTROLS.values():
                codes.setdefault(words[3], []).append(name)
        elif words[0] == "$enddefinitions":
            return codes
    raise SystemExit("xcheck_vcd.py: no $enddefinitions")


def main():
    parser = argparse.ArgumentParser(description="Fail when a control output is unknown after its reset ends.")
    parser.add_argument("vcd")
    parser.add_argument("scope", help="the design's instance, as udr_tb.dut")
    args = parser.parse_args()

    with open(args.vcd) as handle:
        codes = read_header(handle, args.scope)
        names = {name for group in codes.values() for name in group}
        missing = (set(CONTROLS) | set(CONTROLS.values())) - names
        if missing:
            raise SystemExit("xcheck_vcd.py: %s lacks %s" % (args.scope, ", ".join(sorted(missing))))

        value = {}
        released = {}
        unknown = {}
        time = 0
        for line in handle:
            line = line.strip()
            if not line or line[0] == "$":
                continue
            if line[0] == "#":
                time = int(line[1:])
                for name, since in unknown.items():
                    reset = CONTROLS[name]
                    if reset in released and since is not None:
                        raise SystemExit("xcheck_vcd.py: %s is %s at %d, after %s ended at %d"
                                         % (name, value[name], time, reset, released[reset]))
                continue
            if line[0] in "01xXzZ":
                state, code = line[0].lower(), line[1:]
            elif line[0] in "bB":
                bits, code = line[1:].split()
                state = bits[-1].lower()
            else:
                continue
            for name in codes.get(code, []):
                # A reset ends where it rises from 0, not where it starts high.
                if name in CONTROLS.values() and state == "1" and value.get(name) == "0":
                    released.setdefault(name, time)
                value[name] = state
                if name in CONTROLS:
                    unknown[name] = time if state in "xz" else None

    for name, since in unknown.items():
        if since is not None and CONTROLS[name] in released:
            raise SystemExit("xcheck_vcd.py: %s is %s at the end" % (name, value[name]))
    for reset in CONTROLS.values():
        if reset not in released:
            raise SystemExit("xcheck_vcd.py: %s never ended" % reset)
    print("xcheck: %d control outputs known after reset, until %d" % (len(CONTROLS), time))
    return 0


if __name__ == "__main__":
    sys.exit(main())
