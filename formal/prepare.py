"""Clock-enable registers in place of gated clocks, for a model with one clock"""

import json
import sys

GATE = "ICGx1_ASAP7_75t_R"


def main():
    source, target = sys.argv[1:3]
    design = json.loads(open(source).read())
    tops = [name for name, module in design["modules"].items() if module.get("attributes", {}).get("top")]
    module = design["modules"][tops[0]]
    cells = module["cells"]

    # Map each gated clock to its gate's clock and enable
    gated = {}
    for name, cell in list(cells.items()):
        if cell["type"] != GATE:
            continue
        pins = cell["connections"]
        if pins["SE"] != ["0"]:
            sys.exit(f"prepare: {name} has a test enable that is not tied low")
        gated[pins["GCLK"][0]] = (pins["CLK"][0], pins["ENA"][0])
        del cells[name]

    # Turn each register behind a gate into an enable register on the gate's clock
    turned = 0
    for name, cell in cells.items():
        clock = cell["connections"].get("CLK")
        if not clock or clock[0] not in gated:
            continue
        if cell["type"] != "$dff":
            sys.exit(f"prepare: {name} is a {cell['type']} behind a clock gate")
        root, enable = gated[clock[0]]
        cell["type"] = "$dffe"
        cell["parameters"]["EN_POLARITY"] = 1
        cell["port_directions"]["EN"] = "input"
        cell["connections"]["CLK"] = [root]
        cell["connections"]["EN"] = [enable]
        turned += 1

    # Check that no gated clock drives anything else
    for name, cell in cells.items():
        for pin, bits in cell["connections"].items():
            if cell.get("port_directions", {}).get(pin) == "input" and pin != "CLK" and set(bits) & gated.keys():
                sys.exit(f"prepare: a gated clock reaches pin {pin} of {name}")

    open(target, "w").write(json.dumps(design))
    print(f"prepare: {len(gated)} clock gates removed, {turned} registers behind them given enables")


main()
