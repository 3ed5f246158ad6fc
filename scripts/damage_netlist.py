#!/usr/bin/env python3
"""Damaged netlist copies for the checks' own failure tests"""

import argparse
import re
import sys

from scan_chains import INSTANCE, PIN, next_flop, read_netlist


def chain_flops(sinks, outputs, chain, count):
    """The first count flops of a chain, each with its instance text's scan input net."""
    flops = []
    net = f"scan_in[{chain}]"
    for _ in range(count):
        found = next_flop(net, sinks, outputs)
        if len(found) != 1:
            sys.exit(f"damage: chain {chain} can't be followed")
        flops.append((found[0][0], net))
        net = outputs[found[0][0]]
    return flops


def set_pin(text, instance, pin, net):
    """Connect one pin of one instance to another net."""
    for match in INSTANCE.finditer(text):
        if match.group(2) == instance:
            body = match.group(3)
            pins = dict(PIN.findall(body))
            old = pins[pin]
            new_body = re.sub(rf"\.{pin}\s*\(\s*{re.escape(old)}\s*\)", f".{pin}({net})", body, count=1)
            return text[: match.start(3)] + new_body + text[match.end(3) :], old
    sys.exit(f"damage: no instance {instance}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("damage", choices=["skip_link", "invert_link", "open_reset", "delay_port", "delay_flop"])
    parser.add_argument("-o", "--output", required=True)
    parser.add_argument("--chain", type=int, default=3)
    parser.add_argument("--position", type=int, default=700)
    parser.add_argument("--instance", default="", help="open_reset, delay_flop: the flop to damage")
    parser.add_argument("--port", default="", help="delay_port: output port that gets a flop in front of it")
    args = parser.parse_args()

    text = open(args.netlist).read()
    if args.damage in ("skip_link", "invert_link"):
        sinks, outputs, _ = read_netlist(args.netlist)
        flops = chain_flops(sinks, outputs, args.chain, args.position + 1)
        target, _ = flops[args.position]
        if args.damage == "skip_link":
            # feed the flop from the scan input of the one before it, which drops that one from the chain
            text, _ = set_pin(text, target, "SI", flops[args.position - 1][1])
            print(f"damage: chain {args.chain} skips the flop before {target}")
        else:
            text, old = set_pin(text, target, "SI", "damage_inverted")
            extra = f" wire damage_inverted;\n INVx1_ASAP7_75t_L damage_inverter (.A({old}), .Y(damage_inverted));\nendmodule"
            text = text[: text.rindex("endmodule")] + extra + text[text.rindex("endmodule") + len("endmodule") :]
            print(f"damage: chain {args.chain} has an inverter in front of {target}")
    elif args.damage == "delay_port":
        # put a flop and an inverter between the port and its driver, which delays it by one clk cycle
        driver = next((m.group(2) for m in INSTANCE.finditer(text) if dict(PIN.findall(m.group(3))).get("Y") == args.port), None)
        if driver is None:
            sys.exit(f"damage: no cell drives {args.port}")
        text, _ = set_pin(text, driver, "Y", "damage_early")
        extra = (" wire damage_early, damage_late_n;\n"
                 " SDFHx1_ASAP7_75t_L damage_flop (.CLK(clk), .D(damage_early), .SE(scan_en), .SI(damage_early), .QN(damage_late_n));\n"
                 f" INVx1_ASAP7_75t_L damage_port_inverter (.A(damage_late_n), .Y({args.port}));\nendmodule")
        text = text[: text.rindex("endmodule")] + extra + text[text.rindex("endmodule") + len("endmodule") :]
        print(f"damage: {args.port} delayed by a flop behind {driver}")
    elif args.damage == "delay_flop":
        # put a second flop and an inverter behind the flop's output, on the flop's own clock
        body = next((m.group(3) for m in INSTANCE.finditer(text) if m.group(2) == args.instance), None)
        if body is None:
            sys.exit(f"damage: no instance {args.instance}")
        clock = dict(PIN.findall(body))["CLK"]
        text, old = set_pin(text, args.instance, "QN", "damage_flop_early")
        extra = (" wire damage_flop_early, damage_flop_late_n;\n"
                 f" SDFHx1_ASAP7_75t_L damage_delay_flop (.CLK({clock}), .D(damage_flop_early), .SE(scan_en), .SI(damage_flop_early), .QN(damage_flop_late_n));\n"
                 f" INVx1_ASAP7_75t_L damage_delay_inverter (.A(damage_flop_late_n), .Y({old}));\nendmodule")
        text = text[: text.rindex("endmodule")] + extra + text[text.rindex("endmodule") + len("endmodule") :]
        print(f"damage: {args.instance} reaches its loads one cycle late")
    else:
        # Leave a control flop's D input open, so that it captures X on every edge.
        text, old = set_pin(text, args.instance, "D", "")
        print(f"damage: {args.instance} has its D input ({old}) left open")
    open(args.output, "w").write(text)
    print(f"damage: wrote {args.output}")


if __name__ == "__main__":
    main()
