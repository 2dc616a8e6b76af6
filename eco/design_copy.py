#!/usr/bin/env python3
# Design description of the patched copy

import json
import pathlib
import sys

if len(sys.argv) != 3:
    sys.exit('usage: design_copy.py COPY_DIR OUTPUT')
copy = pathlib.Path(sys.argv[1])
output = pathlib.Path(sys.argv[2])

# Point the sources, the bench and the model at the copy. Cases stay in the
# project's tests/cases, which the bench reads from the project's root.
design = json.loads((copy / 'design.json').read_text())
design['files'] = [str(copy / name) for name in design['files']]
design['bench']['files'] = [str(copy / name) for name in design['bench']['files']]
design['model'] = str(copy / design['model'])
for name in design['files'] + design['bench']['files'] + [design['model']]:
    if not pathlib.Path(name).is_file():
        sys.exit(f'design_copy: {name} is missing')
output.write_text(json.dumps(design, indent=2) + '\n')
print(f'design_copy: wrote {output}')
