"""Point a patched copy's design.json at the copy's own files.

The sign-off command reads every path of design.json from the project's root, so each one gains the copy's folder.
"""
import json
import sys
from pathlib import Path

copy = Path(sys.argv[1])
path = copy / "design.json"
design = json.loads(path.read_text())


def moved(value):
    if value is None:
        return None
    if isinstance(value, list):
        return [moved(item) for item in value]
    if not (copy / value).exists():
        sys.exit(f"{path}: {value} is not in the copy")
    return str(copy / value)


for key in ("files", "inc", "spec", "model"):
    design[key] = moved(design.get(key))
for key in ("files", "inc", "data"):
    design["bench"][key] = moved(design["bench"].get(key))
for key in ("config", "sdc"):
    design["flow"][key] = moved(design["flow"].get(key))
design["generated"] = f"by make eco-source: design.json with {sys.argv[2]} applied, its paths led into {copy}"

path.write_text(json.dumps(design, indent=1) + "\n")
