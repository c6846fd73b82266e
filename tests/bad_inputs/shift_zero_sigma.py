"""Copies a case's kernel list with the first panel kernel's count of
zero-sigma columns moved by one, so that its specified latency moves by 47."""
import sys

source, target = sys.argv[1:3]
done = False
lines = []
with open(source) as stream:
    for line in stream:
        text = line.strip()
        if not done and not text.startswith("//") and text != "F" * len(text):
            word = int(text, 16)
            zero_sigma = (word >> 28) & 0x1F
            if word & 3 in (0, 1):
                moved = zero_sigma - 1 if zero_sigma > 0 else zero_sigma + 1
                word = word & ~(0x1F << 28) | moved << 28
                line = "%09X\n" % word
                done = True
                print("%s: first panel kernel's zero-sigma columns %d -> %d" % (target, zero_sigma, moved))
        lines.append(line)
if not done:
    sys.exit("%s: no panel kernel" % source)
with open(target, "w") as stream:
    stream.writelines(lines)
