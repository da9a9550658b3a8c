# Hand-off check case: the scan netlist with chain 3 cut in its middle (tests/scan/scan_chains.py cut)
# view: mstg.v
# runner: python
# expect: SCAN FAIL: chain 3
import os
import subprocess
import sys

subprocess.run([sys.executable, "tests/scan/scan_chains.py", "cut", os.environ["CASE_IN"], "3", os.environ["CASE_OUT"]], check=True)
