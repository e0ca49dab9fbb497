#!/usr/bin/env python3
"""Write the netlist for the feedback SRAM pin-access trial.

The trial holds the eight fakeram_256x128 of the feedback store and nothing
else. Every SRAM pin has its own two-pin net to a BUFx2 (driving an input
pin, or loaded by an output pin), so that the router meets each pin exactly
as the real top will, without the rest of the top's logic. The buffers are
placed by r7_trial.tcl next to the logic that will own the pin.
"""

import argparse

SRAMS = 8
WORD_BITS = 128
ADDRESS_BITS = 8
BUFFER = "BUFx2_ASAP7_75t_R"


def sram_pins():
    pins = [("rd_out", bit, "output") for bit in range(WORD_BITS)]
    pins += [("wd_in", bit, "input") for bit in range(WORD_BITS)]
    pins += [("addr_in", bit, "input") for bit in range(ADDRESS_BITS)]
    pins += [(name, None, "input") for name in ("we_in", "ce_in", "clk")]
    return pins


def main(path, open_pins):
    lines = ["module zfp_r7_trial ();", ""]
    for sram in range(SRAMS):
        connections = []
        for name, bit, direction in sram_pins():
            label = name if bit is None else f"{name}_{bit}"
            net = f"sram{sram}_{label}"
            lines.append(f"  wire {net};")
            if label not in open_pins:
                port = "Y" if direction == "input" else "A"
                lines.append(f"  {BUFFER} buf{sram}_{label} (.{port}({net}));")
            connections.append((name, bit, net))
        buses = {}
        for name, bit, net in connections:
            buses.setdefault(name, []).append((bit, net))
        ports = []
        for name, bits in buses.items():
            if bits[0][0] is None:
                ports.append(f".{name}({bits[0][1]})")
            else:
                nets = ", ".join(net for _, net in sorted(bits, reverse=True))
                ports.append(f".{name}({{{nets}}})")
        lines.append(f"  fakeram_256x128 feedback_sram{sram} (")
        lines.append("    " + ",\n    ".join(ports))
        lines.append("  );")
        lines.append("")
    lines.append("endmodule")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--open", nargs="*", default=[], metavar="PIN",
                        help="pins to leave unconnected, as rd_out_0 or clk")
    arguments = parser.parse_args()
    main(arguments.netlist, set(arguments.open))
