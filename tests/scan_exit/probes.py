#!/usr/bin/env python3
"""Probe module for hpt_scan_exit_tb on a netlist: the link reset synchronizer and the link flops.

  probes.py NETLIST OUT.sv
"""
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scan"))
from scan_chains import Netlist  # noqa: E402

BENCH = "hpt_scan_exit_tb.dut"
SYNC = "u_reset.u_ing_reset."

# link flops in the order of the bench's link_state, lowest bit first
LINK_FLOPS = ("u_ingress.ready_q", "u_ingress.capture_valid", "u_reset.link_closed",
              "u_reset.u_core_pin.meta", "u_reset.u_core_pin.q")


def bare(name):
    return name[1:] if name.startswith("\\") else name


def pin_path(name, pin):
    separator = " " if name.startswith("\\") else ""
    return f"{BENCH}.{name}{separator}.{pin}"


def flop(netlist, register):
    """The one flop with a QN pin that holds REGISTER."""
    found = [name for name in netlist.cells
             if bare(name).split("$")[0] == register and "QN" in netlist.pins[name]]
    if len(found) != 1:
        raise SystemExit(f"probes: {len(found)} flops hold {register}, expected 1")
    return found[0]


def main():
    if len(sys.argv) != 3:
        raise SystemExit(__doc__)
    netlist = Netlist(sys.argv[1])

    # The synchronizer's output is its AO21 of held and scan_mode & ing_rst_n.
    gates = [name for name in netlist.cells
             if bare(name).startswith(SYNC) and netlist.cells[name].startswith("AO21")]
    if len(gates) != 1:
        raise SystemExit(f"probes: {len(gates)} AO21 cells in {SYNC[:-1]}, expected 1")
    held = flop(netlist, SYNC + "held")
    meta = flop(netlist, SYNC + "meta")
    link = [flop(netlist, register) for register in LINK_FLOPS]

    # Every register is stored as the complement of the flop's QN.
    lines = [
        f"// link reset probes of {os.path.basename(sys.argv[1])}",
        "module hpt_scan_exit_probes;",
        f"  wire sync_n = {pin_path(gates[0], 'Y')};",
        f"  wire held = ~{pin_path(held, 'QN')};",
        f"  wire meta = ~{pin_path(meta, 'QN')};",
        "  wire [4:0] link_state = ~{",
        ",\n".join(f"    {pin_path(name, 'QN')}" for name in reversed(link)),
        "  };",
        "endmodule",
    ]
    with open(sys.argv[2], "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"synchronizer output {bare(gates[0])}.Y, flops {', '.join(bare(name) for name in [held, meta] + link)}")


if __name__ == "__main__":
    main()
