# ============================================================================
# design_field.py : one field of a design JSON for make
# ============================================================================

import json
import os
import sys

path, key = sys.argv[1], sys.argv[2]
folder = os.path.dirname(os.path.abspath(path))
root = os.path.dirname(folder) if os.path.basename(folder) == "designs" else folder

with open(path) as handle:
    design = json.load(handle)

value = design.get(key, [])
if isinstance(value, str):
    print(value)
else:
    print(" ".join(os.path.join(root, item) for item in value))
