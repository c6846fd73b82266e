"""Copies the RTL with the scoreboard's arrival check never offering its kernel, so that an
arriving tile's kernel waits for the scan, as before the check was added."""
import re
import sys

from rtl_copy import edit

source, target = sys.argv[1:3]
path = edit(source, target, "tqr_scoreboard.sv",
            r"^(\s*assign offer_valid = )offer_due && offer_ready;$",
            r"\g<1>1'b0;",
            "offer_valid assignments", flags=re.M)
print("%s: offer_valid tied low" % path)
