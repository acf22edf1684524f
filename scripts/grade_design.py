import json
import sys

CORE_PERIOD_NS = 0.7692

source = sys.argv[1]
design = json.load(open(source))

# the grade changes core_clk alone
core_clocks = [clock for clock in design["clocks"] if clock["port"] == "core_clk"]
if len(core_clocks) != 1:
    sys.exit(f"grade_design: {source} has no single core_clk entry")
core_clocks[0]["period_ns"] = CORE_PERIOD_NS
core_clocks[0]["target_ns"] = CORE_PERIOD_NS

design["flow"] = {"config": "flow/config_1300.mk", "sdc": ["sdc/flow_1300.sdc"]}
json.dump(design, sys.stdout, indent=2)
print()
