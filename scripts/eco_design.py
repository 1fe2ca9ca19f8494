#!/usr/bin/env python3
import json
import os
import sys

path, root = sys.argv[1], sys.argv[2]
design = json.load(open(path))


def moved(name):
    copied = os.path.join(root, name)
    if not os.path.exists(copied):
        raise SystemExit(f'{name} is not in the copy {root}')
    return copied


design['files'] = [moved(name) for name in design['files']]
design['inc'] = [moved(name) for name in design['inc']]
design['bench']['files'] = [moved(name) for name in design['bench']['files']]
design['bench']['inc'] = [moved(name) for name in design['bench']['inc']]
design['model'] = moved(design['model'])
with open(path, 'w') as out:
    json.dump(design, out, indent=1)
    out.write('\n')
