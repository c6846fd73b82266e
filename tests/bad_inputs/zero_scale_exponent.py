"""Copies the RTL with the scale multiplier's zero test of operand b made on exponent field 1
instead of 0, as sign-off's mutant 30 at the top (seed 3) does, so that a zero sum is taken as
2^-127 and a sum just above 2^-126 as zero."""
import re
import sys

from rtl_copy import edit

source, target = sys.argv[1:3]
path = edit(source, target, "tqr_fp_mul.sv",
            re.escape("assign b_zero = b_exp == 8'd0;"),
            "assign b_zero = b_exp == 8'd1;",
            "zero tests of b")
print("%s: operand b taken as zero at exponent field 1" % path)
