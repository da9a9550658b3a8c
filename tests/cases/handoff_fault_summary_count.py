# Hand-off check case: the fault summary with one more fault detected by capture than the list has
# view: fault_summary.txt
# runner: python
# expect: the classes add up to
import os
import re

text = open(os.environ["CASE_IN"]).read()
bad, count = re.subn(r"^(\s+DC\s+)(\d+)", lambda match: f"{match[1]}{int(match[2]) + 1}", text, count=1, flags=re.M)
assert count == 1, "no row of class DC in the fault summary"
open(os.environ["CASE_OUT"], "w").write(bad)
