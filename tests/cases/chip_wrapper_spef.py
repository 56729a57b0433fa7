#!/usr/bin/env python3
import re
import sys


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: chip_wrapper_spef.py WRAPPER.v PINS.txt")
    wrapper = open(sys.argv[1]).read()
    pins = [line.split()[0] for line in open(sys.argv[2]) if line.strip() and not line.startswith("#")]

    module = re.search(r"\bmodule\s+(\w+)", wrapper)
    instance = re.search(r"^\s*(\w+)\s+(\w+)\s*\((\s*\.\w+\s*\(\s*\w+\s*\)\s*,?)+\s*\)\s*;", wrapper, re.M)
    if not module or not instance:
        sys.exit("chip_wrapper_spef: no module or no block instance found")
    directions = {name: kind for kind, name in re.findall(r"^\s*(input|output)\s*(?:\[[^\]]*\])?\s*(\w+)\s*;", wrapper, re.M)}
    connections = re.findall(r"\.(\w+)\s*\(\s*(\w+)\s*\)", instance.group(0))
    if not connections:
        sys.exit("chip_wrapper_spef: the block instance has no connections")

    lines = ['*SPEF "ieee 1481-1999"', f'*DESIGN "{module.group(1)}"', '*DATE ""', '*VENDOR ""', '*PROGRAM ""',
             '*VERSION ""', '*DESIGN_FLOW "NAME_SCOPE LOCAL" "PIN_CAP NONE"', "*DIVIDER /", "*DELIMITER :",
             "*BUS_DELIMITER []", "*T_UNIT 1 NS", "*C_UNIT 1 PF", "*R_UNIT 1 OHM", "*L_UNIT 1 HENRY", ""]
    nets = 0
    for port, net in connections:
        if net not in directions:
            sys.exit(f"chip_wrapper_spef: {net} is no port of the wrapper")
        bits = [pin[len(port):] for pin in pins if pin == port or re.fullmatch(re.escape(port) + r"\[\d+\]", pin)]
        if not bits:
            sys.exit(f"chip_wrapper_spef: the pin order has no {port}")
        kind = "I" if directions[net] == "input" else "O"
        for bit in bits:
            lines += [f"*D_NET {net}{bit} 0", "*CONN", f"*P {net}{bit} {kind}",
                      f"*I {instance.group(2)}:{port}{bit} {kind}", "*RES",
                      f"1 {net}{bit} {instance.group(2)}:{port}{bit} 0.001", "*END", ""]
            nets += 1
    print("\n".join(lines))
    print(f"chip_wrapper_spef: {nets} nets", file=sys.stderr)


main()
