"""Copies the RTL with the engine's scoreboard starting its arrival check from tile_valid, as in
release 1.5, so that a tile whose last word waits for its bank is offered late."""
import re
import sys

from rtl_copy import edit

source, target = sys.argv[1:3]
path = edit(source, target, "tqr_engine.sv",
            r"^(\s*\.LANDING\s*\()1'b1\)",
            r"\g<1>1'b0)",
            "LANDING parameters", flags=re.M)
print("%s: arrival check started from tile_valid" % path)
