import os
import re
import shutil
import sys


def edit(source, target, name, pattern, replacement, what, flags=0):
    """Copies the RTL folder source to target and makes exactly one substitution in file name."""
    shutil.rmtree(target, ignore_errors=True)
    shutil.copytree(source, target)
    path = os.path.join(target, name)
    with open(path) as stream:
        text = stream.read()
    text, changed = re.subn(pattern, replacement, text, flags=flags)
    if changed != 1:
        sys.exit("%s: %d %s changed, wanted 1" % (path, changed, what))
    with open(path, "w") as stream:
        stream.write(text)
    return path
