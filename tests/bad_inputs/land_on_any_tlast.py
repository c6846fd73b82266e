"""Copies the RTL with the input port reporting a landing at every tlast of a tile body, without
the count of 32 beats, so that a short tile packet is reported too."""
import re
import sys

from rtl_copy import edit

source, target = sys.argv[1:3]
path = edit(source, target, "tqr_stream_in.sv",
            r"\n\s*&& \(\(\{1'b0, beat\} \+ \{4'd0, buffer_count\}\) == 6'd31\);",
            ";",
            "landing beat counts")
print("%s: landing at any tlast of a body" % path)
