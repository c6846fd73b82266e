"""Copies the RTL with address bit 7 of the reflector bank's SRAM tied low, as sign-off's
mutant 22 at the top does, so that tiles 32 to 63 share the bank words of tiles 0 to 31."""
import os
import re
import shutil
import sys

source, target = sys.argv[1:3]
shutil.rmtree(target, ignore_errors=True)
shutil.copytree(source, target)
path = os.path.join(target, "tqr_tau_bank.sv")
with open(path) as stream:
    text = stream.read()
text, changed = re.subn(r"^(\s*\.addr_in\s*)\(addr\)", r"\g<1>({1'b0, addr[6:0]})", text, flags=re.M)
if changed != 1:
    sys.exit("%s: %d addr_in connections changed, wanted 1" % (path, changed))
with open(path, "w") as stream:
    stream.write(text)
print("%s: addr_in[7] tied low" % path)
