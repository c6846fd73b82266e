"""Copies the RTL with the scoreboard's trace_ready input taken as high in its dispatch test, as
sign-off's mutant 27 at the top (seed 2) does, so that a kernel may start while the output
buffer is full, as long as no record is waiting."""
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
text, changed = re.subn(r"\(trace_ready && !trace_valid\)", "(!trace_valid)", text)
if changed != 1:
    sys.exit("%s: %d trace_clear terms changed, wanted 1" % (path, changed))
with open(path, "w") as stream:
    stream.write(text)
print("%s: trace_ready ignored in trace_clear" % path)
