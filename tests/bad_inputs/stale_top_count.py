"""Copies the RTL with bit 2 of the scoreboard's read index held high where it is compared with
the top tile of a running two-tile kernel, as sign-off's mutant 6 at the top (seed 2) does, so
that the scan may see the top tile's count from before the kernel."""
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
text, changed = re.subn(r"\(read_index == run_top\)", "({read_index[5:3], 1'b1, read_index[1:0]} == run_top)", text)
if changed != 1:
    sys.exit("%s: %d run_top comparisons changed, wanted 1" % (path, changed))
with open(path, "w") as stream:
    stream.write(text)
print("%s: read_index[2] held high against run_top" % path)
