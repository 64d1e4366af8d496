import argparse
import hashlib
import os
import subprocess
import sys
import time

from views import CannotRun, require, run


def sha256(path):
    digest = hashlib.sha256()
    with open(require(path), 'rb') as handle:
        for block in iter(lambda: handle.read(1 << 22), b''):
            digest.update(block)
    return digest.hexdigest()


def listed_files(root, levels):
    found = []
    for folder, _, names in os.walk(root):
        for name in names:
            path = os.path.relpath(os.path.join(folder, name), root)
            if path.split(os.sep)[0] in levels and name != 'inputs.sha256':
                found.append(path)
    return sorted(found)


def write(arguments):
    commit = subprocess.run(['git', 'rev-parse', 'HEAD'], capture_output=True, text=True, check=True).stdout.strip()
    changes = subprocess.run(['git', 'status', '--porcelain'], capture_output=True, text=True, check=True).stdout
    lines = [f'# commit {commit} {"dirty" if changes.strip() else "clean"}']
    for entry in arguments.run:
        level, database, log = entry.split(':')
        dated = time.strftime('%Y-%m-%d %H:%M:%S', time.localtime(os.path.getmtime(require(log))))
        lines.append(f'# run {level} database {database} sha256 {sha256(database)}, stage log {log} dated {dated}')
    lines.append('file\tbytes\tsha256')
    files = listed_files(arguments.root, arguments.levels)
    if not files:
        raise CannotRun(f'no views under {arguments.root}')
    for path in files:
        full = os.path.join(arguments.root, path)
        lines.append(f'{path}\t{os.path.getsize(full)}\t{sha256(full)}')
    with open(arguments.manifest, 'w') as handle:
        handle.write('\n'.join(lines) + '\n')
    print(f'manifest: {len(files)} files, commit {commit[:12]}{" with changes" if changes.strip() else ""}')
    return 0


def verify(arguments):
    faults = []
    listed = {}
    with open(require(arguments.manifest)) as handle:
        rows = [line.rstrip('\n') for line in handle if not line.startswith('#')]
    if not rows or rows[0] != 'file\tbytes\tsha256':
        raise CannotRun(f'{arguments.manifest}: no file table')
    for row in rows[1:]:
        path, size, digest = row.split('\t')
        listed[path] = (int(size), digest)
    present = listed_files(arguments.root, arguments.levels)
    for path in sorted(set(present) - set(listed)):
        faults.append(f'{path} is not listed')
    for path, (size, digest) in sorted(listed.items()):
        full = os.path.join(arguments.root, path)
        if not os.path.isfile(full):
            faults.append(f'{path} is listed but missing')
        elif os.path.getsize(full) != size or sha256(full) != digest:
            faults.append(f'{path} differs from its listed size or sha256')
    return faults, f'{len(listed)} files listed, each present with its size and sha256'


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--name', default='manifest')
    parser.add_argument('--root', required=True)
    parser.add_argument('--manifest', required=True)
    parser.add_argument('--levels', nargs='+', required=True)
    parser.add_argument('--run', nargs='*', default=[], help='LEVEL:DATABASE:STAGE_LOG')
    parser.add_argument('--verify', action='store_true')
    arguments = parser.parse_args()
    if arguments.verify:
        return run(arguments.name, lambda: verify(arguments))
    return write(arguments)


if __name__ == '__main__':
    sys.exit(main())
