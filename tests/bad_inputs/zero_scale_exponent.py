"""Copies the RTL with the scale multiplier's zero test of operand b made on exponent field 1
instead of 0, as sign-off's mutant 30 at the top (seed 3) does, so that a zero sum is taken as
2^-127 and a sum just above 2^-126 as zero."""
import os
import shutil
import sys

source, target = sys.argv[1:3]
shutil.rmtree(target, ignore_errors=True)
shutil.copytree(source, target)
path = os.path.join(target, "tqr_fp_mul.sv")
with open(path) as stream:
    text = stream.read()
original = "assign b_zero = b_exp == 8'd0;"
if text.count(original) != 1:
    sys.exit("%s: %d zero tests of b found, wanted 1" % (path, text.count(original)))
with open(path, "w") as stream:
    stream.write(text.replace(original, "assign b_zero = b_exp == 8'd1;"))
print("%s: operand b taken as zero at exponent field 1" % path)
