"""Copies the RTL with address bit 7 of the reflector bank's SRAM tied low, as sign-off's
mutant 22 at the top does, so that tiles 32 to 63 share the bank words of tiles 0 to 31."""
import re
import sys

from rtl_copy import edit

source, target = sys.argv[1:3]
path = edit(source, target, "tqr_tau_bank.sv",
            r"^(\s*\.addr_in\s*)\(addr\)",
            r"\g<1>({1'b0, addr[6:0]})",
            "addr_in connections", flags=re.M)
print("%s: addr_in[7] tied low" % path)
