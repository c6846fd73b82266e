"""Copies the RTL with the scoreboard's wait for room in the trace queue taken out,
so that kernels are dispatched while the queue is full."""
import os
import re
import shutil
import sys

source, target = sys.argv[1:3]
shutil.rmtree(target, ignore_errors=True)
shutil.copytree(source, target)
path = os.path.join(target, "tqr_scoreboard.sv")
with open(path) as stream:
    text = stream.read()
text, changed = re.subn(r"^(\s*assign trace_clear = ).*;$", r"\g<1>1'b1;", text, flags=re.M)
if changed != 1:
    sys.exit("%s: %d trace_clear assignments changed, wanted 1" % (path, changed))
with open(path, "w") as stream:
    stream.write(text)
print("%s: trace_clear tied high" % path)
