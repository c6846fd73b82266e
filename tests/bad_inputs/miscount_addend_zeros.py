"""Copies the RTL with the addend's trailing-zero count miscounted in one FMA, pipeline 0 of one
slice, as two of sign-off's mutants do:

  mask  slice 1: bits 11:8 of the addend's significand are not seen (mutant 24 at the top, seed 2)
  swap  slice 0: a count of 6 reads 7 and 7 reads 6 (mutant 11 in the partition, seed 2)
  high  slice 2: a count of 16 reads 17 (mutant 24 at the top, seed 3)
  low   slice 4: a count of 15 reads 14 (mutant 25 at the top, seed 3)

Every other FMA keeps the RTL as it is. The copy adds the module tqr_fp_fma_bad to
tqr_fp_fma.sv and instantiates it beside u_fma0 in each slice, selected by slice_id."""
import os
import re
import shutil
import sys

source, target, variant = sys.argv[1:4]
slice_number, word = {"mask": (1, "{reversed[31:24], (word[7:0] == 8'd0) ? 4'd0 : reversed[23:20], reversed[19:0], 96'h1}"),
                      "swap": (0, None), "high": (2, None), "low": (4, None)}[variant]
shutil.rmtree(target, ignore_errors=True)
shutil.copytree(source, target)

fma = os.path.join(target, "tqr_fp_fma.sv")
with open(fma) as stream:
    text = stream.read()
bad = text.replace("module tqr_fp_fma (", "module tqr_fp_fma_bad (", 1)
original = "    return 5'(lead_zeros({reversed, 96'h1}));"
if original not in bad:
    sys.exit("%s: trail_zeros not found" % fma)
if variant == "mask":
    bad = bad.replace(original, "    return 5'(lead_zeros(%s));" % word)
elif variant == "swap":
    bad = bad.replace(original, "    return 5'(lead_zeros({reversed, 96'h1})) ^ 5'((word[5:0] == 6'd0) && (word[7:6] != 2'd0));")
elif variant == "high":
    bad = bad.replace(original, "    return 5'(lead_zeros({reversed, 96'h1})) + 5'(word[16:0] == 17'h10000);")
else:
    bad = bad.replace(original, "    return 5'(lead_zeros({reversed, 96'h1})) - 5'(word[15:0] == 16'h8000);")
with open(fma, "w") as stream:
    stream.write(text + "\n" + bad)

path = os.path.join(target, "tqr_slice.sv")
with open(path) as stream:
    text = stream.read()
text, changed = re.subn(r"\.result    \(product\[0\]\)", ".result    (product_good)", text)
if changed != 1:
    sys.exit("%s: %d u_fma0 results changed, wanted 1" % (path, changed))
text = text.replace("  tqr_fp_fma u_fma0 (", """  logic [31:0] product_good, product_bad;

  tqr_fp_fma_bad u_fma0_bad (
    .clk       (clk),
    .rst_n     (reset_n),
    .in_valid  (fma_valid),
    .a         (a_operand[0]),
    .b         (b_operand[0]),
    .c         (c_operand[0]),
    .out_valid (),
    .result    (product_bad)
  );

  assign product[0] = (slice_id == 3'd%d) ? product_bad : product_good;

  tqr_fp_fma u_fma0 (""" % slice_number, 1)
with open(path, "w") as stream:
    stream.write(text)
print("%s: slice %d, FMA 0 counts the addend's trailing zeros with the %s fault" % (path, slice_number, variant))
