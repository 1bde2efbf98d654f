# ==========================================================================
# check_base.py
# Rebuilt base layout held to the released DEF
# ==========================================================================
import argparse
import hashlib
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument('--def', dest='def_file', required=True)
parser.add_argument('--digest', required=True)
parser.add_argument('--name', default='base')
args = parser.parse_args()

expected = None
with open(args.digest) as handle:
    for line in handle:
        line = line.strip()
        if line and not line.startswith('#'):
            expected = line.split()[0]
            break
if expected is None or not re.fullmatch(r'[0-9a-f]{64}', expected):
    print(f'FAIL {args.name}: no SHA-256 digest in {args.digest}')
    sys.exit(1)

try:
    with open(args.def_file, 'rb') as handle:
        text = handle.read()
except OSError as error:
    print(f'FAIL {args.name}: {error}')
    sys.exit(1)

digest = hashlib.sha256(text).hexdigest()
components = len(re.findall(rb'^\s*- \S+ \S+ .*\+ (?:PLACED|FIXED)', text, re.M))
if digest != expected:
    print(f'FAIL {args.name}: {args.def_file} has digest {digest[:16]}, the release DEF {expected[:16]}; '
          f'{components} placed instances; the layout differs from the release')
    sys.exit(1)
print(f'pass {args.name}: {args.def_file} equals the release DEF (SHA-256 {expected[:16]}), {components} placed instances')
