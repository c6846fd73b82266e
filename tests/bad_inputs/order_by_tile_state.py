"""Copies the RTL with the scoreboard's test of c(k,j) = i for TSMQR(i,k,j) loosened to
c(k,j) > k, so that a TSMQR is ready by the state of its tiles alone and may run ahead of the
TSMQR with the reflectors of the tile above."""
import re
import sys

from rtl_copy import edit

source, target = sys.argv[1:3]
path = edit(source, target, "tqr_scoreboard.sv",
            r"^(\s*assign check_b = read_present && )\(read_count == \{1'b0, scan_i\}\);$",
            r"\g<1>(read_count > {1'b0, candidate_k});",
            "check_b assignments", flags=re.M)
print("%s: check_b reads c(k,j) > k" % path)
