# ==========================================================================
# check_signoff_files.py
# Every file that a sign-off configuration names is built before sign-off
# ==========================================================================
# Reads each configuration (and the files that it includes) and make's
# database of a target, by default signoff. A string that holds a '/' is
# taken as a path or a glob, and 'design' and 'include' as paths too:
#   - a path under the build folder must match a file target among the
#     target's prerequisites, followed to the end, so that make builds it
#     before the target's recipe runs sign-off;
#   - any other path must match a file that git tracks.
# A configuration that can't be read, a path that matches nothing and make's
# database that can't be read each fail the check.
import argparse
import fnmatch
import os
import re
import subprocess
import sys
import tomllib

parser = argparse.ArgumentParser()
parser.add_argument('--dir', default='.', help='project folder')
parser.add_argument('--target', default='signoff')
parser.add_argument('--build', default='build')
parser.add_argument('--name', default='signoff_files')
parser.add_argument('configs', nargs='+')
args = parser.parse_args()

failures = []


def paths_in(value, key=''):
    """Strings that name files, with the key path that holds them"""
    if isinstance(value, dict):
        for name, item in value.items():
            yield from paths_in(item, f'{key}.{name}' if key else name)
    elif isinstance(value, list):
        for index, item in enumerate(value):
            yield from paths_in(item, f'{key}[{index}]')
    elif isinstance(value, str):
        if '/' in value or key in ('design', 'include'):
            yield key, value


# ==========================================================================
# make's database: rules and the prerequisites of the target
# ==========================================================================
result = subprocess.run(['make', '--no-print-directory', '-C', args.dir, '-pq', args.target],
                        capture_output=True, text=True)
database = result.stdout
if '# Files' not in database:
    print(f'FAIL {args.name}: make printed no database for {args.target} in {args.dir}')
    print(result.stderr[-2000:])
    sys.exit(1)

rules = {}
in_files = False
not_target = False
for line in database.split('\n'):
    if line.startswith('# Files'):
        in_files = True
        continue
    if line.startswith('# files hash-table stats') or line.startswith('# VPATH Search Paths'):
        in_files = False
    if not in_files:
        continue
    if line.startswith('# Not a target:'):
        not_target = True
        continue
    match = re.match(r'^([^#\t\s][^=]*?)::?\s*(.*)$', line)
    if match and not re.match(r'^[^:]*:?[+?:!]?=', line):
        if not_target:
            not_target = False
            continue
        targets = match.group(1).split()
        prerequisites = [word for word in match.group(2).split() if word != '|']
        for target in targets:
            rules.setdefault(target, set()).update(prerequisites)
    elif line == '':
        not_target = False

if args.target not in rules:
    print(f'FAIL {args.name}: make knows no rule for {args.target} in {args.dir}')
    sys.exit(1)

built = set()
queue = [args.target]
while queue:
    target = queue.pop()
    for prerequisite in rules.get(target, ()):
        if prerequisite not in built:
            built.add(prerequisite)
            queue.append(prerequisite)
built_files = sorted(name for name in built if name.startswith(args.build + '/') and name in rules)

# ==========================================================================
# Files that git tracks
# ==========================================================================
tracked = subprocess.run(['git', '-C', args.dir, 'ls-files'], capture_output=True, text=True)
if tracked.returncode != 0:
    print(f'FAIL {args.name}: git ls-files failed in {args.dir}: {tracked.stderr.strip()}')
    sys.exit(1)
tracked_files = tracked.stdout.split('\n')

# ==========================================================================
# Configurations
# ==========================================================================
checked = 0
seen = set()
queue = list(args.configs)
while queue:
    config = queue.pop(0)
    if config in seen:
        continue
    seen.add(config)
    try:
        with open(os.path.join(args.dir, config), 'rb') as handle:
            data = tomllib.load(handle)
    except (OSError, tomllib.TOMLDecodeError) as error:
        failures.append(f'{config}: {error}')
        continue
    for key, path in paths_in(data):
        checked += 1
        if key == 'include':
            queue.append(path)
        if path.startswith(args.build + '/'):
            matches = [name for name in built_files if fnmatch.fnmatchcase(name, path)]
            if not matches:
                failures.append(f'{config} {key} = {path}: no prerequisite of make {args.target} builds it')
        else:
            if not any(fnmatch.fnmatchcase(name, path) for name in tracked_files):
                failures.append(f'{config} {key} = {path}: git tracks no such file')

for failure in failures:
    print(f'FAIL {args.name}: {failure}')
if failures:
    sys.exit(1)
print(f'pass {args.name}: {checked} file names in {len(seen)} configurations; each build file '
      f'is a prerequisite of make {args.target}, each other file tracked')
