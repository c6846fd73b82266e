"""Copies the RTL with the scoreboard's test of c(k,j) = i for TSMQR(i,k,j) loosened to
c(k,j) > k, so that a TSMQR is ready by the state of its tiles alone and may run ahead of the
TSMQR with the reflectors of the tile above."""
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
text, changed = re.subn(r"^(\s*assign check_b = read_present && )\(read_count == \{1'b0, scan_i\}\);$",
                        r"\g<1>(read_count > {1'b0, candidate_k});", text, flags=re.M)
if changed != 1:
    sys.exit("%s: %d check_b assignments changed, wanted 1" % (path, changed))
with open(path, "w") as stream:
    stream.write(text)
print("%s: check_b reads c(k,j) > k" % path)
