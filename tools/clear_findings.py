#!/usr/bin/env python3
# ============================================================================
# clear_findings.py  Verdict of the clear rule on one netlist
# ============================================================================
import json
import sys

try:
    with open(sys.argv[1]) as handle:
        clears = json.load(handle)["async_clears"]
except (OSError, ValueError, KeyError, IndexError) as error:
    print(f"FAIL  clear rule: no result ({error})")
    sys.exit(1)

for clear in clears:
    print(f"FAIL  clear rule: {clear['reset']} from {', '.join(clear['launch'])} clears "
          f"{clear['cleared']}, sampled in its own clock by {clear['sampler']} outside its reset")
if not clears:
    print("PASS  clear rule: no flop samples an asynchronous clear from another clock")
sys.exit(1 if clears else 0)
