"""Compares a LEF with the released abstract, by SHA-256: its geometry (every line but the pins'
antenna properties) must be equal, and the whole file too unless signoff/pending lists abstract_antenna."""
import hashlib
import re
import sys

reference, lef, pending = sys.argv[1:]
try:
    with open(reference) as listing:
        sums = [line.split()[0] for line in listing if line.strip() and not line.startswith("#")]
    with open(lef, "rb") as abstract:
        text = abstract.read()
    with open(pending) as listing:
        keys = {line.split()[0] for line in listing if line.strip()}
except OSError as error:
    sys.exit(f"FAIL {error}")
if len(sums) != 2 or any(len(digest) != 64 for digest in sums):
    sys.exit(f"FAIL {reference} does not hold the two SHA-256 sums")
if not text:
    sys.exit(f"FAIL {lef} is empty")

whole, geometry = sums
antenna = re.compile(rb"^\s*ANTENNA")
lines = text.splitlines(keepends=True)
kept = b"".join(line for line in lines if not antenna.match(line))
antenna_lines = len(lines) - len(kept.splitlines())
if hashlib.sha256(kept).hexdigest() != geometry:
    sys.exit(f"FAIL {lef}: outline, pins, layers or obstructions differ from the released abstract")
print(f"ok   {lef}: outline, pins, pin order, layers and obstructions equal the released abstract's")

if hashlib.sha256(text).hexdigest() == whole:
    if "abstract_antenna" in keys:
        sys.exit(f"FAIL {lef} equals the released abstract, but abstract_antenna is still listed as pending")
    print(f"ok   {lef} equals the released abstract")
elif "abstract_antenna" in keys:
    print(f"open {lef}: the pins' antenna properties ({antenna_lines} lines) differ from the released abstract's"
          " (abstract_antenna)")
else:
    sys.exit(f"FAIL {lef}: the pins' antenna properties ({antenna_lines} lines) differ from the released abstract's")
