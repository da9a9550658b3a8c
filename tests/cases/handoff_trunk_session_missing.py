# Hand-off check case: the trunk report without its FF shift-mode session
# view: trunk_report.txt
# runner: python
# expect: no ff shift session
import os

text = open(os.environ["CASE_IN"]).read()
start = text.index("trunk report: final.odb, corner ff, mode shift")
end = text.index("trunk report ff shift: ", start)
end = text.index("\n", end) + 1
open(os.environ["CASE_OUT"], "w").write(text[:start] + text[end:])
print("case: ff shift session removed")
