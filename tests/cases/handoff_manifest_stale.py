# Hand-off check case: a MANIFEST whose hash of mstg.lef is not the file's
# view: MANIFEST
# runner: python
# expect: mstg\.lef is not the file that MANIFEST lists
import os
import re

text = open(os.environ["CASE_IN"]).read()
bad, count = re.subn(r"^(mstg\.lef\s+)([0-9a-f])", lambda match: match[1] + ("1" if match[2] == "0" else "0"), text, flags=re.M)
assert count == 1, "no mstg.lef in MANIFEST"
open(os.environ["CASE_OUT"], "w").write(bad)
print("case: the hash of mstg.lef changed in MANIFEST")
