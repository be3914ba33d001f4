# Tell whether a sign-off run judged this layout

import hashlib
import json
import os
import sys

run, layout = sys.argv[1:3]
report = os.path.join(run, "report.json")
if not os.path.exists(report):
    print(f"handoff: no sign-off run in {run}")
    raise SystemExit(1)
with open(report) as stream:
    inputs = json.load(stream).get("inputs", {})
with open(layout, "rb") as stream:
    digest = hashlib.sha256(stream.read()).hexdigest()
if inputs.get(layout) != digest:
    print(f"handoff: the sign-off run in {run} judged another {layout}")
    raise SystemExit(1)
print(f"handoff: the sign-off run in {run} judged this {layout}")
