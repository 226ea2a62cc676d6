#!/usr/bin/env python3
"""Traces every scan chain of a stitched netlist and writes its length and polarity for the shift testbench."""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "scripts"))
import netlist  # noqa: E402

PASSING = {"BUF": 0, "HB": 0, "INV": 1, "CKINV": 1}  # cells that a chain may pass through, and their inversion
SPARE_FLOP = re.compile(r"spare_\d+_flop_\w+")  # spare flops, as the layout flow names them


class ChainError(Exception):
    pass


class Nets:
    """Connectivity along the scan path. Assigns merge nets, and only scan inputs and pass-through inputs are kept."""

    def __init__(self, module):
        self.parent = {}
        for left, right in module.assigns:
            if len(left) != len(right):
                raise ChainError(f"assign of {len(right)} bits to {len(left)}")
            for a, b in zip(left, right):
                self.parent[self.find(a)] = self.find(b)
        self.scan_loads = {}
        self.passing_loads = {}
        self.flops = {}
        self.spares = []
        for instance in module.instances:
            kind = next((prefix for prefix in PASSING if instance.master.startswith(prefix)), None)
            # Spare flops have their scan inputs tied and belong to no chain.
            if instance.master.startswith("SDF") and SPARE_FLOP.fullmatch(plain(instance.name)):
                self.spares.append(instance.name)
            elif instance.master.startswith("SDF"):
                self.flops[instance.name] = instance
                self.scan_loads.setdefault(self.pin_net(instance, "SI"), []).append(instance)
            elif kind:
                self.passing_loads.setdefault(self.pin_net(instance, "A"), []).append((instance, PASSING[kind]))

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        self.parent[net] = root
        return root

    def pin_net(self, instance, pin):
        bits = instance.pins.get(pin)
        if not bits or len(bits) != 1:
            raise ChainError(f"{plain(instance.name)} has no single net on {pin}")
        return self.find(bits[0])

    def reach(self, net):
        """Scan inputs and nets reached from a net through buffers and inverters, with their inversion."""
        found = []
        queue = [(net, 0, 0)]
        seen = set()
        while queue:
            net, inversion, passed = queue.pop()
            if net in seen:
                continue
            seen.add(net)
            found.append(("net", net, inversion, passed))
            for flop in self.scan_loads.get(net, []):
                found.append(("flop", flop, inversion, passed))
            for instance, inverts in self.passing_loads.get(net, []):
                queue.append((self.pin_net(instance, "Y"), inversion ^ inverts, passed + 1))
        return found


def bit_index(bit):
    return int(bit.rpartition("[")[2].rstrip("]") or 0)


def plain(name):
    return name[1:] if name.startswith("\\") else name


def trace(nets, index, start, ends):
    """Follows chain index from its scan_in net to its scan_out net."""
    flops = []
    inversion = 0
    passed = 0
    net = start
    while True:
        found = nets.reach(net)
        outs = [(ends[net_name], inv, count) for kind, net_name, inv, count in found
                if kind == "net" and net_name in ends]
        loads = [(flop, inv, count) for kind, flop, inv, count in found if kind == "flop"]
        if len(outs) + len(loads) != 1:
            where = plain(flops[-1].name) if flops else f"scan_in[{index}]"
            raise ChainError(f"chain {index}: {where} reaches {len(loads)} scan inputs and "
                             f"{len(outs)} scan outputs")
        if outs:
            target, inv, count = outs[0]
            if target != index:
                raise ChainError(f"chain {index} ends at scan_out[{target}]")
            return flops, inversion ^ inv, passed + count
        flop, inv, count = loads[0]
        if flop in flops:
            raise ChainError(f"chain {index}: loop at {plain(flop.name)}")
        flops.append(flop)
        # Every scan flop has QN alone, so each stage inverts the shifted bit.
        inversion ^= inv ^ 1
        passed += count
        net = nets.pin_net(flop, "QN")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", type=Path, help="stitched Verilog netlist")
    parser.add_argument("--top", default=None)
    parser.add_argument("--plusargs", type=Path, required=True, help="lengths and polarities for the testbench")
    parser.add_argument("--report", type=Path, required=True)
    args = parser.parse_args()

    try:
        module = netlist.read_verilog(args.netlist, args.top)
        inputs = netlist.port_bits(module, "scan_in")
        outputs = netlist.port_bits(module, "scan_out")
        if "scan_in" not in module.directions or len(inputs) != len(outputs):
            raise ChainError("scan_in and scan_out are missing or differ in width")
        nets = Nets(module)
    except (OSError, netlist.NetlistError, ChainError) as error:
        print(f"scan chains: {error}", file=sys.stderr)
        return 2

    # TRACE
    chains = []
    errors = []
    ends = {nets.find(bit): bit_index(bit) for bit in outputs}
    for bit in sorted(inputs, key=bit_index):
        index = bit_index(bit)
        try:
            chains.append((index, *trace(nets, index, nets.find(bit), ends)))
        except ChainError as error:
            errors.append(str(error))
    on_chains = {flop.name for _, flops, _, _ in chains for flop in flops}
    if len(on_chains) != sum(len(flops) for _, flops, _, _ in chains):
        errors.append("a scan flop is in two chains")
    unstitched = sorted(plain(name) for name in nets.flops if name not in on_chains)
    if unstitched and not errors:
        errors.append(f"{len(unstitched)} scan flops in no chain, such as {', '.join(unstitched[:3])}")

    # REPORT
    lines = [f"scan chains of {args.netlist}", "",
             f"{'chain':<7}{'flops':>7}{'buf/inv':>9}  {'polarity':<10}first .. last"]
    for index, flops, inversion, passed in chains:
        first = plain(flops[0].name) if flops else "-"
        last = plain(flops[-1].name) if flops else "-"
        lines.append(f"{index:<7}{len(flops):>7}{passed:>9}  {'inverting' if inversion else 'true':<10}{first} .. {last}")
    lines.append("")
    lines.append(f"{len(on_chains)} of {len(nets.flops)} scan flops on {len(chains)} of {len(inputs)} chains, "
                 f"{len(nets.spares)} spare flops apart")
    lines += [f"error {error}" for error in errors]
    text = "\n".join(lines) + "\n"
    args.report.parent.mkdir(parents=True, exist_ok=True)
    args.report.write_text(text)
    print(text, end="")
    if errors:
        return 1

    # TESTBENCH ARGUMENTS
    plusargs = [f"+scan_chains={len(chains)}"]
    for index, flops, inversion, _ in chains:
        plusargs += [f"+scan_length{index}={len(flops)}", f"+scan_invert{index}={inversion}"]
    args.plusargs.write_text("\n".join(plusargs) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
