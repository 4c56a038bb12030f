# deliberate test bug: a test description whose MBIST record puts the fail bit first, for make mbist-faults-fault
#   python3 tests/faults/mbist_description_layout.py DESCRIPTION OUT.json
import json
import sys

source, target = sys.argv[1:]
description = json.load(open(source))
fields = description["registers"]["MBIST_STATUS"]["records"]["fields"]
for field in fields:
    field["bits"] = {"fail": [0, 0], "address": [8, 1]}[field["name"]]
json.dump(description, open(target, "w"), indent=2)
print(f"{target}: MBIST record fields moved to fail [0], address [8:1]")
