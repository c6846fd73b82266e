"""Copies the RTL with bit 2 of the scoreboard's read index held high where it is compared with
the top tile of a running two-tile kernel, as sign-off's mutant 6 at the top (seed 2) does, so
that the scan may see the top tile's count from before the kernel."""
import sys

from rtl_copy import edit

source, target = sys.argv[1:3]
path = edit(source, target, "tqr_scoreboard.sv",
            r"\(index == run_top\)",
            "({index[5:3], 1'b1, index[1:0]} == run_top)",
            "run_top comparisons")
print("%s: index bit 2 held high against run_top" % path)
