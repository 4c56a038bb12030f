# Deliberate test bug: a decoding description with a wrong instruction code
#
#   python3 tests/faults/handoff_mbist_code.py GOOD.json BAD.json
# Gives MBIST_STATUS the code 0111, so scripts/handoff/mbist.py must find the
# description different from the RTL.

import json
import sys

good, bad = sys.argv[1:]
description = json.load(open(good))
for entry in description["tap"]["instructions"]:
    if entry["name"] == "MBIST_STATUS":
        entry["code"] = "0111"
        break
else:
    raise SystemExit("no MBIST_STATUS instruction in the description")
json.dump(description, open(bad, "w"), indent=2)
print("MBIST_STATUS given the code 0111")
