"""Copies the RTL with the scoreboard's dispatch no longer held for an arriving kernel's offer, as
in release 1.4, so that a dispatch in the offer's cycle passes over a panel kernel."""
import re
import sys

from rtl_copy import edit

source, target = sys.argv[1:3]
path = edit(source, target, "tqr_scoreboard.sv",
            r" && \(!offer_hold \|\| dispatch_waits\);",
            ";",
            "dispatch holds", flags=re.M)
print("%s: dispatch not held for an offer" % path)
