"""Copies a case's kernel list with the first panel kernel's count of
zero-sigma columns moved by one, so that its specified latency moves by 47."""
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))
import gen_cases  # noqa: E402
import tqr_model as tm  # noqa: E402

source, target = sys.argv[1:3]
done = False
lines = []
with open(source) as stream:
    for line in stream:
        text = line.strip()
        if not done and not text.startswith("//") and text != gen_cases.KERNEL_SENTINEL:
            kernel, matrix, zero_sigma = tm.parse_kernel_word(int(text, 16))
            if kernel.kind in (tm.GEQRT, tm.TSQRT):
                moved = zero_sigma - 1 if zero_sigma > 0 else zero_sigma + 1
                line = gen_cases.KERNEL_LINE % tm.kernel_word(kernel, matrix, moved) + "\n"
                done = True
                print("%s: first panel kernel's zero-sigma columns %d -> %d" % (target, zero_sigma, moved))
        lines.append(line)
if not done:
    sys.exit("%s: no panel kernel" % source)
with open(target, "w") as stream:
    stream.writelines(lines)
