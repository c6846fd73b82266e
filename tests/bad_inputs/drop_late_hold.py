"""Copies the RTL with the scoreboard's dispatch held only in an arriving kernel's offer cycle, not
while the offer waits for the tile's last word, so that an update kernel passes the panel kernel."""
import re
import sys

from rtl_copy import edit

source, target = sys.argv[1:3]
path = edit(source, target, "tqr_scoreboard.sv",
            r"assign offer_hold = \(offer_due \|\| offer_late\) && offer_ready;",
            "assign offer_hold = offer_due && offer_ready;",
            "offer holds")
print("%s: no hold while the offer is late" % path)
