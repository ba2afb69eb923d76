#!/usr/bin/env python3
# Register polarity for QN-only flops
# Usage: flip_registers.py IN.json OUT.json

import json
import sys

REGISTER_TYPES = ("$_DFF_", "$_DFFE_", "$_SDFF_", "$_SDFFE_", "$_SDFFCE_")


def inverter(source, target):
    return {
        "hide_name": 1,
        "type": "$_NOT_",
        "parameters": {},
        "attributes": {},
        "port_directions": {"A": "input", "Y": "output"},
        "connections": {"A": [source], "Y": [target]},
    }


# Wrap every second register of each register-to-register chain in a pair of inverters. The kit's flops
# have only a QN output, so after mapping the inverters of a wrapped register cancel those of its
# neighbours and the chain needs none. Only plain registers (no reset, no enable) are wrapped.
def main():
    input_path, output_path = sys.argv[1], sys.argv[2]
    design = json.load(open(input_path))
    modules = {name: module for name, module in design["modules"].items()
               if not module.get("attributes", {}).get("blackbox")}

    # Number new nets above every bit in use
    next_bit = 2
    for module in modules.values():
        for net in module.get("netnames", {}).values():
            next_bit = max([next_bit] + [bit + 1 for bit in net["bits"] if isinstance(bit, int)])

    total = 0
    for module in modules.values():
        cells = module.get("cells", {})

        # Find the register that drives each net
        driver = {}
        for name, cell in cells.items():
            if cell["type"].startswith(REGISTER_TYPES) and "Q" in cell["connections"]:
                driver[cell["connections"]["Q"][0]] = name

        # Wrap a plain register when its D comes straight from a register that is not wrapped. Walk back
        # along each chain to its head, then decide from the head forward.
        wrapped = {}
        for start in driver.values():
            path = []
            current = start
            while current is not None and current not in wrapped and current not in path:
                path.append(current)
                cell = cells[current]
                current = driver.get(cell["connections"]["D"][0]) if cell["type"] == "$_DFF_P_" else None
            for name in reversed(path):
                cell = cells[name]
                source = driver.get(cell["connections"]["D"][0]) if cell["type"] == "$_DFF_P_" else None
                wrapped[name] = source in wrapped and not wrapped[source]

        # Insert the inverters
        for name, flip in wrapped.items():
            if not flip:
                continue
            cell = cells[name]
            data, output = cell["connections"]["D"][0], cell["connections"]["Q"][0]
            inner_data, inner_output = next_bit, next_bit + 1
            next_bit += 2
            cell["connections"]["D"] = [inner_data]
            cell["connections"]["Q"] = [inner_output]
            cells[name + "$flip_d"] = inverter(data, inner_data)
            cells[name + "$flip_q"] = inverter(inner_output, output)
            total += 1

    design["modules"] = modules
    json.dump(design, open(output_path, "w"))
    print("flip_registers: %d registers stored inverted" % total)


main()
